set root [file dirname [file dirname [file normalize [info script]]]]
set flow $root/flow
set build $::env(BUILD)
set mode $::env(MODE)
set corners {ss ff}
set max_skew 120.0
set max_partition_skew 60.0
set partitions {u_bank0 bank u_bank1 bank u_bank2 bank u_bank3 bank u_tagger tagger}

source $flow/libraries.tcl
source $flow/common.tcl
source $flow/reports.tcl

# DESIGN
# Every level's routed netlist, linked into one hierarchy, with each level's
# own extracted parasitics under its instances.

foreach level {bank tagger top} {
  read_verilog $build/$level/flat/6_final.v
}
link_design -hier rob_top

set ::clock_tree_built 1
read_sdc $root/constraints/rob_top.$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

read_spef $build/top/pnr/6_final.spef
dict for {inst level} $partitions {
  read_spef -path $inst $build/$level/pnr/6_final.spef
}

# SLACK

foreach corner $corners {
  puts [format "flat %s %s: setup WNS %s ps, hold WNS %s ps" $mode $corner \
    [worst_slack_ps $corner max] [worst_slack_ps $corner min]]
}

# SKEW
# Register clock pins only, clock gates and register files left out, each
# at the midpoint of its early and late arrival, as in the stage summaries.

proc pin_owner {name partitions} {
  foreach inst [dict keys $partitions] {
    if {[string match "$inst/*" $name]} {
      return $inst
    }
  }
  return top
}

set failures 0
foreach corner $corners {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set ref [get_property [$pin instance] ref_name]
    if {[string match ICG* $ref] || [string match fakeregfile* $ref]} {
      continue
    }
    sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      continue
    }
    set latency [expr {($early + $late) / 2}]
    dict lappend latencies [list $clock all] $latency
    dict lappend latencies [list $clock [pin_owner [get_full_name $pin] $partitions]] $latency
  }
  foreach key [lsort [dict keys $latencies]] {
    lassign $key clock group
    set values [dict get $latencies $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set limit [expr {$group in {all top} ? $max_skew : $max_partition_skew}]
    set verdict PASS
    if {$skew > $limit} {
      set verdict FAIL
      incr failures
    }
    puts [format "%s flat %s %s %-8s %-8s %6d registers, latency %6.1f to %6.1f ps, skew %6.1f ps (at most %.0f)" \
      $verdict $mode $corner $clock $group [llength $values] $low $high $skew $limit]
  }
}

if {$failures > 0} {
  puts "FLAT TIMING FAIL $mode: $failures skews over their limits"
  exit 1
}
puts "FLAT TIMING PASS $mode"
