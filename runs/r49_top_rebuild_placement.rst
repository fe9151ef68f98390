r49: the top rebuilt with the new grid, stopped after the tree
==============================================================

The top was built again from its floorplan with the grid of r45 and the
port clock buffers of r46, in a second build folder on the r26 partition
views (eight threads), so that the next ECO could start from its routing.
The floorplan came out the same byte for byte, but global placement did
not: with only the M8 and M9 straps changed, it read a worst slack of
-4 ns where r35's had read -0.14 ns, and it put the output credit counter
(``u_egress.credits``) and the grant logic beside it in the channel
between partitions 0 and 1, about 500 um from ``out_ready`` on the east
edge. In r35 they stood in the east strip. Placed cells of each group by
100 um column of the die:

.. list-table::
   :header-rows: 1

   * - group
     - r35 placement
     - r49 placement
   * - ``u_egress.credits``
     - 6 cells at 700 to 800 um
     - 6 cells at 200 to 300 um
   * - ``u_egress.grant*``
     - 2 at 200 to 300 um, 1 at 600 to 700 um
     - 3 at 200 to 300 um

Setup after the tree stage, at SS, always on ``out_ready`` into the
credit counter:

.. list-table::
   :header-rows: 1

   * - tree stage
     - setup WNS after repair
     - port registers
   * - without port buffers
     - -204.5 ps
     - n/a
   * - port buffers as in r46
     - -145.1 ps
     - not reported
   * - port buffers with the wire counted at 0.7 ps a micrometre
     - -104.4 ps
     - 685.4 to 802.7 ps
   * - the same, hung after the gates' wire repair on the mean of all registers
     - -177.7 ps
     - 712.2 to 853.1 ps

Moving the six credit registers beside ``out_ready`` after global
placement made it worse (-578.1 ps at placement, -759.6 ps after the tree
before repair), since the grant logic stayed in the channel. The port
buffers help on both placements, and the stage keeps them as r46 tried
them. The other two variants were not kept, since neither was tried on a
placement that met timing.

The rebuild was stopped before global routing. The top's placement has
to keep the egress logic near its ports whatever the grid, for example
with a region for ``u_egress`` in the east strip; that was not tried.
