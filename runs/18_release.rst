Release 1.0
===========

Release 1.0 is commit 1278e7d. Two clean clones of it, each with an empty
build folder, ran side by side at 8 threads:

- ``make signoff NUM_CORES=8``, whose sign-off run judges every check with
  the kit's extra DRC rules;
- ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release``, whose sign-off run is
  ``signoff run signoff/xhci_ccm.toml --release``: the release bars, with
  nothing open, the record compared with runs/signoff.csv, and DRC with the
  kit's main rules, as a release of over 10,000 cells takes them.

Both rebuilt the layout from synthesis, with the ECO stage, and the hand-off
views. The final DEF of both has the same hash as that of runs/17.

Release run
-----------

::

   PASS  rebuilt      6 of 6 items passed, 28 s
   PASS  bench        17 of 17 items passed, 310 s
   PASS  electrical   37 of 37 items passed, 437 s
   PASS  slack        78 of 78 items passed, 516 s
   PASS  corners      18 of 18 items passed, 519 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 1020 s
   PASS  clocks       41 of 41 items passed, 1129 s
   PASS  routing      6 of 6 items passed, 1146 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1499 s
   PASS  lvs          13 of 13 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 1713 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_lookup_interval_cycles=1 bench_lookup_latency_cycles=5 bench_command_interval_cycles=14
     synth_cells=39212 die_area_um2=3.8036e+06 core_area_um2=3.7198e+06 cell_area_um2=8.4724e+05
     wire_length_um=4.505e+06 power_mw=63.062 period_ns=8 setup_slack_ns=0.36646 hold_slack_ns=0.069281
     timed_endpoints=77573 exceptions=11 excepted_endpoints=4980 max_delays_ns=8
   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: lock, frozen, levels, faults

The shift workload and the project's own checks of the same clone:

::

   PASS  power        5 of 5 items passed, 239 s
   PASS  ir           2 of 2 items passed, 519 s
   figures: power_mw=38.246
   route overflow: PASS
   clock report: PASS
   hold area: PASS (0.55% against under 8%)
   chain balance: PASS
   layout figures: PASS
   scan shift: PASS
   reset x: PASS
   own checks: PASS
   make signoff: PASS

The whole target took 45 minutes. The hand-off step printed
``pin hand-off: PASS``, ``scan hand-off: PASS`` and ``timing model against
flat timing: PASS``.

Full run
--------

The clone that ran ``make signoff`` without arguments judged DRC with the
kit's extra rules as well, and ended the same way in 75 minutes:

::

   PASS  drc          3 of 3 items passed, 3482 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: lock, frozen, levels, faults
   own checks: PASS
   make signoff: PASS

Its figures are those of the release run, item for item.

Figures
-------

Every figure equals that of runs/17, within the record's 2%: setup slack
+0.366 ns, hold slack +0.069 ns, 63.06 mW on the functional workload and
38.25 mW on the continuous shift, IR drop 0.72% VDD and 0.90% VSS
(functional) and 0.44% and 0.53% (shift), die 3,803,610 um2 at 51.94%
utilization, 39,212 cells at synthesis, mutants 26 of 30 and 18 of 20.
Metal density was not checked, as in every run.
