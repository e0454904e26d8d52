name,figure,value
cfe_quad,bench_client_mchar_per_s,850
cfe_quad,cell_area_um2,5278.32
cfe_quad,core_area_um2,8245.4
cfe_quad,die_area_um2,8643.02
cfe_quad,excepted_endpoints,1032
cfe_quad,exceptions,12
cfe_quad,hold_slack_ns,0.006587
cfe_quad,max_delays_ns,0.7
cfe_quad,period_ns,1
cfe_quad,power_mw,9.75565
cfe_quad,setup_slack_ns,0.197432
cfe_quad,synth_cells,30736
cfe_quad,timed_endpoints,29500
cfe_quad,wire_length_um,140811
sitka_cfe,bench_client_mchar_per_s,850
sitka_cfe,cell_area_um2,3285.25
sitka_cfe,core_area_um2,95573.9
sitka_cfe,die_area_um2,98407.3
sitka_cfe,excepted_endpoints,38
sitka_cfe,exceptions,11
sitka_cfe,hold_slack_ns,0.019472
sitka_cfe,max_delays_ns,0.7
sitka_cfe,period_ns,1
sitka_cfe,power_mw,153.601
sitka_cfe,setup_slack_ns,0.023994
sitka_cfe,synth_cells,12611
sitka_cfe,timed_endpoints,18043
sitka_cfe,wire_length_um,264661
