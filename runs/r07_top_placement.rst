r07: top placed on the partition abstract
=========================================

Run r07 placed the top from the RTL of commit a2abb46 on the abstract of the
r06 partition (LEF and a slow-corner Liberty view without clock-tree arcs),
eight threads, 221 s for placement.

    floorplan: die 774.900 x 309.960 um, partitions 162.432 x 301.320 um,
      channels 11.664 um, strips 44.928 and 45.252 um
    worst slack max -137.3
    tns max -361.1
    worst slack min -7.9
    place: 30450 cells, 18 SLVT (0.1%)

The outline is 2.5:1 and the channels are 11.66 um. Every failing path ends
at a stream port: ``out_valid`` (-137.3 ps), ``token_ready`` and
``pair_ready``. Each of these ports is gated combinationally by the core
reset synchronizer's output, which also resets every register of the core
and so is a net that spans the die, buffered in long chains.

One attempt was made and taken back: a copy of the reset synchronizer at
each edge to gate the ports. The bench passed, but synthesis merged the
copies with the core synchronizer, so the path still started there and
crossed the die, and the top placed at -381.8 ps. The next fix is to gate
the ports from a register in the unit that drives each port, loaded from the
synchronizer one cycle ahead, and to keep the copies with a synthesis
attribute that the merge honours. The 625 ps output budget of the ports then
leaves the path a whole register stage.

Also seen: ``out_ready`` to the egress's delivered-beat counter at -21.9 ps.

.. image:: images/r07_tabor_pba_place.png
