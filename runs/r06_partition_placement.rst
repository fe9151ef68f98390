r06: partition placed with one-round mapping, setup repair and scan flops
=========================================================================

Run r06 is the partition from synthesis to detailed placement with the
fixes that followed r04 (runs/r04_partition_placement.rst): the one-round
ABC mapping (ee879c7), repair_timing after repair_design with SLVT swaps
counted against their share, and the SDFH swap by flow/scan_swap.tcl before
placement, so that the core is sized for the scan netlist. Four threads,
848 s for the placement stage.

    scan_swap: clock clk                        16271 flops
    place: global placement after 332 s
    place: setup repair after 625 s
    worst slack max -11.3
    tns max -256.7
    worst slack min -8.0
    place: 134101 cells, 3878 SLVT (2.9%)
    floorplan_check: utilization 53.1%, target 53% within 1.0 point

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Setup repair
     - Scan flops
     - WNS (ps)
     - TNS (ns)
     - SLVT
     - Utilization
   * - r04
     - kit speed script
     - no
     - no
     - -589.4
     - -512.7
     - 0%
     - 56%, core sized for 14% growth without scan
   * - r06
     - one round
     - yes
     - yes
     - -11.3
     - -0.26
     - 2.9%
     - 53.1%

The core is 160.7 x 300.2 um (die 162.4 x 301.3 um), sized for 14% growth
over the 16,118 um² of synthesized cells: a trial without the scan swap
grew by 6% and the swap adds 1,186 um² (SDFHx1 is 1.35 um wide against
1.08 um for DFFHQNx1). The remaining failing endpoints are in the pv update
lanes of the dot engine, within 12 ps.

Not run here: clock tree, routing and hold repair (hold is shown with ideal
clocks only), and the chains, which are stitched after the clock tree.

.. image:: images/r06_pba_partition_place.png
