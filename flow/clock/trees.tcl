# Clock tree helpers

# Give each cell that stands outside every group, within reach of a fenced
# region, the region's group when all its loads are in that group. Clock
# and repair buffers join no group on their own, and the legalizer would
# push them out of an exclusive region, away from their loads.
proc join_regions {{reach 40.0}} {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[$region getRegionType] ne "EXCLUSIVE" || [llength $groups] != 1} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      set load_group [load_group $inst]
      if {$load_group eq ""} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach entry $boxes {
        lassign $entry group x0 y0 x1 y1
        if {$group eq $load_group && $x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
          $group addInst $inst
          incr joined
          set changed 1
          break
        }
      }
    }
  }
  note "$joined new cells joined the regions of their loads"
  return $joined
}

# Give the one group that holds every load of a cell, or nothing
proc load_group {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] eq $inst} {
        continue
      }
      set group [[$sink getInst] getGroup]
      if {$group eq "NULL" || ($found ne "" && $group ne $found)} {
        return ""
      }
      set found $group
    }
  }
  return $found
}

# Latency of the clock's rising edge at each register at one corner,
# midway between the early and the late arrival, by instance name, with
# flops and macros apart. A hardened block named in block_view_latency
# (corner, master, pin) counts as a register, at its pin's latency and the
# view's delay behind it.
set block_view_latency {}

proc sink_latencies {clock corner} {
  set block [ord::get_db_block]
  set flops {}
  set macros {}
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp $pattern $text -> early late] || ![string is double -strict $early]} {
      continue
    }
    set name [get_full_name [get_property $pin instance]]
    set latency [expr {($early + $late) / 2}]
    set inst [$block findInst $name]
    set pin_name [get_property $pin name]
    set master [[$inst getMaster] getName]
    if {[dict exists $::block_view_latency $corner $master $pin_name]} {
      dict set flops $name [expr {$latency + [dict get $::block_view_latency $corner $master $pin_name]}]
    } elseif {[[$inst getMaster] isBlock]} {
      dict set macros $name $latency
    } else {
      dict set flops $name $latency
    }
  }
  return [list $flops $macros]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_mean_latency {clock corner} {
  lassign [sink_latencies $clock $corner] flops macros
  return [mean [dict values $flops]]
}

# Registers on paths from one clock to another, as {launch capture} pairs
# of instance names, one path to each endpoint
proc crossing_pairs {from to} {
  set pairs {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_property $path startpoint]
    set capture [get_property $path endpoint_clock_pin]
    if {$launch eq "" || $capture eq "" || [get_property $launch is_port]} {
      continue
    }
    lappend pairs [list [get_full_name [get_property $launch instance]] [get_full_name [get_property $capture instance]]]
  }
  return $pairs
}

# Report latency and skew of every clock at each corner, and the skew
# between the main clock and each other clock at the registers where they meet
proc report_trees {stage main_clock others corners} {
  set report $::report_dir/${stage}_trees.rpt
  set file [open $report w]
  foreach corner $corners {
    puts $file "corner $corner"
    puts $file [format "%-12s %7s %9s %9s %9s %9s %9s" clock sinks min_ns mean_ns max_ns skew_ns macro_ns]
    set latency {}
    foreach clock [clock_names] {
      lassign [sink_latencies $clock $corner] flops macros
      set values [dict values $flops]
      if {[llength $values] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set macro_text -
      if {[dict size $macros] > 0} {
        set macro_text [format "%.3f" [mean [dict values $macros]]]
      }
      puts $file [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f %9s" $clock [llength $values] \
        $low [mean $values] $high [expr {$high - $low}] $macro_text]
      note [format "%s at %s: %d registers, latency %.3f to %.3f ns, skew %.3f ns" \
        $clock $corner [llength $values] $low $high [expr {$high - $low}]]
      set latency [dict merge $latency $flops $macros]
    }

    puts $file ""
    puts $file [format "%-12s %-12s %7s %12s %12s" launch capture pairs worst_skew_ns mean_skew_ns]
    foreach clock $others {
      foreach {from to} [list $main_clock $clock $clock $main_clock] {
        set skews {}
        foreach pair [crossing_pairs $from $to] {
          lassign $pair launch capture
          if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
            lappend skews [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
          }
        }
        if {[llength $skews] == 0} {
          continue
        }
        set worst 0.0
        foreach skew $skews {
          if {abs($skew) > abs($worst)} {
            set worst $skew
          }
        }
        puts $file [format "%-12s %-12s %7d %12.3f %12.3f" $from $to [llength $skews] $worst [mean $skews]]
        note [format "%s to %s at %s: %d crossing registers, worst skew %.3f ns" $from $to $corner [llength $skews] $worst]
      }
    }
    puts $file ""
  }
  close $file
  note "clock latency and skew in $report"
}

# Delay the root of each clock whose registers see their edge earlier than
# the latest clock's at a corner, by buffers at its port, so that all trees
# arrive together
proc balance_trees {clocks corner buffer tolerance} {
  set means {}
  foreach clock $clocks {
    dict set means $clock [clock_mean_latency $clock $corner]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set block [ord::get_db_block]
  foreach clock $clocks {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set location [list [micron [$box xCenter]] [expr {[micron [$box yCenter]] - 10.0}]]
    set added 0
    while {$target - [dict get $means $clock] > $tolerance} {
      set net [[$bterm getNet] getName]
      insert_buffer -net $net -buffer_cell $buffer -location $location \
        -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_$added
      incr added
      estimate_parasitics -placement
      dict set means $clock [clock_mean_latency $clock $corner]
      if {$added > 40} {
        fail "$clock does not reach the latency of [format %.3f $target] ns"
        break
      }
    }
    note [format "%s: %d buffers at the root, mean latency %.3f ns against %.3f ns" $clock $added [dict get $means $clock] $target]
  }
}
