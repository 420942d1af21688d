Global route with no overflow
=============================

On the 52% outline (die 1,592.16 x 2,388.96 um) the first global route of
the RTL of commit 0bfd5a4 ended with demand over the adjusted capacity, and
the detailed router was trusted to clean it up:

::

   [INFO GRT-9010] 939 gcell edges exceed the adjusted capacity by 1069 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (892.8, 662.4) (921.6, 691.2) um: 107% of what detailed routing can fill

.. image:: images/16_congestion_first.png
   :width: 300

The congestion map (make route-overflow, red over the placement, SRAMs green)
put the excess along the west edge of the SRAM column, most of it at the west
mouths of the channels between data SRAMs 0 and 1 and between 2 and 3, where
the cache lanes, the sequencer and the validator meet. 1,049 of the 1,276
tracks of the first route were vertical.

Causes and fixes
----------------

The layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) had never
been compared with what the detailed router used. In the routed layout of
that run, the gcells west of the data SRAMs carried up to 11.1 tracks of
Metal2 and 12.7 of Metal3 with no violation (99th percentile 9.2 of 15 and
11.9 of 17), where the global router allowed 5.25 and 8.5. Each layer now
keeps the share that detailed routing filled at the 99th percentile: 0.4 on
Metal2, 0.3 on Metal3, 0.05 on Metal4 and 0.25 on Metal5. TopMetal1 holds no
pins and its straps are blockages already, so it keeps every free track.

The rest stood at the channel mouths and the SRAM pin edges. Logic crowded to
within 10 um of the pin edges and into the mouths, and took the Metal2
tracks that the pins need. Each mouth is now free of cells for 40 um on
either side of the column's west edge, and the halo around each SRAM is 20 um.
A halo of 30 um narrowed the channels from 84 to 68 um, filled them, and
overflowed by 2,946 tracks.

A column of edges with a capacity of 2 ran north to south at x = 266 um under
the VDD spine of the first tap. Each Metal1 rail met each 20 um TopMetal1
spine with a via stack as wide as the spine, which blocked every vertical
track of Metal2 to Metal5 under it at every row. The stacks now keep to four
columns of cuts.

The last edges lay where an SRAM's pin edge cut a gcell and left it one
track. Each pin edge now lies 0.5 to 1.5 um past a gcell line, by moving the
macro a whole number of rows.

Runs
----

All runs at 8 threads from synthesis of commit 0bfd5a4, judged at global
route. Tracks over are those left after repair, with the edges in brackets.

==================================================  ===================
Run                                                 Tracks over (edges)
==================================================  ===================
52% outline, adjustments 0.65 / 0.5 / 0.15, halo 10  1,069 (939)
adjustments 0.4 / 0.3 / 0.15                        64 (59)
adjustments 0.4 / 0.3 / 0.05 / 0.25 / 0.15          116 (105)
cell-free mouth 40 um west of the column            71 (69)
mouth 40 um either side of the column edge          52 (46)
halo 20                                             23 (21)
halo 20, no mouth                                   51 (48)
halo 20, mouth 60 um                                32 (29)
halo 30                                             2,946 (2,738)
halo 20, mouth 40, spine via stacks of 4 columns    2 (2)
the same with stacks of 2 columns                   2 (2)
pin edges past a gcell line                         1 (1), on TopMetal1
no adjustment on TopMetal1                          0
==================================================  ===================

The closing run's final congestion report:

::

   Total          2584604        616346           23.85%             0 /  0 /  0

.. image:: images/16_congestion_closed.png
   :width: 300

The detailed router then routed it with no violation in 15 s, and the ECO
stage found nothing to repair. Routed utilization is 51.94%, with 0.847 mm2
of cells. The change from run to run of about 30 tracks between the runs with
halo 20 is the placer's response to each floorplan, not a trend. Antenna
violations after global route (95 to 126) are repaired in the same stage.
The closing map is drawn by the own check route-overflow, which fails on any
edge over the adjusted capacity and on a stage log that never wrote the
report.
