# Tabor-PBA partition sign-off
include = "signoff/pba_partition.limits.toml"
design = "designs/pba_partition.json"

[files]
synth = "build/pba_partition/synth/netlist.v"
odb = "build/pba_partition/final.odb"
gds = "build/pba_partition/final.gds"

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
