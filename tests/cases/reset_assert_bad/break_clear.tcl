# ==============================================================================
# break_clear.tcl
# Routed database with one clear driven by a data flip-flop
# ==============================================================================

# Reads IN_DB and writes OUT_DB, in which the clear of the last flip-flop
# in use (by name) whose clear is tied off is moved onto the output net of
# the one before it. The first by name are the reset synchronizers, whose
# stages may drive a clear. No reset reaches the moved clear, so the reset
# check must name it.
# The flip-flop's name goes to OUT_NAME.
source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

read_db $::env(IN_DB)
set block [ord::get_db_block]

set tied {}
foreach inst [$block getInsts] {
  set clear  [$inst findITerm RESET_B]
  set output [$inst findITerm Q]
  if {$clear eq "NULL" || [$clear getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set driver [[$clear getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {tie} [[[$driver getInst] getMaster] getName]]} {
    lappend tied [list [$inst getName] $inst]
  }
}
if {[llength $tied] < 2} {
  error "break_clear: fewer than two flip-flops with a tied clear"
}
set tied [lsort -index 0 $tied]

set victim [lindex $tied end 1]
set source [lindex $tied end-1 1]
set data_net [[$source findITerm Q] getNet]

set clear [$victim findITerm RESET_B]
$clear disconnect
$clear connect $data_net

write_db $::env(OUT_DB)
set out [open $::env(OUT_NAME) w]
puts $out "[$victim getName]/RESET_B"
close $out
puts "break_clear: [$victim getName]/RESET_B now on [$data_net getName], the output of [$source getName]"
