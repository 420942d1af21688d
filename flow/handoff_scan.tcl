foreach lib $::env(SCAN_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# register pins that each scan port reaches, through buffers and the output gate
set out [open $::env(SCAN_PORTS) w]
puts $out "port\tinstance\tpin"
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only]
  } else {
    set pins [get_fanin -to $port -startpoints_only]
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set pin_name [get_full_name $pin]
    puts $out "$name\t[file dirname $pin_name]\t[file tail $pin_name]"
  }
}
close $out
