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
is on the wrong tree, where a chain step misses hold, where the shift power
does not come from a passing power check in shift mode, or where the drop at
1.25 times the current is over 2%. The make targets run their checks with 4
jobs. The figures below were taken instead from two runs on the final layout
of commit 3aad4e6, each with 8 jobs:

* the whole sign-off run of ``make signoff`` (runs/17), for the shift hold
  and the functional workload's power and drop;
* ``make shift-ir`` on the same layout, which runs ``signoff run
  signoff/xhci_ccm.toml --only power,ir -D power_mode=shift -D
  power_workload=+test=shift_power``, for the shift workload's power and
  drop.

Each section below names the run that its figures come from.

Scan structure
--------------

The figures of this section and the next come from the final layout of
commit 3aad4e6, with the clock arrivals of make signoff (runs/17), through
scripts/scan_analysis.py.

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
     - 434
     - 8.38
     - 13.18
     - 21.56
   * - group 1
     - 2,391 flops
     - 400
     - 8.32
     - 12.26
     - 20.58
   * - group 2
     - 2,511 flops
     - 430
     - 6.90
     - 9.53
     - 16.43
   * - register
     - 82 flops and the lockup latch
     - 18
     - 0.20
     - 0.42
     - 0.63
   * - test clock
     - 3 ring flops, 4 clock gates, 24 SRAM clock pins
     - 39
     - 1.47
     - 0.45
     - 1.93

The shift ring (u_test/shift_ring[2:0]) keeps its plain sg13g2_dfrbpq_1
flops on the test clock tree, outside the chains. They are placed together
near the north edge, at x 499 to 518 um and y 2,368 to 2,372 um, and drive
scan_phase[2:0] through two or three buffers each. While scan_en is high the
ring rotates 001, 010, 100 from the first test clock edge, so gate g passes
edge g of every three and scan_phase shows the tester which group the next
edge shifts.

Chain 0 starts at scan_in[0] with the 82 register-domain flops. Behind the
last of them (u_regs/held_wdata[28]) stands the lockup latch scan_lockup_0
(sg13g2_dllrq_1), whose GATE_N is on the register tree. It is transparent
while the register clock is low, so the register bit reaches the first core
flop (u_regs/access_addr[4]) half a test clock period after the edge that
launched it. The stitch places the latch 7 um from that core flop, which
leaves the long wire (271 um) ahead of the latch, where it only adds to the
latch's input hold.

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
     - 22.18
     - 80.25
     - 53.0
     - 5.30
     - 1.308 to 1.424
   * - group 1
     - 20.58
     - 109.60
     - 59.9
     - 5.99
     - 1.355 to 1.421
   * - group 2
     - 16.43
     - 58.46
     - 39.6
     - 3.96
     - 1.364 to 1.388
   * - all groups on one edge
     - 59.19
     - 248.31
     - 147.8
     - 14.78
     -

Group 1 switches the most capacitance, although it holds the fewest flops,
because the cache's 256 lane registers stand beside the data SRAMs and drive
their quarters to the response registers in the west port band, 29.6 pF of
output wire and pins between them. Staggered, the worst test clock cycle
carries 59.9 pC of capacitive charge. On one edge all groups would carry
147.8 pC, 2.47 times as much.

Capacitance alone leaves out the cells' internal energy (the flops' clock
and output stages and the clock buffers) and the logic behind the flop
outputs. Sign-off's power on the testbench's continuous-shift run gives the
whole. Each group's share is the power of its flops and tree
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
     - 9.19
     - 229.7
   * - group 1
     - 8.80
     - 220.0
   * - group 2
     - 8.63
     - 215.9
   * - test clock tree and its sinks
     - 4.22
     - 35.1
   * - logic behind the flops, scan enable tree, repair buffers
     - 7.41
     - 61.7
   * - total
     - 38.25
     -

These figures come from make shift-ir on the same layout, whose workload is
the testbench's continuous-shift run (+test=shift_power). After about 100 ns
of reset and setup it shifts with random fill to the end of the run at
40.1 us, so the power is counted over the whole run (``--continuous``).

