# Extraction with the platform's rules, written as SPEF and read at each corner
# The platform gives one set of rules, so both corners take the same
# parasitics here.
proc extract_and_read {spef} {
  global platform_dir corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

