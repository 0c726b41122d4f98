include = "signoff/pawnee_npe.limits.toml"
design = "eco/spike_enable/design.json"
# The top holds eight partitions of about 26,000 cells each, read flat.
patience = 4

# Rev B of the top: release 1.2's layout with the spike enable made in metal
# on its spare cells. The equivalence reference is rev B's own synthesis.
[files]
synth = "build/pawnee_npe_spike_enable/1_synth.v"
odb = "build/pawnee_npe_spike_enable/6_final.odb"
gds = "build/pawnee_npe_spike_enable/6_final.gds"

# FROZEN BASE
# The change is made in metal on release 1.2's spares: every cell stays as
# and where it was, and M6 to M9 with their vias are held. The base is
# rebuilt in the same run and checked against release 1.2's DEFs first.
[frozen]
start = "build/pawnee_npe/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]
except = ["spare_sp3_flop_0", "spare_sp3_flop_1", "spare_sp4_flop_0", "spare_sp4_flop_1", "spare_sp5_flop_0", "spare_sp5_flop_1", "spare_sp6_flop_0", "spare_sp6_flop_1"]
reason = "the eight spike enable bits are spare flops that join ungated clk_core register leaves, so the clock tree gains them as sinks; the ECO stage chooses them by query and fails when its choice differs from this list"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch changes the pins of 148 nets: 80 new ones, 59 of the base routed
# again whole (20 of them spare tie nets that keep a load) and 9 spare tie
# nets left without a load (reports/eco_patch.nets and the stage's log). The
# route may release one held net in each of its two further tries.
[[goal]]
figure = "nets_rerouted"
max = 150

# The partition is hardened once and placed eight times. Its views are
# written from its own final database by flow/abstract.tcl, one corner a
# session, and its GDS is a copy of its own.
[[macro]]
name = "npe_partition"
lef = "build/abstract/npe_partition.lef"
gds = "build/abstract/npe_partition.gds"
lib = { slow = "build/abstract/npe_partition_slow.lib", typical = "build/abstract/npe_partition_typical.lib", fast = "build/abstract/npe_partition_fast.lib" }

