Verification
============

The block is verified at its ports by one self-checking testbench,
tb/xhci_ccm_tb.sv (top module xhci_ccm_tb), written from the interface
specification alone. It instantiates xhci_ccm with its default SB_ENTRIES of
16 and reads nothing inside it. Command behaviour is checked against a
reference model in Python, model/ccm_model.py. Lookup traffic is checked
against a prediction kept in the bench.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Role
   * - tb/xhci_ccm_tb.sv
     - clocks, resets, the script interpreter, directed tests and the verdict
   * - tb/ccm_tb_pkg.sv
     - host memory, expected memory, slot bases, context prediction, holds
       and the request queues shared by the bench's modules
   * - tb/ccm_tb_host.sv
     - host memory and DMA: random latency and backpressure, read data in
       request order, a write visible once both its request and its last
       beat are accepted (beats before or after the request), reads sampled
       when their request is accepted and before any write accepted in the
       same cycle, a stale mode that holds write data back so that a refetch
       can overtake a write-back, a gate that shuts the write port at its
       request, its beats or its last beat, one slow read of a chosen
       address, and random data and error flag on the read data bus while no
       beat is valid
   * - tb/ccm_tb_registers.sv
     - register port master on reg_clk with the request and acknowledge
       protocol and the cycle count of each access, and a direct drive of
       the port on test clock edges in shift mode
   * - tb/ccm_tb_pipeline.sv
     - transfer pipeline: plain and hold lookups, updates, releases, answers
       to stop requests (a stop for a key it no longer holds is ignored),
       and the check of every lookup response and stop request
   * - tb/ccm_tb_checker.sv
     - event port, events against the model, host memory at each event, and
       the port rules during resets and memory BIST
   * - tb/ccm_tb_stable.sv
     - valid and payload held until the transfer, on every outgoing channel
   * - tb/ccm_tb_cells.sv
     - models of the three kit cells that the RTL instantiates, for the
       Verilator build only
   * - tb/bench.f, tb/bench.mk
     - file list with the kit's SRAM and cell models, and the make targets

The clocks are core_clk at +period_ns (8 ns), reg_clk at 10 ns and test_clk
at 10 ns, the last only in the shift run. The bench is built with the kit's
SRAM models (with FUNCTIONAL defined) and cell models, referenced through
$PDK_ROOT. The kit's cell models take their pins through the delayed nets of
their timing checks, which Verilator does not drive, and Verilator evaluates
their primitives so that two flops in a row on one clock act as one, which
turns the two-flop synchronizers into one-flop ones. ``make bench-verilator``
therefore builds with tb/ccm_tb_cells.sv in place of the kit's cell models.

Every run has a watchdog, prints BENCH FAIL with a reason for each failed
check and ends with BENCH PASS or BENCH FAIL. No output is judged before the
first reset has been asserted. With +verbose a run also traces holds,
releases, stop requests, DMA writes and events.

Reference model and cases
-------------------------

The model holds host memory as 16-byte words and runs the command ring at
each doorbell: fetch, Link TRBs, the cycle bit, read errors, every command
with its checks in the specified order, write-through of changed contexts,
the bandwidth ledger and the input-context rules. Its lookup side keeps holds
and the busy rules at the level of order. tests/test_model.py tests it
(``python3 -m pytest tests/test_model.py``).

