# Scan flop swap

# Replace every plain flop by the scan flop of the same size and threshold
# The reset synchronizers' flops with asynchronous clear have no scan twin and stay as they are.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $old_name -> suffix]} {
    continue
  }
  set new_master [[ord::get_db] findMaster SDFH$suffix]
  if {$new_master eq "NULL"} {
    error "scan swap: no scan flop for $old_name"
  }

  # Keep the name and the connections
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set new_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$new_inst findITerm $pin] connect $net
  }
  incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced by scan flops"
