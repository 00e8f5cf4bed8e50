# Top queue-full ECO

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl

read_physical_views
read_timing_views $timing_corners
read_db [file normalize $::env(FLOW_ECO_START)]
read_wire_models
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_limit 8
set flop_master sg13g2_sdfrbpq_1
set edit_list {}
set touched_nets {}

# Netlist queries

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
    stop_on_failures eco
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
    stop_on_failures eco
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc expect_master {inst pattern role} {
  if {![string match $pattern [master_of $inst]]} {
    fail "$role [$inst getName] is a [master_of $inst], not $pattern"
    stop_on_failures eco
  }
}

# Evaluate a net from the cells' Liberty functions, with the address ports
# given. Returns 0 or 1, or -1 where the net depends on anything else.
proc lib_function {master pin} {
  set key $master/$pin
  if {![info exists ::lib_functions($key)]} {
    set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    set ::lib_functions($key) [string map {* " && " + " || " ^ " ^ "} $text]
  }
  return $::lib_functions($key)
}

proc address_value {net address} {
  foreach bterm [$net getBTerms] {
    if {[regexp {^apb_paddr\[(\d+)\]$} [$bterm getName] -> bit]} {
      return [expr {($address >> $bit) & 1}]
    }
    return -1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return -1
  }
  set inst [$driver getInst]
  set master [master_of $inst]
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return -1
  }
  set function [lib_function $master [[$driver getMTerm] getName]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[string first $pin $function] < 0} {
      continue
    }
    set value [address_value [$iterm getNet] $address]
    if {$value < 0} {
      return -1
    }
    set function [regsub -all "\\m$pin\\M" $function $value]
  }
  return [expr ($function) ? 1 : 0]
}

# Search the fan-in of a net, nearest first, for a net that is 1 at one
# register address alone. All 4096 addresses are tried on the net found.
proc find_decode {start address depth} {
  set others {0x000 0x004 0x008 0x00C 0x010 0x014 0x018 0x01C 0x020 0x024 0x028 0x02C 0x030 0x034 0x038 0x03C 0x800 0xFFC}
  set level [list $start]
  set seen {}
  for {set step 0} {$step < $depth} {incr step} {
    set next {}
    foreach net $level {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set good 1
      foreach other $others {
        if {[address_value $net $other] != ($other == $address)} {
          set good 0
          break
        }
      }
      if {$good} {
        for {set any 0} {$any < 4096} {incr any} {
          if {[address_value $net $any] != ($any == $address)} {
            fail "[$net getName] decodes [format 0x%03X $address] but is also 1 at [format 0x%03X $any]"
            stop_on_failures eco
          }
        }
        return $net
      }
      set driver [net_driver $net]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set level $next
  }
  fail "no decode of [format 0x%03X $address] within $depth levels of [$start getName]"
  stop_on_failures eco
}

# The inputs of a cell by pin name
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

# Clock, reset and scan enable trees

proc is_clock_gate {master} {
  return [string match sg13g2_*lgcp* $master]
}

# Walk from a net up through buffers and inverters to the tree's root, and
# tell whether one of the design's own clock gates stands on the way. The
# divider's gates make the divided clocks and count as their roots.
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list $net 0]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[is_clock_gate $master]} {
      return [list $net [expr {![string match $::clock_split_pattern [$inst getName]]}]]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]
        && ![string match sg13g2_dlygate* $master]} {
      return [list $net 0]
    }
    set net [lindex [dict values [input_nets $inst]] 0]
  }
}

# Every net below a root through buffers, with the load pins it drives
proc tree_nets {root} {
  set nets [list $root]
  set level [list $root]
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [master_of $inst]]} {
          set output [[$inst findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
            lappend nets $output
          }
        }
      }
    }
    set level $next
  }
  return $nets
}

proc distance {net x y} {
  set best 1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set d [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    set best [expr {min($best, $d)}]
  }
  return $best
}

