# Scan chain tracer

set usage "usage: tclsh chains.tcl -top MODULE -out DIR ?-fault cut|enable|reset? ?-at FLOP? NETLIST ..."
set top ""
set out_dir ""
set fault ""
set fault_at ""
set netlists {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -top {set top [lindex $argv [incr index]]}
    -out {set out_dir [lindex $argv [incr index]]}
    -fault {set fault [lindex $argv [incr index]]}
    -at {set fault_at [lindex $argv [incr index]]}
    default {lappend netlists $word}
  }
}
if {$top eq "" || $out_dir eq "" || [llength $netlists] == 0} {
  puts stderr $usage
  exit 2
}
foreach path $netlists {
  if {![file readable $path]} {
    puts stderr "chains: cannot read netlist $path"
    exit 1
  }
}
file mkdir $out_dir

set scan_flop_cells {^sg13g2_sdf}
set plain_flop_cells {^sg13g2_df}
set latch_cells {^sg13g2_dl[hl]}
set buffer_cells {^sg13g2_(buf_|dlygate)}
set inverter_cells {^sg13g2_inv_}
set reset_pins {RESET_B SET_B}

proc fail {text} {
  puts stderr "chains: FAIL $text"
  exit 1
}

# Break one link, one scan enable or the reset bypass in a copy of the
# first netlist. The link and the enable are those of the thousandth scan
# flop in the file, which sits well inside some chain, or of the first
# scan flop whose name holds the -at text.
proc apply_fault {kind text} {
  set statements [split $text ";"]
  set target -1
  set flops 0
  set index 0
  foreach statement $statements {
    if {$kind eq "reset"} {
      if {[regexp {^\s*sg13g2_mux2_\d+\s+\\u_reset_bypass\.u_cell\s} $statement]} {
        set target $index
        break
      }
    } elseif {$::fault_at ne ""} {
      if {[regexp {^\s*sg13g2_sdf\S+\s+(\S+)} $statement -> name] && [string first $::fault_at $name] >= 0} {
        set target $index
        break
      }
    } elseif {[regexp {^\s*sg13g2_sdf\S+\s} $statement]} {
      incr flops
      if {$flops == 1000} {
        set target $index
        break
      }
    }
    incr index
  }
  if {$target < 0} {
    fail "no instance found for the $kind fault"
  }

  set statement [lindex $statements $target]
  switch -- $kind {
    cut {set pattern {\.SCD\([^()]*\)}; set replacement {.SCD(1'b0)}}
    enable {set pattern {\.SCE\([^()]*\)}; set replacement {.SCE(1'b0)}}
    reset {set pattern {\.S\([^()]*\)}; set replacement {.S(1'b0)}}
    default {fail "unknown fault $kind"}
  }
  regsub $pattern $statement $replacement changed
  regexp {^\s*\S+\s+(\S+)} $statement -> name
  puts "chains: fault $kind on $name: [string trim [lindex [regexp -inline $pattern $statement] 0]] becomes $replacement"
  return [join [lreplace $statements $target $target $changed] ";"]
}

# Expand a connection into bit names, most significant first
proc expression_bits {module expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expression 1 end-1] ","] {
      lappend bits {*}[expression_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $expression -> width digits]} {
    set digits [string map {_ ""} $digits]
    set bits {}
    foreach digit [split [format %${width}s $digits] ""] {
      lappend bits [expr {$digit eq "1" ? "#1" : "#0"}]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[hH]([0-9a-fA-F_]+)$} $expression -> width digits]} {
    scan [string map {_ ""} $digits] %x value
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      lappend bits [expr {($value >> $bit) & 1 ? "#1" : "#0"}]
    }
    return $bits
  }
  if {[string index $expression 0] eq "\\"} {
    return [list $expression]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+)\]$} $expression -> name index]} {
    return [list "$name\[$index\]"]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    set step [expr {$msb >= $lsb ? -1 : 1}]
    set bits {}
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[info exists ::range($module,$expression)]} {
    return [expression_bits $module "$expression\[[join $::range($module,$expression) :]\]"]
  }
  return [list $expression]
}

# Parse each module into ports, instances and assigns
proc parse_netlist {text} {
  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    while {[regexp {^endmodule\s*(.*)$} $statement -> rest]} {
      set statement $rest
      set module ""
    }
    if {$statement eq "" || [string match "//*" $statement]} {
      continue
    }
    if {[regexp {^module\s+(\S+?)\s*\(} $statement -> name]} {
      set module $name
      lappend ::modules $module
      set ::ports($module) {}
      set ::instances($module) {}
      set ::assigns($module) {}
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire|reg|tri)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind msb lsb names]} {
      foreach name [split $names ","] {
        set name [string trim $name]
        if {$msb ne ""} {
          set ::range($module,$name) [list $msb $lsb]
        }
        if {$kind in {input output inout}} {
          lappend ::ports($module) $name $kind
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
      lappend ::assigns($module) $left $right
      continue
    }
    if {[regexp {^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$} $statement -> cell name body]} {
      lappend ::instances($module) $name
      set ::cell($module,$name) $cell
      set connections {}
      foreach {- pin expression} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(([^()]*)\)} $body] {
        lappend connections $pin $expression
      }
      set ::pin_connections($module,$name) $connections
    }
  }
}

