# Layout flow library

set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out_dir [file normalize $::env(FLOW_OUT)]
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

set flow_failures {}

# Read the options and steps that the layout tool adds to OpenROAD's commands
set tool_options {}
set tool_steps {}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}

proc tool_options {command} {
  if {[dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

proc tool_step {name} {
  if {[dict exists $::tool_steps $name]} {
    uplevel #0 [dict get $::tool_steps $name]
  }
}

# Failures and progress

proc note {text} {
  puts "flow: $text"
}

proc fail {text} {
  lappend ::flow_failures $text
  puts "flow: FAIL $text"
}

proc stop_on_failures {stage} {
  if {[llength $::flow_failures] > 0} {
    note "$stage stopped on [llength $::flow_failures] failed checks"
    exit 1
  }
}

proc finish_stage {stage} {
  stop_on_failures $stage
  write_db $::out_dir/$stage.odb
  note "$stage done, database $::out_dir/$stage.odb"
}

# Kit views

array set corner_libraries {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
}

proc read_physical_views {} {
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $::kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $::kit_dir/sg13g2_sram/lef/$master.lef
  }
  foreach lef $::block_lefs {
    read_lef $lef
  }
}

# Read the timing views of one corner, or of several corners in one session
proc read_timing_views {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option {}
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    lassign $::corner_libraries($corner) cell_corner sram_corner
    read_liberty {*}$option $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    foreach master $::sram_masters {
      read_liberty {*}$option $::kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
    }
    foreach lib [block_libraries $corner] {
      read_liberty {*}$option $lib
    }
  }
}

proc block_libraries {corner} {
  set libraries {}
  foreach lef $::block_lefs {
    lappend libraries [file rootname $lef]_$corner.lib
  }
  return $libraries
}

proc read_wire_models {} {
  source $::platform_dir/setRC.tcl
  tool_step wire_models
}

# Open a saved stage with the timing views of its corners
proc open_stage {stage {corners slow}} {
  read_physical_views
  read_timing_views $corners
  read_db $::out_dir/$stage.odb
  read_wire_models
  note "opened $stage"
}

# Tracks on the cell grid

# Make the tracks from the site grid, because the kit's platform
# tracks miss it on Metal1 to Metal5.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset 0.21 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Constraints

# Read the SDC with the object finders wrapped, so that a pattern in the
# file that matches nothing fails the stage where read_sdc would only warn.
# Calls from within other procedures and calls with -quiet are left alone.
proc read_constraints {sdc} {
  set ::unmatched_patterns {}
  set finders {get_ports get_pins get_cells get_nets get_clocks}
  foreach finder $finders {
    rename ::$finder ::sdc_$finder
    proc ::$finder {args} [string map [list FINDER $finder] {
      set found [::sdc_FINDER {*}$args]
      set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : ""}]
      if {$caller in {"" read_constraints read_sdc} && "-quiet" ni $args} {
        foreach pattern [sdc_patterns $args] {
          if {[llength [::sdc_FINDER -quiet $pattern]] == 0} {
            lappend ::unmatched_patterns "FINDER $pattern"
          }
        }
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach finder $finders {
    rename ::$finder {}
    rename ::sdc_$finder ::$finder
  }
  foreach item $::unmatched_patterns {
    fail "constraint matches nothing: $item"
  }

  # Apply the 5% on-chip variation of the slow corner
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  note "read $sdc"
}

# Give the name patterns of a finder call, without options and their values
proc sdc_patterns {arguments} {
  set patterns {}
  set skip 0
  foreach word $arguments {
    if {$skip} {
      set skip 0
      continue
    }
    switch -- $word {
      -of_objects - -filter {
        return {}
      }
      -hierarchical - -hier - -regexp - -nocase - -quiet {}
      default {
        if {[string match -* $word]} {
          set skip 1
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  return $patterns
}

# Count unconstrained endpoints and unclocked registers, which check_setup
# lists one to an indented line. An input port that drives nothing is
# listed as its own endpoint once its input delay has a reference pin,
# though it starts no path, so such ports are left out.
proc check_constrained {stage} {
  set report $::report_dir/${stage}_unconstrained.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
  set file [open $report]
  set names [regexp -all -inline -line {^\s+(\S+)} [read $file]]
  close $file
  set objects 0
  set block [ord::get_db_block]
  foreach {line name} $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      note "input $name drives nothing"
      continue
    }
    incr objects
  }
  if {$objects > 0} {
    fail "$objects unconstrained endpoints or unclocked registers, see $report"
  }
}

# Macros

# Find one macro by master and instance name patterns
proc find_macro {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $master_pattern [[$inst getMaster] getName]] &&
        [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one macro $master_pattern at $name_pattern, found [llength $found]"
    return NULL
  }
  return [lindex $found 0]
}

proc block_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Give the width and height of a master in an orientation
proc placed_size {master orient} {
  set width [micron [$master getWidth]]
  set height [micron [$master getHeight]]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Place a macro with its lower left corner at x y, snapped down to the site and track grid
proc put_macro {inst orient x y} {
  set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
  set y [expr {floor($y / 0.42 + 1e-6) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  note "placed [$inst getName] at $x $y $orient"
}

# Check that the macros lie fixed in the core, apart, in their planned orientation
proc check_macros {planned} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [block_instances]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[dict exists $planned $name] && [$inst getOrient] ne [dict get $planned $name]} {
      fail "macro $name is [$inst getOrient], planned [dict get $planned $name]"
    }
    if {![dict exists $planned $name]} {
      fail "macro $name has no planned place"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  note "checked [llength $macros] macros"
}

# Give the planned orientation of each macro in a settings list {role {master name side orient} ...}
proc planned_macro_orients {macros} {
  set planned {}
  foreach {role spec} $macros {
    lassign $spec master_pattern name_pattern side orient
    set inst [find_macro $master_pattern $name_pattern]
    if {$inst ne "NULL"} {
      dict set planned [$inst getName] $orient
    }
  }
  return $planned
}

# Check that no cell and no grid wire enters the keep-out
proc check_keep_out {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set size [dbu $::keep_out_size]
  set x0 [expr {[$die xMax] - $size}]
  set y0 [expr {[$die yMax] - $size}]
  set intruders 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $x0 && [$box yMax] > $y0} {
      incr intruders
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMax] > $x0 && [$wire yMax] > $y0} {
          incr intruders
        }
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells or grid shapes lie in the keep-out"
  }
}

# Supplies

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Check that every supply pin of every instance sits on VDD or VSS
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        incr open
        if {$open <= 20} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
        }
      }
    }
  }
  if {$open > 20} {
    fail "[expr {$open - 20}] more supply pins are open"
  }
}

