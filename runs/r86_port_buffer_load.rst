r86: port buffers hung with their load counted (trial)
======================================================

Run r86 is a trial of the tree stage alone, on a scratch checkout of
88b85db with runs/r86_port_buffer_load.diff applied to flow/cts_ports.tcl,
on a copy of r84's placed top (the same views, RTL and grid). It answers
the port-register skew that r84 shows after its tree (runs/r84_top_on_r82_views.rst):

- the taps offered to a port buffer are every buffer of the ungated tree
  of a clock port, found by walking up through buffers to the port,
  where r84 took only nets named clknet* and so never saw the wire
  buffers that the tree's repair adds;
- after each buffer is hung, the placement parasitics are estimated again
  and the taps on the net that it joined are timed again, so that the next
  buffer sees that tap with its new load.

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, SS)
     - r84 (flow of 6c1260e)
     - r86 (trial)
   * - passes 2 to 6, groups against the pass's reference
     - +52.7..+105.6, -6.2..+79.3, -6.4..+88.7, -8.8..+79.3, -8.9..+88.8 ps; 24 to 40 hung again a pass
     - +48.3..+95.6, -7.7..+58.6, -13.0..+31.8, -14.0..+8.7, -12.9..+22.0 ps; 40, 24, 7, 3 and 3 hung again
   * - port registers after legalization, against the all-register mean
     - 759.2 to 853.9 ps, mean 783.6 ps: -24.4 to +70.3 ps (limit 62.5)
     - 759.6 to 802.0 ps, mean 788.3 ps: -28.7 to +13.7 ps
   * - hold cells after the tree
     - 1,879 delay cells (RSZ-0060 stops the repair first)
     - 3,627 delay cells (the same stop)
   * - slack after the tree
     - setup -9.9 ps at SS; hold +29.9 ps at SS, +6.3 ps at FF
     - setup -10.8 ps at SS; hold +30.9 ps at SS, +6.3 ps at FF
   * - tree stage's time, 4 and 8 threads
     - 316 s (8 threads)
     - 1,125 s (4 threads); the port passes took 942 s against 134 s,
       most of it in the estimate after each hang

The change cures the crowding: the east groups spread over the taps and
the port registers end within about 30 ps of the mean. It doubles the
tree stage's hold cells at the top, and its run time grows with the number
of port groups. flow/cts_ports.tcl is an input of the partition's tree
stage too, so the change is not on main: with it, the partition reruns
from its tree (about six and a half hours) before the top, and both levels
need their sign-off again. It is the first step of the next rebuild. The
estimate after each hang could be limited to the changed nets to save
time; that is not tried here.
