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
