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

# For repair on a routed design: the extracted parasitics, with placement
# estimates under them for the nets that repair changes. Repair re-estimates a
# changed net by the session's last estimate, and the global router's trees
# no longer match a design that diodes and detailed routing have changed
# (RSZ-0074 on the top).
proc extract_for_repair {spef} {
  global corners
  extract_and_read $spef
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
