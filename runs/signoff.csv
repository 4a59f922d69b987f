name,figure,value
ofb_slice,bench_line_gbps,960.71
ofb_slice,bench_return_latency_cycles,11
ofb_slice,bench_return_latency_spread_cycles,0
ofb_slice,bench_slices,8
ofb_slice,cell_area_um2,1860
ofb_slice,core_area_um2,12697.9
ofb_slice,die_area_um2,12773.5
ofb_slice,excepted_endpoints,0
ofb_slice,exceptions,4
ofb_slice,hold_slack_ns,0.006923
ofb_slice,period_ns,0.666667
ofb_slice,power_mw,45.43
ofb_slice,setup_slack_ns,0.040403
ofb_slice,synth_cells,7654
ofb_slice,timed_endpoints,12658
ofb_slice,wire_length_um,146981
ofb_slice_compact,bench_line_gbps,960.71
ofb_slice_compact,bench_return_latency_cycles,11
ofb_slice_compact,bench_return_latency_spread_cycles,0
ofb_slice_compact,bench_slices,8
ofb_slice_compact,cell_area_um2,1862.23
ofb_slice_compact,core_area_um2,12702.5
ofb_slice_compact,die_area_um2,12768.4
ofb_slice_compact,excepted_endpoints,0
ofb_slice_compact,exceptions,4
ofb_slice_compact,hold_slack_ns,0.009647
ofb_slice_compact,period_ns,0.666667
ofb_slice_compact,power_mw,45.3682
ofb_slice_compact,setup_slack_ns,0.058002
ofb_slice_compact,synth_cells,7654
ofb_slice_compact,timed_endpoints,12658
ofb_slice_compact,wire_length_um,148882
ofb_slice_fast,bench_line_gbps,1088.15
ofb_slice_fast,bench_return_latency_cycles,11
ofb_slice_fast,bench_return_latency_spread_cycles,0
ofb_slice_fast,bench_slices,8
ofb_slice_fast,cell_area_um2,1818.08
ofb_slice_fast,core_area_um2,12702.5
ofb_slice_fast,die_area_um2,12768.4
ofb_slice_fast,excepted_endpoints,0
ofb_slice_fast,exceptions,4
ofb_slice_fast,hold_slack_ns,0.010483
ofb_slice_fast,period_ns,0.588235
ofb_slice_fast,power_mw,51.5492
ofb_slice_fast,setup_slack_ns,0.014355
ofb_slice_fast,synth_cells,7654
ofb_slice_fast,timed_endpoints,12658
ofb_slice_fast,wire_length_um,149842
ofb_slice_spare,bench_line_gbps,1088.15
ofb_slice_spare,bench_return_latency_cycles,11
ofb_slice_spare,bench_return_latency_spread_cycles,0
ofb_slice_spare,bench_slices,8
ofb_slice_spare,cell_area_um2,1869.91
ofb_slice_spare,core_area_um2,12702.5
ofb_slice_spare,die_area_um2,12768.4
ofb_slice_spare,excepted_endpoints,0
ofb_slice_spare,exceptions,4
ofb_slice_spare,hold_slack_ns,0.010059
ofb_slice_spare,period_ns,0.588235
ofb_slice_spare,power_mw,51.5193
ofb_slice_spare,setup_slack_ns,0.007619
ofb_slice_spare,synth_cells,7654
ofb_slice_spare,timed_endpoints,12690
ofb_slice_spare,wire_length_um,150502
ofb_top,bench_line_gbps,960.71
ofb_top,bench_return_latency_cycles,11
ofb_top,bench_return_latency_spread_cycles,0
ofb_top,bench_slices,8
ofb_top,cell_area_um2,6547.5
ofb_top,core_area_um2,179009
ofb_top,die_area_um2,180000
ofb_top,excepted_endpoints,3670
ofb_top,exceptions,12
ofb_top,hold_slack_ns,0.001757
ofb_top,line_gbps_per_slice,120.089
ofb_top,max_delays_ns,6.66667
ofb_top,period_ns,0.666667
ofb_top,power_mw,405.48
ofb_top,setup_slack_ns,0.024947
ofb_top,synth_cells,30768
ofb_top,timed_endpoints,46368
ofb_top,wire_length_um,732082
ofb_top-eco,bench_line_gbps,960.71
ofb_top-eco,bench_return_latency_cycles,11
ofb_top-eco,bench_return_latency_spread_cycles,0
ofb_top-eco,bench_slices,8
ofb_top-eco,cell_area_um2,6592.43
ofb_top-eco,core_area_um2,179009
ofb_top-eco,die_area_um2,180000
ofb_top-eco,excepted_endpoints,3606
ofb_top-eco,exceptions,12
ofb_top-eco,hold_slack_ns,0.001976
ofb_top-eco,line_gbps_per_slice,120.089
ofb_top-eco,max_delays_ns,6.66667
ofb_top-eco,period_ns,0.666667
ofb_top-eco,power_mw,405.037
ofb_top-eco,setup_slack_ns,0.028793
ofb_top-eco,synth_cells,30120
ofb_top-eco,timed_endpoints,46360
ofb_top-eco,wire_length_um,744402
ofb_top_compact,bench_line_gbps,960.71
ofb_top_compact,bench_return_latency_cycles,11
ofb_top_compact,bench_return_latency_spread_cycles,0
ofb_top_compact,bench_slices,8
ofb_top_compact,cell_area_um2,5833.2
ofb_top_compact,core_area_um2,139512
ofb_top_compact,die_area_um2,140450
ofb_top_compact,excepted_endpoints,3670
ofb_top_compact,exceptions,12
ofb_top_compact,hold_slack_ns,0.001217
ofb_top_compact,line_gbps_per_slice,120.089
ofb_top_compact,max_delays_ns,6.66667
ofb_top_compact,period_ns,0.666667
ofb_top_compact,power_mw,399.442
ofb_top_compact,setup_slack_ns,0.02334
ofb_top_compact,synth_cells,26004
ofb_top_compact,timed_endpoints,41228
ofb_top_compact,wire_length_um,585357
ofb_top_fast,bench_line_gbps,1088.15
ofb_top_fast,bench_return_latency_cycles,11
ofb_top_fast,bench_return_latency_spread_cycles,0
ofb_top_fast,bench_slices,8
ofb_top_fast,cell_area_um2,5954.31
ofb_top_fast,core_area_um2,139512
ofb_top_fast,die_area_um2,140450
ofb_top_fast,excepted_endpoints,3670
ofb_top_fast,exceptions,12
ofb_top_fast,hold_slack_ns,0.001129
ofb_top_fast,line_gbps_per_slice,136.019
ofb_top_fast,max_delays_ns,6.58824
ofb_top_fast,period_ns,0.588235
ofb_top_fast,power_mw,454.642
ofb_top_fast,setup_slack_ns,0.018682
ofb_top_fast,synth_cells,26351
ofb_top_fast,timed_endpoints,41228
ofb_top_fast,wire_length_um,611785
ofb_top_spare,bench_line_gbps,1088.15
ofb_top_spare,bench_return_latency_cycles,11
ofb_top_spare,bench_return_latency_spread_cycles,0
ofb_top_spare,bench_slices,8
ofb_top_spare,cell_area_um2,5967.32
ofb_top_spare,core_area_um2,139512
ofb_top_spare,die_area_um2,140450
ofb_top_spare,excepted_endpoints,3670
ofb_top_spare,exceptions,12
ofb_top_spare,hold_slack_ns,0.001214
ofb_top_spare,line_gbps_per_slice,136.019
ofb_top_spare,max_delays_ns,6.58824
ofb_top_spare,period_ns,0.588235
ofb_top_spare,power_mw,453.581
ofb_top_spare,setup_slack_ns,0.01324
ofb_top_spare,synth_cells,26286
ofb_top_spare,timed_endpoints,41388
ofb_top_spare,wire_length_um,601717
ofb_top_spare-metal,bench_line_gbps,1088.15
ofb_top_spare-metal,bench_return_latency_cycles,11
ofb_top_spare-metal,bench_return_latency_spread_cycles,0
ofb_top_spare-metal,bench_slices,8
ofb_top_spare-metal,cell_area_um2,6043.79
ofb_top_spare-metal,core_area_um2,139512
ofb_top_spare-metal,die_area_um2,140450
ofb_top_spare-metal,excepted_endpoints,3606
ofb_top_spare-metal,exceptions,12
ofb_top_spare-metal,hold_slack_ns,0.00124
ofb_top_spare-metal,line_gbps_per_slice,136.019
ofb_top_spare-metal,max_delays_ns,6.58824
ofb_top_spare-metal,period_ns,0.588235
ofb_top_spare-metal,power_mw,454.868
ofb_top_spare-metal,setup_slack_ns,0.014557
ofb_top_spare-metal,synth_cells,26408
ofb_top_spare-metal,timed_endpoints,41380
ofb_top_spare-metal,wire_length_um,609866
