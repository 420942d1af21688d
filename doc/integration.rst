Integration notes
=================

xhci_ccm is delivered as a hard block that abuts the transfer-ring complex
along its west edge. The chip places it, feeds its power taps from TopMetal2,
drives its clocks and resets, and connects its scan and register ports to the
chip's test and register fabrics. Nothing in the block's pin order or pin
places is expected to change at integration.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - layout of the block, TopMetal1 and below
   * - LEF
     - abstract: outline, pins on Metal3 (west) and the north edge, power
       taps on TopMetal1, obstructions up to TopMetal1
   * - Liberty, slow and fast
     - timing model of the block in functional mode, one file per corner
   * - netlist
     - final Verilog netlist with scan inserted
   * - SPEF, slow and fast
     - extracted parasitics of the final layout
   * - SDC
     - constraints for each mode (func, mbist, shift, capture)
   * - scan groups
     - every flop with its chain, position and scan group
   * - IR figures
     - static drop of each rail for both workloads, with the current drawn

``make gds`` builds the GDS, the final DEF, netlist and SPEF from a clean
checkout (under build/flow/results/), and ``make chain-balance`` writes the
group of every flop (scan_groups.tsv beside them). The SDC files are in
constraints/. A make target that collects the views, and the LEF abstract
and the Liberty view of each corner, is not written yet.

Abutment
--------

The west pins follow the transfer complex's order from south to north: DMA
read, DMA write, context return, context update and event, bit 0 south, on
Metal3. The transfer complex must place its matching pins at the same
y-coordinates, which the LEF gives.

Clocks and resets
-----------------

core_clk (125 MHz), reg_clk (100 MHz, asynchronous to core_clk) and test_clk
(100 MHz) enter on the north edge. The port budgets of the specification
count from the mean clock arrival at the block's port registers, so the chip
must balance its own clock tree to the latency that the Liberty view gives at
the clock pins.

When the chip asserts core_rst_n, the DMA side must drop every unfinished read
and write of this block before it accepts a new request from it. The block
does not finish a burst across its own reset.

Power
-----

VDD and VSS each enter at six TopMetal1 taps, three on the north edge and
three on the south, at one sixth, one half and five sixths of the width. The
chip must connect each tap to its TopMetal2 grid. The block's static drop is
held within 1.6% of the supply at the measured workloads, which is 2% at 1.25
times their current. The chip's own drop up to the taps comes on top of this
and belongs to the chip's budget.

Test
----

Scan runs in three groups that shift on one test clock edge in three. The
tester must drive each chain's scan_in and sample its scan_out at the edge of
its group, which scan_phase shows: group 0 shifts on the first test clock edge
after scan_en rises. Chains 0 to 7 are in group 0, 8 to 15 in group 1 and 16
to 23 in group 2. Memory BIST is started and read through the register port.
