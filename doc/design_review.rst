Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by reviews of ordinary operation, of limits, errors and mode changes,
and of budgets. A second review of the plan followed. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A bench case is named as run/case (``+test=run``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lookups A, B, C to one set on consecutive edges; A misses after B
       and C read the tag word, so B can hit the evicted way or install a
       second copy.
     - serious
     - A miss flushes the younger lookups and replays them after the fill.
     - pipeline model, and bench cache/set_conflict (lookups of one set
       behind a miss, with a repeat of the missing key) and
       cache/dirty_bit_then_miss
   * - DR-2
     - A stop endpoint and a hold lookup of the same key interleave, and
       the pipeline's release writes Running over Stopped; a lookup right
       after an update overtakes it.
     - serious
     - A command owns its keys from the moment none is held until its
       write is queued; hold lookups of them are busy while it waits;
       lookups after an update return the updated context.
     - both models, and bench ownership/hold storm (a hold lookup in every
       cycle of a command), ownership/update_then_lookup (an update and a
       lookup of its key 0 to 6 cycles apart),
       ownership/hold_during_own_check and ownership/release_by_update_miss
   * - DR-3
     - Command results stay in the cache, so the driver reads an old
       dequeue pointer; a dirty line of a disabled slot is written into a
       reused slot.
     - serious
     - Every changed context is written through before the event; Disable
       Slot, Reset Device and dropped endpoints invalidate their lines.
     - bench checker (memory at each event, all runs) and bench
       commands/slot reuse (a slot reused after Disable Slot)
   * - DR-4
     - An isochronous holder never releases, so a stop endpoint waits for
       ever and every command behind it.
     - serious
     - ctx_stop request port; the holder releases at its next packet
       boundary or at once.
     - message model (deadlock), and bench ownership/stop with holder
       (holders that release only on a stop request) and
       ownership/stop_before_hold_response
   * - DR-5
     - A doorbell rung while a ring read is in flight is lost.
     - serious
     - A pending-doorbell flag, cleared only by a ring read issued with no
       other outstanding, restarts the fetch.
     - bench ring/doorbell_race without a prefetch. The ring read is held at
       the DMA port and taken so that the doorbell reaches the fetcher in
       cycle 1 to 36 after the read handshake, one race per cycle, which
       spans the whole read and at least one cycle after its last beat.
       The bench checks the cycle that each race reached and that the
       race's events arrive before the next doorbell. The fetcher takes the
       read at the DMA arbiter several cycles before the port handshake, and
       those first cycles are not covered.
   * - DR-6
     - BIST started under traffic corrupts lookups and clears every tag,
       ledger word and base address.
     - serious
     - A start is accepted only when the block is idle and no slot has a
       base address; ports are held not ready; the clear runs again at the
       end.
     - bench mbist/refused with a base (under lookup traffic),
       mbist/refused while running (under commands) and mbist/bist then
       traffic (every port shut while BIST runs, no base address after it)
   * - DR-7
     - Both ways of a set held and a third key missing stall the port; a
       33rd hold does the same.
     - serious
     - Holds are recorded apart from lines, so held lines can be evicted;
       a full scoreboard answers busy.
     - bench cache/both_ways_held (both ways held plus a third key),
       cache/scoreboard_full (SB_ENTRIES + 1 holds) and
       cache/hold_same_key_back_to_back
   * - DR-8
     - A refetch of an evicted dirty line reads memory before its
       write-back lands.
     - serious
     - A write-back buffer serves misses of its keys; the DMA channels keep
       a read behind an accepted write to the same address.
     - pipeline model, and bench cache/set_conflict in the stale-data DMA
       mode, cache/refetch_behind_write_back and cache/write_done_at_dma_port
       (both with the DMA write port shut at each stage of the write)
   * - DR-9
     - A read crosses into an unmapped page after a Link TRB; a read error
       has no outcome.
     - serious
     - Aligned 64-byte reads, no read into a new page before the last
       block of the current one, and a read error halts the ring.
     - bench ring/links and laps and ring/segments off block starts (a Link
       TRB at each position of a 64-byte block and at a page end), ring/ring
       read error and ring/first block error, and bench commands/read errors
       (DCBAA entry, input context and context fills)
   * - DR-10
     - The bandwidth check ignores the command's own drops and adds.
     - serious
     - Each microframe compares the ledger less drops plus all adds, and
       the net change is committed only when all fit.
     - reference model tests test_bandwidth_drop_and_readd_fits,
       test_bandwidth_two_adds_refused_together,
       test_bandwidth_release_fits_under_lowered_budget and, from release
       1.1, test_bandwidth_add_without_drop_replaces_reservation, and bench
       bandwidth/drop and re-add, bandwidth/two adds and, from release 1.1,
       bandwidth/fill to budget after an add without its drop flag
   * - DR-11
     - The register tree is early in test mode, so capture misses the port
       window and a register-to-core chain step fails hold.
     - serious
     - Delay cells on the test input of the register clock mux; lockup
       latches between register and core segments.
     - make clock-report (register tree within 0.3 ns of the group trees'
       mean in capture mode at both corners), and sign-off's clocks and
       slack checks in shift and capture
   * - DR-12
     - Lookup figures over mixed traffic exceed the targets.
     - serious
     - Both lookup figures are measured over a window of back-to-back
       uncontended hits.
     - bench workload/hit_window (1,024 lookups of hits back to back)
   * - DR-13
     - Scan ports on a divided clock have no phase or start group.
     - serious
     - The ring starts at group 0 and drives scan_phase.
     - bench shift/shift_test with the checker's scan_phase check (RTL),
       and make scan-sim on the final netlist (group 0 first, one group per
       edge, scan_phase following)
   * - DR-14
     - One 64-bit staging SRAM needs 132 writes for 66 beats.
     - minor
     - Each beat is split over both staging SRAMs.
     - bench commands/input context rate (66 beats with no offered beat
       refused)
   * - DR-15
     - The command figure is undefined.
     - minor
     - command_interval_cycles counts the three single-endpoint commands on
       hits.
     - bench workload/command window
   * - DR-16
     - Scanned BIST flops drive the BIST enables under random fill.
     - minor
     - test_mode holds A_MEN, A_BIST_EN and A_BIST_MEN low in every
       wrapper.
     - bench shift/capture_test (RTL, memory BIST in capture mode fails on
       every macro, so A_BIST_EN and A_BIST_MEN are held low, while A_MEN
       is not observed), and make scan-sim, which watches the 36 SRAM
       enables on the final netlist in shift and capture
   * - DR-17
     - Ledger and base addresses are random after reset.
     - minor
     - The ledger is cleared with the tags; a slot-valid flop guards each
       base address.
     - bench resets/core_reset (a lookup queued in reset is answered busy
       after the clear) and resets/after core reset (Configure Endpoint up
       to the full budget, then one byte over it)
   * - DR-18
     - Slot 64 does not fit 6 bits.
     - minor
     - The key's slot field is the slot ID minus 1.
     - bench commands/slot 64

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A holder waiting for device data never reaches a TRB boundary, so a
       stop endpoint never completes.
     - serious
     - The holder releases at its next packet boundary, or at once when no
       packet is in flight, with its progress saved.
     - bench ownership/stop with holder (holds released 37, 5 and 0 cycles
       after the stop request, each with its progress)
   * - R2-2
     - A plain lookup stalled behind a waiting command blocks the lookup
       that the holder needs before it releases.
     - serious
     - While a command waits, plain lookups are served; it owns and stalls
       lookups only once none of its keys is held.
     - message model (deadlock), and bench ownership/stop with holder (a
       holder that waits for a plain lookup of its key before it releases)
   * - R2-3
     - A prefetch read issued after a doorbell clears the pending flag
       although an older read sampled the unowned TRB.
     - serious
     - The flag clears only on a ring read issued with no other ring read
       outstanding.
     - bench ring/doorbell_race with a prefetch, and without a prefetch. In
       the prefetch form the fetcher raises its prefetch only when the
       bench reopens the event port, aimed from 8 cycles before to 17
       cycles after the cycle in which the doorbell reaches the fetcher,
       while the read that sampled the TRB is still outstanding, and the
       race's events must arrive before the next doorbell. Release 1.1's
       bench reaches the case in 23 races of 26 (Verilator, 24 in the
       simulator), and the ring run fails below half. The form without a
       prefetch reaches it in its first race.
   * - R2-4
     - BIST overwrites the base addresses and ledger of enabled slots.
     - serious
     - A start is refused while any slot has a base address.
     - bench mbist/refused with a base
   * - R2-5
     - A buffered write-back lands after Disable Slot's event, in memory
       that software has freed.
     - serious
     - Write-backs and write-throughs leave in one queue, and an event
       waits until every write queued before it has been accepted.
     - bench ownership/write-back before disable. A write-back of the slot
       waits at a closed write request port through Disable Slot, which
       opens only once the command has read every context of the slot and
       the read port has been quiet for 200 cycles. The checker fails an
       event that leaves while a write of the slot is outstanding or
       offered, and any later write into the slot's device context.
   * - R2-6
     - After a core reset in mid-burst, old DMA beats are taken as data of
       new requests.
     - serious
     - The DMA side must drop this block's unfinished transfers when
       core_rst_n is asserted (integration notes, interface specification).
     - bench resets/core_reset (core_rst_n asserted mid-burst, every port
       shut through the reset and the clear)

Release 1.2 review
------------------

Release 1.2 reruns the flow from synthesis on the outline, pins and supply
grid of release 1.0. The first three rows are weaknesses of the 1.1 layout
and RTL, and the others are cases that the review of that plan found.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The layout has no spare cells, so every change of function is an
       all-layer ECO (1.1 rewired every layer over 4.9% of the die for a
       one-line fix).
     - serious
     - 53 islands of spare gates and a spare scan flop, fixed before global
       placement (specification, Spare cells).
     - make spare-check on the final DEF and its four refused copies,
       sign-off equiv, rtl, structure, lvs and drc with the spares in
       (runs/22)
   * - R3-2
     - The layout has no decap cells, and no run shows whether decap cells
       break the kit's rule M1.b or where they could stand.
     - minor
     - Decap cells tried after routing with the DRC deck, then placed
       before detailed routing beside the clock trees and the SRAMs.
     - runs/21 (markers after routing; drc, routing and lvs of the decap
       layout)
   * - R3-3
     - 73 flip-flops and about 330 cells serve no function (the cache's
       drain state, the write request skid entry, the slow write path).
     - minor
     - Removed from the RTL, with the reason for each in the verification
       plan.
     - the locked bench in Verilator and the simulator, coverage and
       mutants, make removal-equivalence, the synth_cells goal (runs/22)
   * - R3-4
     - Spare flops meet the scan steps, which collect flops by cell type:
       the swap and the stitch stop, and the floorplan check and chain
       balance fail.
     - serious
     - The swap, the stitch and both checks skip the spare_ prefix, and the
       spare check covers the spare flops.
     - make check-floorplan, make chain-balance, make scan-sim and make
       spare-check on the final layout (runs/22)
   * - R3-5
     - Sign-off builds the bench from design.json while make
       bench-verilator reads tb/bench.f, so a bench file added to one list
       only is left out of one of the two runs.
     - minor
     - design.json lists the capture-mode reset test of tb/bench.f.
     - scripts/check_bench_list.py in CI, seen to refuse a list without
       that test
   * - R3-6
     - The 1.1 write request address shows the unreset skid register while
       dma_wr_req_valid is low, which 1.2 no longer has, so a port-by-port
       comparison of the two RTLs fails on a value that no receiver reads.
     - minor
     - Payloads are compared only while their valid is high, through one
       wrapper used for both designs (interface specification).
     - make removal-equivalence (runs/22)
   * - R3-7
     - A tag rebuilt in a checkout beside a newer lock fails the lock check
       on the newer bench, although its own release passed.
     - minor
     - The README rebuilds a tag in a folder with no locked files beside
       it, as the release records ran.
     - sign-off lock on a clone of v1.0: N/A with no lock beside it, and
       FAIL on 9 of 24 files beside the 1.2 lock (runs/22)
   * - R3-8
     - Decap judged by DRC alone can pass while it blocks the router or
       breaks the extraction.
     - minor
     - The decap layout is judged by sign-off's drc, routing and lvs checks.
     - runs/21

Release 1.3 plan
----------------

Release 1.3 is a metal-only ECO on the 1.2 layout, at sign-off level
xhci_ccm_eco2, that changes one rule of the interface specification
(Commands). The first row is the failing case that the release fixes. The
next twelve are cases that the review of its plan found in ordinary
operation, at limits and mode changes, and against its budgets. The last two
are carried from release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The transfer side writes Halted into a cached line, which stays
       dirty, and Stop Endpoint ends with code 19. Nothing is written, so a
       driver that reads the output endpoint context after the event finds
       Running.
     - serious
     - A single-endpoint command that fails its endpoint state check writes
       the context back as its check read it, through the sequencer's own
       write step, before its event, and the line becomes clean. Other
       failures still write nothing.
     - bench commands/stale stop, stale dequeue and stale reset, and
       ownership/halt in release, which fail on the 1.2 RTL; both protocol
       models with FAILED_COMMAND_WRITES
   * - R4-2
     - Reset Endpoint on a Halted line succeeds and writes Stopped, so a
       rule that memory shows the state that the check saw would fail a
       correct design. Commands run in turn on one line also leave it clean
       before the later ones.
     - serious
     - The rule covers only the three commands that end with code 19 on
       their state check, and success keeps its rule. Each command gets a
       stale line of its own: Halted for Stop Endpoint and Set TR Dequeue
       Pointer, Error for Reset Endpoint.
     - bench commands/stale stop, stale dequeue and stale reset, with the
       count of each on the 1.2 RTL (1, 2 and 3 mismatches)
   * - R4-3
     - The race of the plan, an update between the command's read and its
       write, cannot occur while the command owns the key. The real window
       follows the release: a queued update lands, two lookups of its set
       evict the line, and its write-back reaches memory while evt_ready is
       low, so memory is newer than the checked copy, which is correct.
     - serious
     - At the event memory holds the checked copy or a newer state from an
       update ordered after the command, never an older one, because the
       stop request waits for every earlier update and updates of the key
       wait while the command owns it.
     - bench ownership/halt in release (an update while the stop request
       waits, which the check sees), update in own (applied after the
       write) and evict, event held, with make eco2-own-window, which
       checks where each of the three updates lands against the ownership
       of its key
   * - R4-4
     - The sign-off bench allows twelve runs under 40 s, and the design
       lists twelve already, so new runs fail the design check of
       xhci_ccm_eco2.
     - serious
     - The new steps are appended to the commands and ownership cases of
       the patched case generator, as in release 1.1.
     - sign-off design (14 of 14) and bench (17 of 17) of xhci_ccm_eco2,
       the twelve runs in 9.1 s in Verilator, sign-off's netlist
       simulation of xhci_ccm_eco2 (run record Release 1.3 layout), and
       the locked cases of 1.2, unchanged, passing on the patched RTL with
       the 1.2 figures (make eco2-locked-cases); they were not run on the
       ECO netlist
   * - R4-5
     - If the ECO writes its views to build/handoff and commits a spare
       table with the used spares marked, the rebuilt check of xhci_ccm
       fails, and the last hand-off decides both levels. The spare check
       also fails on the inputs of used spares, the scan analysis on used
       gates that switch in shift, and the chain files on a restitched spare
       flop.
     - serious
     - The ECO's views go to build/handoff/eco2 and handoff/1.3 with
       [[rebuilt]] entries of their own, and the spare check and the scan
       analysis take the list of used spares.
     - one make signoff that signs off both levels, with the own checks on
       both layouts (run record Release 1.3)
   * - R4-6
     - A module-by-module comparison of the 1.2 removal reports a correct
       design as different, because the removal rests on what neighbouring
       modules never do (cache op 4, a second waiting write request, a write
       without a read under the same ownership), and ccm_pkg changed too.
     - serious
     - Compare the sequencer, cache and DMA arbiter as one cluster with
       the rest of the design unchanged, or assume those facts at the
       module inputs.
     - the attempts of release 1.3 in the verification plan
   * - R4-7
     - A metal-only change also reroutes every net that it taps or cuts and
       every tie net that loses an input, and the router moves neighbours
       unless the other nets are held, so the planned rerouted-net goal is
       too small.
     - minor
     - The goal is the ECO's own net difference (17 spare outputs, 13 nets
       that gain a spare input or lose a moved load, 9 tie nets: at most
       39), and the changed nets are routed while the others are held.
     - sign-off goal nets_rerouted of xhci_ccm_eco2, and make
       eco2-layout-diff (run record Release 1.3 layout)
   * - R4-8
     - Reusing the write step on a failed command writes the command's
       update: Stopped over Halted, or the new dequeue pointer of Set TR
       Dequeue Pointer.
     - minor
     - The first read only sets the code. A code of 16 or more then marks
       the second read, whose response is taken unchanged, so that the write
       leaves the context as read. The change takes 17 spare gates of
       islands 38, 30 and 33.
     - bench commands/stale stop and stale dequeue, and the planted fault
       ungated_failed_write
   * - R4-9
     - A spare flop joins a clock-tree leaf that already has eight sinks,
       or one of another shift group, with its reset tied low.
     - minor
     - Choose a leaf with room in the right group and move the reset to the
       core reset in metal. The fix needs no register, so no spare flop,
       clock leaf or chain changes, and the case does not arise.
     - make eco2-layout-diff (no cell changed), and the frozen clock tree
       and placement of xhci_ccm_eco2
   * - R4-10
     - The bench's memory check prints at most four mismatches an event, so
       the failing count on the 1.2 RTL is understated.
     - minor
     - Count the mismatches that the check returns.
     - the counts per step in the verification plan (Release 1.3)
   * - R4-11
     - Sign-off draws its own mutants, and none may fall in the new logic.
     - minor
     - A [[fault]] patch on the new logic that the bench must catch.
     - tests/faults/ungated_failed_write.patch, caught by the commands run
       (sign-off faults, 1 of 1); no mutant was drawn in the new logic
   * - R4-12
     - The ECO could start from a rebuilt 1.2 database that is not the
       released one.
     - minor
     - The ECO target checks that the rebuilt 1.2 DEF has the released hash
       (md5 f8d9a924) before it starts, and the mask table names it.
     - make eco2-start and make eco2-mask-table (run record Release 1.3
       layout)
   * - R4-13
     - The plan's frozen layers miss pin access, since removing tie wires
       and reaching spare pins changes at least Via1 and Metal2.
     - minor
     - The changed layers are Metal1, Via1, Metal2, Via2 and Metal3, and
       the frozen table holds Via3, Metal4, Via4, Metal5, TopVia1 and
       TopMetal1. The DEF comparison and the mask table from the two GDS
       files must agree with it.
     - sign-off frozen check of xhci_ccm_eco2, make eco2-layout-diff and
       make eco2-mask-table (run record Release 1.3 layout)
   * - R4-14
     - Found in the ECO: gating the update in the response cycle by the
       state check, a compare of the response that arrives late, puts that
       compare in front of the 128-bit capture select of the working line.
       The first ECO of that form missed setup by 3.841 ns at the slow
       corner.
     - serious
     - The state check only sets the code and sends the command to read its
       line again, and the select is gated by the code's mark of that
       second read. The code never changes in the wait state (assertion
       code_stable_in_wait), so the mark has two cycles to the working
       line, a multicycle path of the ECO's own constraints.
     - sign-off slack of xhci_ccm_eco2, and the paths through every used
       spare (run record Release 1.3 layout)
   * - R4-15
     - The equivalence of the 1.2 removal with release 1.1 stayed
       undecided after one search over the whole design in release 1.2.
     - minor
     - Two more attempts in release 1.3.
     - make removal-equivalence, with the result of both attempts in the
       verification plan
   * - R4-16
     - Functional power rose from 63.22 mW in release 1.1 to 64.67 mW in
       release 1.2 (integration notes), with no cause recorded.
     - minor
     - The rise is explained in a run record.
     - run record Power from release 1.1 to 1.2

