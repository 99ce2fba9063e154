name,figure,value
ingress_cluster,bench_grant_loop_cycles,18
ingress_cluster,bench_pipelines,6
ingress_cluster,bench_slot_loss_pct,8
ingress_cluster,bench_write_gbps,2688
ingress_cluster,cell_area_um2,4070.25
ingress_cluster,core_area_um2,323051
ingress_cluster,die_area_per_pipeline_um2,54076.3
ingress_cluster,die_area_um2,324458
ingress_cluster,excepted_endpoints,20
ingress_cluster,exceptions,8
ingress_cluster,hold_slack_ns,-0.20979
ingress_cluster,max_delays_ns,0.909
ingress_cluster,period_ns,0.952
ingress_cluster,power_mw,743.896
ingress_cluster,setup_slack_ns,-0.907601
ingress_cluster,synth_cells,11941
ingress_cluster,throughput_margin_gbps,288
ingress_cluster,timed_endpoints,29848
ingress_cluster,wire_length_um,1.5289e+06
ingress_pipe,bench_grant_loop_cycles,18
ingress_pipe,bench_pipelines,6
ingress_pipe,bench_slot_loss_pct,8
ingress_pipe,bench_write_gbps,2688
ingress_pipe,cell_area_um2,10768.1
ingress_pipe,core_area_um2,45627.4
ingress_pipe,die_area_um2,46128.7
ingress_pipe,excepted_endpoints,0
ingress_pipe,exceptions,4
ingress_pipe,hold_slack_ns,-0.02644
ingress_pipe,period_ns,0.952
ingress_pipe,power_mw,118.524
ingress_pipe,setup_slack_ns,-0.47591
ingress_pipe,synth_cells,51232
ingress_pipe,timed_endpoints,51686
ingress_pipe,wire_length_um,875293
