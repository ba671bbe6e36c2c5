# Every signal pin takes the layer and rectangle that it has in a DEF of
# the same die, so that a new layout keeps the pins of an earlier release.
proc pins_from_def {path} {
  set block $::block
  set tech [[ord::get_db] getTech]
  set def_units 1000.0
  set name ""
  set layer ""
  set placed 0
  set signal 0
  set in_pins 0
  set source [open $path r]
  while {[gets $source line] >= 0} {
    set line [string trim $line]
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set def_units [expr {double($units)}]
    }
    if {[regexp {^PINS \d+} $line]} {
      set in_pins 1
      continue
    }
    if {!$in_pins} {
      continue
    }
    if {$line eq "END PINS"} {
      break
    }
    if {[regexp {^- (\S+) \+ NET } $line -> name]} {
      set name [string map {\\ {}} $name]
      set signal [expr {![regexp {\+ USE (POWER|GROUND)} $line]}]
      set layer ""
      continue
    }
    if {!$signal} {
      continue
    }
    if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
      continue
    }
    if {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)} $line -> status x y orient]} {
      if {$orient ne "N" || $layer eq ""} {
        error "pin $name in $path: only pins in orientation N with one rectangle are read"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $path is not a port of this design"
      }
      set box [list]
      foreach {offset origin} [list $x1 $x $y1 $y $x2 $x $y2 $y] {
        lappend box [to_dbu [expr {($origin + $offset) / $def_units}]]
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
      $bpin setPlacementStatus PLACED
      incr placed
      set layer ""
    }
  }
  close $source
  set missing 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      incr missing
    }
  }
  if {$missing > 0} {
    error "$missing signal pins have no place in $path"
  }
  puts "Pins: $placed signal pins placed as in $path"
}
