# Clock mux select beside its mux

# Move each clock mux's select inverter onto its mux, for the next legalization to place it alongside.
# The tree builder moves the mux toward its sinks, and an inverter left at the old place drives a long wire.
set block [ord::get_db_block]
foreach inverter [$block getInsts] {
  if {![string match *u_clock_mux_*.u_select_n [$inverter getName]]} {
    continue
  }
  set mux [$block findInst [regsub {u_select_n$} [$inverter getName] u_mux]]
  lassign [$mux getLocation] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  puts "mux select: [$inverter getName] moved to [$mux getName]"
}
