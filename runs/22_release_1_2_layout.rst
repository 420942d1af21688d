Release 1.2 layout
==================

Release 1.2 reruns the flow from synthesis at 8 threads on the outline, pins
and supply grid of release 1.0. The final layout of commit a883b1c (DEF
f8d9a924) took 3 min 14 s from synthesis to GDS. Its sign-off run is
``signoff run signoff/xhci_ccm.toml -j 8 --record`` on that layout.

Sources
-------

The 1.1 patches were folded into rtl/, model/ and tests/ at commit 1ab3c7d,
and the locked 1.1 testbench (tb/, tests/cases) was copied in. Against the
patched copy that the 1.1 ECO built, ``diff -r build/eco1/src/rtl rtl`` and
the same for tb/, model/ and design.json printed nothing, and the lock check
passed (``LOCK PASS``, 24 files). The removal of the unreachable logic
followed at commit 8ded089 (verification plan, Logic that serves no
function).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis at 8 threads
     - Cells (sign-off)
     - Flip-flops
     - Standard-cell area (um2)
   * - 1.1 RTL (1ab3c7d)
     - 39,256
     - 7,532
     - 658,522
   * - 1.2 RTL (8ded089)
     - 38,929
     - 7,459
     - 653,013

The goal of signoff/xhci_ccm.toml allows 39,256 less 80% of the 327 cells
saved, 38,994. The comparison of the two RTL versions from reset
(``make removal-equivalence``) ended without an answer after 1,238 s of
search and stands in signoff/pending. A copy with one payload bit inverted
was refused as NOT-EQUIVALENT in 88 s.

Global route
------------

The first layout with the removal, the spares and the decap left two gcell
edges one track over the adjusted capacity after repair, at the west mouth of
the channel between data SRAMs 0 and 1 (x 799 to 835 um, y 583 to 612 um).
The first route had three there, so repair did not cause them. Runs from the
same sources, judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Run
     - Edges over
     - Tracks over
   * - removal, spares, decap
     - 2
     - 2
   * - the same without spares
     - 8
     - 9
   * - the same without the eight channel islands
     - 2
     - 2
   * - cell-free mouth 80 um deep into the channel
     - 6
     - 6
   * - rows ended at the cell-free mouths
     - 7
     - 7
   * - soft blockage over each channel behind its mouth
     - 1
     - 1
   * - soft blockage and rows ended at the mouths
     - 0
     - 0

The spares were not the cause: without them the mouth was worse. The nets
of both pin edges of a channel enter it through its west mouth, and so did
the nets of the cells that global placement put in the channel (1,106 cells
in the data 0 and 1 channel, most of them cache lanes and memory BIST
compare logic). A soft blockage over each channel behind the mouth keeps
global placement out, while legalization and repair may still use it (658
cells stand there in the final layout). The last edge was vertical, with a
capacity of 18, under the TopMetal1 spine pair over the mouth, where the rail
of every row met the spines with a via stack although no cell may stand in
the mouth. The rows now end at the mouths, which gave the global router 657 more
units of capacity, and the route ends with no edge over:

::

   Total          2585261        617313           23.88%             0 /  0 /  0
   congestion map: 0 gcell edges over the adjusted capacity by 0 tracks ()
   route overflow: PASS

Spares and decap
----------------

The 53 spare islands (1,219 cells, 13,751 um2, 1.60% of the 860,773 um2 of
cells) and their tie cells are fixed after the power grid, eight of them in
the channels between SRAMs. The scan swap and stitch skip them, and the
chains hold every other flop. ``make spare-check`` passes, and
``make own-checks-refuse`` sees it refuse an untied input, a flop on a clock
tree, a missing island and a share of 3.13%. The decap hook of runs/21 placed
40,213 cells (481,251 um2) beside the clock trees and along the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (runs/19)
     - Release 1.2
   * - cell area, fill and decap excluded
     - 848,346 um2
     - 860,773 um2
   * - utilization, cells and SRAMs over the core
     - 51.97%
     - 52.30%
   * - hold buffers
     - 0.55%
     - 0.50%
   * - chain balance per group
     - 0.3%
     - 0.3%

