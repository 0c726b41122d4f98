# More muxes at the decoder than the spares within reach can serve. Used only
# to show that the mapping refuses such a patch.
set patch_gates {}
for {set index 0} {$index < 11} {incr index} {
  lappend patch_gates [list probe$index mux {net _04834_} [list S se_probe D1 se_probe S_N se_probe D0 se_probe Y se_probe_out$index]]
}
set patch_pins {}
