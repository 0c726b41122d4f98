# Maps a patch of eco/ onto the free spare cells of a routed database and
# connects them in metal: no cell is added, removed, moved or resized. The
# nets whose pins change lose their wires and are listed for the held route.
set ::clock_tree_built 1
source flow/load.tcl
set block [ord::get_db_block]
set prefix $reports/eco_patch
source $::env(PATCH)
set reach [expr {$::env(SPARE_REACH_UM) * 1000}]
set leaf_reach [expr {$::env(LEAF_REACH_UM) * 1000}]
set latency_window $::env(LATENCY_WINDOW_PS)
set form_penalty [expr {$::env(FORM_PENALTY_UM) * 1000}]

proc um {value} {
  format %.1f [expr {$value / 1000.0}]
}

proc fail {message} {
  puts "CHECK FAILED eco_patch: $message"
  exit 1
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the base"
  }
  return $net
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      return [list $x $y]
    }
  }
  fail "net [$net getName] has no driver"
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The routing layers that a net's wires use.
proc wire_layers {net} {
  set layers [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# A net may be routed again only if none of its wires lies on a held layer.
set held_layers $::env(HELD_LAYERS)
proc on_held_layers {net} {
  global held_layers
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      return 1
    }
  }
  return 0
}

# FREE SPARES
# A spare is free while every input is on a tie net of the spare region and
# its output drives nothing.
set cells_before [llength [$block getInsts]]
set free [dict create]
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_sp(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind number]} {
    continue
  }
  if {$kind in {tiehi tielo}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set tie_nets [$inst getName] [$iterm getNet]
      }
    }
    continue
  }
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        set is_free 0
      }
    } elseif {$net eq "NULL" || ![string match spare_sp*_lo* [$net getName]]} {
      set is_free 0
    }
  }
  if {$is_free} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  utl::report "eco_patch: [llength $insts] free $kind spares"
}

# UNGATED CLOCK LEAVES
# A leaf qualifies when its flops are clocked through buffers and inverters
# alone from clk_core, with no clock gate on the way, so that a flop hung on it
# sees every edge after reset, and when none of its wires lies on a held
# layer, since it is routed again with its new flop. A flop joins a leaf
# whose driver lies within reach: a branch from the far end of a leaf put
# 70.5 ps of slew on the clock pin, against 60 ps.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
  fail "no port clk_core"
}
proc ungated {net} {
  global tech clock_port
  set seen 0
  while {$seen < 64} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk_core] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {$master in $tech(clock_gates) || ![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [lindex $inputs 0]
    incr seen
  }
  return 0
}
# Latencies are compared on placement estimates, which serve to tell a leaf
# of the register tree from one on a partition trunk.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set leaf_drivers {}
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set latency 0.0
  set leaf 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set driver [list $x $y]
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$master isBlock] || [$master getName] in $tech(clock_gates)} {
      set leaf 0
      break
    }
    incr sinks
    set latency [expr {$latency + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
  }
  if {$leaf && $sinks && $driver ne "" && [ungated $net] && ![on_held_layers $net]} {
    lappend leaf_drivers [list $net $driver [expr {$latency / $sinks}]]
    incr leaf_count $sinks
  }
}
utl::report "eco_patch: [llength $leaf_drivers] ungated clk_core register leaves below the held layers, with $leaf_count flops"

