set cell [lindex $argv 0]
set port_pairs [lrange $argv 1 end]

set text [read stdin]

# [instance_at TEXT INDEX] gives the start and end of the statement around
# INDEX, its cell, its name and its connections.
proc instance_at {text index} {
  set start [expr {[string last ";" $text $index] + 1}]
  set end [string first ";" $text $index]
  set statement [string range $text $start $end]
  if {![regexp {^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;$} $statement - cell name pins]} {
    error "no instance at [string range $statement 0 80]"
  }
  set connections [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $pins] {
    dict set connections $pin $net
  }
  return [list $start $end $cell [string trim $name] $connections]
}

# MACROS
set macros {}
set name_pattern {(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)}
foreach {match name} [regexp -all -indices -inline "\\m$cell\\s+$name_pattern\\s*\\(" $text] {
  lappend macros [lindex $name 0]
}
if {[llength $macros] == 0} {
  error "no instance of $cell"
}

# NEW GATES
# Each clock pin named in a pair CLOCK:ENABLE:GATE gets a gate of its own, a
# copy of the gate that drove it, enabled by the macro's enable of the same
# port and named GATE beside the macro. A design in which one gate clocks
# both ports of a macro thus becomes one that clocks each port only on its
# own access. The old gates stay and drive nothing.
set edits {}
set wires {}
set gates ""
foreach index $macros {
  lassign [instance_at $text $index] start end - macro connections
  set statement [string range $text $start $end]
  set base [string trimleft $macro \\]
  set dot [string last . $base]
  if {$dot < 0} {
    error "$macro has no parent instance"
  }
  set parent [string range $base 0 [expr {$dot - 1}]]

  foreach pair $port_pairs {
    lassign [split $pair :] clock_pin enable_pin gate_suffix
    foreach pin [list $clock_pin $enable_pin] {
      if {![dict exists $connections $pin]} {
        error "$macro has no pin $pin"
      }
    }
    set clock_net [dict get $connections $clock_pin]
    set driver [string first ".GCLK($clock_net)" $text]
    if {$driver < 0} {
      error "$clock_pin of $macro ($clock_net) is not driven by a clock gate"
    }
    lassign [instance_at $text $driver] - - gate_cell gate_name gate_pins
    foreach pin {CLK ENA SE} {
      if {![dict exists $gate_pins $pin]} {
        error "clock gate $gate_name has no pin $pin"
      }
    }

    set net "\\$base.${clock_pin}_gated "
    lappend wires $net
    append gates "  $gate_cell \\$parent.$gate_suffix  (.GCLK($net), .CLK([dict get $gate_pins CLK]),\
      .ENA([dict get $connections $enable_pin]), .SE([dict get $gate_pins SE]));\n"
    set replacement [string map {\\ \\\\ & \\&} ".$clock_pin\($net\)"]
    if {![regsub "\\.$clock_pin\\s*\\(\[^()\]*\\)" $statement $replacement statement]} {
      error "no connection of $clock_pin in $macro"
    }
  }
  lappend edits $start $end $statement
}

# WRITE
set output ""
set position 0
foreach {start end statement} [lsort -stride 3 -integer -index 0 $edits] {
  append output [string range $text $position [expr {$start - 1}]] $statement
  set position [expr {$end + 1}]
}
append output [string range $text $position end]

# The new nets are declared just after the module header, and the new gates
# go last.
if {![regexp -indices {\mmodule\s+[^\s(]+\s*\([^;]*;} $output header]} {
  error "no module header"
}
if {![regexp -indices {\mendmodule\M} $output last]} {
  error "no endmodule"
}
set declarations ""
foreach wire $wires {
  append declarations "\n  wire $wire;"
}
set header_end [lindex $header 1]
set at [lindex $last 0]
puts -nonewline [string range $output 0 $header_end]$declarations
puts -nonewline [string range $output [expr {$header_end + 1}] [expr {$at - 1}]]$gates
puts -nonewline [string range $output $at end]
puts stderr "Macro clocks: [llength $wires] pins of [llength $macros] $cell macros on gates of their own enables"
