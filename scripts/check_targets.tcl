# Holds a placed or final level to the floorplan and scan targets of the specification.
# Run as: openroad -exit -no_splash scripts/check_targets.tcl
# with LEVEL (npe_partition or pawnee_npe), TECH_SETUP and INPUT (a placed or final .odb).

source $::env(TECH_SETUP)
set level $::env(LEVEL)
if {![file exists $::env(INPUT)]} {
  puts "check_targets $level: FAIL, no database $::env(INPUT)"
  exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set problems {}
set checked 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {message} {
  lappend ::problems $message
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}

# Die edge that a port's pin lies on.
proc pin_side {port} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] == [$die yMax]} { return north }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      return inside
    }
  }
  return none
}

# The clock port behind a clock net, through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[$driver getName] ($master)"
    }
  }
  return "too deep"
}

proc pin_layers {port} {
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "check: unknown layer $name"
  }
  return $number
}

# ROUTING LAYERS
# The flow's setting for the level and every signal pin stay at or below the
# specification's top signal layer.
set top_layer [dict get {npe_partition M6 pawnee_npe M7} $level]
source flow/layers.tcl
if {![dict exists $routing_layers $level]} {
  fail "layers: flow/layers.tcl sets no routing layers for $level"
} elseif {[layer_number [lindex [dict get $routing_layers $level] 1]] > [layer_number $top_layer]} {
  fail "layers: the flow routes $level up to [lindex [dict get $routing_layers $level] 1], above $top_layer"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  foreach layer [pin_layers $port] {
    if {[layer_number $layer] > [layer_number $top_layer]} {
      fail "layers: pin [$port getName] is on $layer, above $top_layer"
    }
  }
}
incr checked

# PIN SIDES
# The partition faces the spine with its north edge. The top has the streams
# and clocks north, tick and done west, scan south.
proc expected_side {level name} {
  if {$level eq "npe_partition"} {
    return north
  }
  switch -glob -- $name {
    tick - done { return west }
    scan_* { return south }
    default { return north }
  }
}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$port getName]
  regsub {\[\d+\]$} $name {} base
  set side [pin_side $port]
  set expected [expected_side $level $base]
  if {$side ne $expected} {
    fail "pins: $name is on the $side side, expected $expected"
  }
}
incr checked

# MACRO ORIENTATION AND KEEP-OUTS
# Fakeram pins lie on one vertical edge, so the macros stay R0 or MY. No
# standard cell may enter the halo that the floorplan keeps around a macro.
set halo_x [ord::microns_to_dbu 1.08]
set halo_y [ord::microns_to_dbu 0.54]
set halos {}
foreach inst [macros_of fakeram*] {
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macros: [$inst getName] is [$inst getOrient]"
  }
  set box [$inst getBBox]
  lappend halos [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "keep-out: [$inst getName] lies in the halo of $name"
      break
    }
  }
  if {[llength $problems] > 40} {
    break
  }
}
incr checked

