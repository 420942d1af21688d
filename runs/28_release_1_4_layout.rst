Release 1.4 layout: clock gates on the register banks
=====================================================

Release 1.4 reruns the flow from synthesis on the outline, pins and supply
grid of release 1.0 with the function of release 1.3 and 102 bank clock gates
(specification, Bank clock gates). The final layout is DEF 58f38286 of commit
0730c1c, built with ``make gds NUM_CORES=8``. Its sign-off run,
``signoff run signoff/xhci_ccm.toml --record``, took DRC with the kit's extra
rules.

Banks and the expected saving
-----------------------------

``make bank-table`` joined the units' bank tables (doc/banks) with the 1.3
sign-off run of the ECO layout: per-instance power at the typical corner, the
per-flop slack at the slow corner (scripts/bank_slack.tcl on its layout and
parasitics), and the enable activity of each gate in the workload run
(``make gate-activity``). It gave 211 banks with a load condition, 102 of them
gated (6,101 flops, 60 on their own condition), and an expected saving of
38.51 mW of 64.40 mW, so about 25.9 mW, well under the goal of 54.7 mW. The
clock pins of the held flops give 29.0 mW of it, the leaf clock cells 9.7 mW
and the hold multiplexers 0.04 mW, and the gates add 0.2 mW. The cache gives
16.0 mW, the fetcher 5.6, the sequencer 4.6 and the rest under 3 each.

Synthesis and the gate timing before layout
-------------------------------------------

Synthesis maps the gated RTL to 29,394 cells with 7,459 registers, against
38,929 for release 1.2 (runs/22), since the hold multiplexers and their
enable logic go: the cell area at synthesis falls by about 0.08 mm2. ``make gate-timing`` then times every
bank gate's enable on the synthesized netlist with the gate's clock early by
its subtree's expected insertion (0.35, 0.65 and 0.90 ns for up to 8, up to
64 and more flops)::

   lead 0.35 ns: 4 gates, 32 flops
   lead 0.65 ns: 67 gates, 1715 flops
   lead 0.90 ns: 31 gates, 4354 flops
   gate timing: PASS, 102 enable pins, worst slack +1.983 ns at u_event/g_entry\[0\].u_entry_gate/u_cell/GATE

The event entries, the cache's update entries and the DMA registers lead the
list, all loaded from input ports whose delays are the port budgets.
``make gate-timing-refuse`` sees every check fail with each insertion one
period longer.

First layout and its faults
---------------------------

The first run stopped in the scan stitch: ``u_bw/change\[0\]$_DFF_P_ is
clocked from u_bw/u_change_gate/u_cell, which is no scan group clock``. The
stitch and the tree step now follow the clock through the bank gates to the
group gate. The second run stopped in the ECO stage: ``eco: the extraction
left drivers unannotated``, on clkbuf_leaf_2_test_clk, a test-clock leaf that
the shift ring's delay step had left without a load. The tree step now trims
tree cells without a load after its moves (FLW-0916, one cell).

That layout (kit Liberty, below) met sign-off's slack, electrical and power
checks in a partial run (25.18 mW), with the hold buffers at 1.02% of the
cell area after the tree and 1.34% routed, and a group tree insertion of
2.75 ns at the slow corner.

The two timers
--------------

Release 1.3 left a gap of 0.16 ns between the layout tool's timer and
sign-off's on the ECO's worst path (runs/25). OpenROAD on the 1.3 sign-off
layout and parasitics, with the 1.3 constraints, gave u_seq/work[99] these
slacks at the slow corner:

==========================================  ==============  ========================
Liberty of the standard cells               sign-off's SDC  slack (ns)
                                            settings
==========================================  ==============  ========================
flow platform's copy (sign-off reads it)    all             +0.0797 (sign-off +0.0797)
flow platform's copy                        no mode vars    +0.0797
flow platform's copy                        no propagation  +0.0797
kit's copy in libs.ref (the flow read it)   all             -0.0757
kit's copy in libs.ref                      none            -0.0757
==========================================  ==============  ========================

