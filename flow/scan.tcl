# SCAN SWAP

# Scan twin of a flop master, or "" for cells that are not swapped. The kit's
# SDFH flops keep the QN polarity of DFFHQN, so the swap keeps the logic.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_$vt"
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Replaces every plain flop by its scan twin under the same name, with SE on
# the scan enable net and SI left open for the stitch.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && [scan_twin $master_name] eq ""} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    set region [$inst getRegion]
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    odb::dbInst_destroy $inst
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    dict for {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  global_connect
  set ::record(scan_flops) $swapped
  puts "scan: $swapped flops swapped to scan flops"
}

# CLOCK DOMAINS

# Port that clocks a pin, traced back through buffers, inverters and clock
# gates; "" when the trace ends elsewhere.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# SCAN STITCH

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc compare_x {a b} {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc compare_y {a b} {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# Orders one strip of flops up its left half and down its right half, so the
# chain starts and ends at the south edge where the scan ports are.
proc strip_order {flops} {
  set by_x [lsort -command compare_x $flops]
  set half [expr {[llength $by_x] / 2}]
  set left [lsort -command compare_y [lrange $by_x 0 [expr {$half - 1}]]]
  set right [lsort -decreasing -command compare_y [lrange $by_x $half end]]
  return [concat $left $right]
}

# A chain must not end on the first stage of a synchronizer: the last flop
# that is not one is moved to the end.
proc keep_sync_off_end {chain sync_pattern} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![string match $sync_pattern [[lindex $chain $i] getName]]} {
      set flop [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $flop]]
    }
  }
  error "scan chain holds only synchronizer first stages"
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Net on the QN pin of a flop, made if the pin drives nothing yet.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan"]
    $iterm connect $net
  }
  return $net
}

# Drives a scan output port from net, and removes the tie cell that drove it.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

# Stitches the scan flops of each clock into its chains by location. chains is
# a list of {index clock_port}; each clock's flops are cut into strips along x,
# one a chain, and the strips go to that clock's chains in the order of their
# scan_in pins along x.
proc stitch_scan_chains {chains sync_pattern max_length} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $clock $inst
  }

  set ::record(scan_chains) {}
  dict for {clock flops} $domains {
    set indices {}
    foreach chain $chains {
      if {[lindex $chain 1] eq $clock} {
        set pin [[[$block findBTerm "scan_in\[[lindex $chain 0]\]"] getBPins] getBBox]
        lappend indices [list [lindex $chain 0] [$pin xMin]]
      }
    }
    if {[llength $indices] == 0} {
      error "no scan chain is given for clock $clock"
    }
    set indices [lmap pair [lsort -integer -index 1 $indices] {lindex $pair 0}]
    set count [llength $indices]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    # Longer chains are stitched anyway, so placement goes on, and the
    # floorplan check fails on them.
    if {$length > $max_length} {
      puts "scan: clock $clock has [llength $flops] flops for $count chains, $length a chain, over $max_length"
    }

    set by_x [lsort -command compare_x $flops]
    for {set c 0} {$c < $count} {incr c} {
      set index [lindex $indices $c]
      set strip [lrange $by_x [expr {$c * $length}] [expr {($c + 1) * $length - 1}]]
      set chain [keep_sync_off_end [strip_order $strip] $sync_pattern]
      set net [port_net "scan_in\[$index\]"]
      foreach flop $chain {
        connect_input [$flop findITerm SI] $net
        set net [output_net $flop]
      }
      connect_scan_out "scan_out\[$index\]" $net
      lappend ::record(scan_chains) [list $index $clock [llength $chain]]
      puts [format "scan: chain %2d on %-8s %4d flops" $index $clock [llength $chain]]
    }
  }
}

# Chains of a partition, one per scan_in bit: the last on ring_clk, the rest
# on clk.
proc partition_scan_chains {} {
  set count [llength [ports_matching {scan_in[*}]]
  set chains {}
  for {set index 0} {$index < $count - 1} {incr index} {
    lappend chains [list $index clk]
  }
  lappend chains [list [expr {$count - 1}] ring_clk]
  return $chains
}
