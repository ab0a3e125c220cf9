# Extract the routed database's wires with the platform's rules and via resistances, and write the
# SPEF that the ECO stage reads. It runs in a session of its own and writes no database, since
# extraction drops the router's patch wires from the database that it reads.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] via_resistance.tcl]
load_design $::env(ECO_INPUT_ODB) $::env(ECO_INPUT_SDC)
set_via_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
