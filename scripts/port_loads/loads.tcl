# Input port loads

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set limit_ff $::env(LOADS_LIMIT_FF)
set netlist $::env(LOADS_NETLIST)
set spef $::env(LOADS_SPEF)
set part_view $::env(LOADS_PART_VIEW)
set report_path $::env(LOADS_REPORT)
foreach path [list $netlist $spef $part_view] {
  if {![file exists $path]} {
    puts "loads: FAIL no $path"
    exit 1
  }
}

# Read the slow corner's views, the routed top and its extracted wires
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
read_liberty $part_view
read_verilog $netlist
link_design fsync_top
read_spef $spef
puts "loads: read $netlist with $spef"

# Sum wire and pin capacitance on every input port's net
set report [open $report_path w]
puts $report "port\tload_ff\tpins"
set failures 0
set worst 0.0
set count 0
foreach port [lsort -dictionary [lmap object [get_ports -filter "direction == input"] {get_full_name $object}]] {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    puts "loads: FAIL no net on port $port"
    incr failures
    continue
  }
  set load [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
  set pins [llength [get_pins -quiet -of_objects $net]]
  puts $report [format "%s\t%.1f\t%d" $port $load $pins]
  incr count
  set worst [expr {max($worst, $load)}]
  if {$pins == 0} {
    puts "loads: $port drives no pin"
  } elseif {$load <= 0.0} {
    puts "loads: FAIL $port reads no capacitance"
    incr failures
  } elseif {$load > $limit_ff} {
    puts [format "loads: FAIL %s loads the SoC with %.1f fF, above %.0f fF" $port $load $limit_ff]
    incr failures
  }
}
close $report

if {$count == 0} {
  puts "loads: FAIL no input port found"
  exit 1
}
if {$failures > 0} {
  puts "loads: FAIL $failures of $count input ports, see $report_path"
  exit 1
}
puts [format "loads: PASS %d input ports, the heaviest %.1f fF, at most %.0f fF" $count $worst $limit_ff]
