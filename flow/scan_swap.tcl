source [file join [file dirname [info script]] setup.tcl]

# SCAN SWAP
# Every flop is replaced by its scan twin of the same size and threshold
# voltage, under the same name and in the same group. The twin has extra
# SE and SI pins, so the cell is rebuilt rather than given a new master.
# SE and SI stay open until the chains are stitched after global placement.
# The scan enable registers of the clocking block run on the falling tap
# edges and stay off the chains, so they keep their plain flops.
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_.+)$} [[$inst getMaster] getName] -> edge rest]} {
    continue
  }
  if {[string match $shift_enable_pattern [string map {\\ {}} [$inst getName]]]} {
    incr kept
    continue
  }
  lappend flops [list $inst SDF$edge$rest]
}

set swapped 0
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

# Anything still sequential without a scan input is a flop that was missed.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SI] eq "NULL"
      && ![string match ICG* [$master getName]] && ![string match DHL* [$master getName]]
      && ![string match DLL* [$master getName]]
      && ![string match $shift_enable_pattern [string map {\\ {}} [$inst getName]]]} {
    puts "Plain flop left: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan swap: $swapped flops swapped, $kept scan enable registers kept, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage
