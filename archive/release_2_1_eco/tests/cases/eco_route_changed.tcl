# Bad input for the held-wiring comparison of flow/eco_route.tcl: on release
# 2.0's routed database, every signal net is held, and one held net's wiring
# is then cut short by its last shape, as a router that moved a held wire
# would leave it. eco_restore_nets must fail and name that net.
source [file join [file dirname [info script]] .. .. flow platform.tcl]
source [file join [file dirname [info script]] .. .. flow eco_route.tcl]
read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set held [eco_hold_nets {}]
set victim ""
dict for {name kept} $held {
  if {[llength [lindex $kept 0]] > 3} {
    set victim $name
    break
  }
}
lassign [dict get $held $victim] printed guides wire
dict set held $victim [list [lrange $printed 0 end-1] $guides $wire]
if {![catch {eco_restore_nets $held} message]} {
  puts "FAIL the comparison passed a held net whose wiring changed ($victim)"
  exit 1
}
if {![string match "*changed, such as*$victim*" $message]} {
  puts "FAIL the comparison failed, but not on $victim: $message"
  exit 1
}
puts "the held-wiring comparison fails as it should: $message"
