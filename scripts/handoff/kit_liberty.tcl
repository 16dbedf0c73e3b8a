# ============================================================================
# kit_liberty.tcl    Kit Liberty of one corner for OpenSTA sessions
# ============================================================================
# Sourced by the hand-off scripts; needs check_lib.tcl.
#
# OpenSTA drops a clock gate's CLK to GCLK arcs when SE is held at 1 by a
# constant, as in scan shift, while the falling arc keeps its condition
# when "(ENA) + (!ENA * SE)"; every register behind a clock gate is then
# unclocked. Sign-off times with that condition removed, and so do these
# sessions, from copies of the kit's sequential views.

proc kit_corner_name {title corner} {
  switch $corner {
    slow    { return SS }
    typical { return TT }
    fast    { return FF }
  }
  cannot_run $title "unknown corner $corner (slow, typical or fast)"
}

# The kit's RVT, LVT and SLVT views of a corner and, unless left out, its
# register files
proc read_kit_liberty {title corner {register_files 1}} {
  set kit_corner [kit_corner_name $title $corner]
  set nldm   [required_env $title FLOW_HOME]/platforms/asap7/lib/NLDM
  set copies [required_env $title KIT_LIBERTY_DIR]
  file mkdir $copies
  foreach vt {RVT LVT SLVT} {
    set found [lsort [glob -nocomplain $nldm/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2*.lib*]]
    if {[llength $found] == 0} {
      cannot_run $title "no $vt $kit_corner Liberty in $nldm"
    }
    foreach library $found {
      if {[string match *_SEQ_* [file tail $library]]} {
        set library [ungated_copy $title $library $copies]
      }
      read_liberty $library
    }
  }
  if {$register_files} {
    read_liberty $nldm/fakeregfile_128x64.lib
    read_liberty $nldm/fakeregfile_64x64.lib
  }
}

# A copy of a sequential view without the clock gates' falling-arc condition
proc ungated_copy {title library folder} {
  set copy [file join $folder [file rootname [file tail $library]].lib]
  if {[string match *.gz $library]} {
    set stream [open $library rb]
    set text [zlib gunzip [read $stream]]
  } else {
    set stream [open $library r]
    set text [read $stream]
  }
  close $stream
  set kept {}
  set removed 0
  set previous ""
  foreach line [split $text "\n"] {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";}
        && [string trim $previous] eq {timing_type : combinational_fall;}} {
      incr removed
    } else {
      lappend kept $line
    }
    set previous $line
  }
  if {$removed == 0} {
    cannot_run $title "no clock gate arc condition found in [file tail $library]"
  }
  set part $copy.[pid]
  set stream [open $part w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  file rename -force $part $copy
  return $copy
}
