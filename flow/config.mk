FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/flow.mk

# design
export DESIGN_NAME = xhci_ccm
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES ?= 8
export OR_SEED = 1

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
# Liberty of the standard cells as sign-off reads it, the flow platform's copy.
# The kit's newer copy in libs.ref differs in parts of its tables and timed the
# worst path of release 1.3 0.16 ns worse than sign-off, with the same
# parasitics. The SRAMs' Liberty stays the kit's, whose timing the platform's
# copies share.
CELL_LIB_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)/lib
CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# synthesis
VERILOG_FILES = $(PROJECT_DIR)/rtl/ccm_pkg.sv $(sort $(filter-out %/ccm_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))) $(EXTRA_RTL)
FLOW_SDC ?= $(PROJECT_DIR)/constraints/xhci_ccm_flow.sdc
export SDC_FILE = $(FLOW_SDC)
SDC_FILES = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.tcl)
# the constraints source procedures of the sign-off installation
SDC_READ_DIR = /opt/signoff
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/$(DESIGN_NAME).v
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# Scan flops come from the swap after the floorplan, and every flop must have a
# scan twin, so synthesis maps to sg13g2_dfrbpq_1 alone.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 \
                 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*

# floorplan
FLOORPLAN_UTILIZATION = 0.52
FLOORPLAN_ASPECT = 1.5
FLOORPLAN_MARGIN = 10.08 11.34
FLOORPLAN_CHANNEL = 60
# depth of the cell-free band at the west mouth of each SRAM channel, in um
FLOORPLAN_CHANNEL_MOUTH = 40
# the global router's gcell, 15 Metal2 tracks, on which the SRAM pin edges are set
FLOORPLAN_GCELL = 7.2
FLOORPLAN_PIN_LAYER_WEST = Metal3
FLOORPLAN_PIN_LAYER_NORTH = Metal4
# The core is sized from the standard-cell area of the routed layout, fill
# excluded, as the last routed run measured it; "plan" keeps the plan's size.
FLOORPLAN_SIZE_FROM = measured
FLOORPLAN_CORE_PLAN = 1530 2290
FLOORPLAN_CELL_AREA = 848660
# The channel of the data SRAMs 2 and 3 carries as many routes as that of the
# data SRAMs 0 and 1 (211 and 216 across its mouth, global route of release
# 1.5), and was 77.0 um high against 84.6, so that its top gcells overflowed.
# Its north macro takes the pin-edge row two rows up, into the band behind it
# that holds no rows.
FLOORPLAN_WIDEN = u_cache/u_data_3/u_macro
-include $(WORK_HOME)/floorplan/floorplan.mk
export IO_CONSTRAINTS = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 20 20
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# scan swap, after the rows are cut
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_insert.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# spare cells, fixed on the rows once the grid stands, in islands on a
# staggered grid of this pitch in um
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PITCH = 230

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# scan stitch, ahead of the repair after global placement
export PRE_RESIZE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/connect_supplies.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base/scan_chains.tsv
export SCAN_CHAINS_PER_GROUP = 8
# The cache's lane, response, update and write data registers shift with group
# 1, the rest of the cache with group 2, so that each group holds a third of
# the flops.
export SCAN_GROUPS = u_test:0 u_regs:0 u_fetch:0 u_decode:0 u_dma:0 u_event:0 u_mbist:0 u_bw:0 \
                     u_seq:1 u_check:1 u_cache:1 u_cache:2
export SCAN_GROUP_GATES = u_test/u_group_gate_0/u_cell u_test/u_group_gate_1/u_cell u_test/u_group_gate_2/u_cell
export SCAN_REGISTER_GATE = u_test/u_reg_gate/u_cell

# detailed placement
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect_supplies.tcl

# equivalence of the placed netlist with the RTL, in functional mode
EQUIV_CLOCKS = core_clk reg_clk test_clk
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BUDGET = 1800

# clock tree
# Leaves take eight sinks at most, the kit's fanout limit. A distance between
# buffers of 100 um gave a tree 25 levels deep, so the builder picks its own.
# Left to itself, the builder drove every leaf of release 1.2 through a buffer
# where 1.1 had inverters, which took 3.5 mW more, so the leaf cell is named.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1 -sink_clustering_buffer sg13g2_inv_4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export TIMING_SDC_FILE = $(FLOW_SDC)
export CLOCK_CORE_MUX = u_test/u_core_mux/u_cell
export CLOCK_REGISTER_MUX = u_test/u_reg_mux/u_cell
# Bands in ns at the slow corner for the memory clock ahead of the mean
# register arrival (0.8 to 1.0 in the plan), and in test mode for the register
# tree and the shift ring against the group trees (300 ps). Routing made the
# group trees about 0.17 ns faster against the short trees than the placement
# estimate, at both corners, so the test mode band lies below zero.
export CLOCK_MEMORY_LEAD = 0.85 0.95
export CLOCK_TEST_OFFSET = -0.2 0.0
# Bands in ns at the slow corner: the flops behind a bank gate lie within the
# first of the ungated flops of their group, and each group tree within the
# second below the latest group tree.
export CLOCK_GATED_BAND = 0.05
export CLOCK_GROUP_BAND = 0.05

# timing repair, after the tree and at global route
# Sign-off reads the slow corner with 12% more capacitance than the flow's
# extraction, which cost the routed layout about 0.2 ns of setup on the SRAM
# inputs, so repair aims that far past zero.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.1
# The routed wires loaded one repair buffer 8% over its limit of 300 fF, so
# repair keeps a fifth of each limit in hand.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
# The ECO after routing also repairs where the worst pin keeps less than this
# share of its capacitance or slew limit, in percent, by the flow's extraction.
# Sign-off read an SRAM output of the release 1.5 layout at 64.44 fF where the
# flow's extraction read 61.4 fF, 4.1% under the limit of 64 fF.
export ECO_ELECTRICAL_TRIGGER = 10

# decap cells, fixed in free sites before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export DECAP_REGIONS = clock sram
export DECAP_CLOCK_REACH = 10
# SRAM halo of 20 um and the first 20 um of rows beyond it
export DECAP_MACRO_REACH = 40

# Fill cells alone after routing. Decap cells in every free site after
# routing gave no DRC marker (runs/21), but took the routing check close to
# its time-out, so decap stays where the hook above puts it.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
