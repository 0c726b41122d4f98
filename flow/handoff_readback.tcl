set level $::env(LEVEL)
set pins_file $::env(PINS)

# LIBERTY
# Run by sta. Every corner must read and give the cell the same pins, which
# are kept for the LEF's check.
if {$::env(VIEW) eq "liberty"} {
  proc library_names {} {
    set names {}
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
      lappend names [[$libraries next] name]
    }
    $libraries finish
    return $names
  }

  set reference {}
  foreach path $::env(LIBS) {
    set known [library_names]
    if {[catch {read_liberty $path} error]} {
      puts "handoff_readback: FAIL, $path: $error"
      exit 1
    }
    set added [lmap name [library_names] { expr {$name in $known ? [continue] : $name} }]
    if {[llength $added] != 1} {
      puts "handoff_readback: FAIL, $path gave [llength $added] new libraries"
      exit 1
    }
    set cell [[sta::find_liberty $added] find_liberty_cell $level]
    if {$cell eq "NULL" || $cell eq ""} {
      puts "handoff_readback: FAIL, $path has no cell $level"
      exit 1
    }
    set bits {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [[$members next] bus_name]
        }
        $members finish
      } else {
        lappend bits [$port bus_name]
      }
    }
    $ports finish
    set bits [lsort $bits]
    if {![llength $bits]} {
      puts "handoff_readback: FAIL, $level in $path has no pins"
      exit 1
    }
    if {$reference eq ""} {
      set reference $bits
    } elseif {$bits ne $reference} {
      puts "handoff_readback: FAIL, $level in $path has other pins than in [lindex $::env(LIBS) 0]"
      exit 1
    }
    puts "handoff_readback: $path reads, library $added, $level with [llength $bits] pins"
  }
  set handle [open $pins_file.tmp w]
  puts $handle $reference
  close $handle
  file rename -force $pins_file.tmp $pins_file
  exit
}

# LEF
# Run by OpenROAD on the kit's technology LEF. The macro's pins must be the
# Liberty view's.
source $::env(TECH_SETUP)
if {[catch {
  read_lef $tech(tech_lef)
  read_lef -library $::env(LEF)
} error]} {
  puts "handoff_readback: FAIL, $::env(LEF): $error"
  exit 1
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "handoff_readback: FAIL, $::env(LEF) has no macro $level"
  exit 1
}
set names [lsort [lmap term [$master getMTerms] { $term getName }]]
set handle [open $pins_file]
set expected [string trim [read $handle]]
close $handle
if {$names ne $expected} {
  set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
  set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
  puts "handoff_readback: FAIL, $::env(LEF) pins differ from the Liberty view (missing: $missing; extra: $extra)"
  exit 1
}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
  }
}
if {[llength $supplies] < 2} {
  puts "handoff_readback: FAIL, $::env(LEF) has supply pins '$supplies'"
  exit 1
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "handoff_readback: %s reads, %s %.3f x %.3f um with %d pins (supplies %s) and %d obstructions" \
  $::env(LEF) $level [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}] \
  [llength $names] [join $supplies {, }] [llength [$master getObstructions]]]
