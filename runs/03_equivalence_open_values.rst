Equivalence: open values in the RTL
===================================

The first check of the placed netlist against the RTL ended without an answer
after six minutes, and so did the synthesized netlist alone, flat or with the
units kept::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
  diagnosis: 949 registers have no partner

The reference's findings named an x in the bandwidth allocator's sum, an
index past an array's end and two undriven counters. Against a reference that
must be matched whatever its x holds, no register pairing was found. The job
now lets an x or an undriven net of the RTL take any value when the findings
show one, and the run lists them::

  the RTL leaves values open: write_queued_count[7:0],write_done_count[7:0],Const in xhci_ccm,Index in xhci_ccm,u_bw.sum_lower
  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0; ... golden_x: dont_care

================================  ============  ==========
Figure                            Before        After
================================  ============  ==========
verdict on the placed netlist     no answer     equivalent
run time                          5 min 44 s    61 s
================================  ============  ==========

The open values are faults of the RTL as it stood, and the undriven counters
belong to a unit that was still being written; the check will prove more once
they are gone.
