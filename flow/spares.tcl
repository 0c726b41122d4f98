# MIX
# Names start with spare_, then the cluster's region and index. ASAP7 has no
# two-input mux, so AO22x2 stands in for one.
set spare_mix {
  flop  DFFHQNx2   2
  nand2 NAND2x2    2
  nor2  NOR2x2     2
  and2  AND2x2     1
  or2   OR2x2      1
  inv   INVx2      2
  inv4  INVx4      1
  buf   BUFx2      1
  buf4  BUFx4      1
  aoi22 AOI22x1    1
  oai22 OAI22x1    1
  xor2  XOR2x2     1
  xnor2 XNOR2x2    1
  mux   AO22x2     1
}
set spare_tie_hi 1
# One tie drives at most this many inputs, to keep its net short and within
# the tie cell's capacitance limit.
set spare_tie_fanout 8

# REGIONS
# A region is a name, a box in um and a count of clusters along x and y.
set block [ord::get_db_block]
proc spare_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
set core_box [$block getCoreArea]
set core [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {ord::dbu_to_microns $value}]

set regions {}
if {$top eq "npe_partition"} {
  # The datapath between the state and table macros, above the north slot
  # row, and the accumulate channel between the two slot rows.
  set slots {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32"} {
      lappend slots [spare_box $inst]
    } elseif {$master eq "fakeram_256x128"} {
      dict set big [expr {[string match *state* [$inst getName]] ? "state" : "table"}] [spare_box $inst]
    }
  }
  if {[llength $slots] != 16 || ![info exists big] || [dict size $big] != 2} {
    error "spares: expected sixteen slot macros and the state and table macros"
  }
  set slot_bottoms [lsort -real -unique [lmap box $slots {lindex $box 1}]]
  set slot_tops [lsort -real -unique [lmap box $slots {lindex $box 3}]]
  set row_west [tcl::mathfunc::min {*}[lmap box $slots {lindex $box 0}]]
  set row_east [tcl::mathfunc::max {*}[lmap box $slots {lindex $box 2}]]
  set datapath [list [lindex [dict get $big state] 2] [lindex $slot_tops end] \
    [lindex [dict get $big table] 0] [lindex $core 3]]
  set channel [list $row_west [lindex $slot_tops 0] $row_east [lindex $slot_bottoms end]]
  lappend regions dp $datapath 4 2 ch $channel 4 1
} elseif {$top eq "pawnee_npe"} {
  # The spine between the two rows of partitions.
  set south_top [lindex $core 1]
  set north_bottom [lindex $core 3]
  set middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "npe_partition"} {
      continue
    }
    lassign [spare_box $inst] x0 y0 x1 y1
    if {$y1 < $middle} {
      set south_top [expr {max($south_top, $y1)}]
    } else {
      set north_bottom [expr {min($north_bottom, $y0)}]
    }
  }
  lappend regions sp [list [lindex $core 0] $south_top [lindex $core 2] $north_bottom] 10 1
} else {
  error "spares: no spare regions for $top"
}

# CLUSTERS
# Each cluster's cells start in rows at the middle of its share of the
# region. The detailed placer puts them on legal sites nearby.
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set spares 0
set kept {}
foreach {region box columns rows} $regions {
  lassign $box x0 y0 x1 y1
  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set name spare_${region}${index}
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns - 3.0}]
      set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows - 2 * $row_height}]
      set cursor $x
      set inputs {}
      set cells {}
      foreach {kind cell count} $spare_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$tech(primary_vt)]
        if {$master eq "NULL"} {
          error "spares: no ${cell}_ASAP7_75t_$tech(primary_vt)"
        }
        for {set i 0} {$i < $count} {incr i} {
          set inst [odb::dbInst_create $block $master ${name}_${kind}_$i]
          $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $y]
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [ord::dbu_to_microns [$master getWidth]] + $site_width}]
          if {$cursor > $x + 6.0} {
            set cursor $x
            set y [expr {$y + $row_height}]
          }
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
              lappend inputs [$inst findITerm [$mterm getName]]
            }
          }
          if {$kind ne "flop"} {
            lappend cells $inst
          }
          incr spares
        }
      }

      # Ties, one for every few inputs, and a spare tie high.
      lassign $tech(tie_lo) tie_lo tie_lo_pin
      set tie_master [[ord::get_db] findMaster $tie_lo]
      for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_fanout} {
        set tie_index [expr {$start / $spare_tie_fanout}]
        set tie [odb::dbInst_create $block $tie_master ${name}_tielo_$tie_index]
        $tie setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $y]
        $tie setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_lo$tie_index]
        [$tie findITerm $tie_lo_pin] connect $net
        foreach iterm [lrange $inputs $start [expr {$start + $spare_tie_fanout - 1}]] {
          $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr spares
      }
      lassign $tech(tie_hi) tie_hi tie_hi_pin
      for {set i 0} {$i < $spare_tie_hi} {incr i} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_hi] ${name}_tiehi_$i]
        $tie setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu [expr {$y + $row_height}]]
        $tie setPlacementStatus PLACED
        lappend cells $tie
        incr spares
      }
      lappend kept {*}$cells
      incr index
    }
  }
}

# Gates and ties are dont_touch, so that no repair resizes, buffers or removes
# them, once their supplies are connected. Flops stay free, since a
# dont_touch flop stops the tree builder (ODB-0370); their tied clock pins
# keep them off the tree and the scan chains.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
utl::report "spares: $spares cells in [expr {[llength $regions] / 4}] regions"
