Power grid: vias between the straps and the SRAM pins
=====================================================

The first grid ran Metal5 straps east to west over the whole core at a 30 um
pitch. Metal5 is parallel to the Metal1 rails, so wherever a strap of one net
lay over a rail of the other, the stacked via from that rail up to TopMetal1
had no room, and whole bands of rows were left unconnected::

  [WARNING PDN-0178] Remaining channel (10.0800, 14.9000) - (741.1200, 34.2400) on Metal1 for nets: VDD, VSS

The Metal5 straps now belong to a macro grid over each SRAM only, where they
cross the macros' Metal4 pins and join the TopMetal1 straps above; the rails
join TopMetal1 directly. The macro grid at first extended over the macro's
halo, which left slivers of 0.08 um at the rows' ends, and then the straps'
edges fell within 0.05 um of the ends of the VDD! and VDDARRAY! bands::

  [WARNING PDN-0110] No via inserted between Metal4 and Metal5 at (1123.6200, 1882.5500) - (1126.4300, 1882.6800) on VDD

The grid starts with VSS, so the VDD strap of a pair sits 4 um above the
offset. Offsets were checked against the band ends of all three macro heights
in both orientations, and 7.4 um clears them all while still placing both nets
in the 19 um array band of the 64x64 macro.

The pins that the grid makes at the spines' ends also showed that the spines
had come out VSS west of VDD, against the plan; the core grid now starts with
VDD.

=====================================  ============  =====
Figure                                 Before        After
=====================================  ============  =====
PDN-0178 unconnected bands             15 and more   0
PDN-0110 via slivers                   160 to 320    0
VDD and VSS shapes connected           not checked   yes
=====================================  ============  =====

Not checked: static IR drop, which needs the workload's activity.