Staggered, the worst test clock cycle draws 327 pC, a mean of 32.7 mA over
the 10 ns period. With all groups on one edge, and the logic behind them
switching together, a cycle would draw 886 pC, 88.6 mA, which is 2.71 times
as much. Capacitance makes 18 to 27% of each group's charge. The flops of a
group are clocked within 120 ps of each other (the spread of their arrivals
at the typical corner, 24 ps in group 2 and 116 ps in group 0), so most of
that charge flows within this window and the flops' own transition. The
current within the edge is therefore many times the cycle mean, and the
stagger divides it in the same ratio.

Shift hold
----------

The figures of this section come from the final layout of commit 3aad4e6,
with hold from the shift mode at the fast corner (1.32 V, -40 C) of make
signoff (runs/17), through scripts/scan_analysis.py.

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

All 7,529 steps are timed, and the worst holds by 0.129 ns. Of them, 163 span
more than 100 um, 57 more than 300 um and 19 more than 600 um, and the worst
of those over 300 um holds by 0.212 ns. Hold repair placed 10 hold cells on 10
steps. A step from a scan_in pin is timed against the input delay of the
constraints and has only a capture arrival. The worst steps of the shift
session:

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
   * - 3
     - 0.129
     - scan_in[3]
     - u_bw/ledger[1], (1092, 1797)
     -
     -
     - 0.894
     -
   * - 2
     - 0.130
     - scan_in[2]
     - u_event/entry[155], (26, 2002)
     -
     -
     - 0.866
     -
   * - 3
     - 0.133
     - u_mbist/failed, (710, 1669)
     - u_mbist/fail_macro[0], (703, 1676)
     - 15
     - 0.886
     - 0.909
     - +0.023
   * - 20
     - 0.133
     - scan_in[20]
     - u_cache/tag_word[4], (755, 1540)
     -
     -
     - 0.924
     -
   * - 5
     - 0.135
     - u_dma/rsp_data[116], (380, 565)
     - u_fetch/commit_pointer[2], (407, 565)
     - 27
     - 0.887
     - 0.892
     - +0.004
   * - 9
     - 0.138
     - u_seq/work[31], (750, 1344)
     - u_check/read_context[5], (752, 1325)
     - 21
     - 0.916
     - 0.926
     - +0.010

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
   * - 12
     - 0.212
     - u_seq/work[190], (769, 985)
     - u_cache/lane[212], (983, 886)
     - 312
     - 0.918
     - 0.942
     - +0.024
   * - 1
     - 0.223
     - u_event/entry[254], (342, 2088)
     - u_bw/change[64], (987, 2088)
     - 644
     - 0.868
     - 0.898
     - +0.030
   * - 3
     - 0.224
     - u_dma/write_request_skid_addr[23], (66, 1397)
     - u_dma/pending_len[15], (338, 1363)
     - 306
     - 0.894
     - 0.905
     - +0.011
   * - 0
     - 0.226
     - u_regs/read_data[10], (312, 2183)
     - u_bw/ledger[51], (1059, 2172)
     - 758
     - 0.867
     - 0.890
     - +0.022
   * - 0
     - 0.235
     - u_regs/core_ready, (341, 2243)
     - u_bw/ledger[77], (1318, 2217)
     - 1,004
     - 0.868
     - 0.899
     - +0.030

Most long steps are in group 0. They run from the register port's core
registers and the event port in the north-west to the allocator beside the
ledger SRAMs, and across the fetcher, the DMA arbiter and memory BIST. Over
all 57 steps the capture clock arrives at most 30 ps later than the launch
clock. Their wire delay covers that skew, and they hold by at least 0.212 ns,
more than the short steps.

The register tree starts at test_clk ahead of the core clock mux, the group
delay cell and the group gates, and would arrive early against the group
trees. One sg13g2_dlygate4sd1_1 on the test input of the register clock mux
(u_test/u_reg_mux/clock_register_delay19628, 0.086 ns at the fast corner)
delays it. Its mean arrival of shift_clk0 at the fast corner is 0.943 ns over
its 83 pins, 52 ps after the 0.891 ns over the 2,545 pins of group 0's tree.
A later launch only adds to the hold of the paths out of the register tree.
The 41 functional paths from register-domain flops into group-0 flops, which
share shift_clk0 in shift, hold by at least 0.272 ns, and the register flop
ahead of the lockup latch holds into it by 0.189 ns. The step behind the
latch holds by 5.129 ns, half a test clock period plus the latch's delay,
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

