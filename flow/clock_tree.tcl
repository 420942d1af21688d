set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_bank_gate {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && [$inst getName] ni [concat $::env(SCAN_GROUP_GATES) $::env(SCAN_REGISTER_GATE)]}
}

# Clock pins behind buffers, inverters and delay cells, and behind the bank
# gates unless gates is 0. Leaves are driven by inverters, so a pin behind an
# odd count of them would take the falling edge.
proc clock_sinks {net {gates 1}} {
  set sinks {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inverted && ![is_repeater $inst]} {
        error "clock tree: [pin_name $iterm] takes the inverted clock"
      }
      if {[is_repeater $inst] || ($gates && [is_bank_gate $inst])} {
        set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$inverted ^ $flip}]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# tree cells left without a load, from the net upwards
proc trim_tree {net} {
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

foreach net $leaves {
  trim_tree $net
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
# The SRAM clock pins keep the builder's own leaf cells, since inverter leaves
# there left 175 ps of slew against 91 ps.
set memory_args $::env(CTS_ARGS)
set leaf_option [lsearch -exact $memory_args -sink_clustering_buffer]
if {$leaf_option >= 0} {
  set memory_args [lreplace $memory_args $leaf_option [expr {$leaf_option + 1}]]
}
clock_tree_synthesis {*}$memory_args -clk_nets [$memory_net getName]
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

proc offset_from {sinks value clock corner} {
  expr {[mean_arrival $sinks $clock $corner] - $value}
}

# Moves each pin from its net to the net above the tree cell that drives it,
# past inverters in pairs. Returns the pins with their old nets, or nothing
# where a pin has no tree cell above it.
proc hoist {iterms} {
  set moves {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    set inverted 0
    while {1} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        return {}
      }
      set inst [$driver getInst]
      set inverted [expr {$inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
      set net [[$inst findITerm A] getNet]
      if {!$inverted} {
        break
      }
    }
    lappend moves [list $iterm [$iterm getNet] $net]
  }
  foreach move $moves {
    lassign $move iterm old new
    $iterm disconnect
    $iterm connect $new
  }
  estimate_parasitics -placement
  return [lmap move $moves { lrange $move 0 1 }]
}

proc undo_hoist {moves} {
  foreach move $moves {
    lassign $move iterm old
    $iterm disconnect
    $iterm connect $old
  }
  estimate_parasitics -placement
}

proc trim_hoisted {moves} {
  foreach net [lsort -unique [lmap move $moves { lindex $move 1 }]] {
    trim_tree $net
  }
  estimate_parasitics -placement
}

# Hoists the pins while the figure lies above the band, then pads them up to
# it.
proc level_clock {iterms name figure least most} {
  set hoisted 0
  while {[{*}$figure] > $most} {
    set moves [hoist $iterms]
    if {![llength $moves]} {
      break
    }
    trim_hoisted $moves
    incr hoisted
  }
  if {$hoisted} {
    utl::info FLW 915 [format "%s: pins moved up the tree %d times, figure %.3f ns" $name $hoisted [{*}$figure]]
  }
  pad_clock [lmap iterm $iterms { pin_name $iterm }] $name $figure $least $most
}

# gated subtrees
# The builder balances the flops behind a bank gate against the ungated flops
# of the group only coarsely. A late subtree takes its gate's clock from
# higher up the tree, and an early one gets delay cells ahead of its gate.
set gated_band $::env(CLOCK_GATED_BAND)
foreach group_gate $::env(SCAN_GROUP_GATES) {
  set ungated {}
  set gates {}
  foreach iterm [clock_sinks [[[$block findInst $group_gate] findITerm GCLK] getNet] 0] {
    if {[is_bank_gate [$iterm getInst]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend ungated $iterm
    }
  }
  if {![llength $gates]} {
    continue
  }
  set reference [mean_arrival $ungated core_clk slow]
  set hoisted 0
  set padded 0
  foreach gate $gates {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    # A move that shifts the ungated flops by more than a fifth of the band is
    # taken back: the gate's new net is then too heavy.
    while {[offset_from $sinks $reference core_clk slow] > $gated_band} {
      set moves [hoist [list [$gate findITerm CLK]]]
      if {![llength $moves]} {
        break
      }
      if {abs([mean_arrival $ungated core_clk slow] - $reference) > $gated_band / 5} {
        undo_hoist $moves
        break
      }
      trim_hoisted $moves
      incr hoisted
    }
    if {[offset_from $sinks $reference core_clk slow] < -$gated_band} {
      pad_clock [list [pin_name [$gate findITerm CLK]]] clock_gate_delay \
        [list offset_from $sinks $reference core_clk slow] [expr {-$gated_band}] $gated_band
      incr padded
    }
  }
  foreach corner {slow fast} {
    set reference [mean_arrival $ungated core_clk $corner]
    set offsets [lsort -real [lmap gate $gates {
      offset_from [clock_sinks [[$gate findITerm GCLK] getNet]] $reference core_clk $corner
    }]]
    utl::info FLW 913 [format "%s, %s corner: %d gated subtrees from %+.3f to %+.3f ns off the ungated flops, %d hoisted, %d padded" \
      $group_gate $corner [llength $gates] [lindex $offsets 0] [lindex $offsets end] $hoisted $padded]
  }
}

# group trees
# Every group clocks functional paths into the others, so an early group gets
# delay cells ahead of its gate until it is level with the latest one.
set group_band $::env(CLOCK_GROUP_BAND)
set group_means {}
foreach group_gate $::env(SCAN_GROUP_GATES) {
  set sinks [clock_sinks [[[$block findInst $group_gate] findITerm GCLK] getNet]]
  lappend group_means [list $group_gate [mean_arrival $sinks core_clk slow] $sinks]
}
set latest [tcl::mathfunc::max {*}[lmap group $group_means { lindex $group 1 }]]
foreach group $group_means {
  lassign $group group_gate mean sinks
  if {$mean < $latest - $group_band} {
    pad_clock [list $group_gate/CLK] clock_group_level [list offset_from $sinks $latest core_clk slow] \
      [expr {-$group_band}] 0.0
  }
}
set group_sinks [concat {*}[lmap group $group_means { lindex $group 2 }]]
foreach corner {slow fast} {
  set means [lmap group $group_means { mean_arrival [lindex $group 2] core_clk $corner }]
  utl::info FLW 914 [format "group trees, %s corner: means %s ns, %.3f ns apart" $corner \
    [join [lmap mean $means { format %.3f $mean }] {, }] \
    [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# memory clock lead
# The group trees trail the memory clock by the plan's lead at the slow corner.
# Delay cells between the core root and the group trees lengthen the lead, and
# delay cells ahead of the memory tree shorten it.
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
# mux. The builder pads their way to the group trees' insertion as it stands
# then, which the steps above move: delay cells on the register mux's test
# input and ahead of the ring bring them level, and a way that ends up late
# loses cells of that padding.
set register_sinks [clock_sinks [[[$block findInst $::env(SCAN_REGISTER_GATE)] findITerm GCLK] getNet]]
set ring_sinks {}
foreach iterm [clock_sinks [[$block findBTerm test_clk] getNet]] {
  if {[string match {sg13g2_*df*} [[[$iterm getInst] getMaster] getName]]} {
    lappend ring_sinks $iterm
  }
}
lassign $::env(CLOCK_TEST_OFFSET) offset_least offset_most
level_clock [list [$register_mux findITerm A1]] clock_register_delay \
  [list offset $register_sinks $group_sinks test_clk slow] $offset_least $offset_most
level_clock $ring_sinks clock_ring_delay \
  [list offset $ring_sinks $group_sinks test_clk slow] $offset_least $offset_most
foreach corner {slow fast} {
  utl::info FLW 912 [format "test mode, %s corner: register tree %+.3f ns and shift ring %+.3f ns from the group trees" \
    $corner [offset $register_sinks $group_sinks test_clk $corner] [offset $ring_sinks $group_sinks test_clk $corner]]
}

# tree cells that the moves above left without a load
set empty {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && ![llength [$net getBTerms]] && [[lindex $iterms 0] isOutputSignal]
      && [is_repeater [[lindex $iterms 0] getInst]] && [string match {cl*} [[[lindex $iterms 0] getInst] getName]]} {
    lappend empty $net
  }
}
foreach net $empty {
  trim_tree $net
}
utl::info FLW 916 "tree cells without a load: [llength $empty] trimmed"

# timing repair
# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
