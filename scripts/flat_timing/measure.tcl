# Flat timing session

source [file join [file dirname [file normalize [info script]]] design.tcl]

# Read the constraints as sign-off does, which holds scan_en low in the
# functional mode
set ::env(SIGNOFF_MODE) [setting FLAT_MODE]
set ::env(SIGNOFF_CORNER) [setting FLAT_CORNER]
open_flat_design

# Give the count and the worst slack of the paths that a search finds. A
# later search frees the paths of an earlier one, so their slack must be
# read at once.
proc worst {delay args} {
  set paths [all_ends $delay {*}$args]
  set slack ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [list [llength $paths] $slack]
}

proc ns {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.3f $value]
}

proc all_ends {delay args} {
  return [find_timing_paths {*}$args -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1]
}

# Setup and hold

set rows {}
foreach {check delay} {setup max hold min} {
  set failing [all_ends $delay -slack_max 0.0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  set slack [worst_slack -$delay]
  lappend rows [list $check all wns [ns $slack] tns [ns $total] failing [llength $failing]]
  note [format "%s: worst slack %s ns, total negative %s ns over %d endpoints" $check [ns $slack] [ns $total] [llength $failing]]
  foreach clock [all_clocks] {
    lassign [worst $delay -to $clock] count slack
    if {$count > 0} {
      lappend rows [list $check [get_name $clock] wns [ns $slack] endpoints $count]
    }
  }

  # Paths from the sample inputs, which reach the partitions with no top cell
  if {[llength [get_ports -quiet smp*]] > 0} {
    lassign [worst $delay -from [get_ports smp*]] count slack
    lappend rows [list $check samples wns [ns $slack] endpoints $count]
    note [format "%s from the sample inputs: worst slack %s ns over %d endpoints" $check [ns $slack] $count]
  }
}
write_rows timing.txt $rows

# Write the worst paths and the constraint check
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $out_dir/paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $out_dir/paths.rpt
with_output_to_variable text {check_setup -verbose}
set report [open $out_dir/check_setup.rpt w]
puts -nonewline $report $text
close $report
note "worst paths in $out_dir/paths.rpt, constraint check in $out_dir/check_setup.rpt"

if {$mode ne "func"} {
  note "done"
  exit 0
}

# Clock latency at every flop

set domains [clock_domains]
set domain_of {}
dict for {domain clocks} $domains {
  foreach clock $clocks {
    dict set domain_of $clock $domain
  }
}

# Take each clock's rising edge from its waveform
report_clock_properties > $out_dir/clocks.rpt
set file [open $out_dir/clocks.rpt]
set rise_edge {}
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> clock period rise fall]} {
    dict set rise_edge $clock $rise
  }
}
close $file

# Latency is midway between the early and the late arrival of the rising
# edge, so that the derates count once, in the slack. Insertion delay is
# the late arrival.
set latency {}
set multiple 0
if {$clock_tree_built} {
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set family 0
    foreach clock $clocks {
      if {[dict exists $domain_of $clock]} {
        set family 1
      }
    }
    if {!$family} {
      continue
    }
    if {[llength $clocks] > 1} {
      incr multiple
      continue
    }
    set clock [lindex $clocks 0]
    set edge [dict get $rise_edge $clock]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latency [get_full_name $pin] [list [dict get $domain_of $clock] \
      [expr {($early + $late) / 2.0 - $edge}] [expr {$late - $edge}]]
  }
  note "clock latency at [dict size $latency] flops of the core family and pclk"
  if {$multiple > 0} {
    note "$multiple flops of the core family and pclk see more than one clock and are left out"
  }
  if {[dict size $latency] == 0} {
    fail "no flop of the core family or pclk has a clock arrival"
  }
}

# Skew within each domain

set groups [concat $partitions top]
set rows {}
if {!$clock_tree_built} {
  lappend rows [list clocks ideal]
} else {
  set spread {}
  dict for {pin entry} $latency {
    lassign $entry domain middle late
    foreach group [list [level_of $pin] all] {
      dict lappend spread $domain,$group [list $middle $late]
    }
  }
  foreach domain [dict keys $domains] {
    foreach group [concat $groups all] {
      if {![dict exists $spread $domain,$group]} {
        continue
      }
      set entries [dict get $spread $domain,$group]
      set middles [lmap entry $entries {lindex $entry 0}]
      set lates [lmap entry $entries {lindex $entry 1}]
      set low [tcl::mathfunc::min {*}$middles]
      set high [tcl::mathfunc::max {*}$middles]
      set insertion [tcl::mathfunc::max {*}$lates]
      lappend rows [list skew $domain $group flops [llength $entries] min [ns $low] \
        max [ns $high] skew [ns [expr {$high - $low}]] insertion [ns $insertion]]
      note [format "%s in %s: %d flops, latency %.3f to %.3f ns, skew %.3f ns, insertion %.3f ns" \
        $domain $group [llength $entries] $low $high [expr {$high - $low}] $insertion]
    }
  }
}
write_rows skew.txt $rows

