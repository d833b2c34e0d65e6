# pucch_top, scan shift (ps, fF)

# clocks
# the tester drives both clocks at the shift rate, in phase; the divider's window stays
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_aclk]
set_clock_latency -source -early 0 [get_clocks axi_clk]
set_clock_latency -source -late 100 [get_clocks axi_clk]
set_clock_uncertainty -setup 25 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# shift
# every flop takes its scan input, and test_mode opens the clamps and clock gates and holds
# pwr_ag_req high, so the functional paths into the chains are left out
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] pucch_top_ports.sdc]
