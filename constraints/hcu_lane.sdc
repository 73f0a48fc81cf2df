# hcu_lane, func mode
#
# Port budgets at the lane pins, as delay outside the lane, from the
# Dinant-HCU specification, Partition budgets. A budget leaves the other
# side of its boundary its own share and the top's wiring between them:
# a lane's share and the other side's, with the wire and 0.08 ns of clock
# offset between the two levels' mean register arrivals, fit in the period
# less the 0.3 ns uncertainty.
#
#   ports                        clock     outside  derivation
#   rec_in_*, rec_out_*          clk_core  5.0 ns   4.5 ns at the top port, 0.5 ns of top wiring
#   ins_*, block_time            clk_core  7.0 ns   registered at both ends, 3 ns lane side, 7 ns queue side
#   ring_in_*                    clk_ring  19 ns    ring hop: 19 + 21 = 40 ns, 0.3 ns left for
#   ring_out_*                   clk_ring  21 ns      the 40 um channel and the clock offset;
#                                                   lane 3: 18 ns at the top port, 3.0 ns of top wiring
#   scan_in[1:0], scan_out[1:0],
#   scan_en, test_mode           clk_core  7.0 ns   4.5 ns (45%) at the top port, 2.5 ns of top wiring
#   scan_in[2], scan_out[2]      clk_ring  20.5 ns  18 ns (45%) at the top port, 2.5 ns of top wiring
#   rst_core_n, rst_ring_n       own       7.5 ns   asynchronous, the top's 10 ns bound less 2.5 ns of
#                                                   top wiring, by set_max_delay
#
# Every input is driven by sg13g2_buf_2. The record outputs drive 20 fF, as
# at the top's ports, since the top joins them to its ports over the north
# margin alone. The other outputs drive the top's wiring: the ring exit and
# the scan outputs run to the next lane or to the top's west edge, the
# insertion outputs across the bank band to the queue. They are loaded with
# 0.35 pF and 0.45 pF, above the most that the routed top gives them.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Func mode holds the scan muxes and the test bypasses of resets and clock gates off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports {rec_in_ready rec_out_valid rec_out_data[*] rec_out_header[*]}]
set_load 0.350 [get_ports {ring_out_valid ring_out_first ring_out_data[*] scan_out[*]}]
set_load 0.450 [get_ports {ins_valid ins_index[*] ins_level[*]}]

# Record streams
set core_outside [at_mean_arrival clk_core]
set record_inputs [get_ports {rec_in_valid rec_in_data[*] rec_in_header[*] rec_out_ready}]
set record_outputs [get_ports {rec_in_ready rec_out_valid rec_out_data[*] rec_out_header[*]}]
set_input_delay {*}$core_outside -max 5.0 $record_inputs
set_input_delay {*}$core_outside -min 0.0 $record_inputs
set_output_delay {*}$core_outside -max 5.0 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs

# Insertion and block time
set queue_inputs [get_ports {ins_ready block_time[*]}]
set queue_outputs [get_ports {ins_valid ins_index[*] ins_level[*]}]
set_input_delay {*}$core_outside -max 7.0 $queue_inputs
set_input_delay {*}$core_outside -min 0.0 $queue_inputs
set_output_delay {*}$core_outside -max 7.0 $queue_outputs
set_output_delay {*}$core_outside -min 0.0 $queue_outputs

# Ring
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 19.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 21.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan, clk_core chains and test pins
set core_test_inputs [get_ports {scan_in[0] scan_in[1] scan_en test_mode}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_outside -max 7.0 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 7.0 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs

# Scan, clk_ring chain
set_input_delay {*}$ring_outside -max 20.5 [get_ports {scan_in[2]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring_outside -max 20.5 [get_ports {scan_out[2]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[2]}]

# Resets
# Both resets assert asynchronously and release through a synchronizer of their
# own domain. Each gets its own clock at no delay, and a bound with no hold
# check, which keeps it an asynchronous input. The bound is the top's 10 ns
# from its reset ports less 2.5 ns of top wiring to the lane pins.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk_core to clk_ring
# Counter snapshots cross with their request, and the configuration acknowledge and
# fetch request cross alone. Each level signal has a two-stage synchronizer and
# a snapshot holds still while its handshake runs, so a bound of one clk_core
# period is enough.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# clk_ring to clk_core
# The configuration set crosses with its request, and the snapshot acknowledge
# crosses alone, under the same bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
