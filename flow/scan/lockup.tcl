# Top scan chains

# Connect an instance pin to a net, leaving the net it was on
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Order the band's flops into horizontal stripes of equal count, each run
# from east to west, so that a segment starts near the last partition's
# scan outputs and ends near the scan pins on the west edge
proc order_band_chains {flops chains} {
  set by_y [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $flops]
  set count [llength $by_y]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $by_y [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    lappend ordered [lsort -decreasing -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $stripe]
  }
  return $ordered
}

# Run chain i from scan_in[i] through chain i of every partition, west to
# east, then through the top's own segment i to scan_out[i]. Each partition
# ends its chains on a lockup latch of its own, so the partitions' scan pins
# are joined directly, as in the RTL.
proc stitch_top_chains {chains partitions first_stage_pattern} {
  set block [ord::get_db_block]
  set segments [order_band_chains [scan_flops] $chains]
  for {set index 0} {$index < $chains} {incr index} {
    set previous [port_net scan_in\[$index\]]
    foreach partition $partitions {
      set name [$partition getName]
      move_pin $partition scan_in\[$index\] $previous
      set scan_output [$partition findITerm scan_out\[$index\]]
      set previous [$scan_output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan_out_$index]
        $scan_output connect $previous
      }
    }

    set segment [move_sync_from_end [lindex $segments $index] $first_stage_pattern]
    foreach flop $segment {
      move_pin $flop SCD $previous
      set previous [net_of_output $flop Q]
    }
    drive_port scan_out\[$index\] $previous
    puts "scan: top chain $index passes [llength $partitions] partitions and [llength $segment] top flops"
  }
}
