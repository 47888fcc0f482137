name,figure,value
eqrx,bench_cycles_per_kchip,4000
eqrx,cell_area_um2,1.09666e+06
eqrx,core_area_um2,2.63216e+06
eqrx,die_area_um2,2.66469e+06
eqrx,excepted_endpoints,48162
eqrx,exceptions,15
eqrx,hold_slack_ns,0.037452
eqrx,max_delays_ns,47.5
eqrx,period_ns,7.5
eqrx,power_mw,51.4729
eqrx,setup_slack_ns,0.127626
eqrx,synth_cells,61636
eqrx,timed_endpoints,56442
eqrx,wire_length_um,3.51881e+06
