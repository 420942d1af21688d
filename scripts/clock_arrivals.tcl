foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(DESIGN_SPEF)] && [file exists $::env(DESIGN_SPEF)]} {
  read_spef $::env(DESIGN_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_bank_gate {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"
        && [$inst getName] ni [concat $::env(SCAN_GROUP_GATES) $::env(SCAN_REGISTER_GATE)]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins behind buffers, inverters, delay cells, bank gates and the
# instances in through, each with the bank gate above it. The cells on the way
# go into tree_cells with their level below the net.
set tree_cells {}
proc clock_sinks {net tree {through {}}} {
  global tree_cells
  set sinks {}
  set nets [list $net 1 {}]
  while {[llength $nets]} {
    set nets [lassign $nets net level gate]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set bank [is_bank_gate $inst]
      if {[is_repeater $inst] || $bank || [$inst getName] in $through} {
        lappend tree_cells [list $tree [$inst getName] [[$inst getMaster] getName] $level]
        set below [expr {$bank ? [$inst getName] : $gate}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet] [expr {$level + 1}] $below
          }
        }
      } else {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $gate]
      }
    }
  }
  return $sinks
}

# trees
set trees {}
foreach gate [concat $::env(SCAN_GROUP_GATES) $::env(SCAN_REGISTER_GATE)] tree {group0 group1 group2 register} {
  set inst [$block findInst $gate]
  lappend tree_cells [list $tree $gate [[$inst getMaster] getName] 0]
  dict set trees $tree [clock_sinks [[$inst findITerm GCLK] getNet] $tree]
}
set memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory [list "[$inst getName]/A_CLK" {}] [list "[$inst getName]/A_BIST_CLK" {}]
  }
}
dict set trees memory $memory
set ring {}
foreach sink [clock_sinks [[$block findBTerm test_clk] getNet] ring] {
  set inst [$block findInst [file dirname [lindex $sink 0]]]
  if {[string match {sg13g2_*df*} [[$inst getMaster] getName]]} {
    lappend ring $sink
  }
}
dict set trees ring $ring

# the trunk from the clock pins through the clock muxes, and the memory tree
# above the SRAM clock pins, for the cell levels
foreach port {core_clk reg_clk} {
  clock_sinks [[$block findBTerm $port] getNet] trunk [list $::env(CLOCK_CORE_MUX) $::env(CLOCK_REGISTER_MUX)]
}
foreach sink $memory {
  set pin [lindex $sink 0]
  set net [[[$block findInst [file dirname $pin]] findITerm [file tail $pin]] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set level 1
  foreach inst $chain {
    lappend tree_cells [list memory [$inst getName] [[$inst getMaster] getName] $level]
    incr level
  }
}

# Each pin's rising arrival, midway between early and late, for every clock
# that reaches it.
set out [open $::env(ARRIVALS_FILE) w]
puts $out "tree\tpin\tclock\tarrival_ns\tgate"
dict for {tree sinks} $trees {
  foreach sink $sinks {
    lassign $sink pin gate
    sta::with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
      puts $out [format "%s\t%s\t%s\t%.6f\t%s" $tree $pin $clock [expr {($early + $late) / 2}] $gate]
    }
  }
}
close $out

# clock cells by tree and level, once each
set out [open [file rootname $::env(ARRIVALS_FILE)].cells.tsv w]
puts $out "tree\tinstance\tcell\tlevel"
foreach entry [lsort -unique -index 1 $tree_cells] {
  puts $out [join $entry "\t"]
}
close $out
