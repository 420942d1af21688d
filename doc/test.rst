Scan and IR reference
=====================

xhci_ccm shifts its 7,456 scan flops in 24 chains of three groups, and only
one group is clocked on each test clock edge. The block is fed at six taps
per rail. The figures here are taken from the final layout (netlist, DEF,
parasitics and the chain file of the scan stitch) and from sign-off's timing
and IR reports by scripts/scan_analysis.py and scripts/ir_figures.py, so that
they can be taken again on every new layout:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Command
     - Result
   * - ``make scan-analysis``
     - sign-off's slack check and the shift workload's power run under
       build/flow/analysis, then the scan structure, the shift charge and the
       shift hold of the chain steps
   * - ``make ir-func``, ``make ir-shift``
     - sign-off's power and ir checks for the functional or the shift
       workload, the drop and tap tables, and doc/images/ir_func.png or
       ir_shift.png
   * - ``make ir-figures``
     - both of the above
   * - ``make analysis``
     - ``make scan-analysis`` and ``make ir-figures``
   * - ``make analysis-refuse``
     - each script on a report with one section taken out, which it must
       refuse

Each script fails where a file or report section is missing, where a flop
is on the wrong tree, where a scan flop outside the chains is not a spare,
where a chain step misses hold, where the shift power does not come from a
passing power check in shift mode, where a spare or decap cell switches in
the shift run, or where the drop at 1.25 times the current is over 2%. The
figures below were taken by ``make analysis`` on the final layout of commit
a883b1c (release 1.2). Its three sign-off runs ran with 4 jobs each:

* ``signoff run signoff/xhci_ccm.toml --only slack``, for the clock arrivals
  and the shift hold;
* ``signoff run signoff/xhci_ccm.toml --only power,ir``, for the functional
  workload's power and drop;
* the same with ``-D power_mode=shift -D power_workload=+test=shift_power``,
  for the shift workload's power and drop.

Each section below names the run that its figures come from.

Release 1.4 adds 102 bank clock gates below the group gates. Their test
input, scan_en qualified by test_mode, opens every one of them in shift, so
each flop still shifts on its group's edge alone, and the chains, groups and
chain lengths are as above (24 chains of 298 to 321 flops, 0.3% apart in
each group). The figures of the sections below were not taken again on the
1.4 layout with make analysis. On that layout sign-off's shift and capture
timing, shift hold included, passes at both corners, make scan-sim passes
every chain on the final netlist, and the shift workload's power and drop
come from make shift-ir (runs/28).

Scan structure
--------------

The figures of this section and the next come from the final layout of
commit a883b1c, with the clock arrivals of the slack check of make analysis,
through scripts/scan_analysis.py.

Every flop but the shift ring is a scan flop (sg13g2_sdfrbpq_1, or _2 where
repair upsized it). The chains are stitched by location after global
placement, register-domain flops first and then the core flops of the group,
cut into equal lengths. The 53 spare flops (one in each island of spare
cells) are in no chain and on no clock tree.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 14 44

   * - Group
     - Chains
     - Flops
     - Chain length
     - Flops by unit
   * - 0
     - 0 to 7
     - 2,567, of which 82 on the register tree
     - 320 to 321
     - u_fetch 852, u_bw 491, u_dma 369, u_event 307, u_regs 296,
       u_decode 142, u_mbist 106, u_test 4
   * - 1
     - 8 to 15
     - 2,391
     - 298 to 299
     - u_cache 1,024 (lane, response, update and write data), u_seq 827,
       u_check 540
   * - 2
     - 16 to 23
     - 2,498
     - 312 to 313
     - u_cache 2,498

Chains in each group differ by one flop (0.3%, against the 5% allowed), and
the groups lie 3.3% above, 3.8% below and 0.5% above a third of the flops.

