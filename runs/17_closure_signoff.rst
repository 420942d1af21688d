Sign-off of the 52% layout
==========================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran on a clean clone of
commit 3aad4e6 with an empty build folder: synthesis, the layout to GDS with
the ECO stage, the hand-off views, the whole sign-off run with 8 jobs, the
shift workload's power and IR, and the project's own checks, in 72 minutes.
The sign-off run judged every check in all four modes at the slow and fast
corners, DRC with the kit's extra rules, and wrote runs/signoff.csv.

::

   PASS  rebuilt      6 of 6 items passed, 24 s
   PASS  bench        17 of 17 items passed, 228 s
   PASS  electrical   37 of 37 items passed, 750 s
   PASS  slack        78 of 78 items passed, 883 s
   PASS  corners      18 of 18 items passed, 938 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1213 s
   PASS  ir           2 of 2 items passed, 1449 s
   PASS  mutants      2 of 2 items passed, 1535 s
   PASS  lvs          13 of 13 items passed, 1761 s
   PASS  drc          3 of 3 items passed, 3810 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS xhci_ccm: 29 passed; not applicable: lock, frozen, levels, faults, record

The project's own checks all passed:

::

   route overflow: PASS
   clock report: PASS
   hold area: PASS (0.55% against under 8%)
   chain balance: PASS
   layout figures: PASS
   scan shift: PASS
   reset x: PASS
   own checks: PASS

The make target itself ended ``make signoff: FAIL: build shift-ir``, for two
faults of the project's scripts, not of the layout. The hand-off step's model
check compared the timing models with flat timing at ideal input slews, which
the models do not assume (fixed in commit 4ec8b57, which leaves the views
unchanged). The shift workload was named without its plus sign, which
sign-off takes only for a bench's own runs (fixed in commit 05d2cc3).
``make shift-ir`` then ran on the same layout, whose DEF has the same hash:

::

   PASS  power        5 of 5 items passed, 224 s
   PASS  ir           2 of 2 items passed, 511 s
   figures: power_mw=38.246

Worst paths
-----------

Setup at the slow corner in func, +0.366 ns: from data SRAM 1
(u_cache/u_data_1/u_macro, A_DOUT[63]) to the BIST compare register
u_mbist/one_capture[1]. The SRAM clock arrives at 1.35 ns, its read takes
6.79 ns, and 1.07 ns of wire and logic across the column reach the register.
The SRAM's read time limits it.

Setup at the slow corner in capture, +1.280 ns: from scan_en to the scan mux
of u_regs/dcbaap[43], through the scan enable's buffer tree. The input delay
of scan_en and the tree to 7,529 scan muxes limit it.

Hold at the fast corner in shift, +0.080 ns: from reg_wdata[2] to
u_regs/held_wdata[2] on shift_clk0. The port's minimum input delay arrives
1.020 ns after the edge, against the register tree's 0.990 ns and a hold time
of 0.100 ns. The register tree's padding limits it. The worst hold of the
run, +0.069 ns, is in func at the fast corner, from scan_in[20] to
u_cache/tag_word[4].

What needed work
----------------

Four classes needed work in this closure. Timing, electrical, DRC and LVS
needed none.

Routing. Global route left 1,069 tracks over the adjusted capacity on the new
outline. The causes and fixes are in runs/16; the final global route leaves
none, and the detailed router none either.

Function. The bench judged the functional ports during shift, where the
chains load every flop with random data, so gate simulation of the shift run
failed on the final netlist (``BENCH FAIL at 2368.0 ns, cycle 296: unexpected
event``). The ports are now judged in test mode by the rule of the interface
specification. The model's 90-round random case found that Reset Device left
periodic endpoints above the context entries reserved, and the sequencer now
releases every endpoint. Mutants rose from 25 to 26 of 30 with the memory
fault runs, which catch the lowest-failing-macro mutant.

Grid and IR. The shift IR figure was first measured on this layout. The
functional drop rose from 0.47% and 0.49% (runs/14) to 0.72% and 0.90%,
because the rail-to-spine via stacks now keep to four columns of cuts to free
the tracks under the spines. Both stay under the 1.6% limit.

Outline. The die shrank from 3.915 to 3.804 mm2 to land at 52%.

================================  ========================  ========================
Figure                            runs/14 (c1417a4)         this run (3aad4e6)
================================  ========================  ========================
die                               1,615.68 x 2,422.98 um    1,592.16 x 2,388.96 um
utilization                       50.5%                     51.94%
cells, synthesis                  39,321                    39,212
cell area, routed                 848,660 um2               847,245 um2
global route, tracks over         704                       0
setup slack, worst                +0.417 ns                 +0.366 ns
hold slack, worst                 +0.086 ns                 +0.069 ns
power, functional workload        65.9 mW                   63.06 mW
IR drop, functional               0.47% VDD, 0.49% VSS      0.72% VDD, 0.90% VSS
power, shift workload             not measured              38.25 mW
IR drop, shift                    not measured              0.44% VDD, 0.53% VSS
mutants                           25 of 30, 18 of 20        26 of 30, 18 of 20
gatesim final/test=shift          fail                      pass
DRC markers, LVS                  0, pass                   0, pass
================================  ========================  ========================

Metal density was not checked, as in every run: the kit's density rules are
left to the chip's fill (doc/integration.rst).