# Pick the net of a tree, among those that drive the given pin somewhere,
# with room for count more loads, nearest to a point
proc pick_tree_net {nets pin count x y} {
  set best NULL
  set best_distance 1e12
  foreach net $nets {
    set drives_pin 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin && [$iterm isInputSignal]} {
        set drives_pin 1
        break
      }
    }
    if {!$drives_pin || [load_count $net] + $count > $::fanout_limit} {
      continue
    }
    set d [distance $net $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Placement in free sites

proc is_filler {inst} {
  return [expr {[master_of $inst] in $::fill_cells}]
}

# Put a cell on the nearest span of rows that holds only fillers or
# nothing, take out the fillers under it, and fix it in place
proc place_free {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_cost 1e12
  set rows_near {}
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y) > 40 * $height || [$row_box yMax] - [$row_box yMin] != $height} {
      continue
    }
    if {[$row_box xMax] < $x - 80000 || [$row_box xMin] > $x + 80000} {
      continue
    }
    lappend rows_near [list $row [[$row getSite] getWidth]]
  }
  foreach entry $rows_near {
    lassign $entry row site
    set row_box [$row getBBox]
    set ylow [$row_box yMin]
    set occupied {}
    foreach other $::row_cells($ylow) {
      if {$other eq $inst || [is_filler $other]} {
        continue
      }
      set box [$other getBBox]
      lappend occupied [list [$box xMin] [$box xMax]]
    }
    foreach blockage $::keep_out_boxes {
      lassign $blockage bx0 by0 bx1 by1
      if {$by0 < [$row_box yMax] && $by1 > $ylow} {
        lappend occupied [list $bx0 $bx1]
      }
    }
    set occupied [lsort -integer -index 0 $occupied]
    set free_start [$row_box xMin]
    lappend occupied [list [$row_box xMax] [$row_box xMax]]
    foreach span $occupied {
      lassign $span start end
      if {$start - $free_start >= $width} {
        set lo $free_start
        set hi [expr {$start - $width}]
        set px [expr {min(max($x - $width / 2, $lo), $hi)}]
        set px [expr {[$row_box xMin] + (($px - [$row_box xMin] + $site - 1) / $site) * $site}]
        if {$px <= $hi} {
          set cost [expr {abs($px + $width / 2 - $x) + abs($ylow + $height / 2 - $y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $row $px]
          }
        }
      }
      set free_start [expr {max($free_start, $end)}]
    }
  }
  if {$best eq {}} {
    fail "no free span for [$inst getName] near [micron $x] [micron $y]"
    stop_on_failures eco
  }
  lassign $best row px
  set row_box [$row getBBox]
  set removed {}
  foreach other $::row_cells([$row_box yMin]) {
    if {![is_filler $other]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $px && [$box xMin] < $px + $width} {
      lappend removed [$other getName]
      lappend ::removed_fillers [list [$other getName] [master_of $other]]
    }
  }
  foreach name $removed {
    set other [$::block findInst $name]
    set index [lsearch -exact $::row_cells([$row_box yMin]) $other]
    set ::row_cells([$row_box yMin]) [lreplace $::row_cells([$row_box yMin]) $index $index]
    odb::dbInst_destroy $other
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $px [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend ::row_cells([$row_box yMin]) $inst
  note [format "placed %s (%s) at %.2f %.2f, %.1f um from its target, over %d fillers" [$inst getName] \
    [master_of $inst] [micron $px] [micron [$row_box yMin]] [micron $best_cost] [llength $removed]]
}

# Cells by row, and the areas that no cell may take
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend row_cells([$box yMin]) $inst
}
foreach row [$block getRows] {
  set ylow [[$row getBBox] yMin]
  if {![info exists row_cells($ylow)]} {
    set row_cells($ylow) {}
  }
}
set keep_out_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu 2.0]
    lappend keep_out_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}

# Start tracking the global routes of the nets that change
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Find the STATUS and ID decodes and the read-data gates

set prdata0 [find_inst {u_regs.apb_prdata[0]$_DFF_P_}]
set prdata1 [find_inst {u_regs.apb_prdata[1]$_DFF_P_}]
set prdata3 [find_inst {u_regs.apb_prdata[3]$_DFF_P_}]
set status_select [find_decode [pin_net $prdata0 D] 0x018 8]
set id_select [find_decode [pin_net $prdata0 D] 0x000 8]
note "STATUS decode [$status_select getName] ([load_count $status_select] loads), ID decode [$id_select getName] ([load_count $id_select] loads)"

