# Tabor-PBA top sign-off
include = "signoff/tabor_pba.limits.toml"
design = "designs/tabor_pba.json"

# the routed partition's LEF and views; an early run of the top on the placed
# partition takes its abstract, whose one slow view then stands for all
# three corners (tests/run_all.sh)
[vars]
partition_lef = "final.lef"
partition_slow_lib = "pba_partition_ss.lib"
partition_typical_lib = "pba_partition_tt.lib"
partition_fast_lib = "pba_partition_ff.lib"
# the functional SDC; the early run of the synthesized netlist, which has no
# scan paths yet, takes the base without the scan paths' exceptions
func_sdc = "constraints/tabor_pba_func.sdc"

[files]
synth = "build/tabor_pba/synth.v"
odb = "build/tabor_pba/final.odb"
gds = "build/tabor_pba/final.gds"

# port budget of the scan ports in functional mode: the specification gives
# scan I/O 4 ns, as in the test modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# modes
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tabor_pba_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tabor_pba_capture.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# the hardened partition, from its own flow, with a timing view for each
# corner written in a session of its own
[[macro]]
name = "pba_partition"
lef = "build/pba_partition/$partition_lef"
gds = "build/pba_partition/final.gds"
lib = { slow = "build/pba_partition/$partition_slow_lib", typical = "build/pba_partition/$partition_typical_lib", fast = "build/pba_partition/$partition_fast_lib" }

# clock-domain crossings (plan, APB registers and crossings; clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["core_busy", "core_done", "core_error_kind", "core_error_mark", "u_apb_registers.abort_acknowledge", "u_apb_registers.abort_token", "u_apb_registers.commit_acknowledge", "u_apb_registers.commit_token", "u_apb_registers.start_acknowledge", "u_apb_registers.start_token"]
reason = "four-phase request and acknowledge of START, ABORT and WEIGHT_COMMIT, and the status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "in test mode the reset synchronizers pass the reset ports straight through to every register, and the tester holds both resets inactive through each capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_synchronizer.stage1"]
reason = "core reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_synchronizer.stage1"]
reason = "APB reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_synchronizer.g_distribution.distribution"]
reason = "the core's distributed reset, read in the APB domain as a status level through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_apb_registers.weight_word", "prdata"]
to = ["u_partition*.scan_in"]
reason = "scan path from the APB domain's registers (the weight registers, or the read data register when stitching by location ends a top segment there) into a partition's chain segment; the partition reads its scan input only in shift mode, whose SDC times the path between the top's and the partition's staggered shift clocks, all from one 10 ns period"

[[crossing]]
scheme = "qualified"
from = ["start_layer", "start_count", "u_apb_registers.weight_address", "u_apb_registers.weight_word"]
reason = "held in the APB domain until the core acknowledges, and copied by the core only after its synchronizer has seen the request"

# scan
[[inserted]]
hold = { scan_enable = 0, scan_clock_select = 0, "u_partition*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL, and so is each partition's scan_in, which the stitched chains drive and which a partition reads only in shift mode"

# synthesis merged this register with an equal one
[[retimed]]
registers = ["g_bus[0].u_bus_stage.query_lane_tag_in[3]"]
reason = "bit 3 of the tile sequencer's query tag register (named here by the bus stage input that it drives) is query_word[0], which the sequencer also registers as query_beat_half, so synthesis merged the two"
