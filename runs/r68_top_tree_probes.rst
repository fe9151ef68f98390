r68: probes of the top's tree stage on r64's placement
=====================================================

Run r68 ran the committed tree stage of the top seven times on r64's
placement, in scratch folders, two or three threads each. Each run stopped
after the tree's legalisation and read, in the stage's own placement
estimate at SS, the mean clock arrival over all 6,700 top registers, the
free registers' mean, and the port registers' arrivals against the first.
Sign-off's port-register skew and the SDC's port budgets count from the
mean over all registers, gated ones included (the reference pin that
at_mean_arrival gives the SDC), while the stage hangs its port buffers by
the free registers' mean. Nothing of the probe scripts is committed. The
variant with the new reference, t5, is a change to flow/cts_ports.tcl that
is not committed either (see below).

.. list-table::
   :header-rows: 1

   * - Variant
     - All registers' mean
     - Free registers' mean
     - Port registers against the first
   * - t0: as committed (reach 60 um)
     - 782.4 ps
     - 744.8 ps
     - -25.3 to +40.2 ps, none over 62.5 ps
   * - t1: reach 100 um
     - 782.7 ps
     - 747.9 ps
     - -48.5 to +47.3 ps
   * - t2: reach 150 um
     - 784.8 ps
     - 750.5 ps
     - -49.0 to +19.9 ps
   * - t3: the partition's gate buffers at the top, reach 400 um
     - 736.5 ps
     - 765.9 ps
     - +25.2 to +109.1 ps, 106 over
   * - t4: gate buffers, reach 100 um
     - 797.7 ps
     - 742.5 ps
     - -48.3 to +54.5 ps
   * - t5: port buffers aimed at the all-register mean
     - 781.7 ps
     - 749.3 ps
     - -23.3 to +28.6 ps
   * - t6: as t5, reach 100 um
     - 781.7 ps
     - 749.3 ps
     - -21.5 to +28.5 ps

The committed stage puts the port registers 37.6 ps after the free
registers' mean, because gated registers pull the all-register mean
later. At the tree stage none of the port registers is over the limit
against the all-register mean; r69 reads them after routing. The gate
buffers that serve the partition (r66) do not serve the top. With reach
400 um, the gated registers came out from -42.0 to +71.1 ps of the free
mean, and the all-register mean moved 46 ps earlier. With reach 100 um,
the gated registers came out 92.1 to 146.7 ps late. The top keeps its
gates as they are.

Aiming the port buffers at the all-register mean (t5) took the late end
from +40.2 to +28.6 ps. That change touches flow/cts_ports.tcl, which
the partition's tree stage also reads (for its tap list) since 2821f0c,
so committing it would make the partition's tree stage and global route
of r66 stale. It waits until the partition has been routed from them.
