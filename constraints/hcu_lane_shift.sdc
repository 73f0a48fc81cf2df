# hcu_lane, shift mode
#
# Port budgets at the lane pins in shift mode, at 25 MHz on both clocks,
# from the Dinant-HCU specification, Partition budgets. The top gives its
# ports 18 ns outside (45%); a lane pin that reaches a top port adds the
# top's wiring to it, and the ring hop splits as in the func mode.
#
#   ports                                        clock     outside  derivation
#   rec_in_*, rec_out_*                          clk_core  18.5 ns  18 ns at the top port, 0.5 ns of top wiring
#   ins_*, block_time                            clk_core  18 ns    registered at both ends, in the top
#   scan_in[1:0], scan_out[1:0], scan_en,
#   test_mode, rst_core_n                        clk_core  20.5 ns  18 ns at the top port, 2.5 ns of top wiring
#   scan_in[2], scan_out[2], rst_ring_n          clk_ring  20.5 ns  the same
#   ring_in_*                                    clk_ring  19 ns    ring hop, as in the func mode
#   ring_out_*                                   clk_ring  21 ns
#
# Every input is driven by sg13g2_buf_2, and the outputs are loaded as in
# the func mode: 20 fF on the record outputs, 0.35 pF on the ring exit and
# scan outputs, 0.45 pF on the insertion outputs.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {rec_in_ready rec_out_valid rec_out_data[*] rec_out_header[*]}]
set_load 0.350 [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[*]}]
set_load 0.450 [get_ports {ins_valid ins_index[*] ins_level[*]}]

# clk_core ports
set core_outside [at_mean_arrival clk_core]
set record_ports [get_ports {rec_in_valid rec_in_data[*] rec_in_header[*] rec_out_ready}]
set record_outputs [get_ports {rec_in_ready rec_out_valid rec_out_data[*] rec_out_header[*]}]
set_input_delay {*}$core_outside -max 18.5 $record_ports
set_input_delay {*}$core_outside -min 0.0 $record_ports
set_output_delay {*}$core_outside -max 18.5 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs
set queue_inputs [get_ports {ins_ready block_time[*]}]
set queue_outputs [get_ports {ins_valid ins_index[*] ins_level[*]}]
set_input_delay {*}$core_outside -max 18.0 $queue_inputs
set_input_delay {*}$core_outside -min 0.0 $queue_inputs
set_output_delay {*}$core_outside -max 18.0 $queue_outputs
set_output_delay {*}$core_outside -min 0.0 $queue_outputs
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_en test_mode rst_core_n}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_outside -max 20.5 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 20.5 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs

# clk_ring ports
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 19.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 21.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
set ring_test_inputs [get_ports {scan_in[2] rst_ring_n}]
set_input_delay {*}$ring_outside -max 20.5 $ring_test_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_test_inputs
set_output_delay {*}$ring_outside -max 20.5 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]

# clk_core to clk_ring
# No chain mixes the clocks, so only the functional crossings remain, and they
# keep the func mode's one-period bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# clk_ring to clk_core
# The same bound holds in the other direction.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
