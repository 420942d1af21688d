Release 1.3, sign-off with the step stop last entry
===================================================

After the release, the commands case of the patched case generator gained
the step stop last entry (verification plan, Stop in the last entry), which
catches mutant 2 of the 1.3 draw. The layout, the netlist and the hand-off
views are those of release 1.3. The tree of commit f1d0f6d, in the clean
checkout of runs/26 with its build (ECO DEF 9742e5cd), after
``make eco2-source``, ran ``signoff run signoff/xhci_ccm_eco2.toml -j 10``
beside the locked files, DRC with the kit's extra rules included::

   PASS  lock         3 of 3 items passed, 4 s
   PASS  bench        17 of 17 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 444 s
   PASS  slack        78 of 78 items passed, 562 s
   PASS  frozen       13 of 13 items passed, 724 s
   PASS  gatesim      24 of 24 items passed, 1193 s
   PASS  mutants      2 of 2 items passed, 1581 s
   PASS  lvs          13 of 13 items passed, 2426 s
   PASS  drc          3 of 3 items passed, 4394 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 66 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=64.395 period_ns=8 setup_slack_ns=0.079666 hold_slack_ns=0.078612 ...
   SIGNOFF PASS xhci_ccm_eco2: 33 passed; not applicable: levels

Every other check passed too. The netlist simulation (gatesim) ran the new
step on the synthesized netlist of the patched RTL and on the ECO netlist.
The mutants check caught 29 of the 30 mutants over all modules and 19 of the
20 in control logic; the survivors are mutants 23 and 92, as at release 1.2.
The figures equal those of runs/25 and runs/26. DRC ran 862 rules of the
kit's deck, its extra rules among them, against 590 in the release run of
runs/26; both runs note that density was not checked, which is left to the
chip's fill.
