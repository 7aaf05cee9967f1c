# Bank abstract for the top's floorplan and placement

# The bank's outline is fixed at its floorplan and its pins at global
# placement, and its abstract blocks every occupied layer whole, so the
# abstract written from the global placement serves the top's floorplan while the bank is still being laid
# out. The views stage compares it with the abstract of the final layout.
source $::env(FLOW_DIR)/scripts/checks.tcl
set build_dir $::env(BUILD_DIR)
read_db $build_dir/5_gplace.odb
# The abstract blocks each occupied layer whole, pins included; the
# makefile then cuts the signal pins out (scripts/abstract_cutouts.py), or
# the top's detailed router finds no access point on them (DRT-0073).
write_abstract_lef -bloat_occupied_layers $build_dir/tsu_bank_abstract_raw.lef
puts "abstract: written $build_dir/tsu_bank_abstract_raw.lef"
