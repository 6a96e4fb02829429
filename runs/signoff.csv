name,figure,value
mtp,bench_cycles,29710
mtp,bench_irregular_issue_rate,1
mtp,bench_issue_rate,1
mtp,bench_mul_duty,0.977
mtp,bench_port_req_duty,1
mtp,bench_port_rsp_duty,1
mtp,bench_rsp_rate,0.612
mtp,bench_virus_cycles,24050
mtp,cell_area_um2,9388.37
mtp,core_area_um2,131599
mtp,die_area_um2,133240
mtp,excepted_endpoints,4160
mtp,exceptions,6
mtp,hold_slack_ns,-0.01381
mtp,max_delays_ns,13.75
mtp,period_ns,1.25
mtp,power_mw,98.8105
mtp,setup_slack_ns,-0.098241
mtp,synth_cells,47904
mtp,timed_endpoints,58112
mtp,wire_length_um,1.27333e+06
mtp_tile,bench_cycles,29710
mtp_tile,bench_irregular_issue_rate,1
mtp_tile,bench_issue_rate,1
mtp_tile,bench_mul_duty,0.977
mtp_tile,bench_port_req_duty,1
mtp_tile,bench_port_rsp_duty,1
mtp_tile,bench_rsp_rate,0.612
mtp_tile,bench_virus_cycles,24050
mtp_tile,cell_area_um2,4148.9
mtp_tile,core_area_um2,7282.71
mtp_tile,die_area_um2,7666.22
mtp_tile,excepted_endpoints,0
mtp_tile,exceptions,2
mtp_tile,hold_slack_ns,0.006181
mtp_tile,period_ns,1.25
mtp_tile,power_mw,4.2872
mtp_tile,setup_slack_ns,0.019425
mtp_tile,synth_cells,26698
mtp_tile,timed_endpoints,21730
mtp_tile,wire_length_um,165256
