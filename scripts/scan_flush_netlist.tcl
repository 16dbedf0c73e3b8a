# ============================================================================
# scan_flush_netlist.tcl    Netlist and chain table for the scan flush run
# ============================================================================
# openroad -exit, called by scan_flush.sh with the environment:
#   SCAN_ODB           placed or routed database of the level
#   SCAN_NETLIST       Verilog netlist to write from it
#   SCAN_TABLE         chain table to write: "chain INDEX REGISTERS INVERSIONS"
#   SCAN_CHAINS        number of chains
#   SCAN_BLOCK_TABLES  for the top: MASTER=TABLE of each hardened block
# Each chain is traced in the database from scan_in[k] to scan_out[k]; its
# length and inversions are what the simulated netlist must show.

source [file join [file dirname [info script]] check_lib.tcl]

set title "scan_flush"
read_db [required_file $title [required_env $title SCAN_ODB]]
set block  [ord::get_db_block]
set chains [required_env $title SCAN_CHAINS]

# Chains of the hardened blocks, from their own tables
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_TABLES)]} {
  foreach entry $::env(SCAN_BLOCK_TABLES) {
    lassign [split $entry =] master path
    set table [open [required_file $title $path]]
    while {[gets $table line] >= 0} {
      if {[regexp {^chain (\d+) (\d+) (\d+)$} $line -> index registers inversions]} {
        dict set block_chains $master $index [list $registers $inversions]
      }
    }
    close $table
  }
}

write_verilog $::env(SCAN_NETLIST)

set table [open $::env(SCAN_TABLE) w]
set on_chain [dict create]
for {set index 0} {$index < $chains} {incr index} {
  lassign [trace_chain $block "scan_in\[$index\]" $block_chains] status registers inversions end stages
  if {$status != "ok" || $end != "scan_out\[$index\]"} {
    cannot_run $title "chain $index cannot be traced: [expr {$status == "ok" ? "ends at $end" : $status}]"
  }
  if {[llength [lsearch -all $stages "*(not counted)"]] > 0} {
    cannot_run $title "chain $index passes a block without a chain table: [lsearch -inline $stages "*(not counted)"]"
  }
  foreach name $stages {
    dict set on_chain $name 1
  }
  puts $table "chain $index $registers $inversions"
}

# Scan registers of this level that no chain reaches
set loose 0
foreach inst [scan_registers $block] {
  if {![dict exists $on_chain [$inst getName]]} {
    incr loose
  }
}
puts $table "loose $loose"
close $table
