# Flat timing inputs

proc note {text} {
  puts "flat: $text"
}

proc fail {text} {
  puts "flat: FAIL $text"
  exit 1
}

if {[llength $argv] != 5} {
  fail "usage: tclsh inputs.tcl LEVEL NETLIST SLOW_SPEF FAST_SPEF OUT_DIR"
}
lassign $argv level netlist slow_spef fast_spef out_dir
foreach path [list $netlist $slow_spef $fast_spef] {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path"
  }
}
file mkdir $out_dir

# Give a name as the netlist and the parasitics both read it, without escapes
proc plain {name} {
  if {[string index $name 0] eq "\\"} {
    return [string trimright [string range $name 1 end]]
  }
  return [string map {\\ {}} $name]
}

# Read the netlist

set file [open $netlist]
set text [read $file]
close $file
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
  fail "$netlist holds [regexp -all {(?n)^\s*module\s} $text] modules, not one"
}
set started [clock milliseconds]
set nets {}
set cells {}
set pin_net {}
set assigned {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> port source]} {
    dict set assigned [plain $port] [plain $source]
    continue
  }
  if {[regexp {^(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(\S+)$} $statement -> kind range name]} {
    dict set nets [plain $name] $kind
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
    fail "$netlist: unparsed statement [string range $statement 0 80]"
  }
  set instance [plain $instance]
  dict set cells $instance $cell
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){},]*?)\s*\)} $connections] {
    if {$net ne ""} {
      dict set pin_net $instance/$pin [string trim $net]
    }
  }
}
note "$level: read [dict size $cells] instances and [dict size $nets] nets in [expr {[clock milliseconds] - $started}] ms"

# Give the name map of a parasitics file, and for each net its first pin
# of a leaf cell and the ports that it lists
proc scan_parasitics {spef} {
  set map {}
  set driver {}
  set ports {}
  set as_instance {}
  set section ""
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    set keyword [lindex [split $line] 0]
    switch -- $keyword {
      *NAME_MAP - *CONN - *CAP - *RES - *END - *PORTS {
        set section $keyword
      }
      *D_NET {
        set section $keyword
        set net [lindex [split $line] 1]
        dict set ports $net {}
      }
      *P {
        dict lappend ports $net [lindex [split $line] 1]
      }
      *I {
        if {[regexp {^\*I\s+(\S+):([^:\s]+)\s} $line -> instance pin]} {
          dict set as_instance $instance 1
          if {![dict exists $driver $net] && ![string match {*\[*} $pin]} {
            dict set driver $net [list $instance $pin]
          }
        }
      }
      default {
        if {$section eq "*NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          dict set map $index $name
        }
      }
    }
  }
  close $file
  return [list $map $driver $ports $as_instance]
}

proc mapped {map name} {
  return [plain [expr {[dict exists $map $name] ? [dict get $map $name] : $name}]]
}

set scans {}
foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
  set started [clock milliseconds]
  dict set scans $corner [scan_parasitics $spef]
  note "$level $corner: read the nets of $spef in [expr {[clock milliseconds] - $started}] ms"
}

# Rename the inner uses of an output port's name. A netlist writer that
# gives an inner net the name of an output port that another net drives
# (through an assign) joins the two nets, and the parasitics show the inner
# net under that name without the port (dsc_clk at the top).

set inner {}
lassign [dict get $scans slow] map driver ports
dict for {net listed} $ports {
  set name [mapped $map $net]
  if {![dict exists $assigned $name] || [dict get $nets $name] ne "output"} {
    continue
  }
  if {[lsearch -exact [lmap port $listed {mapped $map $port}] $name] >= 0} {
    continue
  }
  set users [lmap {pin value} $pin_net {expr {[plain $value] eq $name ? $pin : [continue]}}]
  if {[llength $users] == 0} {
    continue
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    fail "$level: port $name also names an inner net, and is no simple identifier"
  }
  set new ${name}_net
  set suffix 0
  while {[dict exists $nets $new] || [dict exists $cells $new]} {
    set new ${name}_net[incr suffix]
  }
  set count [regsub -all "\\(\\s*${name}\\s*\\)" $text "($new)" text]
  if {$count != [llength $users]} {
    fail "$level: port $name is used on [llength $users] cell pins, of which $count could be renamed"
  }
  if {![regsub "(\[\\n;\]\\s*output\\s+${name}\\s*;)" $text "\\1\n wire $new;" text]} {
    fail "$level: no declaration of port $name to add $new after"
  }
  foreach pin $users {
    dict set pin_net $pin $new
  }
  dict set nets $new wire
  dict set inner $name $new
  note "$level: the inner net $name on [llength $users] cell pins is renamed $new, since $name is an output port that [dict get $assigned $name] drives"
}