Each group is clocked from its own gate, u_test/u_group_gate_0 to 2, whose
tree reaches only the flops of that group. The register-domain flops of
chain 0 and the lockup latch hang on the register gate u_test/u_reg_gate,
which follows group 0's enable. The test clock tree runs from test_clk
through both clock muxes to the four gates, to the shift ring and, ungated,
to the memory clock pins of all 12 SRAMs, so it switches on every test clock
edge. Capacitance is the extracted wire capacitance of the final parasitics
and the typical Liberty capacitance of every pin on the tree's nets.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - Tree
     - Sinks
     - Repeaters
     - Wire (pF)
     - Pins (pF)
     - Total (pF)
   * - group 0
     - 2,485 flops
     - 379
     - 7.47
     - 11.06
     - 18.53
   * - group 1
     - 2,391 flops
     - 445
     - 8.47
     - 9.24
     - 17.71
   * - group 2
     - 2,498 flops
     - 416
     - 6.90
     - 9.34
     - 16.24
   * - register
     - 82 flops and the lockup latch
     - 18
     - 0.19
     - 0.42
     - 0.62
   * - test clock
     - 3 ring flops, 4 clock gates, 24 SRAM clock pins
     - 38
     - 1.45
     - 0.42
     - 1.87

The shift ring (u_test/shift_ring[2:0]) keeps its plain sg13g2_dfrbpq_1
flops on the test clock tree, outside the chains. They are placed together
near the north edge, at x 496 to 515 um and y 2,368 to 2,372 um, and drive
scan_phase[2:0] through two or three buffers each. While scan_en is high the
ring rotates 001, 010, 100 from the first test clock edge, so gate g passes
edge g of every three and scan_phase shows the tester which group the next
edge shifts.

Chain 0 starts at scan_in[0] with the 82 register-domain flops. Behind the
last of them (u_regs/u_acknowledge_sync/u_stage_1) stands the lockup latch
scan_lockup_0 (sg13g2_dllrq_1), whose GATE_N is on the register tree. It is
transparent while the register clock is low, so the register bit reaches the
first core flop (u_regs/access_addr[2]) half a test clock period after the
edge that launched it. The stitch places the latch 10 um from that core flop,
which leaves the longer wire (51 um) ahead of the latch, where it only adds to
the latch's input hold.

Shift charge
------------

Each shift cycle charges every net of the clocked group's tree once, on the
rising edge or, behind an odd number of inverters, on the falling one. The
test clock tree is charged in every cycle. With random fill a flop output
rises on a quarter of the edges, and its charge is that of its net's wire and
of the pins that it drives. At the typical 1.2 V the charge drawn from VDD in
the cycle of group g is

   Q(g) = 1.2 V x (C_tree(g) + C_test + C_out(g) / 4)

with the register tree counted in group 0. The mean supply current of a test
clock cycle is that charge over the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 16 14 14

   * - Edge
     - Gated tree (pF)
     - Flop outputs (pF)
     - Charge (pC)
     - Mean over 10 ns (mA)
     - Clock arrivals, typical (ns)
   * - group 0
     - 19.15
     - 83.54
     - 50.3
     - 5.03
     - 1.268 to 1.378
   * - group 1
     - 17.71
     - 102.51
     - 54.2
     - 5.42
     - 1.287 to 1.404
   * - group 2
     - 16.24
     - 50.46
     - 36.9
     - 3.69
     - 1.281 to 1.335
   * - all groups on one edge
     - 53.10
     - 236.51
     - 136.9
     - 13.69
     -

Group 1 switches the most capacitance, although it holds the fewest flops,
because the cache's 256 lane registers (u_cache/lane) stand beside the data
SRAMs and drive their quarters to the response registers in the west port
band. Their outputs carry 30.36 pF of wire and pins, 30% of the group's flop
output capacitance. Staggered, the worst test clock cycle carries 54.2 pC of
capacitive charge. On one edge all groups would carry 136.9 pC, 2.52 times as
much.

