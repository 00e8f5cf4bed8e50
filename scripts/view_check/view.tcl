# Top views read back as the SoC reads them

set here [file dirname [file normalize [info script]]]
source $here/groups.tcl

proc note {text} {
  puts "views: $text"
}

proc fail {text} {
  puts "views: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
  return $path
}

proc write_rows {path rows} {
  set file [open $path w]
  foreach row $rows {
    puts $file $row
  }
  close $file
}

set corner [setting VIEW_CORNER]
set out_dir [file normalize [setting VIEW_OUT]]
set top_lef [input_file [setting VIEW_LEF]]
set top_lib [input_file [setting VIEW_LIB]]
set netlist [input_file [setting VIEW_NETLIST]]
set latency_file [input_file [setting VIEW_LATENCY]]
array set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# Wrapper with the block's ports, taken from the netlist's module header
set file [open $netlist]
set header ""
set declared {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s.*;$} $line]} {
    lappend declared [string trim $line]
  } elseif {$declared eq ""} {
    append header $line
  }
}
close $file
if {![regexp {module fsync_top \(([^;]*)\);} $header -> ports]} {
  fail "no module header of fsync_top in $netlist"
}
set ports [regexp -all -inline {\w+} $ports]
if {[llength $declared] != [llength $ports]} {
  fail "[llength $ports] ports but [llength $declared] declarations in $netlist"
}
set file [open $out_dir/wrapper.v w]
puts $file "module fsync_soc ([join $ports {, }]);"
foreach line $declared {
  puts $file "  $line"
}
puts $file "  fsync_top u_fsync ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $file "endmodule"
close $file

# The block's abstract and this corner's view
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $top_lef
read_liberty $kit_dir/sg13g2_stdcell/lib/$cell_views($corner).lib
read_liberty $top_lib
read_verilog $out_dir/wrapper.v
link_design fsync_soc

# The abstract and the view must give the same pins
set master [[ord::get_db] findMaster fsync_top]
if {$master eq "NULL"} {
  fail "$top_lef has no macro fsync_top"
}
set lef_pins [lsort [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]]
set lib_pins [lsort [lmap pin [get_pins u_fsync/*] {string range [get_full_name $pin] 8 end}]]
if {$lef_pins ne $lib_pins} {
  fail "the abstract and the view differ in pins: [llength $lef_pins] against [llength $lib_pins]"
}
note "$top_lef and $top_lib agree on [llength $lib_pins] pins"

# Latencies that the flat session measured
set file [open $latency_file]
foreach line [split [string trim [read $file]] \n] {
  lassign $line clock kind value
  set measured($clock,$kind) $value
}
close $file
foreach clock {clk_core clk_core_gated clk_d4 pclk} {
  if {![info exists measured($clock,mean)]} {
    fail "no latency of $clock in $latency_file"
  }
  set latency($clock) $measured($clock,mean)
}
if {![info exists measured(clk_d4,pins)]} {
  fail "no clk_d4 arrival at the partition pins in $latency_file"
}
set latency(clk_d4_pins) $measured(clk_d4,pins)
foreach side {early late} {
  if {![info exists measured(dsc_clk,$side)]} {
    fail "no $side arrival of dsc_clk in $latency_file"
  }
}

# Clocks at the pins
create_clock -name clk_core -period 8.68 [get_ports clk_core]
create_clock -name pclk -period 20.0 [get_ports pclk]
# dsc_clk has no arc in the view, so its arrival at the pin comes from the flat session
create_generated_clock -name dsc_clk -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_ports dsc_clk]
set_clock_latency -source -early $measured(dsc_clk,early) [get_clocks dsc_clk]
set_clock_latency -source -late $measured(dsc_clk,late) [get_clocks dsc_clk]

# Mode, variation, drive and load as the block's own constraints give them
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source $here/budgets.tcl
# The SoC's own tree reaches the pins. With ideal clocks the timer takes the
# view's internal latency off the capture edge, which the arcs already hold.
set_propagated_clock [get_clocks {clk_core pclk}]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The view relates every arc to clk_core. Samples are captured on the
# fourth root edge and descriptors move on every second, as the block's
# divided clocks do.
set_multicycle_path -setup -end 4 -from [get_clocks soc_d4] -to [get_clocks clk_core]
set_multicycle_path -hold -end 3 -from [get_clocks soc_d4] -to [get_clocks clk_core]
set_multicycle_path -setup -start 2 -from [get_clocks clk_core] -to [get_clocks dsc_clk]
set_multicycle_path -hold -start 1 -from [get_clocks clk_core] -to [get_clocks dsc_clk]
set_multicycle_path -setup -end 2 -from [get_clocks dsc_clk] -to [get_clocks clk_core]
set_multicycle_path -hold -end 1 -from [get_clocks dsc_clk] -to [get_clocks clk_core]

# scan_en also reaches the register file, whose crossings from the core
# family the block's constraints bound by one pclk period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

set ::group_paths ""
write_rows $out_dir/groups.txt [group_slacks]
set file [open $out_dir/paths.rpt w]
puts $file $::group_paths
close $file
note "wrote $out_dir/groups.txt"
