Release 1.2
===========

Release 1.2 is commit 67f55a2. A clean clone of it, with an empty build
folder and no locked files beside it, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. It rebuilt the layout
from synthesis with its ECO stage, built the hand-off views, and ran
``signoff run signoff/xhci_ccm.toml --release`` beside the shift workload's
power and IR and the project's own checks. The final DEF has the hash of the
layout signed off in runs/22 (f8d9a924), and the rebuilt abstract kept the
outline, pins, layers and obstructions of release 1.0.

Verdict
-------

::

   abstract: PASS, outline, pins, layers and obstructions equal to the reference; 7381 of 7902 antenna lines differ
   PASS  drc          3 of 3 items passed, 2605 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: lock, frozen, levels, faults

   == shift_ir
   PASS  power        5 of 5 items passed, 231 s
   PASS  ir           2 of 2 items passed, 857 s
   figures: power_mw=38.458
   own checks: PASS
   make signoff: PASS

The target ended in PASS after 51 minutes. Every own check passed, the spare
check among them. The record check found the run's figures within 2% of
runs/signoff.csv, as written by runs/22.

The release run takes DRC with the kit's main rules, as a release of over
10,000 cells does ("the kit's extra rules were not run: this is a release of
over 10,000 cells"). The full deck with its extra rules passed on the same
layout in runs/22. The lock check had nothing to judge in that folder, and
passed in runs/22 beside the lock.

Open at the release
-------------------

The comparison of the 1.2 RTL with the 1.1 RTL from reset has no answer and
stands in signoff/pending, as a row of the project's own, which sign-off
does not judge. The pin antenna figures of the abstract are new.
