# ==============================================================================
# final_floorplan.tcl
# Final netlist in the base's frozen floorplan and grid
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set target_utilization 0.54

# ------------------------------------------------------------------------------
# Final netlist
# ------------------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $::env(IN_NETLIST)
link_design $top_module

set block [ord::get_db_block]

set final_cells {}
foreach inst [$block getInsts] {
  lappend final_cells [list [$inst getName] [[$inst getMaster] getName]]
}

set final_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }
  lappend final_nets [list [$net getName] [$net getSigType] $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set final_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]

# ------------------------------------------------------------------------------
# Base database
# ------------------------------------------------------------------------------

# Only one design can be loaded, so the linked netlist, now held as lists, is
# dropped before the base's database is read in its place.
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $::env(BASE_DB)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set base_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend base_ports [$bterm getName]
  }
}
set base_ports [lsort $base_ports]
if {$base_ports ne $final_ports} {
  set added {}
  foreach name $final_ports {
    if {$name ni $base_ports} {
      lappend added $name
    }
  }
  set removed {}
  foreach name $base_ports {
    if {$name ni $final_ports} {
      lappend removed $name
    }
  }
  error "final_floorplan: the final netlist's ports differ from the frozen pins: new [lrange $added 0 4], missing [lrange $removed 0 4]"
}

# Members of the pass-through fences, by name, before their cells go
array set fence_members {}
foreach group [$block getGroups] {
  set fence_members([$group getName]) [lmap inst [$group getInsts] {$inst getName}]
}

# ------------------------------------------------------------------------------
# Base netlist out
# ------------------------------------------------------------------------------

# Macros, pins, rows, tracks, blockages, fences and the grid stay. A net's
# pins are taken off before it goes, because destroying a net destroys them.
set base_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr base_cells
  }
}
set base_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  incr base_nets
}

# ------------------------------------------------------------------------------
# Final netlist in
# ------------------------------------------------------------------------------

foreach cell $final_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "final_floorplan: no LEF view of $master_name ($name)"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    odb::dbInst_create $block $master $name
  } elseif {![$master isBlock] || [[$inst getMaster] getName] ne $master_name} {
    error "final_floorplan: $name is [[$inst getMaster] getName] in the base, $master_name in the final netlist"
  }
}

set connections 0
foreach entry $final_nets {
  lassign $entry name type pins ports
  if {[$block findNet $name] ne "NULL"} {
    error "final_floorplan: net $name is already a supply net of the base"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach {inst_name pin} $pins {
    [[$block findInst $inst_name] findITerm $pin] connect $net
    incr connections
  }
  foreach port $ports {
    [$block findBTerm $port] connect $net
    incr connections
  }
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# The fences keep the base's registers, which keep their names in the final
# netlist
foreach group_name [lsort [array names fence_members]] {
  set group [$block findGroup $group_name]
  set missing {}
  foreach name $fence_members($group_name) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } else {
      $group addInst $inst
    }
  }
  if {[llength $missing] > 0} {
    error "final_floorplan: [llength $missing] cells of fence $group_name are not in the final netlist, first [lindex $missing 0]"
  }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The base's global connection rules are kept in its database
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  error "final_floorplan: $unconnected supply pins are not on VDD or VSS"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Flops count at the size of their scan twin, as in the base's floorplan
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [$db findMaster [regsub {_df} [$master getName] {_sdf}]]
  if {$twin ne "NULL"} {
    if {[$twin getName] ne [$master getName]} {
      incr flop_count
    }
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area   [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

set lines {}
lappend lines [format "%-26s %s" "Base database" $::env(BASE_DB)]
lappend lines [format "%-26s %10d cells, %d nets" "Base netlist taken out" $base_cells $base_nets]
lappend lines [format "%-26s %10d cells, %d nets" "Final netlist put in" [llength $final_cells] [llength $final_nets]]
lappend lines [format "%-26s %10d" "Pin connections" $connections]
lappend lines [format "%-26s %10.2f um2" "Scan-inserted cell area" $cell_area]
lappend lines [format "%-26s %10d" "Flops counted as scan" $flop_count]
lappend lines [format "%-26s %10.2f um2" "Macro area" $macro_area]
lappend lines [format "%-26s %10.2f x %.2f um at (%.2f, %.2f) um" "Core (frozen)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
lappend lines [format "%-26s %10.2f x %.2f um" "Die (frozen)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
lappend lines [format "%-26s %10.2f %% (target %.0f %%)" "Utilization" \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
foreach group_name [lsort [array names fence_members]] {
  lappend lines [format "%-26s %10d cells" "Fence $group_name" [llength $fence_members($group_name)]]
}
lappend lines [format "%-26s %10d" "Frozen signal pins" [llength $base_ports]]

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set out [open $report_dir/floorplan.rpt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
