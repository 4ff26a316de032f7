# HAND-OFF CONSTRAINTS
# The project's SDC sources the sign-off command's helper (/opt/signoff/sdc.tcl)
# and counts every port budget from the register that the helper's
# at_mean_arrival finds nearest the mean clock arrival. The hand-off SDC must
# stand alone, so this script writes each level's SDC of a mode with those
# references written out as sign-off resolves them, and reads such a file
# back without the helper.
#
# Sign-off times the final layout in OpenROAD, one session for each mode and
# corner with that corner's Liberty alone, on parasitics that OpenROAD
# extracts with the kit's via resistances, clocks propagated (it sets
# ::clock_tree_built before the SDC). Each of those choices moves the mean by
# a few picoseconds and so the register nearest it: the router's timer, the
# flow's own extraction, or the kit's clock-gate Liberty unmended each picked
# other registers on the bank. So the sessions here load the layout as sign-off
# does, in the same timer, and a corner at a time; the registers differ from
# corner to corner, and so each corner has a file of its own.
#
# Run by tools/handoff.mk, one step a session (HANDOFF_STEP), in the level's
# work folder WORK:
#   layout  the final DEF with the kit's LEFs (and the partitions' at the
#           top) into WORK/layout.odb, and its extraction WORK/layout.spef
#   write   mode MODE's SDC (relative to the project's root ROOT, read from
#           there with the helper) timed at CORNER (ss, ff or tt); writes OUT
#           resolved, and SLACKS, each port's worst setup and hold slack under
#           the original constraints
#   check   OUT read alone at CORNER in a session that refuses source; fails
#           on a warning or error from reading it, on any word of the helper
#           left in it, and on a port whose slack differs from SLACKS by more
#           than TOLERANCE_PS
# Other variables: LEVEL, DEF (layout), ABSTRACTS (the top's partition views,
# as PATH/rob_PART for PATH/rob_PART.lef and .CORNER.lib), LABEL (the
# layout's name for the header).

set kit $::env(FLOW_HOME)/platforms/asap7
set step $::env(HANDOFF_STEP)
set level $::env(LEVEL)
set design rob_$level
set work [file normalize $::env(WORK)]
set abstracts [expr {[info exists ::env(ABSTRACTS)] ? $::env(ABSTRACTS) : {}}]
set helper /opt/signoff/sdc.tcl

proc refuse {message} {
  puts "HANDOFF SDC FAIL: $message"
  exit 1
}

# LAYOUT AND PARASITICS
# Sign-off takes via resistances from the kit (its setRC.tcl, in kilohms),
# since the technology LEF gives none, and extracts in one process corner.

proc kit_via_ohms {} {
  set ohms {}
  set in [open $::kit/setRC.tcl]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      dict set ohms $via [expr {$kilohms * 1000.0}]
    }
  }
  close $in
  return $ohms
}

if {$step eq "layout"} {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL SRAM} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $kit/lef/fakeregfile_128x64.lef
  foreach abstract $abstracts {
    read_lef $abstract.lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  if {[$block getName] ne $design} {
    refuse "$::env(DEF) holds [$block getName], not $design"
  }
  # Sign-off renames escaped slashes, so its names would not be the netlist's.
  foreach one [concat [$block getInsts] [$block getNets]] {
    if {[string first "\\/" [$one getName]] >= 0} {
      refuse "[$one getName]: an escaped slash, which sign-off renames"
    }
  }
  write_db $work/layout.odb
  dict for {via ohms} [kit_via_ohms] {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $work/layout.spef.new
  file rename -force $work/layout.spef.new $work/layout.spef
  puts "HANDOFF SDC LAYOUT $work/layout.odb $work/layout.spef"
  exit 0
}

# ONE CORNER

set corner $::env(CORNER)
set CORNER [string toupper $corner]

# Sign-off mends the kit's clock gates: where a gate is held open, the
# condition on its falling-only arc would disable the default arc, and the
# registers behind it would get no rising edge. In shift mode that left the
# bank's gated registers out of the mean. The same edit, on a copy.
proc timer_view {lib} {
  if {[file extension $lib] ne ".lib"} {
    return $lib
  }
  set in [open $lib]
  set text [read $in]
  close $in
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  if {![regsub -all $pattern $text {\1} text]} {
    return $lib
  }
  set folder $::work/liberty/$::corner
  file mkdir $folder
  set copy $folder/[file tail $lib]
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_parasitics {} {
  set in [open $::work/layout.spef]
  set divider /
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S+)} $line -> divider]} {
      break
    }
  }
  close $in
  sta::set_path_divider $divider
  read_spef $::work/layout.spef
  sta::set_path_divider /
}

