..
   ===========================================================================
   wge_third_route.rst    Power mesh, scan stitch, margins and the ECO stage
   ===========================================================================

===========================================
Third routed top (``wge``, top-route-4)
===========================================

1. Causes
=========

The sign-off run of top-route-3 (``wge_second_route.rst``) failed on:

* static drop, 7.33% on VDD and 8.32% on VSS, at the lanes;
* the sensor rail, open in the GDS;
* a lockup latch behind the rp_clk reset synchroniser's first stage;
* hold at FF (-12.8 ps, 57 endpoints on scan-in pins of the lane feet) and
  slew on 72 scan-in and register-output pins (0.409 ns against 0.32 ns);
* equivalence and RTL comparison, on the lanes' first scan inputs.

2. Static drop at the lanes
===========================

The drop analysis (the ir check's own script, read in
``build/signoff/wge/ir``) draws a hardened lane's current from one node at
the middle of each of its M6 supply pins, and all of a lane's pins share
that current. In top-route-3 each lane pin met the top's M7 straps only
every 10.8 um, with six V6 cuts at each crossing, and the M7 straps then
ran up to 25 um to the M8 straps under the bump rows. The largest currents
(10 mA) flowed in the 1.2 um of M6 between a pin's middle and the nearest
M7 strap, and in that strap's via.

The grid was drawn again on the routed database of top-route-3 and the same
analysis run on it, with the bump feed points taken again from the new M9
straps (an experiment outside the flow, ``build/irexp``):

=================================================================  ========  ========
grid                                                               VDD       VSS
=================================================================  ========  ========
top-route-3: M7 every 10.8 um, M8/M9 only at the bump rows         7.33%     8.32%
M7 over the lanes solid (0.616 um pitch), M8 1.6 um every 2.7 um,  1.71%     1.87%
M9 three 1.6 um straps a column (pdngen dropped the others)
as above, M9 five 1.92 um straps a column, 5 um apart              1.57%     1.73%
as above, 15 V6 cuts a crossing (cut pitch 0.11 x 0.08 um)          1.36%     1.56%
as above, M8 0.9 um every 1.4 um (same share of M8)                1.59%     1.79%
=================================================================  ========  ========

The fourth row is the grid of this run (``flow/wge/pdn.tcl``). The
channels between the lanes then drop 0.5 mV; the rest lies between each
lane's pins and M8. A lane whose middle lies under an M9 column of the
other rail is worst: its current crosses up to 15 um of M8 to reach a
column of its own rail (lanes 0 to 2 on VDD, 3 to 7 on VSS).

pdngen drops a strap that stands 2 um or less from a strap of another
``add_pdn_stripe`` command on the same layer (3 um stood); so the M9
columns are five straps 5 um apart.

3. Scan stitch
==============

Synthesis names a synchroniser's second stage after the output it drives
(``sync_out``), so the stitch's pairing, which looked for ``stage2``, found
none and let the rp_clk reset synchroniser's first stage feed the lockup
latch. ``flow/wge/scan_stitch.tcl`` now takes each second stage out of the
strips and threads it right after its first stage. In this run all four
synchronisers were paired (FLW-0984), and the sign-off run's crossings check
passed on the routed top.

4. Flow of this run
===================

Floorplan to routing ran on commit ``f47104d``'s scripts except the sensor
rail's V6 cut size (section 5). Hold margin 15 ps (was 5), slew and
capacitance margins 20% and 10% (were 0).

::

   placed, SS ideal:       setup +1.1 ps, hold +23.5 ps
   [INFO FLW-0952] clk registers at 466.1 to 488.7 ps (slow, less offsets) after 268 balance buffers.
   [INFO RSZ-0032] Inserted 7704 hold buffers.
   after global route, SS: setup +1.6 ps, hold +16.0 ps; overflow 0 on M2 to M7
   detailed route: 0 markers after the last pass; 0 antenna violations

