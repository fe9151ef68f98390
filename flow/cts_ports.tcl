# Clock buffers for the port registers (flow/cts.tcl sources this at a
# level that names port register ports). Its procedures use the tree
# stage's globals: the block, the free registers' mean arrival, the
# candidate nets and the leaf nets.

# Registers that meet a port through logic alone, found by walking the
# netlist from each named port to the first registers' data pins
proc port_registers {patterns} {
  global block flop_pattern
  set registers [dict create]
  foreach port [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$port getNet] eq "NULL"} {
      continue
    }
    set input [expr {[$port getIoType] eq "INPUT"}]
    set seen [dict create]
    set nets [list [$port getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {$input} {
        set terms {}
        foreach term [$net getITerms] {
          if {[$term isInputSignal]} {
            lappend terms $term
          }
        }
      } else {
        set terms [expr {[$net getFirstOutput] eq "NULL" ? {} : [list [$net getFirstOutput]]}]
      }
      foreach term $terms {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[string match $flop_pattern [$master getName]]} {
          if {!$input || [[$term getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && (($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal]))} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# The mean clock arrival over every register, gated or not. The SDC's port
# budgets and sign-off's port-register skew count from this mean, which at
# the top lay 37.6 ps after the free registers' mean after the tree stage
# on r64's placement (run r68).
proc all_register_arrival {} {
  global block flop_pattern
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $flop_pattern [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [clock_arrival [$inst getName]/CLK]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# The mean that the port buffers aim at: every register's with a level's
# port_buffer_reference of all, else the free registers'
proc port_reference_arrival {} {
  global port_buffer_reference
  if {[info exists port_buffer_reference] && $port_buffer_reference eq "all"} {
    return [all_register_arrival]
  }
  return [free_register_arrival]
}

# Candidate taps for the port buffers: every input pin of a buffer on an
# ungated tree net, at that pin's place and arrival, besides the net's
# driver. With the drivers alone, the nets early enough for a port group
# lay 200 to 310 um away, and the repair of those wires clocked the port
# registers 16.6 to 126.8 ps after the free ones (run r59).
proc port_tap_candidates {} {
  global block
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![ungated_leaf $inst]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match clknet* [[$output getNet] getName]]} {
      continue
    }
    set net [$output getNet]
    lappend taps [$inst getLocation] $net [clock_arrival [$inst getName]/[[$output getMTerm] getName]]
    foreach term [$net getITerms] {
      set sink [$term getInst]
      if {![$term isInputSignal] || ![string match BUF* [[$sink getMaster] getName]]} {
        continue
      }
      lappend taps [$sink getLocation] $net [clock_arrival [$sink getName]/[[$term getMTerm] getName]]
    }
  }
  return $taps
}

# Give the port registers of each leaf net a clock buffer of their own, hung
# on the tree where the registers' mean arrival less the buffer's subtree
# falls. Sign-off holds every port register within 62.5 ps of their mean,
# and the tree clocked the egress registers up to 180 ps after the ingress
# ones (run r42).
proc hang_port_buffers {} {
  global block port_register_ports port_clock_buffer register_arrival port_buffer_reach_um candidates
  set port_groups [dict create]
  foreach inst [port_registers $port_register_ports] {
    set pin [$inst findITerm CLK]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] &&
        [ungated_leaf [$driver getInst]]} {
      dict lappend port_groups [[$pin getNet] getName] $pin
    }
  }
  set port_buffers {}
  dict for {net_name pins} $port_groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $port_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] port_clkbuf_$index]
    set net [odb::dbNet_create $block port_clknet_$index]
    $net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect [$block findNet $net_name]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
  }
  puts "cts: [dict size $port_groups] port register groups, [llength [join [dict values $port_groups]]] registers"
  if {[llength $port_buffers] > 0} {
    estimate_parasitics -placement
    set tree_nets $candidates
    set candidates [port_tap_candidates]
    set reference [port_reference_arrival]
    foreach buffer $port_buffers {
      lassign [mean_register_arrival [[$buffer findITerm Y] getNet]] group_sum group_count
      set buffer_arrival [clock_arrival [$buffer getName]/A]
      set subtree [expr {$group_sum / $group_count - $buffer_arrival}]
      hang_by_arrival [$buffer findITerm A] [expr {$reference - $subtree}] $port_buffer_reach_um
    }
    set candidates $tree_nets
  }
  return $port_buffers
}

# The port buffers land off their target once the wires to them are
# repaired: the top's port registers spread from 791.9 to 953.0 ps after
# the tree, with its free registers' mean moved from 683.1 to 761.2 ps
# (runs r53 and r55). Measure each buffer's registers on the repaired tree
# against the free registers' mean of that tree, hang the buffer again by
# its miss where that is over the tolerance, take off the wire buffers that
# the move leaves without loads, and repair the wires again, for the
# level's passes in all.
proc remove_unloaded_buffers {} {
  global block
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      # The tree builder's own buffers stay, so that the leaf and candidate
      # lists keep their nets
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [$inst getFirstOutput]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

proc hang_port_buffers_again {port_buffers} {
  global candidates register_arrival port_buffer_reach_um port_buffer_passes port_buffer_tolerance_ps
  for {set pass 2} {$pass <= $port_buffer_passes} {incr pass} {
    estimate_parasitics -placement
    set candidates [port_tap_candidates]
    set register_arrival [port_reference_arrival]
    set misses {}
    set rehung 0
    foreach buffer $port_buffers {
      lassign [mean_register_arrival [[$buffer findITerm Y] getNet]] group_sum group_count
      set miss [expr {$group_sum / $group_count - $register_arrival}]
      lappend misses $miss
      if {abs($miss) > $port_buffer_tolerance_ps} {
        hang_by_arrival [$buffer findITerm A] [expr {[clock_arrival [$buffer getName]/A] - $miss}] $port_buffer_reach_um
        incr rehung
      }
    }
    set misses [lsort -real $misses]
    set removed [remove_unloaded_buffers]
    puts [format "cts: port buffer pass %d, reference mean %.1f ps, groups from %+.1f to %+.1f ps of it, %d hung again, %d unloaded buffers removed" \
      $pass $register_arrival [lindex $misses 0] [lindex $misses end] $rehung $removed]
    estimate_parasitics -placement
    repair_clock_nets
  }
}

# The port registers' spread of arrivals
proc report_port_spread {port_buffers} {
  estimate_parasitics -placement
  set arrivals {}
  foreach buffer $port_buffers {
    foreach term [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend arrivals [clock_arrival [[$term getInst] getName]/CLK]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "cts: %d port registers clocked from %.1f to %.1f ps, free registers' mean %.1f ps, all registers' %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [free_register_arrival] [all_register_arrival]]
}