proc via_bottom_layer {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check that every supply pin of a macro, taken as groups of touching
# shapes, has a via of its own net landing on its layer
proc check_macro_supply_shapes {inst} {
  set untouched 0
  set groups 0
  set open_by_pin {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set vias {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          lappend vias [list [via_bottom_layer $wire] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
        }
      }
    }

    # Gather the pin's shapes into groups that touch
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $box
        lappend shapes [list [[$geometry getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    set group_of {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      lappend group_of $i
    }
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $i] layer_i box_i
        lassign [lindex $shapes $j] layer_j box_j
        if {$layer_i eq $layer_j && [boxes_overlap $box_i $box_j]} {
          set old [lindex $group_of $j]
          set new [lindex $group_of $i]
          for {set k 0} {$k < [llength $group_of]} {incr k} {
            if {[lindex $group_of $k] == $old} {
              lset group_of $k $new
            }
          }
        }
      }
    }

    # Look for a via on each group
    set reached {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      lassign [lindex $shapes $i] layer box
      foreach via $vias {
        lassign $via via_layer via_box
        if {$via_layer eq $layer && [boxes_overlap $box $via_box]} {
          dict set reached [lindex $group_of $i] 1
          break
        }
      }
    }
    foreach group [lsort -unique $group_of] {
      incr groups
      if {![dict exists $reached $group]} {
        incr untouched
        dict incr open_by_pin [[$iterm getMTerm] getName]
      }
    }
  }
  if {$untouched > 0} {
    fail "[$inst getName]: $untouched of $groups supply pins have no via ($open_by_pin)"
  } else {
    note "[$inst getName]: all $groups supply pins reached"
  }
}

proc check_grid {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} result] || !$result} {
      fail "power grid of $net is not connected ($result), see $::report_dir/grid_$net.rpt"
    }
  }
  check_supply_pins
  foreach inst [block_instances] {
    check_macro_supply_shapes $inst
  }
}

# Timing at placement

# Keep the instantiated clock gates through timing repair
proc keep_clock_gates {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  note "kept $kept clock gates"
}

proc clock_names {} {
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

# Report setup slack per clock and the worst paths, with wires estimated from the placement
proc report_placed_timing {stage} {
  estimate_parasitics -placement
  report_stage_timing $stage
}

# Report setup and hold slack per clock and the worst paths, with the parasitics at hand
proc report_stage_timing {stage} {
  set summary $::report_dir/${stage}_timing.rpt
  set file [open $summary w]
  puts $file [format "%-16s %10s %10s %10s %10s %10s" clock wns_ns tns_ns failing hold_ns hold_failing]
  foreach clock [clock_names] {
    set tns 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set tns [expr {$tns + [get_property $path slack]}]
      incr failing
    }
    set wns [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_group $clock -path_delay min -group_path_count 1] 0] slack]
    set hold_failing [llength [find_timing_paths -path_group $clock -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts $file [format "%-16s %10.3f %10.3f %10d %10.3f %10d" $clock $wns $tns $failing $hold $hold_failing]
    note [format "%s: worst setup slack %.3f ns, total negative %.3f ns over %d endpoints, worst hold slack %.3f ns over %d failing" \
      $clock $wns $tns $failing $hold $hold_failing]
  }
  close $file
  foreach clock [clock_names] {
    report_checks -path_group $clock -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $::report_dir/${stage}_paths.rpt
    report_checks -path_group $clock -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $::report_dir/${stage}_paths.rpt
  }
  report_design_area > $::report_dir/${stage}_area.rpt
}

