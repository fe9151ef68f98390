# Analysis: the top's port-register groups after the tree stage, one line a
# port clock buffer: its registers' count, their mean, earliest and latest
# clock arrival at SS, the arrival at the buffer's input and output, and the
# span of its registers (run r84). Reads build/tabor_pba/cts.odb with
# placement parasitics and clock wires on M5, as the tree stage times it.
# Run from the repository root:
#   LEVEL=tabor_pba BUILD_DIR=build/tabor_pba PARTITION_DIR=build/pba_partition PARTITION_VIEWS=final \
#     openroad -exit -no_init -threads 4 runs/r84_port_groups.tcl
source flow/tabor_pba_backend.tcl
source flow/corners.tcl
read_corner_views $block_lefs $block_libs $block_fast_libs
read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints func
source $rc_script
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}
set all 0.0
set n 0
foreach pin [all_registers -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a ne ""} {
    set all [expr {$all + $a}]
    incr n
  }
}
set mean [expr {$all / $n}]
puts [format "probe: %d register clock pins, mean arrival %.1f ps" $n $mean]
foreach inst [$block getInsts] {
  if {![string match port_clkbuf_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set ynet [[$inst findITerm Y] getNet]
  set anet [[$inst findITerm A] getNet]
  set arrivals {}
  set xs {}
  set ys {}
  set regs {}
  foreach term [$ynet getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set r [$term getInst]
    lappend arrivals [arrival [$r getName]/[[$term getMTerm] getName]]
    lassign [$r getLocation] x y
    lappend xs [expr {$x / 1000.0}]
    lappend ys [expr {$y / 1000.0}]
    lappend regs [$r getName]
  }
  set sum 0.0
  foreach a $arrivals {
    set sum [expr {$sum + $a}]
  }
  set sorted [lsort -real $arrivals]
  lassign [$inst getLocation] bx by
  puts [format "probe: %s on %s: %d registers, mean %+.1f (%+.1f to %+.1f) ps of the mean, A %.1f Y %.1f ps, at %.1f %.1f, registers x %.1f..%.1f y %.1f..%.1f, first %s" \
    $name [$anet getName] [llength $arrivals] [expr {$sum / [llength $arrivals] - $mean}] \
    [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}] \
    [arrival $name/A] [arrival $name/Y] [expr {$bx / 1000.0}] [expr {$by / 1000.0}] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [lindex $regs 0]]
}
