set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set masters {}
foreach name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "decap: no cell $name"
  }
  lappend masters $master
}
set masters [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]

# row lines
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set lines [lsort -integer -unique [lmap row $rows {lindex [$row getOrigin] 1}]]

# Spans already taken on each row line: cells, SRAMs and the placement
# blockages at the channel mouths, which stay free of every cell.
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  lappend boxes [$blockage getBBox]
}
set taken [dict create]
foreach box $boxes {
  foreach y $lines {
    if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Spans near the clock tree and along the SRAMs, widened by the reach of each
# region. Every cell that drives a clock net counts as part of the tree.
set sources {}
set clock_reach [expr {round($::env(DECAP_CLOCK_REACH) * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend sources [list clock [[$iterm getInst] getBBox] $clock_reach]
      }
    }
  }
}
set macro_reach [expr {round($::env(DECAP_MACRO_REACH) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sources [list sram [$inst getBBox] $macro_reach]
  }
}
set near [dict create]
foreach source $sources {
  lassign $source region box reach
  set y_min [expr {[$box yMin] - $reach}]
  set y_max [expr {[$box yMax] + $reach}]
  foreach y $lines {
    if {$y < $y_max && $y + $row_height > $y_min} {
      dict lappend near $region,$y [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
  }
}

# decap cells in the free runs of each row
set count 0
set placed [dict create]
set rails [dict create]
foreach row $rows {
  lassign [$row getOrigin] row_x y
  set sites [$row getSiteCount]
  set orient [$row getOrient]

  set used [lrepeat $sites 0]
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span x_min x_max
      set first [expr {max(0, ($x_min - $row_x) / $site_width)}]
      set last [expr {min($sites, ($x_max - $row_x + $site_width - 1) / $site_width)}]
      for {set i $first} {$i < $last} {incr i} {
        lset used $i 1
      }
    }
  }

  # VSS lies on the lower edge of an unflipped row
  if {$orient eq "R0"} {
    set vss_y $y
    set vdd_y [expr {$y + $row_height}]
  } else {
    set vdd_y $y
    set vss_y [expr {$y + $row_height}]
  }
  dict incr rails "VDD $vdd_y" 0
  dict incr rails "VSS $vss_y" 0

  set i 0
  while {$i < $sites} {
    if {[lindex $used $i]} {
      incr i
      continue
    }
    set end $i
    while {$end < $sites && ![lindex $used $end]} {
      incr end
    }
    set x [expr {$row_x + $i * $site_width}]
    set run_end [expr {$row_x + $end * $site_width}]
    while {$x < $run_end} {
      set chosen NULL
      foreach master $masters {
        set width [$master getWidth]
        if {$x + $width > $run_end} {
          continue
        }
        set region other
        foreach candidate {clock sram} {
          if {$region eq "other" && [dict exists $near $candidate,$y]} {
            foreach span [dict get $near $candidate,$y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set region $candidate
                break
              }
            }
          }
        }
        if {$region in $::env(DECAP_REGIONS)} {
          set chosen $master
          break
        }
      }
      if {$chosen eq "NULL"} {
        incr x $site_width
        continue
      }

      set inst [odb::dbInst_create $block $chosen decap_$count]
      incr count
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict incr placed "$region [$chosen getName]"
      dict incr rails "VDD $vdd_y"
      dict incr rails "VSS $vss_y"
      incr x $width
    }
    set i $end
  }
}

global_connect

# count and area per region, and decap cells on each rail
set area_unit [expr {double($dbu) * $dbu}]
puts "decap: $count cells"
foreach region {clock sram other} {
  set line [format "decap: %-6s" $region]
  set area 0.0
  foreach master $masters {
    set number 0
    if {[dict exists $placed "$region [$master getName]"]} {
      set number [dict get $placed "$region [$master getName]"]
    }
    append line [format " %7d %s" $number [$master getName]]
    set area [expr {$area + $number * [$master getWidth] * [$master getHeight] / $area_unit}]
  }
  puts [format "%s %10.1f um2" $line $area]
}
foreach net {VDD VSS} {
  set counts {}
  dict for {key number} $rails {
    if {[lindex $key 0] eq $net} {
      lappend counts $number
    }
  }
  set counts [lsort -integer $counts]
  puts [format "decap: %s %d rails, %d to %d cells a rail, median %d" $net [llength $counts] \
    [lindex $counts 0] [lindex $counts end] [lindex $counts [expr {[llength $counts] / 2}]]]
}