# Keep the layer adjustments beside the route guides, for the congestion map
proc write_adjustments {path adjustments} {
  set file [open $path w]
  puts $file $adjustments
  close $file
}

# Count the markers in a report of the router's checker
proc count_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Units and lists

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Turn a settings dict such as {width 2 pitch 40} into command options
proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

proc routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  return $layers
}

# Reverse a list of pairs, keeping each pair in order
proc lreverse_pairs {pairs} {
  set reversed {}
  foreach {key value} $pairs {
    set reversed [linsert $reversed 0 $key $value]
  }
  return $reversed
}

# Parasitics of the timing views

# The views are timed on parasitics that OpenROAD extracts from the routed
# DEF with the kit's rules and cut resistances (flow/extract.tcl), as
# sign-off extracts. The layout tool's own extraction, with the platform's
# 2-ohm vias, left the top's view up to 420 ps optimistic.
proc read_view_parasitics {corner} {
  set path $::out_dir/view_$corner.spef
  if {![file exists $path]} {
    error "no parasitics $path for the $corner view"
  }
  read_spef $path
  note "read $path"
}

# Buffer trees

# Split points {x y item} into groups of at most size, each time cutting the
# longer side of their box where the count of groups divides
proc split_by_place {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
    [split_by_place [lrange $sorted $cut end] $size]]
}

# Move a pin to another net, also on a cell kept from the repairs
proc move_iterm {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [$box xCenter] [$box yCenter] $iterm]
}

# Give a net with more loads than the fanout limit a tree of buffers, each
# driving at most that many pins of one placed group, level by level up to
# the driver. Clock nets are left to the tree builder. The branches are kept
# from the repairs, which would otherwise shrink each buffer and then split
# its loads again.
proc buffer_fanout {net limit master prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK A_CLK GATE_N}} {
      return 0
    }
    lappend loads $iterm
  }
  set room $limit
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr room -1
    }
  }
  set added 0
  while {[llength $loads] > $room} {
    set next {}
    foreach group [split_by_place [lmap iterm $loads {iterm_point $iterm}] $limit] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0 2]
        continue
      }
      set name ${prefix}_[incr ::tree_buffers]
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach point $group {
        lassign $point px py iterm
        move_iterm $iterm $branch
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $branch
      $branch setDoNotTouch 1
      set input [$buffer findITerm A]
      $input connect $net
      lappend next $input
      incr added
    }
    set loads $next
  }
  return $added
}

proc buffer_fanouts {limit master_name prefix} {
  set master [[ord::get_db] findMaster $master_name]
  set ::tree_buffers 0
  set nets 0
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] - 1 <= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set count [buffer_fanout $net $limit $master $prefix]
    if {$count > 0} {
      incr nets
      incr added $count
    }
  }
  note "buffered $nets nets over a fanout of $limit with $added $master_name"
}

# Let one tie cell hold up to limit pins of a macro that lie within span um
# of each other along its pin edge, in place of a tie cell for every pin.
# The shared nets are kept whole through the later repairs.
proc share_macro_ties {limit span} {
  set block [ord::get_db_block]
  set removed 0
  foreach macro [block_instances] {
    set tied {}
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getBTermCount] > 0} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[$net getITermCount] != 2} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend tied [[$driver getMTerm] getName] [list [$box xCenter] [$box yCenter] $iterm [$driver getInst]]
    }
    dict for {output pins} $tied {
      set xs [lmap pin $pins {lindex $pin 0}]
      set ys [lmap pin $pins {lindex $pin 1}]
      set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
                      [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] ? 1 : 0}]
      set groups {}
      set group {}
      foreach pin [lsort -real -index $axis $pins] {
        if {[llength $group] == $limit ||
            ([llength $group] > 0 && [lindex $pin $axis] - [lindex $group 0 $axis] > [dbu $span])} {
          lappend groups $group
          set group {}
        }
        lappend group $pin
      }
      lappend groups $group
      foreach group $groups {
        lassign [lindex $group [expr {[llength $group] / 2}]] x y keep_iterm keeper
        set shared [$keep_iterm getNet]
        foreach pin $group {
          lassign $pin px py iterm tie
          if {$tie eq $keeper} {
            continue
          }
          set old [$iterm getNet]
          $iterm disconnect
          $iterm connect $shared
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr removed
        }
        $keeper setLocation $x $y
        $shared setDoNotTouch 1
      }
    }
  }
  note "shared tie cells among macro pins, $removed removed"
}
