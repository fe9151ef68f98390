# Tabor-PBA top sign-off
include = "signoff/tabor_pba.limits.toml"
design = "designs/tabor_pba.json"

[files]
synth = "build/tabor_pba/synth.v"
odb = "build/tabor_pba/final.odb"
gds = "build/tabor_pba/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/tabor_pba_func.sdc"]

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

# the hardened partition, from its own flow; its timing views join with the
# fast and typical abstracts of the next milestone
[[macro]]
name = "pba_partition"
lef = "build/pba_partition/pba_partition.lef"

# scan
[[inserted]]
hold = { scan_enable = 0, scan_clock_select = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; scan_out is tied low in the RTL"