set libs {}
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libs $kit/lib/NLDM/asap7sc7p5t_${part}_${vt}_${CORNER}_nldm_$date
  }
}
lappend libs $kit/lib/NLDM/fakeregfile_128x64.lib
foreach abstract $abstracts {
  lappend libs $abstract.$corner.lib
}
suppress_message STA 1212
foreach lib $libs {
  read_liberty [timer_view $lib]
}
read_db $work/layout.odb
read_parasitics

# Sign-off's session drops a clock latency set on a pin, and a load on a
# supply port, which crashes the timer; so do these sessions.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }
  } $command]
}

# After the SDC: the analysis that sign-off sets, and the parasitics read
# again, since a net's reduced model stays from the first arrival asked.
proc after_constraints {again} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  if {$again} {
    read_parasitics
  }
}

# Each signal port's worst setup and hold slack, in ps, as {name setup hold}.
proc port_slacks {} {
  set rows {}
  foreach port [lsort -dictionary [lmap one [concat [all_inputs] [all_outputs]] {get_full_name $one}]] {
    set object [get_ports $port]
    set row [list $port]
    foreach side {slack_max slack_min} {
      set slack [get_property $object $side]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.4f $slack] : "none"}]
    }
    lappend rows $row
  }
  return $rows
}

# WRITE
# The project's SDC is read as sign-off reads it, and each call of
# at_mean_arrival is noted. The file is then written again line by line: the
# helper's source line gives way to set_propagated_clock, each variable set
# from at_mean_arrival to a comment, and each {*}$variable to the words that
# the call returned, the register clock pin by its full name. Anything else
# of the helper's left in the text stops the script.

set helper_words {source at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built sdc.tcl}

namespace eval ::handoff {
  variable resolved {}
  variable means {}
}

proc ::handoff::noted {command code result op} {
  set clock [lindex $command 1]
  if {$code != 0} {
    return
  }
  if {[llength $result] != 4 || [lindex $result 0] ne "-clock" || [lindex $result 2] ne "-reference_pin"} {
    refuse "at_mean_arrival $clock returned '$result', not -clock CLOCK -reference_pin PIN: no clock tree?"
  }
  set words [lreplace $result 3 3 [sta::get_full_name [lindex $result 3]]]
  if {[dict exists $::handoff::resolved $clock] && [dict get $::handoff::resolved $clock] ne $words} {
    refuse "at_mean_arrival $clock returned '$words' and before '[dict get $::handoff::resolved $clock]'"
  }
  dict set ::handoff::resolved $clock $words
}

# The helper's own measure of each clock gives its mean, for the header.
proc ::handoff::measured {command code result op} {
  if {$code == 0 && [llength $result] == 3 && [dict size [lindex $result 2]] == 1} {
    dict set ::handoff::means [lindex $result 0] [sta::time_sta_ui [lindex [lindex $result 2] 1]]
  }
}

proc ::handoff::sourced {command code result op} {
  foreach {command handler} {::at_mean_arrival ::handoff::noted ::clock_arrival::measure ::handoff::measured} {
    if {[info commands $command] ne "" && ![llength [trace info execution $command]]} {
      trace add execution $command leave $handler
    }
  }
}

proc sdc_line_words {words} {
  lassign $words - clock - pin
  return "-clock $clock -reference_pin \[get_pins {$pin}\]"
}

