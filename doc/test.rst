Scan and IR reference
=====================

xhci_ccm shifts its 7,529 scan flops in 24 chains of three groups, and only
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
   * - ``make analysis-refuse``
     - each script on a report with one section taken out, which it must
       refuse

Each script fails where a file or report section is missing, where a flop
is on the wrong tree, where a chain step misses hold, where the shift
workload's power is counted over the whole run, or where the drop at 1.25
times the current is over 2%. Each section below names the runs that its
figures come from. The sign-off runs used 4 jobs.

Scan structure
--------------

The figures of this section and the next come from the final layout of
commit a5fdddf with uncommitted changes, through ``make scan-analysis``.

Every flop but the shift ring is a scan flop (sg13g2_sdfrbpq_1, or _2 where
repair upsized it). The chains are stitched by location after global
placement, register-domain flops first and then the core flops of the group,
cut into equal lengths.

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
     - 2,627, of which 82 on the register tree
     - 328 to 329
     - u_fetch 852, u_bw 491, u_dma 429, u_event 307, u_regs 296,
       u_decode 142, u_mbist 106, u_test 4
   * - 1
     - 8 to 15
     - 2,391
     - 298 to 299
     - u_cache 1,024 (lane, response, update and write data), u_seq 827,
       u_check 540
   * - 2
     - 16 to 23
     - 2,511
     - 313 to 314
     - u_cache 2,511

Chains in each group differ by one flop (0.3%, against the 5% allowed), and
the groups lie 4.7% above, 4.7% below and 0.1% above a third of the flops.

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
     - 2,545 flops
     - 405
     - 7.98
     - 12.99
     - 20.97
   * - group 1
     - 2,391 flops
     - 455
     - 8.54
     - 9.33
     - 17.87
   * - group 2
     - 2,511 flops
     - 424
     - 7.10
     - 9.47
     - 16.57
   * - register
     - 82 flops and the lockup latch
     - 18
     - 0.24
     - 0.43
     - 0.67
   * - test clock
     - 3 ring flops, 4 clock gates, 24 SRAM clock pins
     - 37
     - 1.41
     - 0.42
     - 1.83

The shift ring (u_test/shift_ring[2:0]) keeps its plain sg13g2_dfrbpq_1
flops on the test clock tree, outside the chains. They are placed together
near the north edge, at x 504 to 528 um and y 2,368 to 2,372 um, and drive
scan_phase[2:0] through two or three buffers each. While scan_en is high the
ring rotates 001, 010, 100 from the first test clock edge, so gate g passes
edge g of every three and scan_phase shows the tester which group the next
edge shifts.

Chain 0 starts at scan_in[0] with the 82 register-domain flops. Behind the
last of them (u_regs/u_ready_sync/u_stage_1) stands the lockup latch
scan_lockup_0 (sg13g2_dllrq_1), whose GATE_N is on the register tree. It is
transparent while the register clock is low, so the register bit reaches the
first core flop (u_regs/access_wdata[29]) half a test clock period after the
edge that launched it. The stitch places the latch 6 um from that core flop,
which leaves the long wire (257 um) ahead of the latch, where it only adds to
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
     - 21.63
     - 85.46
     - 53.8
     - 5.38
     - 1.331 to 1.400
   * - group 1
     - 17.87
     - 111.63
     - 57.1
     - 5.71
     - 1.355 to 1.408
   * - group 2
     - 16.57
     - 65.83
     - 41.8
     - 4.18
     - 1.334 to 1.366
   * - all groups on one edge
     - 56.07
     - 262.92
     - 148.4
     - 14.84
     -

Group 1 switches the most capacitance, although it holds the fewest flops,
because the cache's 256 lane registers stand beside the data SRAMs and drive
their quarters to the response registers in the west port band, 30 pF of
output wire and pins between them. Staggered, the worst test clock cycle
carries 57.1 pC of capacitive charge. On one edge all groups would carry
148.4 pC, 2.60 times as much.

Capacitance alone leaves out the cells' internal energy (the flops' clock
and output stages and the clock buffers) and the logic behind the flop
outputs. Sign-off's power on the shift phase of the testbench's shift run
gives the whole. Each group's share is the power of its flops and tree
cells, which switch in one test clock cycle of three, so the charge of its
own cycle is three times its power times 10 ns over 1.2 V. The test clock
tree and its sinks switch in every cycle. The rest (the logic behind the
flop outputs, the scan enable tree and repair buffers) is given as its mean
per cycle.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Part
     - Power (mW)
     - Charge in its cycle (pC)
   * - group 0, with the register tree
     - 9.05
     - 226.3
   * - group 1
     - 8.91
     - 222.8
   * - group 2
     - 8.50
     - 212.5
   * - test clock tree and its sinks
     - 4.18
     - 34.8
   * - logic behind the flops, scan enable tree, repair buffers
     - 7.39
     - 61.6
   * - total
     - 38.04
     -

