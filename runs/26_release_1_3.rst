Release 1.3
===========

Release 1.3 is commit 95fbf37. A clean clone of it, with an empty build
folder, beside the locked files so that the lock check judges it, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. The target rebuilt
release 1.2 from synthesis and checked that its final DEF has the released
md5 (f8d9a924) before the ECO stage ran. It then applied the ECO, built the
hand-off views of both levels and ran
``signoff run signoff/xhci_ccm.toml --release`` and
``signoff run signoff/xhci_ccm_eco2.toml --release`` side by side, beside
the shift workload's power and IR and the project's own checks of both
layouts. The ECO's final DEF has the md5 of the layout signed off in runs/25
(9742e5cd).

Verdict
-------

::

   abstract: PASS, outline, pins, layers and obstructions equal to the reference; 7381 of 7902 antenna lines differ
   abstract: PASS, outline, pins, layers and obstructions equal to the reference; 0 of 7902 antenna lines differ

   == xhci_ccm
   PASS  lock         3 of 3 items passed, 4 s
   PASS  slack        78 of 78 items passed, 1454 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  gatesim      24 of 24 items passed, 3084 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=64.666 period_ns=8 setup_slack_ns=0.22699 hold_slack_ns=0.078648 ...
   SIGNOFF PASS xhci_ccm: 31 passed; not applicable: frozen, levels, faults

   == xhci_ccm_eco2
   PASS  lock         3 of 3 items passed, 4 s
   PASS  slack        78 of 78 items passed, 1322 s
   PASS  frozen       13 of 13 items passed, 1516 s
   PASS  gatesim      24 of 24 items passed, 2764 s
   PASS  drc          3 of 3 items passed, 3094 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 52 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=64.395 period_ns=8 setup_slack_ns=0.079666 hold_slack_ns=0.078612 ...
   SIGNOFF PASS xhci_ccm_eco2: 33 passed; not applicable: levels

   == shift_ir
   PASS  power        5 of 5 items passed, 453 s
   PASS  ir           2 of 2 items passed, 1285 s
   figures: power_mw=38.458
   == shift_ir_eco2
   PASS  power        5 of 5 items passed, 461 s
   PASS  ir           2 of 2 items passed, 1297 s
   figures: power_mw=38.463

   spare check: PASS
   own checks: PASS
   eco layout diff: layers changed: Metal1 Via1 Metal2 Via2 Metal3
   eco layout diff: PASS
   own checks: PASS
   make signoff: PASS

The excerpt keeps the lock, frozen, goals, faults and record checks and
the slowest ones; every other check of both runs
passed and is in the run's logs (build/signoff/logs). The first abstract
line is release 1.2's, compared with the 1.0 abstract; the second is the
ECO level's, compared with the 1.2 abstract, whose antenna figures it keeps.
The target ended in PASS after 71 minutes, with the two sign-off runs at six
jobs each. The record checks found the figures of both runs within their
bounds of runs/signoff.csv, as written by runs/22 and runs/25.

Both levels now pass the lock check beside the locked files; the release 1.2
run of runs/23 had none beside it, and its lock check had nothing to judge.
The release run takes DRC with the kit's main rules, as a release of over
10,000 cells does ("the kit's extra rules were not run: this is a release of
over 10,000 cells"). The full deck with its extra rules passed on the same
ECO layout in runs/25 and on the 1.2 layout in runs/22.

Open at the release
-------------------

The comparison of the 1.2 RTL with the 1.1 RTL from reset has no answer and
stands in signoff/pending, as does the pin antenna figure of the 1.2
abstract. The update-in-own step of the ownership case does not check that
its update lands inside the ownership window, and the layout tool's own timer
gives -0.076 ns on the worst path through the first-read net of the ECO,
which sign-off's slack check passes (runs/25). After the release, make
eco2-own-window checks where the updates of the three ordering steps land
against the ownership of their key, in a Verilator build of the bench with a
monitor bound into the cache; the release's design and views are unchanged
by it.
