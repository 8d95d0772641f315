name,figure,value
fundao_qm,bench_ack_to_alloc_cycles,6
fundao_qm,bench_assembly40_bytes_per_cycle,22.588
fundao_qm,bench_assembly_bytes_per_cycle,22.883
fundao_qm,bench_bist_cycles,21915
fundao_qm,bench_bist_fault_cycles,20768
fundao_qm,bench_egress40_built_bytes_per_cycle,16
fundao_qm,bench_egress40_bytes_per_cycle,11.884
fundao_qm,bench_egress_built_bytes_per_cycle,16
fundao_qm,bench_egress_bytes_per_cycle,15.999
fundao_qm,bench_feedback40_per_cycle,1
fundao_qm,bench_feedback_burst_assembly_bytes_per_cycle,27.036
fundao_qm,bench_feedback_burst_block_bytes_per_cycle,8.192
fundao_qm,bench_feedback_burst_egress_bytes_per_cycle,8.624
fundao_qm,bench_feedback_burst_per_cycle,1
fundao_qm,bench_feedback_per_cycle,1
fundao_qm,bench_ingress40_bytes_per_cycle,15.963
fundao_qm,bench_ingress_bytes_per_cycle,15.992
fundao_qm,bench_retx_latency_cycles,9
fundao_qm,bench_review_o4_ingress_bytes_per_cycle,15.968
fundao_qm,cell_area_um2,25536.6
fundao_qm,core_area_um2,178041
fundao_qm,die_area_um2,178041
fundao_qm,excepted_endpoints,8
fundao_qm,exceptions,8
fundao_qm,hold_slack_ns,0.005864
fundao_qm,max_delays_ns,2.4414
fundao_qm,period_ns,0.8138
fundao_qm,power_mw,240.875
fundao_qm,setup_slack_ns,0.001782
fundao_qm,synth_cells,138158
fundao_qm,timed_endpoints,203121
fundao_qm,wire_length_um,3.66062e+06
