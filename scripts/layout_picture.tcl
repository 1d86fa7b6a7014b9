# ==============================================================================
# layout_picture.tcl
# PNG of a placed or routed layout
# ==============================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen. LAYOUT_DEF and PICTURE_PNG
# name the files; PICTURE_WIDTH (pixels) and PICTURE_SUPPLY (1 draws the
# supply nets) are optional.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

set supply false
if {[info exists ::env(PICTURE_SUPPLY)] && $::env(PICTURE_SUPPLY)} {
  set supply true
}

save_image -width $width \
  -display_option [list Nets/Power $supply] \
  -display_option [list Nets/Ground $supply] \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