Release 1.4 plan
----------------

Release 1.4 replaces the hold multiplexers of the register banks with clock
gates, on the outline, pins and supply grid of release 1.0 and with the
function of release 1.3. Its plan was read for failing cases where the gates
meet the staggered shift and its mode changes, enable timing, hold and skew,
the memory clock's lead, the power claim, the outline, and the lock and
equivalence. The shift, the change from shift to capture and back, MBIST,
reset and the first cycle after reset were stepped through against the
state table of sg13g2_slgcp_1 (its enable is latched while its clock is low)
and no flop is clocked on a wrong edge or missed. The first four rows are the
review's findings, the others are carried or came up in the work.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - The working line is gated by the state alone and keeps its response
       select. A covering condition that leaves out a rare state in which the
       select is 1 loses that load. The netlist is proved equal to its own
       RTL, which has the same gate, and the locked bench passes unless a case
       reaches the state and the loss shows at a port.
     - serious
     - The gated RTL is proved equal to the RTL without gates with each gate
       replaced by an enable model, and each gated bank asserts that every
       load select implies its gate's enable.
     - make gating-equivalence (EQUIVALENT, register by register, 102
       gates); gate_covers_* in every bench run; tests/faults/gate_cover_state.patch
       fails the proof (make gating-equivalence-refuse) and the bench (a
       fault of the sign-off configuration)
   * - DR-37
     - A 64-flop bank needs a buffer level below its gate, so the gate's
       clock leads its flops' by about 0.65 ns, and a directly gated enable
       path with 0.08 to 0.5 ns of slack in 1.3 fails, not only the paths
       that the plan names.
     - minor
     - Each bank's own condition is its enable only where the 1.3 slack
       exceeds the subtree's expected insertion plus 0.2 ns; elsewhere an
       earlier covering condition (specification, Bank clock gates).
     - bank table in the specification; make gate-timing before layout
       (PASS, 102 enables, worst +1.98 ns), in CI; sign-off slack with the
       gating checks in four modes at both corners (runs/28)
   * - DR-38
     - About 0.08 mm2 of cells leave, so the utilization falls below 52%
       inside the frozen outline, and the hold-buffer rule's denominator
       shrinks while each D path loses a multiplexer's minimum delay.
     - minor
     - The specification says that the 52% rule sized the outline at RTL
       freeze and is not applied again; the layout check holds the die, pins
       and taps to 1.0's and reports the utilization; the hold-buffer share is
       reported after the tree and after routing.
     - make layout-figures (refuses a resized die; 50.46% against 1.2's
       52.30%); make hold-area: 0.53% after the tree, 0.69% routed (1.2:
       0.50%) (runs/28)
   * - DR-39
     - The memory-path budget of 5.91 ns left out the launching flop's
       clock-to-output and the OCV on the separate register and memory
       trees, about 5.1 ns in all, and the gates lengthen the register trees.
     - minor
     - The budget is about 5.1 ns, and the memory tree is lengthened only by
       the delay cells that its lead needs.
     - make gate-paths on the 1.4 layout: every SRAM's MEN and WEN path
       with its OCV terms (runs/28); the tag SRAM's A_MEN has 5.55 ns of
       logic, over the budget, and meets with +0.67 ns since its memory
       clock leads the launching flop by 1.07 ns
   * - R5-1
     - The 1.2 tree drove every leaf through a buffer where 1.1 used
       inverters, 3.5 mW more leaf internal power, with no setting changed.
     - minor
     - The tree builder's leaf cell was left to the builder, which chose
       buffers for the 1.2 netlist and inverters for 1.1's. It is now named
       (sg13g2_inv_4).
     - rebuilds of both releases to the tree and trial trees (runs/28)
   * - R5-2
     - The layout tool's timer read 0.16 ns less slack than sign-off's on the
       1.3 ECO's worst path, with the same libraries and parasitics.
     - minor
     - Traced to the Liberty read: the flow read the kit's newer
       standard-cell Liberty and sign-off the flow platform's copy, whose
       tables differ. With the platform's copy OpenROAD equals sign-off on
       that path (+0.080 ns against -0.076). The flow now reads it.
     - timer comparison on the 1.3 layout, flow/config.mk (runs/28)
   * - R5-3
     - Release 1.3 took 64.40 mW with 17 more gates than 1.2's 64.67 mW.
     - minor
     - The 1.3 workload case was regenerated; the SRAMs took 0.22 mW and the
       validator 0.05 mW less, the clock network and the spares the same.
     - power groups of the 1.2 and 1.3 sign-off runs (runs/28)
   * - R5-4
     - The gated clocks slow the Verilator build of the bench.
     - minor
     - Each gated clock is a trigger of the scheduler; a gate model without
       its latch ran no faster. The twelve runs stay under the bench's 40 s.
     - bench run times (verification plan, Release 1.4)
   * - R5-5
     - Gates that also open in reset, so that reset values are clocked in
       where reset is low before the clocks start, load other data in reset
       if their bank has no select.
     - minor
     - Such banks keep their select as a multiplexer.
     - make gating-equivalence, which failed on the fetcher's dequeue pointer
       and the allocator's low sums before the fix