Capacitance alone leaves out the cells' internal energy (the flops' clock
and output stages and the clock buffers) and the logic behind the flop
outputs. Sign-off's power on the testbench's continuous-shift run gives the
whole. Each group's share is the power of its flops and tree
cells, which switch in one test clock cycle of three, so the charge of its
own cycle is three times its power times 10 ns over 1.2 V. The test clock
tree and its sinks switch in every cycle. The rest (the logic behind the
flop outputs, the scan enable tree and repair buffers) is given as its mean
per cycle. The spare and decap cells do not switch, and their leakage is
counted in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Power (mW)
     - Charge in its cycle (pC)
   * - group 0, with the register tree
     - 9.54
     - 238.4
   * - group 1
     - 8.84
     - 220.9
   * - group 2
     - 8.44
     - 211.1
   * - test clock tree and its sinks
     - 4.06
     - 33.8
   * - logic behind the flops, scan enable tree, repair buffers
     - 7.55
     - 62.9
   * - spare and decap cells (leakage)
     - 0.030
     - 0.25
   * - total
     - 38.46
     -

These figures come from the shift workload's power run of make analysis on
the same layout, whose workload is the testbench's continuous-shift run
(+test=shift_power). After about 100 ns of reset and setup it shifts with
random fill to the end of the run at 40.1 us, so the power is counted over
the whole run (``--continuous``).

Staggered, the worst test clock cycle draws 335 pC, a mean of 33.5 mA over
the 10 ns period. With all groups on one edge, and the logic behind them
switching together, a cycle would draw 893 pC, 89.3 mA, which is 2.66 times
as much. Capacitance makes 18 to 25% of each group's charge. The flops of a
group are clocked within 120 ps of each other (the spread of their arrivals
at the typical corner, 54 ps in group 2 and 117 ps in group 1), so most of
that charge flows within this window and the flops' own transition. The
current within the edge is therefore many times the cycle mean, and the
stagger divides it in the same ratio.

Shift hold
----------

The figures of this section come from the final layout of commit a883b1c,
with hold from the shift mode at the fast corner (1.32 V, -40 C) of the
slack check of make analysis, through scripts/scan_analysis.py.

A step between two groups holds by at least 10 ns, since the groups shift on
different edges (constraints reference, Shift). A step within a group
launches and captures on one edge, so it holds on clock-to-output and wire
against the skew between the branches of the group's tree. Stitching by
location keeps most steps short. Where a serpentine band turns, or leaves one
unit's area for another's, neighbours can stand far apart on branches that
split near the root. The arrivals below are sign-off's, midway between the
early and the late arrival at each clock pin, and the hold check adds the 5%
derate and the 50 ps uncertainty to them. Distances are between cell
centres, along x plus along y.

All 7,456 steps are timed, and the worst holds by 0.120 ns. Of them, 147 span
more than 100 um, 51 more than 300 um and 11 more than 600 um, and the worst
of those over 300 um holds by 0.221 ns. Hold repair placed 11 hold cells on 10
steps. A step from a scan_in pin is timed against the input delay of the
constraints and has only a capture arrival (chain 9 below). The worst steps of
the shift session:

.. list-table::
   :header-rows: 1
   :widths: 6 8 25 25 8 9 9 10

   * - Chain
     - Slack (ns)
     - From, at (um)
     - To, at (um)
     - Apart (um)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
   * - 8
     - 0.120
     - u_seq/slot_valid[17], (809, 1699)
     - u_seq/slot_valid[18], (822, 1714)
     - 29
     - 0.873
     - 0.901
     - +0.027
   * - 8
     - 0.126
     - u_seq/bw_endpoint_bytes[21], (842, 1669)
     - u_seq/bw_endpoint_bytes[23], (835, 1673)
     - 10
     - 0.865
     - 0.903
     - +0.038
   * - 8
     - 0.133
     - u_seq/slot_valid[58], (788, 1763)
     - u_seq/bw_endpoint_add, (860, 1733)
     - 103
     - 0.870
     - 0.901
     - +0.032
   * - 9
     - 0.134
     - scan_in[9], port
     - u_seq/slot_valid[29], (736, 1684)
     -
     -
     - 0.866
     -
   * - 22
     - 0.134
     - u_cache/response_base_next[42], (173, 769)
     - u_cache/response_base[57], (177, 792)
     - 27
     - 0.859
     - 0.873
     - +0.014
   * - 12
     - 0.134
     - u_check/endpoint_dci[0], (504, 1136)
     - u_check/drop[0], (505, 1151)
     - 16
     - 0.863
     - 0.878
     - +0.015