# Crossings between clk_core and each divided clock

# Worst slack at the capture flops of each instance, and the skew of every
# launch and capture pair, with launch flops taken from each capture
# flop's fan-in. Recovery and removal of the retimed reset count as setup
# and hold. Paths from or to a port are left to the port budgets, and the
# timer must not be asked for the clock pin of a port, which crashes it.
set rows {}
foreach {launch capture} {clk_core clk_d2 clk_d2 clk_core clk_core clk_d4 clk_d4 clk_core} {
  if {![dict exists $domains $launch] || ![dict exists $domains $capture]} {
    fail "no $launch or $capture clock in the functional mode"
  }
  set from [get_clocks [dict get $domains $launch]]
  set to [get_clocks [dict get $domains $capture]]
  set found {}
  foreach {check delay} {setup max hold min} {
    foreach path [all_ends $delay -from $from -to $to] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port] || [get_property [get_property $path startpoint] is_port]} {
        continue
      }
      set group [level_of [get_full_name $endpoint]]
      dict lappend found $group,$check [get_property $path slack]
      if {$check eq "setup"} {
        dict lappend found $group,ends [list $endpoint [get_property $path endpoint_clock_pin]]
      }
    }
  }
  foreach group $groups {
    if {![dict exists $found $group,ends]} {
      continue
    }
    set ends [dict get $found $group,ends]
    set setup [tcl::mathfunc::min {*}[dict get $found $group,setup]]
    set hold -
    if {[dict exists $found $group,hold]} {
      set hold [ns [tcl::mathfunc::min {*}[dict get $found $group,hold]]]
    }
    set pairs 0
    set skew -
    if {$clock_tree_built} {
      set skew 0.0
      foreach end $ends {
        lassign $end endpoint clock_pin
        set capture_name [get_full_name $clock_pin]
        if {![dict exists $latency $capture_name]} {
          continue
        }
        set capture_latency [lindex [dict get $latency $capture_name] 1]
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
          set start_name [get_full_name $start]
          if {![dict exists $latency $start_name] || [lindex [dict get $latency $start_name] 0] ne $launch} {
            continue
          }
          set difference [expr {$capture_latency - [lindex [dict get $latency $start_name] 1]}]
          if {abs($difference) > abs($skew)} {
            set skew $difference
          }
          incr pairs
        }
      }
      set skew [ns $skew]
      if {$pairs == 0} {
        set skew -
      }
    }
    lappend rows [list crossing $group $launch $capture ends [llength $ends] pairs $pairs \
      setup [ns $setup] hold $hold skew $skew]
    note [format "%s to %s in %s: %d capture flops, %d pairs, setup %s ns, hold %s ns, skew %s ns" \
      $launch $capture $group [llength $ends] $pairs [ns $setup] $hold $skew]
  }
}

# Top SRAMs driven from clk_d2 logic

set divided [get_clocks [dict get $domains clk_d2]]
set memories [get_cells -hierarchical -filter {is_memory == 1} *]
foreach memory $memories {
  set name [get_full_name $memory]
  if {[level_of $name] ne "top"} {
    continue
  }
  foreach {direction arguments} [list "clk_d2 to SRAM" [list -from $divided -to $memory] \
                                      "SRAM to clk_d2" [list -from $memory -to $divided]] {
    lassign [worst max {*}$arguments] count setup
    if {$count == 0} {
      continue
    }
    lassign [worst min {*}$arguments] -> hold
    lappend rows [list sram $name $direction ends $count setup [ns $setup] hold [ns $hold]]
    note [format "%s, %s: %d endpoints, setup %s ns, hold %s ns" $name $direction $count [ns $setup] [ns $hold]]
  }
}

# Ports timed against a forwarded clock

foreach clock [all_clocks] {
  if {![forwarded $clock]} {
    continue
  }
  foreach {direction arguments} [list outputs [list -to $clock] inputs [list -from $clock]] {
    lassign [worst max {*}$arguments] count setup
    if {$count == 0} {
      continue
    }
    lassign [worst min {*}$arguments] -> hold
    set clock_name [get_name $clock]
    lappend rows [list port $clock_name $direction ends $count setup [ns $setup] hold [ns $hold]]
    note [format "%s %s: %d endpoints, setup %s ns, hold %s ns" $clock_name $direction $count [ns $setup] [ns $hold]]
  }
}
write_rows crossings.txt $rows
note "done"