tests/gen_cases.py drives the model through each directed scenario and
writes tests/cases/NAME.hex, which the bench reads with $readmemh. Each word
is one step: a host memory write, a register access, an expected event with
the context words that its command wrote, a lookup or update with its
expected result, a read error to inject, or a hook that starts cycle-level
traffic or a directed sequence at the ports. The files are generated and are rebuilt with ``make bench-cases``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - events
     - every event equals the model's, in ring order, and none is extra
   * - memory at each event
     - every host memory word the bench knows equals the model's after the
       event; words that a dirty line may still overwrite are compared only
       in the dwords the model knows
   * - disabled slots
     - no write lands in a disabled slot's device context, and none is
       outstanding when its Disable Slot event leaves
   * - lookup responses
     - each response equals the latest context of its key at the lookup's
       handshake, since updates reach the line in port order (an update
       first in a shared cycle); during a command on the slot it may also
       show the command's result
   * - busy answers
     - busy only for a slot with no base address, a failed fill, or a hold
       lookup of a key that may still have been held when the lookup was
       decided, with a scoreboard that may have been full then, or during a
       command on its slot; busy answers carry zero data; a hold granted
       while a hold of its key was certainly in effect, and a hold beyond
       SB_ENTRIES, fail
   * - stop requests
     - only for a key that a command on it could be waiting on, and that
       the pipeline holds, or released at a time when the release may not
       yet have been in effect at that command's scoreboard check
   * - counterexamples
     - the property that each counterexample of the protocol models broke,
       on the sequence that broke it (see below)
   * - DMA requests
     - alignment, no 64-byte crossing, no read of an unmapped page, no ring
       read into a new page before the previous page's last block arrived,
       write length 1; write beats may run any number of requests ahead
   * - resets and BIST
     - the listed ports stay shut during core reset, for 256 cycles after it,
       and while memory BIST runs
   * - registers
     - read values, reg_ack one cycle long and only during an access; an
       access that starts on the first reg_clk edge after reg_rst_n rises
       takes at least one cycle more than the same access in steady state,
       since the register port leaves reset on the second edge; a register
       write cut by a core reset is either undone by it, with its
       acknowledge within five core cycles of the reset, or takes effect,
       with its acknowledge after the clear
   * - request queue
     - no more than 8 lookups, and at least 7 when more are offered, are
       taken behind a key that a command owns; an update taken before a
       command is part of the context that the command writes
   * - test modes
     - in capture mode RESET_STATUS, BW_BUDGET and STATUS read and write as
       in functional mode, and memory BIST ends done, not passed, with first
       failing macro 0, since every SRAM is disabled; in shift mode reg_ack
       and reg_rdata change only on group 0's edges, as announced on
       scan_phase

Runs
----

Each run is selected with +test=NAME and ends within a watchdog of 2 to 4 ms
of simulated time. The results below are from the RTL of commit e35f2c7, in
Verilator 5.046 (``make bench-verilator``) and in the four-state simulator
with the kit's cell models, seed 1. The Verilator runs take 4.1 s together,
and 4.8 s in the sign-off build.

