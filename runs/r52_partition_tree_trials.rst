r52: partition tree trials for the rebuild (gate reach, port buffers, hold mending)
==================================================================================

The partition is rebuilt from synthesis for the RTL of ed0b898 (the
assertion guards change ABC's mapping). Before its tree stage ran, trials
on r24's placement and tree, and then on the rebuilt placement, looked for
settings that narrow the registers' clock window (the shift stagger, r50)
and close hold after the tree. All ran flow/cts.tcl, or the part of it up
to the tree's legalization followed by a timing report, in scratch folders
with two to four threads, beside the rebuild. Arrivals are the latest
rising arrival at each register's clock pin at SS, placement estimates,
M5 clock wires.

Gate reach on r24's placement (tree stage up to legalization, before
repair):

.. list-table::
   :header-rows: 1

   * - gate reach, threshold
     - register arrivals (SS)
     - 1st to 99th percentile
     - setup, hold before repair (SS)
     - hold before repair (FF)
   * - 40 um, 20 ps (r24's)
     - 312.0 to 460.0 ps
     - 324.9 to 449.9 ps
     - -314.4, -110.9 ps
     - -87.4 ps
   * - 80 um, 20 ps
     - 320.9 to 423.7 ps
     - 328.4 to 421.0 ps
     - -213.4, -102.7 ps
     - -84.5 ps
   * - 120 um, 10 ps
     - 336.9 to 433.8 ps
     - 342.1 to 426.4 ps
     - -284.2, -89.3 ps
     - -72.3 ps
   * - 120 um, 10 ps, a second pass
     - 322.1 to 431.8 ps
     - 329.1 to 422.5 ps
     - -270.3, -113.2 ps
     - -85.9 ps

The late registers are always the pv bank groups' (``group_register``)
and the score unit's words, behind their clock gates. A moved gate lands
20 to 90 ps later than the stage counts, since the gates load their new
net (up to 17 on one with 120 um) and the long wires to them get buffers. The second
pass hung each moved gate again by its measured miss (67 gates, 559
unloaded wire buffers taken off) and did not narrow the window; it was not
kept.

On the rebuilt placement, the whole tree stage with the bare ports
buffered (356 ports) and without the hold mending below (the flow of
a70b679 otherwise; eight threads in the build folder for the first, four
threads each in scratch folders for the others):

.. list-table::
   :header-rows: 1

   * - gate reach, threshold
     - hold buffers
     - setup after the stage (SS)
     - hold after the stage (SS, FF)
     - register arrivals after the stage (SS)
   * - 120 um, 10 ps
     - 10,229
     - -196.3 ps (TNS -1.35 ns)
     - -69.7, -83.6 ps
     - 316.0 to 449.0 ps
   * - 80 um, 20 ps
     - 1,416
     - -83.2 ps (TNS -2.44 ns)
     - +11.2, -22.7 ps
     - 320.1 to 427.0 ps
   * - 40 um, 20 ps
     - 16,151
     - -91.3 ps (TNS -2.24 ns)
     - +13.4, -13.6 ps
     - 311.1 to 430.5 ps

The first of these was the rebuild's own tree stage; it was stopped in
global route. With 120 um the 84 moved gates went onto few nets (21 on
one, 19 and 18 on two others), and the worst setup path runs from a late group
register into the softmax operand registers. The rebuild keeps r24's 40 um
and 20 ps.

Hold repair (``repair_timing -hold``) ends with RSZ-0064 on chains of
two or three small buffers: it undoes a buffer that raises its driver's
slew, so a capture clock 100 ps late is never covered. The tree stage now
mends what is left (flow/corners.tcl, ``mend_hold``): each endpoint still
under the 15 ps margin gets a delay cell (HB2xp67, or HB4xp67 for a miss
over 20 ps) in front of its data pin, one a round, where its own setup
slack keeps three times the miss. On r24's tree after its repair:

    before: corner ss setup WNS -28.7 ps, TNS -661.5 ps, hold WNS -30.3 ps
    before: corner ff setup WNS 141.1 ps, TNS 0.0 ps, hold WNS -49.8 ps
    trial: hold mending round 1, 710 endpoints under the margin, 702 delay cells, 8 left for their setup slack
    trial: hold mending round 2, 220 endpoints under the margin, 212 delay cells, 8 left for their setup slack
    trial: hold mending round 3, 37 endpoints under the margin, 29 delay cells, 8 left for their setup slack
    trial: hold mending round 4, 8 endpoints under the margin, 0 delay cells, 8 left for their setup slack
    mend: 943 cells in 113 s
    after: corner ss setup WNS -34.9 ps, TNS -899.7 ps, hold WNS 26.5 ps
    after: corner ff setup WNS 141.1 ps, TNS 0.0 ps, hold WNS 4.5 ps

The eight endpoints left are above zero and under the margin. The trial
did not legalize the new cells or route; the rebuild's tree stage does
both (r54).
