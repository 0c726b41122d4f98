set block [ord::get_db_block]
set die [$block getDieArea]

# PARTITION COLUMNS
# The x span of each column of partitions, west to east.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "npe_partition"} {
    set box [$inst getBBox]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set columns [lsort -unique -real -index 0 $columns]
if {[llength $columns] != 4} {
  error "pins: expected four partition columns, found [llength $columns]"
}
lassign [lindex $columns 1] event_left event_right
lassign [lindex $columns 2] spike_left spike_right

# SPINE
# The band between the two rows of partitions.
set spine_bottom 0
set spine_top [ord::dbu_to_microns [$die yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "npe_partition"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
  }
}

# NORTH EDGE
# Event pins over the west middle partition, spike pins over the east one,
# and the clocks and resets between them over the central channel. Their
# wires drop to the spine on M7. The stream pins keep 8 um from the
# partitions' sides, because a pin 4 um from the central channel was routed
# down it on M3 (35 ohm a micron) and broke the slew limit.
set event_pins {ev_valid ev_data[*] ev_ready}
set spike_pins {spk_valid spk_data[*] spk_ready}
set clock_pins {clk_core clk_noc rst_core_n rst_noc_n}
set_io_pin_constraint -pin_names $event_pins -region "top:[expr {$event_left + 8}]-[expr {$event_right - 8}]"
set_io_pin_constraint -pin_names $spike_pins -region "top:[expr {$spike_left + 8}]-[expr {$spike_right - 8}]"
set_io_pin_constraint -pin_names $clock_pins -region "top:[expr {$event_right + 1}]-[expr {$spike_left - 1}]"

# WEST EDGE
# The timestep controller's pins at the spine, next to their registers.
set_io_pin_constraint -pin_names {tick done} \
  -region "left:[expr {$spine_bottom + 2}]-[expr {$spine_top - 2}]"

# PORT REGISTERS
# The tick and done registers stay at the west end of the spine, beside
# their pins.
set port_registers [concat \
  [get_fanout -from [get_ports tick] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports done] -startpoints_only -only_cells]]
if {[llength $port_registers] != 2} {
  error "pins: expected one register each behind tick and done, found [llength $port_registers]"
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block port_registers]
odb::dbBox_create $region [$core xMin] [ord::microns_to_dbu $spine_bottom] \
  [expr {[$core xMin] + [ord::microns_to_dbu 10.0]}] [ord::microns_to_dbu $spine_top]
set group [odb::dbGroup_create $region port_registers]
foreach register $port_registers {
  $group addInst [sta::sta_to_db_inst $register]
}

# SOUTH EDGE
# Scan chains 0 to 3 start and end in the west partitions, so their ports
# sit under the south-west one. The scan enable reaches every flop of the
# die and enters at the central channel.
lassign [lindex $columns 0] scan_left scan_right
set_io_pin_constraint -pin_names {scan_in[*] scan_out[*]} \
  -region "bottom:[expr {$scan_left + 2}]-[expr {$scan_right - 2}]"
set_io_pin_constraint -pin_names scan_en -region "bottom:[expr {$event_right + 1}]-[expr {$spike_left - 1}]"

place_pins -hor_layers M6 -ver_layers M7 -min_distance 2.0
