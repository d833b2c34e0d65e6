name,figure,value
pucch_slice,cell_area_um2,16258.2
pucch_slice,core_area_um2,36562.7
pucch_slice,die_area_um2,36976.9
pucch_slice,excepted_endpoints,68
pucch_slice,exceptions,4
pucch_slice,hold_slack_ns,-0.003573
pucch_slice,period_ns,0.8888
pucch_slice,power_mw,72.7444
pucch_slice,setup_slack_ns,-0.020525
pucch_slice,synth_cells,111434
pucch_slice,timed_endpoints,48358
pucch_slice,wire_length_um,769591