These figures come from the same layout and ``signoff run
signoff/xhci_ccm.toml --only power,ir -j 4 -D power_mode=shift -D
power_workload=test=shift``, with the testbench of the work tree and the
power counted from 106,700 to 136,600 ns of the run, its shift phase.

Staggered, the worst test clock cycle draws 323 pC, a mean of 32.3 mA over
the 10 ns period. With all groups on one edge, and the logic behind them
switching together, a cycle would draw 881 pC, 88.1 mA, which is 2.73 times
as much. Capacitance makes a fifth to a quarter of each group's charge. The
flops of a group are clocked within 70 ps of each other (the spread of their
arrivals at the typical corner), so most of that charge flows within this
window and the flops' own transition. The current within the edge is
therefore many times the cycle mean, and the stagger divides it in the same
ratio.

Shift hold
----------

The figures of this section come from the final layout of commit a5fdddf
with uncommitted changes, with hold from the shift mode at the fast corner
(1.32 V, -40 C) of ``signoff run signoff/xhci_ccm.toml --only slack -j 4``,
through ``make scan-analysis``.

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

All 7,529 steps are timed, and the worst holds by 0.146 ns. Of them, 111 span
more than 100 um, 44 more than 300 um and 15 more than 600 um, and the worst
of those holds by 0.156 ns. Hold repair placed 11 hold cells on 10 steps. The
worst steps of the shift session:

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
   * - 11
     - 0.146
     - u_seq/work[252], (722, 1098)
     - u_check/read_high[83], (727, 1087)
     - 17
     - 0.910
     - 0.933
     - +0.023
   * - 9
     - 0.147
     - scan_in[9]
     - u_seq/slot_valid[27], (774, 1582)
     -
     -
     - 0.913
     -
   * - 9
     - 0.147
     - u_seq/bw_endpoint_bytes[16], (837, 1453)
     - u_seq/bw_endpoint_bytes[17], (841, 1446)
     - 11
     - 0.897
     - 0.906
     - +0.010
   * - 21
     - 0.149
     - u_cache/response_queue_data[642], (199, 1351)
     - u_cache/response_queue_data[871], (197, 1329)
     - 25
     - 0.897
     - 0.906
     - +0.009
   * - 4
     - 0.151
     - u_decode/parameter_pointer[46], (413, 728)
     - u_decode/parameter_pointer[60], (414, 747)
     - 20
     - 0.922
     - 0.929
     - +0.007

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
   * - 0
     - 0.156
     - u_regs/access_addr[0], (432, 2115)
     - u_bw/change[46], (1007, 2088)
     - 602
     - 0.878
     - 0.921
     - +0.043
   * - 1
     - 0.210
     - u_regs/read_data[1], (325, 2017)
     - u_bw/class_change[168], (891, 1998)
     - 584
     - 0.881
     - 0.920
     - +0.039
   * - 0
     - 0.220
     - u_regs/access_addr[2], (284, 2311)
     - u_mbist/zero_capture[10], (1238, 2232)
     - 1,033
     - 0.879
     - 0.907
     - +0.029
   * - 1
     - 0.227
     - u_event/entry[295], (200, 1960)
     - u_bw/class_change[73], (838, 1949)
     - 649
     - 0.891
     - 0.921
     - +0.030
   * - 9
     - 0.232
     - u_seq/port[1], (938, 1389)
     - u_cache/rsp_data[30], (640, 1351)
     - 336
     - 0.899
     - 0.909
     - +0.010

The long steps of group 0 run from the register port's core registers in the
north-west to the allocator and memory BIST beside the ledger SRAMs, and
capture up to 43 ps later than they launch. Their wire delay covers that
skew, and they hold by at least as much as the short steps.

The register tree starts at test_clk ahead of the core clock mux, the group
delay cell and the group gates, and would arrive early against the group
trees. One sg13g2_dlygate4sd2_1 on the test input of the register clock mux
(u_test/u_reg_mux/clock_register_delay19038, 0.127 ns at the fast corner)
brings it level. Its mean arrival of shift_clk0 at the fast corner is 0.921 ns
over its 83 pins, against 0.917 ns over the 2,545 pins of group 0's tree. The
41 functional paths from register-domain flops into group-0 flops, which
share shift_clk0 in shift, hold by at least 0.243 ns, and the register flop
ahead of the lockup latch holds into it by 0.172 ns. The step behind the
latch holds by 5.112 ns, half a test clock period plus the latch's delay,
whatever the offset between the register tree and group 0's tree.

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

