# parasitics of a routed database, in a session of their own: extraction rewrites the wires, which the
# detailed router then no longer reads
source $::env(FLOW_DIR)/common.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