# Give every bit its loads, and every leaf pin its bit
proc connect_module {module} {
  foreach {name kind} $::ports($module) {
    foreach bit [expression_bits $module $name] {
      set ::port_kind($module,$bit) $kind
    }
  }
  foreach {left right} $::assigns($module) {
    foreach left_bit [expression_bits $module $left] right_bit [expression_bits $module $right] {
      lappend ::assign_loads($module,$right_bit) $left_bit
    }
  }
  foreach name $::instances($module) {
    set cell $::cell($module,$name)
    foreach {pin expression} $::pin_connections($module,$name) {
      set bits [expression_bits $module $expression]
      if {[info exists ::ports($cell)]} {
        set child_bits [expression_bits $cell $pin]
        set offset [expr {[llength $child_bits] - [llength $bits]}]
        set bits [lrange $bits [expr {max(-$offset, 0)}] end]
        foreach bit $bits child_bit [lrange $child_bits [expr {max($offset, 0)}] end] {
          if {$bit eq "" || $child_bit eq ""} {
            continue
          }
          lappend ::loads($module,$bit) [list $name $child_bit]
          set ::parent_bit($module,$name,$child_bit) $bit
        }
      } elseif {[llength $bits] == 1} {
        set bit [lindex $bits 0]
        lappend ::loads($module,$bit) [list $name $pin]
        set ::pin_bit($module,$name,$pin) $bit
      }
    }
  }
}

# Find the module that a path of instances leads to
proc module_of {context} {
  set module $::top
  foreach name $context {
    set module $::cell($module,$name)
  }
  return $module
}

