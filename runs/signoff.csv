name,figure,value
vnle_trainer,bench_burst_spacing,2263
vnle_trainer,bench_release_to_burst,1776
vnle_trainer,bench_training_cycles,2624
vnle_trainer,cell_area_um2,9956.32
vnle_trainer,core_area_um2,21038.9
vnle_trainer,die_area_um2,21683.1
vnle_trainer,excepted_endpoints,3180
vnle_trainer,exceptions,38
vnle_trainer,hold_slack_ns,0.007665
vnle_trainer,max_delays_ns,2.397
vnle_trainer,period_ns,1.111
vnle_trainer,power_mw,41.5787
vnle_trainer,setup_slack_ns,0.004174
vnle_trainer,synth_cells,83487
vnle_trainer,timed_endpoints,42221
vnle_trainer,wire_length_um,491658
vnle_trainer_freeze,bench_burst_spacing,2263
vnle_trainer_freeze,bench_release_to_burst,1776
vnle_trainer_freeze,bench_training_cycles,2624
vnle_trainer_freeze,cell_area_um2,9958.36
vnle_trainer_freeze,core_area_um2,21038.9
vnle_trainer_freeze,die_area_um2,21683.1
vnle_trainer_freeze,excepted_endpoints,3192
vnle_trainer_freeze,exceptions,38
vnle_trainer_freeze,hold_slack_ns,0.007665
vnle_trainer_freeze,max_delays_ns,2.397
vnle_trainer_freeze,period_ns,1.111
vnle_trainer_freeze,power_mw,41.5828
vnle_trainer_freeze,setup_slack_ns,0.004174
vnle_trainer_freeze,synth_cells,82973
vnle_trainer_freeze,timed_endpoints,42241
vnle_trainer_freeze,wire_length_um,491803
