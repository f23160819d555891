name,figure,value
cbc_slice,bench_cycles,37595
cbc_slice,bench_free_way_miss_cycles,2
cbc_slice,bench_hit_latency_cycles,10
cbc_slice,bench_payload_read_bytes_per_cycle,32
cbc_slice,bench_payload_write_bytes_per_cycle,32
cbc_slice,bench_slice_lookup_pct,100
cbc_slice,bench_staging_miss_cycles_b1,2
cbc_slice,bench_staging_miss_cycles_b2,2
cbc_slice,bench_staging_miss_cycles_b3,2.83
cbc_slice,bench_staging_miss_cycles_b4,3.84
cbc_slice,bench_staging_read_bytes_per_cycle_b2,32
cbc_slice,bench_staging_read_bytes_per_cycle_b4,32
cbc_slice,bench_staging_write_bytes_per_cycle_b1,16
cbc_slice,bench_staging_write_bytes_per_cycle_b2,32
cbc_slice,bench_staging_write_bytes_per_cycle_b3,32
cbc_slice,bench_staging_write_bytes_per_cycle_b4,32
cbc_slice,cell_area_um2,5076.84
cbc_slice,core_area_um2,14203.4
cbc_slice,die_area_um2,14203.4
cbc_slice,excepted_endpoints,0
cbc_slice,exceptions,4
cbc_slice,hold_slack_ns,0.012594
cbc_slice,period_ns,1.25
cbc_slice,power_mw,4.30731
cbc_slice,setup_slack_ns,0.183902
cbc_slice,synth_cells,22183
cbc_slice,timed_endpoints,33980
cbc_slice,wire_length_um,202633
cbc_slice_b,bench_cycles,37607
cbc_slice_b,bench_free_way_miss_cycles,2
cbc_slice_b,bench_hit_latency_cycles,10
cbc_slice_b,bench_payload_read_bytes_per_cycle,32
cbc_slice_b,bench_payload_write_bytes_per_cycle,32
cbc_slice_b,bench_slice_lookup_pct,100
cbc_slice_b,bench_staging_miss_cycles_b1,2
cbc_slice_b,bench_staging_miss_cycles_b2,2
cbc_slice_b,bench_staging_miss_cycles_b3,2.83
cbc_slice_b,bench_staging_miss_cycles_b4,3.84
cbc_slice_b,bench_staging_read_bytes_per_cycle_b2,32
cbc_slice_b,bench_staging_read_bytes_per_cycle_b4,32
cbc_slice_b,bench_staging_write_bytes_per_cycle_b1,16
cbc_slice_b,bench_staging_write_bytes_per_cycle_b2,32
cbc_slice_b,bench_staging_write_bytes_per_cycle_b3,32
cbc_slice_b,bench_staging_write_bytes_per_cycle_b4,32
cbc_slice_b,cell_area_um2,5077.34
cbc_slice_b,core_area_um2,14203.4
cbc_slice_b,die_area_um2,14203.4
cbc_slice_b,eco_moved_pct,0.0326468
cbc_slice_b,excepted_endpoints,0
cbc_slice_b,exceptions,4
cbc_slice_b,hold_slack_ns,0.012594
cbc_slice_b,period_ns,1.25
cbc_slice_b,power_mw,4.30561
cbc_slice_b,setup_slack_ns,0.183867
cbc_slice_b,synth_cells,22098
cbc_slice_b,timed_endpoints,33980
cbc_slice_b,wire_length_um,202700
cbc_top,bench_cycles,37595
cbc_top,bench_free_way_miss_cycles,2
cbc_top,bench_hit_latency_cycles,10
cbc_top,bench_payload_read_bytes_per_cycle,32
cbc_top,bench_payload_write_bytes_per_cycle,32
cbc_top,bench_slice_lookup_pct,100
cbc_top,bench_staging_miss_cycles_b1,2
cbc_top,bench_staging_miss_cycles_b2,2
cbc_top,bench_staging_miss_cycles_b3,2.83
cbc_top,bench_staging_miss_cycles_b4,3.84
cbc_top,bench_staging_read_bytes_per_cycle_b2,32
cbc_top,bench_staging_read_bytes_per_cycle_b4,32
cbc_top,bench_staging_write_bytes_per_cycle_b1,16
cbc_top,bench_staging_write_bytes_per_cycle_b2,32
cbc_top,bench_staging_write_bytes_per_cycle_b3,32
cbc_top,bench_staging_write_bytes_per_cycle_b4,32
cbc_top,cell_area_um2,11105.4
cbc_top,core_area_um2,100449
cbc_top,die_area_um2,100449
cbc_top,excepted_endpoints,788
cbc_top,exceptions,11
cbc_top,hold_slack_ns,0.010732
cbc_top,max_delays_ns,1.25
cbc_top,period_ns,1.25
cbc_top,power_mw,34.7838
cbc_top,setup_slack_ns,0.038962
cbc_top,synth_cells,43110
cbc_top,timed_endpoints,66472
cbc_top,wire_length_um,992965
cbc_top_b,bench_cycles,37607
cbc_top_b,bench_free_way_miss_cycles,2
cbc_top_b,bench_hit_latency_cycles,10
cbc_top_b,bench_payload_read_bytes_per_cycle,32
cbc_top_b,bench_payload_write_bytes_per_cycle,32
cbc_top_b,bench_slice_lookup_pct,100
cbc_top_b,bench_staging_miss_cycles_b1,2
cbc_top_b,bench_staging_miss_cycles_b2,2
cbc_top_b,bench_staging_miss_cycles_b3,2.83
cbc_top_b,bench_staging_miss_cycles_b4,3.84
cbc_top_b,bench_staging_read_bytes_per_cycle_b2,32
cbc_top_b,bench_staging_read_bytes_per_cycle_b4,32
cbc_top_b,bench_staging_write_bytes_per_cycle_b1,16
cbc_top_b,bench_staging_write_bytes_per_cycle_b2,32
cbc_top_b,bench_staging_write_bytes_per_cycle_b3,32
cbc_top_b,bench_staging_write_bytes_per_cycle_b4,32
cbc_top_b,cell_area_um2,11112.7
cbc_top_b,core_area_um2,100449
cbc_top_b,die_area_um2,100449
cbc_top_b,eco_moved_pct,0.0092885
cbc_top_b,excepted_endpoints,788
cbc_top_b,exceptions,11
cbc_top_b,hold_slack_ns,0.010732
cbc_top_b,max_delays_ns,1.25
cbc_top_b,period_ns,1.25
cbc_top_b,power_mw,34.7756
cbc_top_b,setup_slack_ns,0.040664
cbc_top_b,synth_cells,43188
cbc_top_b,timed_endpoints,66504
cbc_top_b,wire_length_um,993691
