r20: partition extraction, GDS and views
=========================================

Run r20 took the r19 routing through the ECO stage (no repair at the
partition in this pass), extraction with the kit's rules, the GDS merge and
the per-corner views, flow of commit 5aabdf8, six threads:

    eco: no repairs at this level, routed design passed on
    final: corner ss setup WNS -689.2 ps, TNS -216879.7 ps, hold WNS -17.4 ps
    final: corner ff setup WNS 69.9 ps, TNS 0.0 ps, hold WNS -49.2 ps
    Design area 27758 um^2 58% utilization.
    gds: wrote build/pba_partition/final.gds
    views: wrote the ss, tt and ff views of the final partition

With extracted parasitics setup at SS is 46 ps better than the global route
estimate (-735.0 ps) and the negative slack 80 ns smaller, but the same
detoured adder in softmax_update lane 5 is the worst path. The worst hold
paths at SS are input ports into their first registers (-17.4 ps); at FF
two shift paths in the bias projector's product tree (-49.2 ps). The SS
view gives the clock pin a max_clock_tree_path of 404.5 ps (rise) and
421.9 ps (fall), against 372.1 ps in the tree-stage view.

The picture is drawn from the final DEF: cells and fillers in blue, SRAMs
in orange.

.. image:: images/r20_pba_partition_final.png
