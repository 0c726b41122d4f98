# Rev B's spike enable as a patch on release 1.2's routed top, in spare cells
# only. Each gate is {name function anchor connections}: its logic function,
# the point it is placed near, and its pins. flow/eco_spares.tcl maps each
# function onto the nearest free spare that can serve it. A net named se_* is
# new, and any other net is release 1.2's own. The flops are anchored at the
# partition pins of their bus and placed by the clock leaf query.
#
# Release 1.2's nets that the patch reads were found by simulating its final
# netlist from random register values against the RTL's expressions
# (eco/spike_enable/find_nets.py), and sign-off's equivalence check against rev
# B's synthesis proves the result:
#   _04834_  not (head_valid and not step_due)
#   _04808_  type bit 63 or bit 62        _04807_  not bit 62
#   _04818_  not target bit 57            _04814_  not target bit 56
#   _05181_ _05176_ _05171_ _05166_ _05161_ _05156_  head_data[0] to [5], inverted
#   _05148_ _05149_ _05150_  head_data[6] from entries 1 2, 0 4 7 and 3 5 6
#   _05146_ _05143_ _05142_  head_data[7] from entries 1 2 5 6, 0 4 and 3 7
#   _05192_  core_reset, the root of its buffer tree

# DATA BITS
# The head mux drives its bits from xp33 cells. Bits 0 and 2 are taken from
# their BUFx2 copies, and bits 1, 3, 4 and 5 through spare buffers beside the
# mux. Bits 6 and 7 have no single net, so each is the OR of its three
# partial terms, made inverted beside the mux. A NOR2x2 input is four times
# an OR2's, so bit 7's NOR takes the one xp5 term, _05146_: on an OAI22xp33
# term it put 330.7 ps of slew on the net at SS, against 320. Bit 7 is mapped
# first and takes the cluster's OR2, since its two xp33 terms are the weaker.
set patch_data {
  {data7_low  or2  {net _05142_} {A _05142_ B _05143_ Y se_data7_low}}
  {data7      nor2 {net _05146_} {A _05146_ B se_data7_low Y se_data_n7}}
  {data6_low  or2  {net _05148_} {A _05148_ B _05149_ Y se_data6_low}}
  {data6      nor2 {net _05150_} {A se_data6_low B _05150_ Y se_data_n6}}
}
foreach bit {1 3 4 5} source {_05176_ _05166_ _05161_ _05156_} {
  lappend patch_data [list data$bit buf [list net $source] [list A [list tree $source] Y se_data_n$bit]]
}
set data_n [list {tree _05181_} se_data_n1 {tree _05171_} se_data_n3 se_data_n4 se_data_n5 se_data_n6 se_data_n7]

# WRITE DECODE
# An engine packet with target 01, taken while no step is due, from the
# buffered copies of the type and target bits. It sits in cluster sp5, whose
# neighbour sp4 serves the data, and the write runs to the four clusters of
# the bits through a buffer.
set patch_decode {
  {type_check   and2  {cluster sp5} {A {tree _04808_} B {tree _04807_} Y se_type}}
  {target_check nand2 {cluster sp5} {A se_type B {tree _04818_} Y se_type_target_n}}
  {due_check    or2   {cluster sp5} {A _04834_ B {tree _04814_} Y se_taken56_n}}
  {write        nor2  {cluster sp5} {A se_type_target_n B se_taken56_n Y se_write_raw}}
  {write_buf    buf4  {cluster sp5} {A se_write_raw Y se_write}}
  {set          nor2  {net _05192_} {A {tree _05192_} B {tree scan_en} Y se_set_raw_n}}
  {set_west     buf4  {cluster sp3} {A se_set_raw_n Y se_set_n_west}}
  {set_east     buf4  {cluster sp6} {A se_set_raw_n Y se_set_n_east}}
}

