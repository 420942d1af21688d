Integration notes
=================

xhci_ccm is delivered as a hard block that abuts the transfer-ring complex
along its west edge. The chip places it, feeds its power taps from its
TopMetal2 grid, drives its clocks and resets, and connects its register, scan
and test pins to the chip's register and test fabrics. The pin order and pin
places are fixed, so the block abuts the transfer complex with no pin change.

Positions, timing, current and drop figures in the sections after the
release notes are those of the final layout of release 1.2 (commit a883b1c,
DEF f8d9a924); those of releases 1.4 and 1.5 are in their notes below.
Positions and the functional figures come from its sign-off run (runs/22)
and the views that make handoff built, the port timing from
``make handoff-model-check`` on those views, and the shift workload's current
and drop from make analysis on the same layout. Where they differ from the hand-off files, the files are
authoritative.

Release 1.5
-----------

Release 1.5 changes no pin. It mends four rules of
the register port and the command set (interface specification, Register
port, Command ring, Memory BIST and Commands), which software sees as
follows:

* A doorbell is ignored while the command ring is halted, and a halt drops
  a doorbell that is still pending, so the ring restarts only on a doorbell
  rung after the CRCR writes that end the halt. After a core reset every
  doorbell is ignored until CRCR has been written. A CRCR write never starts
  the ring.
* An MBIST start whose register access began before the core was ready
  after a core reset is dropped. Writes of CRCR, DCBAAP and BW_BUDGET across
  a core reset still take effect.
* Address Device reads the slot's DCBAA entry also when the slot already has
  a base address. Where the entry names a new base, the contexts of the old
  base that the cache holds dirty are written back to the old base, the
  slot's lines are dropped, and the slot moves to the new base. A read error
  on the entry completes with code 5 (TRB Error), leaves the slot at its old
  base and sets host system error.
* Stop Endpoint, Reset Endpoint and Set TR Dequeue Pointer that fail their
  endpoint state check (code 19) complete in 14 core cycles on cached
  contexts, as successful ones do.

The chip sees the same outline, pins, pin order and supply taps as in
release 1.0, so the block abuts the transfer complex as before. The release
is a full re-spin from synthesis, so every mask changes and the chip takes
the whole GDS again. The abstract keeps the outline, pins, layers and
obstructions of 1.0; its pin antenna figures are those of the new routing
(7,019 of 7,500 antenna lines differ from the 1.0 file). The timing models,
netlist, SPEF, SDC per mode, spare table, group assignment and IR figures are
renewed by make handoff. The chip must re-run its timing with the 1.5 models
and parasitics, its LVS, DRC and density checks on the merged GDS, and its IR
analysis with the block's new currents.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4
     - Release 1.5
     - Source
   * - functional power, workload, typical corner
     - 27.11 mW
     - 24.04 mW
     - sign-off power (runs/31)
   * - static IR drop, functional workload, VDD and VSS
     - 0.46%, 0.37%
     - 0.28%, 0.33%
     - sign-off ir (runs/31)
   * - shift power
     - 39.32 mW
     - 38.16 mW
     - make shift-ir (runs/31)
   * - static IR drop, shift workload, VDD and VSS
     - 0.58%, 0.61%
     - 0.48%, 0.59%
     - make shift-ir (runs/31)
   * - minimum period of core_clk in the functional model, slow corner
     - 7.806 ns
     - 7.688 ns
     - handoff/xhci_ccm_func_slow.lib
   * - group tree insertion, slow corner
     - 2.36 ns (mean core_clk arrival)
     - 2.55 ns (mean core_clk arrival)
     - sign-off clocks (runs/31)

The timing models against those of 1.4 (scripts/liberty_diff.py), at the
slow corner: the largest clock-to-output rises by 1.59 ns, on
dma_wr_data[126] (4.11 to 5.71 ns); the largest input setup falls by 1.23
ns, on ctx_lkp_key[10] (0.36 to -0.87 ns); and the largest input hold rises
by 0.84 ns, on ctx_upd_data[91] (0.95 to 1.79 ns). The transfer complex must
take these arcs into its port timing from the 1.5 models. The test clock's
insertion rises by 0.37 ns (2.77 to 3.14 ns). Output transitions are lower:
69 outputs exceed 0.5 ns and none exceeds 1.0 ns at the slow corner at their
smallest load (1.4: 166 and 10), the worst 0.84 ns on ctx_rsp_data[196].
The scan protocol, the groups and the phase outputs are those of 1.4, with
24 chains of 299 to 322 flops. The group of every flop is in the hand-off.

