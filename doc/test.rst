Scan and IR reference
=====================

xhci_ccm shifts its 7,459 scan flops in 24 chains of three groups, and only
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
figures below were taken by ``make analysis`` on the final layout of release
1.5 (commit 4b98aa0, DEF md5 1335e451); the IR figures were taken at commit
ce17d76, which changes no source of the layout. Its three sign-off runs ran
with 4 jobs each:

* ``signoff run signoff/xhci_ccm.toml --only slack``, for the clock arrivals
  and the shift hold;
* ``signoff run signoff/xhci_ccm.toml --only power,ir``, for the functional
  workload's power and drop;
* the same with ``-D power_mode=shift -D power_workload=+test=shift_power``,
  for the shift workload's power and drop.

Each section below names the run that its figures come from.

Below each group gate, bank clock gates (specification, Bank clock gates)
feed most of the group's flops. Their test input, scan_en qualified by
test_mode, opens every one of them in shift, so each flop shifts on its
group's edge alone, and the analysis follows each group tree through them.

Scan structure
--------------

The figures of this section and the next come from the final layout of
commit 4b98aa0, with the clock arrivals of the slack check of make analysis,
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
     - 2,569, of which 82 on the register tree
     - 321 to 322
     - u_fetch 853, u_bw 491, u_dma 369, u_event 307, u_regs 297,
       u_decode 142, u_mbist 106, u_test 4
   * - 1
     - 8 to 15
     - 2,392
     - 299
     - u_cache 1,024 (lane, response, update and write data), u_seq 828,
       u_check 540
   * - 2
     - 16 to 23
     - 2,498
     - 312 to 313
     - u_cache 2,498

Chains in each group differ by one flop at most (0.3%, against the 5%
allowed), and the groups lie 3.3% above, 3.8% below and 0.5% above a third of
the flops.

Each group is clocked from its own gate, u_test/u_group_gate_0 to 2, whose
tree reaches only the flops of that group, through 41, 19 and 42 bank gates. The register-domain flops of
chain 0 and the lockup latch hang on the register gate u_test/u_reg_gate,
which follows group 0's enable. The test clock tree runs from test_clk
through both clock muxes to the four gates, to the shift ring and, ungated,
to the memory clock pins of all 12 SRAMs, so it switches on every test clock
edge. Capacitance is the extracted wire capacitance of the final parasitics
and the typical Liberty capacitance of every pin on the tree's nets. The
repeaters are the buffers, inverters and delay cells of a tree; a group's
tree counts its bank gates apart.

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
     - 2,487 flops
     - 825 and 41 bank gates
     - 12.26
     - 17.29
     - 29.55
   * - group 1
     - 2,392 flops
     - 672 and 19 bank gates
     - 11.38
     - 15.46
     - 26.84
   * - group 2
     - 2,498 flops
     - 819 and 42 bank gates
     - 12.45
     - 17.35
     - 29.80
   * - register
     - 82 flops and the lockup latch
     - 24
     - 0.22
     - 0.57
     - 0.78
   * - test clock
     - 3 ring flops, 4 clock gates, 24 SRAM clock pins
     - 55
     - 1.55
     - 0.88
     - 2.42

The shift ring (u_test/shift_ring[2:0]) keeps its plain sg13g2_dfrbpq_1
flops on the test clock tree, outside the chains. They are placed together
near the north edge, at x 462 to 480 um and y 2,361 to 2,368 um, and drive
scan_phase[2:0] through one or two buffers each. While scan_en is high the
ring rotates 001, 010, 100 from the first test clock edge, so gate g passes
edge g of every three and scan_phase shows the tester which group the next
edge shifts.

Chain 0 starts at scan_in[0] with the 82 register-domain flops. Behind the
last of them (u_regs/u_ready_sync/u_stage_1) stands the lockup latch
scan_lockup_0 (sg13g2_dllrq_1), whose GATE_N is on the register tree. It is
transparent while the register clock is low, so the register bit reaches the
first core flop (u_regs/read_data[16]) half a test clock period after the
edge that launched it. The stitch places the latch 18 um from that core flop,
which leaves the longer wire (118 um) ahead of the latch, where it only adds
to the latch's input hold.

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
     - 30.34
     - 76.99
     - 62.4
     - 6.24
     - 1.486 to 1.640
   * - group 1
     - 26.84
     - 102.05
     - 65.7
     - 6.57
     - 1.551 to 1.625
   * - group 2
     - 29.80
     - 41.79
     - 51.2
     - 5.12
     - 1.543 to 1.607
   * - all groups on one edge
     - 86.98
     - 220.83
     - 173.5
     - 17.35
     -

