name,figure,value
jpf-base,cell_area_um2,26271
jpf-base,core_area_um2,71390.7
jpf-base,die_area_um2,73765.5
jpf-base,excepted_endpoints,6406
jpf-base,exceptions,12
jpf-base,hold_slack_ns,-0.127506
jpf-base,max_delays_ns,12.193
jpf-base,period_ns,0.943
jpf-base,power_mw,183.061
jpf-base,setup_slack_ns,-0.574294
jpf-base,timed_endpoints,126073
jpf-base,wire_length_um,2.20713e+06
