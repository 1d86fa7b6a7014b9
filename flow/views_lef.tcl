# ==============================================================================
# views_lef.tcl
# Abstract LEF of a routed database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# Every occupied layer is blocked over the whole die, so the abstract does
# not depend on the routing, and a later revision with the same outline and
# pins writes the same file.
set raw_lef $::env(OUT_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_lef

# ------------------------------------------------------------------------------
# Routing-independent copy
# ------------------------------------------------------------------------------

# The pins' antenna figures count the wires and port buffers behind each pin,
# so they change with every routing. They are left out, and so is the
# writer's own comment line.
set source [open $raw_lef r]
set target [open $::env(OUT_LEF) w]
puts $target "# $top_module abstract, written by make views (flow/views_lef.tcl)"
# Supply pins go after the signal pins. A database read back from DEF, as a
# metal-only ECO's is, lists them first, and the abstract must not change.
set dropped 0
set block   {}
set supply  {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|ANTENNA)} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^  PIN } $line] || [llength $block] > 0} {
    lappend block $line
    if {[regexp {^  END } $line]} {
      if {[lsearch -regexp $block {^\s*USE (POWER|GROUND) ;}] >= 0} {
        lappend supply {*}$block
      } else {
        puts $target [join $block "\n"]
      }
      set block {}
    }
    continue
  }
  if {[regexp {^(  OBS|END )} $line] && [llength $supply] > 0} {
    puts $target [join $supply "\n"]
    set supply {}
  }
  puts $target $line
}
close $source
close $target
file delete $raw_lef
puts "views_lef: $::env(OUT_LEF), $dropped comment and antenna lines left out"
