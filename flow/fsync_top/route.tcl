# Top routing

source [file dirname [info script]]/../common.tcl
source $flow_dir/fsync_top/setup.tcl

open_stage shift $timing_corners
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Put a diode above every partition input and beside every gate that a
# partition drives. Sign-off judges antennas at each level alone, so no
# check sees the gates and drivers behind the partition's pins. Nets that only
# join a port to a partition pin carry no top wire to speak of, and trunk
# nets are left as built. The input diodes stand some rows into the band,
# because in its lowest rows they crowded the wires that leave the pins.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_y 0.0
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set diode_y [expr {max($diode_y, [micron [[$inst getBBox] yMax]] + $channel_width + $diode_rows * $row_height)}]
  }
}
set diodes 0
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getITermCount] < 2} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
      set at_pin 1
    } elseif {[$iterm isOutputSignal]} {
      set targets {}
      set at_pin 0
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend targets $sink
        }
      }
    } else {
      continue
    }
    foreach target $targets {
      set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
      [$diode findITerm A] connect $net
      set box [$target getBBox]
      if {$at_pin} {
        $diode setLocation [$box xMin] [dbu $diode_y]
      } else {
        $diode setLocation [$box xMin] [$box yMin]
      }
      $diode setPlacementStatus PLACED
      incr diodes
    }
  }
}
connect_supplies
detailed_placement
note "put $diodes diodes at the partitions' pins and loads"

# Route globally and stop on any overflow
file delete $report_dir/route_congestion.rpt
global_route -critical_nets_percentage $critical_nets -congestion_iterations $congestion_rounds \
  -congestion_report_file $report_dir/route_congestion.rpt -guide_file $out_dir/route.guide
write_def $out_dir/route_global.def
write_adjustments $out_dir/route.adjustments $layer_adjustments
set overflow [count_violations $report_dir/route_congestion.rpt]
if {$overflow > 0} {
  fail "global route left $overflow gcell edges over their tracks, see $report_dir/route_congestion.rpt"
}
stop_on_failures route
note "global route done without overflow"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_stage_timing route_global
global_route -start_incremental
repair_timing -setup -hold -hold_margin $hold_margin

# Repair load with margin on the global routes. A buffer that the setup
# repair had put 350 um from an SRAM output left its pin 10 fF over the
# SRAM's 64 fF limit once extracted.
estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
note "timing and load repaired on the global routes"

# Protect long nets with diodes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
check_placement
note "antennas repaired"

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
note "detailed route left [count_violations $report_dir/route_drc.rpt] violations"
note "[check_antennas -report_file $report_dir/route_antennas.rpt] antenna violations"
finish_stage route
