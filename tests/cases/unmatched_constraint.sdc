source [file join [file dirname [info script]] ../../constraints/xhci_ccm_flow.sdc]

# a port that the block does not have
set_false_path -from [get_ports dma_rd_tag]
