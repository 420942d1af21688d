set started [clock milliseconds]
set corners $::env(CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set record {}
proc note {line} {
  lappend ::record $line
  puts "eco2: $line"
}

# cells with master, place and orientation; wires of every signal net
proc cell_table {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc wire_table {block} {
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

set cells_before [cell_table $block]
set wires_before [wire_table $block]

# The change, on three islands: island 38 drives the code's mark of the
# second read towards the sequencer, island 30 takes the working line and
# island 33 the state steps of that read. Net names are those of the 1.2
# netlist, and every net that the change touches lies on Metal1 to Metal3.
#   net10592       high in the endpoint wait state, u_seq/_00247_ its complement
#   u_seq/_03327_  low there for a good response of an endpoint not Disabled
#   u_seq/_00208_  high there when the command is allowed in the endpoint's state
#   u_seq/_00281_  low for a code of 16 or more, which marks the second read
# The wait state reaches the selects of the working line through the buffers
# u_seq/fanout21896 and u_seq/rebuffer20267, which then carry it only on the
# first read. u_seq/_00984_ loads the response into the line, and takes the
# wait state of commands other than Set TR Dequeue Pointer from its own copy
# of that decode (_4148_ and _4076_), so that only the short path through the
# second read's term waits for the code. net10567 loads bit 2, and
# u_seq/_03500_, _03519_ and _03576_ are the next values of state bits 0, 1
# and 4.
set gates {
  spare_38_inv_4_0   {A u_seq/_00281_}                                     eco2_second_read
  spare_30_nor2_1_1  {A u_seq/_00247_ B eco2_second_read}                  eco2_first_read
  spare_30_inv_4_0   {A eco2_second_read}                                  eco2_code_below_16
  spare_30_nor2_1_0  {A u_seq/_00247_ B eco2_code_below_16}                eco2_second_read_wait
  spare_30_or2_1_1   {A u_seq/_00984_ B eco2_second_read_wait}             eco2_response_select
  spare_30_nand2_1_0 {A _4148_ B _4076_}                                   eco2_not_set_dequeue
  spare_30_nand2_1_1 {A net10592 B eco2_not_set_dequeue}                   eco2_response_first_n
  spare_30_o21ai_1_0 {A1 u_seq/_00247_ A2 eco2_first_read B1 net10567}     eco2_response_bit_2_n
  spare_30_inv_1_0   {A eco2_response_bit_2_n}                             eco2_response_bit_2
  spare_33_or2_1_0   {A u_seq/_00247_ B u_seq/_03327_}                     eco2_no_write_n
  spare_33_mux2_1_0  {A1 u_seq/_03519_ S eco2_no_write_n}                  eco2_state_1
  spare_33_nand2_1_0 {A eco2_no_write_n B u_seq/_03500_}                   eco2_state_0_n
  spare_33_inv_1_0   {A eco2_state_0_n}                                    eco2_state_0
  spare_33_or2_1_1   {A u_seq/_03327_ B u_seq/_00208_}                     eco2_state_error_n
  spare_33_nor2_1_0  {A eco2_second_read B eco2_state_error_n}             eco2_read_again
  spare_33_inv_1_1   {A u_seq/_03576_}                                     eco2_state_4_n
  spare_33_a21oi_1_0 {A1 net10592 A2 eco2_read_again B1 eco2_state_4_n}    eco2_state_4
}

# loads moved from their net to a new one
set moves {
  u_seq/fanout21896            A   net10592        eco2_first_read
  u_seq/_05415_                B   u_seq/_00584_   eco2_response_first_n
  u_seq/_05416_                A_N u_seq/_00984_   eco2_response_select
  u_seq/_06962_                B1  u_seq/_00984_   eco2_response_select
  u_seq/_06968_                B1  u_seq/_00984_   eco2_response_select
  u_seq/_05018_                B   net10567        eco2_response_bit_2
  {u_seq/state[0]$_DFFE_PN0P_} D   u_seq/_03500_   eco2_state_0
  {u_seq/state[1]$_DFFE_PN0P_} D   u_seq/_03519_   eco2_state_1
  {u_seq/state[4]$_DFFE_PN0P_} D   u_seq/_03576_   eco2_state_4
}

proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
foreach {cell pins output} $gates {
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || ![string match spare_* $cell]} {
    error "eco2: no spare $cell"
  }
  # spares stay dont_touch, but for the moment of the change
  $inst setDoNotTouch 0
  set out [odb::dbNet_create $block $output]
  [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $out
  dict set touched $output 1
  dict for {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {![string match spare_*_low_* [$tie getName]]} {
      error "eco2: $cell/$pin is not on a tie net"
    }
    dict set touched [$tie getName] 1
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect [net_of $block $source]
    dict set touched $source 1
  }
  $inst setDoNotTouch 1
}
proc inst_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no cell $name"
  }
  return $inst
}

foreach {cell pin old new} $moves {
  set iterm [[inst_of $block $cell] findITerm $pin]
  if {[[$iterm getNet] getName] ne $old} {
    error "eco2: $cell/$pin is on [[$iterm getNet] getName], not $old"
  }
  $iterm disconnect
  $iterm connect [net_of $block $new]
  dict set touched $old 1
}
note "spares joined: [expr {[llength $gates] / 3}], loads moved: [expr {[llength $moves] / 4}]"

# Only the touched nets are routed. The router moves wires of other nets to
# make room, and dont_touch does not stop it, so every other net is held: its
# wire is set aside and its shapes stand in as fixed special wiring while the
# router runs, then the wire is put back unchanged.
foreach name [dict keys $touched] {
  set wire [[net_of $block $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The new wire stays on the layers that the touched nets used, so that fewer
# masks change: Metal1 for pin access, then Metal2 and Metal3. A lower top
# layer for the whole design would route anew every net with wire above it.
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) [get_nets [dict keys $touched]]

set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held $net $wire
}
note "nets held: [expr {[llength $held] / 2}]"

global_route -end_incremental
detailed_route -output_drc [file join $::env(ECO_WORK) route_drc.rpt] -or_seed $::env(OR_SEED) -verbose 1 \
  -bridge_antennas -no_timing

set_net_routing -reset [get_nets [dict keys $touched]]

foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}

# what changed
set disturbed {}
set wires_after [wire_table $block]
dict for {name shape} $wires_before {
  if {![dict exists $touched $name] && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $shape)} {
    lappend disturbed $name
  }
}
set cells_changed {}
set cells_after [cell_table $block]
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
    lappend cells_changed $name
  }
}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend cells_changed $name
  }
}
note "nets routed: [dict size $touched], other nets moved by the router: [llength $disturbed]"
note "cells added, removed, moved or resized: [llength $cells_changed]"

set check_report [file join $::env(ECO_WORK) check_drc.rpt]
drt::check_drc -output_file $check_report
set stream [open $check_report]
set router_violations [regexp -all {violation type:} [read $stream]]
close $stream
note "router violations: $router_violations, antenna violations: [check_antennas]"
if {![design_is_routed]} {
  error "eco2: nets are left unrouted"
}
write_db $::env(ECO_OUTPUT)
set stream [open $::env(ECO_USED) w]
foreach {cell pins output} $gates {
  puts $stream $cell
}
close $stream

foreach {title items} [list routed [dict keys $touched] "moved by the router" $disturbed "cells changed" $cells_changed] {
  if {[llength $items]} {
    lappend record "" "$title:" {*}[lmap item [lsort $items] { string cat "  " $item }]
  }
}
lappend record "" [format "run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set stream [open $::env(ECO_RECORD) w]
puts $stream [join $record \n]
close $stream
