# Matched clock trunks

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Place a new buffer whose input is on one net and whose output drives a new net
proc new_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [new_clock_net ${name}_net]
  [$inst findITerm X] connect $output
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {[dbu $x] - $width / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# Move a pin to another net, also on a cell kept from repair such as a clock gate
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Give the x of the buffer that drives a subtree: the pin itself for a
# lone pin, else midway between the subtrees of both halves
proc htree_x {pins} {
  if {[llength $pins] == 1} {
    return [micron [[[lindex $pins 0] getBBox] xCenter]]
  }
  set half [expr {[llength $pins] / 2}]
  return [expr {([htree_x [lrange $pins 0 [expr {$half - 1}]]] + [htree_x [lrange $pins $half end]]) / 2}]
}

# Build a binary H-tree over pins sorted west to east, one buffer a
# level on every path, so that each path from the root passes the same
# cells and the same length of horizontal wire when the pins are evenly
# spaced. Give the new cells and nets.
proc htree_level {name input pins y masters depth} {
  set master [lindex $masters [expr {min($depth, [llength $masters] - 1)}]]
  lassign [new_clock_buffer ${name}_$depth $master $input [htree_x $pins] $y] inst output
  if {[llength $pins] == 1} {
    move_iterm [lindex $pins 0] $output
    return [list [list $inst] [list $output]]
  }
  set cells [list $inst]
  set nets [list $output]
  set half [expr {[llength $pins] / 2}]
  set index 0
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    lassign [htree_level ${name}$index $output $part $y $masters [expr {$depth + 1}]] part_cells part_nets
    lappend cells {*}$part_cells
    lappend nets {*}$part_nets
    incr index
  }
  return [list $cells $nets]
}

# Give the clock pins on a net of the instances of a block master, west to east
proc block_clock_pins {net master} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master && [$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]}}}} $pins]
}

# Lead a gate's output net through a matched H-tree to the blocks' clock
# pins, leaving the gate's other sinks for the tree builder. Give the
# trunk's cells and nets.
proc build_trunk {name gate_pin master masters y} {
  set block [ord::get_db_block]
  set gate [$block findInst [lindex [split $gate_pin /] 0]]
  set root [[$gate findITerm [lindex [split $gate_pin /] 1]] getNet]
  set pins [block_clock_pins $root $master]
  lassign [htree_level ${name}_trunk $root $pins $y $masters 0] cells nets
  note [format "%s: H-tree of %d cells to %d block pins, root at x %.1f" $name [llength $cells] [llength $pins] [htree_x $pins]]
  return [list $cells $nets]
}

# Give the registers' clock pins that a net reaches through buffers,
# inverters and clock gates
proc downstream_clock_pins {net} {
  set pins {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[regexp {^sg13g2_inv} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Give the mean latency of a clock's rising edge at some pins at a corner
proc mean_pin_latency {clock pins corner} {
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  set values {}
  foreach name $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $name]}
    if {[regexp $pattern $text -> early late] && [string is double -strict $early]} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  return [mean $values]
}

# Give the latest latency from a block's clock pin to its registers that
# the block's timing view states, for the slew at the first table index
proc view_clock_latency {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $lib"
  }
  set body [string range $text $start end]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $body -> latency]} {
    error "no clock tree delay for $pin in $lib"
  }
  return $latency
}

# Delay a branch at its buffer until its registers see the edge no
# earlier than a target, by buffers inserted after the branch buffer
proc delay_branch {clock branch target corner buffer tolerance} {
  set pins [downstream_clock_pins $branch]
  set latency [mean_pin_latency $clock $pins $corner]
  set block [ord::get_db_block]
  set driver [[$branch getFirstOutput] getInst]
  set box [$driver getBBox]
  set location [list [micron [$box xCenter]] [micron [$box yMax]]]
  set added 0
  while {$target - $latency > $tolerance && $added < 40} {
    set net [[[$driver findITerm X] getNet] getName]
    insert_buffer -net $net -buffer_cell $buffer -location $location \
      -buffer_name [$branch getName]_delay_$added -net_name [$branch getName]_delay_$added
    incr added
    estimate_parasitics -placement
    set latency [mean_pin_latency $clock $pins $corner]
  }
  if {$target - $latency > $tolerance} {
    fail [format "%s does not reach the latency of %.3f ns" [$branch getName] $target]
  }
  note [format "%s: %d buffers, %d registers at %.3f ns against %.3f ns" [$branch getName] $added [llength $pins] $latency $target]
}