# LEVEL SHAPE
if {$level eq "npe_partition"} {
  set slots [macros_of fakeram7_256x32]
  set big [macros_of fakeram_256x128]
  if {[llength $slots] != 16 || [llength $big] != 2} {
    fail "macros: expected 16 slot and 2 state or table macros, found [llength $slots] and [llength $big]"
  }
  set rows [dict create]
  foreach inst $slots {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[dict size $rows] != 2} {
    fail "macros: slot macros stand in [dict size $rows] rows, expected 2"
  }
  dict for {y in_row} $rows {
    set in_row [lsort -command by_x $in_row]
    if {[llength $in_row] != 8} {
      fail "macros: a slot row holds [llength $in_row] macros, expected 8"
      continue
    }
    foreach {left right} $in_row {
      if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
        fail "macros: [$left getName] and [$right getName] are not a facing MY and R0 pair"
      }
    }
  }
  foreach inst $big {
    set box [$inst getBBox]
    set west [expr {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]}]
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "macros: [$inst getName] at the [expr {$west ? "west" : "east"}] edge is [$inst getOrient], pins must face the datapath"
    }
  }
  incr checked

  # UTILIZATION
  # (cells, taps and macros) over the core, without fill. The outline is sized
  # so that the routed partition, with tree and repair buffers, reaches 56%: a
  # placed partition lies a few points below that and never above it.
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core_area [expr {[$core dx] * double([$core dy])}]
  set utilization [expr {100.0 * $area / $core_area}]
  puts [format "utilization %.1f%%" $utilization]
  if {$utilization > 56.5 || $utilization < 50.0} {
    fail [format "utilization: %.1f%%, the placed partition must lie between 50%% and 56.5%%" $utilization]
  }
  incr checked
} else {
  set partitions [macros_of npe_partition]
  if {[llength $partitions] != 8} {
    fail "partitions: found [llength $partitions], expected 8"
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle}]
    set expected [expr {$north ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} {
      fail "partitions: [$inst getName] in the [expr {$north ? "north" : "south"}] row is [$inst getOrient], expected $expected"
    }
  }
  set rows [dict create]
  foreach inst $partitions {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  if {[dict size $rows] != 2} {
    fail "partitions: stand in [dict size $rows] rows, expected 2"
  }
  dict for {y in_row} $rows {
    set in_row [lsort -command by_x $in_row]
    if {[llength $in_row] != 4} {
      fail "partitions: the row at y [um $y] holds [llength $in_row], expected 4"
    }
    for {set i 1} {$i < [llength $in_row]} {incr i} {
      set left [[lindex $in_row [expr {$i - 1}]] getBBox]
      set right [[lindex $in_row $i] getBBox]
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      if {$gap > 10.0} {
        fail "partitions: channel of $gap um in the row at y [um $y], more than 10 um"
      }
    }
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - 2.0) > 0.01} {
    fail [format "outline: aspect %.3f, expected 2:1" $aspect]
  }
  incr checked
}

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through the SI pins, and
# every scan flop is on exactly one chain of one clock.
set chains [dict get {npe_partition 4 pawnee_npe 6} $level]
set on_chain [dict create]
set lengths {}
for {set k 0} {$k < $chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    fail "scan: no port scan_in\[$k\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set partitions_on_chain {}
  while {1} {
    # The next link is the one SI pin, or partition scan_in pin, reached from
    # this net through any buffers that repair put on it.
    set next {}
    set through {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] && $next eq "" && $through eq ""} {
      set nets [lassign $nets current]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] $current
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next $inst
          break
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          set through $iterm
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set last_nets [dict values $seen]
    if {$through ne ""} {
      # A hardened partition carries the chain on from its matching scan_out.
      set inst [$through getInst]
      regsub {^scan_in} [[$through getMTerm] getName] scan_out out_pin
      lappend partitions_on_chain [$inst getName]
      set net [[$inst findITerm $out_pin] getNet]
      if {$net eq "NULL"} {
        fail "scan: [$inst getName]/$out_pin drives nothing"
        break
      }
      continue
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $on_chain [$next getName]]} {
      fail "scan: [$next getName] is on two chains or a loop"
      break
    }
    dict set on_chain [$next getName] $k
    incr length
    set clock_net [[$next findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
      lappend clocks [clock_root $clock_net]
    }
    set out [$next findITerm QN]
    if {$out eq "NULL"} {
      set out [$next findITerm Q]
    }
    set net [$out getNet]
  }
  set reaches 0
  foreach last $last_nets {
    foreach port [$last getBTerms] {
      if {[$port getName] eq "scan_out\[$k\]"} {
        set reaches 1
      }
    }
  }
  if {!$reaches && $length > 0} {
    fail "scan: chain $k ends on net [$net getName], not on scan_out\[$k\]"
  }
  lappend lengths $length
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fail "scan: chain $k mixes clocks $clocks"
  }
  if {$level eq "pawnee_npe" && $k < 4 && [llength $partitions_on_chain] != 8} {
    fail "scan: chain $k passes [llength $partitions_on_chain] partitions, expected 8"
  }
}
set flops 0
set unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  }
}
if {[llength $unchained]} {
  fail "scan: [llength $unchained] scan flops on no chain, such as [lrange $unchained 0 2]"
}
puts "scan chains $lengths, $flops scan flops"
if {$level eq "npe_partition" && $flops > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 1 + $longest / 100} {
    fail "scan: chains of $shortest to $longest flops are not balanced"
  }
}
incr checked

if {[llength $problems]} {
  foreach problem $problems {
    puts "FAIL $problem"
  }
  puts "check_targets $level: FAIL, [llength $problems] problems in $checked groups of $::env(INPUT)"
  exit 1
}
puts "check_targets $level: PASS, $checked groups met on $::env(INPUT)"
