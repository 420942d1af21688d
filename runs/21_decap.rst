Decap cells
===========

The layouts of releases 1.0 and 1.1 carry fill cells only. Decap cells were
left out because the kit's rule M1.b (Metal1 space or notch, 0.18 um) was
said to break beside them, and because decap cells added after routing can
come too close to routed wires. For release 1.2 that cause was tested once on
the routed layout of commit 1ab3c7d (the 1.1 RTL folded into the sources,
before the removal of unreachable logic and the spare cells), and decap cells
were then placed before detailed routing, where the router sees them. All
runs were at 8 threads from synthesis.

Decap after routing
-------------------

The routed database (5_2_route) was filled the way the fill step fills it
when decap cells are in FILL_CELLS, with the platform's own list
(sg13g2_fill_1, sg13g2_fill_2, sg13g2_decap_4, sg13g2_decap_8). The step
placed 102,517 sg13g2_decap_8 and 9,538 sg13g2_decap_4 in 1.37 mm2, and the
GDS was streamed from that database. The kit's deck found no marker, in
the Metal1 rules alone and in sign-off's whole run with the extra rules:

::

   run_drc.py --table=metal1 --disable_extra_rules --no_density
   KLayout DRC Check Passed: No DRC violations detected in the layout.

   signoff run (a copy of the configuration on that layout) --only drc
   PASS  drc          3 of 3 items passed, 6126 s
   deck: ran 862 KLayout rules
   gds/cells: 0 cells differ between the GDS and the database

   signoff run (the same copy) --only routing
   PASS  routing      6 of 6 items passed, 3225 s

==========  =======  ========================================
Rule        Markers  Cells on each side
==========  =======  ========================================
M1.b        0        none
all others  0        none
==========  =======  ========================================

So the cause given for leaving decap out did not appear on this layout.

The cells' own metal agrees with that. The nearest Metal1 of either decap
cell to its side edge is 0.130 um (sg13g2_decap_4) and 0.155 um
(sg13g2_decap_8), and of every other cell in the library at least 0.105 um
(sg13g2_and2_1), so two abutting cells keep at least 0.235 um. The router
draws no Metal1 wire here (signals route from Metal2 up, and the routed
layout has 0 um of Metal1 wire), so the only Metal1 beside a decap cell is
pin metal and the via landings on the neighbours' pins.

scripts/marker_cells.py lists the instances on both sides of each marker
from the DEF and the GDS. It found no marker in any report of these runs,
and was seen to list one marker planted between a sg13g2_decap_4 and a
sg13g2_nand2b_1 of that layout and to exit with 1.

Decap before detailed routing
-----------------------------

Since no neighbour was found to be illegal, flow/decap.tcl (the hook before
detailed routing) puts sg13g2_decap_8 and then sg13g2_decap_4 into free
runs of sites without a border, after the clock trees, their repair and
global routing. The cells are fixed and joined to VDD and VSS, the placement
blockages at the SRAM channel mouths stay empty, and no logic cell moves.
Fill cells take the sites that are left after routing.

Decap in every free run placed 112,065 cells. The router ended with no
violation, in 35 s against 24 s without them, and the wire length changed by
16 um. Sign-off's routing check could not judge that layout:

::

   ERROR routing      5 of 6 items passed, 1974 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

