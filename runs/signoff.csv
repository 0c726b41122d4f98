name,figure,value
npe_partition,bench_event_cycles,1.987
npe_partition,bench_event_latency_cycles,3
npe_partition,bench_power_from_ns,18695
npe_partition,bench_power_to_ns,29581
npe_partition,bench_timestep_cycles,548
npe_partition,cell_area_um2,3329.93
npe_partition,core_area_um2,21110.3
npe_partition,die_area_um2,21425.6
npe_partition,excepted_endpoints,0
npe_partition,exceptions,2
npe_partition,hold_slack_ns,0.012106
npe_partition,period_ns,1
npe_partition,power_mw,31.5355
npe_partition,setup_slack_ns,0.010763
npe_partition,synth_cells,21514
npe_partition,timed_endpoints,15038
npe_partition,wire_length_um,161509
pawnee_npe,bench_event_cycles,1.987
pawnee_npe,bench_event_latency_cycles,3
pawnee_npe,bench_power_from_ns,18695
pawnee_npe,bench_power_to_ns,29581
pawnee_npe,bench_timestep_cycles,548
pawnee_npe,cell_area_um2,2069.73
pawnee_npe,core_area_um2,210968
pawnee_npe,die_area_um2,212022
pawnee_npe,excepted_endpoints,548
pawnee_npe,exceptions,8
pawnee_npe,hold_slack_ns,0.012787
pawnee_npe,max_delays_ns,1
pawnee_npe,period_ns,1
pawnee_npe,power_mw,254.611
pawnee_npe,setup_slack_ns,0.100307
pawnee_npe,synth_cells,7504
pawnee_npe,timed_endpoints,12248
pawnee_npe,wire_length_um,137240
pawnee_npe_spike_enable,bench_event_cycles,1.987
pawnee_npe_spike_enable,bench_event_latency_cycles,3
pawnee_npe_spike_enable,bench_power_from_ns,18695
pawnee_npe_spike_enable,bench_power_to_ns,29581
pawnee_npe_spike_enable,bench_timestep_cycles,548
pawnee_npe_spike_enable,cell_area_um2,2069.73
pawnee_npe_spike_enable,core_area_um2,210968
pawnee_npe_spike_enable,die_area_um2,212022
pawnee_npe_spike_enable,excepted_endpoints,564
pawnee_npe_spike_enable,exceptions,8
pawnee_npe_spike_enable,hold_slack_ns,0.014578
pawnee_npe_spike_enable,max_delays_ns,1
pawnee_npe_spike_enable,period_ns,1
pawnee_npe_spike_enable,power_mw,254.684
pawnee_npe_spike_enable,setup_slack_ns,0.068806
pawnee_npe_spike_enable,synth_cells,7539
pawnee_npe_spike_enable,timed_endpoints,12256
pawnee_npe_spike_enable,wire_length_um,141322
