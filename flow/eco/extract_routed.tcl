# Extract the routed database's wires with the platform's rules and write the SPEF that the ECO
# stage reads. It runs in a session of its own and writes no database, since extraction drops the
# router's patch wires from the database that it reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
