name,figure,value
eqrx,bench_cycles_per_kchip,4000
eqrx,cell_area_um2,1.17441e+06
eqrx,core_area_um2,2.63216e+06
eqrx,die_area_um2,2.66469e+06
eqrx,excepted_endpoints,51220
eqrx,exceptions,15
eqrx,hold_slack_ns,0.061937
eqrx,max_delays_ns,47.5
eqrx,period_ns,7.5
eqrx,power_mw,53.9243
eqrx,setup_slack_ns,0.938406
eqrx,synth_cells,63580
eqrx,timed_endpoints,59794
eqrx,wire_length_um,3.81694e+06
eqrx_150,bench_cycles_per_kchip,4000
eqrx_150,cell_area_um2,1.17441e+06
eqrx_150,core_area_um2,2.63216e+06
eqrx_150,die_area_um2,2.66469e+06
eqrx_150,excepted_endpoints,51220
eqrx_150,exceptions,15
eqrx_150,hold_slack_ns,0.061937
eqrx_150,max_delays_ns,46.666
eqrx_150,period_ns,6.666
eqrx_150,power_mw,60.5725
eqrx_150,setup_slack_ns,0.104406
eqrx_150,synth_cells,63580
eqrx_150,timed_endpoints,59794
eqrx_150,wire_length_um,3.81694e+06
eqrx_2to1_150,bench_cycles_per_kchip,4000
eqrx_2to1_150,cell_area_um2,1.17624e+06
eqrx_2to1_150,core_area_um2,2.63172e+06
eqrx_2to1_150,die_area_um2,2.65749e+06
eqrx_2to1_150,die_aspect,1.99514
eqrx_2to1_150,excepted_endpoints,51354
eqrx_2to1_150,exceptions,15
eqrx_2to1_150,hold_slack_ns,0.060705
eqrx_2to1_150,max_delays_ns,46.666
eqrx_2to1_150,period_ns,6.666
eqrx_2to1_150,power_mw,60.8386
eqrx_2to1_150,setup_slack_ns,0.01411
eqrx_2to1_150,synth_cells,63580
eqrx_2to1_150,timed_endpoints,59905
eqrx_2to1_150,wire_length_um,3.90308e+06
