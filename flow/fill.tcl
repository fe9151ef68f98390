# Filler cells of the kit, largest first: decaps, then plain fillers down to
# the half-site filler. The filler placer fills each threshold-voltage
# implant with its own flavor, so all three flavors are listed (with the
# flops' flavor alone it stopped with DPL-0050 on the RVT implant, run r18).

set fill_cells {}
foreach flavor {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
