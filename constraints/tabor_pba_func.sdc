# Top functional mode: the base constraints, and the exceptions of the scan
# paths, which exist once the flow's tree stage has stitched the chains. The
# early sign-off of the synthesized netlist reads the base alone
# (tests/run_all.sh), since an exception that matches no path fails there.
source constraints/tabor_pba_func_base.sdc

# Scan is idle in this mode: the base holds the scan enable at 0, so no scan
# register selects its scan input, and the scan outputs are read only in
# shift mode, whose SDC times both at the shift clock. The scan ports' setup
# paths are therefore false here; hold stays checked. The proof is the chain
# check (checks/scan_chains.py, make netsim), which traces the enable of
# every scan register and of every partition back to the scan_enable port
# through buffers alone, none inverting.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
# Two chains begin at APB registers, so their scan inputs cross from core_clk
# to apb_clk. They are bounded rather than cut, as every crossing must be,
# at the scan I/O budget plus two core periods: the input delay counts from
# core_clk's mean register arrival (708.6 ps in run r40), and the scan
# inputs' wires cross the die to reach the APB registers (627 ps there).
set_max_delay 6500 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks apb_clk]
# The scan outputs are sampled only in shift mode (doc/interface.rst)
set_false_path -setup -to [get_ports scan_out*]
