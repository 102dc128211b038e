name,figure,value
apalis_dmx,bench_cycles,20257
apalis_dmx,bench_lane_bits_per_cycle,128
apalis_dmx,bench_march_cycles,2600
apalis_dmx,cell_area_um2,12023.4
apalis_dmx,core_area_um2,113389
apalis_dmx,die_area_um2,113806
apalis_dmx,excepted_endpoints,426
apalis_dmx,exceptions,11
apalis_dmx,hold_slack_ns,-0.011872
apalis_dmx,max_delays_ns,0.941176
apalis_dmx,period_ns,0.941176
apalis_dmx,power_mw,339.749
apalis_dmx,setup_slack_ns,0.000767
apalis_dmx,synth_cells,73730
apalis_dmx,timed_endpoints,82795
apalis_dmx,wire_length_um,1.22463e+06
dmx_lane_pair,bench_cycles,20257
dmx_lane_pair,bench_lane_bits_per_cycle,128
dmx_lane_pair,bench_march_cycles,2600
dmx_lane_pair,cell_area_um2,4180.9
dmx_lane_pair,core_area_um2,18117.7
dmx_lane_pair,die_area_um2,18409.6
dmx_lane_pair,excepted_endpoints,0
dmx_lane_pair,exceptions,4
dmx_lane_pair,hold_slack_ns,0.014292
dmx_lane_pair,period_ns,0.941176
dmx_lane_pair,power_mw,77.6684
dmx_lane_pair,setup_slack_ns,0.00112
dmx_lane_pair,synth_cells,23667
dmx_lane_pair,timed_endpoints,38788
dmx_lane_pair,wire_length_um,236279
