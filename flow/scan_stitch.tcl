# Scan chain stitching by location

set block [ord::get_db_block]

# Place once, since the floorplan from DEF leaves the cells unplaced.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# Follow a net back through buffers, inverters and clock gates to the
# port or flop that drives it.
proc scan_driver {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [list inst $inst]
    }
  }
  return {}
}

# the flops within a few gates before a net
proc scan_sources {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[scan_sources [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# the clock port of a flop
proc scan_clock_port {inst} {
  lassign [scan_driver [[$inst findITerm CLK] getNet]] kind port
  if {$kind ne "port"} {
    return ""
  }
  return $port
}

# Sort flops into chains of near-equal length, each in a stripe from west
# to east, running north on the stripe's west half and back on its east half.
proc scan_order {flops count} {
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order {}
    foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
      set band_items {}
      foreach flop $part {
        lassign $flop inst x y
        set band [expr {$y / 1080}]
        if {$direction eq "down"} {
          set band [expr {-$band}]
        }
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend band_items [list $band $along $inst]
      }
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $band_items]] {
        lappend order [lindex $item 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# Find the flops of each domain, and the first stages of synchronizers,
# which take a flop of the other domain within a few gates.
set domains [dict create core_clk {} hclk {}]
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set port [scan_clock_port $inst]
  if {![dict exists $domains $port]} {
    utl::error FLW 911 "[$inst getName] is clocked from '$port', which is no scan clock"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
  set ports($inst) $port
}
# A source outside the chains, such as a flop with an asynchronous clear,
# counts by its own clock port.
foreach inst [array names ports] {
  foreach source [scan_sources [[$inst findITerm D] getNet] 4] {
    if {[info exists ports($source)]} {
      set source_port $ports($source)
    } else {
      set source_port [scan_clock_port $source]
    }
    if {$source_port ne "" && $source_port ne $ports($inst)} {
      lappend first_stages $inst
      break
    }
  }
}

# Move a synchronizer's first stage off the end of a chain, so that it
# never drives a scan output.
proc scan_fix_end {chain first_stages} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lsearch -exact $first_stages [lindex $chain $index]] < 0} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  return $chain
}

# the net on a flop's output, made if nothing reads it yet
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Connect a chain: scan input, flop to flop, and the last flop's output to
# the scan output in place of its tie.
proc scan_connect {block chain index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $block $inst]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
}

# stitch 16 core chains and one hclk chain
set core_chains [scan_order [dict get $domains core_clk] $::env(SCAN_CHAINS_CORE)]
set hclk_chains [scan_order [dict get $domains hclk] 1]
set chains [concat $core_chains $hclk_chains]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [scan_fix_end [lindex $chains $index] $first_stages]
  scan_connect $block $chain $index
  set clock [expr {$index < $::env(SCAN_CHAINS_CORE) ? "core_clk" : "hclk"}]
  puts $record "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
  utl::info FLW 912 "scan: chain $index on $clock, [llength $chain] flops"
}
close $record

# Keep this order for the reorder after the clock tree, which reads it
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_placed.txt
utl::info FLW 913 "scan: [llength $first_stages] synchronizer first stages kept off the chain ends"
