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

# clock pins behind buffers, inverters and delay cells
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# trees
set trees {}
foreach gate $::env(SCAN_GROUP_GATES) group {0 1 2} {
  dict set trees group$group [clock_sinks [[[$block findInst $gate] findITerm GCLK] getNet]]
}
dict set trees register [clock_sinks [[[$block findInst $::env(SCAN_REGISTER_GATE)] findITerm GCLK] getNet]]
set memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory "[$inst getName]/A_CLK" "[$inst getName]/A_BIST_CLK"
  }
}
dict set trees memory $memory
set ring {}
foreach pin [clock_sinks [[$block findBTerm test_clk] getNet]] {
  if {[string match {sg13g2_*df*} [[[$block findInst [file dirname $pin]] getMaster] getName]]} {
    lappend ring $pin
  }
}
dict set trees ring $ring

# Each pin's rising arrival, midway between early and late, for every clock
# that reaches it.
set out [open $::env(ARRIVALS_FILE) w]
puts $out "tree\tpin\tclock\tarrival_ns"
dict for {tree pins} $trees {
  foreach pin $pins {
    sta::with_output_to_variable report {report_arrival -digits 6 [get_pins $pin]}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
      puts $out [format "%s\t%s\t%s\t%.6f" $tree $pin $clock [expr {($early + $late) / 2}]]
    }
  }
}
close $out
