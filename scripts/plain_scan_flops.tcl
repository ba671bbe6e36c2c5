lassign $argv source target

set file [open $source]
set text [read $file]
close $file

# The equivalence checker cannot pair the RTL's registers with the kit's scan
# flops, whose next state is written as a sum of products of D, SE and SI,
# even with SE held low. Each scan flop is therefore written as the plain
# flop of the same edge and threshold voltage behind the mux that its Liberty
# function describes, QN = !(SE ? SI : D). The function is kept exactly, so a
# wrong scan enable still shows. The kit has no plain flop of size x4 with a
# QN output, so x4 takes x3.
set flop_pattern {(SDF([HL])(x[0-9]+)_ASAP7_75t_([A-Z]+))\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);}

set output ""
set wires {}
set rewritten 0
set start 0
foreach {match cell edge size vt name pins} [regexp -all -indices -inline $flop_pattern $text] {
  append output [string range $text $start [expr {[lindex $match 0] - 1}]]
  set start [expr {[lindex $match 1] + 1}]

  set instance [string trim [string range $text {*}$name]]
  set base [string trimleft $instance \\]
  set connections [dict create]
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} [string range $text {*}$pins]] {
    dict set connections $pin [string trim $net]
  }
  foreach pin {CLK D SE SI QN} {
    if {![dict exists $connections $pin]} {
      error "scan flop $base ([string range $text {*}$cell]) has no pin $pin"
    }
  }
  if {[dict size $connections] != 5} {
    error "scan flop $base has pins other than CLK, D, SE, SI and QN"
  }

  set vt [string range $text {*}$vt]
  set size [string map {x4 x3} [string range $text {*}$size]]
  set flop DFF[string range $text {*}$edge]QN${size}_ASAP7_75t_$vt
  set enable_n "\\${base}_se_n "
  set data "\\${base}_scan_data "
  lappend wires $enable_n $data
  append output "INVx1_ASAP7_75t_$vt \\${base}_se_inv  (.A([dict get $connections SE]), .Y($enable_n));\n"
  append output " AO22x1_ASAP7_75t_$vt \\${base}_scan_mux  (.A1([dict get $connections SE]),\
    .A2([dict get $connections SI]), .B1($enable_n), .B2([dict get $connections D]), .Y($data));\n"
  append output " $flop $instance (.CLK([dict get $connections CLK]), .D($data),\
    .QN([dict get $connections QN]));"
  incr rewritten
}
append output [string range $text $start end]

if {[regexp {\mSDF[A-Z]*x[0-9]} $output cell]} {
  error "a scan flop was left as it was: $cell"
}

# NEW NETS
# Declared just after the module header.
if {![regexp -indices {\mmodule\s+[^\s(]+\s*\([^;]*;} $output header]} {
  error "no module header in $source"
}
set header_end [lindex $header 1]
set declarations ""
foreach wire $wires {
  append declarations "\n wire $wire;"
}
set output [string range $output 0 $header_end]$declarations[string range $output [expr {$header_end + 1}] end]

set file [open $target w]
puts -nonewline $file $output
close $file
puts "Scan flops: $rewritten written as plain flops behind their scan mux"
