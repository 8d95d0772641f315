name,figure,value
fundao_qm,bench_ack_to_alloc_cycles,6
fundao_qm,bench_assembly40_bytes_per_cycle,25.979
fundao_qm,bench_assembly_bytes_per_cycle,25.441
fundao_qm,bench_bearers_assembly120_bytes_per_cycle,23.011
fundao_qm,bench_bearers_assembly40_bytes_per_cycle,16.996
fundao_qm,bench_bearers_load_egress_bytes_per_cycle,12.928
fundao_qm,bench_bearers_slot_beats_per_cycle,0.999
fundao_qm,bench_bist_cycles,22790
fundao_qm,bench_bist_fault_cycles,20768
fundao_qm,bench_egress40_built_bytes_per_cycle,16
fundao_qm,bench_egress40_bytes_per_cycle,15.291
fundao_qm,bench_egress_built_bytes_per_cycle,16
fundao_qm,bench_egress_bytes_per_cycle,15.995
fundao_qm,bench_feedback40_per_cycle,1
fundao_qm,bench_feedback_burst_assembly_bytes_per_cycle,27.582
fundao_qm,bench_feedback_burst_block_bytes_per_cycle,8.192
fundao_qm,bench_feedback_burst_egress_bytes_per_cycle,8.768
fundao_qm,bench_feedback_burst_per_cycle,1
fundao_qm,bench_feedback_per_cycle,1
fundao_qm,bench_ingress40_bytes_per_cycle,16
fundao_qm,bench_ingress_bytes_per_cycle,16
fundao_qm,bench_retx_latency_cycles,9
fundao_qm,bench_review_o4_ingress_bytes_per_cycle,16
fundao_qm,cell_area_um2,27922.5
fundao_qm,core_area_um2,178041
fundao_qm,die_area_um2,178041
fundao_qm,excepted_endpoints,8
fundao_qm,exceptions,8
fundao_qm,hold_slack_ns,0.009718
fundao_qm,max_delays_ns,2.4414
fundao_qm,period_ns,0.8138
fundao_qm,power_mw,249.331
fundao_qm,setup_slack_ns,0.002223
fundao_qm,synth_cells,153988
fundao_qm,timed_endpoints,224880
fundao_qm,wire_length_um,3.98271e+06
