# Scan chain stitching

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no scan port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a net, dropping a tie cell that held it
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set driver [$old getFirstOutput]
      set loads [expr {[$old getITermCount] - ($driver ne "NULL" ? 1 : 0)}]
      if {$loads == 0} {
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  return [[$inst getBBox] xCenter]
}

proc inst_y {inst} {
  return [[$inst getBBox] yCenter]
}

# Order the flops of each chain by location: the chains take vertical
# strips of equal flop count, and each runs south down the west half of
# its strip and back north up the east half, so both ends lie at the north pins
proc order_chains {flops chains} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set count [llength $by_x]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set down [lsort -decreasing -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $west]
    set up [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $east]
    lappend ordered [concat $down $up]
  }
  return $ordered
}

# Keep a synchronizer's first stage away from the end of a chain
proc move_sync_from_end {chain first_stage_pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $first_stage_pattern [[lindex $chain $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $chain
  }
  set keep [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $keep]]
}

# Stitch scan_in[i] through chain i and a lockup latch to scan_out[i]. The
# low-enable latch holds the last bit through the high clock phase, so that
# skew between this block and the next on the chain can't eat the hold time.
proc stitch_scan_chains {chains in_port out_port first_stage_pattern lockup_master} {
  set block [ord::get_db_block]
  set flops [scan_flops]
  set latch_master [[ord::get_db] findMaster $lockup_master]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_exit_tie]
  set tie_net [odb::dbNet_create $block scan_exit_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  set index 0
  foreach chain [order_chains $flops $chains] {
    set chain [move_sync_from_end $chain $first_stage_pattern]
    set previous [port_net ${in_port}\[$index\]]
    foreach flop $chain {
      set scan_input [$flop findITerm SCD]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [net_of_output $flop Q]
    }

    # End on a latch clocked like the last flop, next to it
    set last [lindex $chain end]
    set latch [odb::dbInst_create $block $latch_master scan_exit_$index]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm RESET_B] connect $tie_net
    set previous [odb::dbNet_create $block scan_exit_${index}_q]
    [$latch findITerm Q] connect $previous
    set box [$last getBBox]
    $latch setLocation [$box xMin] [$box yMin]
    $latch setPlacementStatus PLACED
    if {$index == 0} {
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
    }
    drive_port ${out_port}\[$index\] $previous
    puts "scan: chain $index holds [llength $chain] flops and a lockup latch, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
  }
  return [llength $flops]
}
