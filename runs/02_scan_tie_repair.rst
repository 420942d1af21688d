Scan stitch: the temporary tie was buffered
===========================================

The scan swap ties every scan enable and scan data pin to one tie-low cell
until the stitch after global placement. Timing-driven global placement saw a
net of 9,600 pins over the fan-out limit and buffered it, so that after the
stitch one pin was still on the tie::

  Error: resize.tcl, 5 scan stitch: 1 scan pins are left on the tie

The tie net is now kept from repair until the stitch frees it. The stitch
then found all 4,808 flops in their groups, built 24 chains and one lockup
latch, and a scan_en tree of four levels::

  [INFO FLW-0902] scan stitch: 4808 flops in 24 chains, 1 lockup latches, scan_en tree of 4 levels

===========================  ======  =====
Figure                       Before  After
===========================  ======  =====
pins left on the tie         1       0
chains                       none    24
lockup latches               none    1
===========================  ======  =====
