# Moves one signal pin of a final database onto the south edge of the die.
# Run as: openroad -exit -no_splash scripts/targets_refusal.tcl, with INPUT, OUTPUT and PORT

read_db $::env(INPUT)
set block [ord::get_db_block]
set port [$block findBTerm $::env(PORT)]
if {$port eq "NULL"} {
  error "targets_refusal: no port $::env(PORT) in $::env(INPUT)"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set y [ord::dbu_to_microns [[$block getDieArea] yMin]]
set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]

place_pin -pin_name $::env(PORT) -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
write_db $::env(OUTPUT)
puts "targets_refusal: $::env(PORT) moved to the south edge at x $x on $layer"
