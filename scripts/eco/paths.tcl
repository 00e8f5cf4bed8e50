# ECO path report

source [file dirname [info script]]/../../flow/common.tcl
source $flow_dir/fsync_top/setup.tcl

set corner $::env(ECO_CORNER)
read_physical_views
read_timing_views $corner
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(ECO_REPORT) w]

proc worst {kind from to} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return [format %.3f $worst]
}

# Slack of the new paths at this corner, the functional ones in the
# functional mode and the scan paths through the new flops in shift
set new_flops [get_cells {u_egress.queue_full$_DFF_PN0_ u_regs.u_queue_full_sync.stage_1$_DFF_PN0_ u_regs.u_queue_full_sync.q$_DFF_PN0_}]
set mode $::env(ECO_MODE)
set pointers [get_pins -of_objects [get_cells {u_egress.write_pointer* u_egress.read_pointer*}] -filter "direction == input && name == CLK"]
set groups [list \
  "egress pointers to queue_full" $pointers [get_pins {u_egress.queue_full$_DFF_PN0_/D}] \
  "synchronizer to apb_prdata[3]" [get_pins {u_regs.u_queue_full_sync.q$_DFF_PN0_/CLK}] [get_pins {u_regs.apb_prdata[3]$_DFF_P_/D}] \
  "apb_paddr to apb_prdata[3:0]" [get_ports apb_paddr*] [get_pins {u_regs.apb_prdata[0]$_DFF_P_/D u_regs.apb_prdata[1]$_DFF_P_/D u_regs.apb_prdata[2]$_DFF_P_/D u_regs.apb_prdata[3]$_DFF_P_/D}]]
if {$mode eq "shift"} {
  set groups [list \
    "scan into the new flops" [all_registers -clock_pins] [get_pins -of_objects $new_flops -filter "name == SCD"] \
    "scan out of the new flops" [get_pins -of_objects $new_flops -filter "name == CLK"] [all_registers -data_pins]]
}
foreach {name from to} $groups {
  set line [format "%-32s %-5s %-5s setup %8s  hold %8s" $name $mode $corner [worst max $from $to] [worst min $from $to]]
  puts $out $line
  puts "eco: $line"
}

# Loads and latency at the clock leaves of the new flops
foreach flop {u_egress.queue_full$_DFF_PN0_ u_regs.u_queue_full_sync.stage_1$_DFF_PN0_ u_regs.u_queue_full_sync.q$_DFF_PN0_} {
  set net [[[$block findInst $flop] findITerm CLK] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set arrival [get_property [get_pins "$flop/CLK"] arrival_max_rise]
  set line [format "%-44s leaf %-24s loads %d  clock arrival %.3f ns" $flop [$net getName] $loads $arrival]
  puts $out $line
  puts "eco: $line"
}
close $out