proc resolve_text {text label} {
  set lines {}
  set number 0
  set budgets {}
  foreach line [split [string trimright $text \n] \n] {
    incr number
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file] && [file tail $file] eq "sdc.tcl"} {
      lappend lines "# The clock trees are built: clocks are propagated, and the port budgets count from"
      lappend lines "# the register nearest the mean clock arrival, which sign-off resolved at $::CORNER as below."
      lappend lines "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> variable clock]} {
      if {![dict exists $::handoff::resolved $clock]} {
        refuse "$label:$number: at_mean_arrival $clock was not called while the SDC was read"
      }
      set words [dict get $::handoff::resolved $clock]
      dict set budgets $variable $words
      lappend lines "# $variable: [lrange $words 0 1] counted from [lindex $words 3]"
      continue
    }
    dict for {variable words} $budgets {
      set line [string map [list "{*}\$$variable" [sdc_line_words $words] "{*}\${$variable}" [sdc_line_words $words]] $line]
    }
    lappend lines $line
  }
  set resolved [join $lines \n]
  set number 0
  foreach line [split $resolved \n] {
    incr number
    set code [regsub {#.*} $line {}]
    foreach word $::helper_words {
      if {[regexp "(^|\[^-\\w\])[string map {. \\.} $word]\\M" $code]} {
        refuse "$label: resolved line $number still holds '$word': $line"
      }
    }
    dict for {variable -} $budgets {
      if {[regexp [format {\$\{?%s\M} $variable] $code]} {
        refuse "$label: resolved line $number still reads \$$variable: $line"
      }
    }
  }
  return $resolved
}

if {$step eq "write"} {
  set label $::env(SDC)
  source $helper
  set ::clock_tree_built 1
  trace add execution source leave ::handoff::sourced
  set here [pwd]
  cd $::env(ROOT)
  set in [open $::env(SDC)]
  set original [read $in]
  close $in
  uplevel #0 [list source $::env(SDC)]
  cd $here
  trace remove execution source leave ::handoff::sourced
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  after_constraints 1

  set mode $::env(MODE)
  set out [open $::env(OUT).new w]
  puts $out "# $design, $mode mode, corner $CORNER: $label resolved for the hand-off."
  puts $out "# Generated by flow/handoff_sdc.tcl (make handoff) on $::env(LABEL); do not edit."
  puts $out "# It stands alone: the port references that the project's SDC takes from the sign-off helper's"
  puts $out "# at_mean_arrival are written out as sign-off resolves them on this layout at $CORNER (OpenROAD, its"
  puts $out "# extraction, clocks propagated). At $CORNER, for each clock, the mean arrival at this level's"
  puts $out "# registers and the register clock pin nearest it:"
  dict for {clock words} $::handoff::resolved {
    set mean [expr {[dict exists $::handoff::means $clock] ? [format "%.1f ps" [dict get $::handoff::means $clock]] : "?"}]
    puts $out "#   $clock: $mean, [lindex $words 3]"
  }
  puts $out "# Sign-off resolves each corner apart, and the registers differ: $design.$mode.ss.sdc, .tt.sdc"
  puts $out "# and .ff.sdc hold each corner's references; $design.$mode.sdc is the SS file."
  puts $out ""
  puts $out [resolve_text $original $label]
  close $out
  file rename -force $::env(OUT).new $::env(OUT)

  set out [open $::env(SLACKS).new w]
  puts $out "# port setup_ps hold_ps: $label with the helper, $CORNER, $::env(LABEL)"
  foreach row [port_slacks] {
    puts $out [join $row " "]
  }
  close $out
  file rename -force $::env(SLACKS).new $::env(SLACKS)
  dict for {clock words} $::handoff::resolved {
    puts "HANDOFF SDC REFERENCE $design $mode $CORNER $clock [lindex $words 3]"
  }
  puts "HANDOFF SDC WRITTEN $::env(OUT)"
  exit 0
}

# The references that sign-off's run in folder RUN took in MODE at CORNER, as
# {clock pin}, and a note; none where the run is missing, or read another
# layout or constraints than the project's files now.
proc signoff_references {run root mode corner} {
  if {![file exists $run/report.json]} {
    return [list {} "no sign-off run in $run to compare with"]
  }
  package require json
  set in [open $run/report.json]
  set report [json::json2dict [read $in]]
  close $in
  if {![dict exists $report inputs]} {
    return [list {} "$run/report.json lists no inputs"]
  }
  set layouts 0
  dict for {path digest} [dict get $report inputs] {
    if {[file extension $path] ni {.def .sdc}} {
      continue
    }
    incr layouts [expr {[file extension $path] eq ".def"}]
    if {![file exists $root/$path] || [lindex [exec sha256sum $root/$path] 0] ne $digest} {
      return [list {} "sign-off's run in $run read another $path; references not compared"]
    }
  }
  if {!$layouts} {
    return [list {} "$run/report.json lists no layout"]
  }
  set facts $run/timing/$mode/$corner/sta.tsv
  if {![file exists $facts]} {
    return [list {} "sign-off's run in $run has no timing of $mode at $corner"]
  }
  set taken {}
  set in [open $facts]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "nearest"} {
      set at [string first , [lindex $fields 1]]
      dict set taken [string range [lindex $fields 1] 0 $at-1] [string range [lindex $fields 1] $at+1 end]
    }
  }
  close $in
  return [list $taken "references compared with those of sign-off's run in $run ([dict size $taken] clocks)"]
}