# Follow a bit through buffers, inverters, assigns and ports to the scan
# elements that it feeds, keeping count of the inversions on the way
proc scan_successors {context bit} {
  set queue [list [list $context $bit 0]]
  set seen [dict create]
  set found {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    lassign $node context bit inverted
    if {[dict exists $seen [list $context $bit]]} {
      continue
    }
    dict set seen [list $context $bit] 1
    set module [module_of $context]

    set loads {}
    if {[info exists ::loads($module,$bit)]} {
      set loads $::loads($module,$bit)
    }
    foreach load $loads {
      lassign $load name pin
      set cell $::cell($module,$name)
      if {[info exists ::ports($cell)]} {
        lappend queue [list [concat $context [list $name]] $pin $inverted]
      } elseif {[regexp $::scan_flop_cells $cell] && $pin eq "SCD"} {
        lappend found [list flop $context $name $inverted]
      } elseif {[regexp $::latch_cells $cell] && $pin eq "D"} {
        lappend found [list latch $context $name $inverted]
      } elseif {[regexp $::buffer_cells $cell] && $pin eq "A" && [info exists ::pin_bit($module,$name,X)]} {
        lappend queue [list $context $::pin_bit($module,$name,X) $inverted]
      } elseif {[regexp $::inverter_cells $cell] && $pin eq "A" && [info exists ::pin_bit($module,$name,Y)]} {
        lappend queue [list $context $::pin_bit($module,$name,Y) [expr {!$inverted}]]
      }
    }

    if {[info exists ::assign_loads($module,$bit)]} {
      foreach left_bit $::assign_loads($module,$bit) {
        lappend queue [list $context $left_bit $inverted]
      }
    }

    if {[info exists ::port_kind($module,$bit)] && $::port_kind($module,$bit) eq "output"} {
      if {[llength $context] == 0} {
        if {[regexp {^scan_out\[(\d+)\]$} $bit -> index]} {
          lappend found [list port {} $index $inverted]
        }
      } else {
        set parent [lrange $context 0 end-1]
        set name [lindex $context end]
        set parent_module [module_of $parent]
        if {[info exists ::parent_bit($parent_module,$name,$bit)]} {
          lappend queue [list $parent $::parent_bit($parent_module,$name,$bit) $inverted]
        }
      }
    }
  }
  return $found
}

proc element_name {context name} {
  return [join [concat $context [list $name]] /]
}

# Count scan flops and plain flops under a module
proc count_flops {module} {
  if {[info exists ::flop_count($module)]} {
    return $::flop_count($module)
  }
  set scan 0
  set plain 0
  foreach name $::instances($module) {
    set cell $::cell($module,$name)
    if {[info exists ::ports($cell)]} {
      lassign [count_flops $cell] child_scan child_plain
      incr scan $child_scan
      incr plain $child_plain
    } elseif {[regexp $::scan_flop_cells $cell]} {
      incr scan
    } elseif {[regexp $::plain_flop_cells $cell]} {
      incr plain
    }
  }
  set ::flop_count($module) [list $scan $plain]
  return $::flop_count($module)
}

# Name a bit for a hierarchical reference from the testbench
proc reference {context bit} {
  set parts {dut}
  foreach name [concat $context [list $bit]] {
    if {[string index $name 0] eq "\\"} {
      lappend parts "$name "
    } else {
      lappend parts $name
    }
  }
  return [join $parts .]
}

# Gather the reset and set nets of every flop and latch
proc collect_resets {context} {
  set module [module_of $context]
  foreach name $::instances($module) {
    set cell $::cell($module,$name)
    if {[info exists ::ports($cell)]} {
      collect_resets [concat $context [list $name]]
      continue
    }
    if {![regexp "$::scan_flop_cells|$::plain_flop_cells|$::latch_cells" $cell]} {
      continue
    }
    foreach pin $::reset_pins {
      if {![info exists ::pin_bit($module,$name,$pin)]} {
        continue
      }
      set bit $::pin_bit($module,$name,$pin)
      if {[string index $bit 0] eq "#"} {
        continue
      }
      dict set ::reset_nets [list $context $bit] 1
    }
  }
}

# Read the netlists
set compiled {}
set first 1
foreach path $netlists {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {$first && $fault ne ""} {
    set text [apply_fault $fault $text]
    set path [file join $out_dir faulty.v]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
  }
  set first 0
  lappend compiled [file normalize $path]
  puts "chains: reading $path"
  parse_netlist $text
}
if {![info exists ports($top)]} {
  fail "module $top is not in the netlists"
}
foreach module $modules {
  connect_module $module
}

# Trace every chain from its scan input
set chain_count 0
foreach {name kind} $ports($top) {
  if {$name eq "scan_in"} {
    set chain_count [llength [expression_bits $top scan_in]]
  }
}
if {$chain_count == 0} {
  fail "$top has no scan_in port"
}

