# ==============================================================================
# chains.tcl
# Placed DEF with broken scan chains
# ==============================================================================

# Reads GOOD_DEF and writes BAD_DEF, in which the 100th flops of chains 2
# and 7 trade their scan inputs, so that the two chains swap their tails
# across the clock domains, the 200th flop of chain 4 leaves its chain and
# shifts from its own output, as before stitching, chain 5 no longer reaches
# scan_out[5], and the 10th flop of chain 0 takes its scan enable from
# test_mode.

source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]

# Next flop of a chain: the SCD pin that a net reaches through repeaters
proc next_flop {start} {
  set nets [list $start]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      }
    }
  }
  error "chains: no scan flop behind net [$start getName]"
}

proc chain_flop {index position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  for {set k 0} {$k <= $position} {incr k} {
    set inst [next_flop $net]
    set net  [[$inst findITerm Q] getNet]
  }
  return $inst
}

# Chains 2 and 7 trade tails
set first  [chain_flop 2 100]
set second [chain_flop 7 100]
set first_net  [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "chains: [$first getName] and [$second getName] trade scan inputs"

# Chain 4 loses a flop
set dropped   [chain_flop 4 200]
set follower  [next_flop [[$dropped findITerm Q] getNet]]
set upstream  [[$dropped findITerm SCD] getNet]
[$follower findITerm SCD] disconnect
[$follower findITerm SCD] connect $upstream
[$dropped findITerm SCD] disconnect
[$dropped findITerm SCD] connect [[$dropped findITerm Q] getNet]
puts "chains: [$dropped getName] leaves chain 4, [$follower getName] shifts from its predecessor"

# Chain 5 loses its scan output
set output_net [[$block findBTerm {scan_out[5]}] getNet]
foreach iterm [$output_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [[$iterm getInst] findITerm A] disconnect
    puts "chains: [[$iterm getInst] getName] no longer drives scan_out\[5\]"
  }
}

# A flop of chain 0 shifts on test_mode
set enabled [chain_flop 0 10]
[$enabled findITerm SCE] disconnect
[$enabled findITerm SCE] connect [[$block findBTerm test_mode] getNet]
puts "chains: [$enabled getName] takes SCE from test_mode"

write_def $::env(BAD_DEF)
