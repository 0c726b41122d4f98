# After a held route that ends with violations against held wires, the held
# nets that the router's report names beside a changed net lose their wires
# too and join the list, so that the next route may move them. A violation
# between changed nets alone, or against a supply net, is left to the router.
read_db $::env(INPUT)
set block [ord::get_db_block]

set listing [open $::env(NETS)]
set changed [dict create]
foreach line [split [read $listing] \n] {
  if {[string trim $line] ne ""} {
    dict set changed [string trim $line] 1
  }
}
close $listing

if {![file exists $::env(DRC_REPORT)]} {
  puts "CHECK FAILED route_blockers: no router report $::env(DRC_REPORT)"
  exit 1
}
set report [open $::env(DRC_REPORT)]
set text [read $report]
close $report

set blockers [dict create]
foreach line [split $text \n] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] {set name}]
  set touches_change 0
  foreach name $names {
    if {[dict exists $changed $name]} {
      set touches_change 1
    }
  }
  if {!$touches_change} {
    continue
  }
  foreach name $names {
    if {[dict exists $changed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      puts "CHECK FAILED route_blockers: the router's report names $name, which the database does not hold"
      exit 1
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    dict set blockers $name $net
  }
}

if {![dict size $blockers]} {
  puts "CHECK FAILED route_blockers: the violations name no held signal net beside a changed one"
  exit 1
}
set listing [open $::env(NETS) a]
dict for {name net} $blockers {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing $name
}
close $listing
utl::report "route_blockers: [dict size $blockers] held nets released: [join [dict keys $blockers] { }]"
write_db $::env(OUTPUT)
