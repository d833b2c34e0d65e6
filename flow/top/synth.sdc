# Yosys reads only the period from this file. The mode files in constraints/ source their
# neighbours, which ORFS's copy of an SDC in its results folder can't find.
create_clock -name core_clk -period 888.8 [get_ports clk]
create_clock -name axi_clk -period 1777.6 [get_ports axi_aclk]
