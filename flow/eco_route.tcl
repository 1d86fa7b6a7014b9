# ==============================================================================
# eco_route.tcl
# Routing of a metal-only change, other wires held
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir [file dirname $::env(OUT_DEF)]
file mkdir $report_dir

set_thread_count $flow_threads

# The router moves the wires of untouched neighbours too, whatever their wire
# type or dont_touch. Held as special wiring, they stay exactly where they are,
# so this session starts from the DEF and its output keeps only the routing
# of the changed nets.
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(IN_DEF)
set block [ord::get_db_block]

set touched_file [open $::env(ECO_NETS)]
set touched [split [string trim [read $touched_file]] "\n"]
close $touched_file
foreach name $touched {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------

set shape    [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held_nets {}
set boxes     0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via   [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "Held [llength $held_nets] nets as $boxes special shapes; [llength $touched] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set layer_file [open $::env(ECO_LAYER)]
set top_layer  [string trim [read $layer_file]]
close $layer_file
puts "Changed nets routed from $signal_layer_min to $top_layer"
set_routing_layers -signal $signal_layer_min-$top_layer
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
set antennas   [check_antennas -report_file $report_dir/antenna.rpt]
puts "Router violations: $violations, antenna violations: $antennas"
if {$violations > 0 || $antennas > 0} {
  error "eco route: $violations router violations, $antennas antenna violations"
}

# The held shapes go before the DEF is written, since some patches have odd
# sizes that special wiring can't carry. The DEF then gives only the routing
# of the changed nets, which the next step splices into the edited layout.
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
write_def $::env(OUT_DEF)
