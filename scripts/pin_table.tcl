# Run as: openroad -exit -no_splash scripts/pin_table.tcl, with LEVEL, INPUT (a final database) and OUTPUT_DIR

set level $::env(LEVEL)
set input $::env(INPUT)
set output_dir $::env(OUTPUT_DIR)
if {![file exists $input]} {
  puts "pin_table $level: FAIL, no database $input"
  exit 1
}
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc fail {message} {
  global level
  puts "pin_table $level: FAIL, $message"
  exit 1
}

# Names without escapes, for the documents.
proc plain {name} {
  string map {\\ ""} $name
}

# An RST simple table from a header row and data rows.
proc rst_table {title header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list ".. table:: $title" "" "   $rule"]
  foreach line [concat [list $header] [list __rule__] $rows] {
    if {$line eq "__rule__"} {
      lappend lines "   $rule"
      continue
    }
    set cells {}
    foreach cell $line width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines "   [string trimright [join $cells { }]]"
  }
  lappend lines "   $rule" ""
  join $lines \n
}

# SIGNAL PINS
# Each pin must have exactly one placed shape on a die edge.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain [$bterm getName]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      fail "pin $name is not placed ([$bpin getPlacementStatus])"
    }
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    fail "pin $name at ([um [$box xMin]], [um [$box yMin]]) is on no die edge"
  }
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  dict set pins $name [dict create direction $direction side $side layer [[$box getTechLayer] getName] \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}] \
    width [expr {[$box xMax] - [$box xMin]}] height [expr {[$box yMax] - [$box yMin]}]]
}
if {[dict size $pins] == 0} {
  fail "$input has no signal pins"
}
set names [lsort -dictionary [dict keys $pins]]

# PORTS
# One row a port, side and layer. The span runs along the edge.
set ports {}
foreach name $names {
  set pin [dict get $pins $name]
  regsub {\[\d+\]$} $name "" port
  set key [list $port [dict get $pin side] [dict get $pin layer]]
  set along [expr {[dict get $pin side] in {north south} ? [dict get $pin x] : [dict get $pin y]}]
  if {![dict exists $ports $key]} {
    dict set ports $key [dict create direction [dict get $pin direction] bits 0 low $along high $along \
      size "[um [dict get $pin width]] x [um [dict get $pin height]]"]
  }
  dict with ports $key {
    incr bits
    set low [expr {min($low, $along)}]
    set high [expr {max($high, $along)}]
  }
}
set port_rows {}
foreach key [dict keys $ports] {
  lassign $key port side layer
  set entry [dict get $ports $key]
  set axis [expr {$side in {north south} ? "x" : "y"}]
  set span "$axis [um [dict get $entry low]]"
  if {[dict get $entry high] != [dict get $entry low]} {
    append span " to [um [dict get $entry high]]"
  }
  lappend port_rows [list $port [dict get $entry direction] [dict get $entry bits] $side $layer $span [dict get $entry size]]
}

# SUPPLY PINS
# Straps of each supply net, counted by layer and direction.
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      set key [list [[$box getTechLayer] getName] $horizontal]
      dict lappend straps $key [list \
        [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}] \
        [expr {min([$box getDX], [$box getDY])}] \
        [expr {$horizontal ? [$box xMin] : [$box yMin]}] [expr {$horizontal ? [$box xMax] : [$box yMax]}]]
    }
  }
  if {[dict size $straps] == 0} {
    fail "supply pin [$bterm getName] has no shapes"
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer horizontal
    set shapes [lsort -integer -index 0 [dict get $straps $key]]
    set widths [lsort -unique -integer [lmap shape $shapes {lindex $shape 1}]]
    set steps {}
    set previous ""
    foreach shape $shapes {
      set centre [lindex $shape 0]
      if {$previous ne ""} {
        lappend steps [expr {$centre - $previous}]
      }
      set previous $centre
    }
    set steps [lsort -unique -integer $steps]
    set pitch -
    if {[llength $steps]} {
      set pitch [um [lindex $steps 0]]
    }
    if {[llength $steps] > 1} {
      append pitch " to [um [lindex $steps end]]"
    }
    set low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set axis [expr {$horizontal ? "x" : "y"}]
    set across [expr {$horizontal ? "y" : "x"}]
    lappend supply_rows [list [$bterm getName] $layer [expr {$horizontal ? "horizontal" : "vertical"}] \
      [llength $shapes] [join [lmap width $widths {um $width}] ", "] $pitch \
      "$across [um [lindex $shapes 0 0]] to [um [lindex $shapes end 0]]" "$axis [um $low] to [um $high]"]
  }
}

# OUTLINE AND HARD MACROS
set outline_rows [list \
  [list die "[um [$die dx]] x [um [$die dy]]" "([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]])"] \
  [list core "[um [$core dx]] x [um [$core dy]]" "([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]])"]]
set macro_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_rows [list "``[plain [$inst getName]]``" [$master getName] [$inst getOrient] \
    "([um [$box xMin]], [um [$box yMin]])" "([um [$box xMax]], [um [$box yMax]])"]
}
set macro_rows [lsort -dictionary -index 0 $macro_rows]

# TABLES
set note ".. Generated by scripts/pin_table.tcl from $input (make doc-pins). Do not edit.\n\n"
file mkdir $output_dir
set handle [open $output_dir/pins_$level.rst w]
puts -nonewline $handle $note
puts $handle [rst_table "$level outline (um)" {area size extent} $outline_rows]
if {[llength $macro_rows]} {
  puts $handle [rst_table "$level hard macros (um)" {instance master orientation "lower left" "upper right"} $macro_rows]
}
puts $handle [rst_table "$level signal pins" {port dir bits side layer "centres along the edge (um)" "shape (um)"} $port_rows]
puts -nonewline $handle [rst_table "$level supply pins" {net layer direction straps "width (um)" "pitch (um)" centres "extent (um)"} $supply_rows]
close $handle

set position_rows {}
foreach name $names {
  set pin [dict get $pins $name]
  lappend position_rows [list $name [dict get $pin direction] [dict get $pin side] [dict get $pin layer] \
    [um [dict get $pin x]] [um [dict get $pin y]]]
}
set handle [open $output_dir/pin_positions_$level.rst w]
puts -nonewline $handle $note
puts -nonewline $handle [rst_table "$level pin centres" {pin dir side layer "x (um)" "y (um)"} $position_rows]
close $handle

puts "pin_table $level: [dict size $pins] signal pins in [llength $port_rows] rows, [llength $supply_rows] supply rows, [llength $macro_rows] macros"