# The kit's fakeram models OR each write into the word; ours overwrite.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# POWER
# Flip-chip bumps of 16 um on a 43.2 x 25 um grid, the two rails alternating
# in a checkerboard, so that the bumps of one rail stand 50 um apart. Each
# bump sits over an M9 strap of its rail and feeds it at five points along
# the 16 um under the pad.
[power]
sources.VDD = [
  ["M9", 32.540, 6.5], ["M9", 32.540, 9.5], ["M9", 32.540, 12.5], ["M9", 32.540, 15.5], ["M9", 32.540, 18.5],
  ["M9", 32.540, 56.5], ["M9", 32.540, 59.5], ["M9", 32.540, 62.5], ["M9", 32.540, 65.5], ["M9", 32.540, 68.5],
  ["M9", 32.540, 106.5], ["M9", 32.540, 109.5], ["M9", 32.540, 112.5], ["M9", 32.540, 115.5], ["M9", 32.540, 118.5],
  ["M9", 32.540, 156.5], ["M9", 32.540, 159.5], ["M9", 32.540, 162.5], ["M9", 32.540, 165.5], ["M9", 32.540, 168.5],
  ["M9", 32.540, 206.5], ["M9", 32.540, 209.5], ["M9", 32.540, 212.5], ["M9", 32.540, 215.5], ["M9", 32.540, 218.5],
  ["M9", 32.540, 256.5], ["M9", 32.540, 259.5], ["M9", 32.540, 262.5], ["M9", 32.540, 265.5], ["M9", 32.540, 268.5],
  ["M9", 32.540, 306.5], ["M9", 32.540, 309.5], ["M9", 32.540, 312.5], ["M9", 32.540, 315.5], ["M9", 32.540, 318.5],
  ["M9", 75.740, 31.5], ["M9", 75.740, 34.5], ["M9", 75.740, 37.5], ["M9", 75.740, 40.5], ["M9", 75.740, 43.5],
  ["M9", 75.740, 81.5], ["M9", 75.740, 84.5], ["M9", 75.740, 87.5], ["M9", 75.740, 90.5], ["M9", 75.740, 93.5],
  ["M9", 75.740, 131.5], ["M9", 75.740, 134.5], ["M9", 75.740, 137.5], ["M9", 75.740, 140.5], ["M9", 75.740, 143.5],
  ["M9", 75.740, 181.5], ["M9", 75.740, 184.5], ["M9", 75.740, 187.5], ["M9", 75.740, 190.5], ["M9", 75.740, 193.5],
  ["M9", 75.740, 231.5], ["M9", 75.740, 234.5], ["M9", 75.740, 237.5], ["M9", 75.740, 240.5], ["M9", 75.740, 243.5],
  ["M9", 75.740, 281.5], ["M9", 75.740, 284.5], ["M9", 75.740, 287.5], ["M9", 75.740, 290.5], ["M9", 75.740, 293.5],
  ["M9", 118.940, 6.5], ["M9", 118.940, 9.5], ["M9", 118.940, 12.5], ["M9", 118.940, 15.5], ["M9", 118.940, 18.5],
  ["M9", 118.940, 56.5], ["M9", 118.940, 59.5], ["M9", 118.940, 62.5], ["M9", 118.940, 65.5], ["M9", 118.940, 68.5],
  ["M9", 118.940, 106.5], ["M9", 118.940, 109.5], ["M9", 118.940, 112.5], ["M9", 118.940, 115.5], ["M9", 118.940, 118.5],
  ["M9", 118.940, 156.5], ["M9", 118.940, 159.5], ["M9", 118.940, 162.5], ["M9", 118.940, 165.5], ["M9", 118.940, 168.5],
  ["M9", 118.940, 206.5], ["M9", 118.940, 209.5], ["M9", 118.940, 212.5], ["M9", 118.940, 215.5], ["M9", 118.940, 218.5],
  ["M9", 118.940, 256.5], ["M9", 118.940, 259.5], ["M9", 118.940, 262.5], ["M9", 118.940, 265.5], ["M9", 118.940, 268.5],
  ["M9", 118.940, 306.5], ["M9", 118.940, 309.5], ["M9", 118.940, 312.5], ["M9", 118.940, 315.5], ["M9", 118.940, 318.5],
  ["M9", 162.140, 31.5], ["M9", 162.140, 34.5], ["M9", 162.140, 37.5], ["M9", 162.140, 40.5], ["M9", 162.140, 43.5],
  ["M9", 162.140, 81.5], ["M9", 162.140, 84.5], ["M9", 162.140, 87.5], ["M9", 162.140, 90.5], ["M9", 162.140, 93.5],
  ["M9", 162.140, 131.5], ["M9", 162.140, 134.5], ["M9", 162.140, 137.5], ["M9", 162.140, 140.5], ["M9", 162.140, 143.5],
  ["M9", 162.140, 181.5], ["M9", 162.140, 184.5], ["M9", 162.140, 187.5], ["M9", 162.140, 190.5], ["M9", 162.140, 193.5],
  ["M9", 162.140, 231.5], ["M9", 162.140, 234.5], ["M9", 162.140, 237.5], ["M9", 162.140, 240.5], ["M9", 162.140, 243.5],
  ["M9", 162.140, 281.5], ["M9", 162.140, 284.5], ["M9", 162.140, 287.5], ["M9", 162.140, 290.5], ["M9", 162.140, 293.5],
  ["M9", 205.340, 6.5], ["M9", 205.340, 9.5], ["M9", 205.340, 12.5], ["M9", 205.340, 15.5], ["M9", 205.340, 18.5],
  ["M9", 205.340, 56.5], ["M9", 205.340, 59.5], ["M9", 205.340, 62.5], ["M9", 205.340, 65.5], ["M9", 205.340, 68.5],
  ["M9", 205.340, 106.5], ["M9", 205.340, 109.5], ["M9", 205.340, 112.5], ["M9", 205.340, 115.5], ["M9", 205.340, 118.5],
  ["M9", 205.340, 156.5], ["M9", 205.340, 159.5], ["M9", 205.340, 162.5], ["M9", 205.340, 165.5], ["M9", 205.340, 168.5],
  ["M9", 205.340, 206.5], ["M9", 205.340, 209.5], ["M9", 205.340, 212.5], ["M9", 205.340, 215.5], ["M9", 205.340, 218.5],
  ["M9", 205.340, 256.5], ["M9", 205.340, 259.5], ["M9", 205.340, 262.5], ["M9", 205.340, 265.5], ["M9", 205.340, 268.5],
  ["M9", 205.340, 306.5], ["M9", 205.340, 309.5], ["M9", 205.340, 312.5], ["M9", 205.340, 315.5], ["M9", 205.340, 318.5],
  ["M9", 248.540, 31.5], ["M9", 248.540, 34.5], ["M9", 248.540, 37.5], ["M9", 248.540, 40.5], ["M9", 248.540, 43.5],
  ["M9", 248.540, 81.5], ["M9", 248.540, 84.5], ["M9", 248.540, 87.5], ["M9", 248.540, 90.5], ["M9", 248.540, 93.5],
  ["M9", 248.540, 131.5], ["M9", 248.540, 134.5], ["M9", 248.540, 137.5], ["M9", 248.540, 140.5], ["M9", 248.540, 143.5],
  ["M9", 248.540, 181.5], ["M9", 248.540, 184.5], ["M9", 248.540, 187.5], ["M9", 248.540, 190.5], ["M9", 248.540, 193.5],
  ["M9", 248.540, 231.5], ["M9", 248.540, 234.5], ["M9", 248.540, 237.5], ["M9", 248.540, 240.5], ["M9", 248.540, 243.5],
  ["M9", 248.540, 281.5], ["M9", 248.540, 284.5], ["M9", 248.540, 287.5], ["M9", 248.540, 290.5], ["M9", 248.540, 293.5],
  ["M9", 291.740, 6.5], ["M9", 291.740, 9.5], ["M9", 291.740, 12.5], ["M9", 291.740, 15.5], ["M9", 291.740, 18.5],
  ["M9", 291.740, 56.5], ["M9", 291.740, 59.5], ["M9", 291.740, 62.5], ["M9", 291.740, 65.5], ["M9", 291.740, 68.5],
  ["M9", 291.740, 106.5], ["M9", 291.740, 109.5], ["M9", 291.740, 112.5], ["M9", 291.740, 115.5], ["M9", 291.740, 118.5],
  ["M9", 291.740, 156.5], ["M9", 291.740, 159.5], ["M9", 291.740, 162.5], ["M9", 291.740, 165.5], ["M9", 291.740, 168.5],
  ["M9", 291.740, 206.5], ["M9", 291.740, 209.5], ["M9", 291.740, 212.5], ["M9", 291.740, 215.5], ["M9", 291.740, 218.5],
  ["M9", 291.740, 256.5], ["M9", 291.740, 259.5], ["M9", 291.740, 262.5], ["M9", 291.740, 265.5], ["M9", 291.740, 268.5],
  ["M9", 291.740, 306.5], ["M9", 291.740, 309.5], ["M9", 291.740, 312.5], ["M9", 291.740, 315.5], ["M9", 291.740, 318.5],
  ["M9", 334.940, 31.5], ["M9", 334.940, 34.5], ["M9", 334.940, 37.5], ["M9", 334.940, 40.5], ["M9", 334.940, 43.5],
  ["M9", 334.940, 81.5], ["M9", 334.940, 84.5], ["M9", 334.940, 87.5], ["M9", 334.940, 90.5], ["M9", 334.940, 93.5],
  ["M9", 334.940, 131.5], ["M9", 334.940, 134.5], ["M9", 334.940, 137.5], ["M9", 334.940, 140.5], ["M9", 334.940, 143.5],
  ["M9", 334.940, 181.5], ["M9", 334.940, 184.5], ["M9", 334.940, 187.5], ["M9", 334.940, 190.5], ["M9", 334.940, 193.5],
  ["M9", 334.940, 231.5], ["M9", 334.940, 234.5], ["M9", 334.940, 237.5], ["M9", 334.940, 240.5], ["M9", 334.940, 243.5],
  ["M9", 334.940, 281.5], ["M9", 334.940, 284.5], ["M9", 334.940, 287.5], ["M9", 334.940, 290.5], ["M9", 334.940, 293.5],
  ["M9", 378.140, 6.5], ["M9", 378.140, 9.5], ["M9", 378.140, 12.5], ["M9", 378.140, 15.5], ["M9", 378.140, 18.5],
  ["M9", 378.140, 56.5], ["M9", 378.140, 59.5], ["M9", 378.140, 62.5], ["M9", 378.140, 65.5], ["M9", 378.140, 68.5],
  ["M9", 378.140, 106.5], ["M9", 378.140, 109.5], ["M9", 378.140, 112.5], ["M9", 378.140, 115.5], ["M9", 378.140, 118.5],
  ["M9", 378.140, 156.5], ["M9", 378.140, 159.5], ["M9", 378.140, 162.5], ["M9", 378.140, 165.5], ["M9", 378.140, 168.5],
  ["M9", 378.140, 206.5], ["M9", 378.140, 209.5], ["M9", 378.140, 212.5], ["M9", 378.140, 215.5], ["M9", 378.140, 218.5],
  ["M9", 378.140, 256.5], ["M9", 378.140, 259.5], ["M9", 378.140, 262.5], ["M9", 378.140, 265.5], ["M9", 378.140, 268.5],
  ["M9", 378.140, 306.5], ["M9", 378.140, 309.5], ["M9", 378.140, 312.5], ["M9", 378.140, 315.5], ["M9", 378.140, 318.5],
  ["M9", 421.340, 31.5], ["M9", 421.340, 34.5], ["M9", 421.340, 37.5], ["M9", 421.340, 40.5], ["M9", 421.340, 43.5],
  ["M9", 421.340, 81.5], ["M9", 421.340, 84.5], ["M9", 421.340, 87.5], ["M9", 421.340, 90.5], ["M9", 421.340, 93.5],
  ["M9", 421.340, 131.5], ["M9", 421.340, 134.5], ["M9", 421.340, 137.5], ["M9", 421.340, 140.5], ["M9", 421.340, 143.5],
  ["M9", 421.340, 181.5], ["M9", 421.340, 184.5], ["M9", 421.340, 187.5], ["M9", 421.340, 190.5], ["M9", 421.340, 193.5],
  ["M9", 421.340, 231.5], ["M9", 421.340, 234.5], ["M9", 421.340, 237.5], ["M9", 421.340, 240.5], ["M9", 421.340, 243.5],
  ["M9", 421.340, 281.5], ["M9", 421.340, 284.5], ["M9", 421.340, 287.5], ["M9", 421.340, 290.5], ["M9", 421.340, 293.5],
  ["M9", 464.540, 6.5], ["M9", 464.540, 9.5], ["M9", 464.540, 12.5], ["M9", 464.540, 15.5], ["M9", 464.540, 18.5],
  ["M9", 464.540, 56.5], ["M9", 464.540, 59.5], ["M9", 464.540, 62.5], ["M9", 464.540, 65.5], ["M9", 464.540, 68.5],
  ["M9", 464.540, 106.5], ["M9", 464.540, 109.5], ["M9", 464.540, 112.5], ["M9", 464.540, 115.5], ["M9", 464.540, 118.5],
  ["M9", 464.540, 156.5], ["M9", 464.540, 159.5], ["M9", 464.540, 162.5], ["M9", 464.540, 165.5], ["M9", 464.540, 168.5],
  ["M9", 464.540, 206.5], ["M9", 464.540, 209.5], ["M9", 464.540, 212.5], ["M9", 464.540, 215.5], ["M9", 464.540, 218.5],
  ["M9", 464.540, 256.5], ["M9", 464.540, 259.5], ["M9", 464.540, 262.5], ["M9", 464.540, 265.5], ["M9", 464.540, 268.5],
  ["M9", 464.540, 306.5], ["M9", 464.540, 309.5], ["M9", 464.540, 312.5], ["M9", 464.540, 315.5], ["M9", 464.540, 318.5],
  ["M9", 507.740, 31.5], ["M9", 507.740, 34.5], ["M9", 507.740, 37.5], ["M9", 507.740, 40.5], ["M9", 507.740, 43.5],
  ["M9", 507.740, 81.5], ["M9", 507.740, 84.5], ["M9", 507.740, 87.5], ["M9", 507.740, 90.5], ["M9", 507.740, 93.5],
  ["M9", 507.740, 131.5], ["M9", 507.740, 134.5], ["M9", 507.740, 137.5], ["M9", 507.740, 140.5], ["M9", 507.740, 143.5],
  ["M9", 507.740, 181.5], ["M9", 507.740, 184.5], ["M9", 507.740, 187.5], ["M9", 507.740, 190.5], ["M9", 507.740, 193.5],
  ["M9", 507.740, 231.5], ["M9", 507.740, 234.5], ["M9", 507.740, 237.5], ["M9", 507.740, 240.5], ["M9", 507.740, 243.5],
  ["M9", 507.740, 281.5], ["M9", 507.740, 284.5], ["M9", 507.740, 287.5], ["M9", 507.740, 290.5], ["M9", 507.740, 293.5],
  ["M9", 550.940, 6.5], ["M9", 550.940, 9.5], ["M9", 550.940, 12.5], ["M9", 550.940, 15.5], ["M9", 550.940, 18.5],
  ["M9", 550.940, 56.5], ["M9", 550.940, 59.5], ["M9", 550.940, 62.5], ["M9", 550.940, 65.5], ["M9", 550.940, 68.5],
  ["M9", 550.940, 106.5], ["M9", 550.940, 109.5], ["M9", 550.940, 112.5], ["M9", 550.940, 115.5], ["M9", 550.940, 118.5],
  ["M9", 550.940, 156.5], ["M9", 550.940, 159.5], ["M9", 550.940, 162.5], ["M9", 550.940, 165.5], ["M9", 550.940, 168.5],
  ["M9", 550.940, 206.5], ["M9", 550.940, 209.5], ["M9", 550.940, 212.5], ["M9", 550.940, 215.5], ["M9", 550.940, 218.5],
  ["M9", 550.940, 256.5], ["M9", 550.940, 259.5], ["M9", 550.940, 262.5], ["M9", 550.940, 265.5], ["M9", 550.940, 268.5],
  ["M9", 550.940, 306.5], ["M9", 550.940, 309.5], ["M9", 550.940, 312.5], ["M9", 550.940, 315.5], ["M9", 550.940, 318.5],
  ["M9", 594.140, 31.5], ["M9", 594.140, 34.5], ["M9", 594.140, 37.5], ["M9", 594.140, 40.5], ["M9", 594.140, 43.5],
  ["M9", 594.140, 81.5], ["M9", 594.140, 84.5], ["M9", 594.140, 87.5], ["M9", 594.140, 90.5], ["M9", 594.140, 93.5],
  ["M9", 594.140, 131.5], ["M9", 594.140, 134.5], ["M9", 594.140, 137.5], ["M9", 594.140, 140.5], ["M9", 594.140, 143.5],
  ["M9", 594.140, 181.5], ["M9", 594.140, 184.5], ["M9", 594.140, 187.5], ["M9", 594.140, 190.5], ["M9", 594.140, 193.5],
  ["M9", 594.140, 231.5], ["M9", 594.140, 234.5], ["M9", 594.140, 237.5], ["M9", 594.140, 240.5], ["M9", 594.140, 243.5],
  ["M9", 594.140, 281.5], ["M9", 594.140, 284.5], ["M9", 594.140, 287.5], ["M9", 594.140, 290.5], ["M9", 594.140, 293.5],
  ["M9", 637.340, 6.5], ["M9", 637.340, 9.5], ["M9", 637.340, 12.5], ["M9", 637.340, 15.5], ["M9", 637.340, 18.5],
  ["M9", 637.340, 56.5], ["M9", 637.340, 59.5], ["M9", 637.340, 62.5], ["M9", 637.340, 65.5], ["M9", 637.340, 68.5],
  ["M9", 637.340, 106.5], ["M9", 637.340, 109.5], ["M9", 637.340, 112.5], ["M9", 637.340, 115.5], ["M9", 637.340, 118.5],
  ["M9", 637.340, 156.5], ["M9", 637.340, 159.5], ["M9", 637.340, 162.5], ["M9", 637.340, 165.5], ["M9", 637.340, 168.5],
  ["M9", 637.340, 206.5], ["M9", 637.340, 209.5], ["M9", 637.340, 212.5], ["M9", 637.340, 215.5], ["M9", 637.340, 218.5],
  ["M9", 637.340, 256.5], ["M9", 637.340, 259.5], ["M9", 637.340, 262.5], ["M9", 637.340, 265.5], ["M9", 637.340, 268.5],
  ["M9", 637.340, 306.5], ["M9", 637.340, 309.5], ["M9", 637.340, 312.5], ["M9", 637.340, 315.5], ["M9", 637.340, 318.5],
]
sources.VSS = [
  ["M9", 26.140, 31.5], ["M9", 26.140, 34.5], ["M9", 26.140, 37.5], ["M9", 26.140, 40.5], ["M9", 26.140, 43.5],
  ["M9", 26.140, 81.5], ["M9", 26.140, 84.5], ["M9", 26.140, 87.5], ["M9", 26.140, 90.5], ["M9", 26.140, 93.5],
  ["M9", 26.140, 131.5], ["M9", 26.140, 134.5], ["M9", 26.140, 137.5], ["M9", 26.140, 140.5], ["M9", 26.140, 143.5],
  ["M9", 26.140, 181.5], ["M9", 26.140, 184.5], ["M9", 26.140, 187.5], ["M9", 26.140, 190.5], ["M9", 26.140, 193.5],
  ["M9", 26.140, 231.5], ["M9", 26.140, 234.5], ["M9", 26.140, 237.5], ["M9", 26.140, 240.5], ["M9", 26.140, 243.5],
  ["M9", 26.140, 281.5], ["M9", 26.140, 284.5], ["M9", 26.140, 287.5], ["M9", 26.140, 290.5], ["M9", 26.140, 293.5],
  ["M9", 69.340, 6.5], ["M9", 69.340, 9.5], ["M9", 69.340, 12.5], ["M9", 69.340, 15.5], ["M9", 69.340, 18.5],
  ["M9", 69.340, 56.5], ["M9", 69.340, 59.5], ["M9", 69.340, 62.5], ["M9", 69.340, 65.5], ["M9", 69.340, 68.5],
  ["M9", 69.340, 106.5], ["M9", 69.340, 109.5], ["M9", 69.340, 112.5], ["M9", 69.340, 115.5], ["M9", 69.340, 118.5],
  ["M9", 69.340, 156.5], ["M9", 69.340, 159.5], ["M9", 69.340, 162.5], ["M9", 69.340, 165.5], ["M9", 69.340, 168.5],
  ["M9", 69.340, 206.5], ["M9", 69.340, 209.5], ["M9", 69.340, 212.5], ["M9", 69.340, 215.5], ["M9", 69.340, 218.5],
  ["M9", 69.340, 256.5], ["M9", 69.340, 259.5], ["M9", 69.340, 262.5], ["M9", 69.340, 265.5], ["M9", 69.340, 268.5],
  ["M9", 69.340, 306.5], ["M9", 69.340, 309.5], ["M9", 69.340, 312.5], ["M9", 69.340, 315.5], ["M9", 69.340, 318.5],
  ["M9", 112.540, 31.5], ["M9", 112.540, 34.5], ["M9", 112.540, 37.5], ["M9", 112.540, 40.5], ["M9", 112.540, 43.5],
  ["M9", 112.540, 81.5], ["M9", 112.540, 84.5], ["M9", 112.540, 87.5], ["M9", 112.540, 90.5], ["M9", 112.540, 93.5],
  ["M9", 112.540, 131.5], ["M9", 112.540, 134.5], ["M9", 112.540, 137.5], ["M9", 112.540, 140.5], ["M9", 112.540, 143.5],
  ["M9", 112.540, 181.5], ["M9", 112.540, 184.5], ["M9", 112.540, 187.5], ["M9", 112.540, 190.5], ["M9", 112.540, 193.5],
  ["M9", 112.540, 231.5], ["M9", 112.540, 234.5], ["M9", 112.540, 237.5], ["M9", 112.540, 240.5], ["M9", 112.540, 243.5],
  ["M9", 112.540, 281.5], ["M9", 112.540, 284.5], ["M9", 112.540, 287.5], ["M9", 112.540, 290.5], ["M9", 112.540, 293.5],
  ["M9", 155.740, 6.5], ["M9", 155.740, 9.5], ["M9", 155.740, 12.5], ["M9", 155.740, 15.5], ["M9", 155.740, 18.5],
  ["M9", 155.740, 56.5], ["M9", 155.740, 59.5], ["M9", 155.740, 62.5], ["M9", 155.740, 65.5], ["M9", 155.740, 68.5],
  ["M9", 155.740, 106.5], ["M9", 155.740, 109.5], ["M9", 155.740, 112.5], ["M9", 155.740, 115.5], ["M9", 155.740, 118.5],
  ["M9", 155.740, 156.5], ["M9", 155.740, 159.5], ["M9", 155.740, 162.5], ["M9", 155.740, 165.5], ["M9", 155.740, 168.5],
  ["M9", 155.740, 206.5], ["M9", 155.740, 209.5], ["M9", 155.740, 212.5], ["M9", 155.740, 215.5], ["M9", 155.740, 218.5],
  ["M9", 155.740, 256.5], ["M9", 155.740, 259.5], ["M9", 155.740, 262.5], ["M9", 155.740, 265.5], ["M9", 155.740, 268.5],
  ["M9", 155.740, 306.5], ["M9", 155.740, 309.5], ["M9", 155.740, 312.5], ["M9", 155.740, 315.5], ["M9", 155.740, 318.5],
  ["M9", 198.940, 31.5], ["M9", 198.940, 34.5], ["M9", 198.940, 37.5], ["M9", 198.940, 40.5], ["M9", 198.940, 43.5],
  ["M9", 198.940, 81.5], ["M9", 198.940, 84.5], ["M9", 198.940, 87.5], ["M9", 198.940, 90.5], ["M9", 198.940, 93.5],
  ["M9", 198.940, 131.5], ["M9", 198.940, 134.5], ["M9", 198.940, 137.5], ["M9", 198.940, 140.5], ["M9", 198.940, 143.5],
  ["M9", 198.940, 181.5], ["M9", 198.940, 184.5], ["M9", 198.940, 187.5], ["M9", 198.940, 190.5], ["M9", 198.940, 193.5],
  ["M9", 198.940, 231.5], ["M9", 198.940, 234.5], ["M9", 198.940, 237.5], ["M9", 198.940, 240.5], ["M9", 198.940, 243.5],
  ["M9", 198.940, 281.5], ["M9", 198.940, 284.5], ["M9", 198.940, 287.5], ["M9", 198.940, 290.5], ["M9", 198.940, 293.5],
  ["M9", 242.140, 6.5], ["M9", 242.140, 9.5], ["M9", 242.140, 12.5], ["M9", 242.140, 15.5], ["M9", 242.140, 18.5],
  ["M9", 242.140, 56.5], ["M9", 242.140, 59.5], ["M9", 242.140, 62.5], ["M9", 242.140, 65.5], ["M9", 242.140, 68.5],
  ["M9", 242.140, 106.5], ["M9", 242.140, 109.5], ["M9", 242.140, 112.5], ["M9", 242.140, 115.5], ["M9", 242.140, 118.5],
  ["M9", 242.140, 156.5], ["M9", 242.140, 159.5], ["M9", 242.140, 162.5], ["M9", 242.140, 165.5], ["M9", 242.140, 168.5],
  ["M9", 242.140, 206.5], ["M9", 242.140, 209.5], ["M9", 242.140, 212.5], ["M9", 242.140, 215.5], ["M9", 242.140, 218.5],
  ["M9", 242.140, 256.5], ["M9", 242.140, 259.5], ["M9", 242.140, 262.5], ["M9", 242.140, 265.5], ["M9", 242.140, 268.5],
  ["M9", 242.140, 306.5], ["M9", 242.140, 309.5], ["M9", 242.140, 312.5], ["M9", 242.140, 315.5], ["M9", 242.140, 318.5],
  ["M9", 285.340, 31.5], ["M9", 285.340, 34.5], ["M9", 285.340, 37.5], ["M9", 285.340, 40.5], ["M9", 285.340, 43.5],
  ["M9", 285.340, 81.5], ["M9", 285.340, 84.5], ["M9", 285.340, 87.5], ["M9", 285.340, 90.5], ["M9", 285.340, 93.5],
  ["M9", 285.340, 131.5], ["M9", 285.340, 134.5], ["M9", 285.340, 137.5], ["M9", 285.340, 140.5], ["M9", 285.340, 143.5],
  ["M9", 285.340, 181.5], ["M9", 285.340, 184.5], ["M9", 285.340, 187.5], ["M9", 285.340, 190.5], ["M9", 285.340, 193.5],
  ["M9", 285.340, 231.5], ["M9", 285.340, 234.5], ["M9", 285.340, 237.5], ["M9", 285.340, 240.5], ["M9", 285.340, 243.5],
  ["M9", 285.340, 281.5], ["M9", 285.340, 284.5], ["M9", 285.340, 287.5], ["M9", 285.340, 290.5], ["M9", 285.340, 293.5],
  ["M9", 328.540, 6.5], ["M9", 328.540, 9.5], ["M9", 328.540, 12.5], ["M9", 328.540, 15.5], ["M9", 328.540, 18.5],
  ["M9", 328.540, 56.5], ["M9", 328.540, 59.5], ["M9", 328.540, 62.5], ["M9", 328.540, 65.5], ["M9", 328.540, 68.5],
  ["M9", 328.540, 106.5], ["M9", 328.540, 109.5], ["M9", 328.540, 112.5], ["M9", 328.540, 115.5], ["M9", 328.540, 118.5],
  ["M9", 328.540, 156.5], ["M9", 328.540, 159.5], ["M9", 328.540, 162.5], ["M9", 328.540, 165.5], ["M9", 328.540, 168.5],
  ["M9", 328.540, 206.5], ["M9", 328.540, 209.5], ["M9", 328.540, 212.5], ["M9", 328.540, 215.5], ["M9", 328.540, 218.5],
  ["M9", 328.540, 256.5], ["M9", 328.540, 259.5], ["M9", 328.540, 262.5], ["M9", 328.540, 265.5], ["M9", 328.540, 268.5],
  ["M9", 328.540, 306.5], ["M9", 328.540, 309.5], ["M9", 328.540, 312.5], ["M9", 328.540, 315.5], ["M9", 328.540, 318.5],
  ["M9", 371.740, 31.5], ["M9", 371.740, 34.5], ["M9", 371.740, 37.5], ["M9", 371.740, 40.5], ["M9", 371.740, 43.5],
  ["M9", 371.740, 81.5], ["M9", 371.740, 84.5], ["M9", 371.740, 87.5], ["M9", 371.740, 90.5], ["M9", 371.740, 93.5],
  ["M9", 371.740, 131.5], ["M9", 371.740, 134.5], ["M9", 371.740, 137.5], ["M9", 371.740, 140.5], ["M9", 371.740, 143.5],
  ["M9", 371.740, 181.5], ["M9", 371.740, 184.5], ["M9", 371.740, 187.5], ["M9", 371.740, 190.5], ["M9", 371.740, 193.5],
  ["M9", 371.740, 231.5], ["M9", 371.740, 234.5], ["M9", 371.740, 237.5], ["M9", 371.740, 240.5], ["M9", 371.740, 243.5],
  ["M9", 371.740, 281.5], ["M9", 371.740, 284.5], ["M9", 371.740, 287.5], ["M9", 371.740, 290.5], ["M9", 371.740, 293.5],
  ["M9", 414.940, 6.5], ["M9", 414.940, 9.5], ["M9", 414.940, 12.5], ["M9", 414.940, 15.5], ["M9", 414.940, 18.5],
  ["M9", 414.940, 56.5], ["M9", 414.940, 59.5], ["M9", 414.940, 62.5], ["M9", 414.940, 65.5], ["M9", 414.940, 68.5],
  ["M9", 414.940, 106.5], ["M9", 414.940, 109.5], ["M9", 414.940, 112.5], ["M9", 414.940, 115.5], ["M9", 414.940, 118.5],
  ["M9", 414.940, 156.5], ["M9", 414.940, 159.5], ["M9", 414.940, 162.5], ["M9", 414.940, 165.5], ["M9", 414.940, 168.5],
  ["M9", 414.940, 206.5], ["M9", 414.940, 209.5], ["M9", 414.940, 212.5], ["M9", 414.940, 215.5], ["M9", 414.940, 218.5],
  ["M9", 414.940, 256.5], ["M9", 414.940, 259.5], ["M9", 414.940, 262.5], ["M9", 414.940, 265.5], ["M9", 414.940, 268.5],
  ["M9", 414.940, 306.5], ["M9", 414.940, 309.5], ["M9", 414.940, 312.5], ["M9", 414.940, 315.5], ["M9", 414.940, 318.5],
  ["M9", 458.140, 31.5], ["M9", 458.140, 34.5], ["M9", 458.140, 37.5], ["M9", 458.140, 40.5], ["M9", 458.140, 43.5],
  ["M9", 458.140, 81.5], ["M9", 458.140, 84.5], ["M9", 458.140, 87.5], ["M9", 458.140, 90.5], ["M9", 458.140, 93.5],
  ["M9", 458.140, 131.5], ["M9", 458.140, 134.5], ["M9", 458.140, 137.5], ["M9", 458.140, 140.5], ["M9", 458.140, 143.5],
  ["M9", 458.140, 181.5], ["M9", 458.140, 184.5], ["M9", 458.140, 187.5], ["M9", 458.140, 190.5], ["M9", 458.140, 193.5],
  ["M9", 458.140, 231.5], ["M9", 458.140, 234.5], ["M9", 458.140, 237.5], ["M9", 458.140, 240.5], ["M9", 458.140, 243.5],
  ["M9", 458.140, 281.5], ["M9", 458.140, 284.5], ["M9", 458.140, 287.5], ["M9", 458.140, 290.5], ["M9", 458.140, 293.5],
  ["M9", 501.340, 6.5], ["M9", 501.340, 9.5], ["M9", 501.340, 12.5], ["M9", 501.340, 15.5], ["M9", 501.340, 18.5],
  ["M9", 501.340, 56.5], ["M9", 501.340, 59.5], ["M9", 501.340, 62.5], ["M9", 501.340, 65.5], ["M9", 501.340, 68.5],
  ["M9", 501.340, 106.5], ["M9", 501.340, 109.5], ["M9", 501.340, 112.5], ["M9", 501.340, 115.5], ["M9", 501.340, 118.5],
  ["M9", 501.340, 156.5], ["M9", 501.340, 159.5], ["M9", 501.340, 162.5], ["M9", 501.340, 165.5], ["M9", 501.340, 168.5],
  ["M9", 501.340, 206.5], ["M9", 501.340, 209.5], ["M9", 501.340, 212.5], ["M9", 501.340, 215.5], ["M9", 501.340, 218.5],
  ["M9", 501.340, 256.5], ["M9", 501.340, 259.5], ["M9", 501.340, 262.5], ["M9", 501.340, 265.5], ["M9", 501.340, 268.5],
  ["M9", 501.340, 306.5], ["M9", 501.340, 309.5], ["M9", 501.340, 312.5], ["M9", 501.340, 315.5], ["M9", 501.340, 318.5],
  ["M9", 544.540, 31.5], ["M9", 544.540, 34.5], ["M9", 544.540, 37.5], ["M9", 544.540, 40.5], ["M9", 544.540, 43.5],
  ["M9", 544.540, 81.5], ["M9", 544.540, 84.5], ["M9", 544.540, 87.5], ["M9", 544.540, 90.5], ["M9", 544.540, 93.5],
  ["M9", 544.540, 131.5], ["M9", 544.540, 134.5], ["M9", 544.540, 137.5], ["M9", 544.540, 140.5], ["M9", 544.540, 143.5],
  ["M9", 544.540, 181.5], ["M9", 544.540, 184.5], ["M9", 544.540, 187.5], ["M9", 544.540, 190.5], ["M9", 544.540, 193.5],
  ["M9", 544.540, 231.5], ["M9", 544.540, 234.5], ["M9", 544.540, 237.5], ["M9", 544.540, 240.5], ["M9", 544.540, 243.5],
  ["M9", 544.540, 281.5], ["M9", 544.540, 284.5], ["M9", 544.540, 287.5], ["M9", 544.540, 290.5], ["M9", 544.540, 293.5],
  ["M9", 587.740, 6.5], ["M9", 587.740, 9.5], ["M9", 587.740, 12.5], ["M9", 587.740, 15.5], ["M9", 587.740, 18.5],
  ["M9", 587.740, 56.5], ["M9", 587.740, 59.5], ["M9", 587.740, 62.5], ["M9", 587.740, 65.5], ["M9", 587.740, 68.5],
  ["M9", 587.740, 106.5], ["M9", 587.740, 109.5], ["M9", 587.740, 112.5], ["M9", 587.740, 115.5], ["M9", 587.740, 118.5],
  ["M9", 587.740, 156.5], ["M9", 587.740, 159.5], ["M9", 587.740, 162.5], ["M9", 587.740, 165.5], ["M9", 587.740, 168.5],
  ["M9", 587.740, 206.5], ["M9", 587.740, 209.5], ["M9", 587.740, 212.5], ["M9", 587.740, 215.5], ["M9", 587.740, 218.5],
  ["M9", 587.740, 256.5], ["M9", 587.740, 259.5], ["M9", 587.740, 262.5], ["M9", 587.740, 265.5], ["M9", 587.740, 268.5],
  ["M9", 587.740, 306.5], ["M9", 587.740, 309.5], ["M9", 587.740, 312.5], ["M9", 587.740, 315.5], ["M9", 587.740, 318.5],
  ["M9", 630.940, 31.5], ["M9", 630.940, 34.5], ["M9", 630.940, 37.5], ["M9", 630.940, 40.5], ["M9", 630.940, 43.5],
  ["M9", 630.940, 81.5], ["M9", 630.940, 84.5], ["M9", 630.940, 87.5], ["M9", 630.940, 90.5], ["M9", 630.940, 93.5],
  ["M9", 630.940, 131.5], ["M9", 630.940, 134.5], ["M9", 630.940, 137.5], ["M9", 630.940, 140.5], ["M9", 630.940, 143.5],
  ["M9", 630.940, 181.5], ["M9", 630.940, 184.5], ["M9", 630.940, 187.5], ["M9", 630.940, 190.5], ["M9", 630.940, 193.5],
  ["M9", 630.940, 231.5], ["M9", 630.940, 234.5], ["M9", 630.940, 237.5], ["M9", 630.940, 240.5], ["M9", 630.940, 243.5],
  ["M9", 630.940, 281.5], ["M9", 630.940, 284.5], ["M9", 630.940, 287.5], ["M9", 630.940, 290.5], ["M9", 630.940, 293.5],
]

