set started [clock milliseconds]
set corners $::env(CORNERS)

# libraries, one corner each
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read as the repair after the tree read them.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set record {}
proc note {line} {
  lappend ::record $line
  puts "eco: $line"
}

# parasitics
# Sign-off's own per-corner files are read where a sign-off run made them after
# this routed database was written, from a layout with the same nets, and they
# annotate every driver. A file of a layout that an earlier round has changed
# would time the split nets short, so the flow's extraction stands in then.
proc unannotated_drivers {} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
    error "eco: report_parasitic_annotation gave no count"
  }

  # the open outputs of the spare cells have no net to annotate
  set block [ord::get_db_block]
  foreach line [split $report \n] {
    set pin [string trim $line]
    if {[string match spare_* $pin] && [[$block findITerm $pin] getNet] eq "NULL"} {
      incr count -1
    }
  }
  return $count
}

# sign-off names each file after its corner's Liberty (slow_1p08V_125C.spef)
set input_time [file mtime $::env(ECO_INPUT)]
set signoff_spefs {}
foreach corner $corners {
  set spef [glob -nocomplain -directory $::env(ECO_SPEF_DIR) $corner.spef ${corner}_*.spef]
  if {[llength $spef] == 1 && [file mtime $spef] >= $input_time} {
    lappend signoff_spefs $corner [lindex $spef 0]
  }
}
set parasitics "the flow's extraction (no sign-off SPEF newer than the routed database in $::env(ECO_SPEF_DIR))"
set net_count 0
foreach net [$block getNets] {
  incr net_count [expr {![$net isSpecial]}]
}
if {[dict size $signoff_spefs] == [llength $corners]} {
  set counts {}
  dict for {corner spef} $signoff_spefs {
    set stream [open $spef]
    lappend counts [regexp -all -line {^\*D_NET } [read $stream]]
    close $stream
  }
  if {[lsort -unique $counts] ne $net_count} {
    set parasitics "the flow's extraction (sign-off's SPEF has [join $counts /] nets, the database $net_count)"
  } else {
    dict for {corner spef} $signoff_spefs {
      read_spef -corner $corner $spef
    }
    set missing [unannotated_drivers]
    if {$missing == 0} {
      set parasitics "sign-off's SPEF per corner ([join [dict values $signoff_spefs] {, }])"
    } else {
      set parasitics "the flow's extraction (sign-off's SPEF left $missing drivers unannotated)"
    }
  }
}
if {[string match "the flow's*" $parasitics]} {
  set spef [file join $::env(ECO_WORK) before.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  if {[unannotated_drivers] != 0} {
    error "eco: the extraction left drivers unannotated"
  }
}
note "parasitics: $parasitics"

# slack per corner and electrical counts, in ns
proc figures {} {
  set result {}
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set result "$check WNS $corner" [format %.3f [expr {1e9 * [sta::worst_slack_scene $scene $min_max]}]]
      dict set result "$check TNS $corner" [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]]
    }
  }
  dict set result "setup endpoints failing" [sta::endpoint_violation_count max]
  dict set result "hold endpoints failing" [sta::endpoint_violation_count min]
  dict set result "slew violations" [sta::max_slew_violation_count]
  dict set result "capacitance violations" [sta::max_capacitance_violation_count]
  dict set result "fanout violations" [sta::max_fanout_violation_count]
  # the worst pin's share of its limit still in hand, in percent
  dict set result "capacitance slack %" [format %.1f [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]
  dict set result "slew slack %" [format %.1f [expr {100.0 * [sta::max_slew_check_slack_limit]}]]
  return $result
}

# timing repair, where some slack is negative; with hold margins every round
# would add hundreds of hold buffers
proc timing_fails {figures} {
  dict for {name value} $figures {
    if {[string match "*WNS*" $name] && $value < 0} {
      return 1
    }
  }
  return 0
}

proc needs_repair {figures} {
  dict for {name value} $figures {
    if {[string match "*WNS*" $name] && $value < 0} {
      return 1
    }
    if {[string match "*violations" $name] && $value > 0} {
      return 1
    }
    if {[string match "* slack %" $name] && $value < $::env(ECO_ELECTRICAL_TRIGGER)} {
      return 1
    }
  }
  return 0
}

set before [figures]

# cells by name with their master and location, nets by name with their pins
proc snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $nets]
}

