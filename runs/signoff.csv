name,figure,value
psp_detector,bench_steady_end_ns,11132.3
psp_detector,bench_steady_start_ns,5903.7
psp_detector,bench_throughput_mbd,881.32
psp_detector,cell_area_um2,17748.3
psp_detector,core_area_um2,38832.8
psp_detector,die_area_um2,40601.3
psp_detector,excepted_endpoints,9694
psp_detector,exceptions,37
psp_detector,hold_slack_ns,0.005845
psp_detector,max_delays_ns,23.851
psp_detector,period_ns,0.851
psp_detector,power_mw,199.406
psp_detector,setup_slack_ns,0.037227
psp_detector,synth_cells,100331
psp_detector,timed_endpoints,206060
psp_detector,wire_length_um,984157
psp_detector_1250mhz,bench_steady_end_ns,10490.8
psp_detector_1250mhz,bench_steady_start_ns,5575.6
psp_detector_1250mhz,bench_throughput_mbd,937.5
psp_detector_1250mhz,cell_area_um2,17692.6
psp_detector_1250mhz,core_area_um2,38832.8
psp_detector_1250mhz,die_area_um2,40601.3
psp_detector_1250mhz,excepted_endpoints,9688
psp_detector_1250mhz,exceptions,37
psp_detector_1250mhz,hold_slack_ns,0.002634
psp_detector_1250mhz,max_delays_ns,23.8
psp_detector_1250mhz,period_ns,0.8
psp_detector_1250mhz,power_mw,211.086
psp_detector_1250mhz,setup_slack_ns,0.030667
psp_detector_1250mhz,synth_cells,100429
psp_detector_1250mhz,timed_endpoints,206056
psp_detector_1250mhz,wire_length_um,982062
