# pucch_slice ports, common to every mode (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# typical-only SRAM views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Every slice port meets a top register across the channel (the clamp too in the north row).
# The top's register, up to 150 um of channel wire and the clamp get 60% of the period,
# which leaves the slice 330 ps for its own pin-to-register path.
set outside 533.3

# ingest, job dispatch, commands
set slice_inputs [get_ports {rst_n re_data* re_valid job_data* job_valid cmd_data* cmd_valid stat_ready}]
set_input_delay {*}$core_edge -max $outside $slice_inputs
set_input_delay {*}$core_edge -min 0 $slice_inputs

# statistics and handshakes
set slice_outputs [get_ports {re_ready job_ready stat_data* stat_valid}]
set_output_delay {*}$core_edge -max $outside $slice_outputs
set_output_delay {*}$core_edge -min 0 $slice_outputs

# scan chains
set_input_delay {*}$core_edge -max $outside [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $outside [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