.. list-table::
   :header-rows: 1
   :widths: 11 41 18 8 11 11

   * - Run
     - Covers
     - Finding or rule
     - Time (s)
     - Verilator
     - Simulator
   * - workload
     - setup of 16 slots, a window of 1,024 back-to-back hits, a window of
       48 single-endpoint commands on hits, then mixed traffic with misses,
       dirty victims, holds, Configure Endpoint, Evaluate Context and Address
       Device
     - throughput targets, DR-12, DR-15
     - 0.86
     - pass
     - pass
   * - commands
     - every command with every completion code but 8, register reset
       values, slot 64, read errors on the DCBAA entry, the input context and
       a context fill, input-context load rate, input contexts back to back
       with the second read held back 0 to 150 cycles and behind a shut write
       port, slot reuse after Disable Slot
     - DR-3, DR-9, DR-14, DR-18
     - 0.41
     - pass
     - pass
   * - ring
     - Link TRBs at every position in a block, cycle-bit laps, a second ring
       of eight segments that start inside a block run through 100 doorbells,
       a page crossing, ring read errors and host system error after the
       halt, one doorbell at each point of a long ring read, a doorbell
       during the following read
     - DR-5, DR-9
     - 0.98
     - pass
     - pass
   * - bandwidth
     - code 8, drop and re-add, two adds refused together, microframe
       patterns, a lowered budget, ports, tier classes, releases
     - DR-10
     - 0.16
     - pass
     - pass
   * - ownership
     - an update and a lookup of its key 0 to 6 cycles apart, a hold lookup
       in every cycle of a command, holders that release only when asked,
       a plain lookup by a holder before it releases, whole-slot commands
       with holders, 1 to 12 lookups behind a key whose command's fetch is
       held back, with an update of the next command's key behind them, a
       buffered write-back before Disable Slot, and the counterexamples
       release_by_update_miss, stop_before_hold_response and
       hold_during_own_check
     - DR-2, DR-3, DR-4, Command ownership
     - 0.27
     - pass
     - pass
   * - cache
     - lookups of one set behind a miss, a repeat of the missing key, dirty
       victims refetched with stale DMA, both ways held plus a third key,
       SB_ENTRIES + 1 holds, both ways of a set dirty and evicted with the
       write port shut, single-endpoint commands, Evaluate Context and
       Configure Endpoint behind a shut write port, the counterexamples
       hold_same_key_back_to_back, dirty_bit_then_miss,
       refetch_behind_write_back and write_done_at_dma_port, random traffic
     - DR-1, DR-7, DR-8
     - 0.39
     - pass
     - pass
   * - resets
     - register reset during traffic with a read in the first cycle after
       it timed against one in steady state, core reset during a DMA burst
       with a lookup and a register write waiting from the first cycle, a
       core reset at each of 12 cycles of a register write, Configure
       Endpoint and lookups right after
     - Resets, DR-17
     - 0.08
     - pass
     - pass
   * - mbist
     - BIST pass after reset, refusal with a base address, with traffic and
       with the ring running, traffic right after BIST
     - DR-6
     - 0.18
     - pass
     - pass
   * - random
     - 70 rounds of random commands, valid and invalid, under random
       lookup, hold and update traffic
     - command checks, ownership
     - 0.50
     - pass
     - pass
   * - shift
     - BIST and lookups, then capture mode from a reset in test mode
       (RESET_STATUS, BW_BUDGET and STATUS, memory BIST with the SRAMs
       disabled), then 3,000 test clock cycles of shift with random scan_in
       and RESET_STATUS reads at every phase of the group ring, scan_phase
       preset, one-hot and rotating
     - Test, Clocks
     - 0.25
     - pass
     - pass

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Target
     - Result
   * - lookup_interval_cycles
     - 1.000
     - at most 1.0
     - met
   * - lookup_latency_cycles
     - 5
     - at most 6
     - met
   * - command_interval_cycles
     - 14.00
     - at most 16
     - met

Counterexample tests
--------------------

Each counterexample of the protocol models (Protocol models, section
Counterexamples) is a bench test that drives its sequence at the ports. Keys
256 apart share a set of the cache (set index key bits 7:0, tag key bits
10:8, two ways), so two other keys of the set evict a line. The DMA model
returns the memory of a read's request cycle, so a read returns stale data
unless the write it depends on was accepted before it. Every test prints a
note under its own name.

