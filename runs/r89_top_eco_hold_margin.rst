r89 and r90: the top's ECO at a 15 ps and a 20 ps hold margin
==============================================================

The ECO of r84 (hold margin 25 ps) put about 11,000 hold buffers into a
top whose cell columns were already at 87% of the core, and its reroute
did not converge (runs/r84_top_on_r82_views.rst). Both runs here rerun
only the top's ECO and the stages after it, on r84's routed layout
(``make THREADS=7 top-final``; every earlier stage was up to date), side
by side:

- r89: the checkout of fc65822 with ``hold_margin`` 15 in
  flow/tabor_pba_eco.tcl, as the tree stage and the partition's ECO use
  (the partition's ECO went the same way at 20 ps in r73 and converged at
  15 ps in r78). This change is on main.
- r90: a second worktree of fc65822 with 20 ps, in its own build folder
  that shares the partition's views. It was stopped in the reroute's third
  pass, once r89 was near convergence; it is a trial and not on main.

ECO phases
----------

Figures from each run's ECO log; hold buffers by phase.

.. list-table::
   :header-rows: 1

   * - phase
     - r84 (25 ps)
     - r90 (20 ps)
     - r89 (15 ps)
   * - func repair
     - 7,384
     - 5,184
     - 2,460
   * - shift, round 1
     - 2,253
     - 2,114
     - 1,946
   * - capture, round 1
     - 1,311
     - 1,226
     - 1,044
   * - shift and capture, round 2
     - 31 and 54
     - 22 and 48
     - 33 and 69
   * - second slew repair (buffers)
     - 391
     - 370
     - 265
   * - reroute, violations by pass
     - 21,166; 6,373; ... 171 after the 17th; 535 after the 18th (stopped
       from outside)
     - 15,479; 3,075 (stopped)
     - 13,042; 1,929; 1,392; 67; 4; 4; 0

All three phases began from the same extraction (setup +59.0 ps at SS,
hold -40.7 ps at SS and -63.9 ps at FF). In r89 each setup phase ended at
+12.2 and +10.8 ps at SS on global-route estimates.

r89 after the reroute
---------------------

The reroute ended with 0 violations after 7 passes: 2 h 9 min of routing
(13 h 42 min of processor time on 7 threads), 19.7 GB peak, 544,444 um of
wire and 459,113 vias. The whole ECO stage took 8,771 s. On the ECO's
extraction of the rerouted layout, in func::

    eco: corner ss setup WNS 40.1 ps, TNS 0.0 ps, hold WNS 35.7 ps
    eco: corner ff setup WNS 294.7 ps, TNS 0.0 ps, hold WNS -6.9 ps

The final stage reads the same, with 208,546 um² of cells, 87% of the
core. A probe on the ECO's database with its extraction (scratch, the
func SDC with the scan ports freed as in the flow, FF corner) lists 10
endpoints under zero, all on input port paths into the stream ingress
registers: token_data into u_token_ingress.beat_data (worst -6.9 ps on
bit 39, through three hold buffers and two delay cells) and into
u_tile_sequencer.beat_data (-2.5 to -0.2 ps). The 15 ps margin of the
func repair held on extraction when that phase ended; the later phases
(timed on global-route estimates, which read func hold at FF at -41.6 ps on
a partition input path) and the reroute took up to 21.9 ps off these
paths, and which of the two took how much was not measured. No stage after the reroute
repairs hold, so these stay open for this layout (signoff/pending,
tabor_pba:slack); a hold repair on the routed layout that reroutes only
the nets that it changes is the next step.

Layout: runs/images/r89_tabor_pba_final.png.

The func repair's buffers fall by 4,924 from 25 to 15 ps, the scan modes'
by about 570. The 25 ps margin came from r69, where one scan path ended
1.2 ps under zero after the reroute at 15 ps; at 15 ps here the reroute
again loses up to about 22 ps on a few input port paths. The cost of
the wider margin on every endpoint is a layout that cannot be routed.

r93: hold repair on the routed layout, rerouting only what it changes
---------------------------------------------------------------------

A trial (runs/r93_hold_incremental.tcl, 4 threads, on a copy of r89's
ECO database and extraction; not a flow stage) repaired hold at an 8 ps
margin in func on the routed layout: 30 endpoints, 37 hold buffers, 74
nets whose wires it took off, legalised with every other cell locked and
globally routed incrementally. The detailed router then stopped in its
first pass with DRT-1231 (pin u_tile_sequencer.u_buffer.entries[1070]/D
does not have an access point): a buffer legalised beside a flop that
the ECO had not changed left that flop's D pin without an access point.
The trial was ended there; its figures say nothing of the layout's
timing. A stage of this kind needs a placement that keeps every existing
pin reachable (padding for the new cells, or a check of pin access before
routing); it is not in the flow.
