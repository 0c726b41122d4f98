# Run by scripts/xshift.sh. Links the top's netlist (INPUT) with the
# partition as a block (PARTITION_LEF), finds the spike enable flops and the
# captures behind them, and writes the bench's checks (OUTPUT) and a model
# of the partition's ports (STUB).
#
# An enable flop is a spare flop with its clock pin on a clock net. From its
# QN, every cell but a flop, a clock gate or a partition is followed through
# all its outputs; what it reaches is a capture behind the bits: a flop's or
# a clock gate's input, a partition pin or an output port.

source $::env(TECH_SETUP)
foreach lef [concat $tech(lefs) [list $::env(PARTITION_LEF)]] {
  read_lef $lef
}
read_verilog $::env(INPUT)
link_design pawnee_npe
set block [ord::get_db_block]

proc fail {message} {
  puts "XSHIFT MAP FAIL: $message"
  exit 1
}

proc sequential {inst} {
  regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}

# The flat netlist's instance names are escaped in Verilog; the database
# keeps a backslash before each bracket.
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
    return $name
  }
  return "\\$name "
}

proc plain {name} {
  string map {\\ {}} $name
}

set bits {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_sp\d+_flop_\d+$} [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [string match clknet_* [$clock getName]]} {
    lappend bits $inst
  }
}
if {[llength $bits] != 8} {
  fail "[llength $bits] spare flops are clocked, against the 8 enable bits"
}

set flops [dict create]
set partition_pins [dict create]
set ports [dict create]
set seen [dict create]
set queue {}
foreach bit $bits {
  lappend queue [[$bit findITerm QN] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach port [$net getBTerms] {
    dict set ports [$port getName] 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set partition_pins [list [$inst getName] [[$iterm getMTerm] getName]] 1
    } elseif {[sequential $inst]} {
      dict set flops [$inst getName] [[$iterm getMTerm] getName]
    } else {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
if {[dict size $flops] + [dict size $partition_pins] == 0} {
  fail "nothing lies behind the enable bits"
}
puts "xshift map: [llength $bits] enable bits; behind them [dict size $flops] flops and clock gates, [dict size $partition_pins] partition pins, [dict size $ports] ports"

# CHECKS
# The bench calls check_bits at each core edge of the shift and after it, and
# check_captures after the capture edge; each bumps xshift_errors and prints
# the first few.
set handle [open $::env(OUTPUT) w]
puts $handle "// Written by scripts/xshift.tcl from [file tail $::env(INPUT)]."
set registers 0
foreach inst [$block getInsts] {
  incr registers [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
puts $handle "localparam int SHIFT_EDGES = [expr {$registers + 16}];"
puts $handle "task automatic check_bits;"
foreach bit $bits {
  set name [verilog_name [$bit getName]]
  puts $handle "  if (dut.$name.QN !== 1'b0) begin"
  puts $handle "    if (xshift_errors < 10) \$display(\"XSHIFT enable flop [plain [$bit getName]] QN = %b at %0.1f ns\", dut.$name.QN, \$realtime);"
  puts $handle "    xshift_errors++;"
  puts $handle "  end"
}
puts $handle "endtask"
puts $handle "task automatic check_captures;"
dict for {name pin} $flops {
  set inst [$block findInst $name]
  set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : ([$inst findITerm Q] ne "NULL" ? "Q" : "GCLK")}]
  if {$output eq "GCLK"} {
    # A clock gate's capture is its enable latch, seen on its input.
    set output $pin
  }
  set ref "dut.[verilog_name $name].$output"
  puts $handle "  if ((^$ref) === 1'bx) begin"
  puts $handle "    if (xshift_errors < 10) \$display(\"XSHIFT [plain $name]/$output unknown after the capture\");"
  puts $handle "    xshift_errors++;"
  puts $handle "  end"
}
dict for {key unused} $partition_pins {
  lassign $key name pin
  set ref "dut.[verilog_name $name].$pin"
  puts $handle "  if ((^$ref) === 1'bx) begin"
  puts $handle "    if (xshift_errors < 10) \$display(\"XSHIFT [plain $name]/$pin unknown after the capture\");"
  puts $handle "    xshift_errors++;"
  puts $handle "  end"
}
dict for {name unused} $ports {
  puts $handle "  if ((^dut.[verilog_name $name]) === 1'bx) begin"
  puts $handle "    if (xshift_errors < 10) \$display(\"XSHIFT port $name unknown after the capture\");"
  puts $handle "    xshift_errors++;"
  puts $handle "  end"
}
puts $handle "endtask"
puts $handle "localparam int CAPTURES = [expr {[dict size $flops] + [dict size $partition_pins] + [dict size $ports]}];"
close $handle

# PARTITION MODEL
# Its ports as the block's LEF gives them. Each partition offers a spike on
# every cycle and drives every other output low, so that its outputs are
# known and the captures depend on the bits alone.
set master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    break
  }
}
if {$master eq ""} {
  fail "no partition in the netlist"
}
set buses [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  set direction [$mterm getIoType]
  if {![dict exists $buses $name]} {
    dict set buses $name [list $direction $index]
  } else {
    lassign [dict get $buses $name] direction_before width
    dict set buses $name [list $direction [expr {max($width, $index)}]]
  }
}
set handle [open $::env(STUB) w]
puts $handle "// Written by scripts/xshift.tcl: the partition's ports, with known outputs."
puts $handle "module npe_partition ([join [dict keys $buses] {, }]);"
dict for {name entry} $buses {
  lassign $entry direction width
  set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
  puts $handle "  [expr {$direction eq "OUTPUT" ? "output" : "input"}] $range$name;"
  if {$direction eq "OUTPUT"} {
    puts $handle "  assign $name = [expr {$name eq "spk_valid" ? "1'b1" : "'0"}];"
  }
}
puts $handle "endmodule"
close $handle
