Release 1.5
===========

Release 1.5 is commit 236d0b6. A clean clone of it, with an empty build
folder, beside the locked files so that the lock check judges it, ran
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. The target rebuilt the
layout from synthesis, with the ECO stage on the flow's own extraction, and
the hand-off views, and ran ``signoff run signoff/xhci_ccm.toml --release``
beside the shift workload's power and IR and the project's own checks. The
final DEF has the md5 of the layout signed off in runs/31 (1335e451).

Verdict
-------

::

   == signoff
   PASS  lock         3 of 3 items passed, 3 s
   PASS  slack        78 of 78 items passed, 856 s
   PASS  gatesim      24 of 24 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 2001 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 141 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=24.041 period_ns=8 setup_slack_ns=0.31565 hold_slack_ns=0.049939 ...
   SIGNOFF PASS xhci_ccm: 32 passed; not applicable: frozen, levels

   == shift_ir
   PASS  power        5 of 5 items passed, 311 s
   PASS  ir           2 of 2 items passed, 816 s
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

The excerpt keeps the lock, the slowest checks and the goals, faults and
record checks; every other check passed and is in the run's logs
(build/signoff/logs). The target ended in PASS after 42 minutes, with the
sign-off run at eight jobs. The record check found every figure within its
bounds of runs/signoff.csv, as the run of runs/31 wrote it.

The release run takes DRC with the kit's main rules ("the kit's extra rules
were not run: this is a release of over 10,000 cells"). The full deck with
its extra rules passed on the same layout in runs/31.

The tags v1.0 to v1.4 were made again at their commits on this machine, and
v1.5 at 236d0b6. The commits after the release commit change the README, the
run records and the documents only.
