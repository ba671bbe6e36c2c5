package require json

# OPTIONS
array set option {early "" layout "" summary "" pending signoff/pending names {mcp_top mcp_top-func}}
foreach {key value} $argv {
  set name [string trimleft $key -]
  if {![info exists option($name)]} {
    error "unknown option $key"
  }
  set option($name) $value
}

set passed 0
set failed 0
proc verdict {ok item {detail ""}} {
  if {$ok} {
    puts "PASS $item"
    incr ::passed
  } else {
    puts "FAIL $item: $detail"
    incr ::failed
  }
}

proc read_report {path} {
  if {$path eq "" || ![file readable $path]} {
    return {}
  }
  set file [open $path]
  set text [read $file]
  close $file
  return [json::json2dict $text]
}

# Failing items of a check whose names match one of the patterns
proc failing_items {report check patterns} {
  set found {}
  if {![dict exists $report checks $check]} {
    return [list "$check was not run"]
  }
  foreach item [dict get $report checks $check items] {
    set name [dict get $item name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {[dict get $item status] ni {pass n/a}} {
          lappend found "$check/$name [dict get $item status]: [dict get $item text]"
        }
        break
      }
    }
  }
  return $found
}

proc judge {report item check patterns} {
  set failing [failing_items $report $check $patterns]
  verdict [expr {[llength $failing] == 0}] $item [join $failing "; "]
}

# PENDING LIST
# A row is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM.
proc listed {check {item ""}} {
  if {![file readable $::option(pending)]} {
    return 0
  }
  set file [open $::option(pending)]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    set key [lindex [split [string trim $row]] 0]
    if {$key eq "" || [string match "#*" $key]} {
      continue
    }
    lassign [split $key :] name row_check row_item
    if {$row_check ne $check} {
      continue
    }
    foreach design $::option(names) {
      if {[string match $name $design] && ($row_item eq "" || $item eq "" || [string match $row_item $item])} {
        return 1
      }
    }
  }
  return 0
}

# EARLY SIGN-OFF
set early [read_report $option(early)]
if {$early eq ""} {
  verdict 0 "early report" "$option(early) cannot be read"
} else {
  judge $early "unconstrained endpoints" constrained {*}
  judge $early "constraints that match nothing" sdc {read/* unmatched}
  judge $early "exceptions that match no path" exceptions {paths}
}

# LAYOUT
if {$option(layout) ne ""} {
  set layout [read_report $option(layout)]
  if {$layout eq ""} {
    verdict 0 "layout report" "$option(layout) cannot be read"
  } else {
    judge $layout "illegal macros" macros {*}
    judge $layout "illegal placement" placement {placed inside legal}
    judge $layout "unconnected supplies" grid {*}
    judge $layout "unrouted nets" routing {opens shorts inside}
    set drc [failing_items $layout routing {rules}]
    if {[llength $drc] > 0 && [listed routing rules]} {
      puts "LISTED router DRC: [join $drc {; }]"
    } else {
      verdict [expr {[llength $drc] == 0}] "router DRC" [join $drc "; "]
    }
  }
}

# ROUTED STAGE
# Every line with a worst slack ends in its figure in ps.
if {$option(summary) ne ""} {
  if {![file readable $option(summary)]} {
    verdict 0 "stage summary" "$option(summary) cannot be read"
  } else {
    set file [open $option(summary)]
    set lines [split [read $file] "\n"]
    close $file
    set negative {}
    set violations ""
    foreach line $lines {
      if {[regexp {worst slack.*\s(-?[0-9.]+|-?inf)$} $line -> slack] && $slack < 0} {
        lappend negative [string trim $line]
      }
      regexp {Number of violations = ([0-9]+)} $line -> violations
    }
    if {[llength $negative] > 0 && [listed slack]} {
      puts "LISTED negative slack: [join $negative {; }]"
    } else {
      verdict [expr {[llength $negative] == 0}] "negative slack" [join $negative "; "]
    }
    if {$violations eq ""} {
      verdict 0 "router violations" "no count in $option(summary)"
    } elseif {$violations > 0 && [listed routing rules]} {
      puts "LISTED router violations: $violations"
    } else {
      verdict [expr {$violations == 0}] "router violations" "$violations left by the router"
    }
  }
}

puts "reports: $passed passed, $failed failed"
exit [expr {$failed > 0}]
