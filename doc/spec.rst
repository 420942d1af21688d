xhci_ccm specification
======================

xhci_ccm is the command and context manager of a USB 3 host controller. It
fetches and executes the xHCI command ring, keeps the device and endpoint
contexts that the transfer pipelines use in a two-way write-back cache, and
reserves periodic bandwidth for each root port and hub tier. It is one flat
block in IHP SG13G2, clocked at 125 MHz, with about 31,000 cells and 12
single-port SRAMs, and it abuts the transfer-ring complex along its west edge.
The block is the only sign-off level.

What is seen at the ports and registers is specified in the interface
specification. This document gives the internal organisation, the clocking,
the test structure, the floorplan and power grid, and the sizes and margins
from which they are derived.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 30 22 18

   * - Unit
     - Modules
     - SRAMs
     - Scan group
   * - ring fetcher and TRB decoder
     - ccm_ring_fetch, ccm_trb_decode
     - none
     - 0
   * - command sequencer
     - ccm_cmd_seq
     - base addresses, 1 x 64x64
     - 1
   * - input-context validator
     - ccm_ctx_check
     - staging, 2 x 256x64
     - 1
   * - bandwidth allocator
     - ccm_bw_alloc
     - ledger, 4 x 256x32
     - 0
   * - context cache and scoreboard
     - ccm_ctx_cache, ccm_ctx_scoreboard
     - data, 4 x 512x64; tags, 1 x 256x32
     - 2, data registers 1
   * - DMA arbiter, event port, register port
     - ccm_dma_arb, ccm_event, ccm_regs
     - none
     - 0
   * - memory BIST and test control
     - ccm_mbist, ccm_test_ctrl
     - none
     - 0

Every SRAM is the kit's single-port macro with a BIST port, behind a wrapper
(ccm_sram_512x64, ccm_sram_256x64, ccm_sram_256x32, ccm_sram_64x64) that ties
A_DLY to 1, gates the enables with test_mode and reduces the read data to the
two flags that memory BIST compares. Clock gates, clock muxes and
synchronizers are wrappers around kit cells (ccm_clock_gate around
sg13g2_slgcp_1, ccm_clock_mux around sg13g2_mux2_1, ccm_sync and
ccm_reset_sync around two sg13g2_dfrbpq_1).

Data flow
---------

A doorbell starts the fetcher, which reads the command ring in aligned 64-byte
blocks into an 8-entry TRB queue. The decoder registers each command TRB's
fields for the sequencer. The sequencer executes one command at a time. It
asks the validator to load and check an input context, the allocator to fit a
bandwidth change, and the cache to own, read and write contexts. Each command
ends with a completion record to the event port, which is posted once the
command's context writes have been accepted by the DMA side.

The cache serves three requesters through one port: lookups from the transfer
pipelines, updates from the transfer pipelines and operations from the
sequencer. Fills and write-backs leave through the DMA arbiter, which also
carries the fetcher's, the sequencer's and the validator's reads.

Context cache
-------------

A 32-byte context is one cache line. A line is split over the four data
SRAMs, one 64-bit quarter in each, so that one access reads the whole line.
The line index {way, set} selects the same word in every data SRAM. The tag
SRAM holds both ways of a set in one word, with a valid and a dirty bit per
way and a least-recently-used bit.

Lookup pipeline, in core clock edges from the request handshake (edge 0):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Action
   * - 1
     - key in the cache front register, tag SRAM samples the set
   * - 2
     - tag word captured in a register beside the tag SRAM
   * - 3
     - ways compared, data SRAMs sample {way, set}
   * - 4
     - 64-bit quarters captured in lane registers beside each data SRAM
   * - 5
     - response register in the west port band, ctx_rsp_valid asserted

That is 5 cycles port to port against the specification's limit of 6. An
uncontended hit is accepted every cycle.

A miss fetches the context from the slot's device context. Lookups younger
than the miss that are already in the pipeline are flushed and replayed after
the fill, so no lookup compares a stale tag word. A dirty victim is moved to a
write-back buffer, and a miss of a key in that buffer is served from it, so a
refetch can never overtake its own write-back. Write-backs and the
sequencer's write-throughs leave in one queue, in order.

