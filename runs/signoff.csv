name,figure,value
cbc_slice,bench_cycles,61517
cbc_slice,bench_hit_latency_cycles,10
cbc_slice,bench_payload_read_bytes_per_cycle,32
cbc_slice,bench_payload_write_bytes_per_cycle,32
cbc_slice,bench_slice_lookup_pct,100
cbc_slice,cell_area_um2,5055.43
cbc_slice,core_area_um2,14203.4
cbc_slice,die_area_um2,14203.4
cbc_slice,excepted_endpoints,0
cbc_slice,exceptions,4
cbc_slice,hold_slack_ns,0.010047
cbc_slice,period_ns,1.25
cbc_slice,power_mw,4.17815
cbc_slice,setup_slack_ns,0.203113
cbc_slice,synth_cells,22057
cbc_slice,timed_endpoints,33846
cbc_slice,wire_length_um,197360
