source flow/load.tcl

# PINS
source $::env(PINS_SCRIPT)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $tech(port_buffer)

# GLOBAL PLACEMENT
# Scan chains are stitched in the next session: edited by odb after the
# timing-driven placer, the netlist crashed repair_design (signal 11 in
# dbNetwork::findFlatDbNet).
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spares.tcl

write_stage $::env(OUTPUT)