Release 1.4
-----------

Release 1.4 changes no function and no pin: it is the function of release
1.3, on the outline, pins, pin order and supply taps of release 1.0, so the
chip abuts it as before. The register banks now load through 102 clock gates
in place of hold multiplexers (specification, Bank clock gates), which the
chip sees as lower power and as longer clock trees inside the block.

The release is a full re-spin from synthesis, so every mask changes and the
chip takes the whole GDS again. The abstract keeps the outline, pins, layers
and obstructions of 1.0; its pin antenna figures are those of the new
routing (7,623 of 8,233 antenna lines differ from the 1.0 file). The timing
models, netlist, SPEF, SDC per mode, spare table, group assignment and IR
figures are renewed by make handoff. The chip must re-run its timing with
the 1.4 models and parasitics, its LVS, DRC and density checks on the merged
GDS, and its IR analysis with the block's new currents.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Source
   * - functional power, workload, typical corner
     - 64.40 mW
     - 27.11 mW
     - sign-off power (runs/28)
   * - static IR drop, functional workload, VDD and VSS
     - 0.79%, 0.99%
     - 0.46%, 0.37%
     - sign-off ir (runs/28)
   * - shift power
     - 38.46 mW
     - 39.32 mW
     - make shift-ir (runs/28)
   * - static IR drop, shift workload, VDD and VSS
     - 0.47%, 0.57%
     - 0.58%, 0.61%
     - make shift-ir (runs/28)
   * - minimum period of core_clk in the functional model, slow corner
     - 8.076 ns
     - 7.806 ns
     - handoff/xhci_ccm_func_slow.lib
   * - group tree insertion, slow corner
     - 2.14 ns (mean core_clk arrival)
     - 2.36 ns (mean core_clk arrival)
     - sign-off clocks (runs/28)

The timing models against those of 1.3 (scripts/liberty_diff.py): the
functional model's minimum period falls from 8.076 to 7.806 ns, since 1.3's
two-cycle path through the ECO's spares is gone, and ctx_lkp_ready leaves
1.2 to 1.3 ns earlier. Input setup times move by up to 1.1 ns, most of them
down, with dma_rd_data[39] at -1.48 ns (1.3: -0.41) at the slow corner. The
output transitions grew at some ports of the west edge: 166 outputs exceed
0.5 ns and 10 exceed 1.0 ns at the slow corner at their smallest load (1.3:
104 and 7), the worst 1.16 ns on ctx_rsp_data[243], whose buffer stands near
its driver, far from the pin. The transfer complex must take these
transitions into its input timing. In shift the bank gates are open, so the
scan protocol, the groups and the phase outputs are those of 1.3. The group of every flop is in the hand-off.

Release 1.3
-----------

Release 1.3 changes one rule of the command set. A Stop Endpoint, Reset
Endpoint or Set TR Dequeue Pointer that fails its endpoint state check
(completion code 19) now writes the endpoint context back to the output
device context exactly as it read it, before its completion event, so host
memory shows the state that failed the command. Releases up to 1.2 wrote
nothing in that case (interface specification, Commands). Such a command
reads its line a second time, so it takes one more cache access. The ports
and every other rule are those of release 1.2.

The change is a metal-only ECO on the release 1.2 layout (DEF f8d9a924): 17
spare gates of islands 38, 30 and 33 are joined to the sequencer, and no
cell is added, removed, moved or resized. Only the masks below change, so
the chip team re-makes these five masks and keeps every other mask of 1.2.
handoff/1.3/xhci_ccm_masks.tsv lists every GDS layer with its change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mask
     - Change
   * - Metal1, Via1
     - pin access of the 17 spares and of the 9 moved loads, tie wires
       removed
   * - Metal2, Via2, Metal3
     - the 39 rerouted nets
   * - Via3 and above
     - none

The abstract of 1.3 is byte-equal to that of 1.2, pin antenna figures
included, since no net of a pin changed. The timing models, netlist and
parasitics are those of the ECO layout (handoff/1.3 for the committed
views). The spare table marks each used spare with the net that it drives.
The chip must re-run its timing with the 1.3 models and parasitics, its LVS
and DRC on the merged GDS, and its metal density check on the five changed
layers. Scan chains, groups and the clock trees are those of 1.2.

