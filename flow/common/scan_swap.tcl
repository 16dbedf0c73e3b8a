# ============================================================================
# scan_swap.tcl    Replaces every register by its scan twin
# ============================================================================
# Sourced after the floorplan is made (POST_FLOORPLAN_TCL), before any cell
# is placed. DFFHQNxN becomes SDFHxN of the same threshold voltage, with the
# same D, CLK and QN nets and SE on the scan-enable port. SI stays open
# until the chains are stitched by location after global placement.
#
# The kit has no scan twin of a register with an asynchronous set or reset,
# or of a falling-edge one, so such a register stops the flow here, unless
# SCAN_SWAP_KEEP names it (instance patterns): the top's sensor EN and SEL
# registers run on the falling edge of the divided clock and stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  [$block findBTerm $::env(SCAN_ENABLE_PORT)] connect $scan_enable_net
}

# ----------------------------------------------------------------------------
# Registers to replace
# ----------------------------------------------------------------------------
set keep_patterns {}
if { [info exists ::env(SCAN_SWAP_KEEP)] } {
  set keep_patterns $::env(SCAN_SWAP_KEEP)
}

set registers {}
set refused   {}
set kept      {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set keep 0
  foreach pattern $keep_patterns {
    if { [string match $pattern [$inst getName]] } {
      set keep 1
    }
  }
  if { $keep } {
    lappend kept "[$inst getName] ($master_name)"
  } elseif { [regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size suffix] } {
    lappend registers [list $inst SDFH${size}_$suffix]
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend refused "[$inst getName] ($master_name)"
  }
}
if { [llength $refused] > 0 } {
  utl::error FLW 901 "Registers without a scan twin:\n  [join $refused "\n  "]"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The masters differ in pin count, so each register is made anew under its
# own name and takes over the old one's nets.
foreach entry $registers {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "No master $scan_master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
}

utl::info FLW 903 "Scan swap: [llength $registers] registers replaced by scan registers."
if { [llength $keep_patterns] > 0 } {
  utl::info FLW 904 "Scan swap: [llength $kept] registers left plain:\n  [join $kept "\n  "]"
}