The scoreboard records holds by key, apart from the lines. A held line can be
evicted, and an update of a line that has gone is merged after a refill. The
scoreboard check of a command does not feed the cache-port grant in the same
cycle: each requester's key sits in a request register, its match against all
entries is registered one cycle before arbitration, an entry allocated in that
cycle is covered by one extra 11-bit compare, and an entry released in that
cycle delays the command by one cycle. The key broadcast to the entries is
driven from duplicated registers, one for every 8 entries.

SB_ENTRIES sets the scoreboard size, and so how many endpoints can stream at
once. It was planned at 32 and may lie from 16 to 48. It is set to 16, the value of
the RTL freeze, when it lay nearest the planned cell count and the outline
was sized for it (see Size). Since the clock gates of release 1.4 the block
has under 30,000 cells, and 32 entries, about 1,800 cells more, would now lie
nearer the plan. The size stays at 16 because it lies within the allowed
range and the outline, the layout's timing and the hand-off views are closed
with it.

Command sequencing
------------------

The sequencer waits for the keys of a command to be free of holds before it
owns them, and owns them only once none is held. A command that had to own a
key while waiting for others could stall a lookup that the holder needs before
it can release, and so deadlock. Events are posted in ring order. Each event
waits until every context write queued up to the command's last write has
been accepted, which lets the next command start while the event waits.

A single-endpoint command owns its key, reads the line into the working
register as it is, and writes it, whether its state check passes or fails
with code 19. The result of the check is registered, and the command's change
(Stopped, or the new dequeue pointer) is made between the working register
and the cache only when it passed. The check so adds no logic to the path
from the cache response to the working register, and a command takes 14
cycles on a hit either way.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 34 36

   * - Clock
     - Period
     - Source
     - Drives
   * - core_clk
     - 8.0 ns
     - north pin
     - core logic through three group clock gates, and the memory clock
   * - reg_clk
     - 10.0 ns
     - north pin, asynchronous to core_clk
     - register port and its synchronizers
   * - test_clk
     - 10.0 ns
     - north pin
     - everything in test mode, through the same gates
   * - shift_clk0 to 2
     - 30.0 ns
     - generated on the group gate outputs in shift mode
     - scan groups 0, 1 and 2

In test mode a clock mux gives test_clk to the core root and another to the
register root. The core root feeds the three group clock gates and, ungated,
the memory clock, which drives A_CLK and A_BIST_CLK of all 12 SRAMs from its
own tree. The register root feeds one clock gate with group 0's enable, since
the register-domain flops belong to group 0 in test mode.

The memory clock arrives 0.8 to 1.0 ns before the mean register arrival at the
slow corner. The read data of a 512x64 SRAM takes 6.42 ns from its clock at the
slow corner, so an early clock gives the read path its margin, and it removes
most of the hold repair on the SRAM inputs, which need up to 1.05 ns of hold.
MEN and WEN need up to 0.85 ns of setup, so the logic in front of an SRAM must
fit in about 5.1 ns, once the launching flop's clock-to-output and the OCV of
the separate register and memory trees are counted. The timing budgets are derived in the constraints
reference.

The register tree is short. Its test-mode insertion is padded with delay cells
on the test input of its clock mux, to within 300 ps of the group trees' mean
at both corners, so that the register port's registers meet the port window in
capture mode and register-to-core chain steps hold in shift mode.

Bank clock gates
~~~~~~~~~~~~~~~~

