# Flat timing limits

source [file join [file dirname [file normalize [info script]]] results.tcl]

set what [lindex $argv 0]
set dirs [lrange $argv 1 end]
if {$what ni {timing skew} || [llength $dirs] == 0} {
  stop "usage: tclsh check.tcl timing|skew SESSION_DIR..."
}

proc over {value bound} {
  return [expr {![string is double -strict $value] || $value > $bound}]
}

# Setup and hold of each session

proc check_timing {dir label inputs} {
  set min_slack [limit FLAT_MIN_SLACK]
  if {[dict get $inputs clocks] eq "ideal"} {
    note "$label: timed with ideal clocks, because a level has no clock tree"
  }
  set found {}
  foreach row [read_rows $dir timing.txt] {
    if {[lindex $row 1] eq "all"} {
      dict set found [lindex $row 0] $row
    }
  }
  foreach check {setup hold} {
    if {![dict exists $found $check]} {
      miss "$label: no $check summary in $dir/timing.txt"
      continue
    }
    set row [dict get $found $check]
    set text "worst $check slack [field $row wns] ns, total [field $row tns] ns over [field $row failing] endpoints"
    if {![string is double -strict [field $row wns]] || [field $row wns] < $min_slack} {
      miss "$label: $text, below $min_slack ns"
    } else {
      note "$label: $text"
    }
  }

  # The sample inputs of the top, on their own
  if {[dict get $inputs partitions] ne ""} {
    foreach check {setup hold} {
      set rows [lsearch -all -inline -index 1 -exact [lsearch -all -inline -index 0 -exact [read_rows $dir timing.txt] $check] samples]
      if {[llength $rows] != 1} {
        miss "$label: no $check row for the sample inputs in $dir/timing.txt"
        continue
      }
      set row [lindex $rows 0]
      set text "worst $check slack from the sample inputs [field $row wns] ns over [field $row endpoints] endpoints"
      if {![string is double -strict [field $row wns]] || [field $row endpoints] == 0 || [field $row wns] < $min_slack} {
        miss "$label: $text, below $min_slack ns or none timed"
      } else {
        note "$label: $text"
      }
    }
  }
}

# Latency and skew of each functional session

proc check_skew {dir label inputs} {
  set max_skew [limit FLAT_MAX_SKEW]
  set max_latency [limit FLAT_MAX_LATENCY]
  if {[dict get $inputs mode] ne "func"} {
    stop "$dir is not a session of the functional mode"
  }
  set skew_rows [read_rows $dir skew.txt]
  if {[lindex $skew_rows 0] eq {clocks ideal}} {
    miss "$label: clocks are ideal because a level has no clock tree, so there is no skew to judge"
    return
  }

  # Judge each domain in each instance, the top and the whole die
  set seen {}
  foreach row $skew_rows {
    if {[lindex $row 0] ne "skew"} {
      continue
    }
    lassign $row -> domain group
    dict set seen $domain,$group 1
    set text "$domain in $group: skew [field $row skew] ns, insertion [field $row insertion] ns over [field $row flops] flops"
    set verdicts {}
    if {[over [field $row skew] $max_skew]} {
      lappend verdicts "skew above $max_skew ns"
    }
    if {[over [field $row insertion] $max_latency]} {
      lappend verdicts "insertion above $max_latency ns"
    }
    if {[llength $verdicts] > 0} {
      miss "$label: $text, [join $verdicts { and }]"
    } else {
      note "$label: $text"
    }
  }
  foreach domain {clk_core clk_d2 clk_d4} {
    foreach group [dict get $inputs partitions] {
      if {![dict exists $seen $domain,$group]} {
        miss "$label: no latency of $domain in $group"
      }
    }
  }
  if {![dict exists $seen pclk,top]} {
    miss "$label: no latency of pclk in top"
  }

  # Judge the launch and capture pairs of each crossing
  set seen {}
  foreach row [read_rows $dir crossings.txt] {
    if {[lindex $row 0] ne "crossing"} {
      continue
    }
    lassign $row -> group launch capture
    dict set seen $group,[lsort [list $launch $capture]] 1
    set skew [field $row skew]
    set text "$launch to $capture in $group: worst skew $skew ns over [field $row pairs] pairs"
    if {![string is double -strict $skew] || abs($skew) > $max_skew} {
      miss "$label: $text, above $max_skew ns"
    } else {
      note "$label: $text"
    }
  }
  foreach group [dict get $inputs partitions] {
    foreach divided {clk_d2 clk_d4} {
      if {![dict exists $seen $group,[lsort [list clk_core $divided]]]} {
        miss "$label: no path between clk_core and $divided in $group"
      }
    }
  }
}

same_run $dirs
foreach dir $dirs {
  set inputs [session $dir]
  set label "[dict get $inputs mode] [dict get $inputs corner]"
  check_$what $dir $label $inputs
}
finish "$what check"
