name,figure,value
chip,bench_bestbin_overhead_cycles,21
chip,bench_busy_from_ns,3.1443e+06
chip,bench_busy_to_ns,4.24153e+06
chip,bench_mbist_cycles,10246
chip,bench_offset_latency_cycles,8
chip,bench_sweep_cycles_per_pair,1024
chip,cell_area_um2,473250
chip,core_area_um2,3.60506e+06
chip,die_area_um2,6.76e+06
chip,excepted_endpoints,1396
chip,exceptions,28
chip,hold_slack_ns,-0.066142
chip,max_delays_ns,28.775
chip,multicycles,8
chip,period_ns,9.775
chip,power_mw,70.6876
chip,setup_slack_ns,0.109016
chip,synth_cells,20794
chip,timed_endpoints,40155
chip,wire_length_um,1.99225e+06
correlator,bench_bestbin_overhead_cycles,21
correlator,bench_busy_from_ns,3.1443e+06
correlator,bench_busy_to_ns,4.24153e+06
correlator,bench_mbist_cycles,10246
correlator,bench_offset_latency_cycles,8
correlator,bench_sweep_cycles_per_pair,1024
correlator,cell_area_um2,204194
correlator,core_area_um2,294205
correlator,die_area_um2,303567
correlator,excepted_endpoints,0
correlator,exceptions,2
correlator,hold_slack_ns,0.03863
correlator,period_ns,9.775
correlator,power_mw,19.2254
correlator,setup_slack_ns,2.15424
correlator,synth_cells,8091
correlator,timed_endpoints,13028
correlator,wire_length_um,373395
