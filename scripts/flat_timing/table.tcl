# Crossing table

source [file join [file dirname [file normalize [info script]]] results.tcl]

if {[llength $argv] < 4} {
  stop "usage: tclsh table.tcl SLOW_SESSION FAST_SESSION CSV RST"
}
lassign $argv slow_dir fast_dir csv_path rst_path
set min_slack [limit FLAT_MIN_SLACK]
set max_skew [limit FLAT_MAX_SKEW]
set generator scripts/flat_timing/table.tcl

# Collect both corners

set corners {}
set crossings {}
set srams {}
set ports {}
foreach dir [list $slow_dir $fast_dir] {
  set inputs [session $dir]
  set corner [dict get $inputs corner]
  if {[dict get $inputs mode] ne "func"} {
    stop "$dir is not a session of the functional mode"
  }
  if {[dict get $inputs clocks] eq "ideal"} {
    stop "$corner: clocks are ideal because a level has no clock tree, so the table would have no skew"
  }
  lappend corners $corner
  dict set run $corner $inputs
  foreach row [read_rows $dir crossings.txt] {
    switch [lindex $row 0] {
      crossing {
        lassign $row -> group launch capture
        dict set crossings [list $group "$launch to $capture"] $corner $row
      }
      sram {
        lassign $row -> name direction
        dict set srams [list $name $direction] $corner $row
      }
      port {
        lassign $row -> clock direction
        dict set ports [list $clock $direction] $corner $row
      }
    }
  }
}
same_run [list $slow_dir $fast_dir]
if {$corners ne {slow fast}} {
  stop "the sessions are at the corners $corners, not slow and fast"
}
set partitions [dict get $run slow partitions]
foreach kind {crossings srams ports} {
  if {[dict size [set $kind]] == 0} {
    stop "no $kind in the crossing results"
  }
}
foreach group $partitions {
  foreach divided {clk_d2 clk_d4} {
    if {![dict exists $crossings [list $group "clk_core to $divided"]] &&
        ![dict exists $crossings [list $group "$divided to clk_core"]]} {
      stop "no path between clk_core and $divided in $group"
    }
  }
}

# Judge every figure

proc judge {what row corner} {
  foreach {key bound} [list setup $::min_slack hold $::min_slack] {
    set value [field $row $key]
    if {![string is double -strict $value] || $value < $bound} {
      miss "$what at $corner: $key slack $value ns, below $bound ns"
    }
  }
  set skew [field $row skew]
  if {[lindex $row 0] eq "crossing" && (![string is double -strict $skew] || abs($skew) > $::max_skew)} {
    miss "$what at $corner: skew $skew ns, above $::max_skew ns"
  }
}

foreach kind {crossings srams ports} {
  dict for {key by_corner} [set $kind] {
    foreach corner $corners {
      if {![dict exists $by_corner $corner]} {
        miss "[join $key {, }]: no figures at $corner"
        continue
      }
      judge [join $key {, }] [dict get $by_corner $corner] $corner
    }
  }
}

# Write the CSV

proc cell {by_corner corner key} {
  if {![dict exists $by_corner $corner]} {
    return -
  }
  return [field [dict get $by_corner $corner] $key]
}

set file [open $csv_path.new w]
puts $file "kind,item,path,corner,setup_ns,hold_ns,skew_ns,endpoints,pairs"
foreach kind {crossings srams ports} {
  dict for {key by_corner} [set $kind] {
    foreach corner $corners {
      set values [lmap column {setup hold skew ends pairs} {cell $by_corner $corner $column}]
      puts $file [join [concat [string trimright $kind s] $key $corner $values] ,]
    }
  }
}
close $file
file rename -force $csv_path.new $csv_path
note "wrote $csv_path"

# Write the page

proc table {file header rows} {
  set widths {}
  foreach column [lindex $header 0] {
    lappend widths [string length $column]
  }
  foreach row [concat $header $rows] {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $file $rule
  foreach row $header {
    puts $file [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] " "]]
  }
  puts $file $rule
  foreach row $rows {
    puts $file [string trimright [join [lmap value $row width $widths {format %-*s $width $value}] " "]]
  }
  puts $file $rule
  puts $file ""
}

