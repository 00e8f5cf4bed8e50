# Hand-off constraints and their group slacks

proc note {text} {
  puts "sdc: $text"
}

proc fail {text} {
  puts "sdc: FAIL $text"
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

set level [setting SDC_LEVEL]
set mode [setting SDC_MODE]
set role [setting SDC_CORNER]
set kind [setting SDC_KIND]
set sdc [file normalize [input_file [setting SDC_FILE]]]
set layout [input_file [setting SDC_LAYOUT]]
set spef [input_file [setting SDC_SPEF]]
set out_dir [file normalize [setting SDC_OUT]]
set root [pwd]
array set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![info exists corners($role)] || $kind ni {committed written}} {
  fail "SDC_CORNER is slow or fast and SDC_KIND committed or written, not $role and $kind"
}
set corner $corners($role)
file mkdir $out_dir
note "$level $mode $role with the $kind constraints $sdc"

# Read the views that sign-off reads at this corner
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [input_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
                RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty [input_file $kit_dir/sg13g2_sram/lib/${master}_$sram_views($role).lib]
}
if {[info exists ::env(SDC_BLOCK_LIB)]} {
  read_liberty [input_file $::env(SDC_BLOCK_LIB)]
}

# Load the routed layout and its parasitics
set started [clock seconds]
read_db $layout
read_spef $spef
note "read the layout and parasitics in [expr {[clock seconds] - $started}] s"

# Constrain as sign-off does, or with nothing but the written file
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE FSYNC_TIMING_VIEW} {
  unset -nocomplain ::env($name) ::$name
}
if {$kind eq "committed"} {
  set ::clock_tree_built 1
  foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
    set ::$name $value
    set ::env($name) $value
  }
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "reading $sdc: $message"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  set text [read [set file [open $sdc]]]
  close $file
  foreach line [split $text \n] {
    if {[regexp {^\s*(source|if|foreach|set|proc)\M|\mexpr\M|env\(|::} $line]} {
      fail "$sdc holds a line that is not plain SDC: $line"
    }
  }
  if {[catch {read_sdc $sdc} message]} {
    fail "reading $sdc: $message"
  }
}
cd $root

# Set the checks that sign-off's timer enables
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because a load set after an arrival was asked
# for is not seen by the reduced nets until then
read_spef $spef

# Write the constraints as the timer holds them
if {$kind eq "committed"} {
  set written [file normalize [setting SDC_WRITE]]
  file mkdir [file dirname $written]
  write_sdc -no_timestamp -digits 6 $written.new
  file rename -force $written.new $written
  note "wrote $written"
}

# Worst slack of every endpoint, by kind of check
proc bus {pin} {
  regsub {\[\d+\]$} [get_full_name $pin] {} name
  return $name
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} {
    return none
  }
  return [get_name $clock]
}

proc keep {key end} {
  set slack [get_property $end slack]
  if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 0]} {
    set start [get_full_name [get_property $end startpoint]]
    dict set ::worst $key [list $slack $start [get_full_name [$end pin]]]
  }
}

# Time every endpoint, and group the paths between registers by their
# clocks
set started [clock seconds]
set worst {}
set endpoints {}
foreach {side check} {max setup min hold} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    set finish [$end pin]
    set what [string map {" " _} [$end check_role]]
    if {![$start is_top_level_port] && ![$finish is_top_level_port]} {
      set launch [clock_name [get_property $end startpoint_clock]]
      keep [list "$launch>[clock_name [$end target_clk]]" $check $what] $end
    }
    lappend endpoints [format "%s %s %s %.4f" $check $what [get_full_name $finish] [get_property $end slack]]
  }
}

# Group the paths from each input bus and to each output bus, so that
# every port budget counts even where it sets no endpoint's worst path
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  if {$direction eq "input" && [get_full_name $port] in $clock_ports} {
    continue
  }
  dict lappend buses [list $direction [bus $port]] $port
}
dict for {key ports} $buses {
  lassign $key direction name
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set group [expr {$direction eq "input" ? "from_$name" : "to_$name"}]
  foreach {delay check} {max setup min hold} {
    foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      keep [list $group $check [string map {" " _} [$end check_role]]] $end
    }
  }
}
if {[dict size $worst] == 0} {
  fail "no constrained path"
}
note "timed [llength $endpoints] endpoints in [dict size $worst] groups in [expr {[clock seconds] - $started}] s"

set file [open $out_dir/groups.txt w]
foreach key [lsort [dict keys $worst]] {
  lassign $key group check what
  lassign [dict get $worst $key] slack start finish
  puts $file [format "%s %s %s %.4f %s %s" $group $check $what $slack $start $finish]
}
close $file
set file [open $out_dir/endpoints.txt w]
puts $file [join [lsort $endpoints] \n]
close $file
note "wrote groups.txt and endpoints.txt in $out_dir"
