Release 1.1: functional ECO on the 1.0 database
===============================================

Release 1.0 reserved the periodic bytes of an endpoint a second time when a
Configure Endpoint set its add flag without its drop flag while it was
enabled, and never released the first reservation. The interface
specification now takes such a flag as a drop and an add. The fix is one
line of the sequencer (eco/01), which also ORs the add flags into the drop
mask, so the drop pass reads the output context of every added endpoint and
releases what a live one holds.

The bench on the 1.0 RTL
------------------------

``make eco1-bench-on-1.0`` applies every patch of eco/ but the fix to a copy
of the 1.0 sources and runs the bandwidth run in Verilator. It failed 25
checks, the first of them:

::

   BENCH FAIL at 131280.0 ns, cycle 16410: event 81 (command type 12, slot 6, case "fill to budget"): completion code 8, expected 1
   BENCH FAIL at 131280.0 ns, cycle 16410: at event 81: memory at 0000000300006000 is 10000006000000000003000008400000, expected 18000006000000000003000040400000 (dword mask 1111)
   BENCH FAIL at 132976.0 ns, cycle 16622: event 82 (command type 12, slot 6, case "one byte more"): completion code 1, expected 8
   BENCH FAIL at 134208.0 ns, cycle 16776: event 83 (command type 12, slot 4, case "re-add at budget"): completion code 8, expected 1
   BENCH FAIL at 165256.0 ns, cycle 20657: event 92 (command type 12, slot 10, case "add reads output"): completion code 1, expected 5

The slot that re-added its interrupt endpoint was refused a second endpoint
that fills the microframes exactly to BW_BUDGET, and then took one that
exceeds it by a byte, because the ledger still held the first reservation.
The same run on the patched RTL passes in Verilator and in the simulator.

The ECO
-------

``make eco1`` works on the routed 1.0 database (6_final.odb), which make
rebuilds from the 1.0 sources. It synthesizes the patched RTL with the 1.0
settings (the netlist is 39,256 cells against 39,212), and copies the fan-in
cones of the registers named in eco/registers.txt, the 31 bits of the
sequencer's drop mask, from that netlist into the database. A cone ends at a
register, a macro, a port or a cell that the RTL instantiates. Each leaf is
read from the buffered copy of its net nearest to the drop mask, and seven
buffers take the new loads of register outputs that would pass the fanout
limit of 8 (two 1.0 loads move behind them). The 226 gates of the 1.0 cones
that then drive nothing are removed. Only the new cells are legalized, into
the room of the fill cells, which are then placed again, and only the 522
nets whose pins changed are routed again. A timing round of the flow's own
ECO stage, which repairs only what misses, then found nothing to repair.

The layout has no spare cells, so this is an all-layer ECO. The table is
``make eco1-changes``, counted in 10 um tiles that hold a changed cell or a
wire of a net whose wiring changed, before or after.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layer
     - Wire before (um)
     - Wire after (um)
     - Tiles
     - Area (um2)
   * - cells (base layers)
     -
     -
     - 311
     - 31,100
   * - Metal1 (vias)
     -
     -
     - 518
     - 51,800
   * - Metal2
     - 11,758
     - 16,099
     - 825
     - 82,500
   * - Metal3
     - 13,466
     - 19,100
     - 874
     - 87,400
   * - Metal4
     - 18,255
     - 21,781
     - 1,415
     - 141,500
   * - Metal5
     - 3,456
     - 5,271
     - 489
     - 48,900
   * - TopMetal1
     - 449
     - 572
     - 60
     - 6,000
   * - any layer
     -
     -
     - 1,870
     - 187,000

360 logic cells (3,045 um2) were added and 226 (1,943 um2) removed; 549 fill
cells were added and 608 removed, and 117 fill cells kept their name but changed size.
No other cell moved or changed size, and 875 nets have other wiring, of which
522 changed their pins and the rest were moved by the router. The changed
area is 4.9% of the die.

What failed on the way
----------------------

- An equivalence run of the 1.0 netlist against the patched RTL, meant to
  find the changed registers, ended without an answer after 15 minutes,
  though its diagnosis named drop_mask[2] to [31]. The registers are
  therefore named in eco/registers.txt, and the equivalence of the ECO
  netlist with the patched RTL is what shows that the list is complete.
- The first timing round ran at the flow's margins, because six register
  outputs broke the fanout limit. It repaired every 1.0 path inside the
  margins and added 449 cells, most of them hold buffers far from the patch.
  The patch now buffers those outputs itself, and the ECO's timing round
  repairs only what misses. repair_design, tried in between, buffered 54
  nets for laypnr's own rules and resized cells that then overlapped their
  locked neighbours.
- The first cones reached through the core reset bypass mux to the
  core_rst_n and test_mode ports. The copied mux loaded the reset input
  buffer, and the timing model's setup on core_rst_n rose by 0.47 ns at the
  slow corner. Cones now end at cells that the RTL instantiates, and leaves
  are taken from the nearest buffered copy.
- A fanout buffer and its net had the same name, which stopped sign-off's
  netlist reader. New nets now take the prefix eco1_net.
- The frozen table first excused the added cells and the fill cells, which
  the check does not count as changes, and it failed on excuses that match
  nothing. Only the removed gates are listed now.
- Sign-off runs the bench from the project root, where the bench's case
  path named the 1.0 cases, so its bandwidth run passed on stale cases and
  the random run failed. The 1.1 bench takes +cases, and the 1.1 design file
  names the patched folder.

Sign-off
--------

``signoff run signoff/xhci_ccm_eco1.toml --record`` on the ECO layout of
commit e27dd5c passed 28 checks, DRC with the kit's extra rules and LVS
among them, and wrote the figures to runs/signoff.csv. Power and IR had been
given the functional workload by a run name that the patched bench no longer
has, and the rebuilt check ran before the 1.1 models were written; both were
run again with ``--only power,ir,rebuilt --record`` and passed.

::

   PASS  frozen       7 of 7 items passed, 659 s
   PASS  rtl          6 of 6 items passed, 929 s
   PASS  slack        78 of 78 items passed, 1170 s
   PASS  gatesim      24 of 24 items passed, 1467 s
   PASS  routing      6 of 6 items passed, 1509 s
   PASS  lvs          13 of 13 items passed, 2171 s
   PASS  mutants      2 of 2 items passed, 2449 s
   PASS  drc          3 of 3 items passed, 4490 s
   PASS  goals        9 of 9 items passed, 0 s

The goals hold the ECO to its planned size: 360 cells added (at most 386),
226 removed (at most 356), none moved or resized, and 875 nets routed again
(at most 1,000).

Worst paths
-----------

Sign-off's worst slacks are those of 1.0 within 2 ps: setup +0.366 ns at the
slow corner (1.0: +0.366 ns) and hold +0.068 ns at the fast corner (1.0:
+0.069 ns), both on paths that the ECO does not touch. The paths into the
drop mask, timed by ``make eco1-paths`` in functional mode with each
release's sign-off parasitics, keep their slack within 13 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Into the drop mask
     - Release 1.0
     - Release 1.1
   * - setup, slow corner
     - +2.123 ns (drop_mask[15]/D)
     - +2.135 ns (drop_mask[13]/D)
   * - hold, fast corner
     - +0.157 ns (drop_mask[19]/SCD)
     - +0.152 ns (drop_mask[28]/SCD)

The worst hold paths into the drop mask end on the scan input, since the
functional data paths are longer, and both are above the block's worst. The
first cones of the ECO, which read the registers through the reset bypass
mux and its ports, had left 0.804 ns of setup slack into the drop mask.
