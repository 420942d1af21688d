Routed layout and GDS of the complete RTL
=========================================

The flow ran from synthesis to GDS in 2 minutes 51 seconds at 8 threads, on
the RTL as it stood (39,193 cells, 7,532 registers) and the core sized from
the synthesized area, 1,594.56 by 2,400.30 um. The stages after placement took
44 s for the trees and their repair, 21 s for global route, 18 s for detailed
route and 14 s for the GDS merge.

Two faults turned up on the way. The constraints now give the SRAM clock pins
the planned lead as a latency until the tree stands, and the hook after the
tree first measured that latency as the memory tree's arrival, so it delayed
the memory clock by four delay cells and left it 1.29 ns behind the
registers. The hook now removes the latency from those pins before it
measures. The group trees' means then lay 0.10 ns apart at the slow corner;
a skew limit of 0.1 ns on the tree, in place of 0.15, brought them to 0.08.

Sign-off's timing checks, run alone on this layout, pass in all four modes at
both corners::

  PASS  electrical   37 of 37 items passed, 246 s
  PASS  slack        78 of 78 items passed, 250 s
  PASS  clocks       41 of 41 items passed
  figures: period_ns=8 setup_slack_ns=0.41921 hold_slack_ns=0.10244 timed_endpoints=77513

The least setup slack is in functional mode at the slow corner and the least
hold slack in shift mode at the fast corner. Sign-off reads 0.27 ns of clock
skew and 0.17 ns of skew at the port registers.

Clock trees after routing, with the flow's extraction (insertion is the mean
arrival at the sinks, skew the spread across them):

=======  ======  ========  =========  ========  ========  ========
Mode     Corner  Tree      Insertion  Skew      Lead      Offset
                           (ns)       (ns)      (ns)      (ns)
=======  ======  ========  =========  ========  ========  ========
func     slow    group 0   2.304      0.103
func     slow    group 1   2.280      0.104
func     slow    group 2   2.359      0.137
func     slow    register  0.925      0.014
func     slow    memory    1.370      0.026     0.954
func     fast    group 0   0.978      0.034
func     fast    group 1   0.968      0.041
func     fast    group 2   0.996      0.084
func     fast    memory    0.580      0.016     0.404
capture  slow    register  2.367      0.014               +0.085
capture  slow    ring      2.374      0.000               +0.090
capture  fast    register  1.005      0.006               +0.039
capture  fast    ring      1.008      0.000               +0.041
=======  ======  ========  =========  ========  ========  ========

In capture mode every register lies within 0.136 ns of the mean test clock
arrival at the slow corner and 0.079 ns at the fast one.

=============================  ==============  ============  ==========
Figure                         After the tree  Global route  Routed
=============================  ==============  ============  ==========
setup WNS, flow (ns)           +0.277          +0.439        +0.361
setup TNS (ns)                 0               0             0
hold WNS, 0.1 ns kept (ns)     +0.100          +0.100        +0.051
hold cells inserted            252             132           384 left
tracks over adjusted capacity  n/a             704           n/a
router violations              n/a             n/a           0
antenna violations             n/a             0             0
utilization                    n/a             50.5%         50.5%
cell area (um2)                n/a             848,706       848,793
=============================  ==============  ============  ==========

The project's own checks on the final layout: the clock report, the hold area,
the outline and the scan shift simulation of all 24 chains pass. The chain
balance fails on the groups' shares, 28.4%, 24.7% and 47.0% of the flops
against a third within 10%, since the cache alone is group 2. The reset
simulation finds dma_rd_req_len and ctx_stop_key unknown after reset, whose
registers have no reset in the RTL. Each check refused its bad input: a
chain cut in a copy of the netlist, an output driven with x, and cases of its
own in tests/cases.

Not run: sign-off's layout, deck, IR and power checks. The flow's own drop
analysis, fed over all top straps rather than the six taps, read 2.8% on VDD
and 3.4% on VSS, which says nothing yet about the limit.
