# port clocks, and the constraints that the measurement keeps
set port_clocks {}
set kept {}
set source [open $::env(TIMING_SDC)]
while {[gets $source line] >= 0} {
  set command [lindex [split $line] 0]
  if {$command in {set_input_delay set_output_delay}} {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(.+)\}\]$} $line -> clock port]} {
      if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
        dict lappend port_clocks $port $clock
      }
    }
    continue
  }
  if {$command in {set_clock_uncertainty set_driving_cell}} {
    continue
  }
  # the model is timed as the chip times it, with the derate on its delays
  if {[info exists ::env(TIMING_MODEL)]
      && $command ni {create_clock set_propagated_clock set_load set_timing_derate current_design}} {
    continue
  }
  lappend kept $line
}
close $source
set measure_sdc [file rootname $::env(PORT_TIMING)].sdc
set stream [open $measure_sdc w]
puts $stream [join $kept \n]
close $stream

if {[info exists ::env(TIMING_MODEL)]} {
  read_liberty $::env(TIMING_MODEL)

  # wrapper with the model as its one instance
  set widths {}
  set directions {}
  set table [open $::env(PIN_TABLE)]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] side index pin direction group
    if {$group eq "supply"} {
      continue
    }
    set bit 0
    if {![regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
      set base $pin
    }
    dict set directions $base $direction
    if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} {
      dict set widths $base [expr {$bit + 1}]
    }
  }
  close $table
  set cell $::env(DESIGN_NAME)
  set wrapper [file rootname $::env(PORT_TIMING)].v
  set stream [open $wrapper w]
  puts $stream "module ${cell}_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $stream "  [dict get $directions $base] $range$base;"
  }
  puts $stream "  $cell u_block ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${cell}_wrapper
} else {
  foreach lib $::env(TIMING_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(DESIGN_DB)
  read_spef $::env(DESIGN_SPEF)

  # input slew limits of the model
  set limits {}
  set stream [open $::env(SLEW_LIMITS)]
  set text [read $stream]
  close $stream
  foreach {match pin limit} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : input;[^\}]*?max_transition : ([\d.]+);} $text] {
    dict set limits $pin $limit
  }
  if {![dict size $limits]} {
    error "no input max_transition in $::env(SLEW_LIMITS)"
  }
}
read_sdc $measure_sdc
set_propagated_clock [all_clocks]

# Each port gets a zero delay against its clock and no uncertainty, so that
# the flat figures read as the model's arcs, from the clock pin.
dict for {port clocks} $port_clocks {
  set add {}
  foreach clock $clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    }
    set add -add_delay
  }
}

proc input_figures {port clock suffix} {
  set period [get_property [get_clocks $clock] period]
  set late [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1]
  set early [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min -group_path_count 1]
  return [list setup$suffix [expr {[llength $late] ? $period - [get_property $late slack] : "none"}] \
               hold$suffix [expr {[llength $early] ? -[get_property $early slack] : "none"}]]
}

# setup and hold at inputs, from the clock pin; clock to output, both ways
set flat [expr {![info exists ::env(TIMING_MODEL)]}]
set out [open $::env(PORT_TIMING) w]
puts $out "figure\tport\tclock\tns"
dict for {port clocks} $port_clocks {
  foreach clock $clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set figures [input_figures $port $clock [expr {$flat ? "_ideal" : ""}]]
    } else {
      set late [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max -group_path_count 1]
      set early [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay min -group_path_count 1]
      set figures [list output_late [expr {[llength $late] ? [get_property $late arrival] : "none"}] \
                        output_early [expr {[llength $early] ? [get_property $early arrival] : "none"}]]
    }
    foreach {figure value} $figures {
      puts $out "$figure\t$port\t$clock\t$value"
    }
  }
}

# The model times each input with every other input at its max_transition,
# because one pin's arcs cannot follow the slews of the others, and where
# inputs meet in a gate the timer carries the slowest slew on. The flat inputs
# are timed in the same way here, and above with every input at zero slew
# (ideal), which the model must not undercut.
if {$flat} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs [lmap port [all_inputs] {get_full_name $port}]
  foreach port $inputs {
    if {$port ni $clock_ports} {
      set_input_transition [dict get $limits $port] [get_ports $port]
    }
  }
  dict for {port clocks} $port_clocks {
    if {$port ni $inputs} {
      continue
    }
    set_input_transition 0 [get_ports $port]
    foreach clock $clocks {
      foreach {figure value} [input_figures $port $clock ""] {
        puts $out "$figure\t$port\t$clock\t$value"
      }
    }
    if {$port ni $clock_ports} {
      set_input_transition [dict get $limits $port] [get_ports $port]
    }
  }
}

# Clock insertion delay to the earliest and latest sink. A timer does not use
# the model's clock tree arcs, so the comparison reads those from the model.
if {$flat} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clock $name -digits 4]
    if {[regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $text -> earliest latest]} {
      puts $out "insertion_early\t$name\t$name\t$earliest"
      puts $out "insertion_late\t$name\t$name\t$latest"
    }
  }
}
close $out
