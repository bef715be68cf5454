# Clock tree and crossing figures of one mode and corner

set started [clock milliseconds]
set def_file $::env(DEF_FILE)
set sdc_file $::env(SDC_FILE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
file mkdir $out
puts "clock report: mode $mode, corner $corner, layout $def_file"

# Load one corner per session, because with several corners loaded the
# fast view took the slow delays.
if {![dict exists {slow SS fast FF} $corner]} {
  error "clock report: corner must be slow or fast, not $corner"
}
set process [dict get {slow SS fast FF} $corner]
if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
  error "clock report: PLATFORM_DIR is not set, give it the flow's platform folder"
}
set platform $::env(PLATFORM_DIR)

# read the corner's libraries, LVT first
set library_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library_dir/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib.gz
  }
  read_liberty $library_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The macro views are single-corner, so both corners read the same ones.
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# read the technology, the cells, the macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def_file

# Read the constraints as for a built tree, so that the port budgets
# follow the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set loaded [clock milliseconds]

# count the routed signal nets
set block [ord::get_db_block]
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# Extract a routed layout, else estimate from placement. A SPEF that an
# earlier session of the same layout wrote is read again, since ASAP7
# has one set of RC rules for both corners.
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  set parasitics "spef $::env(SPEF_FILE)"
  read_spef $::env(SPEF_FILE)
} elseif {$routed_nets > 0} {
  set parasitics extracted
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
  } else {
    set spef $out/bpp.spef
  }
  write_spef $spef
  read_spef $spef
} else {
  set parasitics "estimated from placement"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "clock report: parasitics $parasitics, $routed_nets of $signal_nets nets routed"

# Update the timing once before reading pin properties.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set timed [clock milliseconds]

# list the register clock pins, leaving the clock gates out
set sink_kind [dict create]
set stops [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {![get_property $inst is_clock_gate]} {
    dict set sink_kind [get_full_name $pin] register
    dict set stops [get_full_name $inst] 1
  }
}

# add the macro clock pins
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set stops [$inst getName] 1
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    dict set sink_kind [get_full_name $pin] macro
  }
}
puts "clock report: [dict size $sink_kind] register and macro clock pins"

# Mark where each clock starts. A generated clock starts a new branch, so
# its own sinks count buffers from its source, not from core_clk.
set primary_sources {}
set branch_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated]} {
      lappend branch_sources [get_full_name $source]
    } elseif {[get_property $source direction] eq "input"} {
      lappend primary_sources $source
    }
  }
}

# Walk each clock net from its source port down to the sinks, counting
# the buffers and inverters passed on the way.
set sink_depth [dict create]
set tree_pins [dict create]
set queue {}
set root_arrival [dict create]
foreach port $primary_sources {
  set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
  lappend queue [list $net 0]
  set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
  set arrival [expr {([get_property $load arrival_min_rise] + [get_property $load arrival_max_rise]) / 2}]
  dict set root_arrival [get_full_name $port] $arrival
}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $load]
    if {[dict exists $sink_kind $name]} {
      dict set sink_depth $name $depth
      continue
    }
    if {[dict exists $tree_pins $name]} {
      continue
    }
    set inst [get_cells -of_objects $load]
    if {[dict exists $stops [get_full_name $inst]]} {
      continue
    }
    dict set tree_pins $name [get_property $inst ref_name]
    set next $depth
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      incr next
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set output_name [get_full_name $output]
      dict set tree_pins $output_name [get_property $inst ref_name]
      if {$output_name in $branch_sources} {
        lappend queue [list [get_nets -of_objects $output] 0]
      } else {
        lappend queue [list [get_nets -of_objects $output] $next]
      }
    }
  }
}
puts "clock report: [dict size $tree_pins] clock tree pins"

# write each sink's clock, buffer depth, arrival and slew
set file [open $out/sinks.tsv w]
puts $file "pin\tkind\tclock\tdepth\tearly_ps\tlate_ps\tslew_ps"
set sink_clock [dict create]
dict for {name kind} $sink_kind {
  set pin [get_pins $name]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks]} {
    set clock_names [join $clocks +]
  } else {
    set clock_names none
  }
  dict set sink_clock $name $clock_names
  if {[dict exists $sink_depth $name]} {
    set depth [dict get $sink_depth $name]
  } else {
    set depth -1
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  puts $file "$name\t$kind\t$clock_names\t$depth\t$early\t$late\t$slew"
}
close $file

