# Scan chain order by clock leaf, after the tree is built

# The chains were stitched by location before the tree existed, so
# neighbours on a chain often hang on different leaves. The 5% derate on the
# leaves that they do not share then leaves those shift paths short of hold,
# and each takes a delay cell. Within each chain, the flops are put in order
# leaf by leaf, so that most shift paths stay on one leaf. The first and last
# flop of each chain stay, so the scan ports and the rule on synchronizer
# first stages hold as stitched.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reorder_distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Visit the flops of one leaf from the position given, nearest first
proc reorder_leaf {flops position} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set distance [reorder_distance [lrange [lindex $flops $index] 1 2] $position]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $flops $best]
    lappend order [lindex $flop 0]
    set position [lrange $flop 1 2]
    set flops [lreplace $flops $best $best]
  }
  return [list $order $position]
}

# read the chains as stitched
set placed [open $::env(RESULTS_DIR)/scan_chains_placed.txt]
set chains {}
while {[gets $placed line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
    lappend chains [list $index $clock {}]
    continue
  }
  set name [string trim $line]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "scan reorder: no flop $name"
  }
  set chain [lindex $chains end]
  lset chains end 2 [concat [lindex $chain 2] [list $inst]]
}
close $placed

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set changes_before 0
set changes_after 0
set removed 0
foreach chain $chains {
  lassign $chain index clock insts
  set head [lindex $insts 0]
  set tail [lindex $insts end]

  # group the flops between head and tail by leaf net
  set leaves [dict create]
  set previous ""
  foreach inst [lrange $insts 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $inst $x $y]
  }
  foreach inst $insts {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr changes_before }
    set previous $leaf
  }

  # visit leaves nearest first, from the head
  set position [$head getLocation]
  set order [list $head]
  while {[dict size $leaves]} {
    set best ""
    set best_distance -1
    dict for {leaf flops} $leaves {
      foreach flop $flops {
        set distance [reorder_distance [lrange $flop 1 2] $position]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    lassign [reorder_leaf [dict get $leaves $best] $position] visited position
    lappend order {*}$visited
    dict unset leaves $best
  }
  lappend order $tail

  # stitch in the new order; the head's scan input and the tail's output stay
  set sources {}
  for {set position_index 1} {$position_index < [llength $order]} {incr position_index} {
    set inst [lindex $order $position_index]
    set driver [lindex $order [expr {$position_index - 1}]]
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    set new_net [[$driver findITerm QN] getNet]
    if {$new_net eq "NULL"} {
      set new_net [odb::dbNet_create $block "scan_[$driver getId]"]
      [$driver findITerm QN] connect $new_net
    }
    if {$old_net ne $new_net} {
      $scan_input disconnect
      $scan_input connect $new_net
      lappend sources $old_net
    }
  }

  # Remove buffers that only fed the old order
  foreach net $sources {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }

  set previous ""
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr changes_after }
    set previous $leaf
  }
  puts $record "chain $index $clock [llength $order]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record
utl::info FLW 922 "scan reorder: leaf changes along the chains $changes_before before, $changes_after after; $removed buffers removed"
