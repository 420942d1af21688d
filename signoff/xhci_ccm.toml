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

# memories: the kit's array behind a fault option that the bench sets

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/ccm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/ccm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ccm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/ccm_sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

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

# the functional workload by default; the shift IR figure comes from a second
# run with -D power_mode=shift -D power_workload=+test=shift_power, the bench's
# continuous shift, given as plusargs because it is not one of the bench's runs
[vars]
power_mode = "func"
power_workload = "test=workload"

[power]
mode = "$power_mode"
workload = "$power_workload"
# each rail is fed at the TopMetal1 block pins that the power grid places at its six taps

# netlist structure

[[allow]]
what = "constant_output"
names = [
    "dma_rd_req_addr[0]", "dma_rd_req_addr[1]", "dma_rd_req_addr[2]", "dma_rd_req_addr[3]",
    "dma_wr_req_addr[0]", "dma_wr_req_addr[1]", "dma_wr_req_addr[2]", "dma_wr_req_addr[3]",
    "dma_wr_req_addr[4]", "dma_wr_req_len[0]", "dma_wr_req_len[1]", "evt_data[0]",
    "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[64]", "evt_data[65]",
    "evt_data[66]", "evt_data[67]", "evt_data[68]", "evt_data[69]", "evt_data[70]",
    "evt_data[71]", "evt_data[72]", "evt_data[73]", "evt_data[74]", "evt_data[75]",
    "evt_data[76]", "evt_data[77]", "evt_data[78]", "evt_data[79]", "evt_data[80]",
    "evt_data[81]", "evt_data[82]", "evt_data[83]", "evt_data[84]", "evt_data[85]",
    "evt_data[86]", "evt_data[87]", "evt_data[96]", "evt_data[97]", "evt_data[98]",
    "evt_data[99]", "evt_data[100]", "evt_data[101]", "evt_data[102]", "evt_data[103]",
    "evt_data[104]", "evt_data[105]", "evt_data[106]", "evt_data[107]", "evt_data[108]",
    "evt_data[109]", "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]",
    "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]",
    "evt_data[119]",
]
reason = "DMA addresses are aligned (16-byte reads, 32-byte writes), every write is one two-beat context, and the event TRB's reserved fields, VF ID and type (33) are fixed by the command completion event format"

# Goals of release 1.2. The removal of the unreachable logic saved 327 cells
# at synthesis (39,256 for the 1.1 RTL, 8 threads), and the netlist must keep
# at least 80% of that saving. Sign-off measures no figure of the spare cells,
# so their share of the cell area is judged by make spare-check.

[[goal]]
figure = "synth_cells"
max = 38994

# release 1.4: functional power at least 15% under release 1.3's 64.40 mW, on
# the locked workload at the typical corner
[[goal]]
figure = "power_mw"
max = 54.7

# a failed single-endpoint command that writes its own update again
[[fault]]
patch = "tests/faults/ungated_failed_write.patch"
fails = "bench"

# a bank gate whose covering condition leaves out one state that loads the bank
[[fault]]
patch = "tests/faults/gate_cover_state.patch"
fails = "bench"

# a group ring that leaves reset with two groups on
[[fault]]
patch = "tests/faults/shift_ring_reset_value.patch"
fails = "bench"

# A bank gate with its test input tied low in the final netlist stops its
# flops in shift. CHECK_RESULTS is relative so that it matches no rule of the
# flow: make then reads the copied netlist as it is, since the copy's own
# paths change every stamp of the flow and would start it again.
[[fault]]
name = "bank_gate_test_input_low"
build = "python3 tests/faults/tie_gate_test_input.py build/flow/results/ihp-sg13g2/xhci_ccm/base/6_final.v"
command = "make scan-sim CHECK_RESULTS=build/flow/results/ihp-sg13g2/xhci_ccm/base"
says = "scan shift: FAIL"
needs = ["build/flow/results/ihp-sg13g2/xhci_ccm/base/6_final.v",
         "build/flow/results/ihp-sg13g2/xhci_ccm/base/scan_chains.tsv"]

# hand-off views, committed for chip integration and rebuilt by make handoff

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/xhci_ccm_spares.tsv"
built = "build/handoff/xhci_ccm_spares.tsv"
