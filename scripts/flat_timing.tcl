set flow [file normalize [file dirname [info script]]/../flow]

proc refuse {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc figure {name args} {
  puts [format "flat %-5s %-2s %-40s %s" $::mode $::corner $name [join $args]]
}

# RUN SETTINGS

foreach name {MODE CORNER SDC TOP NETLISTS TOP_SPEF PARTITION_SPEFS SKEW_CORNERS SKEW_LIMIT_PS PARTITION_SKEW_LIMIT_PS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    refuse "$name is not set"
  }
}
foreach name {SKEW_LIMIT_PS PARTITION_SKEW_LIMIT_PS} {
  if {![string is double -strict $::env($name)]} {
    refuse "$name is $::env($name), not a number"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set corners [list $corner]

set inputs [concat $::env(SDC) $::env(NETLISTS) $::env(TOP_SPEF)]
set partition_spefs {}
foreach entry $::env(PARTITION_SPEFS) {
  if {![regexp {^([^=]+)=(.+)$} $entry -> module spef]} {
    refuse "partition entry $entry is not MODULE=SPEF"
  }
  dict set partition_spefs $module $spef
  lappend inputs $spef
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    refuse "input $path is missing or empty"
  }
}

# CELLS
# The partitions must link from their netlists, so their LEF and timing
# views are kept out of this session.

unset -nocomplain ::env(ABSTRACTS)
source $flow/libraries.tcl
source $flow/reports.tcl

# NETLISTS

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# PARASITICS
# Every copy of a partition takes its block's own extraction, and the top's
# file covers the nets between them. The hierarchical link renames each
# further copy of a module after its instance (rob_bank_u_bank1).

set instances {}
set linked {}
foreach child [[ord::get_db_block] getModInsts] {
  if {[[$child getParent] getName] ne $::env(TOP)} {
    continue
  }
  set instance [$child getName]
  set module [[$child getMaster] getName]
  foreach {partition spef} $partition_spefs {
    if {$module in [list $partition ${partition}_$instance]} {
      dict set instances $instance $spef
      dict set linked $partition 1
    }
  }
  if {![dict exists $instances $instance]} {
    refuse "instance $instance of $module has no partition parasitics"
  }
}
foreach partition [dict keys $partition_spefs] {
  if {![dict exists $linked $partition]} {
    refuse "$::env(TOP) holds no instance of $partition"
  }
}
set instances [dict create {*}[lsort -dictionary -stride 2 $instances]]
dict for {instance spef} $instances {
  read_spef -path $instance $spef
}
read_spef $::env(TOP_SPEF)
figure instances [join [dict keys $instances] ,]

# A driver that no file covers is allowed only where its net has no load,
# such as a macro's unread data bit. Plain openroad leaves the nets across a
# partition's ports bare (2,421 on this design), so there the run stops here.

sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} {
    lappend bare $name
  }
}
figure unannotated_loaded_drivers [llength $bare]
if {[llength $bare]} {
  refuse "[llength $bare] loaded nets have no parasitics, first [lrange $bare 0 4]"
}

# CONSTRAINTS

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# SLACK

# Setup and hold across the hierarchy must not be negative at any corner.

set slack_failures {}
foreach {side name} {max setup min hold} {
  set worst [worst_slack_ps $corner $side]
  figure ${name}_wns_ps $worst
  figure ${name}_tns_ps [total_negative_slack_ps $corner $side]
  if {![string is double -strict $worst]} {
    refuse "$name slack at $corner reads '$worst', not a number"
  }
  if {$worst < 0} {
    lappend slack_failures "$name slack across the hierarchy $worst ps at $corner"
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# CLOCK ARRIVAL
# Each register and macro clock pin gets the mean of its early and late
# arrival, so the derates drop out. Clock gates are no sinks and are left out.

set arrivals {}
set unclocked {}
set sinks [concat [all_registers -clock_pins] [macro_clock_pins]]
foreach pin $sinks {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  sta::with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set matches [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  set name [get_full_name $pin]
  if {![llength $matches]} {
    lappend unclocked $name
    continue
  }
  foreach {all clock early late} $matches {
    dict set arrivals $clock $name [expr {($early + $late) / 2}]
  }
}
figure unclocked_sinks [llength $unclocked]
if {[llength $unclocked]} {
  refuse "[llength $unclocked] clock pins see no rising clock edge, first [lrange $unclocked 0 4]"
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [format %.1f [expr {$high - $low}]] [format "%.1f %.1f %.1f" $low $mean $high]]
}

set judged [expr {$corner in $::env(SKEW_CORNERS)}]
set failures $slack_failures
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  if {![dict exists $arrivals $clock]} {
    refuse "clock $clock reaches no register"
  }
  set pins [dict get $arrivals $clock]
  lassign [spread [dict values $pins]] skew latency
  figure sinks_$clock [dict size $pins]
  figure latency_${clock}_ps $latency
  figure skew_${clock}_ps $skew
  if {$judged && $skew > $::env(SKEW_LIMIT_PS)} {
    lappend failures "$clock skew across the hierarchy $skew ps over $::env(SKEW_LIMIT_PS) ps"
  }
  foreach instance [dict keys $instances] {
    set inside [dict filter $pins script {pin time} {expr {[string first $instance/ $pin] == 0}}]
    if {![dict size $inside]} {
      refuse "clock $clock reaches no register in $instance"
    }
    lassign [spread [dict values $inside]] skew latency
    figure latency_${clock}_${instance}_ps $latency
    figure skew_${clock}_${instance}_ps $skew
    if {$judged && $skew > $::env(PARTITION_SKEW_LIMIT_PS)} {
      lappend failures "$clock skew inside $instance $skew ps over $::env(PARTITION_SKEW_LIMIT_PS) ps"
    }
  }
}

# CLOCK SKEW REPORT

foreach side {setup hold} {
  sta::with_output_to_variable text [list report_clock_skew -$side -scenes $corner -digits 2]
  puts $text
  set reported 0
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^\s*([-0-9.]+) (setup|hold) skew} $line -> skew]} {
      figure report_clock_skew_${side}_${clock}_ps $skew
      incr reported
    }
  }
  if {!$reported} {
    refuse "report_clock_skew -$side gave no skew"
  }
}

# VERDICT

if {!$judged} {
  puts "skew limits bind at $::env(SKEW_CORNERS) only"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  refuse "[llength $failures] limits missed"
}
puts "FLAT TIMING PASS"
