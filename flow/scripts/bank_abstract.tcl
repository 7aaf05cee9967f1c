# Bank abstract for the top's floorplan and placement

# The bank's outline is fixed at its floorplan and its pins at global
# placement, and its abstract blocks every occupied layer whole, so the
# abstract written from the global placement serves the top's floorplan while the bank is still being laid
# out. The views stage compares it with the abstract of the final layout.
source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_gplace.odb
write_abstract_lef -bloat_occupied_layers $build_dir/tsu_bank_abstract.lef
puts "abstract: written $build_dir/tsu_bank_abstract.lef"
