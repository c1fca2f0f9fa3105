# Placement, supply and constraint checks

# Check legality
check_placement -verbose
puts "checks: placement legal"

# Check that every cell reaches both supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks: supplies connected"

# List constraint gaps
check_setup -verbose
puts "checks: constraints listed"
