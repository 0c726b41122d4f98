proc scan_is_excluded {name} {
  # Synchronizer flops stay out of the chains.
  return [string match *u_sync* $name]
}

proc scan_enable_net {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "scan: no port scan_en"
  }
  set net [$port getNet]
  return $net
}

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN flop is replaced
# here by the SDFH flop of its drive and flavour, which has the same QN output.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set name [$inst getName]
    if {[scan_is_excluded $name]} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  # Clock gates open in shift mode.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $enable
    incr gates
  }
  scan_remove_idle_ties

  utl::report "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] flops kept out"
}

proc scan_remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    # Spare ties stay, loaded or not.
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_is_excluded [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The flop that a port reaches through buffers, and the instance and pin there.
proc scan_port_driver {port} {
  set net [$port getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc scan_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists"
  }
  return $net
}

proc scan_buffer {name input output location} {
  global tech
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $tech(clock_buffers) 0]]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops are ordered along a serpentine of horizontal bands, then cut into
# chains of equal length, so that each chain covers one region.
proc scan_stitch_chains {count band} {
  set block [ord::get_db_block]
  set flops {}
  foreach flop [scan_flops] {
    lassign [$flop getLocation] x y
    set row [expr {int($y / ($band * [$block getDbUnitsPerMicron]))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $flop]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total flops for $count chains"
  }

  set first 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set first [expr {$last + 1}]

    # Head: the scan input through a buffer.
    set head [lindex $members 0 2]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan: no port scan_in\[$chain\]"
    }
    set input [$port getNet]
    foreach iterm [$input getITerms] {
      $iterm disconnect
    }
    set net [scan_new_net scan_chain${chain}_head]
    scan_buffer scan_in${chain}_buffer $input $net [$head getLocation]
    [$head findITerm SI] connect $net

    # Body: QN to the next SI.
    set previous $head
    foreach member [lrange $members 1 end] {
      set flop [lindex $member 2]
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [scan_new_net scan_chain${chain}_[$previous getName]]
        [$previous findITerm QN] connect $net
      }
      [$flop findITerm SI] connect $net
      set previous $flop
    }

    # Tail: the last QN drives the scan output in place of its tie.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan: no port scan_out\[$chain\]"
    }
    lassign [scan_port_driver $port] driver net
    if {$driver ne "NULL"} {
      if {![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [[$driver getInst] getName]"
      }
      $driver disconnect
    }
    set tail [[$previous findITerm QN] getNet]
    if {$tail eq "NULL"} {
      set tail [scan_new_net scan_chain${chain}_tail]
      [$previous findITerm QN] connect $tail
    }
    scan_buffer scan_out${chain}_buffer $tail $net [$previous getLocation]
    utl::report "scan: chain $chain has [llength $members] flops, [$head getName] to [$previous getName]"
  }
  scan_remove_idle_ties
}