The 1.3 models against those of 1.2 (scripts/liberty_diff.py): port arcs
move by 26 ps at most (the setup and hold of ctx_upd_data[2]), and the clock
tree arcs by under 2 ps. The functional models carry the ECO's two-cycle path
in their constraints, and give a minimum period of 8.076 ns at the slow
corner, against 7.837 ns for 1.2. Sign-off times the same internal paths at
+0.080 ns of setup slack on 8 ns. The gap matches the clock reconvergence
credit of about 0.14 ns on the worst path, which the model's figure does not
take, so the chip takes the block's internal timing from sign-off.

Release 1.2
-----------

Release 1.2 changes no function: it is the function of release 1.1, whose fix
for a Configure Endpoint that adds an enabled endpoint without its drop flag
is now part of the sources. Three pieces of logic that no command reached
are removed (73 flip-flops), and the ports behave as before.

The layout is new. The flow ran again from synthesis on the outline, pins,
pin order and supply grid of release 1.0, with its six taps a rail. The
abstract (xhci_ccm.lef) keeps the outline, every pin's layer and shape, and
the obstructions of 1.0, so the block abuts the transfer complex as before.
Its pin antenna figures are those of the new routing (7,381 of 7,902 antenna
lines differ from 1.0), and the chip's antenna check must read the new
file. Every scan chain is stitched anew, so the scan chain and flop tables
are new too.

The layout holds 53 islands of spare cells (1,219 cells, 1.6% of the cell
area), for a later change in the metal layers alone. Each island has three
OR2, two NAND2 and two NOR2, an AND2, an AOI21, an OAI21, a MUX2, an XOR2,
inverters and buffers of two strengths and a scan flop with reset, every
input tied low by a tie cell of the island, every output open and the flop's
clock tied low. The islands stand on a staggered grid of 230 um and in each
channel between SRAMs, and xhci_ccm_spares.tsv gives each island's place and
cells. Spare cells carry no timed path.

The block also contains 40,213 decap cells (481,251 um2) between VDD and VSS,
placed before detailed routing within 10 um of every clock-tree cell and
within 40 um of every SRAM (runs/21). Decap and fill cells are not counted in
the cell area or the utilization. The leakage of the spares and the decap is
part of the power figures below.

Against the release 1.1 models, read at the same table points, the largest
changes are below. The port budgets of the specification hold at every
corner (sign-off sdc and slack, runs/22).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arcs
     - Slow
     - Fast
     - Pin
   * - clock to output
     - +1.30 ns
     - +0.44 ns
     - dma_wr_data[97]
   * - output transition
     - +0.71 ns
     - -0.61 ns
     - ctx_lkp_ready (slow), ctx_rsp_data[222] (fast)
   * - setup
     - -1.22 ns
     - -0.57 ns
     - dma_wr_req_ready
   * - minimum period
     - -0.43 ns
     - -0.19 ns
     - reg_clk

The setup arc of dma_wr_req_ready shrank because the write request skid,
which it fed, is gone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Release 1.1
     - Release 1.2
   * - functional, power
     - 63.22 mW
     - 64.67 mW
   * - functional, drop VDD and VSS
     - 0.72%, 0.90%
     - 0.79%, 0.99%
   * - continuous shift, power
     - 38.28 mW
     - 38.46 mW
   * - continuous shift, drop VDD and VSS
     - 0.44%, 0.53%
     - 0.47%, 0.57%

Views
-----

