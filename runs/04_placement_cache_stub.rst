Placement with the context cache as a stub
==========================================

The flow ran from synthesis to detailed placement on the RTL as it stood,
with the context cache replaced by a stub that keeps its ports, its five SRAMs
and some registered logic. The core took the plan's size, 1,525.92 by 2,294.46
um, since the cell area is not yet the design's.

The worst setup path on core_clk runs from the read data of a 512x64 SRAM
through the memory BIST's all-ones reduction into its capture register::

  u_mbist/zero_capture[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.41    7.96   -0.55 (VIOLATED)
  u_mbist/one_capture[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)     7.42    7.97   -0.54 (VIOLATED)

The SRAM's clock-to-output of 6.42 ns leaves too little of the period for a
64-input reduction, its all-zeros twin and a wire across the corridor. The plan's early memory
clock, 0.8 to 1.0 ns ahead of the register trees, is meant for such paths and
comes with the clock tree, so this figure is not yet the target's. Hold is not
repaired before the clock tree.

=======================================  ================
Figure                                   Detailed placement
=======================================  ================
setup WNS, core_clk, slow                -0.545 ns
setup TNS, slow                          -3.478 ns
hold WNS, fast                           -0.235 ns
global placement overflow                0.099
cell area                                521,397 um2
SRAM area                                1,084,702 um2
utilization, cells and SRAMs over core   45.9%
cells after synthesis                    22,642, of them 4,811 flops
scan flops, chains, lockup latches       4,808, 24, 1
chain lengths, groups 0, 1, 2            298-299, 154-155, 147-148
equivalence with the RTL                 equivalent
floorplan and scan check                 passed
=======================================  ================

Not run: sign-off's early check, which needs the design description that is
not yet in the repository.
