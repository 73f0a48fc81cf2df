# Damage to a delivered hcu_lane SDC for make handoff-fails: rec_out_ready
# loses its input delays, and the load of rec_in_ready names a port that the
# lane does not have.
/^set_input_delay .*\[get_ports {rec_out_ready}\]$/d
s/^\(set_load .*\)\[get_ports {rec_in_ready}\]$/\1[get_ports {rec_in_ready_late}]/
