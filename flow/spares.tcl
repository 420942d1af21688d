set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set gap [expr {round(0.48 * $dbu)}]

# Island contents, in three rows. Each tie cell feeds the inputs of the cells
# after it up to the next tie cell, eight at most, the kit's fanout limit. An
# island is narrow enough for the 34 um between a spine and its next strap.
set island_rows {
  {tielo nand2_1 nand2_1 nor2_1 nor2_1 tielo and2_1 or2_1 or2_1 inv_1 inv_1}
  {tielo or2_1 inv_4 buf_1 buf_4 a21oi_1 tielo o21ai_1 mux2_1}
  {xor2_1 tielo sdfrbpq_1}
}
set island_width 0
foreach cells $island_rows {
  set width 0
  foreach cell $cells {
    incr width [expr {[[$db findMaster sg13g2_$cell] getWidth] + $gap}]
  }
  set island_width [expr {max($island_width, $width)}]
}

# rows by height, after the cut around the SRAM halos
set row_height 0
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_height [$box dy]
}
set island_height [expr {[llength $island_rows] * $row_height}]

# Islands keep clear of the channel mouths and of the TopMetal1 stripes,
# whose via stacks take the Metal2 to Metal5 tracks over the rails.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearance [expr {2 * $dbu}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend keepouts [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
      }
    }
  }
}

# row start and orientation of each row of an island at x, y, or nothing
proc island_rows_at {x y} {
  upvar rows rows row_height row_height island_rows island_rows island_width island_width
  set found {}
  for {set index 0} {$index < [llength $island_rows]} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $rows $row_y]} {
      return {}
    }
    set fits 0
    foreach segment [dict get $rows $row_y] {
      lassign $segment x0 x1 orient
      if {$x0 <= $x && $x + $island_width <= $x1} {
        lappend found [list $row_y $orient]
        set fits 1
        break
      }
    }
    if {!$fits} {
      return {}
    }
  }
  return $found
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# The free place nearest a point, searched on rows and sites out to a third
# of the pitch; a point with none is left out.
proc find_place {center_x center_y} {
  upvar rows rows row_height row_height island_rows island_rows island_width island_width \
    island_height island_height keepouts keepouts placed placed pitch pitch dbu dbu
  set core [[ord::get_db_block] getCoreArea]
  set site [expr {round(0.48 * $dbu)}]
  set reach [expr {$pitch / 3}]
  set step [expr {5 * $dbu}]
  set offsets {}
  for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $row_height} {
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $step} {
      lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
    }
  }
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset - dx dy
    set x [expr {$center_x + $dx - $island_width / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {$center_y + $dy - $island_height / 2}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set box [list $x $y [expr {$x + $island_width}] [expr {$y + $island_height}]]
    if {[overlaps $box $keepouts] || [overlaps $box $placed]} {
      continue
    }
    set found [island_rows_at $x $y]
    if {$found ne {}} {
      return [list $x $found]
    }
  }
  return {}
}

# one island in the middle of each gap of 60 um or more between stacked SRAMs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macros [lsort -integer -index 1 $macros]
set centers {}
foreach south [lrange $macros 0 end-1] north [lrange $macros 1 end] {
  lassign $south s0 - s1 top
  lassign $north n0 bottom n1 -
  set channel [expr {$bottom - $top}]
  set west [expr {max($s0, $n0)}]
  set east [expr {min($s1, $n1)}]
  if {$channel >= 60 * $dbu && $west < $east} {
    lappend centers [list [expr {($west + $east) / 2}] [expr {($top + $bottom) / 2}]]
  }
}
set channels [llength $centers]

# a staggered grid over the rest of the core, off the SRAMs and away from the
# channel islands
set core [$block getCoreArea]
for {set k 0} {[$core yMin] + ($k + 0.5) * $pitch < [$core yMax]} {incr k} {
  set y [expr {round([$core yMin] + ($k + 0.5) * $pitch)}]
  for {set j 0} {[$core xMin] + ($j + 0.25 + 0.5 * ($k % 2)) * $pitch < [$core xMax]} {incr j} {
    set x [expr {round([$core xMin] + ($j + 0.25 + 0.5 * ($k % 2)) * $pitch)}]
    set near [overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]
    foreach center [lrange $centers 0 [expr {$channels - 1}]] {
      lassign $center cx cy
      if {hypot($x - $cx, $y - $cy) < $pitch / 2} {
        set near 1
      }
    }
    if {!$near} {
      lappend centers [list $x $y]
    }
  }
}

# islands, numbered in the order they are placed
set placed {}
set index 0
set in_channels 0
set area 0
set cells 0
foreach center $centers {
  set place [find_place {*}$center]
  if {$place eq {}} {
    continue
  }
  lassign $place x found
  set prefix spare_$index
  set counts [dict create]
  set ties 0
  set tie_nets {}
  foreach cells_of_row $island_rows row $found {
    lassign $row y orient
    set cursor $x
    foreach cell $cells_of_row {
      set master [$db findMaster sg13g2_$cell]
      dict incr counts $cell
      set inst [odb::dbInst_create $block $master ${prefix}_${cell}_[expr {[dict get $counts $cell] - 1}]]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      incr cursor [expr {[$master getWidth] + $gap}]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      incr cells

      if {$cell eq "tielo"} {
        set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
        [$inst findITerm L_LO] connect $tie_net
        lappend tie_nets $tie_net
        incr ties
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
      }

      # Every spare but the flop is kept from repair and buffer removal. The
      # flop stays free because the clock tree builder stops on a register
      # that it may not touch.
      if {$cell ne "sdfrbpq_1"} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  if {[lsearch -exact [lrange $centers 0 [expr {$channels - 1}]] $center] >= 0} {
    incr in_channels
  }
  lappend placed [list $x [lindex $found 0 0] [expr {$x + $island_width}] [expr {[lindex $found 0 0] + $island_height}]]
  incr index
}

global_connect

utl::info FLW 903 [format "spares: %d islands (%d in channels), %d cells, %.0f um2 of cells, pitch %.0f um" \
  $index $in_channels $cells [expr {$area / double($dbu * $dbu)}] [expr {$pitch / double($dbu)}]]
utl::info FLW 904 "spares: [expr {[llength $centers] - $index}] of [llength $centers] grid places had no room within reach"