# CHECK
# A session with no helper: source is refused, as are the helper's commands
# should anything define them. Every message of the read counts against the
# file, and so does any word of the helper in its text.

if {$step eq "check"} {
  set file $::env(OUT)
  set tolerance $::env(TOLERANCE_PS)
  set faults {}
  set text_faults {}
  set in [open $file]
  set text [read $in]
  close $in
  set number 0
  foreach line [split $text \n] {
    incr number
    set code [regsub {#.*} $line {}]
    foreach word $helper_words {
      if {[regexp "(^|\[^-\\w\])[string map {. \\.} $word]\\M" $code]} {
        lappend text_faults "line $number holds '$word': [string trim $line]"
      }
    }
    if {[regexp {\{\*\}} $code]} {
      lappend text_faults "line $number expands a list: [string trim $line]"
    }
  }
  # Sign-off's run is looked up first: its report is read with a package,
  # which loads by source.
  set taken {}
  set note ""
  if {[info exists ::env(SIGNOFF_RUN)] && $::env(SIGNOFF_RUN) ne ""} {
    lassign [signoff_references $::env(SIGNOFF_RUN) $::env(ROOT) $::env(MODE) $CORNER] taken note
  }
  rename ::source ::handoff_real_source
  proc ::source {args} {
    error "source [lindex $args end]: a hand-off SDC must stand alone"
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
      lappend faults "the session knows $command before the read"
    }
  }

  utl::redirectStringBegin
  set failed [catch {read_sdc $file} message]
  set said [utl::redirectStringEnd]
  foreach line [split $said \n] {
    if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line]} {
      lappend faults "read: [string trim $line]"
    }
  }
  if {$failed} {
    lappend faults "read stopped: $message"
  }

  # No arrival was asked before the end of this read, so the parasitics
  # need no second read.
  if {!$failed} {
    after_constraints 0
    set expected {}
    set in [open $::env(SLACKS)]
    while {[gets $in line] >= 0} {
      if {[string match #* $line]} {
        continue
      }
      dict set expected [lindex $line 0] [lrange $line 1 2]
    }
    close $in
    set compared 0
    set worst 0.0
    set rows [port_slacks]
    foreach row $rows {
      lassign $row port setup hold
      if {![dict exists $expected $port]} {
        lappend faults "$port: not in $::env(SLACKS)"
        continue
      }
      foreach side {setup hold} now [list $setup $hold] was [dict get $expected $port] {
        if {$now eq "none" || $was eq "none"} {
          if {$now ne $was} {
            lappend faults "$port $side slack $now ps, with the helper $was ps"
          }
          continue
        }
        set gap [expr {abs($now - $was)}]
        set worst [expr {max($worst, $gap)}]
        if {$gap > $tolerance} {
          lappend faults "$port $side slack $now ps, with the helper $was ps"
        }
        incr compared
      }
    }
    if {[dict size $expected] != [llength $rows]} {
      lappend faults "[dict size $expected] ports with the helper, [llength $rows] here"
    }
  }

  # Where sign-off's own run on these very inputs is at hand (its report
  # lists their digests), its sessions name the registers they took.
  if {$note ne ""} {
    set written {}
    foreach {- clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
      dict set written $clock $pin 1
    }
    dict for {clock pin} $taken {
      if {![dict exists $written $clock]} {
        lappend faults "sign-off took $pin for $clock, which the file does not name"
      } elseif {[dict keys [dict get $written $clock]] ne [list $pin]} {
        lappend faults "sign-off took $pin for $clock, the file [join [dict keys [dict get $written $clock]] {, }]"
      }
    }
  }

  set name [file tail $file]
  set faults [concat $faults $text_faults]
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "FAIL $name: $fault"
    }
    if {[llength $faults] > 20} {
      puts "FAIL $name: and [expr {[llength $faults] - 20}] more"
    }
    puts "HANDOFF SDC FAIL: $name, [llength $faults] faults"
    exit 1
  }
  if {$note ne ""} {
    puts "HANDOFF SDC NOTE: $name: $note"
  }
  puts [format "HANDOFF SDC PASS: %s reads alone at %s; %d port slacks within %s ps of the helper's (largest gap %.4f ps)" \
    $name $CORNER $compared $tolerance $worst]
  exit 0
}

refuse "HANDOFF_STEP is $step, not layout, write or check"
