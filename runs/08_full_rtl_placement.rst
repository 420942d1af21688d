Full RTL through placement
==========================

The first run of the complete RTL, every unit written and the cache no longer
a stand-in, through synthesis and detailed placement at 4 threads (1 minute
48 seconds). The scoreboard had 32 entries.

Synthesis counted 39,985 cells and 7,462 registers, against the 31,000 cells
of the plan. The count by unit is in the specification, section Size. The
cache is the main difference: its response queue, update buffer and write
buffer are each 256 bits wide. The parameter was then set to 16, which gives
about 38,200 cells, and the planned size was corrected to about 38,000.

Placed timing at the slow corner, with ideal clocks, failed on the SRAM read
paths into the memory BIST compare:

::

   u_mbist/one_capture[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.39    7.92   -0.53 (VIOLATED)
   u_mbist/zero_capture[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.42    7.94   -0.52 (VIOLATED)

The read data of a 512x64 SRAM takes 6.42 ns from its clock, and the wrapper
reduces it to the two flags that the March compares. The plan gives the
memory clock a lead of 0.8 to 1.0 ns over the registers for this reason, but
with ideal clocks no lead exists before the tree is built. The flow
constraints now state the planned lead of 0.9 ns on the SRAM clock pins until
the tree exists, and the clock tree must build it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, core_clk, slow (ns)
     - -0.533
     - +0.37
   * - worst setup, all groups (ns)
     - -0.533
     - -0.130 (core_rst_n recovery)
   * - hold, fast (ns)
     - -0.165
     - +0.093
   * - placed components
     - 47,786
     - 47,786

The remaining worst path is the recovery of the core reset from its pin
through the synchronizer's test-mode bypass, which the flow times because it
leaves test_mode free. Clock tree and routing were not run in this record.
