# Stand-alone constraints of one mode and corner

source [file join [file dirname [info script]] handoff_load.tcl]
set mode_sdc [file normalize $::env(SDC_FILE)]
set constraints_dir [file dirname $mode_sdc]
set out_file $::env(OUT_FILE)
set mode $::env(MODE)

namespace eval ::handoff {
  variable calls {}
  variable sources {}
  variable self [file normalize [info script]]
}

# Find the line of a constraint file that made the call. Calls from the
# procedures of files sourced from elsewhere are not recorded.
proc ::handoff::site {} {
  variable self
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] ne "source"} continue
    set file [file normalize [dict get $frame file]]
    if {$file eq $self} continue
    if {[file dirname $file] eq $::constraints_dir} {
      return [list $file [dict get $frame line]]
    }
    return {}
  }
  return {}
}

proc ::handoff::record {command arguments} {
  variable calls
  set site [site]
  if {![llength $site]} return
  lappend calls [list $command $site $arguments]
}

# Record every constraint that the mode's files set, then let it act.
set recorded {}
foreach command [info commands ::*] {
  set name [string range $command 2 end]
  if {![regexp {^(set_|create_|group_path$|remove_|reset_path$|unset_)} $name]} continue
  if {[namespace qualifiers [namespace origin $command]] ne "::sta"} continue
  if {$name in {set_cmd_units set_thread_count}} continue
  rename $command ::handoff::real_$name
  proc $command {args} [format {
    ::handoff::record %1$s $args
    uplevel 1 [list ::handoff::real_%1$s {*}$args]
  } $name]
  lappend recorded $name
}
puts "hand-off: recording [llength $recorded] constraint commands"

# Source the mode as sign-off does, with the tree built and every clock
# propagated.
set ::clock_tree_built 1
source $mode_sdc
::handoff::real_set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# port names by bus, to write whole buses as base[*]
set bus_width {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}
set all_inputs [lsort [lmap port [all_inputs] {get_full_name $port}]]
set all_outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]

proc ::handoff::escape {name} {
  string map {[ \\[ ] \\]} $name
}

proc ::handoff::ports {names} {
  set sorted [lsort $names]
  if {$sorted eq $::all_inputs} { return {[all_inputs]} }
  if {$sorted eq $::all_outputs} { return {[all_outputs]} }
  set bits {}
  set words {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
      dict incr bits $base
      if {$base ni $words} { lappend words $base }
    } else {
      lappend words $name
    }
  }
  set patterns {}
  foreach word $words {
    if {![dict exists $bits $word]} {
      lappend patterns $word
    } elseif {[dict get $bits $word] == [dict get $::bus_width $word]} {
      lappend patterns "$word\[*\]"
    } else {
      foreach name $names {
        if {[string match "$word\\\[*" $name]} { lappend patterns $name }
      }
    }
  }
  return "\[get_ports {[join $patterns]}\]"
}

# Write one argument: objects by name, anything else as given.
proc ::handoff::text {argument} {
  if {![regexp {^(_[0-9a-f]+_p_(\w+))(\s+_[0-9a-f]+_p_\w+)*$} $argument -> first type]} {
    return [list $argument]
  }
  switch $type {
    Port { return [ports [lmap object $argument {get_full_name $object}]] }
    Pin { set query get_pins }
    Instance { set query get_cells }
    Net { set query get_nets }
    Clock {
      set names [lmap object $argument {get_name $object}]
      if {[lsort $names] eq [lsort [lmap clock [all_clocks] {get_name $clock}]]} { return {[all_clocks]} }
      return "\[get_clocks {$names}\]"
    }
    LibertyCell { set query get_lib_cells }
    LibertyPort { set query get_lib_pins }
    default { error "hand-off: cannot write an object of type $type" }
  }
  return "\[$query {[lmap object $argument {escape [get_full_name $object]}]}\]"
}

# Replace a reference pin by the clock's arrival there. An input delay
# adds the late arrival to -max and the early one to -min. An output delay
# stands for a register outside, clocked at the pin, so it takes off the
# early arrival from -max and the late one from -min. The reference pin also
# gave back the pessimism of the clock path that the register inside shares
# with it, which no number can, so output slacks come out that much lower
# than with the pin.
proc ::handoff::evaluate {command arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} { return [list $arguments {}] }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set sides [lmap side {-max -min} { if {$side in $arguments} { set side } else continue }]
  if {[llength $sides] != 1} {
    error "hand-off: $command with a reference pin needs exactly one of -max and -min"
  }
  set value_at [expr {[llength $arguments] - 2}]
  set value [lindex $arguments $value_at]
  set late [expr {$sides eq "-max"}]
  if {$command eq "set_output_delay"} {
    set late [expr {!$late}]
    set sign -
  } else {
    set sign +
  }
  set arrival [get_property $pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
  set total [format %.3f [expr "$value $sign $arrival"]]
  set note [format "%s %s %.3f, %s arrival at %s" $value $sign $arrival [expr {$late ? "late" : "early"}] \
    [get_full_name $pin]]
  return [list [lreplace $arguments $value_at $value_at $total] $note]
}

# Find the comment block above a line: the comment lines nearest above it,
# across the lines of its own group.
proc ::handoff::comment {file line} {
  variable sources
  if {![dict exists $sources $file]} {
    set channel [open $file]
    dict set sources $file [split [read $channel] \n]
    close $channel
  }
  set lines [dict get $sources $file]
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} break
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  return [list $file:[expr {$index + 1}] $block]
}

set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                set_disable_timing set_case_analysis set_logic_zero set_logic_one set_sense set_clock_sense}
set period_text [join [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}] ", "]

# write the file
set channel [open $out_file w]
puts $channel "# Bauchite-BPP $mode mode, stand-alone constraints at $corner"
puts $channel ""
puts $channel "# These constraints were evaluated on the routed layout and read no other"
puts $channel "# file. Times are in ps and loads in fF. Port delays count from the"
puts $channel "# boundary clock at its port. An input delay holds its budget plus the clock"
puts $channel "# arrival at the block's port registers at $corner, which the top balances"
puts $channel "# to, and an output delay its budget less that arrival."
set last_block ""
set missing 0
foreach call $::handoff::calls {
  lassign $call command site arguments
  lassign $site file line
  lassign [::handoff::comment $file $line] key block
  if {$command in $exceptions && ![regexp {\.\s*$} [join $block " "]]} {
    puts "hand-off: $command at [file tail $file]:$line has no written reason"
    incr missing
  }
  if {$key ne $last_block} {
    puts $channel ""
    foreach text $block { puts $channel $text }
    set last_block $key
  }
  lassign [::handoff::evaluate $command $arguments] arguments note
  set words [lmap argument $arguments {::handoff::text $argument}]
  if {$note ne ""} {
    puts $channel "$command [join $words] ;# $note"
  } else {
    puts $channel "$command [join $words]"
  }
}
puts $channel ""
puts $channel "# Time every clock through its tree."
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "hand-off: [llength $::handoff::calls] constraints written to $out_file ($period_text)"
if {$missing} {
  error "hand-off: $missing exceptions carry no reason"
}
