# Flat design loading

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}

proc note {text} {
  puts "flat: $text"
}

proc fail {text} {
  puts "flat: FAIL $text"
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

proc write_rows {name rows} {
  set file [open $::out_dir/$name w]
  foreach row $rows {
    puts $file $row
  }
  close $file
}

# Give the SRAM masters that a netlist instantiates
proc netlist_srams {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  return [lsort -unique [regexp -all -inline {\mRM_IHPSG13_\w+} $text]]
}

proc sha {path} {
  return [string range [lindex [exec sha256sum $path] 0] 0 11]
}

# Read one parasitics file and give the reader's messages
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $path} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fail "reading $path: $result"
  }
  return $messages
}

# Ideal or built clocks

# A placed netlist has one clock net from each gate to all its registers,
# while a built tree ends in small leaf nets. A leaf net that feeds more
# registers than this marks the level as having no tree.
set tree_leaf_limit 64

proc unbuilt_trees {} {
  set leaves {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict incr leaves [get_full_name $net]
    }
  }
  set levels {}
  dict for {net count} $leaves {
    if {$count > $::tree_leaf_limit} {
      dict set levels [level_of $net] $count
    }
  }
  return $levels
}

# Name the partition instance that holds an object, or top
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in $::partitions} {
    return $head
  }
  return top
}

# Load and constrain

proc open_flat_design {} {
  set ::mode [setting FLAT_MODE]
  set ::corner [setting FLAT_CORNER]
  set ::out_dir [file normalize [setting FLAT_OUT]]
  set top [setting FLAT_TOP]
  set part_netlist [input_file [setting FLAT_PART_NETLIST]]
  set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
  set part_spef [input_file [setting FLAT_PART_SPEF]]
  set top_spef [input_file [setting FLAT_TOP_SPEF]]
  set sdc [input_file [setting FLAT_SDC]]
  if {![info exists ::cell_views($::corner)]} {
    fail "no views for corner $::corner"
  }
  file mkdir $::out_dir

  # Take each input's digest before it is read, since the layout flow can
  # rewrite it during the session
  set digests {}
  foreach path [list $part_netlist $top_netlist $part_spef $top_spef $sdc] {
    dict set digests $path [sha $path]
  }
  note "$::mode mode at the $::corner corner, results in $::out_dir"

  # Read the corner's cell and SRAM views
  read_liberty [input_file $::kit_dir/sg13g2_stdcell/lib/$::cell_views($::corner).lib]
  foreach master [lsort -unique [concat [netlist_srams $part_netlist] [netlist_srams $top_netlist]]] {
    read_liberty [input_file $::kit_dir/sg13g2_sram/lib/${master}_$::sram_views($::corner).lib]
  }

  # Link the top over the partition netlist
  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design $top
  set ::partitions {}
  foreach cell [get_cells -filter {is_hierarchical == 1} *] {
    lappend ::partitions [get_full_name $cell]
    set part_module [get_property $cell ref_name]
  }
  if {[llength $::partitions] == 0} {
    fail "$top holds no partition instance"
  }
  note "linked $top with [llength $::partitions] instances of $part_module: [join $::partitions {, }]"

  # Annotate the top, then each partition instance, ahead of the constraints
  # so that the port budgets count from clock arrivals with wires. The top
  # must come first, because reading it after a partition replaces the
  # partition's networks on every net that crosses the partition pins.
  set started [clock seconds]
  set messages [read_parasitics $top_spef]
  foreach instance $::partitions {
    append messages [read_parasitics $part_spef -path $instance]
  }
  note "read parasitics in [expr {[clock seconds] - $started}] s"

  # Stop on any message of the parasitics reader, since a node it can't
  # place drops the resistors around it
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings] > 0} {
    foreach line [lrange $warnings 0 4] {
      note $line
    }
    fail "[llength $warnings] messages while reading parasitics"
  }

  # Stop on a loaded net without parasitics, or with loads that its
  # parasitics do not reach. Drivers whose output is left open have no net
  # to annotate and are only counted.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation summary from the timer"
  }
  set open 0
  set bare {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    if {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      # Take a port's net by its name, since a port has no pin to ask
      set pin [get_pins -quiet $name]
      set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
      set loads 0
      if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - ($pin ne "")}]
      }
      if {$loads == 0} {
        incr open
      } else {
        dict lappend bare [level_of $name] [get_full_name $net]
      }
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend bare [level_of $name] [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
  }
  note "$unannotated drivers without parasitics, $open of them with an open output, and $partial drivers with loads that the parasitics miss"
  dict for {level nets} $bare {
    note "[llength $nets] loaded nets in $level have no parasitics or parasitics that miss a load: [join [lrange $nets 0 4] {, }]"
  }
  if {[dict size $bare] > 0} {
    fail "loaded nets without parasitics, so the netlist and its parasitics do not match or the layout has open nets"
  }

  # Use ideal clocks unless every level has a tree
  set unbuilt [unbuilt_trees]
  set ::clock_tree_built [expr {[dict size $unbuilt] == 0}]
  if {$::clock_tree_built} {
    note "clock trees are built at every level, clocks are propagated"
  } else {
    dict for {level count} $unbuilt {
      note "no clock tree in $level, a leaf net feeds $count registers"
    }
    note "clocks are ideal, so latency and skew are not measured"
  }

  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  set inputs [list [list mode $::mode] [list corner $::corner] \
    [list clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]] [list partitions {*}$::partitions] \
    [list unannotated_drivers $unannotated]]
  foreach {key path} [list partition_netlist $part_netlist top_netlist $top_netlist \
                        partition_parasitics $part_spef top_parasitics $top_spef constraints $sdc] {
    lappend inputs [list $key $path [dict get $digests $path]]
  }
  # Mark a checkout whose scripts or constraints differ from its commit
  set commit -
  catch {
    set commit [exec git rev-parse --short=12 HEAD]
    if {[exec git status --porcelain -- scripts/flat.mk scripts/flat_timing constraints] ne ""} {
      append commit +changes
    }
  }
  lappend inputs [list commit $commit]
  if {[info exists ::env(FLAT_SOURCE)]} {
    lappend inputs [list source $::env(FLAT_SOURCE)]
  }
  write_rows inputs.txt $inputs
}

# Clock family

proc forwarded {clock} {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      return 1
    }
  }
  return 0
}

# Sort every clock that reaches registers by its period against the root
# clock: clk_core, clk_d2 and clk_d4 of the core family. The APB clock is a
# domain of its own.
proc clock_domains {} {
  # Update the timing first, which gives the generated clocks their periods
  worst_slack -max
  set root ""
  foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq "clk_core"} {
          set root $clock
        }
      }
    }
  }
  if {$root eq ""} {
    fail "no clock on the clk_core port"
  }
  set root_period [get_property $root period]
  set domains {}
  foreach clock [all_clocks] {
    if {[forwarded $clock]} {
      continue
    }
    if {![get_property $clock is_generated] && "pclk" in [lmap source [get_property $clock sources] {get_full_name $source}]} {
      dict lappend domains pclk [get_name $clock]
      continue
    }
    set ratio [expr {[get_property $clock period] / $root_period}]
    foreach {factor domain} {1 clk_core 2 clk_d2 4 clk_d4} {
      if {abs($ratio - $factor) < 1e-3} {
        dict lappend domains $domain [get_name $clock]
      }
    }
  }
  return $domains
}
