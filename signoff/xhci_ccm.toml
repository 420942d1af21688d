include = "signoff/xhci_ccm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/xhci_ccm.v"
def = "build/flow/results/ihp-sg13g2/xhci_ccm/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/xhci_ccm/base/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/xhci_ccm_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/xhci_ccm_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xhci_ccm_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xhci_ccm_capture.sdc"]

# memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# register port handshake

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/request"]
reason = "request level of the register port, synchronized in the core"

[[crossing]]
scheme = "qualified"
from = ["u_regs/held_write", "u_regs/held_addr", "u_regs/held_wdata"]
reason = "access held from request to acknowledge and captured by the core behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/acknowledge"]
reason = "acknowledge level of the core, synchronized in the register domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs/read_data"]
reason = "read data held by the core until the request drops, taken behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/core_ready"]
reason = "core-ready level, read back through the reset status register"

# resets

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_test/shift_ring"]
reason = "the shift ring runs on test_clk alone and reloads its reset value while scan_en is low, so its release needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous reset pins, each released through the two-stage synchronizer of its domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester changes reset only while the clocks are stopped"

# scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches join register-domain chain segments to core segments"

[power]
workload = "test=workload"
# each rail is fed at the TopMetal1 block pins that the power grid places at its six taps