The worst steps between neighbours more than 300 um apart:

.. list-table::
   :header-rows: 1
   :widths: 6 8 25 25 8 9 9 10

   * - Chain
     - Slack (ns)
     - From, at (um)
     - To, at (um)
     - Apart (um)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
   * - 5
     - 0.221
     - u_dma/write_request_out_addr[18], (40, 516)
     - u_fetch/queue_pointer[3][2], (315, 482)
     - 309
     - 0.856
     - 0.855
     - -0.001
   * - 2
     - 0.224
     - u_bw/class_change[168], (837, 1813)
     - u_regs/bw_budget[0], (527, 1839)
     - 337
     - 0.851
     - 0.868
     - +0.016
   * - 4
     - 0.233
     - u_decode/parameter_pointer[41], (464, 731)
     - u_mbist/one_capture[5], (762, 754)
     - 321
     - 0.859
     - 0.856
     - -0.003
   * - 13
     - 0.237
     - u_cache/rsp_data[121], (41, 943)
     - u_cache/update_buffer[109], (369, 917)
     - 355
     - 0.882
     - 0.866
     - -0.016
   * - 18
     - 0.240
     - u_cache/response_pending[2], (534, 1707)
     - u_cache/dirty_lines[0], (839, 1680)
     - 332
     - 0.854
     - 0.861
     - +0.007

Most long steps (35 of 51) are in group 0, 15 are in group 1 and one is in
group 2. The worst of them run between the DMA port, the fetcher, the TRB
decoder and memory BIST, and between the allocator beside the ledger SRAMs,
the register port's core registers and the event port in the north-west.
Over all 51 steps the capture clock arrives between 52 ps earlier and 54 ps
later than the launch clock. Their wire delay covers that skew, and they hold
by at least 0.221 ns, more than the short steps.

The register tree starts at test_clk ahead of the core clock mux, the group
delay cell and the group gates, and would arrive early against the group
trees. One sg13g2_dlygate4sd1_1 on the test input of the register clock mux
(u_test/u_reg_mux/clock_register_delay19803, 0.087 ns at the fast corner)
delays it. Its mean arrival of shift_clk0 at the fast corner is 0.911 ns over
its 83 pins, 54 ps after the 0.857 ns over the 2,485 pins of group 0's tree.
A later launch only adds to the hold of the paths out of the register tree.
The 40 paths from the register tree into the group trees hold by at least
0.236 ns, and the register flop ahead of the lockup latch holds into it by
0.188 ns. The step behind the latch holds by 5.118 ns, half a test clock
period plus the latch's delay, whatever the offset between the register tree
and group 0's tree.

Static IR
---------

Sign-off's power check simulates the workload on the final netlist and gives
each instance's power at the typical corner (1.2 V, 25 C). Its ir check then
solves the static drop of each rail, fed only at the rail's six TopMetal1 pin
shapes, three on the north edge and three on the south. Static drop and tap
currents are linear in the current, so the figures at 1.25 times the
workload's current are the measured ones times 1.25, against the
specification's 2% per rail. The current of a tap is the sum of the currents
in the grid resistors at the TopMetal1 node beside its pin shape, and the six
taps of each rail must add up to the rail's current within 1%.

Functional workload
~~~~~~~~~~~~~~~~~~~

