# pucch_slice, scan shift (ps, fF)

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift
# every flop takes its scan input, so the functional paths into the chains are left out
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pucch_slice_ports.sdc]