Register banks load through clock gates in place of hold multiplexers. A bank
is a set of flops of one unit that loads under one condition, such as one
entry of a queue. Each bank of eight flops or more has its own gate,
sg13g2_slgcp_1 behind the wrapper ccm_bank_gate, below its group's clock
gate. Its test input is gate_test_enable, scan_en qualified by test_mode,
made once in the test controller. In shift every bank gate is open, so each
flop still shifts on its group's edge alone. In capture and MBIST the gates
follow their enables. A bank lies within one unit and keeps the clock that it
had before (in the cache, the group 1 data clock for the lane, response,
update and write data registers), so one gate never drives flops of two scan
groups. 102 gates hold 6,101 of the 7,459 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12 44

   * - Unit
     - Gates
     - Own enable
     - Covering enable
     - Left on the group clock
   * - context cache and scoreboard
     - 46
     - 2,120
     - 608
     - response data (its select comes from ctx_rsp_ready, nothing earlier
       covers it, and it loads in 96% of the workload's cycles), one-flop
       entry flags
   * - command sequencer
     - 9
     - 323
     - 416
     - completion code (several values inside the state machine)
   * - input-context validator
     - 6
     - 121
     - 316
     -
   * - TRB decoder
     - 1
     - 141
     -
     -
   * - ring fetcher
     - 11
     - 706
     - 118
     -
   * - DMA arbiter
     - 4
     - 308
     -
     - pending requester and length (four flops an entry)
   * - event port
     - 4
     - 304
     -
     -
   * - bandwidth allocator
     - 15
     - 355
     - 90
     -
   * - register port
     - 6
     - 39
     - 137
     - the register clock's banks and the crossing registers (held access,
       read data)
   * - memory BIST, test controller
     - 0
     -
     -
     - no bank of eight flops under one condition

Synchronizer and reset-synchronizer stages have no gate, and registers under
eight flops keep their multiplexer. A gate takes its bank's own load condition
as its enable only where the load select has more slack at the slow corner
than the expected insertion below the gate plus 0.2 ns: 0.35 ns for up to
eight flops, 0.65 ns for up to 64 (one buffer level, since the kit's fanout
limit is eight) and 0.9 ns above. The slack is taken from the release 1.3
layout. Elsewhere the gate takes an earlier condition that covers every load,
such as the state alone, and the late select stays as a multiplexer behind the
gate. The working line of the sequencer (-0.08 ns at its response select) and
the validator's staged read data are such banks. A covering condition is also
used where a select reads a register without reset, so that no gate enable is
unknown after reset, and where one register loads under several conditions in
one process. A bank with a reset value also opens its gate while reset is
asserted, so that the value is clocked in where reset is already low when the
clocks start, and keeps its select, so that it loads nothing else then. Every
gated bank asserts that each load select implies its gate's enable
(gate_covers_*), and the gated RTL is proved equal to the RTL without gates
(verification plan, Clock gates). The register banks with their enables,
activity and expected saving are listed in the bank table below.

The tree under each group gate drives its flops through sg13g2_inv_4 leaves.
A bank gate sits where a leaf cluster begins, and the tree step after clock
tree synthesis holds the flops behind each gate within 0.05 ns of the ungated
flops of their group at the slow corner, moving a late gate's clock up the
tree or padding an early one, and levels the three group trees within
0.05 ns. The memory clock's lead and the test-mode offsets are then set as
before. The memory tree is lengthened only by the delay cells that its lead
needs.

.. include:: bank_table.rst

Resets
------

Each domain has an active-low reset pin, asserted asynchronously and released
through a two-flop reset synchronizer that test_mode bypasses. A reset of one
domain alone is described in the interface specification. After a core reset
the cache clears its tags and the allocator its ledger (256 cycles), and every
core port stays not ready until both are done.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 26 40

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Purpose
   * - func
     - 0
     - 0
     - core_clk, reg_clk
     - main mode
   * - mbist
     - 0
     - 0
     - core_clk, reg_clk
     - memory BIST at speed through the BIST ports
   * - shift
     - 1
     - 1
     - test_clk, shift_clk0 to 2
     - staggered scan shift
   * - capture
     - 1
     - free
     - test_clk
     - capture on one edge for all groups, scan_en timed as an input

Test
----

Full scan runs in three shift groups, because the tester supply cannot carry
every flop switching on one edge. A three-state ring on test_clk, outside the
chains, is held at group 0 while scan_en is low and enables exactly one group
gate per test clock cycle while scan_en is high, starting with group 0 on the
first edge. Its state leaves the block on scan_phase, so every scan port has
its group's phase at the boundary. In capture and functional mode all three
gates are open.

