# Top clock trees

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl
source $flow_dir/clock/trees.tcl
source $flow_dir/clock/htree.tcl

open_stage place $timing_corners
read_constraints $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
keep_clock_gates
set block [ord::get_db_block]

# Buffer every port that switches
buffer_ports -inputs -outputs

# Buffer the inputs that the constraints hold constant, which buffer_ports
# leaves out
foreach port $held_input_ports {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port
}

# Move every input port's buffer beside its port and keep it there, so that
# the SoC drives only the pin and a short wire. The placer pulls the buffers
# of wide nets such as scan_en towards their loads, and repair would trade
# them for larger ones further in.
set core [$block getCoreArea]
set kept_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  incr kept_port_buffers
}
note "$kept_port_buffers input port buffers moved beside their ports and kept"

# Keep each sample port's buffer the only cell between the port and its
# partition pin. The partitions meet their own sample hold behind the pin.
set sample_nets 0
foreach bterm [$block getBTerms] {
  if {![string match smp* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [[lindex [$net getITerms] 0] getInst]
  $net setDoNotTouch 1
  [[$buffer findITerm X] getNet] setDoNotTouch 1
  incr sample_nets 2
}
note "$sample_nets sample nets kept from repair"

# Give the forwarded clock a buffer of its own at its port
foreach port $forwarded_clock_ports {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set source [$bterm getNet]

  # Free the port's name for the port's own net. A netlist written from the
  # layout joins a net of the port's name to the port, which would short
  # the gate's output to the buffer's.
  $source rename ${port}_source
  set net [odb::dbNet_create $block $port]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $forwarded_clock_buffer] ${port}_port]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $bterm disconnect
  $bterm connect $net
  $buffer setLocation [$box xMin] [expr {[$box yMin] - [dbu $forwarded_clock_inset]}]
  $buffer setPlacementStatus PLACED
}

# Repair slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
note "placement legalized"

# Run the trunks along the band's lowest rows, one clock above the other
set band_floor 0.0
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set band_floor [expr {max($band_floor, [micron [[$inst getBBox] yMax]] + $channel_width)}]
  }
}
set trunk_cells {}
set trunk_nets {}
set index 0
foreach {name gate_pin clock part_pin} $divided_clocks {
  set y [expr {$band_floor + ($trunk_first_row + $index * $trunk_row_step) * $row_height}]
  lassign [build_trunk $name $gate_pin $partition_master $trunk_buffers $y] cells nets
  lappend trunk_cells {*}$cells
  lappend trunk_nets {*}$nets
  incr index
}
connect_supplies
detailed_placement

# Keep the trunks as built, on wide and spaced upper-layer wires
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
foreach net $trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clock_trunk -net [$net getName]
}
note "[llength $trunk_cells] trunk cells and [llength $trunk_nets] trunk nets kept"

# Build the trees from the root pin, balanced against the partitions'
# views, with the SRAMs and the top's own sinks on branches of their own
# behind each gate, and leave the trunks as they are
set trunk_names [lmap net $trunk_nets {$net getName}]
set_cts_config -skip_nets $trunk_names
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr none {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set partitions [block_names $partition_master]
check_trunks $divided_clocks $partitions $trunk_names
set branches [align_trunk_roots $divided_clocks clk_core slow $split_buffer]
estimate_parasitics -placement
note "clock trees built"

# Delay each branch to the partitions' registers: the trunk's latency at
# their pins and the latency that the partition's view gives behind them.
# Where a branch comes out later than that, every trunk first gets the
# same buffers in front, so that the trunks stay matched.
set partition_pins [lmap {name gate_pin clock part_pin} $divided_clocks {set part_pin}]
read_view_latency $partition_master $partition_pins $timing_corners [file normalize $::env(FLOW_PART_DIR)]
set lateness [branch_lateness $divided_clocks $branches $partitions $partition_master slow]
if {$lateness > $balance_tolerance} {
  delay_trunks $divided_clocks $partitions $lateness slow $balance_buffer
}
foreach {name gate_pin clock part_pin} $divided_clocks {
  set pins [lmap partition $partitions {format %s/%s $partition $part_pin}]
  set target [expr {[mean_pin_latency $clock $pins slow] + [dict get $block_view_latency slow $partition_master $part_pin]}]
  if {[dict exists $branches $name]} {
    delay_branch $clock [dict get $branches $name] $target slow $balance_buffer $balance_tolerance
  }
}

# Delay the register file's clock, whose mux passes the root in shift, so
# that its registers then see the edge with the core family's. The root
# reaches the mux later than pclk does, and that difference counts too.
lassign $regs_clock_mux mux pclk_pin root_pin
set mux_net [[[$block findInst $mux] findITerm X] getNet]
set shift_offset [expr {[mean_pin_latency clk_core [list $mux/$root_pin] slow] - [mean_pin_latency pclk [list $mux/$pclk_pin] slow]}]
set target [expr {[clock_mean_latency clk_core_gated slow] - $shift_offset}]
delay_branch pclk $mux_net $target slow $balance_buffer $balance_tolerance

# Delay the root's own early registers. The divider and the synchronizers
# beside it sit next to the root and took the edge 0.4 ns before the
# partitions' core registers, which spread the core domain past its skew
# limit in flat timing.
set core_target [clock_mean_latency clk_core_gated slow]
lassign [sink_latencies clk_core slow] root_flops root_macros
set early_pins {}
dict for {name latency} $root_flops {
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$latency < $core_target - $root_skew_allowance && $clock_pin ne "NULL"} {
    dict lappend early_pins [[$clock_pin getNet] getName] $clock_pin
  }
}
set index 0
dict for {net_name pins} $early_pins {
  set box [[[lindex $pins 0] getInst] getBBox]
  lassign [new_clock_buffer root_early_$index $balance_buffer [$block findNet $net_name] \
    [micron [$box xCenter]] [micron [$box yMin]]] buffer output
  foreach pin $pins {
    move_iterm $pin $output
  }
  delay_branch clk_core $output [expr {$core_target - $root_skew_allowance / 2}] slow $balance_buffer $balance_tolerance
  incr index
}
note [format "%d early root registers delayed towards %.3f ns" [tcl::mathop::+ 0 {*}[lmap pins [dict values $early_pins] {llength $pins}]] $core_target]

connect_supplies
detailed_placement
note "branches balanced"

# Time the ports against the tree
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, and hold with margin at both corners
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

check_constrained cts
estimate_parasitics -placement
report_stage_timing cts
report_trees cts clk_core_gated {clk_d2 clk_d4 clk_core} $timing_corners
report_trunks cts $divided_clocks $partitions $timing_corners
finish_stage cts
