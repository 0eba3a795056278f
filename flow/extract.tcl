source $::env(FLOW_DIR)/settings.tcl

read_db $::env(FLOW_EXTRACT_DB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
