# Parasitics of a routed stage, in a session of their own
# Extraction changes the router's wires in the database it reads (final.tcl), so a stage that routes again after it
# reads the parasitics written here. EXTRACT_STAGE names the database.

source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(EXTRACT_STAGE)
read_db $::env(LEVEL_DIR)/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/$stage.spef.tmp
file rename -force $::env(LEVEL_DIR)/$stage.spef.tmp $::env(LEVEL_DIR)/$stage.spef
puts "$::env(LEVEL): wrote $stage.spef"