# Fill a paragraph to 76 columns
proc wrap {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$word eq ""} {
      continue
    }
    if {$line ne "" && [string length "$line $word"] > 76} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc corner_cells {by_corner keys} {
  set cells {}
  foreach corner $::corners {
    foreach key $keys {
      lappend cells [cell $by_corner $corner $key]
    }
  }
  return $cells
}

set commit "an unrecorded commit"
if {[dict exists $run slow commit]} {
  set commit [lindex [dict get $run slow commit] 0]
  if {[regsub {\+changes$} $commit {} commit]} {
    set commit "commit ``$commit``, with changes to the scripts or constraints that were not yet committed"
  } else {
    set commit "commit ``$commit``"
  }
}

# Name the commit whose layouts the figures come from
set source_commit unknown
if {[info exists ::env(FLAT_COMMIT)] && $::env(FLAT_COMMIT) ne ""} {
  set source_commit $::env(FLAT_COMMIT)
}

# Title and target of a page other than the base top's
set title "Crossing table"
set target "make crossing-table"
if {[info exists ::env(FLAT_TABLE_TITLE)] && $::env(FLAT_TABLE_TITLE) ne ""} {
  set title $::env(FLAT_TABLE_TITLE)
}
if {[info exists ::env(FLAT_TABLE_TARGET)] && $::env(FLAT_TABLE_TARGET) ne ""} {
  set target $::env(FLAT_TABLE_TARGET)
}

