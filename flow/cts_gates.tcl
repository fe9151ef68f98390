# Clock buffers for the moved clock gates (flow/cts.tcl sources this at a
# level that names a gate clock buffer). Its procedures use the tree
# stage's globals: the block, the free registers' mean arrival and the
# candidate nets.
#
# The gates that the tree stage moves up the tree crowd a few nets: on the
# partition's r62 tree one net took 15 of them and another 9, and the two
# branches below them clocked their registers up to 116.8 ps after the
# registers of the paths they meet (the worst setup path of r62). Each
# net's moved gates therefore get one buffer, so that the tree net sees a
# single input pin, and the buffer is hung where the gates' targets less
# its own delay fall.

source flow/cts_ports.tcl

proc hang_gate_buffers {moved} {
  global block gate_clock_buffer gate_buffer_min_gates gate_buffer_reach_um candidates
  # Group the moved gates by the tree net they were hung on
  set groups [dict create]
  foreach {pin target} $moved {
    dict lappend groups [[$pin getNet] getName] [list $pin $target]
  }
  set entries {}
  set buffered 0
  dict for {net_name members} $groups {
    if {[llength $members] < $gate_buffer_min_gates} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $entries]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_clock_buffer] gate_clkbuf_$index]
    set net [odb::dbNet_create $block gate_clknet_$index]
    $net setSigType CLOCK
    foreach member $members {
      set pin [lindex $member 0]
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [$block findNet $net_name]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend entries [list $buffer $members]
    incr buffered [llength $members]
  }
  puts "cts: [dict size $groups] tree nets with moved gates, $buffered gates behind [llength $entries] gate buffers"
  if {[llength $entries] == 0} {
    return {}
  }
  # Hang each buffer again: the input arrival at which its gates meet their
  # targets on average, each gate's own wire and the buffer counted as now.
  # A buffer may tap a tree net at its driver or at any buffer input on it
  # (flow/cts_ports.tcl), within its own reach.
  estimate_parasitics -placement
  set tree_nets $candidates
  set candidates [port_tap_candidates]
  set buffers {}
  foreach entry $entries {
    lassign $entry buffer members
    set input_arrival [clock_arrival [$buffer getName]/A]
    set sum 0.0
    foreach member $members {
      lassign $member pin target
      set behind [expr {[clock_arrival [[$pin getInst] getName]/CLK] - $input_arrival}]
      set sum [expr {$sum + $target - $behind}]
      set last_behind $behind
    }
    puts [format "cts: %s drives %d gates, %.1f ps from its input to the last gate" [$buffer getName] \
      [llength $members] $last_behind]
    hang_by_arrival [$buffer findITerm A] [expr {$sum / [llength $members]}] $gate_buffer_reach_um
    lappend buffers $buffer
  }
  set candidates $tree_nets
  return $buffers
}

# The gated registers behind the gate buffers, against the free registers'
# mean: each gate's registers' mean arrival less the free mean, smallest
# and largest
proc report_gate_spread {gate_buffers} {
  estimate_parasitics -placement
  set misses {}
  foreach buffer $gate_buffers {
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set gated [[[$term getInst] findITerm GCLK] getNet]
      if {$gated eq "NULL"} {
        continue
      }
      lassign [mean_register_arrival $gated] sum count
      if {$count > 0} {
        lappend misses [expr {$sum / $count}]
      }
    }
  }
  set free [free_register_arrival]
  set misses [lsort -real $misses]
  puts [format "cts: %d buffered gates clock their registers from %+.1f to %+.1f ps of the free registers' mean %.1f ps" \
    [llength $misses] [expr {[lindex $misses 0] - $free}] [expr {[lindex $misses end] - $free}] $free]
}
