r55: the top's port clock buffers hung again on the repaired tree
=================================================================

In r53 the top's port-register clock buffers, hung once on the tree
before its wires were repaired, clocked the port registers from 791.9 to
953.0 ps at SS, while the free registers' mean moved from 683.1 ps (when
the buffers were hung) to 761.2 ps. The worst hold path after the tree ran
from pair_data[46] into a register 210 ps after the input delay's
reference.

The tree stage can now measure each buffer's registers on the repaired
tree against that tree's free-register mean and hang the buffer again by
its miss (flow/cts_ports.tcl, ``hang_port_buffers_again``), taking off the
wire buffers left without loads and repairing the wires again. Trials ran
the tree stage up to its legalization on r53's second placement (credit
counter anchored, r26 views), three threads, in scratch folders; the last
ran the whole stage with the procedures moved to flow/cts_ports.tcl:

.. list-table::
   :header-rows: 1

   * - passes, tolerance
     - groups' miss after the last pass
     - port registers after legalization (SS)
     - free registers' mean at the end
   * - 1 (r53)
     - n/a
     - 791.9 to 953.0 ps
     - 761.2 ps
   * - 3, 15 ps
     - -44.2 to +111.2 ps
     - 760.4 to 878.8 ps
     - 761.2 ps
   * - 6, 10 ps
     - -14.7 to +106.1 ps
     - 766.9 to 872.9 ps
     - 763.7 ps

A first version that kept the mean of the first pass (683.1 ps) sent the
groups later (760.0 to 1,095.0 ps), since every pass moves the whole tree:
the means are taken again each pass. Two or three groups stay about 100 ps
late in every pass; they found no earlier net within reach, and were not
looked at further.

The whole stage with six passes (the procedures in flow/cts_ports.tcl):

    cts: 239 port registers clocked from 766.9 to 872.9 ps
    cts: corner ss setup WNS -101.8 ps, TNS -620.7 ps, hold WNS -88.0 ps
    cts: corner ff setup WNS 164.5 ps, TNS 0.0 ps, hold WNS -100.3 ps

against -79.0 ps, -147.1 ps and -132.9 ps with one pass (r53). The worst
setup path is still ``u_egress.clear`` into the grant return stage 2; the
out_ready paths into the output FIFO's clock gates came to -30.2 ps. The
worst hold path is now inside the top (``queries_arrived`` into
``job_count``, -88.0 ps), the stream input ports next (-62.3 ps). Hold after
the top's tree is still worse than r35's (-58.0, -72.0 ps); the top's tree
stage does not mend hold with delay cells (the partition's does, r54). The
top was not built further in this pass.

A further trial read that stage's database and mended hold with delay
cells as the partition's tree stage does (flow/corners.tcl, six rounds,
placement estimates, no legalization):

    before: corner ss setup WNS -101.8 ps, TNS -317.4 ps, hold WNS -88.0 ps
    before: corner ff setup WNS 164.5 ps, TNS 0.0 ps, hold WNS -100.3 ps
    trial: hold mending round 1, 3818 endpoints under the margin, 3818 delay cells, 0 left for their setup slack
    mend: 4319 cells in 39 s
    after: corner ss setup WNS -101.8 ps, TNS -317.4 ps, hold WNS 23.0 ps
    after: corner ff setup WNS 164.5 ps, TNS 0.0 ps, hold WNS 13.8 ps

The top's settings now mend hold in the tree stage too (4,319 cells is
about 14% of the top's cells; their placement and routing are untried).
The trial read a TNS of -317.4 ps where the stage had printed -620.7 ps
for the same database, with the same worst slack; the cause was not looked
at.

