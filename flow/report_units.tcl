# ==============================================================================
# report_units.tcl
# Cells, flip-flops and area of each unit
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

if {[info exists ::env(IN_NETLIST)]} {
  foreach lef $lef_files {
    read_lef $lef
  }
  foreach lib $lib_files {
    read_liberty $lib
  }
  read_verilog $::env(IN_NETLIST)
  link_design $top_module
} else {
  read_db $::env(IN_DB)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Count by unit
# ------------------------------------------------------------------------------

# A unit is an instance of the top. The scheduler is also split by the
# instances inside it (the lag products and each ACS lane).
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  set unit [lindex $parts 0]
  if {$unit eq "u_sched" && [llength $parts] > 2} {
    set inner [lindex $parts 1]
    if {[string match u_* $inner] || [string match *lane* $inner]} {
      return "$unit.$inner"
    }
  }
  return $unit
}

array set cells   {}
array set flops   {}
array set buffers {}
array set area    {}
array set macros  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit   [unit_of [string map {\\ {}} [$inst getName]]]
  foreach key {cells flops buffers area macros} {
    if {![info exists ${key}($unit)]} {
      set ${key}($unit) 0
    }
  }
  if {[$master isBlock]} {
    incr macros($unit)
    continue
  }
  set kind [$master getName]
  incr cells($unit)
  if {[regexp {^sg13g2_s?df} $kind]} {
    incr flops($unit)
  }
  if {[regexp {^sg13g2_(buf|tie)} $kind]} {
    incr buffers($unit)
  }
  set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Units that share a name up to the last index are summed into one row as well
proc group_of {unit} {
  regsub {_[0-9]+$} $unit {_*} group
  return $group
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set out [open $::env(UNIT_REPORT) w]
set line [string repeat - 86]
puts $out [format "%-28s %9s %9s %11s %9s %12s %6s" Unit Cells "Flip-flops" "Buf/tie" Logic "Area (um2)" SRAMs]
puts $out $line
set total_cells 0
set total_flops 0
set total_buffers 0
set total_area 0.0
set total_macros 0
array set group_rows {}
foreach unit [lsort -dictionary [array names cells]] {
  set logic [expr {$cells($unit) - $buffers($unit)}]
  puts $out [format "%-28s %9d %9d %11d %9d %12.1f %6d" $unit $cells($unit) $flops($unit) \
    $buffers($unit) $logic $area($unit) $macros($unit)]
  incr total_cells   $cells($unit)
  incr total_flops   $flops($unit)
  incr total_buffers $buffers($unit)
  incr total_macros  $macros($unit)
  set total_area [expr {$total_area + $area($unit)}]
  if {![string match u_sched.* $unit]} {
    set group [group_of $unit]
    if {$group ne $unit} {
      foreach key {cells flops buffers macros area} {
        if {![info exists group_rows($group,$key)]} {
          set group_rows($group,$key) 0
        }
        set group_rows($group,$key) [expr {$group_rows($group,$key) + [set ${key}($unit)]}]
      }
    }
  }
}
puts $out $line
puts $out [format "%-28s %9d %9d %11d %9d %12.1f %6d" Total $total_cells $total_flops \
  $total_buffers [expr {$total_cells - $total_buffers}] $total_area $total_macros]
puts $out ""
set sched_cells 0
set sched_flops 0
set sched_area 0.0
foreach unit [array names cells u_sched*] {
  incr sched_cells $cells($unit)
  incr sched_flops $flops($unit)
  set sched_area [expr {$sched_area + $area($unit)}]
}
puts $out [format "%-28s %9d %9d %11s %9s %12.1f" "u_sched with lanes" $sched_cells $sched_flops "" "" $sched_area]
foreach key [lsort [array names group_rows *,cells]] {
  set group [lindex [split $key ,] 0]
  puts $out [format "%-28s %9d %9d %11d %9d %12.1f %6d" "$group together" $group_rows($group,cells) \
    $group_rows($group,flops) $group_rows($group,buffers) \
    [expr {$group_rows($group,cells) - $group_rows($group,buffers)}] $group_rows($group,area) \
    $group_rows($group,macros)]
}
close $out
puts [exec cat $::env(UNIT_REPORT)]
