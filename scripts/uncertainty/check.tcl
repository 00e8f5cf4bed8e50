# SRAM input uncertainty

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level $::env(UNC_LEVEL)
set netlist $::env(UNC_NETLIST)
set sdc $::env(UNC_SDC)
set limits $::env(UNC_LIMITS)
set report_path $::env(UNC_REPORT)
set views [expr {[info exists ::env(UNC_VIEWS)] ? $::env(UNC_VIEWS) : {}}]
foreach path [list $netlist $sdc $limits {*}$views] {
  if {![file exists $path]} {
    puts "uncertainty: FAIL no $path"
    exit 1
  }
}

# Take the strictest hold and setup uncertainty of the level's limits
set hold_limit 0.0
set setup_limit 0.0
set found 0
set file [open $limits]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $line -> hold setup]} {
    set hold_limit [expr {max($hold_limit, $hold)}]
    set setup_limit [expr {max($setup_limit, $setup)}]
    incr found
  }
}
close $file
if {!$found} {
  puts "uncertainty: FAIL no uncertainty_ns in $limits"
  exit 1
}
puts "uncertainty: $level, $sdc, limits setup $setup_limit ns and hold $hold_limit ns"

# Read the slow corner, the netlist and the mode's constraints
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
foreach view $views {
  read_liberty $view
}
read_verilog $netlist
link_design $level
set ::env(SIGNOFF_MODE) 1
read_sdc $sdc

# Read the uncertainty row of the worst check at a pin, or "none" without a path
set report_file [file rootname $report_path]_path.txt
proc uncertainty_at {pin delay} {
  report_checks -to $pin -path_delay $delay -format full -digits 3 > $::report_file
  set file [open $::report_file]
  set report [read $file]
  close $file
  if {[string match "*No paths found*" $report]} { return none }
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock )?(clock )?uncertainty\s*$} $line -> value]} {
      return [expr {abs($value)}]
    }
  }
  return 0.0
}

# Check the address, data and control inputs of every SRAM
set failures 0
set checked 0
set table [open $report_path w]
puts $table "pin\tcheck\tuncertainty_ns\tlimit_ns"
set macros [lsort [lmap cell [get_cells -hierarchical *] {expr {[string match RM_IHPSG13_* [get_property [get_lib_cells -of_objects $cell] name]] ? [get_full_name $cell] : [continue]}}]]
if {![llength $macros]} {
  puts "uncertainty: FAIL no SRAM in $netlist"
  exit 1
}
foreach macro $macros {
  foreach name {A_ADDR[0] A_DIN[0] A_BM[0] A_MEN A_WEN A_REN} {
    set pin [get_pins -quiet "$macro/$name"]
    if {$pin eq ""} continue
    foreach {delay limit} [list max $setup_limit min $hold_limit] {
      set value [uncertainty_at $pin $delay]
      if {$value eq "none"} {
        if {$name in {A_ADDR[0] A_DIN[0]}} {
          puts "uncertainty: FAIL no $delay path to $macro/$name"
          incr failures
        }
        continue
      }
      incr checked
      puts $table "$macro/$name\t[expr {$delay eq "max" ? "setup" : "hold"}]\t$value\t$limit"
      if {$value < $limit - 1e-6} {
        puts "uncertainty: FAIL $macro/$name $delay check takes $value ns against $limit ns"
        incr failures
      }
    }
  }
}
close $table
if {$failures} {
  puts "uncertainty: FAIL $failures of the checks at [llength $macros] SRAMs"
  exit 1
}
puts "uncertainty: PASS $checked checks at [llength $macros] SRAMs take at least $setup_limit ns for setup and $hold_limit ns for hold"