set clocked [clock milliseconds]

# write the worst setup and hold slack of every endpoint
set file [open $out/endpoints.tsv w]
puts $file "check\tendpoint\tclock\tslack_ps"
set endpoint_count 0
foreach {side check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      set clock_name none
    } else {
      set clock_name [get_name $clock]
    }
    puts $file "$check\t[get_full_name [get_property $end endpoint]]\t$clock_name\t[get_property $end slack]"
    incr endpoint_count
  }
}
close $file
puts "clock report: $endpoint_count setup and hold path ends"
set ended [clock milliseconds]

# Find the crossing pairs among core, half and quarter. Each endpoint that
# a path from another of these clocks reaches is traced back to every
# register or macro clock pin that launches into it.
set family {core half quarter}
set defined [lmap clock [all_clocks] {get_name $clock}]
set file [open $out/pairs.tsv w]
puts $file "launch_pin\tlaunch_clock\tcapture_pin\tcapture_clock"
set pair_count 0
set gate_ends 0
set crossings 1
foreach clock $family {
  if {$clock ni $defined} {
    set crossings 0
  }
}
if {$crossings} {
  set seen [dict create]
  foreach launch $family {
    foreach capture $family {
      if {$launch eq $capture} {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                  -group_path_count 100000000 -endpoint_path_count 1]
      foreach end $ends {
        set capture_pin [get_property $end endpoint_clock_pin]
        if {$capture_pin eq "" || $capture_pin eq "NULL"} {
          continue
        }
        set capture_name [get_full_name $capture_pin]

        # A clock gate's enable is timed by its gating check, and the gate
        # is no register, so it makes no register pair.
        if {[string match ICG* [get_property [get_cells -of_objects $capture_pin] ref_name]]} {
          incr gate_ends
          continue
        }
        foreach start [get_fanin -to [get_property $end endpoint] -startpoints_only -flat] {
          set start_name [get_full_name $start]
          if {![dict exists $sink_clock $start_name] || [dict get $sink_clock $start_name] ne $launch} {
            continue
          }
          if {[dict exists $seen "$start_name $capture_name"]} {
            continue
          }
          dict set seen "$start_name $capture_name" 1
          puts $file "$start_name\t$launch\t$capture_name\t$capture"
          incr pair_count
        }
      }
      puts "clock report: $launch to $capture, [llength $ends] endpoints"
    }
  }
}
close $file
puts "clock report: $pair_count crossing register pairs, $gate_ends crossing paths end on a clock gate and are left to its gating check"
set paired [clock milliseconds]

# Read the peak memory of this session from the kernel.
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+)} [read $status] -> peak_kb
close $status

# write what the session was and how long it took
set file [open $out/session.tsv w]
puts $file "key\tvalue"
puts $file "mode\t$mode"
puts $file "corner\t$corner"
puts $file "def\t$def_file"
puts $file "sdc\t$sdc_file"
puts $file "parasitics\t$parasitics"
puts $file "gate_ends\t$gate_ends"
puts $file "signal_nets\t$signal_nets"
puts $file "routed_nets\t$routed_nets"
foreach clock [all_clocks] {
  puts $file "period_[get_name $clock]\t[get_property $clock period]"
}
dict for {port arrival} $root_arrival {
  puts $file "root_arrival_$port\t$arrival"
}
puts $file "load_s\t[expr {($loaded - $started) / 1000.0}]"
puts $file "parasitics_s\t[expr {($timed - $loaded) / 1000.0}]"
puts $file "clocks_s\t[expr {($clocked - $timed) / 1000.0}]"
puts $file "endpoints_s\t[expr {($ended - $clocked) / 1000.0}]"
puts $file "pairs_s\t[expr {($paired - $ended) / 1000.0}]"
puts $file "total_s\t[expr {($paired - $started) / 1000.0}]"
puts $file "peak_mb\t[expr {$peak_kb / 1024}]"
puts $file "complete\t1"
close $file
puts "clock report: done in [expr {($paired - $started) / 1000}] s, peak [expr {$peak_kb / 1024}] MB"
