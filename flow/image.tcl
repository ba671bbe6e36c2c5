source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(IMAGE_DEF)

# The supply grid would hide the cells at this scale, so its wires are
# dropped in this session before the picture is taken.
foreach supply {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $supply] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_PNG)
