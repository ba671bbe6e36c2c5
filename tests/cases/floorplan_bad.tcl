# SETTINGS
set core_utilization 0.55
set signal_layers M2-M9

# MACROS
set sram_names [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $macro_master ? [$inst getName] : [continue]}
}]
set sram [$block findInst [lindex [lsort $sram_names] 0]]
$sram setPlacementStatus PLACED
$sram setOrient MX

# HALOS
set cell [lindex [lmap inst [$block getInsts] {
  expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 0]
set keep [$sram getBBox]
$cell setLocation [expr {[$keep xMax] + $dbu / 4}] [$keep yMin]

# PINS
set pin [lindex [[$block findBTerm {hdr_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# SCAN
set flop [lindex [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}] 1]
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set name [$flop getName]
set location [$flop getLocation]
odb::dbInst_destroy $flop
set flop [odb::dbInst_create $block $plain $name]
$flop setLocation {*}$location
$flop setPlacementStatus PLACED
