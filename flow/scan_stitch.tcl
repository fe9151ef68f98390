# Scan chain stitching
# Settings: ::scan_partition_lengths (segments 0 to 3), ::scan_report (file), ::scan_sync_patterns, ::scan_band_width (um).
# Source after global placement, or run alone: SCAN_DB=in.odb SCAN_DB_OUT=out.odb openroad -exit flow/scan_stitch.tcl

# Load the database when run alone
set block [ord::get_db_block]
set standalone [expr {$block eq "NULL"}]
if {$standalone} {
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
}

# Trace a clock net to the ports behind its buffers, clock gates and clock muxes
proc scan_clock_roots {net} {
  set roots {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend roots [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    # The clock_mux wrapper is an AO22 with the clocks on A1 and B1.
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[string match AO22* $master]} {
      set inputs [list [$inst findITerm A1] [$inst findITerm B1]]
    } elseif {[llength $inputs] != 1} {
      lappend roots [$inst getName]
      continue
    }
    foreach iterm $inputs {
      if {[$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return [lsort -unique $roots]
}

# List the clock domains of the flops in a net's fan-in cone
proc scan_cone_domains {net} {
  upvar #0 scan_domains_of_net known
  set name [$net getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set known($name) {}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return {}
  }
  if {[$master isSequential]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set known($name) [list [join [scan_clock_roots $clock_net] /]]
    return $known($name)
  }
  set domains {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend domains {*}[scan_cone_domains [$iterm getNet]]
    }
  }
  set known($name) [lsort -unique $domains]
  return $known($name)
}

# Remove buffers and tie cells left without loads
proc scan_prune {block net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Move a pin onto a net, keeping the net that it leaves for pruning
proc scan_reconnect {pin net} {
  upvar #0 scan_left_nets left
  set old [$pin getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    # The swap leaves the tie net dont_touch, which blocks disconnecting.
    $old setDoNotTouch 0
    $pin disconnect
    set left([$old getName]) 1
  }
  $pin connect $net
}

# Count the segments from the scan ports
set segment_count 0
while {[$block findBTerm "scan_in\[$segment_count\]"] ne "NULL"} {
  incr segment_count
}
if {$segment_count == 0} {
  error "scan_stitch: no scan_in ports"
}

# Find the partitions in chain order
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set partition_segments 0
set partition_lengths {}
if {[llength $partitions] > 0} {
  set partition_segments [expr {$segment_count / [llength $partitions]}]
  if {$partition_segments * [llength $partitions] != $segment_count} {
    error "scan_stitch: $segment_count chains do not divide among [llength $partitions] partitions"
  }
  set partition_lengths [lrepeat $partition_segments 0]
  if {[info exists ::scan_partition_lengths]} {
    set partition_lengths $::scan_partition_lengths
  } else {
    puts "scan_stitch: partition segment lengths not given, so the report shows this level only"
  }
}

# Collect the scan flops at their placed centers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops, $segment_count segments, [llength $partitions] partitions"

# Mark synchronizer first stages and other flops that sample another clock domain
set sync_patterns {*.stage1*}
if {[info exists ::scan_sync_patterns]} {
  set sync_patterns $::scan_sync_patterns
}
array unset ::scan_domains_of_net
set no_end {}
foreach flop $flops {
  set inst [lindex $flop 0]
  set name [$inst getName]
  foreach pattern $sync_patterns {
    if {[string match $pattern $name]} {
      dict set no_end $name 1
    }
  }
  set own [join [scan_clock_roots [[$inst findITerm CLK] getNet]] /]
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    foreach domain [scan_cone_domains $data_net] {
      if {$domain ne $own} {
        dict set no_end $name 1
      }
    }
  }
}
puts "scan_stitch: [dict size $no_end] synchronizer first stages kept off segment ends"

# Walk the core in bands that step along its long side, turning at the end of each band
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set free_area [expr {double($core_width) * $core_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - double([$box getDX]) * [$box getDY]}]
  }
}

# A band about sqrt(3 A / n) wide, for n flops over a free area A, balances the links that zigzag
# within a band against the turns at its ends.
set dbu [$block getDbUnitsPerMicron]
set band [expr {sqrt(3.0 * $free_area / max($flop_count, 1))}]
if {[info exists ::scan_band_width]} {
  set band [expr {$::scan_band_width * $dbu}]
}
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  if {$core_width >= $core_height} {
    set index [expr {int(($x - [$core xMin]) / $band)}]
    set along [expr {$y - [$core yMin]}]
  } else {
    set index [expr {int(([$core yMax] - $y) / $band)}]
    set along [expr {$x - [$core xMin]}]
  }
  if {$index % 2 == 1} {
    set along [expr {-$along}]
  }
  lappend keyed [list $index $along $inst]
}
set walk {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend walk [lindex $item 2]
}

