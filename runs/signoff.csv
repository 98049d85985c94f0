name,figure,value
link_tx,bench_payload_full_gbps,476.09
link_tx,bench_payload_half_gbps,238.04
link_tx,cell_area_um2,8106.45
link_tx,core_area_um2,38755.8
link_tx,die_area_um2,39628.9
link_tx,excepted_endpoints,8946
link_tx,exceptions,32
link_tx,hold_slack_ns,0.008367
link_tx,max_delays_ns,1.941
link_tx,multicycles,0
link_tx,period_ns,0.941176
link_tx,power_mw,170.326
link_tx,setup_slack_ns,0.00899
link_tx,synth_cells,47971
link_tx,timed_endpoints,52780
link_tx,wire_length_um,486237
link_tx-eco,bench_payload_full_gbps,476.09
link_tx-eco,bench_payload_half_gbps,238.04
link_tx-eco,cell_area_um2,8163.33
link_tx-eco,core_area_um2,38755.8
link_tx-eco,die_area_um2,39628.9
link_tx-eco,excepted_endpoints,8946
link_tx-eco,exceptions,33
link_tx-eco,hold_slack_ns,0.001594
link_tx-eco,max_delays_ns,1.941
link_tx-eco,multicycles,0
link_tx-eco,period_ns,0.941176
link_tx-eco,power_mw,170.783
link_tx-eco,setup_slack_ns,0.004555
link_tx-eco,synth_cells,47974
link_tx-eco,timed_endpoints,52780
link_tx-eco,wire_length_um,486395
link_tx-power,bench_payload_full_gbps,476.09
link_tx-power,bench_payload_half_gbps,238.04
link_tx-power,cell_area_um2,8821.75
link_tx-power,core_area_um2,38755.8
link_tx-power,die_area_um2,39628.9
link_tx-power,excepted_endpoints,10065
link_tx-power,exceptions,33
link_tx-power,hold_slack_ns,0.001719
link_tx-power,max_delays_ns,1.941
link_tx-power,multicycles,0
link_tx-power,period_ns,0.941176
link_tx-power,power_mw,171.558
link_tx-power,setup_slack_ns,0.00501
link_tx-power,synth_cells,51795
link_tx-power,timed_endpoints,56676
link_tx-power,wire_length_um,528070
