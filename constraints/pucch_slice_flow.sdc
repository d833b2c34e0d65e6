# pucch_slice, for the flow's own repair after the clock tree (ps, fF)

# core clock
create_clock -name core_clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_en is left free, so that repair sees the shift paths' hold and the functional
# paths together; sign-off holds it in each mode

source [file join [file dirname [info script]] pucch_slice_ports.sdc]