# Size the segments
# At the top the longer segments go to the chains whose partition segment is shorter, which keeps
# every chain within one flop of the others.
set base [expr {$flop_count / $segment_count}]
set extra [expr {$flop_count % $segment_count}]
set lengths [lrepeat $segment_count $base]
set order {}
for {set chain 0} {$chain < $segment_count} {incr chain} {
  set partition_length 0
  if {$partition_segments > 0} {
    set partition_length [lindex $partition_lengths [expr {$chain % $partition_segments}]]
  }
  lappend order [list $chain $partition_length]
}
foreach item [lrange [lsort -integer -index 1 $order] 0 [expr {$extra - 1}]] {
  lset lengths [lindex $item 0] [expr {$base + 1}]
}

# Cut the walk into segments, moving a synchronizer first stage away from each segment end
set segments {}
set walk_position 0
foreach length $lengths {
  set segment [lrange $walk $walk_position [expr {$walk_position + $length - 1}]]
  incr walk_position $length
  set last [expr {[llength $segment] - 1}]
  set candidate $last
  while {$candidate >= 0 && [dict exists $no_end [[lindex $segment $candidate] getName]]} {
    incr candidate -1
  }
  if {$candidate < 0 && $last >= 0} {
    error "scan_stitch: segment [llength $segments] holds only synchronizer first stages"
  }
  if {$candidate != $last} {
    set moved [lindex $segment $candidate]
    set segment [concat [lreplace $segment $candidate $candidate] [list $moved]]
  }
  lappend segments $segment
}

# Connect each chain
array unset ::scan_left_nets
set chain 0
foreach segment $segments {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set stage 0
  foreach inst $segment {
    scan_reconnect [$inst findITerm SI] $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_stage$stage"]
      $output connect $net
    }
    incr stage
  }

  # Hand over to the partition, or leave through this level's scan_out
  if {$partition_segments > 0} {
    set partition [$block findInst [lindex $partitions [expr {$chain / $partition_segments}]]]
    set local [expr {$chain % $partition_segments}]
    set input [$partition findITerm "scan_in\[$local\]"]
    set output [$partition findITerm "scan_out\[$local\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
      error "scan_stitch: [$partition getName] has no scan_in\[$local\] or scan_out\[$local\]"
    }
    scan_reconnect $input $net
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_return"]
      $output connect $net
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne $net} {
    if {$old ne "NULL"} {
      $port disconnect
      set ::scan_left_nets([$old getName]) 1
    }
    $port connect $net
  }
  incr chain
}

# Remove the tie cells that held the scan inputs
foreach name [array names ::scan_left_nets] {
  scan_prune $block [$block findNet $name]
}

# Report each chain with its inversion parity
set report_lines {}
lappend report_lines [format "%-6s %8s %10s %8s  %s" chain own partition total parity]
set totals {}
for {set chain 0} {$chain < $segment_count} {incr chain} {
  set own [llength [lindex $segments $chain]]
  set partition_length -
  set total $own
  if {$partition_segments > 0 && [info exists ::scan_partition_lengths]} {
    set partition_length [lindex $partition_lengths [expr {$chain % $partition_segments}]]
    incr total $partition_length
  }
  lappend totals $total
  set parity [expr {$total % 2 ? "inverting" : "true"}]
  lappend report_lines [format "%-6d %8d %10s %8d  %s" $chain $own $partition_length $total $parity]
}
foreach line $report_lines {
  puts "scan_stitch: $line"
}
if {[info exists ::scan_report]} {
  set report_file [open $::scan_report w]
  puts $report_file [join $report_lines \n]
  close $report_file
}

# Check the balance
set shortest [tcl::mathfunc::min {*}$totals]
set longest [tcl::mathfunc::max {*}$totals]
if {$longest > 1.05 * $shortest} {
  error "scan_stitch: chains run from $shortest to $longest flops, more than 5% apart"
}

# Save the result when run alone
if {$standalone} {
  write_db $::env(SCAN_DB_OUT)
}
