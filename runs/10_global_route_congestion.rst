Global route: demand over the adjusted capacity
===============================================

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
the first global route of the complete RTL ended with demand over the
capacity that the adjustments leave, though on no edge over the tracks that
exist::

  [INFO GRT-9010] 353 gcell edges exceed the adjusted capacity by 436 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (964.8, 1123.2) (993.6, 1152.0) um: 106% of what detailed routing can fill; 0.0% of the die is above 100%.

The router stops its rounds once every edge that is over has free tracks, so
more rounds change nothing: with 100 allowed it stopped after 22. The
congestion map puts half of the excess at the west mouth of the channel
between the data SRAMs 2 and 3, where the cache lanes, the sequencer and the
validator meet, and along the data SRAMs' pin edges. Of 485 tracks, 207 were
horizontal and 184 vertical in the logic beside the SRAM column, and 78
vertical over the SRAMs, where only TopMetal1 runs north to south. The channel
itself was 31% full of cells, so logic crowding into it is not the cause.

Three changes were judged at global route and none was kept. A lower
placement density spread the logic a little and changed next to nothing. A
lower demand target for the placer's routability mode doubled the excess. A
core sized from the synthesized area, 9% larger, raised it to 1,064 tracks,
since its wires grew longer. The detailed router then routed the plan-sized
layout with 451 tracks over the adjusted capacity in 34 s, with no violation
left and no antenna fault.

==========================================  ===================  ====================
Run                                         Tracks over (edges)  Detailed route
==========================================  ===================  ====================
placement density 0.55                      436 (353)            not run
placement density 0.45                      396 (352)            not run
placer's demand target 0.85                 709 (555)            not run
core sized from synthesis                   1,064 (899)          not run
placement density 0.55, next RTL            451 (374)            0 violations, 34 s
==========================================  ===================  ====================

The excess moves with each change of the RTL (436 to 978 tracks over the runs
that followed), and every detailed route so far ended with no violation. The
adjustments stay as they are.