proc nearest_leaf {point reference} {
  global leaf_drivers latency_window
  set best ""
  set best_distance 1e12
  foreach entry $leaf_drivers {
    lassign $entry net sink latency
    if {abs($latency - $reference) > $latency_window} {
      continue
    }
    set d [distance $point $sink]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# ANCHORS
proc bus_point {bus} {
  set inst [[ord::get_db_block] findInst "gen_partition\\\[$bus\\\].u_partition"]
  if {$inst eq "NULL"} {
    fail "no partition $bus"
  }
  lassign [[$inst findITerm spk_valid] getAvgXY] ok x y
  return [list $x $y]
}
set placed [dict create]
proc anchor_point {anchor} {
  global placed
  lassign $anchor kind name
  switch $kind {
    net {return [driver_point [find_net $name]]}
    bus {return [bus_point $name]}
    cluster {
      set points {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_${name}_* [$inst getName]]} {
          lappend points [inst_point $inst]
        }
      }
      if {![llength $points]} {
        fail "no spare cluster $name"
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      return [list $x $y]
    }
    gate {
      if {![dict exists $placed $name]} {
        fail "gate $name is used as an anchor before it is placed"
      }
      return [inst_point [dict get $placed $name]]
    }
    default {fail "unknown anchor $anchor"}
  }
}

# FLOPS
# Each bit takes the free flop nearest its bus among those within reach of
# the driver of an ungated leaf whose latency matches the clock of the bus's
# first spine stage, which its link gates feed. Bits are placed in order of
# distance.
set flop_gates [lmap gate $patch_gates {expr {[lindex $gate 1] eq "flop" ? $gate : [continue]}}]
set pairs {}
foreach gate $flop_gates {
  set anchor [lindex $gate 2]
  if {[lindex $anchor 0] ne "bus"} {
    fail "flop [lindex $gate 0] must be anchored at its bus"
  }
  set bus [lindex $anchor 1]
  set reference [get_property [get_pins "u_spine.gen_bus\\\[$bus\\\].u_spike_first.skid_valid_reg/CLK"] arrival_max_rise]
  set home [anchor_point $anchor]
  foreach inst [dict get $free flop] {
    set point [inst_point $inst]
    lassign [nearest_leaf $point $reference] leaf leaf_distance
    if {$leaf eq "" || $leaf_distance > $leaf_reach} {
      continue
    }
    lappend pairs [list [distance $home $point] [lindex $gate 0] $inst $leaf $leaf_distance]
  }
}
set flop_leaf [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair d name inst leaf leaf_distance
  if {[dict exists $placed $name] || [lsearch -exact [dict values $placed] $inst] >= 0} {
    continue
  }
  dict set placed $name $inst
  dict set flop_leaf $name [list $leaf $leaf_distance $d]
}
foreach gate $flop_gates {
  if {![dict exists $placed [lindex $gate 0]]} {
    fail "no free flop within [um $leaf_reach] um of the driver of an ungated clk_core leaf for [lindex $gate 0]"
  }
}
dict set free flop [lmap inst [dict get $free flop] {expr {[lsearch -exact [dict values $placed] $inst] >= 0 ? [continue] : $inst}}]

# GATES
# Each function can be served by several spare kinds: the pin map gives the
# spare's pin for each pin of the patch, and the joined map a further spare
# pin that shares the net of a patch pin. Pins of a spare that neither names
# stay on their ties, low, so that an AO22 with its second pair low is an AND,
# and an XNOR with one input low an inverter. A gate's unused inputs are joined
# to its own signals, never to the cluster's tie-high: an AO22 with A1 = A2 and
# B1 = B2 is an OR, a NAND2 or NOR2 with both inputs on one net an inverter.
# Every tie cell so keeps release 1.2's connections. A mux takes its inputs
# inverted (D1 when S is high, else D0, and S_N is S inverted) and gives its
# output true. Gates are mapped in the patch's order. A form further down the
# list counts as FORM_PENALTY_UM further away, so that a cluster serves a
# function with its own cell of that kind before another's. Among the
# inverters the lighter inputs come first: INVx2 1.15 fF, XNOR2x2 0.94, INVx4
# 2.25, a joined NOR2x2 or NAND2x2 3.9.
set forms {
  inv   {{inv {A A Y Y}} {xnor2 {A A Y Y}} {inv4 {A A Y Y}} {nor2 {A A Y Y} {B A}} {nand2 {A A Y Y} {B A}}}
  buf   {{buf4 {A A Y Y}} {buf {A A Y Y}} {xor2 {A A Y Y}} {and2 {A A Y Y} {B A}} {or2 {A A Y Y} {B A}}}
  buf4  {{buf4 {A A Y Y}}}
  inv4  {{inv4 {A A Y Y}} {inv {A A Y Y}}}
  nand2 {{nand2 {A A B B Y Y}} {oai22 {A A1 B B1 Y Y}} {aoi22 {A A1 B A2 Y Y}}}
  nor2  {{nor2 {A A B B Y Y}} {aoi22 {A A1 B B1 Y Y} {A2 A B2 B}} {oai22 {A A1 B A2 Y Y} {B1 A B2 B}}}
  and2  {{and2 {A A B B Y Y}} {mux {A A1 B A2 Y Y}}}
  or2   {{or2 {A A B B Y Y}} {mux {A A1 B B1 Y Y} {A2 A B2 B}}}
  mux   {{aoi22 {S A1 D1 A2 S_N B1 D0 B2 Y Y}} {oai22 {S_N A1 D1 A2 S B1 D0 B2 Y Y}}}
}
set logic_gates [lmap gate $patch_gates {expr {[lindex $gate 1] eq "flop" ? [continue] : $gate}}]
foreach gate $logic_gates {
  if {![dict exists $forms [lindex $gate 1]]} {
    fail "gate [lindex $gate 0] has the function [lindex $gate 1], which no spare serves"
  }
}
set pin_map [dict create]
set joined [dict create]
foreach gate $logic_gates {
  lassign $gate name function anchor connections
  set point [anchor_point $anchor]
  set best ""
  set best_distance 1e12
  set penalty 0
  foreach form [dict get $forms $function] {
    lassign $form kind map
    incr penalty $form_penalty
    if {![dict exists $free $kind]} {
      continue
    }
    foreach inst [dict get $free $kind] {
      set d [expr {[distance $point [inst_point $inst]] + $penalty}]
      if {$d < $best_distance} {
        set best $inst
        set best_distance $d
        set best_form $form
        set best_reach [distance $point [inst_point $inst]]
      }
    }
  }
  if {$best eq ""} {
    fail "gate $name needs a free spare for $function near [join $anchor { }], and none is left"
  }
  if {$best_reach > $reach} {
    regexp {^spare_(sp\d+)_} [$best getName] -> cluster
    fail "gate $name needs a spare for $function within [um $reach] um of [join $anchor { }]; the nearest free one, [$best getName] in cluster $cluster, is [um $best_reach] um away"
  }
  lassign $best_form kind map join
  dict set placed $name $best
  dict set pin_map $name $map
  dict set joined $name $join
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
}

# CONNECTIONS
# The link nets are looked up on the partition pins before those pins move.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
proc link_net {kind bus} {
  set inst [[ord::get_db_block] findInst "gen_partition\\\[$bus\\\].u_partition"]
  set pin [dict get {valid_link spk_valid ready_link spk_ready} $kind]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "partition $bus has no net on $pin"
  }
  return $net
}
# A tap of a buffer tree: the net of the tree, below the held layers, that
# comes nearest the spare.
proc tree_net {root inst} {
  set block [ord::get_db_block]
  set queue [list [find_net $root]]
  set best ""
  set best_distance 1e12
  set point [inst_point $inst]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^BUF} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    if {[on_held_layers $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set d [distance $point [list $x $y]]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    fail "no net of the tree of $root lies below the held layers"
  }
  return $best
}

