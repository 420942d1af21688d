proc spef_read {} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(DESIGN_SPEF)] 1]
  read_spef $::env(DESIGN_SPEF)
  sta::set_path_divider /
}

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
spef_read

if {[info exists ::env(DELAY_CALC)] && $::env(DELAY_CALC) ne "default"} {
  set_delay_calculator $::env(DELAY_CALC)
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $::env(MODE) SIGNOFF_CORNER $::env(CORNER) SIGNOFF_ROLE $::env(ROLE)] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $::env(SDC_ROOT)
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1
if {[info exists ::env(REREAD_SPEF)] && $::env(REREAD_SPEF)} {
  spef_read
}

set_cmd_units -time ns -capacitance fF
set prefix $::env(OUT_PREFIX)

# worst slack, to hold against the sign-off run
set summary [open $prefix.summary.tsv w]
puts $summary "side\tworst_ns"
foreach side {max min} {
  puts $summary "$side\t[format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}
close $summary

# bank gates: every clock gate cell outside the test controller
set gates {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] ne "sg13g2_slgcp_1"} {
    continue
  }
  set name [get_full_name $inst]
  if {[string match u_test/* $name]} {
    continue
  }
  lappend gates $name/GATE
}
puts "bank gates: [llength $gates]"

set table [open $prefix.gates.tsv w]
puts $table "side\tslack_ns\tcheck\tendpoint\tstartpoint\tcapture_clock_ns"
foreach side [expr {[llength $gates] ? {max min} : {}}] {
  set ends [sta::find_timing_paths -to [get_pins $gates] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set count 0
  foreach end $ends {
    incr count
    set start [get_full_name [get_property $end startpoint]]
    set capture [expr {[$end target_clk_delay] * 1e9}]
    puts $table [format "%s\t%.4f\t%s\t%s\t%s\t%.4f" $side [expr {[$end slack] * 1e9}] [$end check_role] \
      [get_full_name [[$end vertex] pin]] $start $capture]
  }
  puts "gate checks $side: $count"
}
close $table

if {![info exists ::env(SRAM)] || !$::env(SRAM)} {
  exit
}

# SRAM enables: worst setup path to each pin, split into its terms
proc report_text {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 4
  return [sta::redirect_string_end]
}

proc split_path {text} {
  set lines [split $text \n]
  set start ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  set side launch
  set launch_clock ""
  set edge ""
  set last_time ""
  set result [dict create start $start]
  foreach line $lines {
    set trimmed [string trim $line]
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $trimmed -> delay time]} {
      set edge $time
      if {$side eq "launch"} {
        set launch_edge $time
      }
      continue
    }
    if {$side eq "launch" && [regexp {^(-?[0-9.]+)\s+data arrival time} $trimmed -> time]} {
      dict set result arrival $time
      set side capture
      set last_time ""
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $trimmed -> delay time]} {
      dict set result capture_clock [expr {$last_time - $edge}]
      dict set result period $edge
      dict set result uncertainty $delay
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $trimmed -> delay time]} {
      dict set result crpr $delay
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+library setup time} $trimmed -> delay time]} {
      dict set result setup $delay
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+slack} $trimmed -> slack]} {
      dict set result slack $slack
      continue
    }
    if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $trimmed -> delay time pin]} {
      set last_time $time
      if {$side eq "launch" && $launch_clock eq "" && $start ne "" && [string first "$start/" $pin] == 0} {
        set launch_clock $time
        dict set result launch_clock [expr {$time - $launch_edge}]
        dict set result launch_edge $launch_edge
      }
    }
  }
  if {![dict exists $result crpr]} {
    dict set result crpr 0.0
  }
  return $result
}

set macros {u_cache/u_data_0/u_macro u_cache/u_data_1/u_macro u_cache/u_data_2/u_macro u_cache/u_data_3/u_macro
  u_cache/u_tags/u_macro u_check/u_staging_0/u_macro u_check/u_staging_1/u_macro
  u_bw/u_ledger_0/u_macro u_bw/u_ledger_1/u_macro u_bw/u_ledger_2/u_macro u_bw/u_ledger_3/u_macro u_seq/u_base/u_macro}
set sram_pins {A_MEN A_WEN A_BIST_MEN A_BIST_WEN}

set rows {}
foreach macro $macros {
  foreach pin $sram_pins {
    set text [report_text -path_delay max -to [get_pins $macro/$pin]]
    if {![regexp {slack} $text]} {
      lappend rows [list $macro $pin none]
      continue
    }
    set path [split_path $text]
    dict set path macro $macro
    dict set path pin $pin
    lappend rows $path
    set file [open $prefix.sram.[string map {/ .} $macro].$pin.rpt w]
    puts $file $text
    close $file
  }
}

# the same paths with every derate at 1.0
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set table [open $prefix.sram.tsv w]
puts $table "macro\tpin\tstartpoint\tslack\tlaunch_clock\tdata_delay\tcapture_clock\tcrpr\tuncertainty\tsetup\tslack_underated\tcrpr_underated"
foreach path $rows {
  if {[lindex $path 2] eq "none"} {
    puts $table "[lindex $path 0]\t[lindex $path 1]\tunconstrained"
    continue
  }
  set macro [dict get $path macro]
  set pin [dict get $path pin]
  set start [dict get $path start]
  set from [get_cells -quiet $start]
  if {![llength $from]} {
    set from [get_ports -quiet $start]
  }
  set plain [split_path [report_text -path_delay max -from $from -to [get_pins $macro/$pin]]]
  set launch [expr {[dict exists $path launch_clock] ? [dict get $path launch_clock] : 0.0}]
  set launch_edge [expr {[dict exists $path launch_edge] ? [dict get $path launch_edge] : 0.0}]
  puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f" $macro $pin $start \
    [dict get $path slack] $launch [expr {[dict get $path arrival] - $launch - $launch_edge}] [dict get $path capture_clock] \
    [dict get $path crpr] [dict get $path uncertainty] [dict get $path setup] [dict get $plain slack] [dict get $plain crpr]]
}
close $table
