foreach lef $::env(GATE_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(GATE_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(GATE_NETLIST)
# The hierarchy tells a bank gate by its wrapper module.
link_design -hier $::env(DESIGN_NAME)
read_sdc $::env(GATE_SDC)

# The synthesized netlist leaves nets such as the synchronized resets
# unbuffered, which put 25 ns of load delay into enable paths, so they are
# buffered first as placement will.
source $::env(GATE_RC_FILE)
set_dont_use $::env(GATE_DONT_USE)
repair_design -pre_placement

set block [ord::get_db_block]

# expected insertion of a subtree in ns, from tiers of LIMIT:NS and a last NS
proc insertion {flops} {
  foreach tier $::env(GATE_INSERTION) {
    lassign [split $tier :] limit value
    if {$value eq ""} {
      return $limit
    }
    if {$flops <= $limit} {
      return $value
    }
  }
  error "gate timing: GATE_INSERTION has no tier for $flops flops"
}

# flops behind a gate output, through buffers, inverters and delay cells
proc gated_flops {net} {
  set flops 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr flops
      }
    }
  }
  return $flops
}

# bank gates
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(GATE_CELL)} {
    continue
  }
  set module [$inst getModule]
  if {$module eq "NULL" || ![string match "$::env(GATE_WRAPPER)*" [$module getName]]} {
    continue
  }
  set name [$inst getName]
  set flops [gated_flops [[$inst findITerm GCLK] getNet]]
  lappend gates [list $name $flops [insertion $flops]]
}
if {![llength $gates]} {
  puts "gate timing: FAIL, no $::env(GATE_CELL) below a $::env(GATE_WRAPPER) wrapper in $::env(GATE_NETLIST)"
  exit 1
}

# The balanced tree brings each gated flop level with the ungated flops of its
# group, so the gate sees the clock early by the insertion of its own subtree.
# Every flop stays ideal at zero, and only the gate's clock pin moves.
foreach gate $gates {
  lassign $gate name flops latency
  set_clock_latency [expr {-$latency}] [get_pins $name/CLK]
  set_clock_latency 0 [get_pins $name/GCLK]
}

# setup check at each enable pin
set rows {}
set unchecked {}
foreach gate $gates {
  lassign $gate name flops latency
  set pin [get_pins $name/GATE]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq "-INF" || ![string is double -strict $slack]} {
    lappend unchecked $name
    continue
  }
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set start [get_full_name [get_property $path startpoint]]
  lappend rows [list $slack $name $flops $latency $start]
}
set rows [lsort -real -index 0 $rows]

if {[llength $rows]} {
  report_checks -path_delay max -to [get_pins [lindex $rows 0 1]/GATE] -format full_clock_expanded -digits 3
}

foreach tier [lsort -real -unique [lmap gate $gates { lindex $gate 2 }]] {
  set members [lsearch -all -inline -index 2 $gates $tier]
  set total 0
  foreach gate $members {
    incr total [lindex $gate 1]
  }
  puts [format "lead %.2f ns: %d gates, %d flops" $tier [llength $members] $total]
}
puts [format "%9s %5s %8s  %-44s %s" "slack/ns" flops "lead/ns" gate "from"]
foreach row [lrange $rows 0 9] {
  lassign $row slack name flops latency start
  puts [format "%+9.3f %5d %8.2f  %-44s %s" $slack $flops $latency $name $start]
}

set failing {}
foreach row $rows {
  if {[lindex $row 0] < 0} {
    lappend failing $row
  }
}
if {[llength $unchecked]} {
  puts "gate timing: FAIL, [llength $unchecked] enable pins with no setup check, such as [lindex $unchecked 0]/GATE"
}
if {[llength $failing]} {
  puts [format "gate timing: FAIL, negative slack at %d of %d enable pins, worst %+.3f ns at %s/GATE" \
    [llength $failing] [llength $rows] [lindex $rows 0 0] [lindex $rows 0 1]]
}
if {[llength $unchecked] || [llength $failing]} {
  exit 1
}
puts [format "gate timing: PASS, %d enable pins, worst slack %+.3f ns at %s/GATE" \
  [llength $rows] [lindex $rows 0 0] [lindex $rows 0 1]]
