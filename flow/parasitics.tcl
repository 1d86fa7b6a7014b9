# ==============================================================================
# parasitics.tcl
# Extracted parasitics for each corner, as sign-off times them
# ==============================================================================

# Each corner reads a copy of the nominal extraction with its capacitance
# scaled by the settings' corner_cap_scale, as sign-off times it. Extraction
# drops the router's patches from the database, so a session that writes the
# database afterwards has the files written by a session of their own
# (spef.tcl).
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
