# pucch_top, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# axi_aclk is clk divided by two outside the block, and rises 0 to 100 ps after clk at the pins
create_clock -name axi_clk -period 1777.6 [get_ports axi_aclk]
set_clock_latency -source -early 0 [get_clocks axi_clk]
set_clock_latency -source -late 100 [get_clocks axi_clk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# test held off
# capture is timed in this mode, so only the shift paths and the test overrides are left out;
# the clamp enable stays a timed register output
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pucch_top_ports.sdc]

# scan ports
# They carry data only while scan_en is high, at the shift rate that the shift mode
# times, so this mode leaves out their setup; their hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
