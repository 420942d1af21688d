set started [clock milliseconds]
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(ECO_CONES)

set record {}
proc note {line} {
  lappend ::record $line
  puts "eco1: $line"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver_of_inst {inst} {
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$inst getName] drives nothing"
}

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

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

# 1.0 cone of the changed registers, down to registers, macros and ports
set old_cone [dict create]
set pending {}
foreach root $eco_roots {
  lassign $root register pin
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "eco1: register $register is not in the database"
  }
  lappend pending [[$inst findITerm $pin] getNet]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [dict exists $old_cone [$inst getName]]} {
    continue
  }
  dict set old_cone [$inst getName] $inst
  foreach iterm [signal_iterms $inst] {
    if {[$iterm isInputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
}
note "1.0 cone: [dict size $old_cone] cells"

# Where the routed database buffers a leaf, the new cells read the copy
# whose driver lies nearest to the changed registers, so that the trees of
# the 1.0 layout, the reset tree among them, take no load near their root.
set xs {}
set ys {}
foreach root $eco_roots {
  lassign [[$block findInst [lindex $root 0]] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

proc nearest_copy {net} {
  global centre
  set best $net
  set best_distance [distance_to_centre [[driver_of $net] getInst]]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        continue
      }
      set copy [[driver_of_inst $inst] getNet]
      set distance [distance_to_centre $inst]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
      lappend pending $copy
    }
  }
  return $best
}

proc distance_to_centre {inst} {
  global centre
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
}

# leaves of the new cones: register, macro and instantiated cell outputs, and
# ports behind their input buffer
set leaf_nets [dict create]
dict for {name leaf} $eco_leaves {
  if {[lindex $leaf 0] eq "pin"} {
    lassign $leaf kind inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco1: leaf $inst_name is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm [lindex $leaf 1]]
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[driver_of_inst [[lindex $loads 0] getInst]] getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco1: leaf $name has no net in the database"
  }
  dict set leaf_nets $name [nearest_copy $net]
}

set before [snapshot $block]

# new cells and nets, named after the patched netlist's with the prefixes
# eco1_ and eco1_net
proc eco_name {name {kind ""}} {
  set parts [split $name /]
  return [join [lreplace $parts end end "eco1_$kind[lindex $parts end]"] /]
}

