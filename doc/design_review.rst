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
     - pipeline model; bench cache (lookups of one set behind a miss, with
       a repeat of the missing key, and dirty_bit_then_miss)
   * - DR-2
     - A stop endpoint and a hold lookup of the same key interleave, and
       the pipeline's release writes Running over Stopped; a lookup right
       after an update overtakes it.
     - serious
     - A command owns its keys from the moment none is held until its
       write is queued; hold lookups of them are busy while it waits;
       lookups after an update return the updated context.
     - both models; bench ownership (a hold lookup in every cycle of a
       command, an update and a lookup of its key 0 to 6 cycles apart,
       hold_during_own_check, release_by_update_miss)
   * - DR-3
     - Command results stay in the cache, so the driver reads an old
       dequeue pointer; a dirty line of a disabled slot is written into a
       reused slot.
     - serious
     - Every changed context is written through before the event; Disable
       Slot, Reset Device and dropped endpoints invalidate their lines.
     - bench checker (memory at each event, all runs); bench commands
       (slot reuse after Disable Slot)
   * - DR-4
     - An isochronous holder never releases, so a stop endpoint waits for
       ever and every command behind it.
     - serious
     - ctx_stop request port; the holder releases at its next packet
       boundary or at once.
     - message model (deadlock); bench ownership (holder that releases only
       when asked, stop_before_hold_response)
   * - DR-5
     - A doorbell rung while a ring read is in flight is lost.
     - serious
     - A pending-doorbell flag, cleared only by a ring read issued with no
       other outstanding, restarts the fetch.
     - bench ring (a doorbell at each cycle of an in-flight ring read)
   * - DR-6
     - BIST started under traffic corrupts lookups and clears every tag,
       ledger word and base address.
     - serious
     - A start is accepted only when the block is idle and no slot has a
       base address; ports are held not ready; the clear runs again at the
       end.
     - bench mbist (refused under traffic, traffic right after BIST)
   * - DR-7
     - Both ways of a set held and a third key missing stall the port; a
       33rd hold does the same.
     - serious
     - Holds are recorded apart from lines, so held lines can be evicted;
       a full scoreboard answers busy.
     - bench cache (both ways held plus a third key; SB_ENTRIES + 1 holds,
       hold_same_key_back_to_back)
   * - DR-8
     - A refetch of an evicted dirty line reads memory before its
       write-back lands.
     - serious
     - A write-back buffer serves misses of its keys; the DMA channels keep
       a read behind an accepted write to the same address.
     - pipeline model; bench cache with the stale-data DMA mode
       (refetch_behind_write_back, write_done_at_dma_port)
   * - DR-9
     - A read crosses into an unmapped page after a Link TRB; a read error
       has no outcome.
     - serious
     - Aligned 64-byte reads, no read into a new page before the last
       block of the current one, and a read error halts the ring.
     - bench ring (Link TRB at every position, an error on each kind of
       read) and commands (DCBAA, input context and fill errors)
   * - DR-10
     - The bandwidth check ignores the command's own drops and adds.
     - serious
     - Each microframe compares the ledger less drops plus all adds, and
       the net change is committed only when all fit.
     - reference model test; bench bandwidth
   * - DR-11
     - The register tree is early in test mode, so capture misses the port
       window and a register-to-core chain step fails hold.
     - serious
     - Delay cells on the test input of the register clock mux; lockup
       latches between register and core segments.
     - make clock-report (register tree +0.101 ns slow, +0.053 ns fast from
       the group trees' mean in test mode); sign-off's clocks and slack
       checks in shift and capture
   * - DR-12
     - Lookup figures over mixed traffic exceed the targets.
     - serious
     - Both lookup figures are measured over a window of back-to-back
       uncontended hits.
     - bench workload
   * - DR-13
     - Scan ports on a divided clock have no phase or start group.
     - serious
     - The ring starts at group 0 and drives scan_phase.
     - bench shift (RTL); make scan-sim on the final netlist (group 0
       first, one group per edge, scan_phase following)
   * - DR-14
     - One 64-bit staging SRAM needs 132 writes for 66 beats.
     - minor
     - Each beat is split over both staging SRAMs.
     - bench commands (input-context load rate)
   * - DR-15
     - The command figure is undefined.
     - minor
     - command_interval_cycles counts the three single-endpoint commands on
       hits.
     - bench workload
   * - DR-16
     - Scanned BIST flops drive the BIST enables under random fill.
     - minor
     - test_mode holds A_MEN, A_BIST_EN and A_BIST_MEN low in every
       wrapper.
     - bench shift (RTL); make scan-sim watches the 36 SRAM enables on the
       final netlist in shift and capture
   * - DR-17
     - Ledger and base addresses are random after reset.
     - minor
     - The ledger is cleared with the tags; a slot-valid flop guards each
       base address.
     - bench resets (Configure Endpoint and lookup right after reset)
   * - DR-18
     - Slot 64 does not fit 6 bits.
     - minor
     - The key's slot field is the slot ID minus 1.
     - bench commands (slot 64)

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
     - bench ownership (holder with a pending packet)
   * - R2-2
     - A plain lookup stalled behind a waiting command blocks the lookup
       that the holder needs before it releases.
     - serious
     - While a command waits, plain lookups are served; it owns and stalls
       lookups only once none of its keys is held.
     - message model (deadlock); bench ownership (plain lookup by a holder
       before it releases)
   * - R2-3
     - A prefetch read issued after a doorbell clears the pending flag
       although an older read sampled the unowned TRB.
     - serious
     - The flag clears only on a ring read issued with no other ring read
       outstanding.
     - bench ring (doorbell during a prefetch)
   * - R2-4
     - BIST overwrites the base addresses and ledger of enabled slots.
     - serious
     - A start is refused while any slot has a base address.
     - bench mbist (refusal with a base address)
   * - R2-5
     - A buffered write-back lands after Disable Slot's event, in memory
       that software has freed.
     - serious
     - Write-backs and write-throughs leave in one queue, and an event
       waits until every write queued before it has been accepted.
     - bench ownership (buffered write-back before Disable Slot)
   * - R2-6
     - After a core reset in mid-burst, old DMA beats are taken as data of
       new requests.
     - serious
     - The DMA side must drop this block's unfinished transfers when
       core_rst_n is asserted (integration notes, interface specification).
     - bench resets (core reset during a DMA burst)