set file [open $rst_path.new w]
puts $file [string trim "
$title
[string repeat = [string length $title]]

This table gives, for each partition instance at the slow and the fast
corner, the worst setup and hold slack of the paths between clk_core and
clk_d2 and between clk_core and clk_d4, and the clock skew measured at the
flops of those paths. It comes from flat timing of the routed top, in which
each of ``u_part0`` to ``u_part3`` is annotated with the partition's own
parasitics. The page is generated by ``$target`` with
``$generator``, so you change the scripts and run the target again rather
than edit the page. The figures below come from the layouts and extraction
at commit ``$source_commit``.

Every slack must be at least $min_slack ns, and every skew at most
$max_skew ns in size.

Crossings
---------

Slack is the worst over the capture flops in the instance, and a path is
listed under the instance that holds its capture flop. Skew is the clock
latency of the capture flop minus that of the launch flop, the largest in
size over every launch and capture pair. Latency is taken midway between
the early and the late arrival, because the 5% derates already count in the
slack. Recovery and removal checks of the retimed reset count as setup and
hold. The top's own crossings follow the four instances. All figures are in
ns.
"]
puts $file ""
set rows {}
foreach group [concat $partitions top] {
  dict for {key by_corner} $crossings {
    if {[lindex $key 0] eq $group} {
      lappend rows [concat $key [corner_cells $by_corner {setup hold skew}]]
    }
  }
}
table $file {{instance crossing "slow setup" "slow hold" "slow skew" "fast setup" "fast hold" "fast skew"}} $rows

puts $file [string trim {
Top SRAMs on clk_d2 logic
-------------------------

The three top SRAMs are clocked by clk_core and driven from clk_d2 logic,
and their enable acts only on the core edge in the middle of the clk_d2
period. Both halves are timed as single core-cycle paths with no multicycle
exception, as the design review asks for the top SRAM reads from clk_d2
logic. A path from clk_d2 to an SRAM ends at the SRAM's pins, and a path
from an SRAM to clk_d2 ends at the registers that capture its read data.
}]
puts $file ""
set rows {}
dict for {key by_corner} $srams {
  lappend rows [concat $key [corner_cells $by_corner {setup hold}]]
}
table $file {{SRAM path "slow setup" "slow hold" "fast setup" "fast hold"}} $rows

puts $file [string trim {
Descriptor port
---------------

``dsc_data`` and ``dsc_valid`` are timed against ``dsc_clk``, the generated
clock on its port, with an output delay of 7.8 ns, and ``dsc_ready`` with an
input delay of 7.8 ns. This is the timing that the design review names for
the descriptor port, which had neither clk_d2 nor its phase at the boundary.
}]
puts $file ""
set rows {}
dict for {key by_corner} $ports {
  lappend rows [concat $key [corner_cells $by_corner {setup hold}]]
}
table $file {{clock ports "slow setup" "slow hold" "fast setup" "fast hold"}} $rows

puts $file "Result"
puts $file "------"
puts $file ""
if {[llength $misses] == 0} {
  puts $file [wrap "Every slack is at least $min_slack ns and every skew at most $max_skew ns, in every instance at both corners."]
} else {
  puts $file [wrap "These figures miss the limits, which are a slack of at least $min_slack ns and a skew of at most $max_skew ns:"]
  puts $file ""
  foreach text $misses {
    puts $file "* $text"
  }
}
puts $file ""

puts $file "Run"
puts $file "---"
puts $file ""
array set extraction {
  signoff "sign-off's own extraction, with maximum RC at the slow corner and minimum RC at the fast corner"
  flow "the layout flow's own extraction, one set for both corners"
}
set source -
if {[dict exists $run slow source]} {
  set source [lindex [dict get $run slow source] 0]
}
lassign [split $source -] part_source top_source
if {$top_source eq ""} {
  set top_source $part_source
}
foreach level {part_source top_source} {
  set described($level) "parasitics from the source [set $level]"
  if {[info exists extraction([set $level])]} {
    set described($level) $extraction([set $level])
  }
}
set text "The table comes from the checkout at $commit."
if {$part_source eq $top_source} {
  append text " Both levels carry $described(part_source)."
} else {
  append text " The partition carries $described(part_source), and the top $described(top_source)."
}
if {$part_source ne "signoff" || $top_source ne "signoff"} {
  append text " These are not the parasitics of the sign-off corners, so the figures do not count for the exit criteria."
}

# Count the nets renamed in the copies
set input_dir [file dirname $slow_dir]/inputs
set renamed 0
set matched 0
foreach path [glob -nocomplain $input_dir/*_names.txt] {
  set names [open $path]
  foreach line [split [read $names] \n] {
    switch -glob -- $line {
      "netlist *" {incr renamed}
      "parasitics slow *" {incr matched}
    }
  }
  close $names
}
if {$renamed + $matched > 0} {
  append text " In the copies that were timed, $renamed nets of the netlists and $matched nets of the parasitics"
  append text " were renamed, so that the timer reads every network whole."
}
append text " These are its inputs, with the first 12 digits of each file's SHA-256:"
puts $file [wrap $text]
puts $file ""

# Name each copied input by the file it was copied from
set origins {}
set digests {}
foreach {name pattern} {sources.txt {^([^=]+)=(.+)$} digests.txt {^(\S+)\s+(\S+)$}} {
  if {![file isfile $input_dir/$name]} {
    continue
  }
  set manifest [open $input_dir/$name]
  foreach line [split [read $manifest] \n] {
    if {[regexp $pattern $line -> first second]} {
      if {$name eq "sources.txt"} {
        dict set origins $first $second
      } else {
        dict set digests $second [string range $first 0 11]
      }
    }
  }
  close $manifest
}

set rows {}
foreach corner $corners {
  set inputs [dict get $run $corner]
  foreach key {partition_netlist top_netlist partition_parasitics top_parasitics constraints} {
    if {![dict exists $inputs $key]} {
      lappend rows [list $corner [string map {_ " "} $key] - -]
      continue
    }
    lassign [dict get $inputs $key] path digest
    if {[dict exists $origins $path]} {
      set path [dict get $origins $path]
      # Not by expr, which reads a digest such as 4952000440e0 as a number
      set digest -
      if {[dict exists $digests $path]} {
        set digest [dict get $digests $path]
      }
    }
    lappend rows [list $corner [string map {_ " "} $key] "``$path``" $digest]
  }
}
table $file {{corner input file sha256}} $rows
close $file
file rename -force $rst_path.new $rst_path
note "wrote $rst_path"

finish "crossing table"
