Release 1.5 layout, signed off
==============================

The layout of runs/30 left 2 gcell edges over the adjusted capacity at global
route, and its sign-off run failed the rebuilt check on the hand-off views of
release 1.4. This run mends the overflow in the floorplan, adds one ECO
trigger, and signs the result off. The RTL is that of runs/30. Every stage ran
at 8 threads on a build folder emptied first.

Global route overflow
---------------------

The flow of runs/30 was built again to global route (``make global-route``)
and gave the same overflow: 2 gcell edges over by one track each, on Metal5,
at (792, 1166) to (806, 1174) um, in the top gcell row of the channel between
the data SRAMs 2 and 3 at its west corner. The route guides across the
channel (Metal3 and Metal5 guides crossing x = 807 um) show that the channel
is full over its whole height, not at one spot:

=============================  ===========  ======  ===========  =========
Channel (SRAMs)                Height (um)  Cells   Routes       Routes/um
=============================  ===========  ======  ===========  =========
staging 0 and 1                77.78        499     177          2.28
data 0 and 1                   84.60        595     216          2.55
data 2 and 3                   77.04        587     211          2.74
ledgers 0 and 1                77.78        259     66           0.85
ledgers 2 and 3                81.56        257     66           0.81
=============================  ===========  ======  ===========  =========

The two data channels carry the same routes (each serves two 512x64 SRAMs
whose 64-bit pins face it), but the pin edge rule of the floorplan, which
moves each SRAM by whole rows until its pin edge lies 0.5 to 1.5 um past a
gcell line, left the channel of data SRAMs 2 and 3 at 77.04 um against the
plan's 84.18 um, 7.6 um lower than that of data SRAMs 0 and 1. Of its 211
routes, 135 are nets between cells of the channel's middle band (the SRAM
wrappers, repair buffers and spares), the rest SRAM pin nets.

The floorplan script takes a list of north SRAMs (FLOORPLAN_WIDEN) that take
the nearest pin-edge row up that gives their channel at least the plan's
height, and fails if such an SRAM comes within a gcell of the one behind it.
u_cache/u_data_3 moves up two rows (7.56 um), to 1,186.92 um; its channel
is 84.60 um high, and its back stands 9.0 um from the tags SRAM, in a band
that the halos already kept free of rows. The script refuses a bad list: named with u_seq/u_base/u_macro it stops
("widened comes within a gcell of u_bw/u_ledger_0/u_macro"), and with a south
SRAM, u_cache/u_data_2/u_macro, it stops as well ("is not the north macro of
a pair below the last"). Global route then ended with no
gcell edge over capacity (``make route-overflow``: PASS); its tightest area
is (561.6, 1036.8) um, at 114% of what detailed routing can fill. Setup slack
at global route was +0.28 ns. Detailed routing left no violation.

First sign-off: one capacitance miss
------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on that layout ended::

   FAIL  electrical   33 of 37 items passed, 750 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cache/u_data_2/u_macro/A_DOUT[32] 64.44 fF (at most 64)
   SIGNOFF FAIL xhci_ccm (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record

The net runs from the SRAM pin across the channel to two memory BIST gates
near its mouth, 370 um of Metal5. The flow's extraction read it at 61.4 fF,
4.1% under the limit, so the ECO stage saw no violation. The ECO stage now
also repairs where the worst pin keeps less than ECO_ELECTRICAL_TRIGGER (10%)
of its capacitance or slew limit. A first try ran the timing repair too,
which padded the fast-corner hold of +0.083 ns to its 0.1 ns margin with
1,538 hold buffers; timing repair now runs only on a negative slack. The
round added 7 buffers and resized 16 cells (record below), with no router or
antenna violation; 23 unchanged cells moved, one clock buffer of the memory
clock among them. The stage used the flow's extraction, since the sign-off
folder was moved aside first, as a clean checkout has none::

   figure                           before      after
   setup WNS slow                    0.376      0.346
   hold WNS fast                     0.083      0.084
   capacitance slack %                 4.1       20.2
   slew slack %                       64.6       65.3

Sign-off
--------

The hand-off views were built and committed (``make handoff``,
``make handoff-commit``, commit 4b98aa0), and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` ran on that commit (final DEF md5 1335e451) in 70
minutes::

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      7 of 7 items passed, 44 s
   PASS  electrical   37 of 37 items passed, 959 s
   PASS  slack        78 of 78 items passed, 969 s
   PASS  gatesim      24 of 24 items passed, 1657 s
   PASS  lvs          13 of 13 items passed, 1808 s
   PASS  mutants      2 of 2 items passed, 2015 s
   PASS  drc          3 of 3 items passed, 4027 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 143 s
   figures: ... power_mw=24.041 period_ns=8 setup_slack_ns=0.31565 hold_slack_ns=0.049939 ...
   SIGNOFF PASS xhci_ccm: 31 passed; not applicable: frozen, levels, record

   == shift_ir
   PASS  power        5 of 5 items passed, 372 s
   PASS  ir           2 of 2 items passed, 873 s
   figures: power_mw=38.158

   == own_checks
   route overflow: PASS
   clock report: PASS
   hold area: PASS, 4_cts 0.52% and 6_final 0.72% against under 8% (release 1.2 routed: 0.50%)
   chain balance: PASS
   layout figures: PASS
   scan shift: PASS
   reset x: PASS
   spare check: PASS
   own checks: PASS
   make signoff: PASS

The excerpt keeps the lock, the slowest checks and those that judge the
ECO; the other 21 checks passed and are in the run's logs. DRC ran the kit's
main and extra rules. The record wrote runs/signoff.csv.

=====================================  ==========  ==========  ==========
Figure                                 1.4 (28)    1.5 (30)    1.5 (31)
=====================================  ==========  ==========  ==========
setup slack, four modes, slow (ns)     +0.202      +0.283      +0.316
hold slack, four modes, fast (ns)      +0.076      +0.083      +0.050
power, functional workload (mW)        27.105      23.332      24.041
power, continuous shift (mW)           39.32       37.912      38.158
static IR drop, functional, VDD/VSS    0.46/0.37%  n/a         0.28/0.33%
static IR drop, shift, VDD/VSS         0.58/0.61%  n/a         0.48/0.59%
cell area (um2)                        792,169     780,010     786,038
global route overflow (tracks)         0           2           0
=====================================  ==========  ==========  ==========

The mutant survivors are 0, 12 and 107, as in runs/30. The clock report:
group trees' means 0.068 ns apart at the slow corner, memory clock lead
0.976 ns, register tree +0.050 ns from the group trees.

Scan and IR reference
---------------------

``make analysis`` on the same layout found no flop on the group trees:
scripts/scan_analysis.py stopped each group tree at the bank clock gates of
release 1.4. It now follows a group tree through the clock pins of the bank
gates, which shift opens, and passed (commit ce17d76); ``make
analysis-refuse`` still refuses both damaged inputs. The scan and IR
reference takes its figures from these runs: the worst shift hold is 0.058
ns (the step from scan_in[0]), the staggered shift cycle draws 325 pC, and
the drop at 1.25 times the current is 0.35% and 0.41% (functional) and 0.60%
and 0.74% (shift) on VDD and VSS.

Equivalence
-----------

``make equivalence`` proved the placed netlist of this layout equal to the
RTL in functional mode in 11 s ("Verdict: EQUIVALENT (exit 0)"), and
sign-off's equiv and rtl checks passed on the final netlist. The RTL has not
changed since runs/30, whose gating equivalence (make gating-equivalence,
EQUIVALENT) still stands for it.