There are 24 chains, 8 per group. Chains 0 to 7 belong to group 0, 8 to 15 to
group 1 and 16 to 23 to group 2. They are stitched by location after global
placement and balanced within 5% in each group. Register-domain flops form
their own chain segments, joined to core segments through a lockup latch
(sg13g2_dllrq_1). No chain ends on a synchronizer's first stage. Flops are
swapped to sg13g2_sdfrbpq_1 after the floorplan and before the power grid.
Units are assigned to groups so that each group holds a third of the flops
within 10%. The cache alone holds almost half of them, so its lane,
response, update and write data registers (1,024 flops) are clocked from
group 1's gate and the rest of it from group 2's, and the bandwidth
allocator joins group 0. This gives 2,628, 2,388 and 2,508 flops in groups 0,
1 and 2, within 5% of a third (run 13). The group of every flop is in the
hand-off. The scan and IR reference gives the chains, trees, shift charge,
shift hold and static IR drop of the final layout.

Memory BIST runs March C- over all 12 macros in parallel through their BIST
ports, with one shared address counter. MEN and the BIST enables are held low
for one cycle either side of each change of A_BIST_EN. In shift and capture,
test_mode holds A_MEN, A_BIST_EN and A_BIST_MEN low in every wrapper.

Floorplan
---------

The outline is a 3:2 rectangle with its long side west, at 52% utilization
(cells and macros over the core). The 52% rule sized the outline at RTL
freeze. Later releases keep that outline, its pins and its supply taps,
which the chip abuts, and a smaller outline would move pins, so the rule is
not applied again. The clock gates of release 1.4 remove about 0.08 mm2 of
cells, and the utilization falls below 52% inside the same outline
(make layout-figures).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Area (mm2)
     - Note
   * - 4 x 512x64 (784.48 x 191.34 um)
     - 0.600
     -
   * - 2 x 256x64 (784.48 x 118.78 um)
     - 0.186
     -
   * - 5 x 256x32 (416.64 x 118.78 um)
     - 0.247
     -
   * - 1 x 64x64 (784.48 x 64.36 um)
     - 0.050
     -
   * - SRAMs
     - 1.085
     -
   * - standard cells of the routed layout, fill excluded
     - 0.849
     - measured
   * - core at 52%
     - 3.718
     - 1,572.00 x 2,366.28 um

The core is sized from the standard-cell area that the routed layout of
commit c1417a4 measured (848,660 um2, runs/14), which replaces the growth
estimate of the first floorplan. Cells and SRAMs together, 1.933 mm2, fill 52%
of a 3.718 mm2 core. A 3:2 die whose core is inset by 10.08 um east and west
and 11.34 um north and south, both snapped to whole sites and rows, gives:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - die
     - 1,592.16 x 2,388.96 um (3.804 mm2), long side west
   * - core
     - 1,572.00 x 2,366.28 um (3.720 mm2)
   * - utilization of the routed design
     - 52.3% (0.861 mm2 of cells with the spares, 1.085 mm2 of SRAM),
       checked to 52% within half a point

This is the last change of the outline before hand-off. The RTL was frozen at
commit c1417a4 and changed once after it, at commit 0bfd5a4, where Reset
Device releases the bandwidth of every endpoint. That change moved the cell
area by well under 1%, so the outline stands, and the layout was built again
from the changed RTL.

The west edge carries 955 signal pins. Spread over about 2,100 um of the
2,290 um edge, they stand at a pitch near 2.2 um on Metal3, each group's share
of the edge in proportion to its pin count, in the order of the transfer
complex from south to north: DMA read (199), DMA write (198), context return
(286), context update (142) and event (130), bit 0 south. The 131 register,
test and clock pins sit on the north edge.

A logic corridor about 650 um wide runs along the west edge, with the port
registers in a band within 100 um of their pins. The SRAMs stand in one column
along the east edge, ordered by data flow from south to north: the two staging
SRAMs beside the DMA read pins, the four data SRAMs (bits 63:0 south) level
with the context and DMA write pins, the tag SRAM beside them, the base
address SRAM, and the four ledger SRAMs in the north-east with the allocator.
The SRAMs have all their pins on one edge. They are mirrored in pairs so that
their pin edges face a shared channel of at least 60 um, and every SRAM's
lane registers are placed at or in that channel. The SRAMs block Metal1 to
Metal4, so signals cross them only on Metal5 and TopMetal1.

