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
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/$top.spef
puts "views: parasitics $views_dir/$top.spef"
