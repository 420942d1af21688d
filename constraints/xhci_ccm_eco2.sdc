# Release 1.3, functional and MBIST mode. The sequencer's code never changes
# in the endpoint wait state (assertion code_stable_in_wait of the
# sequencer), and only there does the mark of the second read pass the
# spares to the working line and the state, so it has two cycles.
set_multicycle_path 2 -setup -through [get_pins spare_38_inv_4_0/Y]
set_multicycle_path 1 -hold -through [get_pins spare_38_inv_4_0/Y]
