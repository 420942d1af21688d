set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cell that a clock pin hangs on, behind buffers, inverters and the bank
# clock gates, which sit below the group gates
proc clock_source {iterm} {
  set group_gates [concat $::env(SCAN_GROUP_GATES) $::env(SCAN_REGISTER_GATE)]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [$inst getName] ni $group_gates} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc in_domain {items domain} {
  set picked {}
  foreach item $items {
    if {[dict get $item domain] eq $domain} {
      lappend picked $item
    }
  }
  return $picked
}

proc place_near {inst location} {
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# Serpentine order over bands 40 um high, north to south, so that neighbours
# in a chain sit close together.
proc serpentine {items} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach item $items {
    lassign [dict get $item location] x y
    set row [expr {-($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# scan groups by unit, and the clock gate that feeds each group in test mode
set unit_group [dict create]
foreach entry $::env(SCAN_GROUPS) {
  lassign [split $entry :] unit group
  dict lappend unit_group $unit $group
}
set gate_group [dict create]
foreach gate $::env(SCAN_GROUP_GATES) group {0 1 2} {
  dict set gate_group $gate [list $group core]
}
dict set gate_group $::env(SCAN_REGISTER_GATE) [list 0 register]
set chains_per_group $::env(SCAN_CHAINS_PER_GROUP)

# flops, with a synchronizer's two stages kept next to each other so that no
# chain ends on a first stage and the first stage feeds only the second. The
# spare flops stay off the chains.
set items [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $gate_group $source]} {
    error "scan stitch: $name is clocked from $source, which is no scan group clock"
  }
  lassign [dict get $gate_group $source] group domain
  if {![dict exists $unit_group $unit] || $group ni [dict get $unit_group $unit]} {
    error "scan stitch: $name of $unit is clocked by group $group"
  }
  if {[regexp {^(.*)/u_stage_1$} $name -> sync] && [$block findInst $sync/u_stage_0] ne "NULL"} {
    continue
  }
  set members [list $inst]
  if {[regexp {^(.*)/u_stage_0$} $name -> sync]} {
    lappend members [$block findInst $sync/u_stage_1]
  }
  dict lappend items $group [dict create insts $members location [center $inst] domain $domain \
    clock [[$inst findITerm CLK] getNet]]
  incr flops [llength $members]
}

[$block findNet scan_tie_low] setDoNotTouch 0

# chains: register-domain flops first, then the core flops of the group, cut
# into equal lengths
set scan_en [[$block findBTerm scan_en] getNet]
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tgroup\tposition\tinstance\tkind\tclock"
set lockups 0
set tie_high_master [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set and_master [$db findMaster sg13g2_and2_1]
set test_mode [[$block findBTerm test_mode] getNet]
set test_mode_loads [lmap iterm [$test_mode getITerms] { $iterm getInst }]
if {[llength $test_mode_loads] == 1 && [regexp {^sg13g2_buf_} [[[lindex $test_mode_loads 0] getMaster] getName]]} {
  set test_mode [[[lindex $test_mode_loads 0] findITerm X] getNet]
}
foreach group [lsort [dict keys $items]] {
  set ordered [concat [serpentine [in_domain [dict get $items $group] register]] \
    [serpentine [in_domain [dict get $items $group] core]]]
  set total 0
  foreach item $ordered {
    incr total [llength [dict get $item insts]]
  }
  set start 0
  set chains [dict create]
  foreach item $ordered {
    set chain [expr {$group * $chains_per_group + $start * $chains_per_group / $total}]
    dict lappend chains $chain $item
    incr start [llength [dict get $item insts]]
  }

  dict for {chain members} $chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain {}
    set position 0
    foreach item $members {
      set domain [dict get $item domain]
      set first [lindex [dict get $item insts] 0]
      # A lockup latch holds the last register-domain bit for half a cycle of
      # its own clock, so that skew between the two trees cannot break hold.
      if {$previous_domain ne {} && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        set tie [odb::dbInst_create $block $tie_high_master scan_lockup_tie_$chain]
        set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect $previous_clock
        set previous [odb::dbNet_create $block scan_lockup_q_$chain]
        [$latch findITerm Q] connect $previous
        place_near $latch [center $first]
        place_near $tie [center $first]
        puts $chain_file "$chain\t$group\t$position\t[$latch getName]\tlockup\t[$previous_clock getName]"
        incr lockups
      }
      foreach inst [dict get $item insts] {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $scan_en
        set previous [net_of [$inst findITerm Q] scan_q_[incr position]_$chain]
        puts $chain_file "$chain\t$group\t$position\t[$inst getName]\tflop\t[[[$inst findITerm CLK] getNet] getName]"
      }
      set previous_domain $domain
      set previous_clock [dict get $item clock]
    }

    # The scan output takes the last bit in place of its tie cell, through a
    # gate that keeps it low outside test mode, as in the RTL: the last flop
    # need not hold a known value in functional mode. test_mode is constant
    # in every timed mode, where scan_en would open a path from port to port.
    set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    place_near $gate [center $inst]
    set previous $gated
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set driver [driver_of $old]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $previous
    } else {
      # the tie drove the port without a buffer
      $port disconnect
      $port connect $previous
      set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
        -buffer_name scan_port -net_name scan_port]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    foreach iterm [$old getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}
close $chain_file

# the temporary tie of the scan swap must now be free
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] != 1} {
  error "scan stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan pins are left on the tie"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# scan_en tree: loads are clustered by place, at most eight to a buffer, level
# by level up to the port
set fanout 8
set loads [lmap iterm [$scan_en getITerms] { list $iterm [center [$iterm getInst]] }]
set level 0
while {[llength $loads] > $fanout} {
  set clusters [list $loads]
  set done {}
  while {[llength $clusters]} {
    set clusters [lassign $clusters cluster]
    if {[llength $cluster] <= $fanout} {
      lappend done $cluster
      continue
    }
    set xs [lmap load $cluster { lindex $load 1 0 }]
    set ys [lmap load $cluster { lindex $load 1 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{index a b} {
      expr {[lindex $a 1 $index] - [lindex $b 1 $index]}
    }} $index] $cluster]
    set half [expr {[llength $sorted] / 2}]
    lappend clusters [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  set master [$db findMaster [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
  set next {}
  foreach cluster $done {
    set name ${level}_[llength $next]
    set buffer [odb::dbInst_create $block $master scan_en_tree_$name]
    set net [odb::dbNet_create $block scan_en_branch_$name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm location
      $iterm disconnect
      $iterm connect $net
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
    }
    set location [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
    place_near $buffer $location
    [$buffer findITerm A] connect $scan_en
    lappend next [list [$buffer findITerm A] $location]
  }
  set loads $next
  incr level
}

# port buffers
# The scan ports came without loads, so the port buffering of placement passed
# them by. Each now meets a buffer first, which repair keeps.
set ports [list scan_en]
for {set chain 0} {$chain < 3 * $chains_per_group} {incr chain} {
  lappend ports "scan_in\[$chain\]"
}
foreach port $ports {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name scan_port -net_name scan_port]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
}

utl::info FLW 902 "scan stitch: $flops flops in [expr {3 * $chains_per_group}] chains, $lockups lockup latches, scan_en tree of $level levels"