# Bit 0 loses the ID term: the gate that ORs it in becomes a plain NAND
set bit0_gate {}
foreach iterm [$id_select getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "B1" && [master_of [$iterm getInst]] eq "sg13g2_a21oi_1"} {
    lappend bit0_gate [$iterm getInst]
  }
}
if {[llength $bit0_gate] != 1} {
  fail "found [llength $bit0_gate] a21oi gates with the ID decode on B1, not one"
  stop_on_failures eco
}
set bit0_gate [lindex $bit0_gate 0]

# Bit 1 gains it: the gate that ANDs CONFIG_VALID with the STATUS decode
# takes the ID decode into its OR input
set config_valid_q [pin_net [find_inst {u_regs.u_config_valid_sync.q$_DFF_PN0_}] Q]
set bit1_gate {}
foreach iterm [$config_valid_q getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [master_of $inst] eq "sg13g2_a21oi_1"
      && [lsearch -exact [dict values [input_nets $inst]] $status_select] >= 0} {
    lappend bit1_gate $inst
  }
}
if {[llength $bit1_gate] != 1} {
  fail "found [llength $bit1_gate] gates of CONFIG_VALID with the STATUS decode, not one"
  stop_on_failures eco
}
set bit1_gate [lindex $bit1_gate 0]

# Bit 3: the read-data gate ahead of the flop ANDs two terms, one an
# AOI221 whose single OR input takes the new STATUS term
set bit3_data [[net_driver [pin_net $prdata3 D]] getInst]
expect_master $bit3_data sg13g2_a21oi_* "the bit 3 read-data gate"
set bit3_aoi {}
foreach pin {A1 A2} {
  set driver [net_driver [pin_net $bit3_data $pin]]
  if {$driver ne "NULL" && [string match sg13g2_a221oi_* [master_of [$driver getInst]]]} {
    lappend bit3_aoi [$driver getInst]
  }
}
if {[llength $bit3_aoi] != 1} {
  fail "found [llength $bit3_aoi] AOI221 gates ahead of the bit 3 read-data gate, not one"
  stop_on_failures eco
}
set bit3_aoi [lindex $bit3_aoi 0]
note "read-data gates: bit 0 [$bit0_gate getName], bit 1 [$bit1_gate getName], bit 3 [$bit3_aoi getName]"

# Find the queue's full compare: the write and read pointers' top bits
# differ and the rest are equal, which the push gate ANDs
set write_top [pin_net [find_inst {u_egress.write_pointer[6]$_DFFE_PN0P_}] Q]
set read_top [pin_net [find_inst {u_egress.read_pointer[6]$_DFFE_PN0P_}] Q]
set top_differs {}
set rest_equal {}
foreach iterm [$write_top getITerms] {
  set compare [$iterm getInst]
  if {[master_of $compare] ne "sg13g2_xnor2_1" || [lsearch -exact [dict values [input_nets $compare]] $read_top] < 0} {
    continue
  }
  foreach inverter_pin [[pin_net $compare Y] getITerms] {
    set inverter [$inverter_pin getInst]
    if {![string match sg13g2_inv_* [master_of $inverter]]} {
      continue
    }
    foreach push_pin [[pin_net $inverter Y] getITerms] {
      set push_gate [$push_pin getInst]
      if {[master_of $push_gate] eq "sg13g2_a21o_1" && [[$push_pin getMTerm] getName] in {A1 A2}} {
        set top_differs [pin_net $inverter Y]
        set other [expr {[[$push_pin getMTerm] getName] eq "A1" ? "A2" : "A1"}]
        set rest_equal [pin_net $push_gate $other]
      }
    }
  }
}
if {$top_differs eq {}} {
  fail "no full compare of the egress pointers found"
  stop_on_failures eco
}
note "queue full is [$top_differs getName] and [$rest_equal getName]"

# Make the new cells