These figures come from the final layout of commit 3aad4e6 and the power and
ir checks of make signoff (runs/17) (test=workload, 63.06 mW), through
scripts/ir_figures.py.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 8.59
     - 10.74
     - 0.89%
     - (97, 1210) um, near the west edge midway between the north and south
       taps
   * - VSS
     - 10.80
     - 13.50
     - 1.13%
     - (670, 714) um, in the logic corridor 127 um west of the data SRAMs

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
     - 11.90
     - 14.88
     - 22.6%
   * - VDD
     - north
     - 784.1
     - 8.28
     - 10.35
     - 15.8%
   * - VDD
     - north
     - 1,314.8
     - 5.67
     - 7.09
     - 10.8%
   * - VDD
     - south
     - 253.4
     - 11.04
     - 13.80
     - 21.0%
   * - VDD
     - south
     - 784.1
     - 8.17
     - 10.22
     - 15.6%
   * - VDD
     - south
     - 1,314.8
     - 7.48
     - 9.35
     - 14.2%
   * - VSS
     - north
     - 277.4
     - 13.43
     - 16.79
     - 25.6%
   * - VSS
     - north
     - 808.1
     - 9.68
     - 12.10
     - 18.4%
   * - VSS
     - north
     - 1,338.8
     - 4.92
     - 6.16
     - 9.4%
   * - VSS
     - south
     - 277.4
     - 14.52
     - 18.15
     - 27.6%
   * - VSS
     - south
     - 808.1
     - 4.71
     - 5.88
     - 9.0%
   * - VSS
     - south
     - 1,338.8
     - 5.29
     - 6.62
     - 10.1%

Each rail carries 52.55 mA (65.69 mA at 1.25 times). The two western taps
carry the most (44% of VDD and 53% of VSS), since the logic corridor draws
most of the current, and the two eastern taps over the SRAM column the least
(25% and 20%).

.. figure:: images/ir_func.png
   :width: 400

   Static drop at 1.25 times the functional workload's current, VDD on the
   left and VSS on the right, north up, 8 um a pixel, from dark blue (0 mV)
   to dark red (13.5 mV). Grey areas are the SRAMs, white squares the taps
   and the black cross the worst point of each rail.

Shift workload
~~~~~~~~~~~~~~

These figures come from make shift-ir on the same layout (+test=shift_power,
38.25 mW), through scripts/ir_figures.py. The workload is the testbench's
continuous-shift run, which shifts with random fill from about 100 ns after
its start to its end at 40.1 us. Its power is therefore counted over the
whole run, and no window of a longer run is needed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 5.33
     - 6.66
     - 0.56%
     - (12, 1058) um, on the west edge midway between the north and south
       taps
   * - VSS
     - 6.39
     - 7.99
     - 0.67%
     - (667, 994) um, in the logic corridor 130 um west of the data SRAMs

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
     - 6.95
     - 8.69
     - 21.8%
   * - VDD
     - north
     - 784.1
     - 5.01
     - 6.26
     - 15.7%
   * - VDD
     - north
     - 1,314.8
     - 3.80
     - 4.75
     - 11.9%
   * - VDD
     - south
     - 253.4
     - 6.58
     - 8.22
     - 20.6%
   * - VDD
     - south
     - 784.1
     - 4.98
     - 6.23
     - 15.6%
   * - VDD
     - south
     - 1,314.8
     - 4.55
     - 5.69
     - 14.3%
   * - VSS
     - north
     - 277.4
     - 7.88
     - 9.85
     - 24.7%
   * - VSS
     - north
     - 808.1
     - 5.89
     - 7.36
     - 18.5%
   * - VSS
     - north
     - 1,338.8
     - 3.31
     - 4.14
     - 10.4%
   * - VSS
     - south
     - 277.4
     - 8.71
     - 10.89
     - 27.3%
   * - VSS
     - south
     - 808.1
     - 2.86
     - 3.58
     - 9.0%
   * - VSS
     - south
     - 1,338.8
     - 3.22
     - 4.03
     - 10.1%

Each rail carries 31.87 mA (39.84 mA at 1.25 times). The drop of the shift
workload is about 60% of the functional one (62% on VDD, 59% on VSS), with
its worst points in the same region.

.. figure:: images/ir_shift.png
   :width: 400

   Static drop at 1.25 times the shift workload's current, drawn as for the
   functional workload, from dark blue (0 mV) to dark red (7.99 mV).
