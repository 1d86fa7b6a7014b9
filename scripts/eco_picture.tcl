# ==============================================================================
# eco_picture.tcl
# Picture of a metal-only ECO's routed nets
# ==============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The DEF of the ECO's routing session holds wires on the changed nets alone,
# so the picture shows them over the cells, in a window around their pins
set nets_file [open $::env(ECO_NETS)]
set names [split [string trim [read $nets_file]] "\n"]
close $nets_file

set x_min ""
foreach name $names {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
    if {![info exists x_max] || [$box xMax] > $x_max} { set x_max [$box xMax] }
    if {![info exists y_min] || [$box yMin] < $y_min} { set y_min [$box yMin] }
    if {![info exists y_max] || [$box yMax] > $y_max} { set y_max [$box yMax] }
  }
}
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] \
                           [expr {$x_max + $margin}] [expr {$y_max + $margin}]] {expr {double($value) / $dbu}}]
puts "Window: $area um"

save_image -width 500 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_PNG)