That run had 3 jobs on a loaded machine, and its tile held 2.66 million
Metal1 shapes. With 4 jobs the same check passed the layout with decap
added after routing, which has as many decap cells, but each of its two
tiles took about 25 of the 30 minutes allowed. A check that cannot run
fails, so the layout with decap in every free site was not taken, and its
DRC and LVS were stopped. Decap is now limited to the sites where
the current steps are largest (DECAP_REGIONS = clock sram): within 10 um of
every cell that drives a clock net, and within 40 um of every SRAM, which is
its 20 um halo and the first 20 um of rows. That takes a third of the cells
and of the leakage. The same routing check of this layout (2.06 million
Metal1 shapes, 4 jobs) finished its first tile in 9 minutes and passed.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Region
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Area (um2)
     - Capacitance (nF)
     - Leakage slow, typical, fast (uW)
   * - beside clock-tree cells
     - 24,625
     - 4,374
     - 344,502
     - 0.95
     - 5.3, 21.2, 78.8
   * - along the SRAMs
     - 8,066
     - 886
     - 108,875
     - 0.30
     - 1.7, 6.7, 25.0
   * - elsewhere
     - 0
     - 0
     - 0
     - 0
     - 0
   * - every free site (not taken)
     - 102,538
     - 9,527
     - 1,371,458
     - 3.81
     - 21.2, 84.9, 315.2

Leakage is the sum of the kit's Liberty figures (197.3 and 98.6 pW a cell
at 1.08 V and 125 C, 791.2 and 395.6 pW at 1.20 V and 25 C, 2,937 and
1,469 pW at 1.32 V and -40 C). The flow's own power report at the slow
corner agrees: leakage rose from 60.9 to 67.9 uW. Capacitance is an
estimate from an AC analysis of the cells' transistor netlists at the
typical corner and 1.20 V (17.9 and 35.5 fF a cell), without layout
parasitics.

A rail here is one Metal1 followpin at a row edge, carrying VDD or VSS and
shared by the rows on either side of it. Each decap cell counts once on the
VDD rail and once on the VSS rail of its row.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Net
     - Rails
     - Rails with decap
     - Decap cells a rail, least, median, most
     - Capacitance a rail, least, median, most (pF)
   * - VDD
     - 313
     - 308
     - 6, 105, 495
     - 0.20, 3.46, 16.97
   * - VSS
     - 314
     - 309
     - 6, 103, 489
     - 0.20, 3.38, 16.80

The flow's figures of the layout without decap and with the chosen decap,
at 8 threads from the same synthesis:

==================================  ===========  ===========
Figure                              Fill only    Decap, clock and SRAM
==================================  ===========  ===========
decap cells                         0            37,951
router violations                   0            0
wire length (um)                    4,492,700    4,492,700
setup WNS, slow (ns)                +0.334       +0.335
hold WNS, fast (ns)                 +0.062       +0.062
leakage, slow (uW)                  60.9         67.9
==================================  ===========  ===========

The chosen layout was judged with sign-off's routing check (4 jobs) and
with its drc and lvs checks (3 jobs):

::

   PASS  routing      6 of 6 items passed, 1232 s
   PASS  lvs          13 of 13 items passed, 3805 s
   PASS  drc          3 of 3 items passed, 6182 s

The kit's Metal1 rules run alone on the same GDS found no marker either, so
M1.b holds beside every decap cell of this layout.

In the release layout
---------------------

The same hook and settings gave the layout of release 1.2 (runs/22) 40,213
decap cells in 481,251 um2. Sign-off's drc, routing and lvs checks passed on
it, with its timing, power and ir checks.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Region
     - sg13g2_decap_8
     - sg13g2_decap_4
     - Area (um2)
   * - beside clock-tree cells
     - 24,756
     - 4,412
     - 346,442
   * - along the SRAMs
     - 10,040
     - 1,005
     - 134,810
   * - elsewhere
     - 0
     - 0
     - 0

On the rails, 313 VDD and 314 VSS, the median rail carries 110 and 108 decap
cells and the fullest 573 and 552. Their leakage from the kit's Liberty is
7.4 uW at the slow corner, 29.7 uW at the typical corner and 110 uW at the
fast corner.

The ECO stage took every decap cell out with the fill cells before a repair
and refilled with fill cells alone. It had nothing to repair on these
layouts, and it now removes only the masters of FILL_CELLS.

Not checked
-----------

Sign-off's ir check is static, so the dynamic drop that decap serves is not
measured. The capacitance figures are estimates without layout parasitics.
