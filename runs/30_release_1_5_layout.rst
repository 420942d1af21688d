Release 1.5 layout
==================

The RTL of release 1.5 (the four mends and the group ring's assertion, see
the verification plan, Release 1.5) was laid out again from synthesis on the
1.0 outline, pins and supply taps by ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` on a build folder emptied first. The sources are
those of commit ade3f21's parent line (the RTL has not changed since the merge of
the doorbell rules); the final DEF has sha256 prefix 39bee33c.

Sign-off
--------

The run ended::

   SIGNOFF FAIL xhci_ccm (not signed off): 30 passed; failed: rebuilt;
   not applicable: frozen, levels, record

The rebuilt check failed only because the committed hand-off views were
still those of release 1.4 ("handoff/xhci_ccm.lef: differs from
build/handoff/xhci_ccm.lef", and one group in each Liberty view). They were
then copied by ``make handoff-commit`` and committed. Sign-off has not been
run again since, so the layout is not signed off by a SIGNOFF PASS line.

=====================================  ==========  ==========
Figure                                 1.4 (28)    1.5
=====================================  ==========  ==========
setup slack, four modes, slow (ns)     +0.202      +0.283
hold slack, four modes, fast (ns)      +0.076      +0.083
power, functional workload (mW)        27.105      23.332
power, continuous shift (mW)           39.32       37.912
cells at synthesis                     29,394      29,515
cell area (um2)                        792,169     780,010
failed-command interval (cycles)       n/a         14
command interval (cycles)              14          14
=====================================  ==========  ==========

The ir check passed both rails in the functional and in the shift run, drc
(main and extra rules), lvs, equiv, gatesim, mutants and faults passed. The
mutant survivors are 0, 12 and 107, as described in the verification plan;
mutant 92 of 1.4 no longer survives.

Own checks
----------

``make own-checks`` passed every check but route-overflow::

   congestion map: 2 gcell edges over the adjusted capacity by 2 tracks (horizontal 2)
         2 tracks in (700, 1100) - (800, 1200) um
   route overflow: FAIL

Detailed routing finished with no violation, and DRC and LVS pass, so the
overflow is at global route only. It is listed in signoff/pending; no
placement change was tried for it.

Gating equivalence
------------------

``make gating-equivalence`` compared the gated RTL with the 1.3 RTL plus the
1.5 changes written on it (formal/mends_1_5.patch)::

   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   gating equivalence, exit 0 after 19 s

The shift workload figure and the hand-off were built from this layout; the
scan and IR reference (doc/test.rst) was not taken again.
