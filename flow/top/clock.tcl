source $flow/scan.tcl

# RESTITCH ALONG THE CLOCK TREE
# Neighbours in a chain that hang on far branches of a deep tree see the
# derates on every cell below the branch point, and hold repair pads the
# shift path for them. After the tree is built each clock's flops are
# restitched in the order of a walk through the tree, so that most neighbours
# share a leaf and the rest a low branch. Chains keep their ports and count.

# Key of a clock pin that sorts in the order of a walk through the tree: the
# drivers from the root down, each as its location, siblings thus west first.
proc tree_key {iterm memo_name} {
  upvar $memo_name memo
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $memo $net]} {
    return [dict get $memo $net]
  }
  set key ""
  set driver [net_driver $net]
  if {$driver ne ""} {
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set key [tree_key [$driver findITerm CLK] memo]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set key [tree_key [$driver findITerm A] memo]
    }
    lassign [$driver getLocation] x y
    append key [format "%09d%09d" $x $y]
  }
  dict set memo $net $key
  return $key
}

# Net behind the port buffers of a scan_in that reaches the first scan input, or "".
proc chain_head_net {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Pin through which the chain reaches its scan_out port: the port itself or
# the input of a buffer to it. The walk back stops at a wire that also feeds
# other loads, since repair may share a buffer of the last flop's output
# between the port and functional logic, and those loads stay where they are.
proc chain_tail_pin {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no driver behind $port"
    }
    if {[[$driver getMTerm] getName] eq "QN"} {
      return $pin
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    if {$pin eq "NULL"} {
      error "chain to $port ends on [[$driver getInst] getName]"
    }
    set net [$pin getNet]
  }
  error "no flop behind $port"
}

# Buffers and delay cells left driving nothing once the old shift wires go.
proc remove_idle_buffers {} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

proc restitch_along_tree {sync_pattern} {
  set block [ord::get_db_block]
  set domains {}
  set memo {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set key "[tree_key $clock_pin memo][format %09d%09d $x $y]"
    dict lappend domains [clock_source $clock_pin] [list $key $inst]
  }

  set chains {}
  foreach chain $::record(scan_chains) {
    lassign $chain index clock
    set pin [[[$block findBTerm "scan_in\[$index\]"] getBPins] getBBox]
    dict lappend chains $clock [list $index [$pin xMin]]
  }

  set ::record(scan_chains) {}
  dict for {clock entries} $domains {
    if {![dict exists $chains $clock]} {
      error "no scan chain is given for clock $clock"
    }
    set indices [lmap pair [lsort -integer -index 1 [dict get $chains $clock]] {lindex $pair 0}]
    set flops [lmap entry [lsort -index 0 $entries] {lindex $entry 1}]
    set count [llength $indices]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]

    # Ports first, while the old chains still lead to them.
    set ends {}
    foreach index $indices {
      set head [chain_head_net [port_net "scan_in\[$index\]"]]
      if {$head eq ""} {
        error "scan_in\[$index\] reaches no scan input"
      }
      dict set ends $index [list $head [chain_tail_pin "scan_out\[$index\]"]]
    }

    for {set c 0} {$c < $count} {incr c} {
      set index [lindex $indices $c]
      set chain [keep_sync_off_end [lrange $flops [expr {$c * $length}] [expr {($c + 1) * $length - 1}]] $sync_pattern]
      lassign [dict get $ends $index] net tail
      foreach flop $chain {
        connect_input [$flop findITerm SI] $net
        set net [output_net $flop]
      }
      if {[$tail getNet] ne "NULL"} {
        $tail disconnect
      }
      $tail connect $net
      lappend ::record(scan_chains) [list $index $clock [llength $chain]]
      puts [format "scan: chain %2d on %-8s %4d flops along the tree" $index $clock [llength $chain]]
    }
  }
  puts "scan: [remove_idle_buffers] buffers left idle by the restitch removed"
}

# TREE
# The partitions' clock pins are sinks whose views carry the latency of their
# own trees, so the top's registers are balanced against the partitions'
# registers rather than against their pins.

build_clock_tree $clock_max_skew

# SCAN ORDER
# 4,703 of the 4,907 delay cells of the first top tree sat on scan inputs,
# between neighbours that hung on branches parted near the root.

restitch_along_tree $sync_first_stage
