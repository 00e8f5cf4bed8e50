# ECO repair probe: electrical limits of the nets that the ECO touched, on
# sign-off's parasitics, and what a design repair would change, over the
# whole design or limited to the touched nets (ECO_PROBE_SCOPE). The
# routed database is read and never written, so the probe leaves the ECO
# as it is; it reports, it does not pass or fail the design.

source [file dirname [info script]]/../../flow/common.tcl
source $flow_dir/fsync_top/setup.tcl

set corner $::env(ECO_CORNER)
read_physical_views
read_timing_views $corner
read_db $::env(ECO_ODB)
read_wire_models
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out [open $::env(ECO_REPORT) w]

# The nets that the ECO touched, from its edit list
set touched {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "touched"} {
    lappend touched [lindex $fields 1]
  }
}
close $edits
if {[llength $touched] == 0} {
  error "no touched net in $::env(ECO_EDITS)"
}

# Each touched net's driver: slew, capacitance and fanout against their
# limits; a net whose driver is missing is an error, never a skip
puts $out "net\tdriver\tloads\tmax_slew_ns"
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the database"
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "touched net $name has no driving cell pin"
  }
  set slew [get_property [get_pins $driver] slew_max]
  puts $out [format "%s\t%s\t%d\t%s" $name $driver $loads $slew]
}
close $out

# Violators of the whole design on sign-off's parasitics, in the log
puts "probe: limits before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_check_types -max_slew -max_capacitance -max_fanout

# What a design repair would change, counted from the database. With the
# scope "touched", every other net and every cell but the touched nets'
# drivers is held untouched, as a repair limited to the ECO's nets would be
set scope $::env(ECO_PROBE_SCOPE)
if {$scope eq "touched"} {
  set kept_nets [dict create]
  set kept_cells [dict create]
  foreach name $touched {
    set net [$block findNet $name]
    dict set kept_nets $name 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set kept_cells [[$iterm getInst] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $kept_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $kept_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
} elseif {$scope ne "design"} {
  error "unknown probe scope $scope"
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters $name] to [[$inst getMaster] getName]"
  }
}
set out [open $::env(ECO_REPORT) a]
puts $out "a repair of scope $scope on this database would add [llength $added] cells and resize [llength $resized]"
if {[llength $added] + [llength $resized] <= 20} {
  foreach line $added {
    puts $out "  added $line"
  }
  foreach line $resized {
    puts $out "  resized $line"
  }
}
close $out
note "repair probe at $corner, scope $scope: [llength $added] cells added, [llength $resized] resized; the database was not written"
