name,figure,value
mtp_tile,bench_cycles,29214
mtp_tile,bench_irregular_issue_rate,1
mtp_tile,bench_issue_rate,1
mtp_tile,bench_mul_duty,0.977
mtp_tile,bench_port_req_duty,1
mtp_tile,bench_port_rsp_duty,1
mtp_tile,bench_rsp_rate,0.645
mtp_tile,bench_virus_cycles,23554
mtp_tile,cell_area_um2,4479.87
mtp_tile,core_area_um2,7286.35
mtp_tile,die_area_um2,7669.98
mtp_tile,excepted_endpoints,0
mtp_tile,exceptions,2
mtp_tile,hold_slack_ns,0.004443
mtp_tile,period_ns,1.25
mtp_tile,power_mw,4.72459
mtp_tile,setup_slack_ns,0.040721
mtp_tile,synth_cells,26684
mtp_tile,timed_endpoints,21730
mtp_tile,wire_length_um,154266
