Scan group balance
==================

With one scan group per unit as first planned, the first full placement
stitched 2,132 flops in group 0, 1,860 in group 1 and 3,532 in group 2. The
specification wants each group within 10% of a third (2,508), so groups 1
and 2 were 26% under and 41% over. The cache alone held 3,535 flops, almost
half of the block:

::

   1280 u_cache/response_queue_data
    256 u_cache/lane
    256 u_cache/write_data
    256 u_cache/update_buffer
    256 u_cache/rsp_data

No assignment of whole units can balance that. The cache now has a second
clock input, driven from group 1's gate, for its lane, response, update and
write data registers, which are pure data registers, and the bandwidth
allocator moved to group 0. In functional and capture mode all group gates
are open and the trees are balanced together, so only shift sees the split.

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
     - From a third
   * - 0
     - 2,132
     - 2,628
     - +4.8%
   * - 1
     - 1,860
     - 2,388
     - -4.8%
   * - 2
     - 3,532
     - 2,508
     - 0.0%

Chains within each group differ by one flop. Placed timing, with ideal clocks
and the planned memory clock lead, stayed met: worst setup +0.043 ns
(core_clk +0.22 ns) at the slow corner and worst hold +0.096 ns at the fast
corner. The bench passed all ten runs on the split RTL.