.. list-table::
   :header-rows: 1
   :widths: 18 9 45 28

   * - Test
     - Run
     - Sequence at the ports
     - Check
   * - stop_before_hold_response
     - ownership
     - a hold lookup of a key with the response held back for 0, 40, 150
       and 400 cycles while Evaluate Context on its slot starts; the holder
       drops a stop that comes before its hold response, as stale
     - the command completes within 4,000 cycles of the response
   * - release_by_update_miss
     - ownership
     - a held line evicted by two keys of its set, then a release update
       with saved progress whose refill is held 40, 120 and 240 cycles, and
       Stop Endpoint on the key right behind it
     - the written context and a later lookup hold the progress and state
       Stopped
   * - refetch_behind_write_back
     - cache
     - an updated line evicted by two keys of its set, and a lookup of it
       right behind them, with the write port shut at the request, the
       beats, the last beat or all for 120 cycles
     - the lookup returns the update
   * - write_done_at_dma_port
     - cache
     - Stop Endpoint and five Set TR Dequeue Pointer commands with the write
       port shut in the same four ways; 150 cycles after the write appears,
       the line is evicted and looked up again, and the port opens 150
       cycles later
     - no event while the port is shut; the lookup returns the command's
       result
   * - dirty_bit_then_miss
     - cache
     - an update of a clean line that is the older way of its set, and a
       lookup of another key of the set 0 to 3 cycles behind it; then the
       line is evicted and looked up again
     - the last lookup returns the update
   * - hold_same_key_back_to_back
     - cache
     - two hold lookups of one key back to back, behind its own miss, as
       hits, behind a miss of another key of the set, with a lookup of
       another set between, and with a plain lookup of the key between
     - at most one hold is granted
   * - hold_during_own_check
     - ownership
     - hold lookups of one key in every free cycle, kept until stopped,
       through Stop Endpoint and 12 Set TR Dequeue Pointer commands on it
     - no command completes while a hold granted with its old context is
       kept

Each of these checks was seen to fail once: refetch_behind_write_back and
write_done_at_dma_port on the RTL, the others on a fault put into a copy of
the bench (a holder that drops every stop, a release with other progress
than the model's, write data lost at the DMA side, a second grant of one key,
a busy answer during a command taken as a grant). Stop requests for a key
never held, for a key that no command could be waiting on, and for a key
whose release was known to be in effect before its command started were
injected in the same way and failed.

Mutants
-------

``signoff run signoff/xhci_ccm.toml --only design,bench,mutants`` on the RTL
of commit e35f2c7 catches 25 of the 30 mutants drawn over all modules, against
a bar of 26, and 18 of the 20 drawn in control logic, against a bar of 14. One
more mutant was proved equivalent and replaced. The bench of commit ee6c7e3
caught 20 and 17 of the mutants drawn from the RTL of that time. The tests
below were added for its survivors.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Test
     - Run
     - Mutants it catches
   * - lookups behind a held-back fetch, with the next command's update
       behind them
     - ownership
     - the request queue's choice of live entries, which let the next
       command start before the update it must include
   * - random read data while no beat is valid, segments that start
       inside a block
     - ring
     - the fetcher raising a ring read in a cycle in which a beat is used
   * - register reads and memory BIST in capture mode
     - shift
     - the core clock mux's test input, BIST enables and compare logic of
       the SRAM wrappers, and the BIST failed flag
   * - RESET_STATUS reads in shift mode
     - shift
     - the register clock gate's enable, and the group enables in shift mode
   * - a read in the first cycle after register reset
     - resets
     - the first stage of the register reset synchronizer

The survivors of the last run are listed below. None of them changed a
single transfer at the ports in any run, nor in the directed sequences tried
for it, apart from mutant 92, which changes only the time that a failed
Address Device takes.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why it survives
   * - 5
     - bit 2 of the first failing macro inverted in one step of the search
       for the lowest failing macro
     - it shows only when no lower-numbered macro fails; the ports can make
       memory BIST fail only in capture mode, where every macro fails and
       macro 0 is reported
   * - 9
     - the register port's pending core access is never reset
     - core resets tried at each of the first 24 cycles of a register write
       (BW_BUDGET or MBIST), alone, together with a register reset, and
       again during the clear, gave the same acknowledges and register
       values
   * - 12
     - the skid entry of the DMA write request path is never valid
     - write requests shut out at their request, their beats or both, under
       commands, dirty victims and random traffic, never left a second
       request waiting behind the first
   * - 23
     - the add flags are also taken while the input-context beat count is 0
       and no beat is written
     - the count is 0 only until the first beat, which writes the flags
       again; loads back to back, held back, misaligned, with read errors
       and with random data on an idle bus gave the same results
   * - 30
     - the write-back address is loaded in every cycle except the one that
       fills the write-back buffer
     - both ways of a set dirty and evicted with the write port shut, and
       commands that write up to six contexts behind a shut write port, gave
       the same writes
   * - 92 (control)
     - the sequencer's slot step taken under the inverted state match
     - a failed Address Device completes about 100 cycles sooner, with the
       same event; the specification gives no time for a failed command
   * - 109 (control)
     - the write-back buffer taken as busy in the choice of the cache's next
       slow-path state
     - the same sequences as for mutant 30 gave the same transfers