With 15 ps of margin the tree's hold repair added 7,704 buffers (3,948 at
5 ps in top-route-3). The final report, on the extracted SPEF at each
corner, gives SS setup 0.0 ps, SS hold -0.9 ps (one endpoint) and FF hold
-1.2 ps (one endpoint). Its FF figures for the divided clocks (setup
-29.4 ps, hold -325 ps on the sensor's EN register) are those of a session
with both corners loaded (``signoff help closing``); sign-off times them one
corner at a time.

5. ECO stage
============

``flow/wge/eco.tcl`` (``make top-eco``) reads the routed top with the
extracted SPEF at both corners.

* Signal repair: repair_design found 31 slew violations at the 20% margin
  (23 buffers, 8 cells resized) and repair_timing four hold endpoints under
  5 ps (4 buffers). The detailed router, routing the 79 changed nets on the
  routed top, went from 1,794 markers after its first pass to 1,151 after
  its second and then stopped with DRT-1231: a drain-queue register's D pin
  (``u_drain.g_lane[1].u_fifo.words[418]``) had no access point, on a net
  the ECO had not touched. The stage now runs with signal repair off
  (``WGE_ECO_SIGNAL_REPAIR = 0``) until the router's restart on such nets is
  written; the signal nets are those of the routed run.
* Supply fix: the technology LEF gives V6 no width, so the sensor rail's
  V6 arrays had been written with a cut size of 0 and the GDS had no V6
  under the rail (the LVS open of top-route-3 and of this run before the
  ECO). ``flow/wge/supply_shapes.tcl`` now takes the size from the via
  rule, and the ECO drew the eight arrays again (FLW-0992). A rebuild from
  the committed files draws them right at the floorplan, and the ECO then
  finds none to fix.

6. Sign-off of top-route-4
==========================

``signoff run signoff/wge.toml`` in full (``runs/wge/signoff_summary.txt``)
on the database after the ECO stage: SIGNOFF FAIL with 22 checks passed
and slack, electrical and record open. Crossings, equiv, rtl, lvs and ir
failed in that run only because their rows still stood in
``signoff/pending`` ("nothing fails under the pending row: remove the
row"); with the rows removed, ``--only`` on those checks passed
(``runs/wge/signoff_recheck.txt``).

=============================  =================================================
item                           figure
=============================  =================================================
setup, SS (func)               +0.1 ps (``opd_data[41]`` to the activation compressor)
hold, SS / TT / FF             -0.9 / +2.3 / -1.2 ps, one endpoint each at SS and FF
shift hold, SS / FF            -0.9 / -1.2 ps (the same scan-in endpoints)
slew, SS                       3 pins over, worst 0.332 ns (limit 0.32 ns)
capacitance                    0 pins over at every corner
clocks                         port skew 50.7 ps of 53.3 ps at SS, clock slew 53.7 ps
drc                            0 judged markers (deck on sampled windows)
lvs                            passes; the sensor rail reaches VDDA and VSSA
static drop                    VDD 2.84%, VSS 2.94% (limit 3%); sensor rail 0.04% and 0.49%
power (``test=workload``, TT)  419.6 mW
cells                          30,410 logic cells (18,733 synthesised), 7,815 taps
=============================  =================================================

The worst static drop stands in the bottom row above the notch, under the
drain port (x 139 to 160 um, y 126.63 um): the M5 straps there start at
y 127.15 um, above that row's edge rail, which then carries its cells'
current along M2 to the next via stack up to 16 um away. All 79 top cells
below 0.6895 V lie in that row. At the lanes' supply points the top drops
9.5 mV (1.36%, VDD) and 10.5 mV (1.49%, VSS). ``scripts/ir_shares.py``
adds each level's worst point (4.28% and 4.36% against 3%) and holds the
top to its 1.2% share, so it fails.

Flat timing (``make flat-sta``, ``runs/wge/flat_sta.txt``): func setup
+8.8 ps at SS, func hold -0.9 ps (SS) and -1.2 ps (FF) at the same single
endpoints, shift passes (hold +33.4 ps SS, +12.9 ps FF); clk across both
levels spreads 94.8 ps at SS. Every driver with a load has parasitics; the
2,589 without a wire drive no load (clock-tree dummy loads, unread inputs).

The top scan flush (``SCAN_ODB=build/wge/final.odb scripts/scan_flush.sh
wge``) passed on the routed netlist: every chain shifted its pattern.

7. Open
=======

* The ECO's signal repair: restart the detailed router on the nets of pins
  that lose their access points, then repair the one hold endpoint at each
  corner and the three slew pins.
* The bottom row above the notch: straps to the core's edge (pdngen's
  ``-extend_to_boundary``) or a row keep-out there, for the top's 1.2%
  share.