These figures come from the final layout of commit a883b1c and the
functional workload's power and ir checks of make analysis (test=workload,
64.67 mW), through scripts/ir_figures.py.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 9.53
     - 11.91
     - 0.99%
     - (12, 1126) um, on the west edge midway between the north and south
       taps
   * - VSS
     - 11.90
     - 14.88
     - 1.24%
     - (548, 782) um, in the logic corridor west of the data SRAMs

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 20 22 20

   * - Rail
     - Edge
     - Tap x (um)
     - Current (mA)
     - At 1.25 times (mA)
     - Share
   * - VDD
     - north
     - 253.4
     - 12.69
     - 15.86
     - 23.6%
   * - VDD
     - north
     - 784.1
     - 8.72
     - 10.89
     - 16.2%
   * - VDD
     - north
     - 1,314.8
     - 5.10
     - 6.37
     - 9.5%
   * - VDD
     - south
     - 253.4
     - 12.43
     - 15.54
     - 23.1%
   * - VDD
     - south
     - 784.1
     - 8.51
     - 10.63
     - 15.8%
   * - VDD
     - south
     - 1,314.8
     - 6.42
     - 8.03
     - 11.9%
   * - VSS
     - north
     - 277.4
     - 14.47
     - 18.09
     - 26.9%
   * - VSS
     - north
     - 808.1
     - 10.22
     - 12.77
     - 19.0%
   * - VSS
     - north
     - 1,338.8
     - 4.33
     - 5.42
     - 8.0%
   * - VSS
     - south
     - 277.4
     - 16.96
     - 21.20
     - 31.5%
   * - VSS
     - south
     - 808.1
     - 3.66
     - 4.57
     - 6.8%
   * - VSS
     - south
     - 1,338.8
     - 4.22
     - 5.28
     - 7.8%

Each rail carries 53.86 mA (67.33 mA at 1.25 times). The two western taps
carry the most (47% of VDD and 58% of VSS), since the logic corridor draws
most of the current, and the two eastern taps over the SRAM column the least
(21% and 16%).

.. figure:: images/ir_func.png
   :width: 400

   Static drop at 1.25 times the functional workload's current, VDD on the
   left and VSS on the right, north up, 8 um a pixel, from dark blue (0 mV)
   to dark red (14.84 mV, the worst cell pin). Grey areas are the SRAMs,
   white squares the taps and the black cross the worst point of each rail.

Shift workload
~~~~~~~~~~~~~~

These figures come from the shift workload's power and ir checks of make
analysis on the same layout (+test=shift_power, 38.46 mW), through
scripts/ir_figures.py. The workload is the testbench's continuous-shift run,
which shifts with random fill from about 100 ns after its start to its end
at 40.1 us. Its power is therefore counted over the whole run, and no window
of a longer run is needed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 5.67
     - 7.09
     - 0.59%
     - (509, 1277) um, in the logic area midway between the north and south
       taps
   * - VSS
     - 6.85
     - 8.56
     - 0.71%
     - (670, 677) um, in the logic corridor west of the data SRAMs

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 20 22 20

   * - Rail
     - Edge
     - Tap x (um)
     - Current (mA)
     - At 1.25 times (mA)
     - Share
   * - VDD
     - north
     - 253.4
     - 7.33
     - 9.17
     - 22.9%
   * - VDD
     - north
     - 784.1
     - 5.19
     - 6.49
     - 16.2%
   * - VDD
     - north
     - 1,314.8
     - 3.38
     - 4.22
     - 10.5%
   * - VDD
     - south
     - 253.4
     - 7.20
     - 9.00
     - 22.5%
   * - VDD
     - south
     - 784.1
     - 5.04
     - 6.30
     - 15.7%
   * - VDD
     - south
     - 1,314.8
     - 3.88
     - 4.84
     - 12.1%
   * - VSS
     - north
     - 277.4
     - 8.40
     - 10.50
     - 26.2%
   * - VSS
     - north
     - 808.1
     - 6.10
     - 7.63
     - 19.1%
   * - VSS
     - north
     - 1,338.8
     - 2.89
     - 3.62
     - 9.0%
   * - VSS
     - south
     - 277.4
     - 9.88
     - 12.35
     - 30.9%
   * - VSS
     - south
     - 808.1
     - 2.20
     - 2.75
     - 6.9%
   * - VSS
     - south
     - 1,338.8
     - 2.55
     - 3.19
     - 8.0%

Each rail carries 32.02 mA (40.03 mA at 1.25 times). The drop of the shift
workload is 59% of the functional one on VDD and 58% on VSS. The worst VSS
point lies in the same corridor as the functional one, and the worst VDD
point lies at a clock buffer of the logic area (clkbuf_leaf_1__3587_) rather
than on the west edge.

.. figure:: images/ir_shift.png
   :width: 400

   Static drop at 1.25 times the shift workload's current, drawn as for the
   functional workload, from dark blue (0 mV) to dark red (8.57 mV).
