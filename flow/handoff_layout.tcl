# Abstract, supply shapes and netlists of the routed block

set out $::env(OUT_DIR)
file mkdir $out
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set units [$block getDefUnits]

# Write the abstract with every used layer blocked over the die. The
# supply straps that the top joins are added to it afterwards.
write_abstract_lef -bloat_occupied_layers $out/abstract.lef
puts "hand-off: abstract written to $out/abstract.lef"

# list the supply straps on the power-only layers
set channel [open $out/supplies.tsv w]
puts $channel "net\tlayer\tx1_um\ty1_um\tx2_um\ty2_um"
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $channel [join [list [$net getName] $layer {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]] \t]
      incr straps
    }
  }
}
close $channel
puts "hand-off: $straps supply straps on M8 and M9"

# Write the netlist with every cell, then without the physical ones. The
# patterns name the fill, decap and tap cells.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
        break
      }
    }
  }
}
write_verilog $out/bpp_physical.v
write_verilog -remove_cells $physical $out/bpp.v
puts "hand-off: netlists written, [llength $physical] physical cell types left out of $out/bpp.v"
