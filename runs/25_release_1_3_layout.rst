Release 1.3 layout
==================

Release 1.3 is a metal-only ECO on the final database of release 1.2
(``make eco2``). Its target rebuilds 1.2 and stops unless the rebuilt final
DEF has the released md5 (f8d9a924), joins spare gates to the sequencer in
flow/eco2.tcl, and writes the final database, DEF and GDS of the flow variant
eco2. Every signal net that the change does not touch is set aside while the
router runs, and its shapes stand in as fixed special wiring, so the router
cannot move it. The touched nets are routed on Metal1 to Metal3.

The function is that of the RTL patch in eco/ (interface specification,
Commands): a single-endpoint command that fails its endpoint state check
reads its line a second time and writes it back as read. A code of 16 or
more marks the second read.

Forms of the change
-------------------

The first form gated the update in the response cycle by the state check
itself. It needed 9 gates and routed cleanly, but the state check is a
compare of the response that arrives late, and the gate put it in front of
the 128-bit capture select of the working line::

   fail setup/func/slow_1p08V_125C: -3.841 ns, u_cache/cmd_rsp_error to u_seq/work[106]

A first layout of that form also rerouted four long nets whose old wires lay
on Metal4 and Metal5 (_4149_, net20180, net20254, u_seq/_03328_), so nine
masks would have changed. The gates were then moved to nets that lie on
Metal1 to Metal3 only, and the update was gated by a register bit of the
code, which the second read holds. The code bit reaches the sequencer only
through a NOR4 some 900 um away, and the capture select behind the wait state
is a tree of six buf_1 levels, so the next two forms still missed:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Form
     - Spares
     - Nets routed
     - Setup, slow (ns)
   * - update gated by the state check in the response cycle
     - 9
     - 23
     - -3.841
   * - second read, code bit through island 30 only
     - 13
     - 32
     - -5.813
   * - second read, code bit repeated by a buf_4 of island 38
     - 15
     - 34
     - -0.558
   * - same, inv_4 of island 38
     - 15
     - 34
     - -0.525
   * - same, wait state of other commands from its own decode
     - 17
     - 39
     - -0.439
   * - same, with the multicycle path below
     - 17
     - 39
     - met

In the last form the response select of commands other than Set TR Dequeue
Pointer takes the wait state from a copy of the type decode (_4148_ and
_4076_, two NAND2), so that only the second read's own term waits for the
code. Its last four endpoints (work[99] and three more bits of the dequeue
pointer) missed by 0.439 ns: the pointer select goes through buffers of 1.2
(a buf_1 with 111 fF, an inv_1 with 167 fF, an AOI22 with 125 fF) that no
metal change can resize.

The code never changes in the endpoint wait state. It changes where the
sequencer takes a command and where it leaves that state on a response,
and the RTL asserts it (code_stable_in_wait). The mark of the second read
passes the spares to the working line and the state only in that state, so
it has two cycles. constraints/xhci_ccm_eco2.sdc gives the paths through the
mark's inverter (spare_38_inv_4_0/Y) a multicycle of 2 in functional and
MBIST mode, and the ECO level's configuration adds it to those modes.
Capture mode keeps one cycle. With it, sign-off's slack passed in every
mode and corner::

   PASS  slack        78 of 78 items passed, 193 s

Each form was simulated against the patched RTL on 8,192 random register
states before it was routed, and sign-off's equivalence checks judge the
last one.

