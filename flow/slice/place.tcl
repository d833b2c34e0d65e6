source [file join [file dirname [info script]] .. common kit.tcl]
source [file join [file dirname [info script]] .. common timing_classes.tcl]
set build $::env(BUILD_DIR)

suppress_message STA 1212
read_kit_lefs
read_db $build/4_global_place.odb
read_kit_liberty slow
# The flow SDC leaves scan_en free, so that its net gets a buffer tree here; the
# functional SDC holds it by case analysis, under which repair leaves it on one
# unbuffered net.
read_constraints constraints/pucch_slice_flow.sdc

# One tie cell for each load. Synthesis shares a tie cell among many loads, and repair
# then hangs a buffer tree on the weak tie cell, whose first level reached 797 ps of
# slew in the slice.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
set_kit_parasitics
estimate_parasitics -placement

# a buffer on every port but the clock, then slew, capacitance and fanout
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
buffer_ports -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing at SS, ideal clocks, in func
read_constraints constraints/pucch_slice_func.sdc
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_timing_classes $build/reports/5_place_classes.rpt
report_design_area

write_db $build/5_place.odb