The nets to both pin edges of a channel enter it from the west. Each channel
mouth is kept free of cells for 40 um on either side of the column's west
edge, and every SRAM has a 20 um halo. Each pin edge lies 0.5 to 1.5 um past a
line of the global router's 7.2 um gcell grid, so that the gcell which the
edge cuts keeps nearly all its tracks for the pins. Moving each SRAM by whole
rows to that place can leave a channel up to a gcell lower than the plan's
84.2 um, so the north SRAM of the data SRAMs 2 and 3 takes the nearest such
place up: both data channels, which carry the same routes, are 84.6 um high,
and the others 77.8 to 81.6 um. A halo of 30 um narrowed
the channels to 68 um and overflowed global route by 2,946 tracks (runs/16).
Global placement is also kept out of the rest of each such channel by a soft
blockage, because the cells that it put there sent their own nets out through
the mouth, and the rows end at the mouths, so that no rail and no via stack
to the TopMetal1 spines over the mouths takes their tracks. Legalization and
repair may still place cells in the channels, and the spare and decap cells
stand there as well (runs/22).

Spare cells
~~~~~~~~~~~

Spare gates are placed in islands, so that a later fix can be made in the
metal layers alone. The islands are placed after the power grid and before
global placement, as fixed cells on the rows, so that the placer, the clock
tree and every repair work around them. They stand on a staggered grid of
230 um pitch over the standard-cell area, moved to the nearest free place
within a third of the pitch, and one more island stands in the middle of each
gap of 60 um or more between stacked SRAMs. These gaps are the six channels of
the SRAM pairs, and the 66 um gaps between the two data pairs and between the
two ledger pairs. Grid points in the 51 um gap between the staging and the
data SRAMs find no room, because the gap holds only two rows outside the
halos. The layout has 53 islands, 8 of them between SRAMs.

Each island is 28.3 x 11.34 um (three rows), narrow enough for the 34 um
between a TopMetal1 spine and its next strap. Islands keep 2 um clear of
every TopMetal1 stripe, whose via stacks take the Metal2 to Metal5 tracks over
the rails, and clear of the channel mouths.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cell
     - Per island
     - Whole layout
     - Area (um2)
   * - sg13g2_or2_1
     - 3
     - 159
     - 1,442
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 212
     - 1,539
   * - sg13g2_and2_1, sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - 159
     - 1,442
   * - sg13g2_inv_1
     - 2
     - 106
     - 577
   * - sg13g2_inv_4
     - 1
     - 53
     - 577
   * - sg13g2_buf_1, sg13g2_buf_4
     - 1 each
     - 106
     - 1,154
   * - sg13g2_mux2_1
     - 1
     - 53
     - 962
   * - sg13g2_xor2_1
     - 1
     - 53
     - 769
   * - sg13g2_sdfrbpq_1 (scan flop with reset)
     - 1
     - 53
     - 3,366
   * - sg13g2_tielo
     - 5
     - 265
     - 1,923
   * - total
     - 23
     - 1,219
     - 13,751

The spares take 1.6% of the routed cell area (860,773 um2, fill and decap
excluded), within the planned 1% to 2%, and add 0.37 points of utilization. The mix is
set by the last functional fix. A hand-made version of the fix of release 1.1
needs about 30 two-input OR gates beside the sequencer's drop mask registers
(u_seq/drop_mask[*]), so each island holds three OR2 gates, and two NOR2 gates
that become ORs with the island's inverters. The other gates cover the usual
small changes of a condition, a select or a parity bit, and the flop covers a
missing pipeline stage.

In the final layout the drop mask registers lie within 417 to 578 um east
and 1,274 to 1,365 um north. Two islands (spare_29 and spare_30) lie within
100 um of them, with 6 OR2 gates, or 10 OR functions with the NOR2 and
inverter pairs. A metal-only form of the 1.1 fix would therefore still lack
about 20 OR gates near the registers. The next three islands lie 140 to
221 um away and add 15 OR functions, so the fix could be wired only with long
nets, and a fix of that size is better made as a placement ECO with new
cells.

