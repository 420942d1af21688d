Release 1.1
===========

Release 1.1 is commit cb137a0. A clean clone of it, with an empty build
folder, ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``. It rebuilt
release 1.0 from synthesis with its ECO stage, ran the 1.1 ECO on the 1.0
database, built the hand-off views of both, and ran
``signoff run signoff/xhci_ccm.toml --release`` and
``signoff run signoff/xhci_ccm_eco1.toml --release`` side by side, followed
by the shift workload's power and IR and the project's own checks of both
layouts. The final DEF of 1.0 has the hash of runs/17 and runs/18
(f83caab1), and that of 1.1 the hash of the layout of runs/19 (62625fd9).

Verdict
-------

::

   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS xhci_ccm_eco1: 31 passed; not applicable: lock, levels, faults

   figures: power_mw=38.246
   figures: power_mw=38.283
   own checks: PASS
   own checks: PASS
   make signoff: PASS

The shift IR runs (1.0 and 1.1) and the own checks of both layouts passed,
and the target ended in PASS after 62 minutes.

The release runs take DRC with the kit's main rules, as a release of over
10,000 cells does. The full deck with its extra rules passed on the same
1.1 layout in runs/19.

Earlier attempts
----------------

Two earlier clean runs of the same target rebuilt the same two layouts, and
in both the two sign-off runs passed:

::

   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS xhci_ccm_eco1: 31 passed; not applicable: lock, levels, faults

At commit a663e81 the make target then ran the shift IR runs and the own
checks of both layouts as four makes at once. Each make rewrote the stage
stamps through the same temporary files, and three of the four stopped on
each other's files before they ran anything:

::

   rm: cannot remove '.../build/flow/stamps/floorplan.sha.new': No such file or directory
   make signoff: FAIL: shift_ir shift_ir_eco1 own_checks_eco1

Commit 2025422 writes each stamp through a file named after its shell. Its
clean run passed both shift IR runs (38.25 and 38.28 mW) and the 1.0 own
checks, and six of the seven 1.1 own checks. The overflow check of 1.1 then
stopped while it drew its map, because a clean build had not made the
checks folder yet:

::

   FileNotFoundError: [Errno 2] No such file or directory: '.../build/eco1/checks/congestion.png'
   own checks: FAIL: route-overflow
   make signoff: FAIL: own_checks_eco1

Commit cb137a0 makes the folder first. In the same clean build, brought to
that commit, ``make eco1-own-checks`` passed all seven checks, the overflow
check with them. Neither fix touches a layout, a view or a stamp's content.
