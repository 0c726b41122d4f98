source flow/load.tcl

# EXTRACTION
# In a session of its own, since the detailed router of a later session on
# the same database routed every net again after OpenRCX had run.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(rcx_rules)
write_spef $::env(SPEF)