set lengths {}
set inverting {}
set report {}
set visited [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set context {}
  set bit "scan_in\[$chain\]"
  set last "scan_in\[$chain\]"
  set flops 0
  set latches 0
  set inversions 0
  set first_flop ""
  while {1} {
    set found [scan_successors $context $bit]
    if {[llength $found] == 0} {
      fail "chain $chain stops after $last: net $bit feeds no scan input, lockup latch or scan_out"
    }
    if {[llength $found] > 1} {
      fail "chain $chain forks after $last into [llength $found] scan elements"
    }
    lassign [lindex $found 0] kind context name inverted
    set inversions [expr {$inversions ^ $inverted}]
    if {$kind eq "port"} {
      if {$name != $chain} {
        fail "chain $chain ends on scan_out\[$name\]"
      }
      break
    }
    set element [element_name $context $name]
    if {[dict exists $visited $element]} {
      fail "chain $chain reaches $element a second time"
    }
    dict set visited $element $chain
    set module [module_of $context]
    if {![info exists pin_bit($module,$name,Q)]} {
      fail "chain $chain stops at $element, whose Q is open"
    }
    set bit $pin_bit($module,$name,Q)
    set last $element
    if {$kind eq "flop"} {
      incr flops
      if {$first_flop eq ""} {
        set first_flop $element
      }
    } else {
      incr latches
    }
  }
  lappend lengths $flops
  lappend inverting $inversions
  set polarity [expr {$inversions ? "inverted" : "true"}]
  set line "chain $chain: $flops flops, $latches lockup latches, $polarity at scan_out, from $first_flop to $last"
  lappend report $line
  puts "chains: $line"
}

# Every flop must sit on a chain
lassign [count_flops $top] scan_total plain_total
set chained [tcl::mathop::+ {*}$lengths]
if {$plain_total > 0} {
  fail "$plain_total flops have no scan input"
}
if {$chained != $scan_total} {
  fail "[expr {$scan_total - $chained}] of $scan_total scan flops are on no chain"
}
lappend report "all $scan_total scan flops lie on the $chain_count chains"
puts "chains: all $scan_total scan flops lie on the $chain_count chains"

set reset_nets [dict create]
collect_resets {}
puts "chains: [dict size $reset_nets] reset nets reach flops and latches"

# Write the report, the file list and the testbench include
set channel [open [file join $out_dir chains.txt] w]
puts $channel [join $report \n]
close $channel

set channel [open [file join $out_dir netlists.f] w]
puts $channel [join $compiled \n]
close $channel

set clock_ports {clk_core clk_d2 clk_d4}
set held_high_ports {rst_n presetn rst_core_n test_mode scan_en}
set connections {}
foreach {name kind} $ports($top) {
  if {$name in $clock_ports} {
    lappend connections ".$name\(shift_clock\)"
  } elseif {$name in $held_high_ports} {
    lappend connections ".$name\(1'b1\)"
  } elseif {$name in {scan_in scan_out}} {
    lappend connections ".$name\($name\)"
  } elseif {$kind eq "input"} {
    lappend connections ".$name\('0\)"
  } else {
    lappend connections ".$name\(\)"
  }
}

set channel [open [file join $out_dir scan_shift.svh] w]
puts $channel "localparam int CHAINS = $chain_count;"
puts $channel "localparam int LENGTHS \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit INVERTED \[CHAINS\] = '{[join $inverting {, }]};"
puts $channel "localparam int RESETS = [dict size $reset_nets];"
puts $channel ""
puts $channel "$top dut ("
puts $channel "  [join $connections ",\n  "]"
puts $channel ");"
puts $channel ""
puts $channel "wire \[RESETS-1:0\] flop_resets;"
puts $channel "string reset_names \[RESETS\];"
puts $channel ""
set index 0
set names {}
dict for {key -} $reset_nets {
  lassign $key context bit
  puts $channel "assign flop_resets\[$index\] = [reference $context $bit];"
  lappend names "  reset_names\[$index\] = \"[string map {\\ \\\\} [element_name $context $bit]]\";"
  incr index
}
puts $channel ""
puts $channel "initial begin"
puts $channel [join $names \n]
puts $channel "end"
close $channel
puts "chains: wrote [file join $out_dir scan_shift.svh]"
