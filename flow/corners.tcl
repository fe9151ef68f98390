# Slow and fast corners for the stages from the clock tree on

# Read every physical view, and the Liberty of both corners. The SRAM views
# are typical only, so both corners take them, and each level's SDC derates
# their cells by 10%.
proc read_corner_views {{extra_lefs {}} {slow_extra_libs {}} {fast_extra_libs {}}} {
  global tech_lef cell_lefs sram_lefs slow_libs sram_libs flavors
  suppress_message STA 1212
  # The fast views carry a few arcs that the slow ones lack, and both corners
  # read the same SRAM views
  suppress_message STA 1111
  suppress_message STA 1140
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $extra_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach lib [concat $slow_libs $sram_libs $slow_extra_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [corner_libs FF $flavors] $sram_libs $fast_extra_libs] {
    read_liberty -corner ff $lib
  }
}

# Report setup and hold paths of both corners into one file
proc report_corner_timing {file} {
  close [open $file w]
  foreach corner {ss ff} {
    foreach side {max min} {
      report_checks -scenes $corner -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -digits 1 >> $file
    }
  }
}

# Print the worst slack and total negative slack of each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s: corner %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
  }
}

# Print the number of pins over the slew and capacitance limits, over all
# corners, so that a repair that left a net behind shows in the log. The
# fanout count is left out: no fanout limit binds here, and before the first
# repair in a session it crashed OpenROAD (CheckFanouts, signal 11).
proc report_design_rule_counts {stage} {
  puts [format "%s: %d slew and %d capacitance violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Repair hold within the level's buffer budget. A repair that runs out of
# buffers leaves the rest to the reports rather than stopping the stage.
proc repair_hold_within_budget {stage} {
  global hold_margin hold_buffer_percent
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "$stage: hold repair stopped: $message"
  }
}

# Leave the scan enable free, so that shift paths get hold repair at the
# core clock, while sign-off holds the enable in each mode. A level may also
# take its scan inputs out of the flow's setup timing: with the enable free
# the flow times them at the core clock, but in func mode the enable is held
# at 0 and the paths from the scan inputs end at scan data pins that no
# register selects, and shift mode times them at the shift clock (run r16).
# This is the flow's timing only; sign-off reads the modes' own SDC.
proc free_scan_ports {} {
  global scan_free_ports scan_setup_free_inputs
  foreach port $scan_free_ports {
    unset_case_analysis [get_ports $port]
  }
  if {[info exists scan_setup_free_inputs]} {
    set_false_path -setup -from [get_ports $scan_setup_free_inputs]
  }
}

# A port that meets logic directly gets a buffer next to it. The flow
# buffers no ports itself, and repair buffers only the nets that need it, so
# a few ports reach the routed design unbuffered (run r42: 17 outputs, the
# scan outputs among them, which the partitions drive). The ports can be
# limited to those that match the patterns.
proc buffer_ports {cell prefix {patterns *}} {
  global block
  set added 0
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [$block getBTerms] {
    set direction [$port getIoType]
    if {$direction ni {INPUT OUTPUT} || [$port getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    # Clock ports stay as they are: the tree begins there
    if {[$port getName] in $clock_ports} {
      continue
    }
    set named 0
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set named 1
      }
    }
    if {!$named} {
      continue
    }
    set bare 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {$direction eq "INPUT" && ![$master isBlock] && ![string match "BUF*" [$master getName]]} {
        set bare 1
      }
      if {$direction eq "OUTPUT" && [$term isOutputSignal] && ![string match "BUF*" [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set box [$port getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
        -buffer_name "${prefix}_port_[incr added]"
      puts "$prefix: [string tolower $direction] port [$port getName] buffered"
    }
  }
  return $added
}

# Mend the hold misses that repair leaves (RSZ-0064). Repair stops adding
# buffers where one more would raise the driver's slew, so chains of small
# buffers end short of the delay that a skewed capture clock asks for. Each
# endpoint still under the margin gets one delay cell in front of its data
# pin each round, the larger one where the miss is over 20 ps, as long as its
# own setup slack keeps three times the miss. The level names the two cells
# and the most rounds. Returns the cells added.
proc mend_hold {stage parasitics} {
  global hold_margin hold_mend_cells hold_mend_rounds
  lassign $hold_mend_cells small_cell large_cell
  set added 0
  for {set round 1} {$round <= $hold_mend_rounds} {incr round} {
    estimate_parasitics $parasitics
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $hold_margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend ends [get_full_name $pin] [get_property $path slack]
    }
    set inserted 0
    set kept 0
    foreach {name hold} $ends {
      set pin [get_pins $name]
      set miss [expr {$hold_margin - $hold}]
      if {[get_property $pin slack_max] < 3 * $miss} {
        incr kept
        continue
      }
      set cell [expr {$miss > 20 ? $large_cell : $small_cell}]
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $inst_name]
      }
      set location [$inst getLocation]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name "mend_hold_$added" \
        -net_name "mend_hold_net_$added" -location [list [ord::dbu_to_microns [lindex $location 0]] \
        [ord::dbu_to_microns [lindex $location 1]]]
      incr added
      incr inserted
    }
    puts "$stage: hold mending round $round, [expr {[llength $ends] / 2}] endpoints under the margin, $inserted delay cells, $kept left for their setup slack"
    if {$inserted == 0} {
      break
    }
  }
  return $added
}