[[mode]]
name = "func"
sdc = ["constraints/pawnee_npe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pawnee_npe_shift.sdc"]

# Bits 45 to 32 of a packet belong to no field of any packet type.
[[allow]]
what = "unread_input"
names = ["ev_data[32]", "ev_data[33]", "ev_data[34]", "ev_data[35]", "ev_data[36]", "ev_data[37]", "ev_data[38]", "ev_data[39]", "ev_data[40]", "ev_data[41]", "ev_data[42]", "ev_data[43]", "ev_data[44]", "ev_data[45]"]
reason = "the packet formats of the specification leave ev_data[45:32] unused, and the engine ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains 4 and 5 and the clock gates' test enables are added by the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["read_pointer[*]_reg", "u_event_fifo.u_sync_write_pointer.async_in[*]_reg", "u_spike_fifo.read_gray[*]_reg", "u_spike_fifo.read_binary[3]_reg", "u_spike_fifo.taken_gray[*]_reg", "u_spike_fifo.taken_binary[3]_reg", "u_spike_fifo.u_sync_write_pointer.async_in[*]_reg"]
reason = "Gray-coded pointers of both crossing FIFOs, each bit into a two-stage synchronizer; synthesis merged the top bit of each binary count with its equal Gray bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.core_side_ready_reg", "u_reset_ctrl.noc_side_ready_reg"]
reason = "each domain's out-of-reset flag, a level held for many cycles, into a two-stage synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_noc_n"]
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer in both clock domains"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.entries[*][*]_reg", "u_spike_fifo.entries[*][*]_reg"]
reason = "FIFO words, written before the Gray write pointer moves and read only while the synchronized pointer shows them"
