read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# supply taps: block pins on the north and south edges
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set north 0
  set south 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "TopMetal1"} {
        error "abstract: [$bterm getName] has a pin on $layer"
      }
      if {[$box yMax] == [$die yMax]} {
        incr north
      } elseif {[$box yMin] == [$die yMin]} {
        incr south
      }
    }
  }
  if {$north + $south != $::env(SUPPLY_TAPS) || $north != $south} {
    error "abstract: [$bterm getName] has $north taps north and $south south"
  }
  puts "[$bterm getName]: $north taps north, $south south, on TopMetal1"
  lappend supplies [$bterm getName]
}
if {[lsort $supplies] ne {VDD VSS}} {
  error "abstract: supply pins are $supplies"
}

# Every routing layer of the block is blocked whole over its outline, so the
# chip routes across it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
