source /opt/signoff/sdc.tcl

# scan ports by group
# chain 0 starts with the register-domain segment, so its input has an entry of its own
foreach group {0 1 2} {
    set scan_ports($group) {}
    for {set chain [expr {8 * $group}]} {$chain < 8 * $group + 8} {incr chain} {
        lappend scan_ports($group) "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set scan_ports(0) [lrange $scan_ports(0) 1 end]

# budgets in ns
set interfaces [list \
    dma           3.2 {dma_*} \
    context       3.6 {ctx_*} \
    event         3.2 {evt_*} \
    register      4.5 {reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*} \
    scan_register 4.0 {scan_in[0]} \
    scan0         4.0 $scan_ports(0) \
    scan1         4.0 $scan_ports(1) \
    scan2         4.0 $scan_ports(2) \
    scan_enable   4.0 {scan_en} \
    phase         4.0 {scan_phase*}]

# delays from the mean clock arrival
foreach clock [lsort -unique [concat {*}[lmap {interface clocks} [array get interface_clocks] {set clocks}]]] {
    set outside($clock) [at_mean_arrival $clock]
}

foreach {interface budget ports} $interfaces {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set add {}
    foreach clock $interface_clocks($interface) {
        if {[llength $inputs]} {
            set_input_delay {*}$outside($clock) -max $budget {*}$add $inputs
            set_input_delay {*}$outside($clock) -min 0.0 {*}$add $inputs
        }
        if {[llength $outputs]} {
            set_output_delay {*}$outside($clock) -max $budget {*}$add $outputs
            set_output_delay {*}$outside($clock) -min 0.0 {*}$add $outputs
        }
        set add -add_delay
    }
}
