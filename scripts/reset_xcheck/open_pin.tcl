# Open input for the X-check case

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh open_pin.tcl NETLIST FLOP_NAME PIN COPY"
  exit 2
}
lassign $argv source flop_name pin copy
if {![file readable $source]} {
  puts stderr "open_pin: cannot read $source"
  exit 1
}
set channel [open $source]
set statements [split [read $channel] ";"]
close $channel

# Leave the pin of the first flop whose name holds flop_name unconnected
set index 0
foreach statement $statements {
  if {[regexp {^\s*sg13g2_\S*df\S*\s+(\S+)} $statement -> name] && [string first $flop_name $name] >= 0} {
    if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\()" changed]} {
      puts stderr "open_pin: $name has no pin $pin"
      exit 1
    }
    set statements [lreplace $statements $index $index $changed]
    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts -nonewline $channel [join $statements ";"]
    close $channel
    puts "open_pin: left $pin of $name open in $copy"
    exit 0
  }
  incr index
}
puts stderr "open_pin: no flop named like $flop_name in $source"
exit 1
