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
from = ["core_active", "core_done", "core_error_kind", "core_error_mark", "u_apb_registers.abort_acknowledge", "u_apb_registers.abort_token", "u_apb_registers.commit_acknowledge", "u_apb_registers.commit_token", "u_apb_registers.start_acknowledge", "u_apb_registers.start_token"]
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
scheme = "qualified"
from = ["start_layer", "start_count", "u_apb_registers.weight_address", "u_apb_registers.weight_word"]
reason = "copied by the core in the cycle after its synchronizer has seen the request; the APB side holds N and the layer until the core acknowledges, and the weight word and address from the commit until an APB reset clears them, at least one pclk period after the request leaves, which is after the copy"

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
sources.VDD = [["M9", 9.214, 24.415], ["M9", 9.214, 28.415], ["M9", 9.214, 32.415], ["M9", 9.214, 36.415], ["M9", 9.214, 40.415], ["M9", 18.214, 24.415], ["M9", 18.214, 28.415], ["M9", 18.214, 32.415], ["M9", 18.214, 36.415], ["M9", 18.214, 40.415], ["M9", 9.214, 124.415], ["M9", 9.214, 128.415], ["M9", 9.214, 132.415], ["M9", 9.214, 136.415], ["M9", 9.214, 140.415], ["M9", 18.214, 124.415], ["M9", 18.214, 128.415], ["M9", 18.214, 132.415], ["M9", 18.214, 136.415], ["M9", 18.214, 140.415], ["M9", 9.214, 224.415], ["M9", 9.214, 228.415], ["M9", 9.214, 232.415], ["M9", 9.214, 236.415], ["M9", 9.214, 240.415], ["M9", 18.214, 224.415], ["M9", 18.214, 228.415], ["M9", 18.214, 232.415], ["M9", 18.214, 236.415], ["M9", 18.214, 240.415], ["M9", 59.214, 74.415], ["M9", 59.214, 78.415], ["M9", 59.214, 82.415], ["M9", 59.214, 86.415], ["M9", 59.214, 90.415], ["M9", 68.214, 74.415], ["M9", 68.214, 78.415], ["M9", 68.214, 82.415], ["M9", 68.214, 86.415], ["M9", 68.214, 90.415], ["M9", 59.214, 174.415], ["M9", 59.214, 178.415], ["M9", 59.214, 182.415], ["M9", 59.214, 186.415], ["M9", 59.214, 190.415], ["M9", 68.214, 174.415], ["M9", 68.214, 178.415], ["M9", 68.214, 182.415], ["M9", 68.214, 186.415], ["M9", 68.214, 190.415], ["M9", 59.214, 274.415], ["M9", 59.214, 278.415], ["M9", 59.214, 282.415], ["M9", 59.214, 286.415], ["M9", 59.214, 290.415], ["M9", 68.214, 274.415], ["M9", 68.214, 278.415], ["M9", 68.214, 282.415], ["M9", 68.214, 286.415], ["M9", 68.214, 290.415], ["M9", 109.214, 24.415], ["M9", 109.214, 28.415], ["M9", 109.214, 32.415], ["M9", 109.214, 36.415], ["M9", 109.214, 40.415], ["M9", 118.214, 24.415], ["M9", 118.214, 28.415], ["M9", 118.214, 32.415], ["M9", 118.214, 36.415], ["M9", 118.214, 40.415], ["M9", 109.214, 124.415], ["M9", 109.214, 128.415], ["M9", 109.214, 132.415], ["M9", 109.214, 136.415], ["M9", 109.214, 140.415], ["M9", 118.214, 124.415], ["M9", 118.214, 128.415], ["M9", 118.214, 132.415], ["M9", 118.214, 136.415], ["M9", 118.214, 140.415], ["M9", 109.214, 224.415], ["M9", 109.214, 228.415], ["M9", 109.214, 232.415], ["M9", 109.214, 236.415], ["M9", 109.214, 240.415], ["M9", 118.214, 224.415], ["M9", 118.214, 228.415], ["M9", 118.214, 232.415], ["M9", 118.214, 236.415], ["M9", 118.214, 240.415], ["M9", 159.214, 74.415], ["M9", 159.214, 78.415], ["M9", 159.214, 82.415], ["M9", 159.214, 86.415], ["M9", 159.214, 90.415], ["M9", 168.214, 74.415], ["M9", 168.214, 78.415], ["M9", 168.214, 82.415], ["M9", 168.214, 86.415], ["M9", 168.214, 90.415], ["M9", 159.214, 174.415], ["M9", 159.214, 178.415], ["M9", 159.214, 182.415], ["M9", 159.214, 186.415], ["M9", 159.214, 190.415], ["M9", 168.214, 174.415], ["M9", 168.214, 178.415], ["M9", 168.214, 182.415], ["M9", 168.214, 186.415], ["M9", 168.214, 190.415], ["M9", 159.214, 274.415], ["M9", 159.214, 278.415], ["M9", 159.214, 282.415], ["M9", 159.214, 286.415], ["M9", 159.214, 290.415], ["M9", 168.214, 274.415], ["M9", 168.214, 278.415], ["M9", 168.214, 282.415], ["M9", 168.214, 286.415], ["M9", 168.214, 290.415], ["M9", 209.214, 24.415], ["M9", 209.214, 28.415], ["M9", 209.214, 32.415], ["M9", 209.214, 36.415], ["M9", 209.214, 40.415], ["M9", 218.214, 24.415], ["M9", 218.214, 28.415], ["M9", 218.214, 32.415], ["M9", 218.214, 36.415], ["M9", 218.214, 40.415], ["M9", 209.214, 124.415], ["M9", 209.214, 128.415], ["M9", 209.214, 132.415], ["M9", 209.214, 136.415], ["M9", 209.214, 140.415], ["M9", 218.214, 124.415], ["M9", 218.214, 128.415], ["M9", 218.214, 132.415], ["M9", 218.214, 136.415], ["M9", 218.214, 140.415], ["M9", 209.214, 224.415], ["M9", 209.214, 228.415], ["M9", 209.214, 232.415], ["M9", 209.214, 236.415], ["M9", 209.214, 240.415], ["M9", 218.214, 224.415], ["M9", 218.214, 228.415], ["M9", 218.214, 232.415], ["M9", 218.214, 236.415], ["M9", 218.214, 240.415], ["M9", 259.214, 74.415], ["M9", 259.214, 78.415], ["M9", 259.214, 82.415], ["M9", 259.214, 86.415], ["M9", 259.214, 90.415], ["M9", 268.214, 74.415], ["M9", 268.214, 78.415], ["M9", 268.214, 82.415], ["M9", 268.214, 86.415], ["M9", 268.214, 90.415], ["M9", 259.214, 174.415], ["M9", 259.214, 178.415], ["M9", 259.214, 182.415], ["M9", 259.214, 186.415], ["M9", 259.214, 190.415], ["M9", 268.214, 174.415], ["M9", 268.214, 178.415], ["M9", 268.214, 182.415], ["M9", 268.214, 186.415], ["M9", 268.214, 190.415], ["M9", 259.214, 274.415], ["M9", 259.214, 278.415], ["M9", 259.214, 282.415], ["M9", 259.214, 286.415], ["M9", 259.214, 290.415], ["M9", 268.214, 274.415], ["M9", 268.214, 278.415], ["M9", 268.214, 282.415], ["M9", 268.214, 286.415], ["M9", 268.214, 290.415], ["M9", 309.214, 24.415], ["M9", 309.214, 28.415], ["M9", 309.214, 32.415], ["M9", 309.214, 36.415], ["M9", 309.214, 40.415], ["M9", 318.214, 24.415], ["M9", 318.214, 28.415], ["M9", 318.214, 32.415], ["M9", 318.214, 36.415], ["M9", 318.214, 40.415], ["M9", 309.214, 124.415], ["M9", 309.214, 128.415], ["M9", 309.214, 132.415], ["M9", 309.214, 136.415], ["M9", 309.214, 140.415], ["M9", 318.214, 124.415], ["M9", 318.214, 128.415], ["M9", 318.214, 132.415], ["M9", 318.214, 136.415], ["M9", 318.214, 140.415], ["M9", 309.214, 224.415], ["M9", 309.214, 228.415], ["M9", 309.214, 232.415], ["M9", 309.214, 236.415], ["M9", 309.214, 240.415], ["M9", 318.214, 224.415], ["M9", 318.214, 228.415], ["M9", 318.214, 232.415], ["M9", 318.214, 236.415], ["M9", 318.214, 240.415], ["M9", 359.214, 74.415], ["M9", 359.214, 78.415], ["M9", 359.214, 82.415], ["M9", 359.214, 86.415], ["M9", 359.214, 90.415], ["M9", 368.214, 74.415], ["M9", 368.214, 78.415], ["M9", 368.214, 82.415], ["M9", 368.214, 86.415], ["M9", 368.214, 90.415], ["M9", 359.214, 174.415], ["M9", 359.214, 178.415], ["M9", 359.214, 182.415], ["M9", 359.214, 186.415], ["M9", 359.214, 190.415], ["M9", 368.214, 174.415], ["M9", 368.214, 178.415], ["M9", 368.214, 182.415], ["M9", 368.214, 186.415], ["M9", 368.214, 190.415], ["M9", 359.214, 274.415], ["M9", 359.214, 278.415], ["M9", 359.214, 282.415], ["M9", 359.214, 286.415], ["M9", 359.214, 290.415], ["M9", 368.214, 274.415], ["M9", 368.214, 278.415], ["M9", 368.214, 282.415], ["M9", 368.214, 286.415], ["M9", 368.214, 290.415], ["M9", 409.214, 24.415], ["M9", 409.214, 28.415], ["M9", 409.214, 32.415], ["M9", 409.214, 36.415], ["M9", 409.214, 40.415], ["M9", 418.214, 24.415], ["M9", 418.214, 28.415], ["M9", 418.214, 32.415], ["M9", 418.214, 36.415], ["M9", 418.214, 40.415], ["M9", 409.214, 124.415], ["M9", 409.214, 128.415], ["M9", 409.214, 132.415], ["M9", 409.214, 136.415], ["M9", 409.214, 140.415], ["M9", 418.214, 124.415], ["M9", 418.214, 128.415], ["M9", 418.214, 132.415], ["M9", 418.214, 136.415], ["M9", 418.214, 140.415], ["M9", 409.214, 224.415], ["M9", 409.214, 228.415], ["M9", 409.214, 232.415], ["M9", 409.214, 236.415], ["M9", 409.214, 240.415], ["M9", 418.214, 224.415], ["M9", 418.214, 228.415], ["M9", 418.214, 232.415], ["M9", 418.214, 236.415], ["M9", 418.214, 240.415], ["M9", 459.214, 74.415], ["M9", 459.214, 78.415], ["M9", 459.214, 82.415], ["M9", 459.214, 86.415], ["M9", 459.214, 90.415], ["M9", 468.214, 74.415], ["M9", 468.214, 78.415], ["M9", 468.214, 82.415], ["M9", 468.214, 86.415], ["M9", 468.214, 90.415], ["M9", 459.214, 174.415], ["M9", 459.214, 178.415], ["M9", 459.214, 182.415], ["M9", 459.214, 186.415], ["M9", 459.214, 190.415], ["M9", 468.214, 174.415], ["M9", 468.214, 178.415], ["M9", 468.214, 182.415], ["M9", 468.214, 186.415], ["M9", 468.214, 190.415], ["M9", 459.214, 274.415], ["M9", 459.214, 278.415], ["M9", 459.214, 282.415], ["M9", 459.214, 286.415], ["M9", 459.214, 290.415], ["M9", 468.214, 274.415], ["M9", 468.214, 278.415], ["M9", 468.214, 282.415], ["M9", 468.214, 286.415], ["M9", 468.214, 290.415], ["M9", 509.214, 24.415], ["M9", 509.214, 28.415], ["M9", 509.214, 32.415], ["M9", 509.214, 36.415], ["M9", 509.214, 40.415], ["M9", 518.214, 24.415], ["M9", 518.214, 28.415], ["M9", 518.214, 32.415], ["M9", 518.214, 36.415], ["M9", 518.214, 40.415], ["M9", 509.214, 124.415], ["M9", 509.214, 128.415], ["M9", 509.214, 132.415], ["M9", 509.214, 136.415], ["M9", 509.214, 140.415], ["M9", 518.214, 124.415], ["M9", 518.214, 128.415], ["M9", 518.214, 132.415], ["M9", 518.214, 136.415], ["M9", 518.214, 140.415], ["M9", 509.214, 224.415], ["M9", 509.214, 228.415], ["M9", 509.214, 232.415], ["M9", 509.214, 236.415], ["M9", 509.214, 240.415], ["M9", 518.214, 224.415], ["M9", 518.214, 228.415], ["M9", 518.214, 232.415], ["M9", 518.214, 236.415], ["M9", 518.214, 240.415], ["M9", 559.214, 74.415], ["M9", 559.214, 78.415], ["M9", 559.214, 82.415], ["M9", 559.214, 86.415], ["M9", 559.214, 90.415], ["M9", 568.214, 74.415], ["M9", 568.214, 78.415], ["M9", 568.214, 82.415], ["M9", 568.214, 86.415], ["M9", 568.214, 90.415], ["M9", 559.214, 174.415], ["M9", 559.214, 178.415], ["M9", 559.214, 182.415], ["M9", 559.214, 186.415], ["M9", 559.214, 190.415], ["M9", 568.214, 174.415], ["M9", 568.214, 178.415], ["M9", 568.214, 182.415], ["M9", 568.214, 186.415], ["M9", 568.214, 190.415], ["M9", 559.214, 274.415], ["M9", 559.214, 278.415], ["M9", 559.214, 282.415], ["M9", 559.214, 286.415], ["M9", 559.214, 290.415], ["M9", 568.214, 274.415], ["M9", 568.214, 278.415], ["M9", 568.214, 282.415], ["M9", 568.214, 286.415], ["M9", 568.214, 290.415], ["M9", 609.214, 24.415], ["M9", 609.214, 28.415], ["M9", 609.214, 32.415], ["M9", 609.214, 36.415], ["M9", 609.214, 40.415], ["M9", 618.214, 24.415], ["M9", 618.214, 28.415], ["M9", 618.214, 32.415], ["M9", 618.214, 36.415], ["M9", 618.214, 40.415], ["M9", 609.214, 124.415], ["M9", 609.214, 128.415], ["M9", 609.214, 132.415], ["M9", 609.214, 136.415], ["M9", 609.214, 140.415], ["M9", 618.214, 124.415], ["M9", 618.214, 128.415], ["M9", 618.214, 132.415], ["M9", 618.214, 136.415], ["M9", 618.214, 140.415], ["M9", 609.214, 224.415], ["M9", 609.214, 228.415], ["M9", 609.214, 232.415], ["M9", 609.214, 236.415], ["M9", 609.214, 240.415], ["M9", 618.214, 224.415], ["M9", 618.214, 228.415], ["M9", 618.214, 232.415], ["M9", 618.214, 236.415], ["M9", 618.214, 240.415], ["M9", 659.214, 74.415], ["M9", 659.214, 78.415], ["M9", 659.214, 82.415], ["M9", 659.214, 86.415], ["M9", 659.214, 90.415], ["M9", 668.214, 74.415], ["M9", 668.214, 78.415], ["M9", 668.214, 82.415], ["M9", 668.214, 86.415], ["M9", 668.214, 90.415], ["M9", 659.214, 174.415], ["M9", 659.214, 178.415], ["M9", 659.214, 182.415], ["M9", 659.214, 186.415], ["M9", 659.214, 190.415], ["M9", 668.214, 174.415], ["M9", 668.214, 178.415], ["M9", 668.214, 182.415], ["M9", 668.214, 186.415], ["M9", 668.214, 190.415], ["M9", 659.214, 274.415], ["M9", 659.214, 278.415], ["M9", 659.214, 282.415], ["M9", 659.214, 286.415], ["M9", 659.214, 290.415], ["M9", 668.214, 274.415], ["M9", 668.214, 278.415], ["M9", 668.214, 282.415], ["M9", 668.214, 286.415], ["M9", 668.214, 290.415], ["M9", 709.214, 24.415], ["M9", 709.214, 28.415], ["M9", 709.214, 32.415], ["M9", 709.214, 36.415], ["M9", 709.214, 40.415], ["M9", 718.214, 24.415], ["M9", 718.214, 28.415], ["M9", 718.214, 32.415], ["M9", 718.214, 36.415], ["M9", 718.214, 40.415], ["M9", 709.214, 124.415], ["M9", 709.214, 128.415], ["M9", 709.214, 132.415], ["M9", 709.214, 136.415], ["M9", 709.214, 140.415], ["M9", 718.214, 124.415], ["M9", 718.214, 128.415], ["M9", 718.214, 132.415], ["M9", 718.214, 136.415], ["M9", 718.214, 140.415], ["M9", 709.214, 224.415], ["M9", 709.214, 228.415], ["M9", 709.214, 232.415], ["M9", 709.214, 236.415], ["M9", 709.214, 240.415], ["M9", 718.214, 224.415], ["M9", 718.214, 228.415], ["M9", 718.214, 232.415], ["M9", 718.214, 236.415], ["M9", 718.214, 240.415], ["M9", 759.214, 74.415], ["M9", 759.214, 78.415], ["M9", 759.214, 82.415], ["M9", 759.214, 86.415], ["M9", 759.214, 90.415], ["M9", 768.214, 74.415], ["M9", 768.214, 78.415], ["M9", 768.214, 82.415], ["M9", 768.214, 86.415], ["M9", 768.214, 90.415], ["M9", 759.214, 174.415], ["M9", 759.214, 178.415], ["M9", 759.214, 182.415], ["M9", 759.214, 186.415], ["M9", 759.214, 190.415], ["M9", 768.214, 174.415], ["M9", 768.214, 178.415], ["M9", 768.214, 182.415], ["M9", 768.214, 186.415], ["M9", 768.214, 190.415], ["M9", 759.214, 274.415], ["M9", 759.214, 278.415], ["M9", 759.214, 282.415], ["M9", 759.214, 286.415], ["M9", 759.214, 290.415], ["M9", 768.214, 274.415], ["M9", 768.214, 278.415], ["M9", 768.214, 282.415], ["M9", 768.214, 286.415], ["M9", 768.214, 290.415]]
sources.VSS = [["M9", 4.714, 71.290], ["M9", 4.714, 75.290], ["M9", 4.714, 79.290], ["M9", 4.714, 83.290], ["M9", 4.714, 87.290], ["M9", 13.714, 71.290], ["M9", 13.714, 75.290], ["M9", 13.714, 79.290], ["M9", 13.714, 83.290], ["M9", 13.714, 87.290], ["M9", 4.714, 171.290], ["M9", 4.714, 175.290], ["M9", 4.714, 179.290], ["M9", 4.714, 183.290], ["M9", 4.714, 187.290], ["M9", 13.714, 171.290], ["M9", 13.714, 175.290], ["M9", 13.714, 179.290], ["M9", 13.714, 183.290], ["M9", 13.714, 187.290], ["M9", 4.714, 271.290], ["M9", 4.714, 275.290], ["M9", 4.714, 279.290], ["M9", 4.714, 283.290], ["M9", 4.714, 287.290], ["M9", 13.714, 271.290], ["M9", 13.714, 275.290], ["M9", 13.714, 279.290], ["M9", 13.714, 283.290], ["M9", 13.714, 287.290], ["M9", 54.714, 21.290], ["M9", 54.714, 25.290], ["M9", 54.714, 29.290], ["M9", 54.714, 33.290], ["M9", 54.714, 37.290], ["M9", 63.714, 21.290], ["M9", 63.714, 25.290], ["M9", 63.714, 29.290], ["M9", 63.714, 33.290], ["M9", 63.714, 37.290], ["M9", 54.714, 121.290], ["M9", 54.714, 125.290], ["M9", 54.714, 129.290], ["M9", 54.714, 133.290], ["M9", 54.714, 137.290], ["M9", 63.714, 121.290], ["M9", 63.714, 125.290], ["M9", 63.714, 129.290], ["M9", 63.714, 133.290], ["M9", 63.714, 137.290], ["M9", 54.714, 221.290], ["M9", 54.714, 225.290], ["M9", 54.714, 229.290], ["M9", 54.714, 233.290], ["M9", 54.714, 237.290], ["M9", 63.714, 221.290], ["M9", 63.714, 225.290], ["M9", 63.714, 229.290], ["M9", 63.714, 233.290], ["M9", 63.714, 237.290], ["M9", 104.714, 71.290], ["M9", 104.714, 75.290], ["M9", 104.714, 79.290], ["M9", 104.714, 83.290], ["M9", 104.714, 87.290], ["M9", 113.714, 71.290], ["M9", 113.714, 75.290], ["M9", 113.714, 79.290], ["M9", 113.714, 83.290], ["M9", 113.714, 87.290], ["M9", 104.714, 171.290], ["M9", 104.714, 175.290], ["M9", 104.714, 179.290], ["M9", 104.714, 183.290], ["M9", 104.714, 187.290], ["M9", 113.714, 171.290], ["M9", 113.714, 175.290], ["M9", 113.714, 179.290], ["M9", 113.714, 183.290], ["M9", 113.714, 187.290], ["M9", 104.714, 271.290], ["M9", 104.714, 275.290], ["M9", 104.714, 279.290], ["M9", 104.714, 283.290], ["M9", 104.714, 287.290], ["M9", 113.714, 271.290], ["M9", 113.714, 275.290], ["M9", 113.714, 279.290], ["M9", 113.714, 283.290], ["M9", 113.714, 287.290], ["M9", 154.714, 21.290], ["M9", 154.714, 25.290], ["M9", 154.714, 29.290], ["M9", 154.714, 33.290], ["M9", 154.714, 37.290], ["M9", 163.714, 21.290], ["M9", 163.714, 25.290], ["M9", 163.714, 29.290], ["M9", 163.714, 33.290], ["M9", 163.714, 37.290], ["M9", 154.714, 121.290], ["M9", 154.714, 125.290], ["M9", 154.714, 129.290], ["M9", 154.714, 133.290], ["M9", 154.714, 137.290], ["M9", 163.714, 121.290], ["M9", 163.714, 125.290], ["M9", 163.714, 129.290], ["M9", 163.714, 133.290], ["M9", 163.714, 137.290], ["M9", 154.714, 221.290], ["M9", 154.714, 225.290], ["M9", 154.714, 229.290], ["M9", 154.714, 233.290], ["M9", 154.714, 237.290], ["M9", 163.714, 221.290], ["M9", 163.714, 225.290], ["M9", 163.714, 229.290], ["M9", 163.714, 233.290], ["M9", 163.714, 237.290], ["M9", 204.714, 71.290], ["M9", 204.714, 75.290], ["M9", 204.714, 79.290], ["M9", 204.714, 83.290], ["M9", 204.714, 87.290], ["M9", 213.714, 71.290], ["M9", 213.714, 75.290], ["M9", 213.714, 79.290], ["M9", 213.714, 83.290], ["M9", 213.714, 87.290], ["M9", 204.714, 171.290], ["M9", 204.714, 175.290], ["M9", 204.714, 179.290], ["M9", 204.714, 183.290], ["M9", 204.714, 187.290], ["M9", 213.714, 171.290], ["M9", 213.714, 175.290], ["M9", 213.714, 179.290], ["M9", 213.714, 183.290], ["M9", 213.714, 187.290], ["M9", 204.714, 271.290], ["M9", 204.714, 275.290], ["M9", 204.714, 279.290], ["M9", 204.714, 283.290], ["M9", 204.714, 287.290], ["M9", 213.714, 271.290], ["M9", 213.714, 275.290], ["M9", 213.714, 279.290], ["M9", 213.714, 283.290], ["M9", 213.714, 287.290], ["M9", 254.714, 21.290], ["M9", 254.714, 25.290], ["M9", 254.714, 29.290], ["M9", 254.714, 33.290], ["M9", 254.714, 37.290], ["M9", 263.714, 21.290], ["M9", 263.714, 25.290], ["M9", 263.714, 29.290], ["M9", 263.714, 33.290], ["M9", 263.714, 37.290], ["M9", 254.714, 121.290], ["M9", 254.714, 125.290], ["M9", 254.714, 129.290], ["M9", 254.714, 133.290], ["M9", 254.714, 137.290], ["M9", 263.714, 121.290], ["M9", 263.714, 125.290], ["M9", 263.714, 129.290], ["M9", 263.714, 133.290], ["M9", 263.714, 137.290], ["M9", 254.714, 221.290], ["M9", 254.714, 225.290], ["M9", 254.714, 229.290], ["M9", 254.714, 233.290], ["M9", 254.714, 237.290], ["M9", 263.714, 221.290], ["M9", 263.714, 225.290], ["M9", 263.714, 229.290], ["M9", 263.714, 233.290], ["M9", 263.714, 237.290], ["M9", 304.714, 71.290], ["M9", 304.714, 75.290], ["M9", 304.714, 79.290], ["M9", 304.714, 83.290], ["M9", 304.714, 87.290], ["M9", 313.714, 71.290], ["M9", 313.714, 75.290], ["M9", 313.714, 79.290], ["M9", 313.714, 83.290], ["M9", 313.714, 87.290], ["M9", 304.714, 171.290], ["M9", 304.714, 175.290], ["M9", 304.714, 179.290], ["M9", 304.714, 183.290], ["M9", 304.714, 187.290], ["M9", 313.714, 171.290], ["M9", 313.714, 175.290], ["M9", 313.714, 179.290], ["M9", 313.714, 183.290], ["M9", 313.714, 187.290], ["M9", 304.714, 271.290], ["M9", 304.714, 275.290], ["M9", 304.714, 279.290], ["M9", 304.714, 283.290], ["M9", 304.714, 287.290], ["M9", 313.714, 271.290], ["M9", 313.714, 275.290], ["M9", 313.714, 279.290], ["M9", 313.714, 283.290], ["M9", 313.714, 287.290], ["M9", 354.714, 21.290], ["M9", 354.714, 25.290], ["M9", 354.714, 29.290], ["M9", 354.714, 33.290], ["M9", 354.714, 37.290], ["M9", 363.714, 21.290], ["M9", 363.714, 25.290], ["M9", 363.714, 29.290], ["M9", 363.714, 33.290], ["M9", 363.714, 37.290], ["M9", 354.714, 121.290], ["M9", 354.714, 125.290], ["M9", 354.714, 129.290], ["M9", 354.714, 133.290], ["M9", 354.714, 137.290], ["M9", 363.714, 121.290], ["M9", 363.714, 125.290], ["M9", 363.714, 129.290], ["M9", 363.714, 133.290], ["M9", 363.714, 137.290], ["M9", 354.714, 221.290], ["M9", 354.714, 225.290], ["M9", 354.714, 229.290], ["M9", 354.714, 233.290], ["M9", 354.714, 237.290], ["M9", 363.714, 221.290], ["M9", 363.714, 225.290], ["M9", 363.714, 229.290], ["M9", 363.714, 233.290], ["M9", 363.714, 237.290], ["M9", 404.714, 71.290], ["M9", 404.714, 75.290], ["M9", 404.714, 79.290], ["M9", 404.714, 83.290], ["M9", 404.714, 87.290], ["M9", 413.714, 71.290], ["M9", 413.714, 75.290], ["M9", 413.714, 79.290], ["M9", 413.714, 83.290], ["M9", 413.714, 87.290], ["M9", 404.714, 171.290], ["M9", 404.714, 175.290], ["M9", 404.714, 179.290], ["M9", 404.714, 183.290], ["M9", 404.714, 187.290], ["M9", 413.714, 171.290], ["M9", 413.714, 175.290], ["M9", 413.714, 179.290], ["M9", 413.714, 183.290], ["M9", 413.714, 187.290], ["M9", 404.714, 271.290], ["M9", 404.714, 275.290], ["M9", 404.714, 279.290], ["M9", 404.714, 283.290], ["M9", 404.714, 287.290], ["M9", 413.714, 271.290], ["M9", 413.714, 275.290], ["M9", 413.714, 279.290], ["M9", 413.714, 283.290], ["M9", 413.714, 287.290], ["M9", 454.714, 21.290], ["M9", 454.714, 25.290], ["M9", 454.714, 29.290], ["M9", 454.714, 33.290], ["M9", 454.714, 37.290], ["M9", 463.714, 21.290], ["M9", 463.714, 25.290], ["M9", 463.714, 29.290], ["M9", 463.714, 33.290], ["M9", 463.714, 37.290], ["M9", 454.714, 121.290], ["M9", 454.714, 125.290], ["M9", 454.714, 129.290], ["M9", 454.714, 133.290], ["M9", 454.714, 137.290], ["M9", 463.714, 121.290], ["M9", 463.714, 125.290], ["M9", 463.714, 129.290], ["M9", 463.714, 133.290], ["M9", 463.714, 137.290], ["M9", 454.714, 221.290], ["M9", 454.714, 225.290], ["M9", 454.714, 229.290], ["M9", 454.714, 233.290], ["M9", 454.714, 237.290], ["M9", 463.714, 221.290], ["M9", 463.714, 225.290], ["M9", 463.714, 229.290], ["M9", 463.714, 233.290], ["M9", 463.714, 237.290], ["M9", 504.714, 71.290], ["M9", 504.714, 75.290], ["M9", 504.714, 79.290], ["M9", 504.714, 83.290], ["M9", 504.714, 87.290], ["M9", 513.714, 71.290], ["M9", 513.714, 75.290], ["M9", 513.714, 79.290], ["M9", 513.714, 83.290], ["M9", 513.714, 87.290], ["M9", 504.714, 171.290], ["M9", 504.714, 175.290], ["M9", 504.714, 179.290], ["M9", 504.714, 183.290], ["M9", 504.714, 187.290], ["M9", 513.714, 171.290], ["M9", 513.714, 175.290], ["M9", 513.714, 179.290], ["M9", 513.714, 183.290], ["M9", 513.714, 187.290], ["M9", 504.714, 271.290], ["M9", 504.714, 275.290], ["M9", 504.714, 279.290], ["M9", 504.714, 283.290], ["M9", 504.714, 287.290], ["M9", 513.714, 271.290], ["M9", 513.714, 275.290], ["M9", 513.714, 279.290], ["M9", 513.714, 283.290], ["M9", 513.714, 287.290], ["M9", 554.714, 21.290], ["M9", 554.714, 25.290], ["M9", 554.714, 29.290], ["M9", 554.714, 33.290], ["M9", 554.714, 37.290], ["M9", 563.714, 21.290], ["M9", 563.714, 25.290], ["M9", 563.714, 29.290], ["M9", 563.714, 33.290], ["M9", 563.714, 37.290], ["M9", 554.714, 121.290], ["M9", 554.714, 125.290], ["M9", 554.714, 129.290], ["M9", 554.714, 133.290], ["M9", 554.714, 137.290], ["M9", 563.714, 121.290], ["M9", 563.714, 125.290], ["M9", 563.714, 129.290], ["M9", 563.714, 133.290], ["M9", 563.714, 137.290], ["M9", 554.714, 221.290], ["M9", 554.714, 225.290], ["M9", 554.714, 229.290], ["M9", 554.714, 233.290], ["M9", 554.714, 237.290], ["M9", 563.714, 221.290], ["M9", 563.714, 225.290], ["M9", 563.714, 229.290], ["M9", 563.714, 233.290], ["M9", 563.714, 237.290], ["M9", 604.714, 71.290], ["M9", 604.714, 75.290], ["M9", 604.714, 79.290], ["M9", 604.714, 83.290], ["M9", 604.714, 87.290], ["M9", 613.714, 71.290], ["M9", 613.714, 75.290], ["M9", 613.714, 79.290], ["M9", 613.714, 83.290], ["M9", 613.714, 87.290], ["M9", 604.714, 171.290], ["M9", 604.714, 175.290], ["M9", 604.714, 179.290], ["M9", 604.714, 183.290], ["M9", 604.714, 187.290], ["M9", 613.714, 171.290], ["M9", 613.714, 175.290], ["M9", 613.714, 179.290], ["M9", 613.714, 183.290], ["M9", 613.714, 187.290], ["M9", 604.714, 271.290], ["M9", 604.714, 275.290], ["M9", 604.714, 279.290], ["M9", 604.714, 283.290], ["M9", 604.714, 287.290], ["M9", 613.714, 271.290], ["M9", 613.714, 275.290], ["M9", 613.714, 279.290], ["M9", 613.714, 283.290], ["M9", 613.714, 287.290], ["M9", 654.714, 21.290], ["M9", 654.714, 25.290], ["M9", 654.714, 29.290], ["M9", 654.714, 33.290], ["M9", 654.714, 37.290], ["M9", 663.714, 21.290], ["M9", 663.714, 25.290], ["M9", 663.714, 29.290], ["M9", 663.714, 33.290], ["M9", 663.714, 37.290], ["M9", 654.714, 121.290], ["M9", 654.714, 125.290], ["M9", 654.714, 129.290], ["M9", 654.714, 133.290], ["M9", 654.714, 137.290], ["M9", 663.714, 121.290], ["M9", 663.714, 125.290], ["M9", 663.714, 129.290], ["M9", 663.714, 133.290], ["M9", 663.714, 137.290], ["M9", 654.714, 221.290], ["M9", 654.714, 225.290], ["M9", 654.714, 229.290], ["M9", 654.714, 233.290], ["M9", 654.714, 237.290], ["M9", 663.714, 221.290], ["M9", 663.714, 225.290], ["M9", 663.714, 229.290], ["M9", 663.714, 233.290], ["M9", 663.714, 237.290], ["M9", 704.714, 71.290], ["M9", 704.714, 75.290], ["M9", 704.714, 79.290], ["M9", 704.714, 83.290], ["M9", 704.714, 87.290], ["M9", 713.714, 71.290], ["M9", 713.714, 75.290], ["M9", 713.714, 79.290], ["M9", 713.714, 83.290], ["M9", 713.714, 87.290], ["M9", 704.714, 171.290], ["M9", 704.714, 175.290], ["M9", 704.714, 179.290], ["M9", 704.714, 183.290], ["M9", 704.714, 187.290], ["M9", 713.714, 171.290], ["M9", 713.714, 175.290], ["M9", 713.714, 179.290], ["M9", 713.714, 183.290], ["M9", 713.714, 187.290], ["M9", 704.714, 271.290], ["M9", 704.714, 275.290], ["M9", 704.714, 279.290], ["M9", 704.714, 283.290], ["M9", 704.714, 287.290], ["M9", 713.714, 271.290], ["M9", 713.714, 275.290], ["M9", 713.714, 279.290], ["M9", 713.714, 283.290], ["M9", 713.714, 287.290], ["M9", 754.714, 21.290], ["M9", 754.714, 25.290], ["M9", 754.714, 29.290], ["M9", 754.714, 33.290], ["M9", 754.714, 37.290], ["M9", 763.714, 21.290], ["M9", 763.714, 25.290], ["M9", 763.714, 29.290], ["M9", 763.714, 33.290], ["M9", 763.714, 37.290], ["M9", 754.714, 121.290], ["M9", 754.714, 125.290], ["M9", 754.714, 129.290], ["M9", 754.714, 133.290], ["M9", 754.714, 137.290], ["M9", 763.714, 121.290], ["M9", 763.714, 125.290], ["M9", 763.714, 129.290], ["M9", 763.714, 133.290], ["M9", 763.714, 137.290], ["M9", 754.714, 221.290], ["M9", 754.714, 225.290], ["M9", 754.714, 229.290], ["M9", 754.714, 233.290], ["M9", 754.714, 237.290], ["M9", 763.714, 221.290], ["M9", 763.714, 225.290], ["M9", 763.714, 229.290], ["M9", 763.714, 233.290], ["M9", 763.714, 237.290]]
# End of bump feed points
