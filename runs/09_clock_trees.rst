Clock trees: the memory clock and the test mode balance
=======================================================

The first trees were built on the placement with the context cache as a stub.
With a distance between buffers of 100 um the tree builder gave up on the
distance and joined far cells in twos to fours, which made a tree 25 levels
deep::

  [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.
  [INFO CTS-0901]  Latency 3530.6 - 3587.3 ps, skew 56.7 ps, largest slew at a register 92.5 ps, wire 126581 um

Without the distance and with eight sinks to a leaf, the same tree was 10 to
12 levels deep with 1.7 ns of insertion. The builder balances everything behind
the core root, the SRAMs' clock pins too, so the memory clock arrived with the
registers instead of ahead of them. It also saw through both clock muxes and
padded the test clock's way to the register mux and to the shift ring with
buffers, to the group trees' latency as it stood then.

The hook after the tree now takes the SRAMs' clock pins off the balanced tree,
trims the tree cells left without a load, and builds a tree of their own from a
buffer at the core mux. Delay cells then go between the core root and the group
trees, or ahead of the memory tree, until the memory clock leads the mean
register arrival by 0.85 to 0.95 ns at the slow corner. Delay cells on the
register mux's test input and ahead of the shift ring bring both to the group
trees' mean in test mode. All of these cells are kept from repair.

On the complete RTL the tree grew to 12 or 13 levels, and the builder's own
padding of the test clock fell short::

  [INFO FLW-0911] clock_memory_delay: 1 cells (sg13g2_dlygate4sd1_1), figure -0.922 ns
  [INFO FLW-0911] clock_register_delay: 2 cells (sg13g2_dlygate4sd2_1, sg13g2_dlygate4sd1_1), figure 0.044 ns
  [INFO FLW-0912] test mode, fast corner: register tree -0.028 ns and shift ring -0.078 ns from the group trees

===========================================  ==============  =============
Figure, slow corner, placement estimate      Stock tree      Own hooks
===========================================  ==============  =============
insertion of the group trees, stub cache     1.68 ns         2.25 ns
memory clock ahead of the group trees        -0.02 ns        0.95 ns
memory clock ahead, complete RTL             1.17 ns         0.92 ns
register tree in test mode, complete RTL     -0.45 ns        +0.04 ns
shift ring in test mode, complete RTL        -0.40 ns        -0.06 ns
===========================================  ==============  =============

The figures after routing are in the record "Routed layout and GDS of the
complete RTL".