# Rename nets that share a name with an instance, in the netlist and later
# in the parasitics. The timer takes a parasitic node NAME:N for a pin of
# instance NAME before it tries net NAME, and so drops the whole RC network
# of such a net (the top's clock trunks).

set renamed {}
foreach name [dict keys $nets] {
  if {![dict exists $cells $name]} {
    continue
  }
  if {[dict get $nets $name] ne "wire" || ![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    fail "$level: net $name shares its name with an instance, and only a wire with a simple name can be renamed"
  }
  set new ${name}_net
  set suffix 0
  while {[dict exists $nets $new] || [dict exists $cells $new]} {
    set new ${name}_net[incr suffix]
  }
  dict set renamed $name $new
  # Keep the instance statement, which is the only use followed by a port list
  set left "\[\\s(\{,\]"
  set right "\[\\s)\},;\]"
  set use "(${left})${name}(?=${right})(?!\\s*\\()"
  set text [regsub -all $use $text "\\1$new"]
  if {[regexp -all "${left}${name}${right}" $text] != 1} {
    fail "$level: net $name is still named after its rename to $new"
  }
}
if {[dict size $renamed] > 0} {
  note "$level: renamed [dict size $renamed] nets that share a name with an instance, such as [lindex [dict keys $renamed] 0]"
}
set file [open $out_dir/$level.v.new w]
puts -nonewline $file $text
close $file
file rename -force $out_dir/$level.v.new $out_dir/$level.v
unset text

# Copy the parasitics of each corner

proc spef_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [regsub -all {([^A-Za-z0-9_])} [string trimright [string range $name 1 end]] {\\\1}]
  }
  return $name
}

set log {}
foreach {corner spef} [list slow $slow_spef fast $fast_spef] {
  set started [clock milliseconds]
  lassign [dict get $scans $corner] map driver ports as_instance

  # Compare each net with the netlist's net on that pin. The netlist writer
  # renames a net that shares its name with a port it is not connected to,
  # and the parasitics keep the layout's name (dsc_clk at the top).
  set changes {}
  set checked 0
  dict for {net entry} $driver {
    lassign $entry instance pin
    set net_name [expr {[dict exists $map $net] ? [dict get $map $net] : $net}]
    set instance_name [mapped $map $instance]
    if {![dict exists $cells $instance_name]} {
      fail "$level $corner: $spef names instance $instance_name, which $netlist lacks"
    }
    if {![dict exists $pin_net $instance_name/$pin]} {
      continue
    }
    incr checked
    set wanted [dict get $pin_net $instance_name/$pin]
    if {[dict exists $renamed [plain $wanted]]} {
      set wanted [dict get $renamed [plain $wanted]]
    }
    if {[plain $net_name] eq [plain $wanted]} {
      continue
    }
    if {![dict exists $map $net] || [dict exists $as_instance $net]} {
      fail "$level $corner: net $net_name is $wanted in the netlist, and its name can't be changed alone"
    }
    dict set changes $net [spef_name $wanted]
    lappend log "$corner $net_name [spef_name $wanted]"
  }

  # Write the copy with the changed names
  set file [open $spef]
  set copy [open $out_dir/${level}_$corner.spef.new w]
  set section ""
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      if {[string match {\*[A-Z]*} $keyword]} {
        set section $keyword
      } elseif {$section eq "*NAME_MAP" && [dict exists $changes $keyword]} {
        set line "$keyword [dict get $changes $keyword]"
      }
    }
    puts $copy $line
  }
  close $file
  close $copy
  file rename -force $out_dir/${level}_$corner.spef.new $out_dir/${level}_$corner.spef
  note "$level $corner: checked $checked of [dict size $driver] nets by a cell pin, renamed [dict size $changes], in [expr {[clock milliseconds] - $started}] ms"
}

# List every rename for the session's record
set file [open $out_dir/${level}_names.txt w]
dict for {name new} [dict merge $inner $renamed] {
  puts $file "netlist $name $new"
}
foreach entry $log {
  puts $file "parasitics $entry"
}
close $file
