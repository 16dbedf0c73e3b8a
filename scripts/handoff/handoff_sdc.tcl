# ============================================================================
# handoff_sdc.tcl    Hand-off SDC with measured clock arrivals
# ============================================================================
# sta -exit, one level, mode and corner a session, with the environment:
#   HANDOFF_LEVEL    wge or wge_lane (sdc/LEVEL_MODE.sdc)
#   HANDOFF_MODE     func or shift
#   HANDOFF_CORNER   slow (SS), typical (TT) or fast (FF)
#   HANDOFF_NETLIST  the level's final netlist, as timed by sign-off
#   HANDOFF_SPEF     its parasitics at this corner
#   HANDOFF_LIBS     Liberty views of its macros at this corner (lane, sensor)
#   HANDOFF_RUN      name of the run that made the layout, for the header
#   HANDOFF_OUT      the SDC to write
#   KIT_LIBERTY_DIR  folder for the kit's sequential views (kit_liberty.tcl)
#   HANDOFF_REFERENCE_SDC  sign-off's effective SDC of this level, mode and
#                    corner: its reference pins replace the ones that this
#                    session's procedure picks
# The mode file and the files it sources are copied into one file. The
# port budgets there count from the clock arrival at a reference register,
# which the sign-off installation's procedure picks; here each arrival is
# measured once and written as a number, early and late.

source [file join [file dirname [info script]] .. check_lib.tcl]
source [file join [file dirname [info script]] kit_liberty.tcl]

proc read_lines {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return [split $text "\n"]
}

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set title   "handoff_sdc"
set level   [required_env $title HANDOFF_LEVEL]
set mode    [required_env $title HANDOFF_MODE]
set corner  [required_env $title HANDOFF_CORNER]
set title   "handoff_sdc $level/$mode/$corner"
set run     [required_env $title HANDOFF_RUN]
set output  [required_env $title HANDOFF_OUT]
set netlist [required_file $title [required_env $title HANDOFF_NETLIST]]
set spef    [required_file $title [required_env $title HANDOFF_SPEF]]
set sdc     [required_file $title [file join $root sdc ${level}_$mode.sdc]]

# ============================================================================
# Libraries, netlist and parasitics
# ============================================================================

# The register files have a typical view only, which stands in every corner
set kit_corner [kit_corner_name $title $corner]
read_kit_liberty $title $corner
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach library $::env(HANDOFF_LIBS) {
    read_liberty [required_file $title $library]
  }
}

read_verilog $netlist
link_design $level

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ============================================================================
# Constraints as signed off, with the tree built
# ============================================================================

set ::clock_tree_built 1
read_sdc $sdc
if {![array exists ::clock_arrival::chosen]} {
  cannot_run $title "$sdc asked for no clock arrival"
}

# The procedure picks the register nearest the mean arrival, and this
# session's mean differs from sign-off's by a fraction of a ps, so it can
# pick another register whose early and late arrivals differ (lane-route-7,
# shift TT: 1.9 ps). The reference pin that sign-off used is read from its
# effective SDC, one per clock; a clock with none there, or with more than
# one, stops the run.
if {[info exists ::env(HANDOFF_REFERENCE_SDC)]} {
  set reference_sdc [required_file $title $::env(HANDOFF_REFERENCE_SDC)]
  set references [dict create]
  foreach line [read_lines $reference_sdc] {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    if {![dict exists $references $clock]} {
      cannot_run $title "$reference_sdc names no reference pin of $clock"
    }
    set names [dict keys [dict get $references $clock]]
    if {[llength $names] != 1} {
      cannot_run $title "$reference_sdc names [llength $names] reference pins of $clock: $names"
    }
    set pin [get_pins [lindex $names 0]]
    if {[llength $pin] != 1} {
      cannot_run $title "no pin [lindex $names 0] in the netlist"
    }
    unset ::clock_arrival::chosen($key)
    set ::clock_arrival::chosen($clock,[lindex $names 0]) $pin
    note reference "$clock: sign-off's [lindex $names 0] (this session's procedure picked $label)"
  }
}

# Early and late arrival of the rising edge at each reference register, as
# the timer counts it for an input delay with that reference pin
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set arrivals [dict create]
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set found [::clock_arrival::edges $vertex rise $side]
    set values [dict values [dict filter $found key [list $clock * rise]]]
    if {[llength $values] != 1} {
      cannot_run $title "no single $side arrival of $clock at $label: $found"
    }
    dict set arrivals $clock $side [expr {1e12 * [lindex $values 0]}]
  }
  dict set arrivals $clock pin $label
  note arrival [format "%s at %s: early %.3f ps, late %.3f ps" $clock $label \
    [dict get $arrivals $clock min] [dict get $arrivals $clock max]]
}

