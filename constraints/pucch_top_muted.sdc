# pucch_top, muted to 16 antennas (ps, fF)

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
# scan and the test overrides are static while the block runs muted
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# north row off
# With VDD_AG removed every clamp holds its output at 0 and the clock gates of
# slices 4 to 7 stay shut, so only the south row and the top are timed.
set_case_analysis 0 [get_pins {g_north*u_and/B}]
set_case_analysis 0 [get_pins {u_power_control.g_gate*u_icg/ENA}]

source [file join [file dirname [info script]] pucch_top_ports.sdc]

# scan ports
# They carry data only while scan_en is high, at the shift rate that the shift mode
# times, so this mode leaves out their setup; their hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
