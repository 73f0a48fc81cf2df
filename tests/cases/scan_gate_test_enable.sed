# The test enable of one output-buffer clock gate moved from test_mode to
# rst_core_n, which the shift bench holds low, so that the gate passes the
# clock only when its functional enable is high and its flops miss shifts.
# The chains still trace, so only the simulation can find this.
/\\u_output_buffer\/g_tail\[0\]\.u_data_gate\/u_cell /,/;/ s/\.SCE([^)]*)/.SCE(rst_core_n)/
