# ==============================================================================
# scan_stitch.tcl
# Eight scan chains ordered by placement
# ==============================================================================

# Sourced by place.tcl after global placement, in its session

set core_chains  {0 1 2 3 4 5 6}
set axi_chains   {7}
set band_height  40.0
set scan_buffer  sg13g2_buf_2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

array set domain_flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {![info exists domain_flops($port)]} {
      error "scan_stitch: [$inst getName] is clocked from '$port', not from clk or axi_clk"
    }
    lappend domain_flops($port) $inst
  }
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# A synchronizer's first stage may feed only its second stage, so the two
# stay next to each other in a chain, first stage ahead.
proc second_stage {first} {
  set q_net [[$first findITerm Q] getNet]
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $first} {
      return [$iterm getInst]
    }
  }
  error "scan_stitch: synchronizer stage [$first getName] has no second stage"
}

proc is_first_stage {inst} {
  return [regexp {reset_sync\.[a-z_]*stage\\?\[0\\?\]} [$inst getName]]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A serpentine over bands of the core: bands from south to north, each run
# west to east and east to west in turn. A synchronizer goes as one item.
proc serpentine {flops band} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  set inner {}
  foreach inst $flops {
    if {[is_first_stage $inst]} {
      lappend inner [second_stage $inst]
    }
  }
  foreach inst $flops {
    if {$inst in $inner} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    set item [list $inst]
    if {[is_first_stage $inst]} {
      lappend item [second_stage $inst]
    }
    lappend keyed [list $row $key $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered $entry
  }
  return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

# Items are shared out so that chains of one domain differ by a few flops
proc split_items {items count} {
  set total 0
  foreach item $items {
    incr total [llength $item]
  }
  set chains {}
  set chain  {}
  set done   0
  set index  1
  foreach item $items {
    lappend chain {*}$item
    incr done [llength $item]
    if {$index < $count && $done >= $total * $index / double($count)} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

set chains {}
foreach chain [split_items [serpentine $domain_flops(clk) $band_height] [llength $core_chains]] {
  lappend chains $chain
}
foreach chain [split_items [serpentine $domain_flops(axi_clk) $band_height] [llength $axi_chains]] {
  lappend chains $chain
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Each scan port gets a buffer of its own at its pin. The RTL ties the
# outputs low, so their tie cells go.
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  return $inst
}

proc scan_input {index} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer "scan_in_buffer_$index"]
  set net    [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm A] connect [$bterm getNet]
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[pin_location $bterm]
  $buffer setPlacementStatus PLACED
  return $net
}

proc scan_output {index q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan_stitch: scan_out\[$index\] is driven by [$inst getName], not by a tie cell"
    }
  }
  set buffer [port_buffer "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $q_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[pin_location $bterm]
  $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

set chain_file [open $report_dir/scan_chains.txt w]
set summary    {}
foreach chain $chains index [concat $core_chains $axi_chains] {
  set previous [scan_input $index]
  set length   0
  set last     ""
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$last ne ""} {
      lassign [$last getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    set last $inst
    puts $chain_file "$index [$inst getName]"
  }
  if {$last ne "" && [is_first_stage $last]} {
    error "scan_stitch: chain $index ends on a synchronizer's first stage"
  }
  scan_output $index $previous
  lappend summary [list $index [llength $chain] $length]
}
close $chain_file

puts [format "%-6s %8s %14s" Chain Flops "Wire (um)"]
foreach entry $summary {
  puts [format "%-6d %8d %14.0f" {*}$entry]
}
