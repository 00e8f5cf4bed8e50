# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $project_dir/flow
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set settings $flow_dir/$level/setup.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings [file normalize $::env(CHECK_SETTINGS)]
}
source $settings

# Targets of the specification
set spec_utilization 0.52
set utilization_margin {0.15 0.20}
set target_chains 8
set target_keep_out 250.0
set target_margin 20.0
set most_channel 25.0
set port_buffer_reach 40.0
set sample_buffer_reach 20.0
set target_aspect 1.5
set lockup_cell sg13g2_dllrq_1
set sync_first_stage_pattern *stage_1*
if {$level eq "fsync_part"} {
  set south_ports {smp_*}
  set north_ports {clk_* rst_core_n cfg_* hyp_* evt_* scan_* test_mode}
  set west_ports {}
  set macro_targets {
    *u_sram_a* {R90 west}
    *u_sram_c* {R90 west}
    *u_sram_b* {R270 east}
  }
} else {
  set south_ports {smp*}
  set north_ports {dsc_* pclk presetn apb_*}
  set west_ports {clk_core div_sync rst_n test_mode scan_*}
  set macro_targets {
    *u_egress* {R0 north}
    *u_arbiter* {R0 north}
    *u_hypstore* {R0 north}
    u_part* {R0 south}
  }
}

# Read the routing limits of the level
set limits_file [open $project_dir/signoff/$level.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits -> limit_top_layer
regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer

set report [open $::env(CHECK_REPORT) w]
set failures 0

proc pass {text} {
  puts $::report "PASS $text"
  puts "check: PASS $text"
}

proc fail {text} {
  puts $::report "FAIL $text"
  puts "check: FAIL $text"
  incr ::failures
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the placed design
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [micron [$die xMax]]
set die_y1 [micron [$die yMax]]
puts "check: $level, die $die_x1 x $die_y1 um"

# Routing layers

set settings_top [lindex [split $signal_layers -] 1]
if {$settings_top eq $limit_top_layer && $top_routing_layer eq $limit_top_layer} {
  pass "routing: signals stop at $limit_top_layer"
} else {
  fail "routing: the flow routes signals to $settings_top, the limit is $limit_top_layer"
}
set top_index [[[ord::get_db_tech] findLayer $limit_top_layer] getRoutingLevel]
set supply_index [[[ord::get_db_tech] findLayer $limit_supply_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set index [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_index : $top_index}]
      if {$index > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins] == 0} {
  pass "routing: every pin lies on or below its limit layer"
} else {
  fail "routing: pins above their limit layer: [lsort -unique $high_pins]"
}

# Utilization of the partition core, standard cells and macros

if {$level eq "fsync_part"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    }
  }
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set utilization [expr {$cell_area / $core_area}]
  lassign $utilization_margin least_margin most_margin
  set least [expr {$spec_utilization / (1 + $most_margin) - 0.01}]
  if {$utilization <= $spec_utilization && $utilization >= $least} {
    pass [format "utilization: %.1f%% placed, within %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $spec_utilization}]]
  } else {
    fail [format "utilization: %.1f%% placed, outside %.1f%% to %.1f%%" [expr {100 * $utilization}] [expr {100 * $least}] [expr {100 * $spec_utilization}]]
  }
  if {$target_utilization == $spec_utilization && $tree_and_repair_margin >= $least_margin && $tree_and_repair_margin <= $most_margin} {
    pass "utilization: the flow sizes the outline at $target_utilization with a margin of $tree_and_repair_margin"
  } else {
    fail "utilization: the flow sizes the outline at $target_utilization with a margin of $tree_and_repair_margin"
  }
}

# Pin sides

proc side_of {box} {
  set distances [list \
    west [micron [$box xMin]] \
    east [expr {$::die_x1 - [micron [$box xMax]]}] \
    south [micron [$box yMin]] \
    north [expr {$::die_y1 - [micron [$box yMax]]}]]
  set nearest west
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $side
    }
  }
  return $nearest
}