proc new_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    fail "could not make $name"
    stop_on_failures eco
  }
  lappend ::edit_list [list added $name $master]
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc remove_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      touch [$iterm getNet]
    }
  }
  lappend ::edit_list [list removed [$inst getName] [master_of $inst]]
  set box [$inst getBBox]
  set index [lsearch -exact $::row_cells([$box yMin]) $inst]
  set ::row_cells([$box yMin]) [lreplace $::row_cells([$box yMin]) $index $index]
  set place [list [$box xCenter] [$box yCenter]]
  odb::dbInst_destroy $inst
  return $place
}

set queue_full [new_cell $flop_master {u_egress.queue_full$_DFF_PN0_}]
set sync_stage [new_cell $flop_master {u_regs.u_queue_full_sync.stage_1$_DFF_PN0_}]
set sync_out [new_cell $flop_master {u_regs.u_queue_full_sync.q$_DFF_PN0_}]
set full_gate [new_cell sg13g2_and2_1 eco_queue_full_compare]
set id_bit0 [new_cell sg13g2_nand2_1 eco_id_bit0]
set id_bit1 [new_cell sg13g2_or2_1 eco_id_bit1]
set status_bit3 [new_cell sg13g2_a21o_1 eco_status_bit3]
set queue_full_net [new_net u_egress.queue_full]
set sync_stage_net [new_net u_regs.u_queue_full_sync.stage_1]
set sync_out_net [new_net u_regs.u_queue_full_sync.q]
set full_net [new_net eco_queue_full_next]
set bit3_term [new_net eco_status_bit3_term]
set bit1_term [new_net eco_id_bit1_term]

# Load queue_full with the full compare
connect $full_gate A $rest_equal
connect $full_gate B $top_differs
connect $full_gate X $full_net
connect $queue_full D $full_net
connect $queue_full Q $queue_full_net

# Synchronize it into pclk
connect $sync_stage D $queue_full_net
connect $sync_stage Q $sync_stage_net
connect $sync_out D $sync_stage_net
connect $sync_out SCD $sync_stage_net
connect $sync_out Q $sync_out_net

# Bit 3 reads the synchronizer at the STATUS address
set bit3_or [pin_net $bit3_aoi C1]
connect $status_bit3 A1 $sync_out_net
connect $status_bit3 A2 $status_select
connect $status_bit3 B1 $bit3_or
connect $status_bit3 X $bit3_term
connect $bit3_aoi C1 $bit3_term

# Move the ID's revision term from bit 0 to bit 1
set bit0_inputs [input_nets $bit0_gate]
set bit0_output [pin_net $bit0_gate Y]
set bit0_place [remove_cell $bit0_gate]
connect $id_bit0 A [dict get $bit0_inputs A1]
connect $id_bit0 B [dict get $bit0_inputs A2]
connect $id_bit0 Y $bit0_output
connect $id_bit1 A [pin_net $bit1_gate B1]
connect $id_bit1 B $id_select
connect $id_bit1 X $bit1_term
connect $bit1_gate B1 $bit1_term

# Hang the flops on leaves of the ungated branches of the STATUS
# synchronizers and of the egress pointers, with at most eight loads each

proc pick_leaf {flops count x y} {
  set best NULL
  set best_distance 1e12
  set roots {}
  foreach name $flops {
    set net [pin_net [find_inst $name] CLK]
    lassign [tree_root $net] root gated
    if {$gated} {
      fail "the clock of $name passes a clock gate"
      continue
    }
    lappend roots $root
    if {[load_count $net] + $count > $::fanout_limit} {
      continue
    }
    set d [distance $net $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best ne "NULL"} {
    return $best
  }

  # Fall back to the nearest leaf of the same ungated branch with room and
  # a flop to stitch behind, since the tree may fill the named flops' leaves
  foreach root [lsort -unique $roots] {
    foreach net [tree_nets $root] {
      if {[stitch_anchor $net {}] eq "" || [load_count $net] + $count > $::fanout_limit} {
        continue
      }
      set d [distance $net $x $y]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best ne "NULL"} {
    note "the named flops' leaves are full, so the nearest leaf of the branch with room is [$best getName]"
  }
  return $best
}

# The scan successor of a flop's output, through a hold buffer if any
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $iterm
    }
    if {[string match sg13g2_dlygate* [master_of $inst]] || [string match sg13g2_buf_* [master_of $inst]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 2} {
        foreach next [$output getITerms] {
          if {[$next isInputSignal] && [[$next getMTerm] getName] eq "SCD"} {
            return $iterm
          }
        }
      }
    }
  }
  return NULL
}

