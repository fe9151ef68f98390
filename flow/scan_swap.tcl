# Scan flop swap
# Settings: ::scan_enable_port (default scan_enable) and ::scan_tie_cell (default TIELOx1_ASAP7_75t_L).
# Source after the floorplan, or run alone: SCAN_DB=in.odb SCAN_DB_OUT=out.odb openroad -exit flow/scan_swap.tcl

# Load the database when run alone
set block [ord::get_db_block]
set standalone [expr {$block eq "NULL"}]
if {$standalone} {
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
}
set db [ord::get_db]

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

# Find the scan enable net
set enable_port scan_enable
if {[info exists ::scan_enable_port]} {
  set enable_port $::scan_enable_port
}
set enable_bterm [$block findBTerm $enable_port]
if {$enable_bterm eq "NULL" || [$enable_bterm getNet] eq "NULL"} {
  error "scan_swap: no net on port $enable_port"
}
set enable_net [$enable_bterm getNet]

# Sort the sequential cells
set swaps {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    lappend swaps $inst SDFHx${drive}_ASAP7_75t_$vt
  } elseif {[string match ICG* $master_name] || [string match SDFH* $master_name]} {
    continue
  } elseif {[string match DFFHQx4* $master_name]} {
    lappend problems "[$inst getName]: $master_name drives Q, and SDFH has only QN (keep DFFHQx4 in dont-use)"
  } elseif {[$master isSequential]} {
    lappend problems "[$inst getName]: $master_name has no scan twin"
  }
}
if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 19] {
    puts "scan_swap: $problem"
  }
  error "scan_swap: [llength $problems] sequential cells cannot be swapped"
}
puts "scan_swap: [expr {[llength $swaps] / 2}] flops to swap"

# Tie the scan inputs low until stitching
set tie_cell TIELOx1_ASAP7_75t_L
if {[info exists ::scan_tie_cell]} {
  set tie_cell $::scan_tie_cell
}
set tie_master [$db findMaster $tie_cell]
if {$tie_master eq "NULL"} {
  error "scan_swap: tie cell $tie_cell is not loaded"
}
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  set tie_inst [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie_inst getFirstOutput] connect $tie_net
}
$tie_net setDoNotTouch 0

# Swap each flop, keeping its name, place and nets
set domain_count {}
set master_count {}
set roots_of_net {}
foreach {inst scan_name} $swaps {
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: master $scan_name is not loaded"
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_swap: $inst_name has no clock"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name 0 $module]
  foreach {pin net mod_net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$net ne "NULL"} {
      $iterm connect $net
    }
    if {$mod_net ne "NULL"} {
      $iterm connect $mod_net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  [$scan_inst findITerm SI] connect $tie_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }

  # Count by clock domain
  set clock_name [$clock_net getName]
  if {![dict exists $roots_of_net $clock_name]} {
    dict set roots_of_net $clock_name [join [scan_clock_roots $clock_net] /]
  }
  dict incr domain_count [dict get $roots_of_net $clock_name]
  dict incr master_count $scan_name
}

# The tie net carries one load a flop. Mark it dont_touch so that repair and tie splitting leave it
# alone, because stitching replaces it after global placement.
$tie_net setDoNotTouch 1

# Report the swap
foreach domain [lsort [dict keys $domain_count]] {
  puts [format "scan_swap: clock %-24s %7d flops" $domain [dict get $domain_count $domain]]
}
foreach master [lsort [dict keys $master_count]] {
  puts [format "scan_swap: %-30s %7d" $master [dict get $master_count $master]]
}

# Save the result when run alone
if {$standalone} {
  write_db $::env(SCAN_DB_OUT)
}