Timing
------

Setup slack fell from +0.366 to +0.227 ns. The worst paths of both releases
run from a data SRAM's read data to the memory BIST's capture registers. In
1.1 the read data of data SRAM 1 reached its capture register 1.073 ns after
A_DOUT, and the register's clock arrived at 10.115 ns. In 1.2 the path from
data SRAM 0 takes 1.131 ns after A_DOUT, since the compare logic that global
placement had put in the channel now stands west of the mouth, and the
capture register's clock arrives at 10.016 ns, 0.099 ns earlier, on a
shorter branch of the rebuilt tree. The memory clock leads by 0.052 ns more,
which gives back part of it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst setup path, func, slow
     - 1.1, data 1 to one_capture[1]
     - 1.2, data 0 to one_capture[0]
   * - SRAM clock pin
     - 1.346 ns
     - 1.294 ns
   * - A_DOUT
     - 8.139 ns
     - 8.087 ns
   * - data at the register
     - 9.213 ns
     - 9.218 ns
   * - clock at the register
     - 10.115 ns
     - 10.016 ns
   * - slack
     - +0.366 ns
     - +0.227 ns

The other losses of more than 0.1 ns among the ten worst endpoints are of
single endpoints whose worst slack is far from binding. Lane registers of
the data SRAMs lost up to 0.81 ns (lane[186] at +0.409 ns) for the same
reason as the BIST registers. The capture-mode setup paths from scan_en lost
up to 1.46 ns each through the rebuilt scan enable tree, yet the worst
capture slack rose from +1.278 to +1.890 ns. The hold endpoints from scan_in
and along the shift ring lost up to 0.23 ns to a new stitch and sit at the
repair's 0.1 ns margin, and the worst hold slack rose from +0.068 to
+0.079 ns. The list (scripts/worst_paths.py on the timing tables of the
release 1.1 sign-off run of runs/20 and of this run; * marks a loss over
0.1 ns, the second column the change of that endpoint):

