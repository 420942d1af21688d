# memory BIST runs on the functional clocks and pins, and the macros' BIST
# port checks depend on A_BIST_MEN alone, so they are timed as in functional mode
source [file join [file dirname [info script]] xhci_ccm_func.sdc]