The change
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Island
     - Gates used
   * - spare_38
     - inv_4 (the second read, from the code's NOR4)
   * - spare_30
     - two NOR2, two NAND2, OR2, OAI21, inv_4, inv_1
   * - spare_33
     - two OR2, two inv_1, MUX2, NAND2, NOR2, AOI21

No register was needed, so no spare flop, clock leaf or scan chain changed.
Nine loads moved to the new nets: the buffer that carries the wait state to
the pointer selects, the response selects of the working line and of its bit
2, and the D inputs of state bits 0, 1 and 4. The ECO record
(reports/eco2/eco2.txt of the flow) lists 39 routed nets: the 17 spare
outputs, 13 nets that gain a spare's input or lose a moved load, and 9 tie
nets. The router reported no violation and no antenna, and no other net
moved::

   eco2: spares joined: 17, loads moved: 9
   eco2: nets held: 50177
   eco2: nets routed: 39, other nets moved by the router: 0
   eco2: cells added, removed, moved or resized: 0
   eco2: router violations: 0, antenna violations: 0
   eco layout diff: 0 cells changed, 39 nets reconnected and rerouted, 0 other nets rerouted
   eco layout diff: layers changed: Metal1 Via1 Metal2 Via2 Metal3
   mask table: masks to re-make: Metal1 Metal2 Via1 Via2 Metal3

The DEF comparison (scripts/eco_layout_diff.py) refused the layout of a try
that lowered the design's top routing layer: 14,680 nets with unchanged
connections were rerouted there. The mask table (scripts/mask_table.py)
compares the wiring of the two GDS files layer by layer, the kit's cells and
SRAMs cell by cell.

Paths through the change
------------------------

``make eco2-paths`` times, for each net that a used spare drives, the worst
path through it with sign-off's parasitics of the ECO layout, in functional
mode with the two-cycle path of the second read's mark (the layout tool's
own timer, not sign-off's). Setup at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Net
     - Wire (um)
     - Stage (ns)
     - Slack (ns)
     - Endpoint
   * - eco2_second_read
     - 715.1
     - 0.646
     - 7.418
     - work[99] (two cycles)
   * - eco2_first_read
     - 155.8
     - 0.790
     - -0.076
     - work[99], from the wait state
   * - eco2_response_select
     - 84.2
     - 0.299
     - 0.070
     - work[106]
   * - eco2_response_first_n
     - 60.1
     - 0.302
     - 0.070
     - work[106]
   * - eco2_response_bit_2
     - 95.2
     - 0.203
     - 2.847
     - work[0]
   * - eco2_state_0
     - 105.0
     - 0.153
     - 0.963
     - state[0]
   * - eco2_state_1
     - 131.4
     - 0.409
     - 0.993
     - state[1]
   * - eco2_state_4
     - 125.6
     - 0.188
     - 0.784
     - state[4]

The ten other nets are short (2.5 to 24.6 um) and have 0.070 ns or more.
Hold at the fast corner is 0.525 ns or more on every one of them. The worst
path through eco2_first_read starts at the wait-state decode, not at the
code, so it keeps one cycle. The layout tool's timer gives it -0.076 ns,
while sign-off's slack check, the judge, passed it.

The same path, state[0] to work[99] through spare_30_nor2_1_1, read in both
timers on the ECO layout of the release run (runs/26; sign-off's report
timing/func/slow_1p08V_125C/setup.rpt, and report_checks in the layout tool
with the inputs of ``make eco2-paths``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part (ns)
     - Sign-off
     - Layout tool
     - Difference
   * - launch clock at state[0]
     - 2.320
     - 2.29
     - -0.03
   * - data path, clock pin to D
     - 7.207
     - 7.34
     - +0.13
   * - capture clock at work[99]
     - 10.053
     - 9.97
     - -0.08
   * - uncertainty, reconvergence credit, setup
     - -0.240, +0.143, -0.349
     - -0.24, +0.17, -0.35
     - +0.03
   * - slack
     - +0.080
     - -0.08
     - -0.16

The data path is longer in the layout tool by 1 to 3% in each stage, and its
capture clock is earlier. Both read the same layout and sign-off's
parasitics, with the same clock uncertainty and the same derates (0.95
early, 1.05 late) in their constraints. The cause of the difference in the
stage delays was not found.

Pictures
--------

runs/images/layout_1_3.png is the whole ECO layout at 1 um a pixel, supply
grid hidden. runs/images/eco2_region.png is the change (x 380 to 700 um, y
1230 to 1780 um, 0.25 um a pixel): the 39 rerouted nets and the used spares
highlighted, other wiring hidden, with island 38 at the top left, island 33
in the middle and island 30 at the bottom (``make eco2-picture``).

Timing against release 1.2
--------------------------

Sign-off's slack of the ECO layout (its record run) against the release 1.2
run, ten worst endpoints of each mode (``scripts/worst_paths.py``). Hold and
shift are those of 1.2 to the picosecond. Setup lost 0.147 ns in functional
and MBIST mode, on bits of the working line behind the wait-state path,
which now passes the first-read NOR2 of island 30 and a 156 um wire; capture
mode lost 0.389 ns on paths from the code register, which keep one cycle
there:

::

   func setup: worst +0.080 ns against +0.227 ns
    *+0.080   -0.873  setup  u_seq/state[0]$_DFFE_PN0P_/Q -> u_seq/work[99]$_DFFE_PP_/D
     +0.227   +0.000  setup  u_cache/u_data_0/u_macro/A_DOUT[42] -> u_mbist/one_capture[0]$_DFF_P_/D
    *+0.276   -1.364  setup  u_seq/state[0]$_DFFE_PN0P_/Q -> u_seq/work[106]$_DFFE_PP_/D
   func hold: worst +0.079 ns against +0.079 ns
   mbist setup: worst +0.080 ns against +0.227 ns
   mbist hold: worst +0.079 ns against +0.079 ns
   shift setup: worst +2.167 ns against +2.167 ns
   shift hold: worst +0.097 ns against +0.097 ns
   capture setup: worst +1.501 ns against +1.890 ns
    *+1.501   -1.391  setup  u_seq/code[4]$_DFFE_PN0P_/Q -> u_seq/work[99]$_DFFE_PP_/D
   capture hold: worst +0.081 ns against +0.081 ns

The second column is the change of that endpoint's slack against 1.2, and *
marks a loss over 0.1 ns.

Sign-off
--------

``signoff run signoff/xhci_ccm_eco2.toml -j 10 --record`` on the ECO layout
(DEF md5 9742e5cd) ended SIGNOFF PASS, DRC with the kit's extra rules
included. A clean rebuild from a fresh checkout gave the same 1.2 DEF
(f8d9a924) and the same ECO DEF::

   PASS  frozen       13 of 13 items passed, 708 s
   PASS  rtl          6 of 6 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  lvs          13 of 13 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 4112 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 76 s
   figures: ... power_mw=64.395 period_ns=8 setup_slack_ns=0.079666 hold_slack_ns=0.078612 ...
   SIGNOFF PASS xhci_ccm_eco2: 32 passed; not applicable: levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - functional power (mW)
     - 64.67
     - 64.40
   * - functional drop, VDD and VSS
     - 0.79%, 0.99%
     - 0.79%, 0.99%
   * - shift power (mW)
     - 38.46
     - 38.46
   * - shift drop, VDD and VSS
     - 0.47%, 0.57%
     - 0.47%, 0.57%
   * - setup and hold slack (ns)
     - +0.227, +0.079
     - +0.080, +0.079

The shift figures come from ``make shift-ir`` on the ECO level. Its own checks
(``make eco2-own-checks``) passed: clock report, hold area, chain balance,
layout figures, scan shift of every chain and the reset check on the ECO
netlist, the spare check with the used spares, the DEF comparison and the
mask table. The functional power is 0.27 mW below that of 1.2 on the same
workload; the power groups were not compared.