Every spare input is tied low through a tie cell of its own island, with at
most eight inputs to a tie cell (the kit's Liberty fanout limit). Outputs stay
open. The flop's clock, reset, data and scan pins are tied low, so it sits in
reset off every clock tree. Every spare and tie cell is marked dont_touch, so
that no repair or buffer removal takes it out, except the flop, since the
clock tree builder stops on a register that it may not touch. Instances, tie
cells and tie nets are named spare_<island>_<cell>_<n> and
spare_<island>_low_<n>, so that an ECO script finds them by prefix.

The scan swap and stitch, the floorplan check and the chain balance skip
every instance whose name starts with spare\_, and the spare flops are in no
chain. ``make spare-check`` checks the final DEF instead. It fails if any of
the 53 islands is missing or lacks a cell of the mix, if a spare is not fixed,
if a spare input is not driven by exactly one tie cell of the spares or a tie
cell drives more than eight inputs or any other cell, if a spare pin is on a
net of a clock tree (traced from core_clk, reg_clk and test_clk through
buffers, inverters, clock gates and muxes), if a gap of 60 um or more between
stacked SRAMs holds no island, or if the spares' share of the cell area is
outside 1% to 2%. ``make handoff`` writes the islands with their place and
cells to xhci_ccm_spares.tsv.

Power
-----

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip. Each rail
enters at six taps from the chip's TopMetal2 grid, three on the north edge and
three on the south, at one sixth, one half and five sixths of the width. Wide
TopMetal1 spines run north to south under the taps, narrower TopMetal1 straps
stand between them, Metal5 straps run east to west, and Metal1 carries the
rails. Metal5 stripes cross each SRAM's Metal4 power pins (VDD!, VDDARRAY! and
VSS!). Sign-off feeds the grid only at the twelve taps. The via stacks from
the rails to TopMetal1 keep to four columns of cuts, because a stack as wide as
a 20 um spine blocks every vertical track of Metal2 to Metal5 under it at each
rail.

The specification allows 2% static drop per rail at 1.25 times the current of
each workload, so the drop at the measured workload must stay under 1.6%. The
chip's own drop from its pads to the taps is not part of this budget. The
functional workload is the testbench's sustained command and lookup run with
all SRAMs active. The shift workload is a testbench run of continuous shift
with random fill.

Size
----

The plan estimated 31,000 cells. The first synthesis of the full RTL
(run 08 in runs/) counts them by unit, before scan, clock tree and repair:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Planned
     - Measured
     - Registers
   * - ring fetcher and TRB decoder
     - 3,000
     - 4,225
     - 994
   * - command sequencer
     - 5,000
     - 5,125
     - 805
   * - input-context validator
     - 4,500
     - 2,590
     - 540
   * - bandwidth allocator
     - 4,000
     - 4,115
     - 491
   * - context cache and scoreboard (SB_ENTRIES = 32)
     - 9,000
     - 17,344
     - 3,490
   * - DMA arbiter, event port, register port
     - 3,500
     - 4,348
     - 1,029
   * - memory BIST, test control, ties and port buffers
     - 2,000
     - 2,238
     - 113
   * - total
     - 31,000
     - 39,985
     - 7,462

Each unit's count includes its SRAM wrappers, with each macro counted as one
cell. With SB_ENTRIES at 16 the total is about 38,200. The difference from the plan
lies mainly in the cache, whose lookup responses need a queue of six 256-bit
entries so that no response is lost when ctx_rsp_ready falls with lookups in
flight, and whose updates and command writes each need a 256-bit buffer, and
in the fetcher's 8-entry TRB queue. The planned size is therefore corrected to
about 38,000 cells. Nothing was cut to meet the estimate.

The clock gates of release 1.4 remove the hold multiplexers and their enable
logic, and synthesis maps the gated RTL to 29,394 cells with the same 7,459
registers (runs/28).