# ============================================================================
# Hand-off text
# ============================================================================
# Every line is copied except the search for the folder of the shared file,
# the installation's procedure and the arrival requests. A port delay
# against a reference register becomes one against the clock, with the
# register's arrival added to an input delay and taken from an output
# delay. The timer uses the reference's late arrival for -max and its
# early arrival for -min, on inputs and outputs alike.
set variables [dict create]
set unread    {}

proc read_text {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return [split [string trimright $text "\n"] "\n"]
}

proc relative {path} {
  return [string range $path [string length $::root/] end]
}

# Lines of one SDC file, without its banner, with sourced files inlined
proc copy_sdc {path} {
  set lines [read_text $path]
  set copied {}
  set index 0

  # Banner: ruled line, title, ruled line
  if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
    set index 3
  }
  set skip_block 0
  for {} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]

    # Search for the folder of the shared file
    if {$skip_block} {
      if {[regexp {^\}} $line]} {
        set skip_block 0
      }
      continue
    }
    if {[regexp {^if \{.*sdc_dir} $line]} {
      set skip_block 1
      continue
    }
    if {[regexp {^set sdc_dir } $line]} {
      while {[llength $copied] && [regexp {^#} [lindex $copied end]]} {
        set copied [lrange $copied 0 end-1]
      }
      continue
    }

    # Installation's procedure
    if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
      continue
    }

    # Shared file, inlined
    if {[regexp {^source \[file join \$sdc_dir (\S+)\]$} $line -> name]} {
      set shared [required_file $::title [file join [file dirname $path] $name]]
      lappend copied "# [string repeat - 76]" "# Shared constraints ([relative $shared])" "# [string repeat - 76]"
      lappend copied {*}[copy_sdc $shared]
      lappend copied "" "# [string repeat - 76]" "# [relative $path], continued" "# [string repeat - 76]"
      continue
    }

    # Arrival request
    if {[regexp {^(\s*)set (\w+)\s+\[at_mean_arrival (\w+)\]$} $line -> indent name clock]} {
      if {![dict exists $::arrivals $clock]} {
        cannot_run $::title "no arrival of $clock was measured"
      }
      dict set ::variables $name $clock
      set early [format "%.3f" [dict get $::arrivals $clock min]]
      set late  [format "%.3f" [dict get $::arrivals $clock max]]
      lappend copied "${indent}# Arrival of $clock at [dict get $::arrivals $clock pin]"
      lappend copied "${indent}# (ps, early and late), measured on $::run at $::kit_corner"
      lappend copied "${indent}set ${name}_early $early"
      lappend copied "${indent}set ${name}_late  $late"
      continue
    }

    # Port delay against an arrival
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(\S+)(\s+)(.+)$} $line \
           -> indent command gap1 name gap2 side gap3 value gap4 ports]} {
      if {![dict exists $::variables $name]} {
        cannot_run $::title "[relative $path]: \$$name is no measured arrival: $line"
      }
      set clock [dict get $::variables $name]
      set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
      set time [expr {$side eq "max" ? "late" : "early"}]
      lappend copied "$indent$command$gap1-clock $clock -$side\
        \[expr {$value $sign \$${name}_$time}\]$gap4$ports"
      continue
    }

    lappend copied $line
  }
  return $copied
}

set lines {}
foreach line [copy_sdc $sdc] {
  if {$line ne "" || [lindex $lines end] ne ""} {
    lappend lines $line
  }
}

# Nothing of the installation may be left
foreach line $lines {
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|sdc_dir|::env\(|^\s*source } $line]} {
    cannot_run $title "left in the hand-off text: $line"
  }
  foreach name [dict keys $variables] {
    if {[regexp "\\\$$name\\M" $line]} {
      cannot_run $title "arrival variable \$$name used in a way the generator does not rewrite: $line"
    }
  }
}

set ruled "# [string repeat = 76]"
set header [list $ruled \
  [format "# %-26s Hand-off constraints, %s mode, %s" [file tail $output] $mode $kit_corner] \
  $ruled \
  "# Generated by scripts/handoff/handoff_sdc.tcl from [relative $sdc] and" \
  "# the files it sources; the clock arrivals were measured on $run" \
  "# (final netlist and SPEF) at $kit_corner. Regenerate it rather than edit it." \
  "# It reads in OpenSTA with the kit's $kit_corner Liberty and the macros' $corner views;" \
  "# scan shift needs the clock gates' falling CLK to GCLK arc without its" \
  "# when condition, which makes OpenSTA stop every gated clock at SE = 1." \
  ""]

set footer [list "" "# [string repeat - 76]" "# Analysis" "# [string repeat - 76]" \
  "" \
  "# The layout is routed, so every clock propagates through its tree" \
  "set_propagated_clock \[all_clocks\]" \
  "set_operating_conditions -analysis_type on_chip_variation"]

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join [concat $header $lines $footer] "\n"]
close $stream
judge written 1 "[relative $sdc] to $output, arrivals of [join [dict keys $arrivals] {, }]"
finish $title