Last check
----------

Every bench case above was run in its run (workload, commands, ring,
bandwidth, ownership, cache, resets, mbist and shift, built with Verilator as
the testbench's make include builds it) and passed, as did the other three
runs and the 26 reference model tests. A copy of the RTL with the fault of
DR-1, DR-3, DR-5, DR-8, DR-9, R2-2 or R2-3 failed the run named for it, and a
copy whose wrappers leave A_MEN enabled in test mode passed the shift run.
The clock report (register tree +0.059 ns slow and +0.030 ns fast) and the
scan shift simulation (24 chains, 36 enables) passed on the final layout.
Sign-off's clocks and slack checks and the protocol models, which run outside
CI with make model, were not run again.

The cases of DR-5, R2-3 and R2-5 were then extended, and all twelve runs
passed again. A copy of the RTL whose events do not wait for queued writes
failed ownership/write-back before disable. A copy that ignores a doorbell
while a ring read is outstanding failed the ring run. The copy with the fault
of R2-3 failed ring/doorbell_race, and with the races without a prefetch made
harmless it still failed one race with a prefetch. A copy that clears the
pending flag one cycle after the fetcher takes its read passed, because the
doorbell reaches the fetcher several cycles after that, while the read waits
at the port.

Release 1.1 reran every run of its bench (the 1.0 bench with the patches of
release 1.1) on the patched RTL in Verilator and in the simulator, and all
passed, as did the 28 reference model tests of the patched model. The new
bandwidth case failed 25 checks on the 1.0 RTL. A copy of the RTL with the
fault of R2-3 failed exactly the 22 prefetch races that the ring run counted
as reaching the case in Verilator.

Release 1.2 reran every run of the locked testbench on the 1.2 RTL in
Verilator and in the simulator, and all passed with the traces of the 1.1
RTL, as did the 28 reference model tests and the protocol models. Sign-off
ran the same testbench as gate simulation on the final netlist (runs/22).
The spare check refused a copy of the final DEF with an untied spare input,
one with a spare flop on a clock tree, one with an island missing and one
with the spares at 3.13% of the cell area. The bench list check refused a
design.json without the capture-mode reset test, and the comparison of the
two RTL versions refused a copy with an inverted payload bit, but gave no
answer on the real pair.

Release 1.3 ran every run of its bench (the 1.2 bench with the steps of
release 1.3) on the patched RTL in Verilator and in the simulator, and all
passed, as did the 31 reference model tests of the patched model and both
protocol models. Its cases failed on the 1.2 RTL (commands 4 failures,
ownership 1, random 1), and the planted fault of an ungated write failed the
commands, ownership, resets and random runs.

Release 1.4 ran every run of the locked 1.3 testbench on the gated RTL in
Verilator and in the simulator, and all passed with the 1.3 figures, as did
the 31 reference model tests and both protocol models. A copy with one state
left out of the working line's covering condition failed six runs and the
equivalence proof.