proc planned_side {name} {
  foreach side {south north west} {
    foreach pattern [set ::${side}_ports] {
      if {[string match $pattern $name]} {
        return $side
      }
    }
  }
  return ""
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [side_of [lindex [[lindex $bpins 0] getBoxes] 0]]
  set planned [planned_side $name]
  if {$side ne $planned} {
    lappend misplaced "$name on the $side edge, planned [expr {$planned eq {} ? {none} : $planned}]"
  }
}
if {[llength $misplaced] == 0} {
  pass "pins: all $signal_pins signal pins on their planned edges"
} else {
  fail "pins: [llength $misplaced] on the wrong edge: [lrange $misplaced 0 9]"
}

# Each sample input of the partition meets one buffer or delay cell beside
# its pin, which is all that the top's wire drives
if {$level eq "fsync_part" && [info exists ::env(CHECK_ROUTED)]} {
  set buffered 0
  set bare {}
  foreach bterm [$block getBTerms] {
    if {![string match smp_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} {
      set port_box [$bterm getBBox]
      set box [[$load getInst] getBBox]
      set distance [micron [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]]
      if {$distance <= $port_buffer_reach} {
        incr buffered
        continue
      }
    }
    lappend bare [$bterm getName]
  }
  if {[llength $bare] == 0 && $buffered == 10} {
    pass "pins: all 10 sample inputs meet one buffer or delay cell within $port_buffer_reach um of the pin"
  } else {
    fail "pins: $buffered sample inputs buffered beside the pin, the rest meet more or other cells or a far buffer: [lrange $bare 0 9]"
  }
}

# Macro orientation and place

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set matched {}
foreach {pattern target} $macro_targets {
  lassign $target orient side
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    fail "macros: none matches $pattern"
    continue
  }
  foreach inst $found {
    lappend matched $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set gaps [dict create \
      west [micron [expr {[$box xMin] - [$core xMin]}]] \
      east [micron [expr {[$core xMax] - [$box xMax]}]] \
      south [micron [expr {[$box yMin] - [$die yMin]}]] \
      north [micron [expr {[$core yMax] - [$box yMax]}]]]
    if {[$inst getOrient] ne $orient} {
      fail "macros: $name is [$inst getOrient], planned $orient"
    } elseif {![$inst isFixed]} {
      fail "macros: $name is not fixed"
    } elseif {[dict get $gaps $side] > $target_margin + 1.0} {
      fail [format "macros: %s stands %.2f um off the %s edge" $name [dict get $gaps $side] $side]
    } else {
      pass "macros: $name $orient against the $side edge"
    }
  }
}
foreach inst $macros {
  if {$inst ni $matched} {
    fail "macros: [$inst getName] has no planned place"
  }
}

# Partition row, channels and sample pins at the top

