# parasitics of a routed database for the timer
# OpenSTA takes extracted parasitics only through a SPEF, read for each
# corner; extraction alone leaves the wires out of every delay.
proc routed_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
