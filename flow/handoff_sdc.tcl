source $::env(TECH_SETUP)
set_thread_count 3
suppress_message STA 1212

set level $::env(LEVEL)
set mode $::env(SDC_MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set slack_table $::env(SLACK_TABLE)
set source_sdc constraints/${level}_$mode.sdc

# DESIGN AT THE CORNER
# Sign-off times with its own copies of some of the kit's libraries, kept
# under its liberty folder by their kit path. They are read in place of the
# kit's, because the shift mode's clock arrivals through the clock gates
# differ between the two, and with them the reference registers.
set copies 0
foreach lib $tech(libs,[dict get {SS slow TT typical FF fast} $corner]) {
  if {[file exists $::env(SIGNOFF_LIBERTY)$lib]} {
    set lib $::env(SIGNOFF_LIBERTY)$lib
    incr copies
  }
  read_liberty $lib
}
read_db $::env(INPUT)
# The timer reads the SPEF's names with the divider that the file declares.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Worst setup and hold slack of the design and of every port, in ps.
proc slack_rows {} {
  set rows {}
  foreach side {max min} {
    lappend rows [list design $side [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    set direction [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set ends [sta::find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "none"} {
        set worst [format %.3f $worst]
      }
      lappend rows [list $name $side $worst]
    }
  }
  return $rows
}

# READ-BACK
# The written file is timed alone and must give the slacks that the mode's
# own constraints gave.
if {[info exists ::env(READBACK)]} {
  set handle [open $output]
  set text [read $handle]
  close $handle
  foreach {pattern what} {
    {(^|\n)\s*source\s} "a source command"
    {/opt/} "a path under /opt"
    {-reference_pin} "a -reference_pin option"
    {at_mean_arrival|mean_clock_arrival} "a call of the clock-arrival helper"
  } {
    if {[regexp -- $pattern $text]} {
      puts "handoff_sdc: FAIL, $output holds $what"
      exit 1
    }
  }
  if {[catch {read_sdc $output} error]} {
    puts "handoff_sdc: FAIL, $output does not read back: $error"
    exit 1
  }
  set handle [open $slack_table]
  set expected {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set expected [lrange $line 0 1] [lindex $line 2]
  }
  close $handle
  set compared 0
  set differ {}
  foreach row [slack_rows] {
    lassign $row name side slack
    set key [list $name $side]
    if {![dict exists $expected $key]} {
      lappend differ "$name $side: not in $slack_table"
      continue
    }
    set reference [dict get $expected $key]
    incr compared
    if {$reference eq "none" || $slack eq "none"} {
      if {$reference ne $slack} {
        lappend differ "$name $side: $slack ps against $reference ps"
      }
    } elseif {abs($slack - $reference) > 0.01} {
      lappend differ "$name $side: $slack ps against $reference ps"
    }
  }
  if {$compared != [dict size $expected]} {
    lappend differ "[expr {[dict size $expected] - $compared}] rows of $slack_table were not timed"
  }
  if {[llength $differ]} {
    puts "handoff_sdc: FAIL, [llength $differ] slacks differ from $source_sdc ([join [lrange $differ 0 9] {; }])"
    exit 1
  }
  puts "handoff_sdc: PASS, $output gives the slacks of $source_sdc at $corner on $compared rows"
  exit
}

# MODE CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc

set handle [open $slack_table.tmp w]
foreach row [slack_rows] {
  puts $handle $row
}
close $handle
file rename -force $slack_table.tmp $slack_table

# REFERENCE PIN ARRIVALS
# The clock's rising arrival at a pin, early (min) or late (max), in ps from
# the clock edge.
proc clock_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "handoff_sdc: no propagated $clock arrival at $pin_name"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# STANDALONE CONSTRAINTS
# The timer seeds an input from the reference pin's late arrival for setup
# and its early arrival for hold, and takes an output's required time the same
# way, so each side gets its own number. A line that names no side stands for
# both and is split in two.
write_sdc -digits 4 $output.raw
set handle [open $output.raw]
set raw [split [read $handle] \n]
close $handle
file delete $output.raw

set body {}
set references {}
set resolved 0
foreach line $raw {
  if {[regexp {^#} $line] || $line eq ""} {
    continue
  }
  if {[regexp {^current_design } $line]} {
    lappend body $line "set_units -time ps -capacitance fF"
    continue
  }
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  if {![regexp $pattern $line -> command delay options pin ports]} {
    lappend body $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "handoff_sdc: no clock in '$line'"
  }
  set sides {}
  foreach side {min max} {
    if {[regexp "(^|\\s)-${side}(\\s|\$)" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
    if {![regexp {(^|\s)-add_delay(\s|$)} $options]} {
      append options " -add_delay"
    }
  }
  set options [string trim [regsub -all {\s-(min|max)\M} $options ""]]
  foreach side $sides {
    set arrival [clock_arrival $pin $clock $side]
    dict set references $clock $pin 1
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend body [format "%s %.4f %s -%s %s" $command [expr {$delay + $sign * $arrival}] $options $side $ports]
    incr resolved
  }
}
if {!$resolved} {
  puts "handoff_sdc: no port delay had a reference pin"
}

set header [list \
  "# Generated by flow/handoff_sdc.tcl from $source_sdc at the $corner corner," \
  "# on $::env(INPUT) with $::env(SPEF)," \
  "# and $copies libraries from $::env(SIGNOFF_LIBERTY) in place of the kit's." \
  "#" \
  "# The port delays count from the clock edge at the port. Each one holds the" \
  "# clock arrival at the register that the mode's budget is referred to:"]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    lappend header [format "#   %s at %s, %.1f ps early and %.1f ps late" $clock $pin \
      [clock_arrival $pin $clock min] [clock_arrival $pin $clock max]]
  }
}
set handle [open $output.tmp w]
puts $handle [join [concat $header {{}} $body] \n]
close $handle
file rename -force $output.tmp $output
puts "handoff_sdc: $output written, $resolved port delays resolved"