::

   func setup: worst +0.227 ns against +0.366 ns
    *+0.227   -0.199  setup         u_cache/u_data_0/u_macro/A_DOUT[42] -> u_mbist/one_capture[0]$_DFF_P_/D
    *+0.228   -0.138  setup         u_cache/u_data_1/u_macro/A_DOUT[39] -> u_mbist/one_capture[1]$_DFF_P_/D
    *+0.295   -0.169  setup         u_cache/u_data_0/u_macro/A_DOUT[35] -> u_mbist/zero_capture[0]$_DFF_P_/D
    *+0.300   -0.175  setup         u_cache/u_data_1/u_macro/A_DOUT[51] -> u_mbist/zero_capture[1]$_DFF_P_/D
     +0.305   -0.094  setup         u_cache/u_data_3/u_macro/A_DOUT[60] -> u_mbist/one_capture[3]$_DFF_P_/D
     +0.319   -0.081  setup         u_cache/u_data_2/u_macro/A_DOUT[26] -> u_mbist/zero_capture[2]$_DFF_P_/D
     +0.331   -0.088  setup         u_cache/u_data_3/u_macro/A_DOUT[50] -> u_mbist/zero_capture[3]$_DFF_P_/D
     +0.353   -0.016  setup         u_cache/u_data_2/u_macro/A_DOUT[49] -> u_mbist/one_capture[2]$_DFF_P_/D
    *+0.409   -0.807  setup         u_cache/u_data_2/u_macro/A_DOUT[58] -> u_cache/lane[186]$_DFFE_PP_/D
    *+0.423   -0.325  setup         u_cache/u_data_3/u_macro/A_DOUT[41] -> u_cache/lane[233]$_DFFE_PP_/D
   func hold: worst +0.079 ns against +0.068 ns
    *+0.079   -0.158  hold          scan_in[9] -> u_seq/slot_valid[29]$_DFFE_PN0P_/SCD
    *+0.084   -0.132  hold          scan_in[16] -> u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD
     +0.090   -0.097  hold          scan_in[18] -> u_cache/response_queue_data[246]$_DFFE_PP_/SCD
    *+0.094   -0.161  hold          scan_in[10] -> u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD
    *+0.098   -0.102  hold          scan_in[19] -> u_cache/response_queue_data[434]$_DFFE_PP_/SCD
    *+0.114   -0.144  hold          scan_in[17] -> u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD
     +0.120   -0.067  hold          u_seq/slot_valid[17]$_DFFE_PN0P_/Q -> u_seq/slot_valid[18]$_DFFE_PN0P_/SCD
    *+0.123   -0.600  hold          u_seq/work[33]$_DFFE_PP_/Q -> u_seq/u_base/u_macro/A_DIN[33]
     +0.124   -0.092  hold          scan_in[2] -> u_bw/class_change[17]$_DFFE_PN0P_/SCD
     +0.126   -0.078  hold          u_seq/bw_endpoint_bytes[21]$_DFF_P_/Q -> u_seq/bw_endpoint_bytes[23]$_DFF_P_/SCD
   mbist setup: worst +0.227 ns against +0.366 ns
    *+0.227   -0.199  setup         u_cache/u_data_0/u_macro/A_DOUT[42] -> u_mbist/one_capture[0]$_DFF_P_/D
    *+0.228   -0.138  setup         u_cache/u_data_1/u_macro/A_DOUT[39] -> u_mbist/one_capture[1]$_DFF_P_/D
    *+0.295   -0.169  setup         u_cache/u_data_0/u_macro/A_DOUT[35] -> u_mbist/zero_capture[0]$_DFF_P_/D
    *+0.300   -0.175  setup         u_cache/u_data_1/u_macro/A_DOUT[51] -> u_mbist/zero_capture[1]$_DFF_P_/D
     +0.305   -0.094  setup         u_cache/u_data_3/u_macro/A_DOUT[60] -> u_mbist/one_capture[3]$_DFF_P_/D
     +0.319   -0.081  setup         u_cache/u_data_2/u_macro/A_DOUT[26] -> u_mbist/zero_capture[2]$_DFF_P_/D
     +0.331   -0.088  setup         u_cache/u_data_3/u_macro/A_DOUT[50] -> u_mbist/zero_capture[3]$_DFF_P_/D
     +0.353   -0.016  setup         u_cache/u_data_2/u_macro/A_DOUT[49] -> u_mbist/one_capture[2]$_DFF_P_/D
    *+0.409   -0.807  setup         u_cache/u_data_2/u_macro/A_DOUT[58] -> u_cache/lane[186]$_DFFE_PP_/D
    *+0.423   -0.325  setup         u_cache/u_data_3/u_macro/A_DOUT[41] -> u_cache/lane[233]$_DFFE_PP_/D
   mbist hold: worst +0.079 ns against +0.068 ns
    *+0.079   -0.158  hold          scan_in[9] -> u_seq/slot_valid[29]$_DFFE_PN0P_/SCD
    *+0.084   -0.132  hold          scan_in[16] -> u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD
     +0.090   -0.097  hold          scan_in[18] -> u_cache/response_queue_data[246]$_DFFE_PP_/SCD
    *+0.094   -0.161  hold          scan_in[10] -> u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD
    *+0.098   -0.102  hold          scan_in[19] -> u_cache/response_queue_data[434]$_DFFE_PP_/SCD
    *+0.114   -0.144  hold          scan_in[17] -> u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD
     +0.120   -0.067  hold          u_seq/slot_valid[17]$_DFFE_PN0P_/Q -> u_seq/slot_valid[18]$_DFFE_PN0P_/SCD
    *+0.123   -0.600  hold          u_seq/work[33]$_DFFE_PP_/Q -> u_seq/u_base/u_macro/A_DIN[33]
     +0.124   -0.092  hold          scan_in[2] -> u_bw/class_change[17]$_DFFE_PN0P_/SCD
     +0.126   -0.078  hold          u_seq/bw_endpoint_bytes[21]$_DFF_P_/Q -> u_seq/bw_endpoint_bytes[23]$_DFF_P_/SCD
   shift setup: worst +2.167 ns against +1.989 ns
    *+2.167   -0.199  setup         u_cache/u_data_0/u_macro/A_DOUT[42] -> u_mbist/one_capture[0]$_DFF_P_/D
    *+2.168   -0.138  setup         u_cache/u_data_1/u_macro/A_DOUT[39] -> u_mbist/one_capture[1]$_DFF_P_/D
    *+2.235   -0.169  setup         u_cache/u_data_0/u_macro/A_DOUT[35] -> u_mbist/zero_capture[0]$_DFF_P_/D
    *+2.240   -0.175  setup         u_cache/u_data_1/u_macro/A_DOUT[51] -> u_mbist/zero_capture[1]$_DFF_P_/D
     +2.245   -0.094  setup         u_cache/u_data_3/u_macro/A_DOUT[60] -> u_mbist/one_capture[3]$_DFF_P_/D
     +2.259   -0.081  setup         u_cache/u_data_2/u_macro/A_DOUT[26] -> u_mbist/zero_capture[2]$_DFF_P_/D
     +2.271   -0.088  setup         u_cache/u_data_3/u_macro/A_DOUT[50] -> u_mbist/zero_capture[3]$_DFF_P_/D
     +2.293   -0.016  setup         u_cache/u_data_2/u_macro/A_DOUT[49] -> u_mbist/one_capture[2]$_DFF_P_/D
    *+2.349   -0.807  setup         u_cache/u_data_2/u_macro/A_DOUT[58] -> u_cache/lane[186]$_DFFE_PP_/D
    *+2.363   -0.325  setup         u_cache/u_data_3/u_macro/A_DOUT[41] -> u_cache/lane[233]$_DFFE_PP_/D
   shift hold: worst +0.097 ns against +0.080 ns
     +0.097   +0.014  hold          reg_wdata[14] -> u_regs/held_wdata[14]$_DFFE_PP_/D
     +0.100   +0.017  hold          reg_wdata[15] -> u_regs/held_wdata[15]$_DFFE_PP_/D
     +0.104   -0.002  hold          reg_req -> u_regs/reg_ack$_DFF_PN0_/D
     +0.111   -0.015  hold          u_regs/read_data[27]$_DFFE_PP_/Q -> u_regs/reg_rdata[27]$_DFFE_PN0P_/D
     +0.117   +0.032  hold          reg_wdata[26] -> u_regs/held_wdata[26]$_DFFE_PP_/D
     +0.117   +0.031  hold          reg_wdata[30] -> u_regs/held_wdata[30]$_DFFE_PP_/D
     +0.119   +0.006  hold          reg_addr[2] -> u_regs/held_addr[2]$_DFFE_PP_/D
     +0.119   +0.031  hold          reg_wdata[9] -> u_regs/held_wdata[9]$_DFFE_PP_/D
     +0.119   +0.024  hold          reg_wdata[28] -> u_regs/held_wdata[28]$_DFFE_PP_/D
     +0.120   +0.028  hold          reg_wdata[0] -> u_regs/held_wdata[0]$_DFFE_PP_/D
   capture setup: worst +1.890 ns against +1.278 ns
    *+1.890   -0.637  setup         scan_en -> u_cache/lane[231]$_DFFE_PP_/SCE
    *+1.891   -1.480  setup         scan_en -> u_check/read_low[49]$_DFFE_PP_/SCE
    *+1.892   -0.930  setup         scan_en -> u_cache/lane[194]$_DFFE_PP_/SCE
    *+1.892   -0.800  setup         scan_en -> u_cache/lane[203]$_DFFE_PP_/SCE
    *+1.894   -0.792  setup         scan_en -> u_cache/lane[253]$_DFFE_PP_/SCE
    *+1.895   -0.719  setup         scan_en -> u_cache/lane[248]$_DFFE_PP_/SCE
    *+2.117   -0.730  setup         scan_en -> u_mbist/zero_capture[1]$_DFF_P_/SCE
    *+2.127   -0.548  setup         scan_en -> u_cache/write_data[94]$_DFFE_PP_/SCE
    *+2.127   -0.995  setup         scan_en -> u_seq/work[113]$_DFFE_PP_/SCE
    *+2.127   -0.577  setup         scan_en -> u_seq/work[110]$_DFFE_PP_/SCE
   capture hold: worst +0.081 ns against +0.071 ns
    *+0.081   -0.156  hold          scan_in[9] -> u_seq/slot_valid[29]$_DFFE_PN0P_/SCD
    *+0.086   -0.130  hold          scan_in[16] -> u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD
     +0.092   -0.095  hold          scan_in[18] -> u_cache/response_queue_data[246]$_DFFE_PP_/SCD
    *+0.096   -0.159  hold          scan_in[10] -> u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD
     +0.100   -0.099  hold          scan_in[19] -> u_cache/response_queue_data[434]$_DFFE_PP_/SCD
     +0.103   +0.001  hold          reg_wdata[14] -> u_regs/held_wdata[14]$_DFFE_PP_/D
     +0.106   +0.003  hold          reg_wdata[15] -> u_regs/held_wdata[15]$_DFFE_PP_/D
     +0.110   -0.015  hold          reg_req -> u_regs/reg_ack$_DFF_PN0_/D
     +0.111   -0.015  hold          u_regs/read_data[27]$_DFFE_PP_/Q -> u_regs/reg_rdata[27]$_DFFE_PN0P_/D
    *+0.116   -0.142  hold          scan_in[17] -> u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD
   loss over 0.10 ns (marked *): func setup u_mbist/one_capture[0]$_DFF_P_/D, func setup u_mbist/one_capture[1]$_DFF_P_/D, func setup u_mbist/zero_capture[0]$_DFF_P_/D, func setup u_mbist/zero_capture[1]$_DFF_P_/D, func setup u_cache/lane[186]$_DFFE_PP_/D, func setup u_cache/lane[233]$_DFFE_PP_/D, func setup worst, func hold u_seq/slot_valid[29]$_DFFE_PN0P_/SCD, func hold u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD, func hold u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD, func hold u_cache/response_queue_data[434]$_DFFE_PP_/SCD, func hold u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD, func hold u_seq/u_base/u_macro/A_DIN[33], mbist setup u_mbist/one_capture[0]$_DFF_P_/D, mbist setup u_mbist/one_capture[1]$_DFF_P_/D, mbist setup u_mbist/zero_capture[0]$_DFF_P_/D, mbist setup u_mbist/zero_capture[1]$_DFF_P_/D, mbist setup u_cache/lane[186]$_DFFE_PP_/D, mbist setup u_cache/lane[233]$_DFFE_PP_/D, mbist setup worst, mbist hold u_seq/slot_valid[29]$_DFFE_PN0P_/SCD, mbist hold u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD, mbist hold u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD, mbist hold u_cache/response_queue_data[434]$_DFFE_PP_/SCD, mbist hold u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD, mbist hold u_seq/u_base/u_macro/A_DIN[33], shift setup u_mbist/one_capture[0]$_DFF_P_/D, shift setup u_mbist/one_capture[1]$_DFF_P_/D, shift setup u_mbist/zero_capture[0]$_DFF_P_/D, shift setup u_mbist/zero_capture[1]$_DFF_P_/D, shift setup u_cache/lane[186]$_DFFE_PP_/D, shift setup u_cache/lane[233]$_DFFE_PP_/D, capture setup u_cache/lane[231]$_DFFE_PP_/SCE, capture setup u_check/read_low[49]$_DFFE_PP_/SCE, capture setup u_cache/lane[194]$_DFFE_PP_/SCE, capture setup u_cache/lane[203]$_DFFE_PP_/SCE, capture setup u_cache/lane[253]$_DFFE_PP_/SCE, capture setup u_cache/lane[248]$_DFFE_PP_/SCE, capture setup u_mbist/zero_capture[1]$_DFF_P_/SCE, capture setup u_cache/write_data[94]$_DFFE_PP_/SCE, capture setup u_seq/work[113]$_DFFE_PP_/SCE, capture setup u_seq/work[110]$_DFFE_PP_/SCE, capture hold u_seq/slot_valid[29]$_DFFE_PN0P_/SCD, capture hold u_cache/u_scoreboard/entry_key[3]$_DFFE_PP_/SCD, capture hold u_seq/bw_endpoint_interval[0]$_DFF_P_/SCD, capture hold u_cache/u_scoreboard/stop_next_key[6]$_DFF_P_/SCD

