name,figure,value
partition,bench_cycles,4477
partition,bench_drain_cycles,1024
partition,bench_records_per_cycle,1
partition,bench_virus_end_ns,3281.5
partition,bench_virus_start_ns,282.5
partition,cell_area_um2,4882.59
partition,core_area_um2,9832.75
partition,die_area_um2,10052.5
partition,excepted_endpoints,0
partition,exceptions,2
partition,hold_slack_ns,0.005136
partition,period_ns,1
partition,power_mw,20.9388
partition,setup_slack_ns,0.005453
partition,synth_cells,26126
partition,timed_endpoints,26318
partition,wire_length_um,223814
partition_1100mhz,bench_cycles,4502
partition_1100mhz,bench_drain_cycles,1024
partition_1100mhz,bench_records_per_cycle,1
partition_1100mhz,bench_virus_end_ns,3001.64
partition_1100mhz,bench_virus_start_ns,272.545
partition_1100mhz,cell_area_um2,4870.62
partition_1100mhz,core_area_um2,9832.75
partition_1100mhz,die_area_um2,10052.5
partition_1100mhz,excepted_endpoints,0
partition_1100mhz,exceptions,2
partition_1100mhz,hold_slack_ns,0.008627
partition_1100mhz,period_ns,0.909
partition_1100mhz,power_mw,23.2167
partition_1100mhz,setup_slack_ns,0.006525
partition_1100mhz,synth_cells,25952
partition_1100mhz,timed_endpoints,26318
partition_1100mhz,wire_length_um,239372
partition_eco,bench_cycles,4477
partition_eco,bench_drain_cycles,1024
partition_eco,bench_records_per_cycle,1
partition_eco,bench_virus_end_ns,3281.5
partition_eco,bench_virus_start_ns,282.5
partition_eco,cell_area_um2,4968.25
partition_eco,core_area_um2,9832.75
partition_eco,die_area_um2,10052.5
partition_eco,excepted_endpoints,0
partition_eco,exceptions,2
partition_eco,hold_slack_ns,0.006388
partition_eco,period_ns,1
partition_eco,power_mw,21.2647
partition_eco,setup_slack_ns,0.006532
partition_eco,synth_cells,26450
partition_eco,timed_endpoints,26318
partition_eco,wire_length_um,229090
partition_narrow,bench_cycles,4477
partition_narrow,bench_drain_cycles,1024
partition_narrow,bench_records_per_cycle,1
partition_narrow,bench_virus_end_ns,3281.5
partition_narrow,bench_virus_start_ns,282.5
partition_narrow,cell_area_um2,4903.91
partition_narrow,core_area_um2,9829.49
partition_narrow,die_area_um2,10044.8
partition_narrow,excepted_endpoints,0
partition_narrow,exceptions,2
partition_narrow,hold_slack_ns,0.005716
partition_narrow,period_ns,1
partition_narrow,power_mw,20.5367
partition_narrow,setup_slack_ns,0.012093
partition_narrow,synth_cells,26450
partition_narrow,timed_endpoints,26318
partition_narrow,wire_length_um,219475
resolver,bench_cycles,4477
resolver,bench_drain_cycles,1024
resolver,bench_records_per_cycle,1
resolver,bench_virus_end_ns,3281.5
resolver,bench_virus_start_ns,282.5
resolver,cell_area_um2,4453.69
resolver,core_area_um2,110442
resolver,die_area_um2,111240
resolver,excepted_endpoints,676
resolver,exceptions,9
resolver,hold_slack_ns,0.00699
resolver,max_delays_ns,38
resolver,period_ns,1
resolver,power_mw,187.736
resolver,setup_slack_ns,0.052446
resolver,synth_cells,17388
resolver,timed_endpoints,38848
resolver,wire_length_um,755515
resolver_1100mhz,bench_cycles,4502
resolver_1100mhz,bench_drain_cycles,1024
resolver_1100mhz,bench_records_per_cycle,1
resolver_1100mhz,bench_virus_end_ns,3001.64
resolver_1100mhz,bench_virus_start_ns,272.545
resolver_1100mhz,cell_area_um2,4433.14
resolver_1100mhz,core_area_um2,110442
resolver_1100mhz,die_area_um2,111240
resolver_1100mhz,excepted_endpoints,676
resolver_1100mhz,exceptions,9
resolver_1100mhz,hold_slack_ns,0.005866
resolver_1100mhz,max_delays_ns,37.727
resolver_1100mhz,period_ns,0.909
resolver_1100mhz,power_mw,208.933
resolver_1100mhz,setup_slack_ns,0.010523
resolver_1100mhz,synth_cells,17442
resolver_1100mhz,timed_endpoints,38848
resolver_1100mhz,wire_length_um,759395
resolver_eco,bench_cycles,4477
resolver_eco,bench_drain_cycles,1024
resolver_eco,bench_records_per_cycle,1
resolver_eco,bench_virus_end_ns,3281.5
resolver_eco,bench_virus_start_ns,282.5
resolver_eco,cell_area_um2,4453.69
resolver_eco,core_area_um2,110442
resolver_eco,die_area_um2,111240
resolver_eco,excepted_endpoints,676
resolver_eco,exceptions,9
resolver_eco,hold_slack_ns,0.00699
resolver_eco,max_delays_ns,38
resolver_eco,period_ns,1
resolver_eco,power_mw,190.338
resolver_eco,setup_slack_ns,0.052446
resolver_eco,synth_cells,17388
resolver_eco,timed_endpoints,38848
resolver_eco,wire_length_um,755515
resolver_narrow,bench_cycles,4477
resolver_narrow,bench_drain_cycles,1024
resolver_narrow,bench_records_per_cycle,1
resolver_narrow,bench_virus_end_ns,3281.5
resolver_narrow,bench_virus_start_ns,282.5
resolver_narrow,cell_area_um2,4385.59
resolver_narrow,core_area_um2,107868
resolver_narrow,die_area_um2,108610
resolver_narrow,excepted_endpoints,676
resolver_narrow,exceptions,9
resolver_narrow,hold_slack_ns,0.007219
resolver_narrow,max_delays_ns,38
resolver_narrow,period_ns,1
resolver_narrow,power_mw,187.473
resolver_narrow,setup_slack_ns,0.045536
resolver_narrow,synth_cells,17388
resolver_narrow,timed_endpoints,38848
resolver_narrow,wire_length_um,780917