# A flop on a leaf with a scan successor, other than the given cells and a
# synchronizer's first stage, as {flop successor}
proc stitch_anchor {leaf exclude} {
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || $inst in $exclude
        || ![[$inst getMaster] isSequential] || [string match $::sync_first_stage [$inst getName]]} {
      continue
    }
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    set successor [scan_successor [$q getNet]]
    if {$successor ne "NULL"} {
      return [list $inst $successor]
    }
  }
  return {}
}

set status_flops {}
foreach name {sync_error config_valid core_reset} {
  foreach stage {stage_1 q} {
    lappend status_flops "u_regs.u_${name}_sync.$stage\$_DFF_PN0_"
  }
}
set pointer_flops {}
foreach name {write_pointer read_pointer} {
  for {set bit 0} {$bit <= 6} {incr bit} {
    lappend pointer_flops "u_egress.$name\[$bit\]\$_DFFE_PN0P_"
  }
}

# Place the synchronizer beside CONFIG_VALID's, the queue flop and its
# compare beside the push gate, and the read-data gates where the old ones
# stood or beside the gates they feed
set anchor [[find_inst {u_regs.u_config_valid_sync.q$_DFF_PN0_}] getBBox]
set status_x [$anchor xCenter]
set status_y [$anchor yCenter]
set pclk_leaf [pick_leaf $status_flops 2 $status_x $status_y]
if {$pclk_leaf eq "NULL"} {
  fail "no ungated pclk leaf of the STATUS synchronizers has room for two more loads"
  stop_on_failures eco
}
set leaf_box [[[net_driver $pclk_leaf] getInst] getBBox]
set sync_x [expr {([$leaf_box xCenter] + $status_x) / 2}]
set sync_y [expr {([$leaf_box yCenter] + $status_y) / 2}]
place_free $sync_stage $sync_x $sync_y
place_free $sync_out $sync_x $sync_y
set push_box [[[net_driver $top_differs] getInst] getBBox]
set d2_leaf [pick_leaf $pointer_flops 1 [$push_box xCenter] [$push_box yCenter]]
if {$d2_leaf eq "NULL"} {
  fail "no ungated clk_d2 leaf of the egress pointers has room for one more load"
  stop_on_failures eco
}
set leaf_box [[[net_driver $d2_leaf] getInst] getBBox]
place_free $queue_full [expr {([$leaf_box xCenter] + [$push_box xCenter]) / 2}] [expr {([$leaf_box yCenter] + [$push_box yCenter]) / 2}]
place_free $full_gate [$push_box xCenter] [$push_box yCenter]
place_free $id_bit0 {*}$bit0_place
set bit1_box [$bit1_gate getBBox]
place_free $id_bit1 [$bit1_box xCenter] [$bit1_box yCenter]
set aoi_box [$bit3_aoi getBBox]
place_free $status_bit3 [$aoi_box xCenter] [$aoi_box yCenter]

connect $sync_stage CLK $pclk_leaf
connect $sync_out CLK $pclk_leaf
connect $queue_full CLK $d2_leaf
note "clock leaves: [$pclk_leaf getName] with [load_count $pclk_leaf] loads, [$d2_leaf getName] with [load_count $d2_leaf] loads"

# Reset and scan enable from the nearest branch of each tree with room

proc join_tree {inst pin anchor_net count} {
  lassign [tree_root $anchor_net] root gated
  set box [$inst getBBox]
  set net [pick_tree_net [tree_nets $root] $pin $count [$box xCenter] [$box yCenter]]
  if {$net eq "NULL"} {
    fail "no branch of [$root getName] has room for $pin of [$inst getName]"
    stop_on_failures eco
  }
  connect $inst $pin $net
  return $net
}

