# ============================================================================
# pdn.tcl    Power grid of the lane
# ============================================================================
# VDD and VSS at 0.7 V. Rails on M1 and M2 under every row, straps on M5 and
# M6, block pins on M6 for the top's M7 straps. The register files take
# their supply on M4 stripes, met by a finer M5 grid of their own.
#
# Static drop budget: the lane may lose 1.8% of 0.7 V (12.6 mV) on each rail
# from its M6 pins to the cells; the top keeps 1.2% for its own mesh, and
# the two add up to the specification's 3%. The lane draws about 21 mW at
# placement (typical corner, 20% toggle rate, 8 mW of logic, and the
# specification's 2.5 mW a bank and 1.2 mW a stream buffer), 30 mA a rail.
#
#   rails    M1 and M2 together 28 ohm/um; a VDD rail feeds two half rows,
#            0.9 uA/um of rail; 5.4 um to the nearest M5 strap: 0.4 mV
#   M5       0.12 um straps (3.8 ohm/um) every 10.8 um, 5.4 um to the
#            nearest M6 strap, 17 uA/um along the strap: 1.0 mV
#   vias     one V2-V3-V4 stack (46 ohm) for each rail and strap crossing,
#            10 uA each: 0.5 mV
#
# That is about 2 mV for the logic. OpenROAD's static analysis of the placed
# lane, with the M6 pins as sources, found 5.6 mV on VDD and 6.3 mV on VSS
# (0.8% and 0.9%), worst at the stream buffers, whose grid also carries the
# cells beside them. Half the budget is left for the clock tree and for the
# workload's activity. Finer straps would only take M5 and M6 tracks, which
# the lane's long buses use.

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Strap geometry is shared with the pin plan in floorplan.tcl, which keeps
# the south pins off the M5 straps.
set rail_width      0.018                             ;# the cells' own rail width
set m5_width        $::env(LANE_M5_STRAP_WIDTH)
set m5_spacing      $::env(LANE_M5_STRAP_SPACING)
set m5_pitch        $::env(LANE_M5_STRAP_PITCH)
set m5_offset       $::env(LANE_M5_STRAP_OFFSET)
set m6_width        0.288                             ;# the platform's M6 strap width
set m6_spacing      0.096                             ;# VDD to VSS, 1.5 tracks
set m6_pitch        10.8                              ;# 20 rail pairs; see below
set m6_offset       2.7                               ;# first pair a quarter pitch in

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Register-file grid
# ----------------------------------------------------------------------------
# Each bank draws 3.6 mA (2.5 mW). Four M5 pairs over its 8.36 um width
# meet every one of its M4 stripes, so no single via column carries it.
set macro_m5_pitch  2.0                               ;# four pairs over 8.36 um
set macro_m5_offset 0.6                               ;# clear of the pin edge
set macro_halo      $::env(LANE_MACRO_HALO)

define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid regfiles -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
