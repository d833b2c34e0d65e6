# pucch_slice, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan held off
# capture is timed in this mode, so only the shift path through the scan mux is left out
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pucch_slice_ports.sdc]

# scan ports
# They carry data only while scan_en is high, at the shift rate that the shift mode
# times, so this mode leaves out their setup; their hold stays checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
