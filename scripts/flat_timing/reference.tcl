# Sample budget reference

source [file join [file dirname [file normalize [info script]]] design.tcl]

set ::env(SIGNOFF_MODE) [setting FLAT_MODE]
set ::env(SIGNOFF_CORNER) [setting FLAT_CORNER]
set out_dir [file normalize [setting FLAT_OUT]]
file mkdir $out_dir
open_flat_design

# Take the arrival at the first cell behind each partition's clk_d4 pin,
# which the shift clock reaches through the open divider gate
set clock [expr {[setting FLAT_MODE] eq "shift" ? "clk_core" : "clk_d4"}]
set rows {}
set means {}
foreach index {0 1 2 3} {
  set pin [lindex [get_pins -of_objects [get_nets u_part$index/clk_d4] -filter "direction == input"] 0]
  if {$pin eq ""} {
    fail "no cell behind u_part$index/clk_d4"
  }
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival behind u_part$index/clk_d4 in: $text"
  }
  lappend means [expr {($early + $late) / 2}]
  lappend rows [list u_part$index [format %.3f $early] [format %.3f $late]]
  note [format "%s %s: %s at u_part%d/clk_d4, early %.3f ns, late %.3f ns behind the root pin" \
    [setting FLAT_MODE] [setting FLAT_CORNER] $clock $index $early $late]
}
set mean [expr {[tcl::mathop::+ {*}$means] / 4}]
lappend rows [list mean [format %.3f $mean] [format %.3f $mean]]
note [format "%s %s: mean of the four pins %.3f ns" [setting FLAT_MODE] [setting FLAT_CORNER] $mean]
write_rows reference.txt $rows
