First full sign-off
===================

The first whole sign-off run, on the routed layout of commit c1417a4 (make gds
at 8 threads), with 8 jobs. It judged every check in all four modes at the
slow and fast corners. The bench files in the work tree were being extended
at the time, so the bench, coverage, mutant and gate-simulation results of
this run are not the committed bench's; those checks were run again on the
committed files (below).

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   FAIL  structure    6 of 7 items passed, 41 s
           fail constant_output: 63 constant outputs not listed under [[allow]] what = "constant_output"
   PASS  placement    3 of 3 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 152 s
   PASS  grid         7 of 7 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  crossings    14 of 14 items passed, 238 s
   PASS  rtl          6 of 6 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 494 s
   PASS  electrical   37 of 37 items passed, 495 s
   PASS  slack        78 of 78 items passed, 499 s
   PASS  corners      18 of 18 items passed, 501 s
   PASS  power        4 of 4 items passed, 1083 s
   PASS  macros       19 of 19 items passed, 1099 s
   PASS  exceptions   3 of 3 items passed, 1268 s
   PASS  constrained  33 of 33 items passed, 1282 s
   PASS  clocks       41 of 41 items passed, 1282 s
   PASS  sdc          40 of 40 items passed, 1300 s
   PASS  routing      6 of 6 items passed, 1318 s
   PASS  ir           2 of 2 items passed, 1394 s
   PASS  lvs          13 of 13 items passed, 1853 s

The 63 constant outputs are the aligned low address bits of both DMA
channels, the fixed write length and the fixed fields of the event TRB. They
are now listed under [[allow]] with that reason.

Static IR drop with the functional workload, fed only at the six TopMetal1
taps of each rail:

::

   VDD  Worstcase IR drop: 5.61e-03 V  Percentage drop  : 0.47 %
   VSS  Worstcase IR drop: 5.92e-03 V  Percentage drop  : 0.49 %

DRC ran the kit's main and extra rules, in 71 minutes, and found no marker
(density was not checked):

::

   PASS  drc          3 of 3 items passed, 4277 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xhci_ccm: run once with --record, and commit it
   figures: synth_cells=39321 power_mw=65.92 period_ns=8 setup_slack_ns=0.41742 hold_slack_ns=0.086244

The committed bench, run again on the committed RTL in a clean work tree,
passed every run and the coverage bars, and gate simulation passed every run
on both netlists but the shift run on the final one:

::

   PASS  bench        15 of 15 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 74 s
   figures: bench_lookup_interval_cycles=1 bench_lookup_latency_cycles=5 bench_command_interval_cycles=14
   PASS  structure    7 of 7 items passed, 31 s
   FAIL  gatesim      19 of 20 items passed, 258 s
           fail final/test=shift: fails from seed1, seed2, seed3, ones: BENCH FAIL at 2368.0 ns,
           cycle 296: unexpected event 4500840064000000d12e0f5a0fced5f0

The second power run, with the continuous-shift workload, did not run to a
figure. On the final netlist the scan chains shift random data through every
flop, including the registers behind the lookup and DMA ports, and the
bench's port checkers, which judge those ports in every mode, stop the run:

::

   ERROR power        0 of 1 items passed, 150 s
           error run: the workload test=shift fails on the final netlist: BENCH FAIL at 3588.0 ns,
           cycle 448: lookup response with no lookup outstanding

The gate simulation's shift failure has the same cause. The bench must stop
judging the functional ports while test_mode is high. Until then the shift IR
figure is open.

Mutants were judged on the committed bench: 19 of 30 caught over all modules
(85% needed) and 17 of 20 in control logic (70% needed) at first, most
survivors in test control, whose test-mode behaviour the bench did not yet
observe. The bench then gained capture and shift mode tests, reset-edge tests
and a full request queue, and catches 25 of 30 and 18 of 20. The five left
change no handshake at any port in any run (doc/verification.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold, recovery, removal and pulse-width slack
     - not negative in any of the four modes at either corner (78 items)
   * - setup slack, worst
     - +0.417 ns
   * - hold slack, worst
     - +0.086 ns (shift, fast)
   * - clock latency, skew, slew
     - 2.37 ns, 0.22 ns, 59 ps
   * - power, functional workload
     - 65.9 mW
   * - DRC markers, LVS
     - 0, pass
   * - router violations, antenna violations
     - 0, 0
   * - utilization
     - 50.5%
   * - die
     - 1,615.68 x 2,422.98 um
   * - IR drop, functional workload
     - 0.47% VDD, 0.49% VSS
