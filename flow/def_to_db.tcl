# ==============================================================================
# def_to_db.tcl
# Database of a spliced DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IN_DEF)
write_db $::env(OUT_DB)
