Runs
====

Each row is one run of the flow or of a synthesis trial. WNS and TNS are
setup slack at SS (0.63 V, 100 C) with 5% OCV derates, the locked
uncertainties and parasitics estimated from placement. Hold is the worst
hold slack at the same corner with ideal clocks. A record of each run that
decided something is in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - 2fcee12
     - pba_partition, L = 32
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 121,588 cells, 16,150 um² of cells
   * - r02
     - 2fcee12 (L set to 16)
     - pba_partition, L = 16
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 115,645 cells, 15,464 um² of cells
   * - r03
     - 2fcee12
     - tabor_pba (partitions as black boxes)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,646 cells, 3,950 um² of cells
   * - r04
     - 2fcee12, flow of f0dfc36
     - pba_partition
     - detailed placement
     - -589.4
     - -512.7
     - -13.8
     - not routed
     - not routed
     - core 154.7 x 289.4 um, 56% after repair
   * - r05
     - f0dfc36
     - tabor_pba
     - detailed placement
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - die 764.1 x 305.6 um
