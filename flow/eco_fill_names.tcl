# Filler names of the start layout

# The refill names fillers afresh, row by row, so a row with a new cell
# would rename every filler after it. Give each filler that stands where
# the start layout had one of the same cell that filler's name again.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# read the start layout's fillers from its DEF
set start [dict create]
set file [open $::env(START_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+((?:FILLER|DECAP)\S*)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set start "$master $x $y" $name
  }
}
close $file
puts "eco fill names: [dict size $start] fillers in the start layout"

# set every filler aside under a temporary name, then name it
set fillers {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set index 0
foreach inst $fillers {
  $inst rename eco1_fill_aside_$index
  incr index
}
set kept 0
set index 0
foreach inst $fillers {
  set key "[[$inst getMaster] getName] [join [$inst getLocation]]"
  if {[dict exists $start $key]} {
    $inst rename [dict get $start $key]
    incr kept
  } else {
    $inst rename eco1_fill_$index
    incr index
  }
}
puts "eco fill names: $kept of [llength $fillers] fillers keep their start names, $index are new"

write_db $::env(OUT_ODB_FILE)
