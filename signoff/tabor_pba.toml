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

# Bump feed points, written by flow/bump_sources.py from the power grid's bump list; do not edit
[power]
sources.VDD = [["M9", 35.864, 27.540], ["M9", 35.864, 31.540], ["M9", 35.864, 35.540], ["M9", 35.864, 39.540], ["M9", 35.864, 43.540], ["M9", 35.864, 77.540], ["M9", 35.864, 81.540], ["M9", 35.864, 85.540], ["M9", 35.864, 89.540], ["M9", 35.864, 93.540], ["M9", 35.864, 127.540], ["M9", 35.864, 131.540], ["M9", 35.864, 135.540], ["M9", 35.864, 139.540], ["M9", 35.864, 143.540], ["M9", 35.864, 177.540], ["M9", 35.864, 181.540], ["M9", 35.864, 185.540], ["M9", 35.864, 189.540], ["M9", 35.864, 193.540], ["M9", 35.864, 227.540], ["M9", 35.864, 231.540], ["M9", 35.864, 235.540], ["M9", 35.864, 239.540], ["M9", 35.864, 243.540], ["M9", 35.864, 277.540], ["M9", 35.864, 281.540], ["M9", 35.864, 285.540], ["M9", 35.864, 289.540], ["M9", 35.864, 293.540], ["M9", 85.864, 27.540], ["M9", 85.864, 31.540], ["M9", 85.864, 35.540], ["M9", 85.864, 39.540], ["M9", 85.864, 43.540], ["M9", 85.864, 77.540], ["M9", 85.864, 81.540], ["M9", 85.864, 85.540], ["M9", 85.864, 89.540], ["M9", 85.864, 93.540], ["M9", 85.864, 127.540], ["M9", 85.864, 131.540], ["M9", 85.864, 135.540], ["M9", 85.864, 139.540], ["M9", 85.864, 143.540], ["M9", 85.864, 177.540], ["M9", 85.864, 181.540], ["M9", 85.864, 185.540], ["M9", 85.864, 189.540], ["M9", 85.864, 193.540], ["M9", 85.864, 227.540], ["M9", 85.864, 231.540], ["M9", 85.864, 235.540], ["M9", 85.864, 239.540], ["M9", 85.864, 243.540], ["M9", 85.864, 277.540], ["M9", 85.864, 281.540], ["M9", 85.864, 285.540], ["M9", 85.864, 289.540], ["M9", 85.864, 293.540], ["M9", 135.864, 27.540], ["M9", 135.864, 31.540], ["M9", 135.864, 35.540], ["M9", 135.864, 39.540], ["M9", 135.864, 43.540], ["M9", 135.864, 77.540], ["M9", 135.864, 81.540], ["M9", 135.864, 85.540], ["M9", 135.864, 89.540], ["M9", 135.864, 93.540], ["M9", 135.864, 127.540], ["M9", 135.864, 131.540], ["M9", 135.864, 135.540], ["M9", 135.864, 139.540], ["M9", 135.864, 143.540], ["M9", 135.864, 177.540], ["M9", 135.864, 181.540], ["M9", 135.864, 185.540], ["M9", 135.864, 189.540], ["M9", 135.864, 193.540], ["M9", 135.864, 227.540], ["M9", 135.864, 231.540], ["M9", 135.864, 235.540], ["M9", 135.864, 239.540], ["M9", 135.864, 243.540], ["M9", 135.864, 277.540], ["M9", 135.864, 281.540], ["M9", 135.864, 285.540], ["M9", 135.864, 289.540], ["M9", 135.864, 293.540], ["M9", 185.864, 27.540], ["M9", 185.864, 31.540], ["M9", 185.864, 35.540], ["M9", 185.864, 39.540], ["M9", 185.864, 43.540], ["M9", 185.864, 77.540], ["M9", 185.864, 81.540], ["M9", 185.864, 85.540], ["M9", 185.864, 89.540], ["M9", 185.864, 93.540], ["M9", 185.864, 127.540], ["M9", 185.864, 131.540], ["M9", 185.864, 135.540], ["M9", 185.864, 139.540], ["M9", 185.864, 143.540], ["M9", 185.864, 177.540], ["M9", 185.864, 181.540], ["M9", 185.864, 185.540], ["M9", 185.864, 189.540], ["M9", 185.864, 193.540], ["M9", 185.864, 227.540], ["M9", 185.864, 231.540], ["M9", 185.864, 235.540], ["M9", 185.864, 239.540], ["M9", 185.864, 243.540], ["M9", 185.864, 277.540], ["M9", 185.864, 281.540], ["M9", 185.864, 285.540], ["M9", 185.864, 289.540], ["M9", 185.864, 293.540], ["M9", 235.864, 27.540], ["M9", 235.864, 31.540], ["M9", 235.864, 35.540], ["M9", 235.864, 39.540], ["M9", 235.864, 43.540], ["M9", 235.864, 77.540], ["M9", 235.864, 81.540], ["M9", 235.864, 85.540], ["M9", 235.864, 89.540], ["M9", 235.864, 93.540], ["M9", 235.864, 127.540], ["M9", 235.864, 131.540], ["M9", 235.864, 135.540], ["M9", 235.864, 139.540], ["M9", 235.864, 143.540], ["M9", 235.864, 177.540], ["M9", 235.864, 181.540], ["M9", 235.864, 185.540], ["M9", 235.864, 189.540], ["M9", 235.864, 193.540], ["M9", 235.864, 227.540], ["M9", 235.864, 231.540], ["M9", 235.864, 235.540], ["M9", 235.864, 239.540], ["M9", 235.864, 243.540], ["M9", 235.864, 277.540], ["M9", 235.864, 281.540], ["M9", 235.864, 285.540], ["M9", 235.864, 289.540], ["M9", 235.864, 293.540], ["M9", 285.864, 27.540], ["M9", 285.864, 31.540], ["M9", 285.864, 35.540], ["M9", 285.864, 39.540], ["M9", 285.864, 43.540], ["M9", 285.864, 77.540], ["M9", 285.864, 81.540], ["M9", 285.864, 85.540], ["M9", 285.864, 89.540], ["M9", 285.864, 93.540], ["M9", 285.864, 127.540], ["M9", 285.864, 131.540], ["M9", 285.864, 135.540], ["M9", 285.864, 139.540], ["M9", 285.864, 143.540], ["M9", 285.864, 177.540], ["M9", 285.864, 181.540], ["M9", 285.864, 185.540], ["M9", 285.864, 189.540], ["M9", 285.864, 193.540], ["M9", 285.864, 227.540], ["M9", 285.864, 231.540], ["M9", 285.864, 235.540], ["M9", 285.864, 239.540], ["M9", 285.864, 243.540], ["M9", 285.864, 277.540], ["M9", 285.864, 281.540], ["M9", 285.864, 285.540], ["M9", 285.864, 289.540], ["M9", 285.864, 293.540], ["M9", 335.864, 27.540], ["M9", 335.864, 31.540], ["M9", 335.864, 35.540], ["M9", 335.864, 39.540], ["M9", 335.864, 43.540], ["M9", 335.864, 77.540], ["M9", 335.864, 81.540], ["M9", 335.864, 85.540], ["M9", 335.864, 89.540], ["M9", 335.864, 93.540], ["M9", 335.864, 127.540], ["M9", 335.864, 131.540], ["M9", 335.864, 135.540], ["M9", 335.864, 139.540], ["M9", 335.864, 143.540], ["M9", 335.864, 177.540], ["M9", 335.864, 181.540], ["M9", 335.864, 185.540], ["M9", 335.864, 189.540], ["M9", 335.864, 193.540], ["M9", 335.864, 227.540], ["M9", 335.864, 231.540], ["M9", 335.864, 235.540], ["M9", 335.864, 239.540], ["M9", 335.864, 243.540], ["M9", 335.864, 277.540], ["M9", 335.864, 281.540], ["M9", 335.864, 285.540], ["M9", 335.864, 289.540], ["M9", 335.864, 293.540], ["M9", 385.864, 27.540], ["M9", 385.864, 31.540], ["M9", 385.864, 35.540], ["M9", 385.864, 39.540], ["M9", 385.864, 43.540], ["M9", 385.864, 77.540], ["M9", 385.864, 81.540], ["M9", 385.864, 85.540], ["M9", 385.864, 89.540], ["M9", 385.864, 93.540], ["M9", 385.864, 127.540], ["M9", 385.864, 131.540], ["M9", 385.864, 135.540], ["M9", 385.864, 139.540], ["M9", 385.864, 143.540], ["M9", 385.864, 177.540], ["M9", 385.864, 181.540], ["M9", 385.864, 185.540], ["M9", 385.864, 189.540], ["M9", 385.864, 193.540], ["M9", 385.864, 227.540], ["M9", 385.864, 231.540], ["M9", 385.864, 235.540], ["M9", 385.864, 239.540], ["M9", 385.864, 243.540], ["M9", 385.864, 277.540], ["M9", 385.864, 281.540], ["M9", 385.864, 285.540], ["M9", 385.864, 289.540], ["M9", 385.864, 293.540], ["M9", 435.864, 27.540], ["M9", 435.864, 31.540], ["M9", 435.864, 35.540], ["M9", 435.864, 39.540], ["M9", 435.864, 43.540], ["M9", 435.864, 77.540], ["M9", 435.864, 81.540], ["M9", 435.864, 85.540], ["M9", 435.864, 89.540], ["M9", 435.864, 93.540], ["M9", 435.864, 127.540], ["M9", 435.864, 131.540], ["M9", 435.864, 135.540], ["M9", 435.864, 139.540], ["M9", 435.864, 143.540], ["M9", 435.864, 177.540], ["M9", 435.864, 181.540], ["M9", 435.864, 185.540], ["M9", 435.864, 189.540], ["M9", 435.864, 193.540], ["M9", 435.864, 227.540], ["M9", 435.864, 231.540], ["M9", 435.864, 235.540], ["M9", 435.864, 239.540], ["M9", 435.864, 243.540], ["M9", 435.864, 277.540], ["M9", 435.864, 281.540], ["M9", 435.864, 285.540], ["M9", 435.864, 289.540], ["M9", 435.864, 293.540], ["M9", 485.864, 27.540], ["M9", 485.864, 31.540], ["M9", 485.864, 35.540], ["M9", 485.864, 39.540], ["M9", 485.864, 43.540], ["M9", 485.864, 77.540], ["M9", 485.864, 81.540], ["M9", 485.864, 85.540], ["M9", 485.864, 89.540], ["M9", 485.864, 93.540], ["M9", 485.864, 127.540], ["M9", 485.864, 131.540], ["M9", 485.864, 135.540], ["M9", 485.864, 139.540], ["M9", 485.864, 143.540], ["M9", 485.864, 177.540], ["M9", 485.864, 181.540], ["M9", 485.864, 185.540], ["M9", 485.864, 189.540], ["M9", 485.864, 193.540], ["M9", 485.864, 227.540], ["M9", 485.864, 231.540], ["M9", 485.864, 235.540], ["M9", 485.864, 239.540], ["M9", 485.864, 243.540], ["M9", 485.864, 277.540], ["M9", 485.864, 281.540], ["M9", 485.864, 285.540], ["M9", 485.864, 289.540], ["M9", 485.864, 293.540], ["M9", 535.864, 27.540], ["M9", 535.864, 31.540], ["M9", 535.864, 35.540], ["M9", 535.864, 39.540], ["M9", 535.864, 43.540], ["M9", 535.864, 77.540], ["M9", 535.864, 81.540], ["M9", 535.864, 85.540], ["M9", 535.864, 89.540], ["M9", 535.864, 93.540], ["M9", 535.864, 127.540], ["M9", 535.864, 131.540], ["M9", 535.864, 135.540], ["M9", 535.864, 139.540], ["M9", 535.864, 143.540], ["M9", 535.864, 177.540], ["M9", 535.864, 181.540], ["M9", 535.864, 185.540], ["M9", 535.864, 189.540], ["M9", 535.864, 193.540], ["M9", 535.864, 227.540], ["M9", 535.864, 231.540], ["M9", 535.864, 235.540], ["M9", 535.864, 239.540], ["M9", 535.864, 243.540], ["M9", 535.864, 277.540], ["M9", 535.864, 281.540], ["M9", 535.864, 285.540], ["M9", 535.864, 289.540], ["M9", 535.864, 293.540], ["M9", 585.864, 27.540], ["M9", 585.864, 31.540], ["M9", 585.864, 35.540], ["M9", 585.864, 39.540], ["M9", 585.864, 43.540], ["M9", 585.864, 77.540], ["M9", 585.864, 81.540], ["M9", 585.864, 85.540], ["M9", 585.864, 89.540], ["M9", 585.864, 93.540], ["M9", 585.864, 127.540], ["M9", 585.864, 131.540], ["M9", 585.864, 135.540], ["M9", 585.864, 139.540], ["M9", 585.864, 143.540], ["M9", 585.864, 177.540], ["M9", 585.864, 181.540], ["M9", 585.864, 185.540], ["M9", 585.864, 189.540], ["M9", 585.864, 193.540], ["M9", 585.864, 227.540], ["M9", 585.864, 231.540], ["M9", 585.864, 235.540], ["M9", 585.864, 239.540], ["M9", 585.864, 243.540], ["M9", 585.864, 277.540], ["M9", 585.864, 281.540], ["M9", 585.864, 285.540], ["M9", 585.864, 289.540], ["M9", 585.864, 293.540], ["M9", 635.864, 27.540], ["M9", 635.864, 31.540], ["M9", 635.864, 35.540], ["M9", 635.864, 39.540], ["M9", 635.864, 43.540], ["M9", 635.864, 77.540], ["M9", 635.864, 81.540], ["M9", 635.864, 85.540], ["M9", 635.864, 89.540], ["M9", 635.864, 93.540], ["M9", 635.864, 127.540], ["M9", 635.864, 131.540], ["M9", 635.864, 135.540], ["M9", 635.864, 139.540], ["M9", 635.864, 143.540], ["M9", 635.864, 177.540], ["M9", 635.864, 181.540], ["M9", 635.864, 185.540], ["M9", 635.864, 189.540], ["M9", 635.864, 193.540], ["M9", 635.864, 227.540], ["M9", 635.864, 231.540], ["M9", 635.864, 235.540], ["M9", 635.864, 239.540], ["M9", 635.864, 243.540], ["M9", 635.864, 277.540], ["M9", 635.864, 281.540], ["M9", 635.864, 285.540], ["M9", 635.864, 289.540], ["M9", 635.864, 293.540], ["M9", 685.864, 27.540], ["M9", 685.864, 31.540], ["M9", 685.864, 35.540], ["M9", 685.864, 39.540], ["M9", 685.864, 43.540], ["M9", 685.864, 77.540], ["M9", 685.864, 81.540], ["M9", 685.864, 85.540], ["M9", 685.864, 89.540], ["M9", 685.864, 93.540], ["M9", 685.864, 127.540], ["M9", 685.864, 131.540], ["M9", 685.864, 135.540], ["M9", 685.864, 139.540], ["M9", 685.864, 143.540], ["M9", 685.864, 177.540], ["M9", 685.864, 181.540], ["M9", 685.864, 185.540], ["M9", 685.864, 189.540], ["M9", 685.864, 193.540], ["M9", 685.864, 227.540], ["M9", 685.864, 231.540], ["M9", 685.864, 235.540], ["M9", 685.864, 239.540], ["M9", 685.864, 243.540], ["M9", 685.864, 277.540], ["M9", 685.864, 281.540], ["M9", 685.864, 285.540], ["M9", 685.864, 289.540], ["M9", 685.864, 293.540], ["M9", 735.864, 27.540], ["M9", 735.864, 31.540], ["M9", 735.864, 35.540], ["M9", 735.864, 39.540], ["M9", 735.864, 43.540], ["M9", 735.864, 77.540], ["M9", 735.864, 81.540], ["M9", 735.864, 85.540], ["M9", 735.864, 89.540], ["M9", 735.864, 93.540], ["M9", 735.864, 127.540], ["M9", 735.864, 131.540], ["M9", 735.864, 135.540], ["M9", 735.864, 139.540], ["M9", 735.864, 143.540], ["M9", 735.864, 177.540], ["M9", 735.864, 181.540], ["M9", 735.864, 185.540], ["M9", 735.864, 189.540], ["M9", 735.864, 193.540], ["M9", 735.864, 227.540], ["M9", 735.864, 231.540], ["M9", 735.864, 235.540], ["M9", 735.864, 239.540], ["M9", 735.864, 243.540], ["M9", 735.864, 277.540], ["M9", 735.864, 281.540], ["M9", 735.864, 285.540], ["M9", 735.864, 289.540], ["M9", 735.864, 293.540]]
sources.VSS = [["M9", 10.864, 2.540], ["M9", 10.864, 6.540], ["M9", 10.864, 10.540], ["M9", 10.864, 14.540], ["M9", 10.864, 18.540], ["M9", 10.864, 52.540], ["M9", 10.864, 56.540], ["M9", 10.864, 60.540], ["M9", 10.864, 64.540], ["M9", 10.864, 68.540], ["M9", 10.864, 102.540], ["M9", 10.864, 106.540], ["M9", 10.864, 110.540], ["M9", 10.864, 114.540], ["M9", 10.864, 118.540], ["M9", 10.864, 152.540], ["M9", 10.864, 156.540], ["M9", 10.864, 160.540], ["M9", 10.864, 164.540], ["M9", 10.864, 168.540], ["M9", 10.864, 202.540], ["M9", 10.864, 206.540], ["M9", 10.864, 210.540], ["M9", 10.864, 214.540], ["M9", 10.864, 218.540], ["M9", 10.864, 252.540], ["M9", 10.864, 256.540], ["M9", 10.864, 260.540], ["M9", 10.864, 264.540], ["M9", 10.864, 268.540], ["M9", 60.864, 2.540], ["M9", 60.864, 6.540], ["M9", 60.864, 10.540], ["M9", 60.864, 14.540], ["M9", 60.864, 18.540], ["M9", 60.864, 52.540], ["M9", 60.864, 56.540], ["M9", 60.864, 60.540], ["M9", 60.864, 64.540], ["M9", 60.864, 68.540], ["M9", 60.864, 102.540], ["M9", 60.864, 106.540], ["M9", 60.864, 110.540], ["M9", 60.864, 114.540], ["M9", 60.864, 118.540], ["M9", 60.864, 152.540], ["M9", 60.864, 156.540], ["M9", 60.864, 160.540], ["M9", 60.864, 164.540], ["M9", 60.864, 168.540], ["M9", 60.864, 202.540], ["M9", 60.864, 206.540], ["M9", 60.864, 210.540], ["M9", 60.864, 214.540], ["M9", 60.864, 218.540], ["M9", 60.864, 252.540], ["M9", 60.864, 256.540], ["M9", 60.864, 260.540], ["M9", 60.864, 264.540], ["M9", 60.864, 268.540], ["M9", 110.864, 2.540], ["M9", 110.864, 6.540], ["M9", 110.864, 10.540], ["M9", 110.864, 14.540], ["M9", 110.864, 18.540], ["M9", 110.864, 52.540], ["M9", 110.864, 56.540], ["M9", 110.864, 60.540], ["M9", 110.864, 64.540], ["M9", 110.864, 68.540], ["M9", 110.864, 102.540], ["M9", 110.864, 106.540], ["M9", 110.864, 110.540], ["M9", 110.864, 114.540], ["M9", 110.864, 118.540], ["M9", 110.864, 152.540], ["M9", 110.864, 156.540], ["M9", 110.864, 160.540], ["M9", 110.864, 164.540], ["M9", 110.864, 168.540], ["M9", 110.864, 202.540], ["M9", 110.864, 206.540], ["M9", 110.864, 210.540], ["M9", 110.864, 214.540], ["M9", 110.864, 218.540], ["M9", 110.864, 252.540], ["M9", 110.864, 256.540], ["M9", 110.864, 260.540], ["M9", 110.864, 264.540], ["M9", 110.864, 268.540], ["M9", 160.864, 2.540], ["M9", 160.864, 6.540], ["M9", 160.864, 10.540], ["M9", 160.864, 14.540], ["M9", 160.864, 18.540], ["M9", 160.864, 52.540], ["M9", 160.864, 56.540], ["M9", 160.864, 60.540], ["M9", 160.864, 64.540], ["M9", 160.864, 68.540], ["M9", 160.864, 102.540], ["M9", 160.864, 106.540], ["M9", 160.864, 110.540], ["M9", 160.864, 114.540], ["M9", 160.864, 118.540], ["M9", 160.864, 152.540], ["M9", 160.864, 156.540], ["M9", 160.864, 160.540], ["M9", 160.864, 164.540], ["M9", 160.864, 168.540], ["M9", 160.864, 202.540], ["M9", 160.864, 206.540], ["M9", 160.864, 210.540], ["M9", 160.864, 214.540], ["M9", 160.864, 218.540], ["M9", 160.864, 252.540], ["M9", 160.864, 256.540], ["M9", 160.864, 260.540], ["M9", 160.864, 264.540], ["M9", 160.864, 268.540], ["M9", 210.864, 2.540], ["M9", 210.864, 6.540], ["M9", 210.864, 10.540], ["M9", 210.864, 14.540], ["M9", 210.864, 18.540], ["M9", 210.864, 52.540], ["M9", 210.864, 56.540], ["M9", 210.864, 60.540], ["M9", 210.864, 64.540], ["M9", 210.864, 68.540], ["M9", 210.864, 102.540], ["M9", 210.864, 106.540], ["M9", 210.864, 110.540], ["M9", 210.864, 114.540], ["M9", 210.864, 118.540], ["M9", 210.864, 152.540], ["M9", 210.864, 156.540], ["M9", 210.864, 160.540], ["M9", 210.864, 164.540], ["M9", 210.864, 168.540], ["M9", 210.864, 202.540], ["M9", 210.864, 206.540], ["M9", 210.864, 210.540], ["M9", 210.864, 214.540], ["M9", 210.864, 218.540], ["M9", 210.864, 252.540], ["M9", 210.864, 256.540], ["M9", 210.864, 260.540], ["M9", 210.864, 264.540], ["M9", 210.864, 268.540], ["M9", 260.864, 2.540], ["M9", 260.864, 6.540], ["M9", 260.864, 10.540], ["M9", 260.864, 14.540], ["M9", 260.864, 18.540], ["M9", 260.864, 52.540], ["M9", 260.864, 56.540], ["M9", 260.864, 60.540], ["M9", 260.864, 64.540], ["M9", 260.864, 68.540], ["M9", 260.864, 102.540], ["M9", 260.864, 106.540], ["M9", 260.864, 110.540], ["M9", 260.864, 114.540], ["M9", 260.864, 118.540], ["M9", 260.864, 152.540], ["M9", 260.864, 156.540], ["M9", 260.864, 160.540], ["M9", 260.864, 164.540], ["M9", 260.864, 168.540], ["M9", 260.864, 202.540], ["M9", 260.864, 206.540], ["M9", 260.864, 210.540], ["M9", 260.864, 214.540], ["M9", 260.864, 218.540], ["M9", 260.864, 252.540], ["M9", 260.864, 256.540], ["M9", 260.864, 260.540], ["M9", 260.864, 264.540], ["M9", 260.864, 268.540], ["M9", 310.864, 2.540], ["M9", 310.864, 6.540], ["M9", 310.864, 10.540], ["M9", 310.864, 14.540], ["M9", 310.864, 18.540], ["M9", 310.864, 52.540], ["M9", 310.864, 56.540], ["M9", 310.864, 60.540], ["M9", 310.864, 64.540], ["M9", 310.864, 68.540], ["M9", 310.864, 102.540], ["M9", 310.864, 106.540], ["M9", 310.864, 110.540], ["M9", 310.864, 114.540], ["M9", 310.864, 118.540], ["M9", 310.864, 152.540], ["M9", 310.864, 156.540], ["M9", 310.864, 160.540], ["M9", 310.864, 164.540], ["M9", 310.864, 168.540], ["M9", 310.864, 202.540], ["M9", 310.864, 206.540], ["M9", 310.864, 210.540], ["M9", 310.864, 214.540], ["M9", 310.864, 218.540], ["M9", 310.864, 252.540], ["M9", 310.864, 256.540], ["M9", 310.864, 260.540], ["M9", 310.864, 264.540], ["M9", 310.864, 268.540], ["M9", 360.864, 2.540], ["M9", 360.864, 6.540], ["M9", 360.864, 10.540], ["M9", 360.864, 14.540], ["M9", 360.864, 18.540], ["M9", 360.864, 52.540], ["M9", 360.864, 56.540], ["M9", 360.864, 60.540], ["M9", 360.864, 64.540], ["M9", 360.864, 68.540], ["M9", 360.864, 102.540], ["M9", 360.864, 106.540], ["M9", 360.864, 110.540], ["M9", 360.864, 114.540], ["M9", 360.864, 118.540], ["M9", 360.864, 152.540], ["M9", 360.864, 156.540], ["M9", 360.864, 160.540], ["M9", 360.864, 164.540], ["M9", 360.864, 168.540], ["M9", 360.864, 202.540], ["M9", 360.864, 206.540], ["M9", 360.864, 210.540], ["M9", 360.864, 214.540], ["M9", 360.864, 218.540], ["M9", 360.864, 252.540], ["M9", 360.864, 256.540], ["M9", 360.864, 260.540], ["M9", 360.864, 264.540], ["M9", 360.864, 268.540], ["M9", 410.864, 2.540], ["M9", 410.864, 6.540], ["M9", 410.864, 10.540], ["M9", 410.864, 14.540], ["M9", 410.864, 18.540], ["M9", 410.864, 52.540], ["M9", 410.864, 56.540], ["M9", 410.864, 60.540], ["M9", 410.864, 64.540], ["M9", 410.864, 68.540], ["M9", 410.864, 102.540], ["M9", 410.864, 106.540], ["M9", 410.864, 110.540], ["M9", 410.864, 114.540], ["M9", 410.864, 118.540], ["M9", 410.864, 152.540], ["M9", 410.864, 156.540], ["M9", 410.864, 160.540], ["M9", 410.864, 164.540], ["M9", 410.864, 168.540], ["M9", 410.864, 202.540], ["M9", 410.864, 206.540], ["M9", 410.864, 210.540], ["M9", 410.864, 214.540], ["M9", 410.864, 218.540], ["M9", 410.864, 252.540], ["M9", 410.864, 256.540], ["M9", 410.864, 260.540], ["M9", 410.864, 264.540], ["M9", 410.864, 268.540], ["M9", 460.864, 2.540], ["M9", 460.864, 6.540], ["M9", 460.864, 10.540], ["M9", 460.864, 14.540], ["M9", 460.864, 18.540], ["M9", 460.864, 52.540], ["M9", 460.864, 56.540], ["M9", 460.864, 60.540], ["M9", 460.864, 64.540], ["M9", 460.864, 68.540], ["M9", 460.864, 102.540], ["M9", 460.864, 106.540], ["M9", 460.864, 110.540], ["M9", 460.864, 114.540], ["M9", 460.864, 118.540], ["M9", 460.864, 152.540], ["M9", 460.864, 156.540], ["M9", 460.864, 160.540], ["M9", 460.864, 164.540], ["M9", 460.864, 168.540], ["M9", 460.864, 202.540], ["M9", 460.864, 206.540], ["M9", 460.864, 210.540], ["M9", 460.864, 214.540], ["M9", 460.864, 218.540], ["M9", 460.864, 252.540], ["M9", 460.864, 256.540], ["M9", 460.864, 260.540], ["M9", 460.864, 264.540], ["M9", 460.864, 268.540], ["M9", 510.864, 2.540], ["M9", 510.864, 6.540], ["M9", 510.864, 10.540], ["M9", 510.864, 14.540], ["M9", 510.864, 18.540], ["M9", 510.864, 52.540], ["M9", 510.864, 56.540], ["M9", 510.864, 60.540], ["M9", 510.864, 64.540], ["M9", 510.864, 68.540], ["M9", 510.864, 102.540], ["M9", 510.864, 106.540], ["M9", 510.864, 110.540], ["M9", 510.864, 114.540], ["M9", 510.864, 118.540], ["M9", 510.864, 152.540], ["M9", 510.864, 156.540], ["M9", 510.864, 160.540], ["M9", 510.864, 164.540], ["M9", 510.864, 168.540], ["M9", 510.864, 202.540], ["M9", 510.864, 206.540], ["M9", 510.864, 210.540], ["M9", 510.864, 214.540], ["M9", 510.864, 218.540], ["M9", 510.864, 252.540], ["M9", 510.864, 256.540], ["M9", 510.864, 260.540], ["M9", 510.864, 264.540], ["M9", 510.864, 268.540], ["M9", 560.864, 2.540], ["M9", 560.864, 6.540], ["M9", 560.864, 10.540], ["M9", 560.864, 14.540], ["M9", 560.864, 18.540], ["M9", 560.864, 52.540], ["M9", 560.864, 56.540], ["M9", 560.864, 60.540], ["M9", 560.864, 64.540], ["M9", 560.864, 68.540], ["M9", 560.864, 102.540], ["M9", 560.864, 106.540], ["M9", 560.864, 110.540], ["M9", 560.864, 114.540], ["M9", 560.864, 118.540], ["M9", 560.864, 152.540], ["M9", 560.864, 156.540], ["M9", 560.864, 160.540], ["M9", 560.864, 164.540], ["M9", 560.864, 168.540], ["M9", 560.864, 202.540], ["M9", 560.864, 206.540], ["M9", 560.864, 210.540], ["M9", 560.864, 214.540], ["M9", 560.864, 218.540], ["M9", 560.864, 252.540], ["M9", 560.864, 256.540], ["M9", 560.864, 260.540], ["M9", 560.864, 264.540], ["M9", 560.864, 268.540], ["M9", 610.864, 2.540], ["M9", 610.864, 6.540], ["M9", 610.864, 10.540], ["M9", 610.864, 14.540], ["M9", 610.864, 18.540], ["M9", 610.864, 52.540], ["M9", 610.864, 56.540], ["M9", 610.864, 60.540], ["M9", 610.864, 64.540], ["M9", 610.864, 68.540], ["M9", 610.864, 102.540], ["M9", 610.864, 106.540], ["M9", 610.864, 110.540], ["M9", 610.864, 114.540], ["M9", 610.864, 118.540], ["M9", 610.864, 152.540], ["M9", 610.864, 156.540], ["M9", 610.864, 160.540], ["M9", 610.864, 164.540], ["M9", 610.864, 168.540], ["M9", 610.864, 202.540], ["M9", 610.864, 206.540], ["M9", 610.864, 210.540], ["M9", 610.864, 214.540], ["M9", 610.864, 218.540], ["M9", 610.864, 252.540], ["M9", 610.864, 256.540], ["M9", 610.864, 260.540], ["M9", 610.864, 264.540], ["M9", 610.864, 268.540], ["M9", 660.864, 2.540], ["M9", 660.864, 6.540], ["M9", 660.864, 10.540], ["M9", 660.864, 14.540], ["M9", 660.864, 18.540], ["M9", 660.864, 52.540], ["M9", 660.864, 56.540], ["M9", 660.864, 60.540], ["M9", 660.864, 64.540], ["M9", 660.864, 68.540], ["M9", 660.864, 102.540], ["M9", 660.864, 106.540], ["M9", 660.864, 110.540], ["M9", 660.864, 114.540], ["M9", 660.864, 118.540], ["M9", 660.864, 152.540], ["M9", 660.864, 156.540], ["M9", 660.864, 160.540], ["M9", 660.864, 164.540], ["M9", 660.864, 168.540], ["M9", 660.864, 202.540], ["M9", 660.864, 206.540], ["M9", 660.864, 210.540], ["M9", 660.864, 214.540], ["M9", 660.864, 218.540], ["M9", 660.864, 252.540], ["M9", 660.864, 256.540], ["M9", 660.864, 260.540], ["M9", 660.864, 264.540], ["M9", 660.864, 268.540], ["M9", 710.864, 2.540], ["M9", 710.864, 6.540], ["M9", 710.864, 10.540], ["M9", 710.864, 14.540], ["M9", 710.864, 18.540], ["M9", 710.864, 52.540], ["M9", 710.864, 56.540], ["M9", 710.864, 60.540], ["M9", 710.864, 64.540], ["M9", 710.864, 68.540], ["M9", 710.864, 102.540], ["M9", 710.864, 106.540], ["M9", 710.864, 110.540], ["M9", 710.864, 114.540], ["M9", 710.864, 118.540], ["M9", 710.864, 152.540], ["M9", 710.864, 156.540], ["M9", 710.864, 160.540], ["M9", 710.864, 164.540], ["M9", 710.864, 168.540], ["M9", 710.864, 202.540], ["M9", 710.864, 206.540], ["M9", 710.864, 210.540], ["M9", 710.864, 214.540], ["M9", 710.864, 218.540], ["M9", 710.864, 252.540], ["M9", 710.864, 256.540], ["M9", 710.864, 260.540], ["M9", 710.864, 264.540], ["M9", 710.864, 268.540], ["M9", 760.864, 2.540], ["M9", 760.864, 6.540], ["M9", 760.864, 10.540], ["M9", 760.864, 14.540], ["M9", 760.864, 18.540], ["M9", 760.864, 52.540], ["M9", 760.864, 56.540], ["M9", 760.864, 60.540], ["M9", 760.864, 64.540], ["M9", 760.864, 68.540], ["M9", 760.864, 102.540], ["M9", 760.864, 106.540], ["M9", 760.864, 110.540], ["M9", 760.864, 114.540], ["M9", 760.864, 118.540], ["M9", 760.864, 152.540], ["M9", 760.864, 156.540], ["M9", 760.864, 160.540], ["M9", 760.864, 164.540], ["M9", 760.864, 168.540], ["M9", 760.864, 202.540], ["M9", 760.864, 206.540], ["M9", 760.864, 210.540], ["M9", 760.864, 214.540], ["M9", 760.864, 218.540], ["M9", 760.864, 252.540], ["M9", 760.864, 256.540], ["M9", 760.864, 260.540], ["M9", 760.864, 264.540], ["M9", 760.864, 268.540]]
# End of bump feed points