Group 1 switches the most capacitance, although it holds the fewest flops,
because the cache's 256 lane registers (u_cache/lane) stand beside the data
SRAMs and drive their quarters to the response registers in the west port
band. Their outputs carry 25.40 pF of wire and pins, 25% of the group's flop
output capacitance. Staggered, the worst test clock cycle carries 65.7 pC of
capacitive charge. On one edge all groups would carry 173.5 pC, 2.64 times as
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
     - 9.48
     - 236.9
   * - group 1
     - 9.12
     - 228.0
   * - group 2
     - 8.95
     - 223.7
   * - test clock tree and its sinks
     - 4.15
     - 34.6
   * - logic behind the flops, scan enable tree, repair buffers
     - 6.43
     - 53.6
   * - spare and decap cells (leakage)
     - 0.035
     - 0.29
   * - total
     - 38.16
     -

These figures come from the shift workload's power run of make analysis on
the same layout, whose workload is the testbench's continuous-shift run
(+test=shift_power). After about 100 ns of reset and setup it shifts with
random fill to the end of the run at 40.1 us, so the power is counted over
the whole run (``--continuous``).

Staggered, the worst test clock cycle draws 325 pC, a mean of 32.5 mA over
the 10 ns period. With all groups on one edge, and the logic behind them
switching together, a cycle would draw 884 pC, 88.4 mA, which is 2.72 times
as much. Capacitance makes 23 to 29% of each group's charge. The flops of a
group are clocked within 155 ps of each other (the spread of their arrivals
at the typical corner, 64 ps in group 2 and 154 ps in group 0), so most of
that charge flows within this window and the flops' own transition. The
current within the edge is therefore many times the cycle mean, and the
stagger divides it in the same ratio.

Shift hold
----------

The figures of this section come from the final layout of commit 4b98aa0,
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

All 7,459 steps are timed, and the worst holds by 0.058 ns. Of them, 125 span
more than 100 um, 51 more than 300 um and 11 more than 600 um, and the worst
of those over 300 um holds by 0.188 ns. Hold repair placed 25 hold cells on
24 steps. A step from a scan_in pin is timed against the input delay of the
constraints and has only a capture arrival (chain 0 below, whose step carries
one hold cell). The worst steps of the shift session:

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
     - 0.058
     - scan_in[0], port
     - u_regs/reg_rdata[30], (269, 2364)
     -
     -
     - 1.091
     -
   * - 18
     - 0.091
     - u_cache/response_queue_granted[4], (219, 1624)
     - u_cache/response_queue_entry[12], (223, 1627)
     - 8
     - 1.010
     - 1.048
     - +0.037
   * - 20
     - 0.097
     - u_cache/response_queue_data[1253], (129, 1238)
     - u_cache/response_queue_data[1016], (137, 1211)
     - 35
     - 1.011
     - 1.049
     - +0.038
   * - 20
     - 0.097
     - u_cache/response_queue_data[1095], (217, 1287)
     - u_cache/response_queue_data[786], (215, 1298)
     - 14
     - 1.010
     - 1.046
     - +0.035
   * - 17
     - 0.097
     - u_cache/response_queue_entry[17], (199, 1658)
     - u_cache/response_queue_entry[13], (198, 1665)
     - 9
     - 1.010
     - 1.046
     - +0.036
   * - 19
     - 0.098
     - u_cache/response_queue_data[1210], (225, 1510)
     - u_cache/response_queue_data[954], (225, 1503)
     - 8
     - 1.022
     - 1.054
     - +0.032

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
     - 0.188
     - u_dma/write_request_out_addr[58], (51, 641)
     - u_dma/request_skid_addr[28], (331, 671)
     - 311
     - 1.006
     - 1.025
     - +0.019
   * - 10
     - 0.189
     - u_check/read_low[30], (764, 1385)
     - u_cache/lane[156], (1071, 1404)
     - 325
     - 1.032
     - 1.037
     - +0.005
   * - 10
     - 0.204
     - u_seq/work[63], (590, 1419)
     - u_cache/rsp_data[169], (275, 1435)
     - 330
     - 1.047
     - 1.051
     - +0.004
   * - 10
     - 0.215
     - u_cache/rsp_data[1], (240, 1366)
     - u_seq/work[52], (550, 1363)
     - 313
     - 1.050
     - 1.044
     - -0.006
   * - 10
     - 0.215
     - u_seq/work[42], (558, 1325)
     - u_cache/rsp_data[38], (229, 1348)
     - 352
     - 1.044
     - 1.050
     - +0.006

Of the 51 long steps, 23 are in group 0, 25 in group 1 and 3 in group 2. The
worst of them run within the DMA port, from the checker to the cache's lane
registers, and between the sequencer's work registers and the cache's
response registers. Over all 51 steps the capture clock arrives between 42
ps earlier and 24 ps later than the launch clock. Their wire delay covers
that skew, and they hold by at least 0.188 ns, more than the short steps.