The delay calculation was not the cause: the tool's default equals sign-off
to the last digit on both releases once the same Liberty is read (the
two-pole calculation is 1 to 6 ps off). The kit's newer standard-cell
Liberty (revision 0.1.4) differs from the platform's (0.1.3) in parts of the
tables of 75 of its 84 cells, up to 65% in some values of sg13g2_slgcp_1, and
the flow read the kit's. The flow now reads the platform's copy for the
standard cells (flow/config.mk); the SRAMs keep the kit's, whose timing the
platform's share. The layout tool cannot change its delay calculation
(tools/README.rst), which is not needed.

With sign-off's Liberty the gated layout came out as DEF c3053c4b: the group
trees' insertion fell from 2.75 to 2.13 ns at the slow corner, the hold
buffers to 0.44% after the tree and 0.54% routed, and a partial sign-off run
gave 25.60 mW. The same build in a second folder gave the same DEF.

The fetcher's queue
-------------------

The first record run of that layout stopped its rtl check::

   ERROR rtl          0 of 1 items passed, 191 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The fetcher's six queue arrays were unpacked, and each entry now loads on
its own gated clock, so the RTL reader took each array for a memory with
write ports on eight clocks, which it cannot map ("write clock 1 is
incompatible with other clocks"). The arrays are now packed, which no reader
takes for a memory. Synthesis then names their flops by one index, so the
cover proof renames them by entry and bit before it pairs them with the
reference's (formal/gate_enable_model.py --unpack), and it proves the gated
RTL equal again, register by register. The rebuilt layout is DEF 58f38286.

Clock trees
-----------

The builder now takes sg13g2_inv_4 for its leaves. In release 1.2 it chose
buffers by itself, with no setting changed from 1.1: rebuilds of 1.1
(cb137a0) and 1.2 (67f55a2) to the tree gave inverter leaves (inv_4 637) and
buffer leaves (buf_4 697, buf_8 334); the 1.2 flow with the 1.0 RTL gave
inverters and the 1.1 flow with the 1.2 RTL buffers, so the netlist, not a
setting, flipped the choice. On the 1.2 netlist, trial trees at the typical
corner gave 16.0 mW with the builder's buffers and 14.4 mW with inv_4 leaves,
at a group skew of 0.04 to 0.06 against 0.02 to 0.04 ns. An inverter-only
tree (12.7 mW) was not taken: the builder warned that no tree kept its slew,
load and length limits.

``make clock-report`` on the final layout:

========  ======  =========  =====  ==========  ========  ====================
Mode      Corner  Group      Sinks  Insertion   Skew      Gated subtrees,
                                    (ns)        (ns)      offsets (ns)
========  ======  =========  =====  ==========  ========  ====================
func      slow    group 0    2,485  2.288       0.142     41, -0.052 to +0.063
func      slow    group 1    2,391  2.337       0.116     19, -0.020 to +0.057
func      slow    group 2    2,498  2.274       0.111     42, -0.046 to +0.041
func      fast    group 0    2,485  0.980       0.055     41, -0.022 to +0.025
func      fast    group 1    2,391  0.999       0.046     19, -0.014 to +0.020
func      fast    group 2    2,498  0.977       0.038     42, -0.015 to +0.016
========  ======  =========  =====  ==========  ========  ====================

The group trees' means lie 0.064 ns apart at the slow corner and 0.022 ns at
the fast one. The memory clock leads the mean register arrival by 0.891 ns at
the slow corner (0.8 to 1.0), with one sg13g2_dlygate4sd2_1 ahead of the
memory tree, the delay that the lead needs. In test mode the register tree
and the shift ring lie within 0.11 ns of the group trees at both corners.
The clock network takes 8.73 mW on the workload, against 19.04 mW in 1.3
(sign-off's clock power; ``make clock-report`` with the run's power table
gives the same 8.73 mW over 2,985 clock cells): group 0 2.56 mW, group 1
3.10, group 2 2.44, the memory tree 0.31, the register tree 0.25 and the
trunk 0.07.

Sign-off
--------

``signoff run signoff/xhci_ccm.toml --record`` on DEF 58f38286, with the
kit's extra DRC rules, took 75 minutes with 8 jobs beside a release run of
the same commit. An excerpt of its lines::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        17 of 17 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  rtl          6 of 6 items passed, 591 s
   PASS  slack        78 of 78 items passed, 1152 s
   PASS  power        4 of 4 items passed, 1360 s
   PASS  gatesim      24 of 24 items passed, 1471 s
   PASS  clocks       41 of 41 items passed, 1642 s
   PASS  lvs          13 of 13 items passed, 2246 s
   PASS  ir           2 of 2 items passed, 2509 s
   PASS  mutants      2 of 2 items passed, 2564 s
   PASS  drc          3 of 3 items passed, 4374 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 120 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xhci_ccm: 31 passed; not applicable: frozen, levels, record

The record check wrote the run's figures to runs/signoff.csv. The other
checks (design, size, structure, rebuilt, coverage, placement, crossings,
grid, parasitics, electrical, corners, exceptions, constrained, clocks, sdc,
macros, routing) passed too and are in the run's logs. The goals check held
power_mw at 27.105 against 54.7, synth_cells at 29,382 against 38,994 and
the die area to the outline. The faults check saw the bench catch the cover
fault (gate_covers_work) and the failed-write fault, and the shift
simulation catch the gate whose test input is tied low ("scan shift:
FAIL").

Timing
------

The record run's slack check passes in every mode at every corner. Worst
figures, with release 1.3 beside them:

========  ==============  ==============  ==============  ==============
Mode      Setup, slow     Setup, 1.3      Hold, fast      Hold, 1.3
========  ==============  ==============  ==============  ==============
func      +0.202          +0.080          +0.076          +0.079
mbist     +0.202          +0.080          +0.076          +0.079
shift     +2.142          +2.167          +0.083          +0.097
capture   +1.269          +1.501          +0.078          +0.081
========  ==============  ==============  ==============  ==============

``scripts/worst_paths.py`` lists the ten worst paths of each mode against
1.3. The worst setup paths are now SRAM read data into the MBIST compare
flops (u_mbist/one_capture and zero_capture), which lost 0.07 to 0.39 ns
with the longer register trees, while the 1.3 two-cycle path through the
ECO's spares is gone. The worst hold paths are the cache's update buffer,
from its input port and between chain neighbours. In capture mode scan_en
into the SCE pins of the ungated response data lost up to 0.23 ns. Ten
endpoints lost more than 0.10 ns, all with positive slack.

``make gate-paths`` on the same layout and parasitics times the 102 bank
gates' clock-gating checks and the worst path into each SRAM's enables
(OpenROAD, sign-off's Liberty, on-chip variation; its worst setup and hold
equal sign-off's). Ten worst clock-gating setup checks, func, slow corner:

=====================================  ================================  =======
Gate                                   From                              Slack
=====================================  ================================  =======
u_seq/u_drop_mask_gate                 u_seq/state[0]                    +0.887
u_cache/g_update[0].u_update_gate      ctx_upd_valid                     +1.150
u_cache/u_write_done_gate              dma_wr_ready                      +1.718
u_seq/u_add_mask_gate                  u_seq/state[0]                    +1.744
u_dma/u_request_skid_gate              u_seq/state[0]                    +1.815
u_seq/u_command_gate                   u_seq/state[1]                    +1.849
u_event/g_entry[0].u_entry_gate        evt_ready                         +1.903
u_fetch/u_receive_gate                 u_dma/rsp_data[96]                +1.928
u_cache/g_update[1].u_update_gate      ctx_upd_valid                     +1.951
u_check/u_request_gate                 u_seq/state[0]                    +2.207
=====================================  ================================  =======

Ten worst clock-gating hold checks, func, fast corner:

=====================================================  ==================================  =======
Gate                                                   From                                Slack
=====================================================  ==================================  =======
u_cache/u_scoreboard/u_stop_key_gate                   ctx_stop_ready                      +0.238
u_cache/u_tag_word_gate                                u_cache/tag_read_issued             +0.274
u_event/g_entry[1].u_entry_gate                        evt_ready                           +0.336
u_event/g_entry[2].u_entry_gate                        evt_ready                           +0.337
u_event/g_entry[0].u_entry_gate                        evt_ready                           +0.347
u_dma/u_response_gate                                  dma_rd_valid                        +0.352
u_regs/u_access_gate                                   u_regs/acknowledge                  +0.355
u_seq/u_event_target_gate                              u_seq/event_armed                   +0.356
u_cache/u_scoreboard/g_entry_key[3].u_entry_key_gate   u_cache/u_scoreboard/entry_valid[3] +0.377
u_event/g_entry[3].u_entry_gate                        evt_ready                           +0.384
=====================================================  ==================================  =======

The worst path into each SRAM's MEN or WEN, func, slow corner (the mbist
constraints give the same). Launch is the clock at the launching flop, logic
the data path with clock-to-output, memory the clock at A_CLK, derate the
part of the terms that the 5% OCV adds, and slack = 8.0 + memory - 0.24 +
CRPR - setup - launch - logic:

===================  =====  ======  ======  ======  ======  =====  ======  =====
SRAM                 Pin    Slack   Launch  Logic   Memory  CRPR   Derate  Setup
===================  =====  ======  ======  ======  ======  =====  ======  =====
u_cache/u_tags       A_MEN  +0.671  2.459   5.553   1.394   0.031  0.455   0.502
u_cache/u_data_0     A_WEN  +1.356  2.452   4.913   1.386   0.031  0.424   0.456
u_cache/u_data_1     A_WEN  +1.356  2.452   4.913   1.385   0.031  0.424   0.456
u_cache/u_data_2     A_WEN  +1.431  2.452   4.929   1.475   0.031  0.429   0.454
u_cache/u_data_3     A_WEN  +1.430  2.452   4.929   1.474   0.031  0.429   0.454
u_seq/u_base         A_MEN  +1.685  2.451   4.600   1.396   0.031  0.409   0.452
u_check/u_staging_0  A_MEN  +2.130  2.534   3.981   1.363   0.031  0.382   0.509
u_check/u_staging_1  A_MEN  +2.130  2.534   3.981   1.362   0.031  0.382   0.509
u_bw/u_ledger_0      A_WEN  +3.050  2.437   3.121   1.380   0.031  0.337   0.562
u_bw/u_ledger_1      A_WEN  +3.048  2.437   3.123   1.379   0.031  0.337   0.563
u_bw/u_ledger_2      A_MEN  +2.563  2.437   3.766   1.381   0.031  0.368   0.406
u_bw/u_ledger_3      A_MEN  +2.564  2.437   3.766   1.381   0.031  0.368   0.406
===================  =====  ======  ======  ======  ======  =====  ======  =====

In 1.3 the worst was u_cache/u_data_0 A_WEN at +1.303 with 4.910 ns of logic,
and the tag SRAM's A_MEN had +1.317 with 4.917 ns. The tag path's logic grew
to 5.55 ns, over the budget of about 5.1 ns that the design review gives
(DR-39), and still meets, since the register trees grew by 0.3 ns more than
the memory tree and the memory clock leads the launching flop by 1.07 ns,
against the 1.0 ns the budget assumes. The derate on these paths rose by
0.02 to 0.05 ns with the longer trees, and the trees share only the port
and the core clock multiplexer, so the CRPR credit stays near 0.03 ns.

Utilization, hold buffers, scan
-------------------------------

``make layout-figures``::

   die 1592.16 x 2388.96 um, 3.804 mm2; release 1.0 1592.16 x 2388.96 um
   pins: 1086 of 1086 signal pins as in release 1.0, on Metal3 and Metal4
   taps: VDD 6, VSS 6, as in release 1.0
   core 1572.00 x 2366.28 um, 3.720 mm2; cells 0.792 mm2, SRAMs 1.085 mm2, fill 1.486 mm2
   utilization 50.46% of the core (release 1.2: 52.30%), cells alone 30.1% of the core outside the SRAMs
   layout figures: PASS

``make hold-area``: 0.53% after the tree and 0.69% routed (1.2: 0.50%). The
D paths lost a multiplexer's minimum delay, and the share rose by 0.19 points
routed, far under the limit of 8%. The chains are restitched: 24 of 298 to 321 flops, 0.3% apart in
each group (2,567, 2,391 and 2,498 flops). ``make scan-sim`` passes every
chain on the final netlist with every gate open through its test input, and
``make xcheck`` reads the enable and output of all 106 clock gates at every
edge from 4 to 600 cycles after reset. The spares are 53 islands, 1.74% of
the cell area.

Power
-----

The record run gives 27.11 mW on the locked workload at the typical
corner, against the goal of 54.7 mW and 1.3's 64.40 mW, 58% less. The power
run holds test_mode and scan_en at 0, so the gates follow their enables. One
gated clock net as the power run took it from the simulation (activity in
transitions per second and the fraction of time high)::

   u_cache.u_lane_gate.u_cell.CLK   {2.5e+08 0.499993}
   u_cache.u_lane_gate.u_cell.GATE  {2.05899e+07 0.212968}
   u_cache.u_lane_gate.u_cell.GCLK  {5.3242e+07 0.106484}

The lane bank's clock pulses in 21.3% of the cycles, as often as its enable
is high.

==================  ========  ========  ============  ====================================
Group (mW)          1.3       1.4       1.4 estimate  Note
==================  ========  ========  ============  ====================================
clock network       19.04     8.73      9.58          leaf cells of held flops, gates added
registers           38.32     10.43     9.31          flop clock pins in held cycles
combinational       1.80      1.70      1.76          hold multiplexers gone, repair added
macros              5.23      6.24      5.23          not in the estimate's model
leakage             0.04      0.05      0.04
total               64.40     27.11     25.89
==================  ========  ========  ============  ====================================

The estimate of the bank table took the 1.3 groups and subtracted its
savings (38.51 mW: 29.01 from the clock pins, 9.66 from the leaf cells,
0.04 from the multiplexers, less 0.20 for the gates). The gap of 1.2 mW
lies mostly in the macros (+1.0 mW), which the estimate holds at 1.3's
figure: the SRAMs' clock now arrives through a memory tree with a different
delay cell and the workload's netlist run differs in its SRAM activity. The
registers took 1.1 mW more than estimated, since the flops of covering
banks see their gate open in more cycles than they load, and the clock
network 0.85 mW less, since the inverter leaves replace the buffer leaves
that the estimate's 1.3 shares came from.

Release 1.3 took 64.40 mW against 1.2's 64.67 mW with 17 more gates. Its
workload case was regenerated with the steps of the 1.3 change, and its
power run saw 0.22 mW less in the SRAMs (each data and staging SRAM about 4%
less) and 0.05 mW less in the validator, with the clock network, the other
units and the spares unchanged, so the regenerated case made fewer SRAM
accesses in the power run's window.

Static IR drop, functional workload: 0.46% VDD, 0.37% VSS (1.3: 0.79%,
0.99%). Shift workload (make shift-ir): 39.32 mW (1.3: 38.46), 0.58% VDD and
0.61% VSS (1.3: 0.47%, 0.57%). Every gate is open in shift, so the flops
switch as before, but the clock network took 7.19 mW against 5.51, since the
102 gates and the leaf levels below them switch on every shift edge of their
group, while the combinational logic took 6.50 against 7.59 mW without the
hold multiplexers. Both drops stay well within the 1.6% that the
specification allows at the measured workload.

Not checked
-----------

The gated RTL runs the locked bench in Verilator and the simulator, and the
netlists in sign-off's gatesim; the own-window check runs in Verilator only.
The port transitions at the slow corner grew: 166 outputs of the functional
model have a transition over 0.5 ns and 10 over 1.0 ns at their smallest load
(1.3: 104 and 7), the worst 1.16 ns on ctx_rsp_data[243]. On the first layout
the worst, ctx_rsp_data[221], had its output buffer near its driver, 790 um
from the pin. Sign-off's electrical check passes them, and no
limit of the specification binds them.