set nets [dict create]
proc eco_net {name} {
  global block nets leaf_nets
  if {[dict exists $leaf_nets $name]} {
    return [dict get $leaf_nets $name]
  }
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block [eco_name $name net]]
    if {$net eq "NULL"} {
      error "eco1: net [eco_name $name net] exists already"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

set db [ord::get_db]
set created {}
dict for {name cell} $eco_cells {
  lassign $cell master_name pins
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco1: cell [eco_name $name] exists already"
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend created $inst
}

foreach root $eco_roots {
  lassign $root register pin net_name
  set iterm [[$block findInst $register] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
}

# 1.0 gates that drive nothing now, with their antenna diodes
set removed_cells {}
set swept 1
while {$swept} {
  set swept 0
  dict for {name inst} $old_cone {
    set output [driver_of_inst $inst]
    set net [$output getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend removed_cells [[$iterm getInst] getName]
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      lappend removed_cells $name
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset old_cone $name
      set swept 1
    }
  }
}
note "cells removed from the 1.0 cone: [llength $removed_cells]"
global_connect

# Each new cell starts at the mean place of the cells that it connects to,
# and only the new cells are legalized, into the room that the fill leaves.
set places [dict create]
foreach inst $created {
  dict set places [$inst getName] {}
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [signal_iterms $inst] {
      foreach other [[$iterm getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [is_fill $neighbour]} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          set place [dict get $places [$neighbour getName]]
          if {![llength $place]} {
            continue
          }
        } else {
          set place [$neighbour getLocation]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs]} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $created {
  set place [dict get $places [$inst getName]]
  if {![llength $place]} {
    error "eco1: no place for [$inst getName]"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# The registers that the new cones read may take more loads than the kit's
# fanout limit of 8, so the new loads of such a net hang behind buffers of
# their own, and the 1.0 loads keep their net.
set fanout_limit 8
set fanout_buffers 0
set moved_loads 0
dict for {name net} $leaf_nets {
  set old_loads {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    if {[$iterm getInst] in $created} {
      lappend new_loads $iterm
    } else {
      lappend old_loads $iterm
    }
  }
  if {[llength $old_loads] + [llength $new_loads] <= $fanout_limit} {
    continue
  }
  # a net that was full already also gives up 1.0 loads to the buffers
  set moved 0
  while 1 {
    set groups [expr {([llength $new_loads] + $moved + $fanout_limit - 1) / $fanout_limit}]
    if {[llength $old_loads] - $moved + $groups <= $fanout_limit} {
      break
    }
    incr moved
  }
  incr moved_loads $moved
  if {$moved} {
    lappend new_loads {*}[lrange $old_loads end-[expr {$moved - 1}] end]
  }
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "eco1_fanout_$fanout_buffers"]
    set output [odb::dbNet_create $block "eco1_fanout_net_$fanout_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [lrange $new_loads [expr {$group * $fanout_limit}] [expr {($group + 1) * $fanout_limit - 1}]] {
      $iterm disconnect
      $iterm connect $output
    }
    set driver [driver_of $net]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    incr fanout_buffers
  }
}
note "fanout buffers: $fanout_buffers, taking $moved_loads loads of 1.0"
global_connect

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $created && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# changed cells and nets
set after [snapshot $block]
lassign $before old_cells old_nets
lassign $after new_cells new_nets
set added {}
set removed {}
set moved {}
dict for {name cell} $new_cells {
  if {![dict exists $old_cells $name]} {
    lappend added "$name [lindex $cell 0]"
  } elseif {[dict get $old_cells $name] ne $cell} {
    lappend moved $name
  }
}
dict for {name cell} $old_cells {
  if {![dict exists $new_cells $name]} {
    lappend removed "$name [lindex $cell 0]"
  }
}
set changed {}
dict for {name pins} $new_nets {
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
    lappend changed $name
  }
}

# route the changed nets
source $::env(FASTROUTE_TCL)
global_route -start_incremental
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The router fails on overflow and writes its report only when an edge is
# over, so the command is logged with the report's name for the own check.
set congestion_report [file join $::env(ECO_WORK) eco1_congestion.rpt]
file delete $congestion_report
puts "global_route -end_incremental -congestion_report_file $congestion_report"
global_route -end_incremental -congestion_report_file $congestion_report
detailed_route -output_drc [file join $::env(ECO_WORK) eco1_route_drc.rpt] -or_seed $::env(OR_SEED) -verbose 1
set antenna_repairs 0
if {[check_antennas] > 0} {
  set antenna_repairs [repair_antennas]
  detailed_route -output_drc [file join $::env(ECO_WORK) eco1_route_drc.rpt] -or_seed $::env(OR_SEED) -verbose 1
}
if {![design_is_routed]} {
  error "eco1: nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)

# record
set fill_added [llength [lsearch -all -glob $added FILLER_*]]
set fill_removed [llength [lsearch -all -glob $removed FILLER_*]]
note "cells added: [llength $added] ([expr {[llength $added] - $fill_added}] logic, $fill_added fill)"
note "cells removed: [llength $removed] ([expr {[llength $removed] - $fill_removed}] logic, $fill_removed fill)"
note "unchanged cells moved: [llength $moved]"
note "nets routed: [llength $changed] new or with changed pins"
note "antenna cells added: $antenna_repairs"
foreach {title items} [list added $added removed $removed moved $moved routed $changed] {
  lappend record "" "$title:" {*}[lmap item [lsort $items] { string cat "  " $item }]
}
lappend record "" [format "run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set stream [open $::env(ECO_RECORD) w]
puts $stream [join $record \n]
close $stream