proc checked_net {net} {
  if {[on_held_layers $net]} {
    fail "net [$net getName] has wires on the held layers [wire_layers $net]"
  }
  return $net
}

proc target_net {name inst} {
  global block
  if {[llength $name] == 2} {
    lassign $name kind argument
    if {$kind eq "tree"} {
      return [tree_net $argument $inst]
    }
    return [checked_net [link_net $kind $argument]]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match se_* $name]} {
      fail "no net $name in the base"
    }
    set net [odb::dbNet_create $block $name]
  }
  return [checked_net $net]
}

# The spares, their ties and the tie nets are dont_touch, which blocks any
# connection, so the flag is lifted for the changes and set again after them.
set held {}
set moves {}
foreach gate $patch_gates {
  lassign $gate name function anchor connections
  set inst [dict get $placed $name]
  if {$function eq "flop"} {
    foreach {pin net_name} $connections {
      lappend moves [list $inst $pin [target_net $net_name $inst]]
    }
    lappend moves [list $inst CLK [lindex [dict get $flop_leaf $name] 0]]
    continue
  }
  set map [dict get $pin_map $name]
  set nets [dict create]
  foreach {pin net_name} $connections {
    if {![dict exists $map $pin]} {
      fail "gate $name has no pin $pin for $function"
    }
    dict set nets $pin [target_net $net_name $inst]
    lappend moves [list $inst [dict get $map $pin] [dict get $nets $pin]]
  }
  foreach {spare_pin pin} [dict get $joined $name] {
    if {![dict exists $nets $pin]} {
      fail "gate $name joins $spare_pin to $pin, which it does not connect"
    }
    lappend moves [list $inst $spare_pin [dict get $nets $pin]]
  }
}
foreach entry $patch_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  lappend moves [list $inst $pin [target_net $net_name $inst]]
}
foreach move $moves {
  lassign $move inst pin net
  set old [[$inst findITerm $pin] getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
}
foreach move $moves {
  lassign $move inst pin net
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

foreach object $held {
  $object setDoNotTouch 1
}

# CHECKS
if {[llength [$block getInsts]] != $cells_before} {
  fail "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
dict for {name net} $tie_nets {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne $net} {
      fail "tie cell $name is no longer on its release 1.2 net"
    }
  }
}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {[string match se_* $name] && ($drivers != 1 || $loads < 1)} {
    fail "new net $name has $drivers drivers and $loads loads"
  }
  if {$drivers > 1} {
    fail "net $name has $drivers drivers"
  }
}
foreach inst [dict values $placed] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_sp*_lo* [[$iterm getNet] getName]]} {
      utl::report "eco_patch: [$inst getName]/[[$iterm getMTerm] getName] stays on its tie"
    }
  }
}

# WIRES
# Every net whose pins changed is routed again, whole. A spare tie whose
# inputs have all moved keeps its net with no load, since sign-off counts a
# tie left with no connection as a removed cell; the net has nothing to
# route.
set file [open $prefix.nets w]
set emptied {}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    if {![string match spare_sp*_lo* $name]} {
      fail "net $name is left with fewer than two pins"
    }
    lappend emptied $name
    continue
  }
  puts $file $name
}
close $file
utl::report "eco_patch: [llength $emptied] spare tie nets left without a load: [join $emptied { }]"

# RECORD
set file [open $prefix.map w]
puts $file [format "%-14s %-24s %-10s %8s" gate spare master "from (um)"]
foreach gate $patch_gates {
  lassign $gate name function anchor
  set inst [dict get $placed $name]
  set line [format "%-14s %-24s %-10s %8s" $name [$inst getName] [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] [um [distance [anchor_point $anchor] [inst_point $inst]]]]
  if {$function eq "flop"} {
    lassign [dict get $flop_leaf $name] leaf leaf_distance
    append line "  clock [$leaf getName], [um $leaf_distance] um from its driver"
  }
  puts $file $line
}
close $file
puts [exec cat $prefix.map]
utl::report "eco_patch: [dict size $placed] spares used, [expr {[dict size $touched] - [llength $emptied]}] nets to route, $cells_before cells before and after"
write_stage $::env(OUTPUT)