# Report the latency at every block clock pin on the trunks, at each corner
proc report_trunks {stage divided_clocks blocks corners} {
  set report $::report_dir/${stage}_trunks.rpt
  set file [open $report w]
  puts $file [format "%-8s %-16s %-16s %10s" corner clock pin latency_ns]
  foreach corner $corners {
    foreach {name gate_pin clock part_pin} $divided_clocks {
      set values {}
      foreach block $blocks {
        set latency [mean_pin_latency $clock [list $block/$part_pin] $corner]
        lappend values $latency
        puts $file [format "%-8s %-16s %-16s %10.3f" $corner $clock $block/$part_pin $latency]
      }
      note [format "%s trunk at %s: %.3f to %.3f ns at the block pins" $clock $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  close $file
}

# Check that every block clock pin still hangs on a trunk net
proc check_trunks {divided_clocks blocks trunk_names} {
  set block [ord::get_db_block]
  foreach {name gate_pin clock part_pin} $divided_clocks {
    foreach instance $blocks {
      set net [[[$block findInst $instance] findITerm $part_pin] getNet]
      if {$net eq "NULL" || [$net getName] ni $trunk_names} {
        fail "$instance/$part_pin is not on its trunk"
      }
    }
  }
}

# Note the latency behind each clock pin of a hardened block that its
# timing view at each corner gives, so that the reports count the block's
# registers
proc read_view_latency {master pins corners view_dir} {
  foreach corner $corners {
    foreach pin $pins {
      dict set ::block_view_latency $corner $master $pin [view_clock_latency $view_dir/${master}_$corner.lib $pin]
    }
  }
}

proc block_names {master} {
  set names {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Take out buffers left driving nothing, and those that fed only them
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Clock the divider's gates from one leaf of the root tree, the one that
# reaches its gate first, drive each trunk straight from its gate, and hang
# the rest of the gate's load, the top's own branch, behind one small
# buffer. Give the branch nets. The tree builder
# puts the gates on leaves of their own, a buffer of its own in front of
# some trunks and a large one on some branches, which left the trunks up
# to 0.3 ns apart at the partition pins. The earliest leaf is taken
# because a branch that comes out early can be delayed afterwards.
proc align_trunk_roots {divided_clocks root_clock corner split_buffer} {
  set block [ord::get_db_block]
  set earliest ""
  set earliest_time 1e9
  foreach {name gate_pin clock part_pin} $divided_clocks {
    set gate [lindex [split $gate_pin /] 0]
    set time [mean_pin_latency $root_clock [list $gate/CLK] $corner]
    if {$time < $earliest_time} {
      set earliest_time $time
      set earliest [[[$block findInst $gate] findITerm CLK] getNet]
    }
  }
  foreach {name gate_pin clock part_pin} $divided_clocks {
    lassign [split $gate_pin /] gate pin
    set gate_inst [$block findInst $gate]
    move_iterm [$gate_inst findITerm CLK] $earliest
    set root [$block findInst ${name}_trunk_0]
    set gate_net [[$gate_inst findITerm $pin] getNet]
    if {[[$root findITerm A] getNet] ne $gate_net} {
      move_iterm [$root findITerm A] $gate_net
    }
  }
  note "divider's gates on [$earliest getName], trunks driven from their gates, [remove_idle_buffers] idle buffers removed"

  set branches {}
  foreach {name gate_pin clock part_pin} $divided_clocks {
    lassign [split $gate_pin /] gate pin
    set gate_inst [$block findInst $gate]
    set root [$block findInst ${name}_trunk_0]
    set gate_net [[$gate_inst findITerm $pin] getNet]
    set others {}
    foreach iterm [$gate_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
        lappend others $iterm
      }
    }
    if {[llength $others] > 0} {
      set box [$gate_inst getBBox]
      lassign [new_clock_buffer ${name}_branch $split_buffer $gate_net [micron [$box xCenter]] [micron [$box yMax]]] inst net
      foreach iterm $others {
        move_iterm $iterm $net
      }
      dict set branches $name $net
    }
  }
  return $branches
}

# Give how much later than the partitions' registers the latest branch's
# registers see the edge
proc branch_lateness {divided_clocks branches partitions master corner} {
  set lateness 0.0
  foreach {name gate_pin clock part_pin} $divided_clocks {
    set pins [lmap partition $partitions {format %s/%s $partition $part_pin}]
    set target [expr {[mean_pin_latency $clock $pins $corner] + [dict get $::block_view_latency $corner $master $part_pin]}]
    if {[dict exists $branches $name]} {
      set latency [mean_pin_latency $clock [downstream_clock_pins [dict get $branches $name]] $corner]
      set lateness [expr {max($lateness, $latency - $target)}]
    }
  }
  return $lateness
}

# Put the same buffers in front of every trunk, one after the other, until
# the partitions' pins see the edge a given time later
proc delay_trunks {divided_clocks partitions amount corner buffer} {
  set block [ord::get_db_block]
  lassign [lrange $divided_clocks 0 3] first_name first_gate first_clock first_pin
  set pins [lmap partition $partitions {format %s/%s $partition $first_pin}]
  set start [mean_pin_latency $first_clock $pins $corner]
  set added 0
  set kept {}
  while {[mean_pin_latency $first_clock $pins $corner] - $start < $amount && $added < 20} {
    foreach {name gate_pin clock part_pin} $divided_clocks {
      set root [$block findInst ${name}_trunk_0]
      set input [[$root findITerm A] getNet]
      set box [$root getBBox]
      lassign [new_clock_buffer ${name}_trunk_delay_$added $buffer $input \
        [micron [$box xCenter]] [micron [$box yMin]]] inst net
      move_iterm [$root findITerm A] $net
      lappend kept $inst $net
    }
    incr added
    estimate_parasitics -placement
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  note [format "%d buffers in front of each trunk, %.3f ns later at the partition pins" $added \
    [expr {[mean_pin_latency $first_clock $pins $corner] - $start}]]
}
