name,figure,value
dione_rop,bench_drain_cycles,1049
dione_rop,bench_encode_cycles,128
dione_rop,bench_fragments_per_kcycle,1989
dione_rop,bench_latency_cycles,10
dione_rop,bench_slice_quads_per_kcycle,969
dione_rop,cell_area_um2,6356.53
dione_rop,core_area_um2,242726
dione_rop,die_area_um2,244898
dione_rop,excepted_endpoints,640
dione_rop,exceptions,5
dione_rop,hold_slack_ns,0.009314
dione_rop,max_delays_ns,1
dione_rop,period_ns,1
dione_rop,power_mw,205.984
dione_rop,setup_slack_ns,0.034749
dione_rop,synth_cells,24724
dione_rop,timed_endpoints,44838
dione_rop,wire_length_um,557752
dione_rop-eco1,bench_drain_cycles,1049
dione_rop-eco1,bench_encode_cycles,128
dione_rop-eco1,bench_fragments_per_kcycle,1989
dione_rop-eco1,bench_latency_cycles,10
dione_rop-eco1,bench_reports_waiting_max,4
dione_rop-eco1,bench_slice_quads_per_kcycle,969
dione_rop-eco1,cell_area_um2,6356.71
dione_rop-eco1,core_area_um2,242726
dione_rop-eco1,die_area_um2,244898
dione_rop-eco1,excepted_endpoints,640
dione_rop-eco1,exceptions,5
dione_rop-eco1,hold_slack_ns,0.009314
dione_rop-eco1,max_delays_ns,1
dione_rop-eco1,period_ns,1
dione_rop-eco1,power_mw,205.984
dione_rop-eco1,setup_slack_ns,0.034749
dione_rop-eco1,synth_cells,24796
dione_rop-eco1,timed_endpoints,44838
dione_rop-eco1,wire_length_um,557831
dione_rop-eco2,bench_drain_cycles,1049
dione_rop-eco2,bench_encode_cycles,128
dione_rop-eco2,bench_fragments_per_kcycle,1989
dione_rop-eco2,bench_latency_cycles,10
dione_rop-eco2,bench_reports_waiting_max,4
dione_rop-eco2,bench_slice_quads_per_kcycle,969
dione_rop-eco2,cell_area_um2,6431.24
dione_rop-eco2,core_area_um2,242726
dione_rop-eco2,die_area_um2,244898
dione_rop-eco2,excepted_endpoints,640
dione_rop-eco2,exceptions,5
dione_rop-eco2,hold_slack_ns,0.009492
dione_rop-eco2,max_delays_ns,1
dione_rop-eco2,period_ns,1
dione_rop-eco2,power_mw,206.035
dione_rop-eco2,setup_slack_ns,0.03358
dione_rop-eco2,synth_cells,24796
dione_rop-eco2,timed_endpoints,44838
dione_rop-eco2,wire_length_um,558259
dione_rop-eco3,bench_drain_cycles,1049
dione_rop-eco3,bench_encode_cycles,128
dione_rop-eco3,bench_fragments_per_kcycle,1989
dione_rop-eco3,bench_latency_cycles,10
dione_rop-eco3,bench_reports_waiting_max,4
dione_rop-eco3,bench_slice_quads_per_kcycle,969
dione_rop-eco3,cell_area_um2,5608.82
dione_rop-eco3,core_area_um2,242726
dione_rop-eco3,die_area_um2,244898
dione_rop-eco3,excepted_endpoints,644
dione_rop-eco3,exceptions,5
dione_rop-eco3,hold_slack_ns,0.005629
dione_rop-eco3,max_delays_ns,1
dione_rop-eco3,period_ns,1
dione_rop-eco3,power_mw,205.892
dione_rop-eco3,setup_slack_ns,0.036809
dione_rop-eco3,synth_cells,24756
dione_rop-eco3,timed_endpoints,44847
dione_rop-eco3,wire_length_um,554133
dione_rop-g11,bench_drain_cycles,1049
dione_rop-g11,bench_encode_cycles,128
dione_rop-g11,bench_fragments_per_kcycle,1989
dione_rop-g11,bench_latency_cycles,10
dione_rop-g11,bench_reports_waiting_max,4
dione_rop-g11,bench_slice_quads_per_kcycle,969
dione_rop-g11,cell_area_um2,5886.35
dione_rop-g11,core_area_um2,242726
dione_rop-g11,die_area_um2,244898
dione_rop-g11,excepted_endpoints,640
dione_rop-g11,exceptions,5
dione_rop-g11,hold_slack_ns,0.009269
dione_rop-g11,max_delays_ns,0.909
dione_rop-g11,period_ns,0.909
dione_rop-g11,power_mw,217.942
dione_rop-g11,setup_slack_ns,0.004142
dione_rop-g11,synth_cells,24796
dione_rop-g11,timed_endpoints,44838
dione_rop-g11,wire_length_um,547948
dione_rop-g11-eco3,bench_drain_cycles,1049
dione_rop-g11-eco3,bench_encode_cycles,128
dione_rop-g11-eco3,bench_fragments_per_kcycle,1989
dione_rop-g11-eco3,bench_latency_cycles,10
dione_rop-g11-eco3,bench_reports_waiting_max,4
dione_rop-g11-eco3,bench_slice_quads_per_kcycle,969
dione_rop-g11-eco3,cell_area_um2,5887.94
dione_rop-g11-eco3,core_area_um2,242726
dione_rop-g11-eco3,die_area_um2,244898
dione_rop-g11-eco3,excepted_endpoints,644
dione_rop-g11-eco3,exceptions,5
dione_rop-g11-eco3,hold_slack_ns,0.009269
dione_rop-g11-eco3,max_delays_ns,0.909
dione_rop-g11-eco3,period_ns,0.909
dione_rop-g11-eco3,power_mw,217.947
dione_rop-g11-eco3,setup_slack_ns,0.004153
dione_rop-g11-eco3,synth_cells,24756
dione_rop-g11-eco3,timed_endpoints,44847
dione_rop-g11-eco3,wire_length_um,548205
dione_rop-r13,bench_drain_cycles,1049
dione_rop-r13,bench_encode_cycles,128
dione_rop-r13,bench_fragments_per_kcycle,1989
dione_rop-r13,bench_latency_cycles,10
dione_rop-r13,bench_reports_waiting_max,4
dione_rop-r13,bench_slice_quads_per_kcycle,969
dione_rop-r13,cell_area_um2,5551.07
dione_rop-r13,core_area_um2,242726
dione_rop-r13,die_area_um2,244898
dione_rop-r13,excepted_endpoints,640
dione_rop-r13,exceptions,5
dione_rop-r13,hold_slack_ns,0.011025
dione_rop-r13,max_delays_ns,1
dione_rop-r13,period_ns,1
dione_rop-r13,power_mw,205.896
dione_rop-r13,setup_slack_ns,0.040036
dione_rop-r13,synth_cells,24796
dione_rop-r13,timed_endpoints,44838
dione_rop-r13,wire_length_um,535780
dione_rop-r14,bench_drain_cycles,1049
dione_rop-r14,bench_encode_cycles,128
dione_rop-r14,bench_fragments_per_kcycle,1989
dione_rop-r14,bench_latency_cycles,10
dione_rop-r14,bench_reports_waiting_max,4
dione_rop-r14,bench_slice_quads_per_kcycle,969
dione_rop-r14,cell_area_um2,5607.23
dione_rop-r14,core_area_um2,242726
dione_rop-r14,die_area_um2,244898
dione_rop-r14,excepted_endpoints,640
dione_rop-r14,exceptions,5
dione_rop-r14,hold_slack_ns,0.01083
dione_rop-r14,max_delays_ns,1
dione_rop-r14,period_ns,1
dione_rop-r14,power_mw,205.888
dione_rop-r14,setup_slack_ns,0.036806
dione_rop-r14,synth_cells,24796
dione_rop-r14,timed_endpoints,44838
dione_rop-r14,wire_length_um,553850
rop_slice,bench_drain_cycles,1049
rop_slice,bench_encode_cycles,128
rop_slice,bench_fragments_per_kcycle,1989
rop_slice,bench_latency_cycles,10
rop_slice,bench_slice_quads_per_kcycle,969
rop_slice,cell_area_um2,2194.95
rop_slice,core_area_um2,6899.9
rop_slice,die_area_um2,7267.81
rop_slice,excepted_endpoints,0
rop_slice,exceptions,1
rop_slice,hold_slack_ns,0.011425
rop_slice,period_ns,1
rop_slice,power_mw,24.6858
rop_slice,setup_slack_ns,0.014014
rop_slice,synth_cells,9879
rop_slice,timed_endpoints,18051
rop_slice,wire_length_um,87510
rop_slice-eco2,bench_drain_cycles,1049
rop_slice-eco2,bench_encode_cycles,128
rop_slice-eco2,bench_fragments_per_kcycle,1989
rop_slice-eco2,bench_latency_cycles,10
rop_slice-eco2,bench_slice_quads_per_kcycle,969
rop_slice-eco2,cell_area_um2,2218.64
rop_slice-eco2,core_area_um2,6899.9
rop_slice-eco2,die_area_um2,7267.81
rop_slice-eco2,excepted_endpoints,0
rop_slice-eco2,exceptions,1
rop_slice-eco2,hold_slack_ns,0.011425
rop_slice-eco2,period_ns,1
rop_slice-eco2,power_mw,24.6874
rop_slice-eco2,setup_slack_ns,0.014016
rop_slice-eco2,synth_cells,9879
rop_slice-eco2,timed_endpoints,18051
rop_slice-eco2,wire_length_um,87635.3
rop_slice-g11,bench_drain_cycles,1049
rop_slice-g11,bench_encode_cycles,128
rop_slice-g11,bench_fragments_per_kcycle,1989
rop_slice-g11,bench_latency_cycles,10
rop_slice-g11,bench_slice_quads_per_kcycle,969
rop_slice-g11,cell_area_um2,2143.52
rop_slice-g11,core_area_um2,6899.9
rop_slice-g11,die_area_um2,7267.81
rop_slice-g11,excepted_endpoints,0
rop_slice-g11,exceptions,1
rop_slice-g11,hold_slack_ns,0.014091
rop_slice-g11,period_ns,0.909
rop_slice-g11,power_mw,25.9613
rop_slice-g11,setup_slack_ns,0.019511
rop_slice-g11,synth_cells,9879
rop_slice-g11,timed_endpoints,18051
rop_slice-g11,wire_length_um,88630
rop_slice-r14,bench_drain_cycles,1049
rop_slice-r14,bench_encode_cycles,128
rop_slice-r14,bench_fragments_per_kcycle,1989
rop_slice-r14,bench_latency_cycles,10
rop_slice-r14,bench_slice_quads_per_kcycle,969
rop_slice-r14,cell_area_um2,2142.09
rop_slice-r14,core_area_um2,6899.9
rop_slice-r14,die_area_um2,7267.81
rop_slice-r14,excepted_endpoints,0
rop_slice-r14,exceptions,1
rop_slice-r14,hold_slack_ns,0.012849
rop_slice-r14,period_ns,1
rop_slice-r14,power_mw,24.6879
rop_slice-r14,setup_slack_ns,0.017389
rop_slice-r14,synth_cells,9879
rop_slice-r14,timed_endpoints,18051
rop_slice-r14,wire_length_um,88193.4
