source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_db $build/final/$top.odb

# The mode's SDC as sign-off reads it, with the clocks propagated.
read_constraints 1
write_sdc -no_timestamp $::env(FLOW_SDC_OUT)
