source $::env(FLOW_DIR)/padding.tcl
