set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# clock pins behind buffers, inverters and delay cells
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean of the early and late rising arrival of a clock over the pins
proc mean_arrival {iterms clock corner} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    sta::with_output_to_variable report {report_arrival -scene $corner -digits 6 [get_pins [pin_name $iterm]]}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "clock tree: $clock reaches none of [llength $iterms] pins at $corner"
  }
  return [expr {$sum / $count}]
}

set core_mux [$block findInst $::env(CLOCK_CORE_MUX)]
set register_mux [$block findInst $::env(CLOCK_REGISTER_MUX)]
set root [[$core_mux findITerm X] getNet]

# memory clock
# The SRAMs leave the balanced tree for a tree of their own from the core
# root, which the group trees then trail by the lead that the plan asks for.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_pins [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]
  }
}
# The constraints give these pins the planned lead as a latency until the
# tree stands; the tree's own arrival replaces it from here on.
unset_clock_latency [get_pins [lmap iterm $memory_pins { pin_name $iterm }]]
set leaves [lsort -unique [lmap iterm $memory_pins { $iterm getNet }]]
foreach iterm $memory_pins {
  $iterm disconnect
}

# tree cells left without a load
foreach net $leaves {
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_repeater $inst]} {
      break
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach iterm $memory_pins {
  $iterm connect $root
}
# the tree's root buffer stands at the mux, so that the mux sees no long wire
set dbu [$block getDbUnitsPerMicron]
lassign [$core_mux getLocation] x y
set memory_root [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $memory_pins { pin_name $iterm }] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_memory_root -net_name clock_memory]
set memory_root [get_full_name $memory_root]
set memory_net [[[$block findInst $memory_root] findITerm X] getNet]
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [$memory_net getName]
estimate_parasitics -placement

# Delay cells in front of the pins until the figure lies in the band; the
# longest cell that keeps it there goes in first. The cells are kept from
# repair.
proc pad_clock {pins name figure least most} {
  set block [ord::get_db_block]
  set value [{*}$figure]
  set cells {}
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    while {$value < $least} {
      begin_trial
      set inst [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
        -buffer_name $name -net_name $name]
      estimate_parasitics -placement
      set trial [{*}$figure]
      if {$trial > $most} {
        end_trial -undo
        break
      }
      end_trial -keep
      [$block findInst [get_full_name $inst]] setDoNotTouch 1
      set value $trial
      lappend cells $cell
    }
  }
  utl::info FLW 911 [format "%s: %d cells (%s), figure %.3f ns" $name [llength $cells] [join $cells {, }] $value]
  return $value
}

proc offset {sinks reference clock corner} {
  expr {[mean_arrival $sinks $clock $corner] - [mean_arrival $reference $clock $corner]}
}

# memory clock lead
# The group trees trail the memory clock by the plan's lead at the slow corner.
# Delay cells between the core root and the group trees lengthen the lead, and
# delay cells ahead of the memory tree shorten it.
set group_sinks {}
foreach gate $::env(SCAN_GROUP_GATES) {
  lappend group_sinks {*}[clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
}
set tree_inputs {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst $memory_root]} {
    lappend tree_inputs [pin_name $iterm]
  }
}
lassign $::env(CLOCK_MEMORY_LEAD) lead_least lead_most
pad_clock $tree_inputs clock_group_delay [list offset $group_sinks $memory_pins core_clk slow] $lead_least $lead_most
pad_clock [list $memory_root/A] clock_memory_delay [list offset $memory_pins $group_sinks core_clk slow] \
  [expr {-$lead_most}] [expr {-$lead_least}]
[$block findInst $memory_root] setDoNotTouch 1

# test mode
# The register tree and the shift ring run on the test clock ahead of the core
# mux, which leaves them early against the group trees: delay cells on the
# register mux's test input and ahead of the ring bring them level.
set register_sinks [clock_sinks [[[$block findInst $::env(SCAN_REGISTER_GATE)] findITerm GCLK] getNet]]
set ring_sinks {}
foreach iterm [clock_sinks [[$block findBTerm test_clk] getNet]] {
  if {[string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
    lappend ring_sinks $iterm
  }
}
lassign $::env(CLOCK_TEST_OFFSET) offset_least offset_most
pad_clock [list [pin_name [$register_mux findITerm A1]]] clock_register_delay \
  [list offset $register_sinks $group_sinks test_clk slow] $offset_least $offset_most
pad_clock [lmap iterm $ring_sinks { pin_name $iterm }] clock_ring_delay \
  [list offset $ring_sinks $group_sinks test_clk slow] $offset_least $offset_most
foreach corner {slow fast} {
  utl::info FLW 912 [format "test mode, %s corner: register tree %+.3f ns and shift ring %+.3f ns from the group trees" \
    $corner [offset $register_sinks $group_sinks test_clk $corner] [offset $ring_sinks $group_sinks test_clk $corner]]
}

# timing repair
# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
