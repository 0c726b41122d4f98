# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the top's own cells, M7 straps across the whole
# die, and the mesh on M8 and M9, whose straps are the engine's supply pins.
# The solver feeds each partition's current in at the middle of its M6 pins,
# so the M7 straps stand 5.4 um apart to keep a via near every middle. With
# 1.6 um straps on M8 and M9 every 21.6 um the drop from the bumps read 3.5%
# at 45 mW a partition, and 1.5% with M8 at 2.0 um every 7.2 um and M9 at
# 4.8 um every 21.6 um (runs/pawnee_npe_ir_1.rst). The deck allows M9 2.0 um
# at most, so M9 has two pairs of 2.0 um straps in every 21.6 um, each one
# centred where the wide strap was, so that the bumps stay over their rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 10.8 -offset 4.0 -nets VSS
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 10.8 -offset 10.4 -nets VDD
add_pdn_connect -grid core -layers {M1 M2}
# The V6 cuts of the default array stand closer than the deck allows.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The V8 cuts of the default array break the wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITION GRID
# A partition's supply pins are its M6 straps. The top's M7 straps cross
# them, and only the vias between the two are added here.
define_pdn_grid -name partition -macro -cells npe_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
