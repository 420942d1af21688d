foreach lib $::env(TIMING_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(DESIGN_SPEF)

set min_max $::env(PATH_DELAY)
set stream [open $::env(PATHS_TABLE) w]
puts $stream "net\tlength_um\tdriver\tload\tstage_ns\tslack_ns\tendpoint"

# each net that a used spare drives: its wire, the delay from the spare's
# input to the load on the worst path through it, and that path's slack
set spares [split [string trim [read [set file [open $::env(SPARES_USED)]]]] \n]
close $file
foreach cell $spares {
  set inst [$block findInst $cell]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set length [expr {[$net getWire] eq "NULL" ? 0.0 : [[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
    set paths [find_timing_paths -through [get_nets [$net getName]] -path_delay $min_max -group_path_count 1]
    if {![llength $paths]} {
      error "eco2 paths: no path through [$net getName]"
    }
    set path [lindex $paths 0]

    # arrival at the spare's input, and at the first pin after its output
    set before ""
    set after ""
    set load ""
    set seen 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set name [get_full_name $pin]
      if {[string match $cell/* $name] && [get_property $pin direction] eq "input"} {
        set before [get_property $point arrival]
      } elseif {[string match $cell/* $name]} {
        set seen 1
      } elseif {$seen} {
        set after [get_property $point arrival]
        set load $name
        break
      }
    }
    if {$before eq "" || $after eq ""} {
      error "eco2 paths: the worst path through [$net getName] does not pass $cell"
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $stream [format "%s\t%.1f\t%s\t%s\t%.3f\t%.3f\t%s" [$net getName] $length $cell $load \
      [expr {$after - $before}] [get_property $path slack] $endpoint]
  }
}
close $stream
