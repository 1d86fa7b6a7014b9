# ==============================================================================
# parasitics.tcl
# Extracted parasitics for each corner, as sign-off times them
# ==============================================================================

# The extraction rules hold one nominal model. Sign-off times the slow corner
# with its capacitance times 1.12 and the fast corner times 0.88, so each
# corner reads a scaled copy of the nominal extraction. Extraction drops the
# router's patches from the database, so a session that writes the database
# afterwards has the files written by a session of their own (spef.tcl).
array set corner_cap_scale {slow 1.12 fast 0.88}
set parasitics_scaler [file normalize [file join [file dirname [info script]] .. scripts scale_spef.py]]

# Extracts the loaded design and writes DIR/CORNER.spef for every corner
proc write_corner_spefs {work_dir} {
  global extraction_rules corner_names corner_cap_scale parasitics_scaler
  file mkdir $work_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work_dir/nominal.spef
  foreach corner $corner_names {
    exec python3 $parasitics_scaler $work_dir/nominal.spef $corner_cap_scale($corner) $work_dir/$corner.spef
  }
  file delete $work_dir/nominal.spef
}

proc read_corner_spefs {work_dir} {
  global corner_names
  foreach corner $corner_names {
    read_spef -corner $corner $work_dir/$corner.spef
  }
}
