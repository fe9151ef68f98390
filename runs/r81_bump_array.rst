r81: one bump array for both nets
=================================

The top's supply bumps stood on two 50 um arrays, one for each net, the
ground's half a pitch on from the power's. Neighbouring VDD and VSS bumps
were then 25 um apart in x and 21.9 um in y, 33.2 um between centres, and
the block had 186 bumps. The requirement puts the bumps on a 50 um pitch,
which counts neighbouring bumps of either net. 55c9176 places one array
of 16 columns and 6 rows on a 50 um pitch, centred on the die, with VDD
and VSS alternating along every row and column (96 bumps, 48 of each net).

Every pad now needs both nets' M9 straps under it. The M9 straps stand in
bands of four, VDD and VSS in turn, 2.5 um apart, one band under each bump
column, in place of a pair of each net under that net's own columns. Each
bump feeds the two straps of its net in its band, as before. The rows sit
on each net's M8 strap nearest the row, at most 3.1 um off the row. The
listing (flow/bumps.tcl) stops if a band lacks a net or the bands leave
the pitch. The sign-off feed points were written again from this run's
bump list with flow/bump_sources.py.

Both grids were built on scratch placements of the top, each from its own
checkout (238e2d5, and 55c9176's grid with 4aa8153's RTL), on the placed
partition's abstract (the partition placed in r82), and compared with
runs/r81_bump_array_ir.tcl. That script is a scratch estimate and not a
check: the top's cells are scaled to 25.5 mW (r69's top power less its
partitions), each partition draws 53.1 mW (r79) and each SRAM its stated
power, at 0.7 V, with five feed points along each strap under a pad.

.. list-table::
   :header-rows: 1

   * - Grid
     - Bumps
     - Nearest bumps
     - VDD drop
     - VSS drop
   * - two offset arrays (238e2d5)
     - 186
     - 33.2 um
     - 1.81%
     - 1.22%
   * - one array, 55c9176
     - 96
     - 50 um
     - 1.49%
     - 1.56%

Scratch placements: setup +23.2 ps at SS on 55c9176's RTL and grid with
31,388 cells, -1.4 ps on 238e2d5's, after placement.

![Bump array of 55c9176 on its scratch placement: VDD pads red, VSS blue](images/r81_bump_array.png)

Not run: the routed top's sign-off IR drop and the project's IR check of
both workloads on the new array, which need the top routed on the new
partition views. The estimate says nothing of the partition's own drop,
which adds to the top's.
