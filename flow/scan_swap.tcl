# ==============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twin has two more pins, so the master can't simply be swapped: each
# flop is rebuilt under its own name with its connections, place and group.
# The enable goes to scan_en. The scan input takes the flop's own output
# until the chains are stitched after global placement.
set flops {}
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} {
    lappend flops $inst
  }
}

array set swapped {}
foreach inst $flops {
  set name        [$inst getName]
  set plain       [[$inst getMaster] getName]
  set twin        [$db findMaster $scan_twin($plain)]
  set group       [$inst getGroup]
  set status      [$inst getPlacementStatus]
  set orient      [$inst getOrient]
  set location    [$inst getLocation]
  set dont_touch  [$inst isDoNotTouch]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]

  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]

  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  $inst setDoNotTouch $dont_touch
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped($plain)
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Every edge-triggered cell left must be a scan flop
set plain_left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_sdfbbp* $master]} {
    puts "scan_swap: [$inst getName] stays $master"
    incr plain_left
  }
}

set total 0
foreach plain [lsort [array names swapped]] {
  puts [format "%-18s -> %-18s %8d" $plain $scan_twin($plain) $swapped($plain)]
  incr total $swapped($plain)
}
puts [format "%-40s %8d" "Flip-flops swapped" $total]

if {$plain_left > 0} {
  error "scan_swap: $plain_left flip-flops have no scan twin"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
