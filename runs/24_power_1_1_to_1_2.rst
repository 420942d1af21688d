Functional power from release 1.1 to 1.2
========================================

Functional power rose from 63.22 mW in release 1.1 to 64.67 mW in release
1.2, although 73 flip-flops were removed. Nothing was rerun for this record.
The figures are the power groups of two sign-off runs, both on the workload
run of the bench (test=workload) in functional mode at the typical corner
(typ_1p20V_25C), with 100% of the pins annotated:

- release 1.1, the recording run of xhci_ccm_eco1, whose figures commit
  a663e81 entered in runs/signoff.csv (63.2199 mW, 175,874 pins);
- release 1.2, the recording run of xhci_ccm at commit a883b1c (64.6658 mW,
  176,841 pins).

::

   1.1  total  63.22 mW on the run +test=workload +cases=build/eco1/src/tests/cases, mode func, corner typ_1p20V_25C
   1.2  total  64.67 mW on the run test=workload, mode func, corner typ_1p20V_25C

A later run of the xhci_ccm_eco1 configuration ended its power check in an
error, because the workload that it named was not one of the bench's runs,
and gave no power figure. It is not the recorded run and was not used.

Groups
------

Leakage is part of each group and is also given on its own.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Difference (mW)
   * - clock network
     - 17.304
     - 19.043
     - +1.739
   * - registers
     - 38.692
     - 38.337
     - -0.355
   * - combinational
     - 1.766
     - 1.832
     - +0.065
   * - macros
     - 5.458
     - 5.455
     - -0.003
   * - total
     - 63.220
     - 64.666
     - +1.446
   * - leakage, in the groups above
     - 0.013
     - 0.043
     - +0.030

Cause
-----

The whole rise is in the clock network, which the 1.2 layout rebuilt. Its
leaf level has about as many drivers as before (1,060 against 1,067), and
their switching power is nearly unchanged (6.38 mW against 6.51 mW), since
they drive the same register clock pins. Their internal power rose from 2.96
mW to 6.58 mW. The 1.1 tree drove 690 of its leaf clusters through inverters
(637 sg13g2_inv_4, 40 sg13g2_inv_8, 13 sg13g2_inv_16), whose internal power is
about 1.4 uW each on this workload, while the 1.2 tree drives every leaf through a
buffer (697 sg13g2_buf_4 at 4.6 uW, 336 sg13g2_buf_8 at 9.1 uW). A buffer
switches two stages on each clock edge. The upper levels of the 1.2 tree are
lighter (231 buffers against 249, and 94 sg13g2_buf_16 against 156), so
they take 6.01 mW against 7.77 mW, which gives back 1.76 of the 3.50 mW
that the leaves added.

The registers group fell by 0.355 mW. The functional flip-flops went from
7,532 to 7,459 (60 fewer in the DMA arbiter and 13 fewer in the cache), and
73 flip-flops at the mean of 5.1 uW each come to 0.37 mW. The 53 spare
flip-flops have their inputs tied and show leakage only.

Leakage rose by 0.030 mW, of which the 40,213 decap cells take 29.7 uW and
the 1,219 spare cells 0.17 uW. The combinational and macro groups moved by
less than 0.07 mW.

What was not checked
--------------------

The two runs read their stimuli from the sources of their own release (the
1.1 run from the patched copy of the cases), so the activity was not compared
net by net. Which tree builder settings led to buffers at every leaf was not
traced.
