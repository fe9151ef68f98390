r51: the top's gate-level simulation with guarded partition assertions
======================================================================

The top's gate-level simulation takes the partition as its RTL, and in
r42 and r48 an assertion of ``softmax_update`` fired in the first cycles
from every random start, because the partition's registers hold any value
until the synchronized reset reaches them. The assertion blocks of
``accumulator_merge``, ``dot_engine``, ``score_unit`` and
``softmax_update`` now wait for a simulation-only register that is set
once the reset has been seen, as the top's modules have done since
15615d7. No other partition file has assertions.

``signoff run signoff/tabor_pba.toml --only gatesim`` on r44's
synthesized and final netlists, with the gatesim pending row removed:

    PASS  gatesim      18 of 18 items passed, 97 s

Every test passed from three random seeds and from all ones, on both
netlists. The partition's RTL testbench passed as well (``--only bench``
at the partition, 12 of 12 items).

The guards change no logic, but the partition's synthesis no longer
matches r26's netlist byte for byte: with the RTL unchanged, synthesis
gave r26's netlist exactly (80 s), and with the guards it gave 129,862
cells against 129,831, the same 16,271 flops by name, and a different
combinational mapping from ABC (827,573 lines against 827,386). No
equivalence check between the two netlists was run. The partition's
stages therefore run again from synthesis at its next build.
