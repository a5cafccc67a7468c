# After global placement: buffers on the static inputs, then the spare cells
source $::env(FLOW_SCRIPTS_DIR)/buffer_static_ports.tcl
source $::env(FLOW_SCRIPTS_DIR)/spare_cells.tcl
