# Picture of the routed layout

source flow/settings.tcl

# Read the kit and the final DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Leave the supply straps out of the picture, so that the signal and clock wires show
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

save_image -width 1600 $::env(PICTURE_FILE)