# ENABLE BITS
# Each bit holds its value, loads the packet's bit on a write, and is set by
# the core reset and by scan_en. The flop has only QN (se_off, the bit
# inverted), and the hold mux takes the data and the bit inverted. Each pair
# of bits shares an inverted write beside its flops, mapped ahead of the
# pair's other inverters so that it takes the lightest input: the write runs
# to four clusters, and a NOR2x2 with joined inputs (3.9 fF) in sp3 put 332.6
# ps of slew on it at SS, against 320. The set is made once
# beside the core reset's buffers and runs to the bits through a buffer. The
# flops of pairs 0/7 and 3/4 sit at the centre, about 200 um from their link
# gates, which they drive through a buffer in the cluster midway (sp2, sp7).
# Bit 4's NAND2 lands in sp7, 132 um from its flop, since sp5's two serve bit
# 3 and the decode, so its inverted keep is driven by an INVx4: from an
# XNOR2x2 the write to bit 4 kept 7.5 ps of setup slack at SS.
set far_bits {0 7 3 4}
set patch_holds {}
set patch_bits {}
foreach {south north} {0 7 1 6 2 5 3 4} {
  lappend patch_bits [list write_inv$south inv [list gate bit$south] [list A se_write Y se_write_n$south]]
  foreach bit [list $south $north] {
    lappend patch_holds [list hold$bit mux [list gate bit$bit] \
      [list S se_write D1 [lindex $data_n $bit] S_N se_write_n$south D0 se_off$bit Y se_keep$bit]]
    lappend patch_bits \
      [list keep_inv$bit [expr {$bit == 4 ? "inv4" : "inv"}] [list gate bit$bit] [list A se_keep$bit Y se_keep_n$bit]] \
      [list next$bit nand2 [list gate bit$bit] [list A se_keep_n$bit B se_set_n_[expr {$bit in {0 7 1 6} ? "west" : "east"}] Y se_next$bit]]
    if {$bit in $far_bits} {
      set midway [expr {$bit in {0 7} ? "sp2" : "sp7"}]
      lappend patch_bits [list off_buf$bit buf [list cluster $midway] [list A se_off$bit Y se_off_link$bit]]
    }
  }
}

set patch_flops {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend patch_flops [list bit$bit flop [list bus $bit] [list D se_next$bit QN se_off$bit]]
}

# LINK GATES
# At the partition end of each spike bus. The partition's spk_valid and
# spk_ready pins move to new nets, and the gates drive the nets that the pins
# were on. The north bus of each pair gates its valid with an inverter and a
# NOR2, since a cluster holds one AND2.
set patch_links {}
foreach {south north} {0 7 1 6 2 5 3 4} {
  set off_south [expr {$south in $far_bits ? "se_off_link$south" : "se_off$south"}]
  set off_north [expr {$north in $far_bits ? "se_off_link$north" : "se_off$north"}]
  lappend patch_links \
    [list on$south inv [list bus $south] [list A $off_south Y se_on$south]] \
    [list valid$south and2 [list bus $south] [list A se_spk_valid$south B se_on$south Y "valid_link $south"]] \
    [list ready$south or2 [list bus $south] [list A "ready_link $south" B $off_south Y se_spk_ready$south]] \
    [list valid_inv$north inv [list bus $north] [list A se_spk_valid$north Y se_spk_valid_n$north]] \
    [list valid$north nor2 [list bus $north] [list A se_spk_valid_n$north B $off_north Y "valid_link $north"]] \
    [list ready$north or2 [list bus $north] [list A "ready_link $north" B $off_north Y se_spk_ready$north]]
}
set patch_pins {}
foreach bus {0 1 2 3 4 5 6 7} {
  lappend patch_pins [list "gen_partition\[$bus\].u_partition" spk_valid se_spk_valid$bus]
  lappend patch_pins [list "gen_partition\[$bus\].u_partition" spk_ready se_spk_ready$bus]
}

# A cluster holds two muxes, exactly enough for the two bits whose flops it
# holds, so the hold muxes are mapped first, then the link gates, which must
# sit at the partition end, then the data beside the head mux's weak
# drivers, then the decode, and the rest of the bits last.
set patch_gates [concat $patch_flops $patch_holds $patch_links $patch_data $patch_decode $patch_bits]
