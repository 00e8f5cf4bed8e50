# Port groups of the flat top

set here [file dirname [file normalize [info script]]]
source $here/../flat_timing/design.tcl
source $here/groups.tcl

# Read the top's own constraints without their port budgets, since OpenSTA
# can't replace an input delay that has a reference pin
set sdc [input_file [setting VIEW_SDC]]
set out_dir [file normalize [setting FLAT_OUT]]
file mkdir $out_dir
set file [open $sdc]
set lines [split [read $file] \n]
close $file
# The departure of dsc_clk at its own pin is kept, which times the clock
# that the SoC receives
set kept {}
foreach line $lines {
  if {![regexp {^\s*set_(input|output)_delay\M} $line] || [string match {*get_ports dsc_clk\]*} $line]} {
    lappend kept $line
  }
}
set dropped [expr {[llength $lines] - [llength $kept]}]
if {$dropped == 0} {
  fail "no port budgets found in $sdc"
}
set file [open $out_dir/clocks.sdc w]
puts $file [join $kept \n]
close $file
note "read $sdc without its $dropped port budget lines"
set ::env(FLAT_SDC) $out_dir/clocks.sdc
open_flat_design
if {!$::clock_tree_built} {
  fail "clocks are ideal, so the latency that the SoC sees can't be measured"
}

# Mean arrival at the registers of each clock that a budget counts from
set rows {}
foreach clock {clk_core clk_core_gated clk_d4 pclk} {
  set latency($clock) [mean_clock_arrival $clock]
  if {$latency($clock) <= 0.0} {
    fail "no latency measured for $clock"
  }
  lappend rows [list $clock mean [format %.4f $latency($clock)]]
}

# The samples count from the clk_d4 edge at the partition pins, so the SoC
# needs the mean arrival there, taken at the first cell behind each pin
set arrivals {}
foreach index {0 1 2 3} {
  set pin [lindex [get_pins -of_objects [get_nets u_part$index/clk_d4] -filter "direction == input"] 0]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk_d4 \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no arrival of clk_d4 behind u_part$index/clk_d4 in: $text"
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
set latency(clk_d4_pins) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lappend rows [list clk_d4 pins [format %.4f $latency(clk_d4_pins)]]

# dsc_clk leaves the block as a clock, so the SoC needs its rising edge's
# early and late arrival at the pin
with_output_to_variable text {report_arrival -digits 6 [get_ports dsc_clk]}
if {![regexp {\(dsc_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  fail "no arrival of dsc_clk at its pin in: $text"
}
lappend rows [list dsc_clk early [format %.4f $early]] [list dsc_clk late [format %.4f $late]]
write_rows latency.txt $rows

source $here/budgets.tcl
set ::group_paths ""
write_rows groups.txt [group_slacks]
set file [open $out_dir/paths.rpt w]
puts $file $::group_paths
close $file
note "wrote latency.txt and groups.txt"