The register tree starts at test_clk ahead of the core clock mux, the group
delay cell and the group gates, and would arrive early against the group
trees. One sg13g2_dlygate4sd1_1 on the test input of the register clock mux
(u_test/u_reg_mux/clock_register_delay17436, 0.084 ns at the fast corner)
delays it. Its mean arrival of shift_clk0 at the fast corner is 1.090 ns over
its 83 pins, 71 ps after the 1.019 ns over the 2,487 pins of group 0's tree.
A later launch only adds to the hold of the paths out of the register tree.
The 41 paths from the register tree into the group trees hold by at least
0.291 ns, and the register flop ahead of the lockup latch holds into it by
0.163 ns. The step behind the latch holds by 5.132 ns, half a test clock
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

These figures come from the final layout of commit 4b98aa0 and the
functional workload's power and ir checks of make analysis (test=workload,
24.04 mW), through scripts/ir_figures.py.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 48

   * - Rail
     - Drop (mV)
     - At 1.25 times (mV)
     - At 1.25 times
     - Worst point
   * - VDD
     - 3.39
     - 4.24
     - 0.35%
     - (517, 1656) um, a filler cell in the logic area midway between
       the north and south taps
   * - VSS
     - 3.90
     - 4.88
     - 0.41%
     - (693, 1062) um, a filler cell in the logic corridor west of the
       data SRAMs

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
     - 4.15
     - 5.19
     - 20.7%
   * - VDD
     - north
     - 784.1
     - 2.99
     - 3.74
     - 14.9%
   * - VDD
     - north
     - 1,314.8
     - 2.39
     - 2.98
     - 11.9%
   * - VDD
     - south
     - 253.4
     - 3.91
     - 4.89
     - 19.5%
   * - VDD
     - south
     - 784.1
     - 2.57
     - 3.21
     - 12.9%
   * - VDD
     - south
     - 1,314.8
     - 4.00
     - 5.00
     - 20.0%
   * - VSS
     - north
     - 277.4
     - 4.70
     - 5.87
     - 23.5%
   * - VSS
     - north
     - 808.1
     - 3.65
     - 4.57
     - 18.3%
   * - VSS
     - north
     - 1,338.8
     - 1.94
     - 2.43
     - 9.7%
   * - VSS
     - south
     - 277.4
     - 5.13
     - 6.41
     - 25.6%
   * - VSS
     - south
     - 808.1
     - 2.12
     - 2.65
     - 10.6%
   * - VSS
     - south
     - 1,338.8
     - 2.47
     - 3.08
     - 12.3%

Each rail carries 20.00 mA (25.01 mA at 1.25 times). The two western taps
carry 40% of VDD and 49% of VSS, since the logic corridor draws most of the
current, and the two eastern taps over the SRAM column 32% and 22%.

.. figure:: images/ir_func.png
   :width: 400

   Static drop at 1.25 times the functional workload's current, VDD on the
   left and VSS on the right, north up, 8 um a pixel, from dark blue (0 mV)
   to dark red (4.88 mV, the worst cell pin). Grey areas are the SRAMs,
   white squares the taps and the black cross the worst point of each rail.

Shift workload
~~~~~~~~~~~~~~

These figures come from the shift workload's power and ir checks of make
analysis on the same layout (+test=shift_power, 38.16 mW), through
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
     - 5.72
     - 7.15
     - 0.60%
     - (10, 1066) um, a filler cell on the west edge midway between the
       north and south taps
   * - VSS
     - 7.11
     - 8.89
     - 0.74%
     - (715, 691) um, u_cache/lane[100], in the logic corridor west of
       the data SRAMs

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
     - 7.36
     - 9.20
     - 23.2%
   * - VDD
     - north
     - 784.1
     - 5.05
     - 6.31
     - 15.9%
   * - VDD
     - north
     - 1,314.8
     - 3.28
     - 4.09
     - 10.3%
   * - VDD
     - south
     - 253.4
     - 7.33
     - 9.16
     - 23.1%
   * - VDD
     - south
     - 784.1
     - 5.03
     - 6.29
     - 15.8%
   * - VDD
     - south
     - 1,314.8
     - 3.72
     - 4.65
     - 11.7%
   * - VSS
     - north
     - 277.4
     - 8.47
     - 10.59
     - 26.7%
   * - VSS
     - north
     - 808.1
     - 5.85
     - 7.31
     - 18.4%
   * - VSS
     - north
     - 1,338.8
     - 2.84
     - 3.56
     - 9.0%
   * - VSS
     - south
     - 277.4
     - 9.93
     - 12.41
     - 31.3%
   * - VSS
     - south
     - 808.1
     - 2.17
     - 2.71
     - 6.8%
   * - VSS
     - south
     - 1,338.8
     - 2.51
     - 3.14
     - 7.9%

Each rail carries 31.77 mA (39.71 mA at 1.25 times). The drop of the shift
workload is 1.69 times the functional one on VDD and 1.82 times on VSS: in
shift every bank gate is open and each group's flops switch on its edge,
while the functional workload draws 24.04 mW behind the bank gates.

.. figure:: images/ir_shift.png
   :width: 400

   Static drop at 1.25 times the shift workload's current, drawn as for the
   functional workload, from dark blue (0 mV) to dark red (8.89 mV).
