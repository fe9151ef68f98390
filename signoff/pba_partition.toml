# Tabor-PBA partition sign-off
include = "signoff/pba_partition.limits.toml"
design = "designs/pba_partition.json"

[files]
synth = "build/pba_partition/synth.v"
odb = "build/pba_partition/final.odb"
gds = "build/pba_partition/final.gds"

# port budgets: the top registers every partition port in its bus stages,
# so each side of a crossing gets the same share of the cycle
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the top's bus stage flops drive and load every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/pba_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pba_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pba_partition_capture.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"

# the top's staging SRAMs, for the bench around the partition
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"
