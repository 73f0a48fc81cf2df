# hcu_lane func mode, test pins and resets with the top's 10 ns reset bound,
# for make budget-boundaries-fails

# Test pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Resets
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_ring 0.0 [get_ports rst_ring_n]
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