Power and drop
--------------

Sign-off's power and ir checks (functional workload, typical corner) and the
continuous-shift run of make analysis on the same layout gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - Release 1.1 (runs/19)
     - Release 1.2
   * - functional, power
     - 63.22 mW
     - 64.67 mW
   * - functional, drop VDD and VSS
     - 0.72%, 0.90%
     - 0.79%, 0.99%
   * - continuous shift, power
     - 38.28 mW
     - 38.46 mW
   * - continuous shift, drop VDD and VSS
     - 0.44%, 0.53%
     - 0.47%, 0.57%

The spares leak 0.17 uW and the decap cells 29.7 uW of it at the typical
corner. The worst VSS point lies in the logic corridor west of the data
SRAMs, at (548, 782) um, where the cells that global placement no longer
puts in the channels now stand, and the drop there rose more than the
power. At 1.25 times the current the largest drop is 1.24% of VSS, against
the specification's 2%.

Sign-off
--------

``signoff run signoff/xhci_ccm.toml -j 8 --record`` at commit a883b1c, on
the final layout, with DRC by the kit's main and extra rules, passed every
check and wrote runs/signoff.csv:

::

   PASS  rebuilt      7 of 7 items passed, 29 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  bench        17 of 17 items passed, 469 s
   PASS  rtl          6 of 6 items passed, 564 s
   PASS  slack        78 of 78 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1095 s
   PASS  routing      6 of 6 items passed, 1660 s
   PASS  lvs          13 of 13 items passed, 1909 s
   PASS  mutants      2 of 2 items passed, 1967 s
   PASS  ir           2 of 2 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 4100 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=38929 ... cell_area_um2=8.6077e+05 wire_length_um=4.5135e+06 power_mw=64.666 period_ns=8 setup_slack_ns=0.22699 hold_slack_ns=0.078648 ...
   SIGNOFF PASS xhci_ccm: 30 passed; not applicable: frozen, levels, faults, record

The bench passed every run on the RTL and, as gate simulation, on the
synthesized and the final netlist, with a lookup interval of 1.0 cycles, a
latency of 5 and a command interval of 14.0. The mutants caught were 29 of
30 and 19 of 20 (survivors 23 and 92, verification plan, Mutants). The
spares needed no entry of the configuration. The project's own checks
(make own-checks) and their refusals (make own-checks-refuse) passed on the
same layout, and CI passed at that commit in 9 minutes.

Tags beside a newer lock
------------------------

A clone of v1.0 in a folder with nothing beside it and one in a folder beside
the lock of release 1.2 gave::

   N/A   lock         there is no ../shared/lock, so nothing was compared
   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 9 of 24 locked files are missing or changed: tb/bench.f, tb/ccm_tb_capture_reset.sv, ...

so each tag is rebuilt in a folder with no locked files beside it, as its
release record ran.

Not checked
-----------

The removal is not proved equivalent. Sign-off's ir check is static, so the
dynamic drop that the decap serves is not measured. The pin antenna figures
of the abstract differ from release 1.0, since the pin nets are routed anew.
