# Analysis: the clock-tree taps within 200 um of the top's east port
# registers (755, 180 um) after the tree stage, one line a tap: whether the
# tree stage's port buffers may use it (1 when its net is named clknet*), its
# distance, its net, and the SS arrival at the driving buffer's output or at
# a buffer input on the net (run r84). Reads build/tabor_pba/cts.odb with
# placement parasitics and clock wires on M5. Run from the repository root:
#   LEVEL=tabor_pba BUILD_DIR=build/tabor_pba PARTITION_DIR=build/pba_partition PARTITION_VIEWS=final \
#     openroad -exit -no_init -threads 2 runs/r84_port_taps.tcl | grep '^cand:'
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
proc ungated_leaf {inst} {
  while {1} {
    set net NULL
    foreach term [$inst getITerms] { if {[$term isInputSignal]} { set net [$term getNet]; break } }
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
}
proc arr {p} { return [get_property [get_pins $p] arrival_max_rise] }
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated_leaf $inst]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set ok [string match clknet* [$net getName]]
  lassign [$inst getLocation] x y
  set d [expr {(abs($x-755000)+abs($y-180000))/1000.0}]
  if {$d < 200} { puts [format "cand: %s %.1f um net %s out %.1f %s" $ok $d [$net getName] [arr [$inst getName]/Y] [$inst getName]] }
  foreach term [$net getITerms] {
    set sink [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    set d [expr {(abs($x-755000)+abs($y-180000))/1000.0}]
    if {$d < 200} { puts [format "cand: %s %.1f um net %s sink %.1f %s" $ok $d [$net getName] [arr [$sink getName]/A] [$sink getName]] }
  }
}
