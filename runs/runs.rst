Runs
====

Each row is a flow run that decided something; its record is named in the
first column. Timing is placed timing with ideal clocks: setup at the slow
corner and hold at the fast corner, 5% OCV and the uncertainty in. Routing has
not been run, so no DRC count exists yet.

====================================  ==================  ========  ========  ========  ========  =====  ============
Run                                   Stage reached       WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Cell area
                                                                                (ns)                       (um2)
====================================  ==================  ========  ========  ========  ========  =====  ============
`01_power_grid_vias`_                 power grid          n/a       n/a       n/a       n/a       n/a    n/a
`02_scan_tie_repair`_                 scan stitch         n/a       n/a       n/a       0.100     n/a    n/a
`03_equivalence_open_values`_         detailed placement  n/a       n/a       n/a       n/a       n/a    n/a
`04_placement_cache_stub`_            detailed placement  -0.545    -3.478    -0.235    0.099     n/a    521,397
====================================  ==================  ========  ========  ========  ========  =====  ============

.. _01_power_grid_vias: 01_power_grid_vias.rst
.. _02_scan_tie_repair: 02_scan_tie_repair.rst
.. _03_equivalence_open_values: 03_equivalence_open_values.rst
.. _04_placement_cache_stub: 04_placement_cache_stub.rst
