lassign $argv source target
set ports [lrange $argv 2 end]

set file [open $source]
set text [read $file]
close $file

# PORT LIST
if {![regexp -indices {\mmodule\s+[^\s(]+\s*\(} $text header]} {
  error "no module header in $source"
}
set list_start [lindex $header 1]
set list_end [string first ")" $text $list_start]
set names {}
foreach name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set head "[string range $text 0 $list_start][join $names {, }]"
set body [string range $text $list_end end]

# DECLARATIONS
# A removed output stays behind as a wire, so that its drivers keep their
# connections.
foreach port $ports {
  set pattern "\n(\\s*)output(\\s*\\\[\[^\]\]+\\\])?\\s*$port\\s*;"
  if {![regsub $pattern $body "\n\\1wire\\2 $port;" body]} {
    error "no output $port in $source"
  }
}

set file [open $target w]
puts -nonewline $file $head$body
close $file
