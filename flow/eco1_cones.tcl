# fan-in cones of the changed registers in the patched netlist, written as
# Tcl lists for the ECO on the routed database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# A cone ends at a register, a macro, a port or a cell that the RTL
# instantiates (the clock and reset muxes), since those keep their names and
# places in the routed database. Tie cells are copied with the gates that
# they feed.
proc is_leaf {inst} {
  set master [$inst getMaster]
  set name [lindex [split [$inst getName] /] end]
  return [expr {[$master isSequential] || [$master isBlock] || ![regexp {^_\d+_$} $name]}]
}

# one pattern a line, with the register names as the RTL gives them
set stream [open $::env(ECO_REGISTERS)]
set patterns [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#|$)}]
close $stream

set registers {}
foreach pattern $patterns {
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
}
if {![llength $registers]} {
  error "eco1: no register matches [join $patterns {, }]"
}

set cells [dict create]
set leaves [dict create]
set roots {}
set pending {}
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set net [[$register findITerm D] getNet]
  lappend roots [list [$register getName] D [$net getName]]
  lappend pending $net
}

set visited [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set name [$net getName]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if {[llength $ports] != 1} {
      error "eco1: net $name has no driver"
    }
    dict set leaves $name [list port [lindex $ports 0]]
    continue
  }
  set inst [$driver getInst]
  if {[is_leaf $inst]} {
    dict set leaves $name [list pin [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend pending $pin_net
    }
  }
  dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}

set stream [open $::env(ECO_CONES) w]
puts $stream "set eco_roots [list $roots]"
puts $stream "set eco_cells [list $cells]"
puts $stream "set eco_leaves [list $leaves]"
close $stream
puts "eco1: [llength $roots] registers, [dict size $cells] cells, [dict size $leaves] leaf nets"
