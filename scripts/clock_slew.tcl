# Clock network slew of one mode and corner

foreach name {PLATFORM_DIR LAYOUT SPEF_FILE SDC_FILE MODE CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock slew: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out
puts "clock slew: mode $mode, corner $corner"

# Load one corner per session, as sign-off times it.
if {![dict exists {slow SS typical TT fast FF} $corner]} {
  error "clock slew: corner must be slow, typical or fast, not $corner"
}
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
set library_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The macro views are single-corner, so every corner reads the same ones.
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# read the layout, a database of the router or a DEF
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $layout
}
set block [ord::get_db_block]

# read the routed parasitics, then the constraints as for a built tree
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, so that the clock path
# limits are read after every sourced file and variable.
write_sdc $out/constraints.sdc

# list the register and macro clock pins
set sinks [dict create]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    dict set sinks [get_full_name $pin] register
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      dict set sinks [get_full_name $pin] macro
    }
  }
}

# Walk each clock from its source port through every cell that is not a
# register or macro, and keep each pin passed with its kind.
set pins [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]] && [get_property $source direction] eq "input"} {
      dict set pins $name [list port $name]
      lappend queue [get_nets -of_objects [get_ports $name]]
    }
  }
}
set seen_nets [dict create]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen_nets [get_full_name $net]]} {
    continue
  }
  dict set seen_nets [get_full_name $net] 1
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      dict set pins [get_full_name $port] [list port [get_full_name $port]]
    }
  }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    set inst [get_cells -of_objects $load]
    set cell [get_property $inst ref_name]
    if {[dict exists $sinks $name]} {
      dict set pins $name [list [dict get $sinks $name] $cell]
      continue
    }
    if {[get_property $inst is_buffer]} {
      set kind buffer
    } elseif {[get_property $inst is_inverter]} {
      set kind inverter
    } elseif {[get_property $inst is_clock_gate]} {
      set kind gate
    } elseif {[get_property $inst is_macro] || [dict exists $registers [get_full_name $inst]]} {
      set kind data
    } else {
      set kind logic
    }
    dict set pins $name [list $kind $cell]

    # A clock that reaches a register or macro other than at its clock pin
    # ends there as data.
    if {$kind eq "data"} {
      continue
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      dict set pins [get_full_name $output] [list $kind $cell]
      lappend queue [get_nets -of_objects $output]
    }
  }
}
puts "clock slew: [dict size $pins] clock network pins, [dict size $sinks] register and macro clock pins"

# write each pin's kind, clocks and slew
set file [open $out/pins.tsv w]
puts $file "pin\tkind\tcell\tclocks\tslew_ps"
dict for {name item} $pins {
  lassign $item kind cell
  if {$kind eq "port"} {
    set object [get_ports $name]
  } else {
    set object [get_pins $name]
  }
  set clocks [lsort -unique [lmap clock [get_property $object clocks] {get_name $clock}]]
  if {![llength $clocks]} {
    set clocks none
  }
  puts $file "$name\t$kind\t$cell\t[join $clocks +]\t[get_property $object slew_max]"
}
close $file

# write what the session read
set file [open $out/session.tsv w]
puts $file "key\tvalue"
puts $file "mode\t$mode"
puts $file "corner\t$corner"
puts $file "layout\t[file normalize $layout]"
puts $file "spef\t[file normalize $::env(SPEF_FILE)]"
puts $file "sdc\t[file normalize $::env(SDC_FILE)]"
foreach clock [all_clocks] {
  puts $file "period_[get_name $clock]\t[get_property $clock period]"
}
puts $file "complete\t1"
close $file
puts "clock slew: done"
