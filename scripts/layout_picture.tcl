# Layout picture of a placed or routed stage
#
# openroad -exit scripts/layout_picture.tcl with DEF_FILE, PLATFORM_DIR and
# IMAGE_FILE set in the environment

set platform $::env(PLATFORM_DIR)

# read the technology, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF_FILE)

# drop the supply wires from this copy, so the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}


# draw the picture
save_image -resolution 0.1 $::env(IMAGE_FILE)
