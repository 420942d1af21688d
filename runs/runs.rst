Runs
====

Each row is a flow run that decided something; its record is named in the
first column. Timing of placed runs is placed timing with ideal clocks: setup
at the slow corner and hold at the fast corner, 5% OCV and the uncertainty in.
Later runs give the flow's own timing at the stage reached, with propagated
clocks and hold with the 0.1 ns that repair keeps in hand, or sign-off's where
the record ran its timing checks (marked s). Overflow is global placement's
for placed runs and, for routed ones, the tracks that global route leaves over
the adjusted layer capacity, all of them on free tracks. DRC is the router's
count of violations.

====================================  ==================  ========  ========  ========  ========  =====  ============
Run                                   Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area
                                                                                (ns)                       (um2)
====================================  ==================  ========  ========  ========  ========  =====  ============
`01_power_grid_vias`_                 power grid          n/a       n/a       n/a       n/a       n/a    n/a
`02_scan_tie_repair`_                 scan stitch         n/a       n/a       n/a       0.100     n/a    n/a
`03_equivalence_open_values`_         detailed placement  n/a       n/a       n/a       n/a       n/a    n/a
`04_placement_cache_stub`_            detailed placement  -0.545    -3.478    -0.235    0.099     n/a    521,397
`08_full_rtl_placement`_              detailed placement  -0.130    -0.130    +0.093    n/a       n/a    n/a
`09_clock_trees`_                     clock tree          +0.312    0.000     +0.100    n/a       n/a    n/a
`10_global_route_congestion`_         detailed route      +0.478    0.000     +0.100    451       0      848,118
`11_scan_ports`_                      GDS                 -0.154 s  -0.354 s  +0.107 s  786       0      862,602
`12_routed_layout`_                   GDS                 +0.419 s  0.000 s   +0.102 s  704       0      848,793
`13_scan_group_balance`_              detailed placement  +0.043    0.000     +0.096    n/a       n/a    n/a
`14_first_signoff`_                   GDS, sign-off       +0.417 s  0.000 s   +0.086 s  n/a       0      848,660
`15_eco_stage`_                       ECO on a copy       +0.487 s  0.000 s   +0.146 s  n/a       0      849,700
`16_global_route_overflow`_           GDS                 +0.355    0.000     +0.062    0         0      847,245
`17_closure_signoff`_                 GDS, sign-off       +0.366 s  0.000 s   +0.069 s  0         0      847,245
`18_release`_                         GDS, release        +0.366 s  0.000 s   +0.069 s  0         0      847,245
`19_eco1`_                            ECO, sign-off       +0.366 s  0.000 s   +0.068 s  0         0      848,346
`20_release_1_1`_                     ECO, release        +0.366 s  0.000 s   +0.068 s  0         0      848,346
`21_decap`_                           GDS, drc and lvs    +0.335    0.000     +0.062    n/a       0      n/a
`22_release_1_2_layout`_              GDS, sign-off       +0.227 s  0.000 s   +0.079 s  0         0      860,773
`23_release_1_2`_                     GDS, release        +0.227 s  0.000 s   +0.079 s  0         0      860,773
`24_power_1_1_to_1_2`_                power reports       n/a       n/a       n/a       n/a       n/a    n/a
`25_release_1_3_layout`_              ECO, sign-off       +0.080 s  0.000 s   +0.079 s  n/a       0      860,773
`26_release_1_3`_                     ECO, release        +0.080 s  0.000 s   +0.079 s  n/a       0      860,773
`27_eco2_stop_last_entry`_            ECO, sign-off       +0.080 s  0.000 s   +0.079 s  n/a       0      860,773
`28_release_1_4_layout`_              GDS, sign-off       +0.202 s  0.000 s   +0.076 s  0         0      792,169
`29_release_1_4`_                     GDS, release        +0.202 s  0.000 s   +0.076 s  0         0      792,169
`30_release_1_5_layout`_              GDS, sign-off       +0.283 s  0.000 s   +0.083 s  2         0      780,010
`31_release_1_5_signoff`_             GDS, ECO, sign-off  +0.316 s  0.000 s   +0.050 s  0         0      786,038
`32_release_1_5`_                     GDS, release        +0.316 s  0.000 s   +0.050 s  0         0      786,038
====================================  ==================  ========  ========  ========  ========  =====  ============

.. _01_power_grid_vias: 01_power_grid_vias.rst
.. _02_scan_tie_repair: 02_scan_tie_repair.rst
.. _03_equivalence_open_values: 03_equivalence_open_values.rst
.. _04_placement_cache_stub: 04_placement_cache_stub.rst
.. _08_full_rtl_placement: 08_full_rtl_placement.rst
.. _09_clock_trees: 09_clock_trees.rst
.. _10_global_route_congestion: 10_global_route_congestion.rst
.. _11_scan_ports: 11_scan_ports.rst
.. _12_routed_layout: 12_routed_layout.rst
.. _13_scan_group_balance: 13_scan_group_balance.rst
.. _14_first_signoff: 14_first_signoff.rst
.. _15_eco_stage: 15_eco_stage.rst
.. _16_global_route_overflow: 16_global_route_overflow.rst
.. _17_closure_signoff: 17_closure_signoff.rst
.. _18_release: 18_release.rst
.. _19_eco1: 19_eco1.rst
.. _20_release_1_1: 20_release_1_1.rst
.. _21_decap: 21_decap.rst
.. _22_release_1_2_layout: 22_release_1_2_layout.rst
.. _23_release_1_2: 23_release_1_2.rst
.. _24_power_1_1_to_1_2: 24_power_1_1_to_1_2.rst
.. _25_release_1_3_layout: 25_release_1_3_layout.rst
.. _26_release_1_3: 26_release_1_3.rst
.. _27_eco2_stop_last_entry: 27_eco2_stop_last_entry.rst
.. _28_release_1_4_layout: 28_release_1_4_layout.rst
.. _29_release_1_4: 29_release_1_4.rst
.. _30_release_1_5_layout: 30_release_1_5_layout.rst
.. _31_release_1_5_signoff: 31_release_1_5_signoff.rst
.. _32_release_1_5: 32_release_1_5.rst