``make handoff`` builds the views from the final layout into build/handoff/.
The abstract and the timing models are also kept in handoff/ in the
repository (``make handoff-commit``), and sign-off checks that those copies
equal the rebuilt ones.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - xhci_ccm.gds
     - layout with the standard cells and SRAMs merged in, Metal1 to
       TopMetal1
   * - xhci_ccm.lef
     - abstract: outline, signal pins with their antenna areas, VDD and VSS
       taps on TopMetal1, and obstructions over the whole outline on Metal1
       to TopMetal1
   * - xhci_ccm_func_slow.lib, _typ.lib, _fast.lib
     - timing model in functional mode at 1.08 V and 125 C, 1.20 V and 25 C,
       1.32 V and -40 C
   * - xhci_ccm_test_slow.lib, _fast.lib
     - timing model in test mode (capture constraints), every port against
       test_clk; test_mode is static there and has no arc
   * - xhci_ccm.v
     - final netlist, scan chains stitched
   * - xhci_ccm_slow.spef, xhci_ccm_fast.spef
     - parasitics of the final layout from the sign-off extraction: the
       platform's extraction rules with capacitance scaled by 1.12 at the
       slow and 0.88 at the fast corner (the files' C_UNIT)
   * - xhci_ccm_func.sdc, _mbist.sdc, _shift.sdc, _capture.sdc
     - constraints of each mode as the timer reads them, self-contained,
       with each port delay referenced to the register nearest the mean
       clock arrival at both corners
   * - xhci_ccm_pins.tsv
     - every pin with its side, order, layer and position
   * - xhci_ccm_scan_chains.tsv, xhci_ccm_scan_flops.tsv
     - each chain with its group, length and ports, and every chain element
   * - xhci_ccm_spares.tsv
     - each island of spare cells with its lower-left corner, size and cells
       in order from scan_in

The models are written from the mode's constraints without their driving
cells, one corner per session, so that each corner's clock-to-output is its
own. Setup and hold arcs include the block's 5% on-chip derate. Delay arcs
(clock to output and the clock tree arcs) do not, so the chip must time the
model with its own 5% cell delay derate, and no derate on timing checks. Timed
in this way, the models agree with the block's flat timing within 6 ps at
every port (see Clocks).

A Liberty arc of one pin cannot follow the slews at the other pins, so each
input's setup and hold arcs are characterized with every other input at the
max_transition that the model gives its pin (2.31 to 2.51 ns). Where inputs
meet in one gate, the timer carries the slowest of their slews on. The setup
arcs therefore hold for any drive within the pins' limits, and lie above the
flat timing of inputs that switch faster. The largest such margin is in the
register address decoder, where the bits of reg_addr meet. It is 8.5 ps at the
slow corner and 6.0 ps at the fast one (reg_addr[4] and [5]), and at most
7.5 ps on the other bits of reg_addr. Every other setup arc is within 0.1 ps
of the flat timing with all inputs at zero slew. The hold arcs are within
0.1 ps of it, except that of ctx_stop_ready, which lies 5.7 ps above the flat
timing at the slow corner and 1.4 ps above it at the fast one.

Abutment
--------

The die is 1,592.16 by 2,388.96 um, long side west, with its origin at the
lower left corner. The core, which holds the rows and the SRAMs, runs from
(10.08, 11.34) to (1,582.08, 2,377.62) um, 1,572.00 by 2,366.28 um. The
block routes on Metal1 to TopMetal1 and the abstract blocks all of these over
its outline. TopMetal2 belongs to the chip, which
may route across the block on it.

The 955 west pins are on Metal3, 0.72 um deep and 0.20 um wide, at a pitch of
2.10 um. They follow the transfer complex's order from south to north, each
bus with bit 0 south. The transfer complex places its matching pins at the
same y coordinates, which xhci_ccm_pins.tsv gives for every pin.

.. list-table::
   :header-rows: 1
   :widths: 30 15 27 28

   * - West group, south to north
     - Pins
     - First pin, y (um)
     - Last pin, y (um)
   * - DMA read
     - 199
     - 49.98
     - 465.78
   * - DMA write
     - 198
     - 543.06
     - 956.76
   * - context return (lookup, response, stop)
     - 286
     - 1,050.00
     - 1,648.50
   * - context update
     - 142
     - 1,731.66
     - 2,027.76
   * - event
     - 130
     - 2,081.10
     - 2,352.00

The 131 north pins are on Metal4, 0.20 um wide and 0.72 um deep, at a pitch of
5.76 um from x = 19.20 to 768.00 um, west to east: the clocks and resets
(core_clk, core_rst_n, reg_clk, reg_rst_n), the register port, and the test
pins (test_clk, test_mode, scan_en, scan_in, scan_out, scan_phase). No
signal pin lies on the east or south edge.

Supply
------

VDD and VSS each enter at six taps, three on the north edge and three on the
south, at the top of 20 um wide TopMetal1 spines that run the height of the
block. Each tap is a TopMetal1 pin 20 um wide and 1.64 um deep. The chip
connects every tap to its TopMetal2 grid with TopVia2 cuts over the pin.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rail
     - Tap centres, x (um), the same on the north and the south edge
   * - VDD
     - 253.36, 784.08, 1,314.80
   * - VSS
     - 277.36, 808.08, 1,338.80

The specification allows 2% static drop per rail at 1.25 times the current of
each workload, counted from the taps. Sign-off feeds each rail at its six taps
alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Workload
     - Current at 1.20 V
     - Drop, VDD and VSS
     - At 1.25 times
     - Left of 2%
   * - sustained commands and lookups, all SRAMs active
     - 53.86 mA (64.67 mW)
     - 0.79%, 0.99%
     - 0.99%, 1.24%
     - 1.01%, 0.76%
   * - continuous shift with random fill
     - 32.02 mA (38.46 mW)
     - 0.47%, 0.57%
     - 0.59%, 0.71%
     - 1.41%, 1.29%

The functional figures come from the power and ir checks of the sign-off run
of release 1.2 (runs/22), and the shift figures from the same checks that
make analysis ran on that layout, both at the typical corner. The block's
largest drop at 1.25 times the current is 1.24% of VSS in the functional
workload, against the 2% limit. The drops of the two levels add, so where the
chip shares one 2% budget over both, its own drop from the pads to the taps
may be at most 0.76% on VSS and 1.01% on VDD at 1.25 times the functional
current.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - core_clk
     - 8.0 ns
     - every core port, and the memory clock of the SRAMs
   * - reg_clk
     - 10.0 ns
     - register port, asynchronous to core_clk
   * - test_clk
     - 10.0 ns
     - every register in test mode, and the shift ring in functional mode

Each clock pin drives the block's own tree, so the chip delivers its clock
to the pin and balances its tree against the latency of the block's port
registers, which the models hold in their arcs. The insertion delays below
are the earliest and latest arrival at any sink from the clock pin, with the
5% derate. The earliest core_clk sinks are the SRAM clock pins, which the
tree drives 0.8 to 1.0 ns ahead of the registers at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock (mode)
     - Slow corner (ns)
     - Fast corner (ns)
     - Model against flat
   * - core_clk (func)
     - 1.096 to 2.372
     - 0.479 to 0.987
     - equal
   * - reg_clk (func)
     - 0.856 to 0.993
     - 0.353 to 0.419
     - equal
   * - test_clk (capture)
     - 1.087 to 2.362
     - 0.473 to 0.980
     - equal

The next table gives the functional model's port timing in ns from the clock
pin, at zero input slew, for the worst port of each interface. Setup and hold
are the time for which an input must be stable before and after the clock
edge at the pin. Clock to output is given at the load of the constraints
(10 fF on the DMA, context and event ports, 25 fF elsewhere).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 12 12

   * - Interface (func)
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Output, slow latest
     - Output, fast earliest
   * - DMA read
     - 1.166
     - 1.641
     - 0.348
     - 0.686
     - 4.621
     - 1.088
   * - DMA write
     - 1.027
     - 1.624
     - 0.415
     - 0.683
     - 5.559
     - 1.005
   * - context
     - 1.137
     - 1.723
     - 0.489
     - 0.702
     - 4.786
     - 1.038
   * - event
     - 1.075
     - 1.534
     - 0.410
     - 0.662
     - 4.089
     - 1.012
   * - register
     - 1.367
     - 0.321
     - 0.536
     - 0.137
     - 2.237
     - 0.688

The hold figures are large because the block's own tree delays the clock
by up to 2.4 ns inside it. The chip balances its tree so that the block's
clock pin leads the transfer complex's registers by about the block's
insertion delay, as for any register, and the port budgets of the
specification then hold on both sides.

``make handoff-model-check`` times every port both flat, from the layout with
its sign-off parasitics, and through the model in a wrapper, and fails on a
difference over 10 ps. The flat inputs are timed as the model is
characterized, each at zero slew with the others at their pins'
max_transition. The model may lie above a second flat timing, with every
input at zero slew, by any amount, but not below it by more than 10 ps. On
the final layout the setup arcs matched the flat timing within 0.1 ps, and
the hold arcs within 0.1 ps except that of ctx_stop_ready (5.7 ps, slow).
Clock to output matched within 4.0 ps (ctx_rsp_data[85], slow), and the
clock tree arcs matched the flat insertion delays to the picosecond.

Resets
------

core_rst_n and reg_rst_n are active low. The chip may assert them
asynchronously. The block releases each through a two-stage synchronizer of
its own clock, so the release needs no timing at the chip level beyond the
8 ns bound from the pin in the constraints. What a reset of one domain alone
does is stated in the Resets section of the interface specification.

When core_rst_n is asserted, the DMA side must drop every read and write of
this block that is unfinished, before it accepts a new request from the
block. Every hold of the transfer-ring complex on a context is gone as well,
since the scoreboard is emptied. The block asserts no request until its
post-reset clear is done (about 260 core cycles), and the register port
withholds reg_ack for core registers until then.

Test
----

Ports in test mode
~~~~~~~~~~~~~~~~~~

The outputs and inputs of every port while test_mode is high, and what the
DMA side, the transfer complex and the register master must do, are stated
in the section Ports in test mode of the interface specification. test_mode
and scan_en are static in functional mode, and test_mode changes only while
the clocks are stopped.

Scan protocol
~~~~~~~~~~~~~

The tester drives test_clk at up to 100 MHz with test_mode high. The scan
flops shift on the rising edge of test_clk in three groups, one group per
edge, so that only a third of them switch on any edge.

#. With scan_en low, the shift ring holds group 0 (scan_phase = 001) after a
   test_clk edge. Before the first shift after power-up, core_rst_n is
   asserted or test_clk has a rising edge with scan_en low.
#. With scan_en high, rising edge 3k+1 of test_clk shifts group 0, edge 3k+2
   group 1 and edge 3k+3 group 2 (k = 0, 1, 2 and so on). scan_phase shows
   the group that the next edge shifts.
#. The tester presents scan_in of each chain before its group's edge and
   strobes scan_out before the group's next edge, three test clock periods
   later. A load and unload takes 321 shifts of every group, 963 test clock
   cycles, with the shorter chains' patterns padded at their start.
#. For capture, scan_en falls, and one rising edge of test_clk clocks every
   register of all three groups at once. scan_en is timed as an input with a
   4.0 ns budget, and the ring returns to group 0 at that edge.

The test model times every port against test_clk with all groups clocked.
In shift, the same arcs hold for the edge of the chain's group. At the slow
corner the scan_in setup arcs are at most 0.285 ns, so the bit for an edge
must arrive at the pin at least 0.285 ns before that edge, and the hold of
scan_in is at most 1.648 ns. scan_out changes 2.68 to 4.54 ns after the
test_clk edge at the slow corner, and no earlier than 1.10 ns at the fast
corner. scan_en needs 1.714 ns of setup and 1.456 ns of hold at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Group
     - Chains
     - Flops per chain
     - Content
   * - 0
     - 0 to 7
     - 320 or 321
     - register port (chain 0, through one lockup latch), fetcher, decoder,
       DMA arbiter, event port, memory BIST, bandwidth allocator
   * - 1
     - 8 to 15
     - 298 or 299
     - sequencer, validator, cache lane, response, update and write data
   * - 2
     - 16 to 23
     - 312 or 313
     - the rest of the cache and the scoreboard

Chain k runs from scan_in[k] to scan_out[k]. xhci_ccm_scan_chains.tsv gives
each chain's first and last flop, and ``make handoff`` checks in the layout
that scan_in[k] reaches the first flop's scan input and that scan_out[k] is
launched by the last flop.

Memory BIST
~~~~~~~~~~~

Memory BIST runs in functional mode at core_clk and is started from the
register port. The register master writes 1 to bit 0 of MBIST (index 0x06)
while the block is idle as the Memory BIST section of the interface
specification defines, and then reads STATUS (index 0x05) until bit 4 (done)
is set. Bit 5 then gives pass, and bits 11:8 the lowest-numbered failing
macro. A start that the block refuses sets bit 6 instead. While BIST runs,
every core port is held not ready. March C- over the 512 addresses of the
largest macro and the clear that follows take about 5,400 core clock cycles.

Not checked at block level
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason and who covers it
   * - metal and active density
     - the block carries no fill, and the density windows cross its edge
       and TopMetal2 above it, so the chip's fill and DRC cover them; the
       block's DRC ran without the density rules
   * - antennas on nets that cross the edge
     - the block's own wires pass its antenna check, and the abstract gives
       each pin's antenna areas for the chip's router to repair the rest
   * - the chip's drop up to the taps
     - outside the block; the chip's grid analysis covers it
   * - timing against the transfer complex
     - the port budgets of the specification are met inside the block; the
       chip times the interface with both models and its own tree