if {$level eq "fsync_top"} {
  set partitions {}
  foreach inst $macros {
    if {[string match u_part* [$inst getName]]} {
      lappend partitions $inst
    }
  }
  set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set names [lmap inst $partitions {$inst getName}]
  if {$names eq {u_part0 u_part1 u_part2 u_part3}} {
    pass "partitions: u_part0 to u_part3 from west to east"
  } else {
    fail "partitions: west to east order is $names"
  }
  set west [micron [[[lindex $partitions 0] getBBox] xMin]]
  set east [expr {$die_x1 - [micron [[[lindex $partitions end] getBBox] xMax]]}]
  set south [micron [[[lindex $partitions 0] getBBox] yMin]]
  if {abs($west - $target_margin) <= 1.0 && abs($east - $target_margin) <= 1.0 && abs($south - $target_margin) <= 1.0} {
    pass [format "partitions: margins %.2f, %.2f and %.2f um to the die edge" $west $east $south]
  } else {
    fail [format "partitions: margins %.2f, %.2f and %.2f um, planned %.0f" $west $east $south $target_margin]
  }
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set a [[lindex $partitions [expr {$i - 1}]] getBBox]
    set b [[lindex $partitions $i] getBBox]
    set channel [micron [expr {[$b xMin] - [$a xMax]}]]
    if {$channel > 0 && $channel <= $most_channel && [$a yMin] == [$b yMin]} {
      pass [format "partitions: channel %d is %.2f um" $i $channel]
    } else {
      fail [format "partitions: channel %d is %.2f um, at most %.0f allowed, or the row is uneven" $i $channel $most_channel]
    }
  }
  set aspect [expr {$die_x1 / $die_y1}]
  if {abs($aspect - $target_aspect) <= 0.03} {
    pass [format "die: aspect %.3f" $aspect]
  } else {
    fail [format "die: aspect %.3f, planned %.1f" $aspect $target_aspect]
  }

  # Each sample port stands under the partition pin that it feeds
  set unaligned {}
  set aligned 0
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {![string match smp_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]

      # Follow the routed layout's port and hold buffers back to the port
      for {set step 0} {$step < 20 && [llength [$net getBTerms]] == 0} {incr step} {
        set source $net
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal]} {
            foreach input [[$driver getInst] getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                set source [$input getNet]
              }
            }
          }
        }
        if {$source eq $net} {
          break
        }
        set net $source
      }
      foreach bterm [$net getBTerms] {
        set port_x [micron [[$bterm getBBox] xCenter]]
        set pin_x [micron [[$iterm getBBox] xCenter]]
        if {abs($port_x - $pin_x) > 0.5} {
          lappend unaligned [$bterm getName]
        } else {
          incr aligned
        }
      }
    }
  }
  if {[llength $unaligned] == 0 && $aligned == 40} {
    pass "pins: all 40 sample ports stand under their partition pins"
  } else {
    fail "pins: $aligned sample ports aligned, off their partition pins: $unaligned"
  }

  # Each sample port meets one buffer beside it, which drives its partition
  # pin alone
  set single 0
  set crowded {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      if {![string match smp_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_net [$iterm getNet]
      set label "[$inst getName]/[[$iterm getMTerm] getName]"
      set driver [$pin_net getFirstOutput]
      if {[llength [$pin_net getBTerms]] != 0 || [llength [$pin_net getITerms]] != 2 || $driver eq "NULL" ||
          ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
        lappend crowded $label
        continue
      }
      set buffer [$driver getInst]
      set port_net [[$buffer findITerm A] getNet]
      if {$port_net eq "NULL" || [llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} {
        lappend crowded $label
        continue
      }
      set port_box [[lindex [$port_net getBTerms] 0] getBBox]
      set box [$buffer getBBox]
      set distance [micron [expr {abs([$box xCenter] - [$port_box xCenter]) + abs([$box yCenter] - [$port_box yCenter])}]]
      if {$distance > $sample_buffer_reach} {
        lappend crowded [format "%s (buffer %.1f um from the port)" $label $distance]
        continue
      }
      incr single
    }
  }
  if {[llength $crowded] == 0 && $single == 40} {
    pass "pins: all 40 sample ports meet one buffer within $sample_buffer_reach um, which alone drives the partition pin"
  } else {
    fail "pins: $single sample ports buffered alone, [llength $crowded] meet more or other cells or a far buffer: [lrange $crowded 0 9]"
  }

  # North pins west of the SRAM row
  set row_west $die_x1
  foreach inst $macros {
    if {![string match u_part* [$inst getName]]} {
      set row_west [expr {min($row_west, [micron [[$inst getBBox] xMin]])}]
    }
  }
  set east_pins {}
  foreach bterm [$block getBTerms] {
    if {[planned_side [$bterm getName]] eq "north" && [micron [[$bterm getBBox] xMax]] > $row_west} {
      lappend east_pins [$bterm getName]
    }
  }
  if {[llength $east_pins] == 0} {
    pass "pins: descriptor and APB pins lie west of the SRAM row"
  } else {
    fail "pins: north pins over the SRAM row: [lrange $east_pins 0 9]"
  }

  # Keep-out in the north-east corner on all layers
  set keep_x0 [expr {[$die xMax] - round($target_keep_out * [$block getDbUnitsPerMicron])}]
  set keep_y0 [expr {[$die yMax] - round($target_keep_out * [$block getDbUnitsPerMicron])}]
  set intruders {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
      lappend intruders [$inst getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $keep_x0 && [$wire yMax] > $keep_y0} {
          lappend intruders "[$net getName] wire"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  if {[llength $intruders] == 0} {
    pass "keep-out: nothing lies in the north-east $target_keep_out um square"
  } else {
    fail "keep-out: [llength $intruders] objects in it: [lrange [lsort -unique $intruders] 0 9]"
  }
  set covers_placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set covers_placement 1
    }
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 &&
          [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_layers [$layer getName]
    }
  }
  if {$covers_placement && [llength $open_layers] == 0} {
    pass "keep-out: blocked for placement and on every routing layer"
  } else {
    fail "keep-out: placement blocked $covers_placement, open layers: $open_layers"
  }
}

# Scan chains

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# The next elements of a chain on a net, also behind the buffers and
# inverter pairs that repair puts in: a scan flop's SCD, a partition's scan
# input, a lockup latch's D or a scan output port, each with the number of
# inversions on the way
proc chain_successors {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "SCD" && [is_scan_flop $inst]) ||
        ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) ||
        ($master eq $::lockup_cell && $pin eq "D")} {
      lappend found [list $iterm $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_successors $output $inversions]
      }
    } elseif {[regexp {^sg13g2_inv} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[chain_successors $output [expr {$inversions + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inversions]
    }
  }
  return $found
}

set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend plain_flops [$inst getName]
  } elseif {[is_scan_flop $inst]} {
    lappend scan_flops [$inst getName]
  }
}
if {[llength $plain_flops] == 0} {
  pass "scan: all [llength $scan_flops] flops are scan flops"
} else {
  fail "scan: [llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}

if {$scan_chains == $target_chains} {
  pass "scan: the flow stitches $scan_chains chains"
} else {
  fail "scan: the flow stitches $scan_chains chains, planned $target_chains"
}

set visited {}
set chains_ok 0
set chained 0
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan: chain $index has no scan input"
    continue
  }
  set net [$port getNet]
  set flops 0
  set sequence {}
  set last_flop ""
  set ended ""
  while {$ended eq ""} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      set ended "breaks at net [$net getName] with [llength $next] successors"
      break
    }
    lassign [lindex $next 0] element inversions
    if {$inversions % 2 != 0} {
      set ended "inverts the data at net [$net getName]"
      break
    }
    if {[$element getTypeName] eq "dbBTerm"} {
      if {[$element getName] eq "scan_out\[$index\]"} {
        set ended done
      } else {
        set ended "ends at [$element getName]"
      }
      break
    }
    set inst [$element getInst]
    set name [$inst getName]
    set key [expr {[[$inst getMaster] isBlock] ? "$name/[[$element getMTerm] getName]" : $name}]
    if {[dict exists $visited $key]} {
      set ended "meets $key a second time"
      break
    }
    dict set visited $key $index
    if {[[$inst getMaster] isBlock]} {
      lappend sequence $name
      set pin [[$element getMTerm] getName]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    } elseif {[[$inst getMaster] getName] eq $lockup_cell} {
      lappend sequence latch
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set last_flop $name
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      set ended "stops at $name, whose output is open"
    }
  }
  if {$ended ne "done"} {
    fail "scan: chain $index $ended"
    continue
  }
  if {[string match $sync_first_stage_pattern $last_flop]} {
    fail "scan: chain $index ends on the synchronizer stage $last_flop"
    continue
  }
  if {$level eq "fsync_top" && $sequence ne {u_part0 u_part1 u_part2 u_part3}} {
    fail "scan: top chain $index runs through $sequence"
    continue
  }
  if {$level eq "fsync_part" && $sequence ne {latch}} {
    fail "scan: chain $index ends on [expr {[llength $sequence] ? $sequence : {no lockup latch}}]"
    continue
  }
  incr chains_ok
  incr chained $flops
  puts "check: chain $index holds $flops flops"
}
if {$chains_ok == $target_chains && $chained == [llength $scan_flops]} {
  pass "scan: $target_chains chains hold all $chained scan flops"
} else {
  fail "scan: $chains_ok of $target_chains chains are whole, and they hold $chained of [llength $scan_flops] scan flops"
}

close $report
if {$failures > 0} {
  puts "check: $failures targets missed"
  exit 1
}
puts "check: all targets met"