These figures come from the final layout of commit a5fdddf with uncommitted
changes and ``signoff run signoff/xhci_ccm.toml --only power,ir -j 4``
(test=workload, 63.44 mW), through ``make ir-func``.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 4.61
     - 5.76
     - 0.48%
     - (19, 1346) um, on the west edge midway between the north and south
       taps
   * - VSS
     - 5.94
     - 7.42
     - 0.62%
     - (658, 941) um, in the logic corridor 140 um west of the data SRAMs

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
     - 14.53
     - 18.16
     - 27.5%
   * - VDD
     - north
     - 784.1
     - 10.48
     - 13.10
     - 19.8%
   * - VDD
     - north
     - 1,314.8
     - 4.33
     - 5.42
     - 8.2%
   * - VDD
     - south
     - 253.4
     - 10.00
     - 12.49
     - 18.9%
   * - VDD
     - south
     - 784.1
     - 7.30
     - 9.13
     - 13.8%
   * - VDD
     - south
     - 1,314.8
     - 6.22
     - 7.77
     - 11.8%
   * - VSS
     - north
     - 277.4
     - 14.40
     - 18.00
     - 27.2%
   * - VSS
     - north
     - 808.1
     - 8.63
     - 10.78
     - 16.3%
   * - VSS
     - north
     - 1,338.8
     - 4.75
     - 5.94
     - 9.0%
   * - VSS
     - south
     - 277.4
     - 14.09
     - 17.61
     - 26.7%
   * - VSS
     - south
     - 808.1
     - 5.31
     - 6.64
     - 10.0%
   * - VSS
     - south
     - 1,338.8
     - 5.69
     - 7.11
     - 10.8%

Each rail carries 52.86 mA (66.08 mA at 1.25 times). The western taps carry
the most, since the logic corridor draws most of the current, and the
eastern taps over the SRAM column the least.

.. figure:: images/ir_func.png
   :width: 400

   Static drop at 1.25 times the functional workload's current, VDD on the
   left and VSS on the right, north up, 8 um a pixel, from dark blue (0 mV)
   to dark red (7.42 mV). Grey areas are the SRAMs, white squares the taps
   and the black cross the worst point of each rail.

Shift workload
~~~~~~~~~~~~~~

These figures come from the final layout of commit a5fdddf with uncommitted
changes, the testbench of the work tree, and ``signoff run
signoff/xhci_ccm.toml --only power,ir -j 4 -D power_mode=shift -D
power_workload=test=shift`` with the power counted from 106,700 to
136,600 ns of the run (its shift phase, 38.04 mW), through ``make ir-shift``.
The shift run also runs memory BIST and command traffic before it shifts, so
a power counted over the whole run (63.72 mW, of which 16.6 mW in the SRAMs)
would not be the shift workload, and the figure script refuses it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 2.64
     - 3.30
     - 0.28%
     - (528, 1459) um, in the middle of the logic corridor, midway between
       the north and south taps
   * - VSS
     - 3.58
     - 4.47
     - 0.37%
     - (658, 941) um, in the logic corridor 140 um west of the data SRAMs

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
     - 8.39
     - 10.48
     - 26.5%
   * - VDD
     - north
     - 784.1
     - 6.36
     - 7.95
     - 20.1%
   * - VDD
     - north
     - 1,314.8
     - 2.97
     - 3.71
     - 9.4%
   * - VDD
     - south
     - 253.4
     - 5.81
     - 7.26
     - 18.3%
   * - VDD
     - south
     - 784.1
     - 4.41
     - 5.51
     - 13.9%
   * - VDD
     - south
     - 1,314.8
     - 3.77
     - 4.71
     - 11.9%
   * - VSS
     - north
     - 277.4
     - 8.39
     - 10.49
     - 26.5%
   * - VSS
     - north
     - 808.1
     - 5.27
     - 6.58
     - 16.6%
   * - VSS
     - north
     - 1,338.8
     - 3.17
     - 3.97
     - 10.0%
   * - VSS
     - south
     - 277.4
     - 8.24
     - 10.29
     - 26.0%
   * - VSS
     - south
     - 808.1
     - 3.19
     - 3.99
     - 10.1%
   * - VSS
     - south
     - 1,338.8
     - 3.43
     - 4.29
     - 10.8%

Each rail carries 31.70 mA (39.62 mA at 1.25 times). The drop of the shift
workload is about 60% of the functional one, with its worst points in the
same region.

.. figure:: images/ir_shift.png
   :width: 400

   Static drop at 1.25 times the shift workload's current, drawn as for the
   functional workload, from dark blue (0 mV) to dark red (4.47 mV).

The sign-off configuration does not hold the window of the shift phase
yet, so ``make ir-shift`` and ``make scan-analysis`` refuse the whole-run
power that they get today. The window needs the testbench to mark the phase
(a FIGURE line at its start and at its end) and the configuration's power
table to take those figures as its from_ns and to_ns.
