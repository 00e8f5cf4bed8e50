# Flat timing results

set misses {}

proc note {text} {
  puts "flat: $text"
}

proc miss {text} {
  lappend ::misses $text
  puts "flat: FAIL $text"
}

proc stop {text} {
  puts "flat: FAIL $text"
  exit 1
}

proc limit {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    stop "$name is not set to a number"
  }
  return $::env($name)
}

# Kinds of row in each file of a session, with the count of names that
# follow the kind before the key and value pairs
array set row_kinds {
  timing.txt {setup 1 hold 1}
  skew.txt {skew 2 clocks 1}
  crossings.txt {crossing 3 sram 2 port 2}
}
set kind_names [concat {*}[lmap {file kinds} [array get row_kinds] {set kinds}]]

# Read one file of a session as a list of rows
proc read_rows {dir name} {
  set path $dir/$name
  if {![file isfile $path]} {
    stop "missing $path"
  }
  set file [open $path]
  set rows {}
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[info exists ::row_kinds($name)]} {
      set kinds $::row_kinds($name)
      if {[catch {llength $line} length] || ![dict exists $kinds [lindex $line 0]]
          || ($length - 1 - [dict get $kinds [lindex $line 0]]) % 2 != 0} {
        stop "unparsed line $number of $path: $line"
      }
    }
    lappend rows $line
  }
  close $file
  if {[llength $rows] == 0} {
    stop "$path is empty"
  }
  return $rows
}

# Give the value of a key in a row, after the row's kind and names, or -
proc field {row key} {
  set start [expr {1 + [dict get $::kind_names [lindex $row 0]]}]
  foreach {name value} [lrange $row $start end] {
    if {$name eq $key} {
      return $value
    }
  }
  return -
}

proc session {dir} {
  set inputs {}
  foreach row [read_rows $dir inputs.txt] {
    dict set inputs [lindex $row 0] [lrange $row 1 end]
  }
  foreach key {mode corner clocks partitions} {
    if {![dict exists $inputs $key]} {
      stop "$dir/inputs.txt has no $key"
    }
  }
  return $inputs
}

# Require every session to have read the same netlists, and the same
# parasitics at the same corner, so that the figures come from one run
proc same_run {dirs} {
  set seen {}
  foreach dir $dirs {
    set inputs [session $dir]
    set corner [dict get $inputs corner]
    foreach {key scope} {partition_netlist all top_netlist all partition_parasitics corner top_parasitics corner} {
      if {![dict exists $inputs $key]} {
        continue
      }
      lassign [dict get $inputs $key] path digest
      set slot [expr {$scope eq "all" ? $key : "$key,$corner"}]
      if {[dict exists $seen $slot] && [lindex [dict get $seen $slot] 0] ne $digest} {
        miss "$dir read $path with digest $digest, but [lindex [dict get $seen $slot] 1] read another"
      }
      dict set seen $slot [list $digest $dir]
    }
  }
}

proc finish {what} {
  if {[llength $::misses] > 0} {
    note "$what failed on [llength $::misses] figures"
    exit 1
  }
  note "$what passed"
}
