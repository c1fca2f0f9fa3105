# Abstract, netlists and parasitics of the final database

source flow/settings.tcl
source flow/read_design.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set top $::env(TOP)

# Read the final database
read_db $::env(VIEW_DB)

# Write the abstract
# Every layer in use is blocked over the whole die, since the block routes signals up to M7 and power on M8 and M9
# and leaves the top no tracks over it.
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
puts "views: abstract $views_dir/$top.lef"

# Write the netlist with and without the physical-only cells
write_verilog $views_dir/$top.v
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $views_dir/${top}_logic.v
puts "views: netlists $views_dir/$top.v, $views_dir/${top}_logic.v"

# Extract and write the parasitics
# The kit's extraction rules hold one density model, so one SPEF serves the SS, TT and FF timing corners.
# read_db replaces the wire values that read_design.tcl set with the database's, and a database written by a
# session that read only the LEFs, as the 1.1 ECO finish is, holds no via resistance. Set them again.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/$top.spef
puts "views: parasitics $views_dir/$top.spef"
