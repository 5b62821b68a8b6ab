name,figure,value
demux,aspect_ratio,1.6
demux,bench_cycles,16140
demux,bench_desc_latency_cycles,11
demux,bench_idle_end_ns,18763.4
demux,bench_idle_start_ns,18065.9
demux,bench_ingest_gbps,110.1
demux,bench_load_end_ns,8013.01
demux,bench_load_start_ns,3363.9
demux,cell_area_um2,22603.3
demux,core_area_um2,84469.8
demux,die_area_um2,87071.3
demux,excepted_endpoints,344
demux,exceptions,12
demux,hold_slack_ns,-0.02245
demux,max_delays_ns,1.16
demux,period_ns,1.16257
demux,power_mw,151.091
demux,setup_slack_ns,-0.169982
demux,synth_cells,121659
demux,timed_endpoints,87906
demux,wire_length_um,1.97851e+06
