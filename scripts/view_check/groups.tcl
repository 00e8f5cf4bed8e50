# Port groups of the top

# Each group is judged by its worst setup and hold slack, from the ports
# for inputs and to the ports for outputs
set port_groups {
  div_sync  input  {div_sync}
  scan_in   input  {scan_en scan_in[*]}
  scan_out  output {scan_out[*]}
  smp0      input  {smp0_data[*] smp0_valid smp0_first}
  smp1      input  {smp1_data[*] smp1_valid smp1_first}
  smp2      input  {smp2_data[*] smp2_valid smp2_first}
  smp3      input  {smp3_data[*] smp3_valid smp3_first}
  dsc_ready input  {dsc_ready}
  dsc_out   output {dsc_data[*] dsc_valid}
  apb_in    input  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}
  apb_out   output {apb_prdata[*] apb_pready apb_pslverr}
}

proc group_slacks {} {
  set rows {}
  foreach {group direction ports} $::port_groups {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set ends [find_timing_paths $side [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend rows [list $group $check none]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      lappend rows [list $group $check [format %.4f $slack] $start $finish]
      sta::redirect_string_begin
      report_checks $side [get_ports $ports] -path_delay $delay -format full_clock_expanded -digits 4
      append ::group_paths "### $group $check\n[sta::redirect_string_end]\n"
    }
  }
  return $rows
}