proc changed_nets {block old new} {
  lassign $old old_cells old_nets
  lassign $new new_cells new_nets
  set names {}
  dict for {name pins} $new_nets {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
      dict set names $name 1
    }
  }
  dict for {name cell} $new_cells {
    if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne $cell} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

set changed {}
set added {}
set resized {}
set removed {}
set moved {}
set antenna_repairs 0
if {[needs_repair $before]} {
  # remove_fillers would take the fixed decap cells too
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
      odb::dbInst_destroy $inst
    }
  }
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set old [snapshot $block]

  # repair at both corners, to the flow's margins
  set match_footprint [expr {$::env(MATCH_CELL_FOOTPRINT) ? "-match_cell_footprint" : ""}]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) {*}$match_footprint
  if {[timing_fails $before]} {
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$match_footprint
  }

  # Cells that kept their master and place are locked while the new and
  # resized ones are legalized, so only those move.
  lassign $old old_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_cells $name]
        && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set new [snapshot $block]
  lassign $new new_cells
  dict for {name cell} $new_cells {
    if {![dict exists $old_cells $name]} {
      lappend added "$name [lindex $cell 0]"
    } elseif {[lindex [dict get $old_cells $name] 0] ne [lindex $cell 0]} {
      lappend resized "$name [lindex [dict get $old_cells $name] 0] -> [lindex $cell 0]"
    } elseif {[dict get $old_cells $name] ne $cell} {
      lappend moved $name
    }
  }
  dict for {name cell} $old_cells {
    if {![dict exists $new_cells $name]} {
      lappend removed "$name [lindex $cell 0]"
    }
  }
  set changed [changed_nets $block $old $new]
}

# length, segment count and extent of each net's wire
proc wire_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set shapes [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set disturbed {}
if {[llength $changed]} {
  # route the changed nets
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  set kept [wire_shapes $block]
  global_route -end_incremental
  set drc_report [file join $::env(ECO_WORK) route_drc.rpt]
  set route_args [list -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1]
  # A pin without an access point (DRT-1231) can stop the router on a net
  # that the repair did not touch: its wire is destroyed too and the route
  # runs once more.
  if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    set stuck {}
    foreach word [regexp -all -inline {[^\s'\"(),]+} $message] {
      set net [$block findNet $word]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend stuck $word
      }
    }
    if {![llength $stuck]} {
      error $message
    }
    note "router stopped on DRT-1231, nets routed again: [join $stuck { }]"
    lappend changed {*}$stuck
    detailed_route {*}$route_args
  }
  if {[check_antennas] > 0} {
    set antenna_repairs [repair_antennas]
    detailed_route {*}$route_args
  }
  # The router may move wires of nets that the repair left alone to make room.
  dict for {name shape} [wire_shapes $block] {
    if {[dict exists $kept $name] && [dict get $kept $name] ne $shape} {
      lappend disturbed $name
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(ECO_OUTPUT)
} else {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
}

# result
# The router's own check and the extraction run on what was written, the
# extraction last since it may drop the router's patches.
set check_report [file join $::env(ECO_WORK) check_drc.rpt]
drt::check_drc -output_file $check_report
set stream [open $check_report]
set router_violations [regexp -all {violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas]
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
set after $before
if {[llength $changed]} {
  set spef [file join $::env(ECO_WORK) after.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set after [figures]
}

# record
if {![llength $changed]} {
  note [expr {[needs_repair $before] ? "no change: the repair found no move" : "no change: nothing to repair"}]
}
note "cells added: [llength $added], resized: [llength $resized], removed: [llength $removed]"
note "unchanged cells moved: [llength $moved]"
note "nets routed: [llength $changed] new or with changed pins, [llength $disturbed] others moved by the router"
note "router violations: $router_violations, antenna violations: $antenna_violations, antenna cells added: $antenna_repairs"
lappend record "" [format "%-28s %10s %10s" figure before after]
dict for {name value} $before {
  lappend record [format "%-28s %10s %10s" $name $value [dict get $after $name]]
}
if {[llength $changed]} {
  lappend record "" "after: parasitics from the flow's extraction of the written database"
}
foreach {title items} [list added $added resized $resized removed $removed moved $moved routed $changed "moved by the router" $disturbed] {
  if {[llength $items]} {
    lappend record "" "$title:" {*}[lmap item [lsort $items] { string cat "  " $item }]
  }
}
lappend record "" [format "run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set stream [open $::env(ECO_RECORD) w]
puts $stream [join $record \n]
close $stream
