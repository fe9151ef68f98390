r53: top placement with the egress registers anchored beside out_ready
======================================================================

r49's placement put the egress credit counter 500 um from out_ready. The
placement stage can now anchor named registers beside a port while global
placement runs (flow/place.tcl, ``anchored_cells``): they stand in a column
8 um inside the core edge nearest the port, centred on it, placed FIRM,
and are released for repair and legalization. Two trials ran the top's
placement and tree stages on r49's floorplan and grid (the grid of
8df4070) and the r26 partition views, four threads, in scratch folders,
with the flow of a70b679 (the first with the grant registers anchored as
well).

.. list-table::
   :header-rows: 1

   * - anchored
     - setup after placement (SS)
     - setup after the tree (SS)
     - worst setup path after the tree
     - hold after the tree (SS, FF)
     - port registers after the tree
   * - r49: none (port clock buffers as r46)
     - n/a
     - -145.1 ps
     - out_ready into the credit counter
     - n/a
     - not reported
   * - credit counter and grant registers (9)
     - +20.6 ps
     - -86.5 ps (TNS -1.83 ns)
     - ``u_egress.clear`` into the grant return stage 2
     - -91.5, -84.0 ps
     - 807.4 to 900.5 ps
   * - credit counter (6)
     - -6.0 ps
     - -79.0 ps (TNS -1.33 ns)
     - ``u_egress.clear`` into the grant return stage 2; out_ready into the output FIFO's clock gates -64.9 ps
     - -147.1, -132.9 ps
     - 791.9 to 953.0 ps

With the anchors the credit counter stayed beside the port (765.99 um,
173.3 to 174.7 um, out_ready at 774.8 and 174.8 um) and the FIFO count and
output valid registers were placed next to it by the placer. The grant
registers also drive the grant return stages in the west, and with them
anchored that path took the worst slack, so the flow anchors the counter
alone. Global placement still read -4 ns in its timing-driven passes, as in
r49.

Hold after the tree is far worse than r35's (-58.0 and -72.0 ps): the
worst paths are stream input ports into their registers, which the
port-register clock buffers clock up to 210 ps after the input delay's
reference register (``port_clkbuf_26`` hung through 114 ps of repaired
wire). The port registers spread over 161 ps against r46's 98 ps, and
hold repair stopped with 5,839 buffers (RSZ-0064). The hang of the port
buffers needs to measure where the buffers land after the wire repair,
before the top is built again; that was not tried.