set status_anchor [find_inst {u_regs.u_config_valid_sync.q$_DFF_PN0_}]
set pointer_anchor [find_inst {u_egress.write_pointer[6]$_DFFE_PN0P_}]
join_tree $sync_stage RESET_B [pin_net $status_anchor RESET_B] 2
join_tree $sync_out RESET_B [pin_net $status_anchor RESET_B] 1
join_tree $queue_full RESET_B [pin_net $pointer_anchor RESET_B] 1
join_tree $sync_stage SCE [pin_net $status_anchor SCE] 2
join_tree $sync_out SCE [pin_net $status_anchor SCE] 1
join_tree $queue_full SCE [pin_net $pointer_anchor SCE] 1

# Stitch the new flops into the chain behind a flop of the same leaf:
# the flop's scan successor moves behind the new ones

proc stitch_after {leaf first last} {
  set anchor [stitch_anchor $leaf [list $first $last]]
  if {$anchor eq ""} {
    fail "no flop on [$leaf getName] to stitch [$first getName] behind"
    stop_on_failures eco
  }
  lassign $anchor inst successor
  set q [[$inst findITerm Q] getNet]
  connect $first SCD $q
  connect [$successor getInst] [[$successor getMTerm] getName] [pin_net $last Q]
  note "stitched [$first getName] to [$last getName] behind [$inst getName], ahead of [[$successor getInst] getName]"
}

stitch_after $pclk_leaf $sync_stage $sync_out
stitch_after $d2_leaf $queue_full $queue_full
connect_supplies

# Hold every touched net to the fanout limit

foreach net $touched_nets {
  if {[load_count $net] > $fanout_limit} {
    fail "[$net getName] drives [load_count $net] loads, over $fanout_limit"
  }
}
stop_on_failures eco
note "[llength $touched_nets] nets touched, none over a fanout of $fanout_limit"

# Repair hold on the new paths only: a delay cell ahead of each new or
# moved endpoint that misses hold on the placed wires
set hold_master sg13g2_dlygate4sd1_1
set endpoints {}
foreach flop [list $queue_full $sync_stage $sync_out $prdata0 $prdata1 $prdata3] {
  lappend endpoints [$flop findITerm D]
}
estimate_parasitics -placement
set hold_cells 0
foreach iterm $endpoints {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set slack [get_property $pin slack_min]
  if {$slack eq "INF" || $slack >= 0.0} {
    continue
  }
  set delay [new_cell $hold_master eco_hold_[incr hold_cells]]
  set delayed [new_net eco_hold_${hold_cells}_net]
  connect $delay A [$iterm getNet]
  connect $delay X $delayed
  connect [$iterm getInst] [[$iterm getMTerm] getName] $delayed
  set box [[$iterm getInst] getBBox]
  place_free $delay [$box xCenter] [$box yCenter]
  note [format "hold %.3f ns at %s, delay cell %s added" $slack [get_full_name $pin] [$delay getName]]
}
note "$hold_cells hold cells on the new paths"
connect_supplies

# Route the touched nets again

foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
note "detailed route left [count_violations $report_dir/eco_drc.rpt] violations"
note "[check_antennas -report_file $report_dir/eco_antennas.rpt] antenna violations"

# Write the edit list

set list_file [open $report_dir/eco_edits.txt w]
foreach edit $edit_list {
  puts $list_file [join $edit "\t"]
}
foreach filler $removed_fillers {
  puts $list_file "removed\t[join $filler "\t"]"
}
foreach net $touched_nets {
  if {![catch {$net getName} name]} {
    puts $list_file "touched\t$name\t[load_count $net]"
  }
}
close $list_file
note "[llength $edit_list] cells added or removed, [llength $removed_fillers] fillers taken out, [llength $touched_nets] nets touched"

# Take out the rows that the finish stage put back under and above the
# partitions, since it fills the rows first and then puts them back, as in
# the base flow
set cut_rows 0
foreach inst [$block getInsts] {
  if {[master_of $inst] ne $partition_master} {
    continue
  }
  foreach row [$block getRows] {
    if {[string match "ROW_[$inst getName]_*" [$row getName]]} {
      odb::dbRow_destroy $row
      incr cut_rows
    }
  }
}
note "took out $cut_rows rows under the partitions"
finish_stage route
