r66: clock buffers for the partition's moved clock gates
=======================================================

Run r66 decided the partition's tree-stage change of 2821f0c. On r62's
tree (r60 b's), the tree stage had moved 84 clock gates up the tree and
hung them straight on nine tree nets, up to 16 on one. The branch below
the net that took 15 (``clknet_6_32_0_clk``) clocked the launch register
of r62's worst setup path 116.8 ps after its capture register. Read on
r62's final database with its SPEF at SS, that net's stage took 68 ps
against about 30 ps for an unloaded one.

The change gives the moved gates of each net one buffer (BUFx8). The
buffer stands at the gates' centroid and is hung again where the gates'
targets less its own delay fall. It may tap a tree net at its driver or
at any buffer input on it (the top's tap list, flow/cts_ports.tcl).

Probes
------

Each probe ran the committed tree stage on r62's placement in a scratch
folder. It stopped after the tree's legalisation and read, in the stage's
own placement estimate at SS, the mean clock arrival of each clock gate's
registers and of each free leaf net's registers against the free
registers' mean. Two or three threads each, a few minutes each; nothing
of the probe scripts is committed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Free leaf nets
     - Gated registers
     - Gates beyond 40 ps
   * - r62's stage (no gate buffers)
     - -31.3 to +54.1 ps
     - -12.3 to +88.2 ps
     - 30 of 84
   * - BUFx8, reach 40 um, tree-buffer outputs only (first tree-stage run, stopped in its repair)
     - not read
     - +7.4 to +116.8 ps
     - not read
   * - BUFx8, reach 60 um, any buffer input
     - -12.1 to +27.0 ps
     - -2.2 to +98.6 ps
     - 15
   * - BUFx12f, reach 60 um, any buffer input
     - -15.4 to +32.3 ps
     - -17.5 to +80.1 ps
     - 15
   * - BUFx8, reach 100 um, any buffer input (taken)
     - -15.9 to +23.4 ps
     - -15.8 to +14.0 ps
     - 0
   * - BUFx12f, reach 100 um, any buffer input
     - -26.7 to +28.2 ps
     - -26.0 to +38.6 ps
     - 0

The buffer and the wire to its last gate take 28 to 58 ps. Within 40 or
60 um, two buffers found no tap early enough and ended 35 and 76 ps late.

Tree stage and global route
---------------------------

The taken variant then ran as the tree stage and global route in full,
``make THREADS=4 partition-global_route``, in a scratch checkout of
9cbee08 with 2821f0c's tree-stage files. It started from r62's synthesis,
floorplan, grid and placement, copied with their stamps, beside the top's
detailed route (r67). The cts and global-route databases are kept for the
partition's next routing. After the stage had started, one comment line
in flow/cts.tcl changed, and in flow/pba_partition_backend.tcl one comment
line was extended and two were added with this run's global route figures. The stages'
stamps were then written again from the committed files, and only
comments differ.

.. list-table::
   :header-rows: 1

   * - SS unless named
     - r60 b (r62's stages)
     - r66
   * - setup skew after the tree
     - 273.6 ps
     - 224.5 ps
   * - before repair, after the tree
     - -280.8 ps, TNS -43.0 ns, hold -106.9 ps
     - -248.7 ps, TNS -36.6 ns, hold -88.1 ps
   * - hold buffers, delay cells
     - 17,082 and 727
     - 13,427 and 469
   * - after the tree's repair
     - -35.8 ps, TNS -1.99 ns; hold +24.0 ps, -5.5 ps at FF
     - -41.6 ps, TNS -0.17 ns; hold +24.3 ps, +5.5 ps at FF
   * - global route before repair
     - -66.0 ps, TNS -31.9 ns
     - -88.1 ps, TNS -28.5 ns
   * - global route after repair
     - -26.9 ps, TNS -1.55 ns; hold +23.2 ps, -6.5 ps at FF
     - -5.7 ps, TNS -0.05 ns; hold +22.1 ps, -6.1 ps at FF
   * - overflow
     - 0
     - 0

::

    cts: 9 tree nets with moved gates, 84 gates behind 9 gate buffers
    cts: 84 buffered gates clock their registers from -15.8 to +14.0 ps of the free registers' mean 356.5 ps
      224.5 setup skew
    [INFO RSZ-0032] Inserted 13427 hold buffers.
    cts: corner ss setup WNS -41.6 ps, TNS -167.1 ps, hold WNS 24.3 ps
    global_route: overflow 0
    global route: corner ss setup WNS -5.7 ps, TNS -50.9 ps, hold WNS 22.1 ps
    global route: corner ff setup WNS 212.1 ps, TNS 0.0 ps, hold WNS -6.1 ps
    global route: 6 slew and 0 capacitance violations

The worst path at global route is now a softmax lane's: from
``lane_select[2]`` into ``g_lane[3].pv_operand[30]``, with 1,185 ps of
data. Its launch register is clocked at 359.5 ps and its capture register
at 306.0 ps, so 53.5 ps of skew remain on it. The placement is r62's
(picture in r62's record), and the tree stage adds only buffers, so this
run has no picture of its own. Detailed route, ECO and sign-off on this
tree have not run.

Detailed route beside the top's ECO
-----------------------------------

The partition's detailed route was tried from r66's global route with
four threads, in a memory control group of 26 GB, beside the top's ECO
(r67). The control group stopped it at 20% of the first pass. Its memory
stood at 12.5 GB at 10% and 25.3 GB at 20%; r62's, with eight threads,
stood at 13.2 and 26.3 GB and reached 41 GB by the end of the pass. The
router's memory follows the routed share of the design, not its threads,
so the partition's detailed route still needs the machine to itself.
