# Routing demand by layer and region of a globally routed layout

foreach name {ODB_FILE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "congestion regions: $name is not set"
  }
}
foreach {name value} {MIN_ROUTING_LAYER M2 MIN_CLK_ROUTING_LAYER M4 MAX_ROUTING_LAYER M7} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# read the routed layout and its congestion map
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  error "congestion regions: $::env(ODB_FILE) holds no congestion map, so it was not globally routed"
}

# Detailed routes would count as blockages when the nets are routed again.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    error "congestion regions: [$net getName] has detailed routes, so give the database from global routing"
  }
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set columns [llength $xs]
set rows [llength $ys]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
puts "congestion regions: $::env(ODB_FILE), $columns x $rows gcells of [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}] um"

# Keep what the flow's route left in each gcell: wires, blockages and the
# tracks that the layer adjustment holds back.
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers [$layer getName]
  }
}
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set usage($name,$i,$j) [$grid getUsage $layer $i $j]
      set capacity($name,$i,$j) [$grid getCapacity $layer $i $j]
    }
  }
}

# Route again with every net left out, which leaves the blockages and the
# held-back tracks alone in the map. The database is not written.
puts "congestion regions: routing again without the nets, for the blockages alone"
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -skip_large_fanout_nets 0
set grid [$block getGCellGrid]
foreach name $layers {
  set layer [$tech findLayer $name]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set fixed($name,$i,$j) [$grid getUsage $layer $i $j]
    }
  }
}

