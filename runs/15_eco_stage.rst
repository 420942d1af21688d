ECO stage after detailed routing
================================

The ECO stage (``flow/eco.tcl``, make target ``eco``) runs between the route
and final stages. It reads the routed database with its fill cells,
``5_route.odb``, and writes ``5_3_eco.odb`` and the record
``reports/.../5_3_eco.txt``. The final stage reads ``5_3_eco.odb`` in place of
``5_route.odb``.

The stage times the flow constraints, read as the repair after the tree reads
them, at the slow and fast corner. It takes sign-off's parasitics for each
corner where a sign-off run wrote them after the routed database, from a
layout with the same nets, and where they annotate every driver. Otherwise the
flow's own extraction serves both corners, and the record says so. A file of a
layout that an earlier round changed would time the nets split by new buffers
too short, so such a file is refused by its net count.

Repair runs only when some setup or hold slack is negative at either corner,
or a slew, capacitance or fanout limit is broken. It then aims at the flow's
margins (0.2 ns setup, 0.1 ns hold, 20% of each capacitance and slew limit).
The routed layout keeps some 50 endpoints with fast hold slack between 0 and
0.1 ns, and a trigger at the margins would make every round an ECO of several
hundred hold buffers. With nothing to repair, the stage copies the database
and records no change.

A repair removes the fill cells, opens an incremental global route, and runs
repair_design and repair_timing at both corners. Cells that kept their master
and place are LOCKED while detailed placement legalizes the new and resized
ones, and are PLACED again after it. The wires of every net whose pins
changed are destroyed, the global route is closed, and only those nets are
routed in detail. Antennas are checked and repaired, fill cells are placed,
and the supplies are connected. The router's own check and check_antennas
then judge the result, and the extraction that gives the figures after the
repair runs once the database is written. The stage fails on a crash, a
missing input, an unrouted net or a report it can't read. What is left
failing is recorded, not fixed or failed.

Test runs
---------

Four runs were made at 4 threads on copies of the routed database of commit
a5fdddf, through a copy of the flow's makefile that includes the stage and
gives the final stage its new input:

::

   make eco                                 # flow's extraction
   make eco ECO_SPEF_DIR=OUT/parasitics     # sign-off's SPEF of the same layout
   make final                               # the ECO, then do-6_1_fill.sdc do-6_final.sdc do-6_report

The damaged copy was made by a script kept outside the project. It set the
six strongest signal buffers (sg13g2_buf_8, 4 to 7 loads) and 12 cells on the
two worst setup paths at the slow corner to drive strength 1, removed the
eight hold delay cells (sg13g2_dlygate4sd3_1) nearest to failing hold at the
fast corner, and routed the changed nets again with no router violation.

==========================  ==========  =============  =============  ==========  =================  ==========  ======
Run                         Parasitics  Setup slow     Hold fast      Slew        Cells added,       Nets        Time
                                        (ns)           (ns)           violations  resized            routed      (s)
==========================  ==========  =============  =============  ==========  =================  ==========  ======
routed layout               flow        +0.429         +0.050         0           no change          0           11.7
routed layout               sign-off    +0.431         +0.052         0           no change          0           7.7
damaged copy                flow        -0.443/+0.310  +0.008/+0.113  4/0         531, 26            961         37.8
damaged copy                sign-off    -0.519/+0.369  -0.012/+0.113  4/0         704, 44            1,249       33.8
==========================  ==========  =============  =============  ==========  =================  ==========  ======

Figures are before and after the ECO. After a repair they come from the
flow's extraction of the written database. Times are the stage's own, and
make adds about 2 s for the platform's settings. On the damaged copy, make
final ran the ECO and the final stage in 52 s, and a second call did
nothing. In every run the router's check found no violation and
check_antennas none, no unchanged cell moved, and capacitance and fanout were
clean. The router also moved the wires of 128
and 168 nets that the repair had not touched. Run again, the repair with
sign-off's parasitics gave the same record and the same final DEF.

Sign-off's slack and electrical checks on the damaged copy, and on its ECO
result after the final stage, where placement, antenna and routing were run
too:

::

   damaged copy
   FAIL  electrical   29 of 37 items passed
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bw/u_ledger_3/u_macro/A_BIST_ADDR[7] 0.8363 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 4 pins over; worst u_bw/u_ledger_3/u_macro/A_BIST_ADDR[7] 0.4892 ns (at most 0.476)
   FAIL  slack        76 of 78 items passed
           fail setup/func/slow_1p08V_125C: -0.29668 ns (at least 0), ctx_rsp_ready to u_cache/rsp_data[116]$_DFFE_PP_/D; 8 of 16473 endpoints miss, by 1.683 ns in all
   figures: period_ns=8 setup_slack_ns=-0.29668 hold_slack_ns=0.042202

   after the ECO
   PASS  electrical   37 of 37 items passed, 393 s
   PASS  slack        78 of 78 items passed, 395 s
   figures: period_ns=8 setup_slack_ns=0.48731 hold_slack_ns=0.14627
   PASS  placement    3 of 3 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  routing      6 of 6 items passed, 604 s

The routed layout itself passed the same two checks with setup slack
+0.489 ns and hold slack +0.096 ns.

Hold padding is most of a repair. Of the 704 cells added with sign-off's
parasitics, 681 are hold buffers (646 of them sg13g2_buf_1) for the 55
endpoints below the 0.1 ns margin at the fast corner, 0.3% of the cell
area. The damage took fast
hold to +0.008 ns under the flow's extraction, and only sign-off's
fast-corner parasitics showed it failing, by 12 ps. The flow constraints time
every mode at once, so the stage reads setup 0.22 ns worse than sign-off's
functional mode on the damaged copy.

Not run: the DRC and LVS decks and the other sign-off checks on the ECO
result, the round with a later sign-off run's parasitics through make
eco-round, and the stage in the flow's committed makefile.
