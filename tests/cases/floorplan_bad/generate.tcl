# ==============================================================================
# generate.tcl
# Placed DEF with one SRAM flipped and one pin moved
# ==============================================================================

# Reads GOOD_DEF and writes BAD_DEF, in which u_pm_sram_2 is turned from R0
# to MX, pt_out_data[5] leaves on the north edge instead of the east, the die
# is one track taller, the core loses its top row and both pt_*_ctrl[3] pins
# stand one track above their published height.

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]

set flipped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_pm_sram_2} [$inst getName]]} {
    set flipped $inst
  }
}
set corner [list [[$flipped getBBox] xMin] [[$flipped getBBox] yMin]]
$flipped setPlacementStatus PLACED
$flipped setOrient MX
$flipped setLocation {*}$corner
$flipped setPlacementStatus FIRM

set bterm  [$block findBTerm {pt_out_data[5]}]
set layer  [[ord::get_db_tech] findLayer Metal4]
set x      [expr {([$die xMin] + [$die xMax]) / 2 + 480}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$x - 100}] [expr {[$die yMax] - 720}] [expr {$x + 100}] [$die yMax]
$bpin setPlacementStatus FIRM

set dbu   [$block getDbUnitsPerMicron]
set track [expr {round(0.42 * $dbu)}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $track}]]

set core_top [[$block getCoreArea] yMax]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] == $core_top} {
    odb::dbRow_destroy $row
  }
}

foreach name {{pt_in_ctrl[3]} {pt_out_ctrl[3]}} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect  [list [$box xMin] [expr {[$box yMin] + $track}] [$box xMax] [expr {[$box yMax] + $track}]]
    }
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $moved $layer {*}$rect
    $moved setPlacementStatus FIRM
  }
}

write_def $::env(BAD_DEF)