# mark the gcells whose centre lies on a macro
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc column_of {x} {
  global xs columns
  for {set i 0} {$i < $columns} {incr i} {
    if {$x < [lindex $xs [expr {$i + 1}]]} {
      return $i
    }
  }
  return [expr {$columns - 1}]
}
proc row_of {y} {
  global ys rows
  for {set j 0} {$j < $rows} {incr j} {
    if {$y < [lindex $ys [expr {$j + 1}]]} {
      return $j
    }
  }
  return [expr {$rows - 1}]
}
foreach inst $macros {
  set box [$inst getBBox]
  for {set i [column_of [$box xMin]]} {$i <= [column_of [$box xMax]]} {incr i} {
    set centre [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    if {$centre < [$box xMin] || $centre > [$box xMax]} {
      continue
    }
    for {set j [row_of [$box yMin]]} {$j <= [row_of [$box yMax]]} {incr j} {
      set middle [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      if {$middle >= [$box yMin] && $middle <= [$box yMax]} {
        set on_macro($i,$j) 1
      }
    }
  }
}

# find the regions from the macros and the cells that they hold
proc macro_span {pattern} {
  global macros
  set low {}
  set high {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  if {$low eq {}} {
    error "congestion regions: no macro matches $pattern"
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
set south_top {}
set north_bottom {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin]} {
    lappend south_top [$box yMax]
  } else {
    lappend north_bottom [$box yMin]
  }
}
set band [list [tcl::mathfunc::max {*}$south_top] [tcl::mathfunc::min {*}$north_bottom]]
lassign [macro_span "u_sample_store.*"] sample_low sample_high
lassign [macro_span "u_estimate_store.*"] estimate_low estimate_high

# The inverter region holds the middle 90% of its registers, each way.
set inverter_x {}
set inverter_y {}
foreach inst [$block getInsts] {
  if {[string match "u_inverter.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend inverter_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend inverter_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$inverter_x eq {}} {
  error "congestion regions: no inverter cells are placed"
}

proc share_of {values share} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# Each region is a box and the part of it that counts: all of it, or only
# the macro rows outside the middle band.
set whole_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set regions [list \
  "west bus, band" [list [$core xMin] [lindex $band 0] $sample_high [lindex $band 1]] all \
  "west bus, channels and gaps" [list [$core xMin] [$core yMin] $sample_high [$core yMax]] rows \
  "estimate reads, band" [list $estimate_low [lindex $band 0] $estimate_high [lindex $band 1]] all \
  "estimate reads, channels and gaps" [list $estimate_low [$core yMin] $estimate_high [$core yMax]] rows \
  "inverter" [list [share_of $inverter_x 0.05] [share_of $inverter_y 0.05] \
    [share_of $inverter_x 0.95] [share_of $inverter_y 0.95]] all \
  "core" $whole_core all]
puts [format "congestion regions: middle band y = %.2f to %.2f um" \
  [expr {[lindex $band 0] / double($dbu)}] [expr {[lindex $band 1] / double($dbu)}]]

# Sum the wires against the tracks left free of blockages, and find the
# fullest gcell of each layer.
proc um {value} {
  global dbu
  return [format %.1f [expr {$value / double($dbu)}]]
}
foreach {label box part} $regions {
  array unset inside
  lassign $box x0 y0 x1 y1
  set counted 0
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
    for {set j 0} {$j < $rows} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && ![info exists on_macro($i,$j)]
          && !($part eq "rows" && $y >= [lindex $band 0] && $y <= [lindex $band 1])} {
        set inside($i,$j) 1
        incr counted
      }
    }
  }
  puts ""
  puts "congestion regions: $label, x = [um $x0] to [um $x1], y = [um $y0] to [um $y1] um, $counted gcells off the macros"
  puts [format "  %-5s %8s %8s %8s %7s %7s %7s %7s  %s" Layer Tracks Blocked Wires Use Full Over Hot Fullest]
  foreach name $layers {
    set tracks 0
    set blocked 0
    set wires 0
    set full 0
    set over 0
    set hot 0
    set worst -1.0
    set where ""
    foreach cell [lsort -dictionary [array names inside]] {
      lassign [split $cell ,] i j
      set key $name,$i,$j
      set free [expr {$capacity($key) - $fixed($key)}]
      set used [expr {$usage($key) - $fixed($key)}]
      set tracks [expr {$tracks + $capacity($key)}]
      set blocked [expr {$blocked + $fixed($key)}]
      set wires [expr {$wires + $used}]
      if {$usage($key) > $capacity($key)} {
        incr over
      }
      if {$free <= 0} {
        continue
      }
      set ratio [expr {double($used) / $free}]
      if {$ratio >= 1.0} {
        incr full
      }
      if {$ratio >= 0.9} {
        incr hot
      }
      if {$ratio > $worst} {
        set worst $ratio
        set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
        set where "[um $x], [um $y]"
      }
    }
    set free_tracks [expr {$tracks - $blocked}]
    set use [expr {$free_tracks > 0 ? 100.0 * $wires / $free_tracks : 0.0}]
    puts [format "  %-5s %8.0f %8.0f %8.0f %6.1f%% %7d %7d %7d  %5.1f%% at (%s)" \
      $name $tracks $blocked $wires $use $full $over $hot [expr {100.0 * $worst}] $where]
  }
}

# Each pin channel carries its wires lengthwise on the vertical layers, so
# its narrowest point is the row of gcells with the most wires across it.
set vertical {}
foreach name $layers {
  if {[[$tech findLayer $name] getDirection] eq "VERTICAL"} {
    lappend vertical $name
  }
}
puts ""
puts "congestion regions: pin channels, wires across the fullest row of gcells on [join $vertical {, }]"
puts [format "  %-28s %7s %7s %7s %7s %7s  %s" Channel Width Tracks Free Wires Share "Use of free"]
set channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box [lsort -integer -index 0 [lsort -integer -index 1 $channels]] {
  lassign $box x0 y0 x1 y1
  set fullest {0 0 0 0}
  for {set j [row_of $y0]} {$j <= [row_of [expr {$y1 - 1}]]} {incr j} {
    set tracks 0
    set free 0
    set wires 0
    for {set i [column_of $x0]} {$i <= [column_of [expr {$x1 - 1}]]} {incr i} {
      set x [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
      if {$x < $x0 || $x > $x1} {
        continue
      }
      foreach name $vertical {
        set key $name,$i,$j
        set tracks [expr {$tracks + $capacity($key)}]
        set free [expr {$free + $capacity($key) - $fixed($key)}]
        set wires [expr {$wires + $usage($key) - $fixed($key)}]
      }
    }
    if {$tracks > 0 && $wires > [lindex $fullest 2]} {
      set y [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
      set fullest [list $tracks $free $wires $y]
    }
  }
  lassign $fullest tracks free wires y
  set label "x = [um $x0] to [um $x1]"
  if {$tracks == 0} {
    puts [format "  %-28s %7.2f %7s" $label [expr {($x1 - $x0) / double($dbu)}] "no gcell"]
    continue
  }
  puts [format "  %-28s %7.2f %7.0f %7.0f %7.0f %6.1f%% %6.1f%% at y = %s" $label \
    [expr {($x1 - $x0) / double($dbu)}] $tracks $free $wires [expr {100.0 * $wires / $tracks}] \
    [expr {$free > 0 ? 100.0 * $wires / $free : 0.0}] [um $y]]
}

puts ""
puts "congestion regions: Tracks counts every track of a gcell, Blocked those taken by blockages and the"
puts "congestion regions: layer adjustment, Wires the route's own. Use, Full, Hot and Fullest are wires over the"
puts "congestion regions: tracks left free (full at 100%, hot from 90%). Over counts the gcells whose wires pass that"
puts "congestion regions: number, which the router reports as overflow of the adjusted capacity. Share is wires over"
puts "congestion regions: every track across a channel, as the floorplan script plans its channels."