Failures
--------

No run fails on the RTL of commit e35f2c7, in either simulator. The failures
that the runs showed on earlier RTL (a refetch and an event ahead of a write
request that was not yet accepted, a busy answer with unknown data in
four-state simulation, and single-endpoint commands every 26 cycles) no
longer occur, and their tests stay in the runs above.

Assumptions
-----------

Where the interface specification leaves a choice open, or a rule needs a
bound that the ports cannot show, the bench assumes the following.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Subject
     - Assumption
   * - field positions
     - slot and endpoint context fields follow the xHCI layout (slot state in
       slot dword 3 bits 31:27, endpoint state in dword 0 bits 2:0)
   * - no base address
     - the check for a slot with no base address comes right after the slot
       check
   * - Address Device with BSR
     - the USB device address is the slot ID with BSR set too
   * - unchanged fields
     - Configure Endpoint with DC and Reset Device change only the fields
       the specification names
   * - doorbell while halted
     - stays pending, so the CRCR write that ends the halt restarts the ring
   * - lookup decisions
     - a lookup is decided at some time between its handshake and its
       answer, so its busy answer, its grant and the command it may reflect
       are judged over that time
   * - releases
     - a release takes effect no earlier than its handshake, and is known
       to be in effect once a lookup of its key accepted after it returns
       data, or a command that owns its key completes; otherwise it is taken
       as in effect 256 cycles after its handshake
   * - stop before the hold response
     - a stop for a key whose hold response has not left is applied when
       the hold is granted, except in stop_before_hold_response, where the
       holder drops it as the protocol models' pipeline does
   * - commands waiting on a key
     - any open command of the key's slot that owns the key (whole-slot
       commands, and single-endpoint commands of the key's DCI) may wait on
       it, whether or not it then fails its checks
   * - event and write in one cycle
     - an event transferred in the cycle in which its last write is
       accepted counts as after it
   * - read and write in one cycle
     - a read whose request is accepted in the cycle in which a write to
       its address is accepted does not see that write
   * - register write across a core reset
     - an acknowledge within five core cycles (three reg_clk cycles) of the
       core reset's assertion belongs to a write that the core completed
       before the reset, so the reset undoes it
   * - first read after a register reset
     - RESET_STATUS may read 0 while the core-ready level is synchronized
       again, so only the timing of that read is judged
   * - register port in test mode
     - reg_ack and reg_rdata come from register-domain flops; in capture
       mode the bench drives the port from reg_clk, which has test_clk's
       period
   * - memory BIST in capture mode
     - a disabled SRAM holds its output, so every read element of March C-
       fails on every macro; the shift run first leaves defined data at the
       SRAM outputs with a BIST and lookups in functional mode
   * - request queue
     - the command's own access may take one of the 8 entries, so 7 waiting
       requests can fill the queue

Not covered
-----------

The bench does not judge scan chain contents (the RTL has no stitched
chains), a read error in a block fetched beyond the stopping TRB, a register
write cut by reg_rst_n after the core has taken it, or the first failing
macro of a BIST in which macro 0 passes. In shift mode it judges only when
the register port's outputs change, since scan flops shift chain data there
instead of running the access. The cache geometry is not part of the interface
specification, so the counterexample tests report in notes, and do not
check, whether a line was evicted, refilled or written back as intended. A
stop request sent before its hold response is judged only in
stop_before_hold_response. The bench cannot bound the time a release takes
beyond the assumption above, and it has no second lookup requester, so
hold_same_key_back_to_back sends both hold lookups through the one port.
