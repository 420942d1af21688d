Verification
============

The block is verified at its ports by one self-checking testbench,
tb/xhci_ccm_tb.sv (top module xhci_ccm_tb), written from the interface
specification alone. It instantiates xhci_ccm with its default SB_ENTRIES of
32 and reads nothing inside it. Command behaviour is checked against a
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
       request order, writes visible once their last beat is accepted, reads
       sampled when their request is accepted, and a stale mode that holds
       write data back so that a refetch can overtake a write-back
   * - tb/ccm_tb_registers.sv
     - register port master on reg_clk with the request and acknowledge
       protocol
   * - tb/ccm_tb_pipeline.sv
     - transfer pipeline: plain and hold lookups, updates, releases, answers
       to stop requests, and the check of every lookup response
   * - tb/ccm_tb_checker.sv
     - event port, events against the model, host memory at each event, and
       the port rules during resets and memory BIST
   * - tb/ccm_tb_stable.sv
     - valid and payload held until the transfer, on every outgoing channel
   * - tb/bench.f, tb/bench.mk
     - file list with the kit's SRAM and cell models, and the make targets

The clocks are core_clk at +period_ns (8 ns), reg_clk at 10 ns and test_clk
at 10 ns, the last only in the shift run. The bench is built with the kit's
SRAM models (with FUNCTIONAL defined) and cell models, referenced through
$PDK_ROOT. The cell models take their pins through the delayed nets of their
timing checks, which Verilator does not drive, so ``make bench-verilator``
builds with a variant in build/bench/ that uses the plain pins.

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
traffic. The files are generated and are rebuilt with ``make bench-cases``.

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
       handshake (updates and command writes in handshake order, an update
       first in a shared cycle); during a command on the slot it may also
       show the command's result
   * - busy answers
     - busy only for a slot with no base address, a failed fill, or a hold
       lookup of a held key, with a full scoreboard or during a command on
       its slot; busy answers carry zero data; a second hold of a held key
       and a hold beyond 32 entries fail
   * - stop requests
     - only for keys the pipeline holds (a release within 64 cycles is
       tolerated)
   * - DMA requests
     - alignment, no 64-byte crossing, no read of an unmapped page, no ring
       read into a new page before the previous page's last block arrived,
       write length 1
   * - resets and BIST
     - the listed ports stay shut during core reset, for 256 cycles after it,
       and while memory BIST runs
   * - registers
     - read values, reg_ack one cycle long and only during an access

Runs
----

Each run is selected with +test=NAME and ends within a watchdog of 2 to 4 ms
of simulated time. The results below are from the RTL of commit 9fc0e9c, in
Verilator 5.046 (``make bench-verilator``) and in the four-state simulator
(``make bench-sim``), seed 1. The Verilator runs take 3.4 s together.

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
     - 1.13
     - fail
     - fail
   * - commands
     - every command with every completion code but 8, register reset
       values, slot 64, read errors on the DCBAA entry, the input context and
       a context fill, input-context load rate, slot reuse after Disable Slot
     - DR-3, DR-9, DR-14, DR-18
     - 0.41
     - pass
     - fail
   * - ring
     - Link TRBs at every position in a block, cycle-bit laps, a page
       crossing, ring read errors, one doorbell at each point of a long ring
       read, a doorbell during the following read
     - DR-5, DR-9
     - 0.31
     - pass
     - pass
   * - bandwidth
     - code 8, drop and re-add, two adds refused together, microframe
       patterns, a lowered budget, ports, tier classes, releases
     - DR-10
     - 0.23
     - pass
     - pass
   * - ownership
     - an update and a lookup of its key 0 to 6 cycles apart, a hold lookup
       in every cycle of a command, holders that release only when asked,
       a plain lookup by a holder before it releases, whole-slot commands
       with holders, a buffered write-back before Disable Slot
     - DR-2, DR-3, DR-4
     - 0.14
     - pass
     - pass
   * - cache
     - lookups of one set behind a miss, a repeat of the missing key, dirty
       victims refetched with stale DMA, both ways held plus a third key,
       33 holds, random traffic
     - DR-1, DR-7, DR-8
     - 0.37
     - pass
     - fail
   * - resets
     - register reset during traffic, core reset during a DMA burst with a
       lookup and a register write waiting from the first cycle, Configure
       Endpoint and lookups right after
     - resets, DR-17
     - 0.08
     - pass
     - pass
   * - mbist
     - BIST pass after reset, refusal with a base address, with traffic and
       with the ring running, traffic right after BIST
     - DR-6
     - 0.22
     - pass
     - pass
   * - random
     - 70 rounds of random commands, valid and invalid, under random
       lookup, hold and update traffic
     - command checks, ownership
     - 0.48
     - fail
     - pass
   * - shift
     - 3,000 test clock cycles of shift with random scan_in, scan_phase
       preset, one-hot and rotating
     - Test
     - 0.06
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
     - 26.00
     - at most 16
     - missed

The failures are these.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Symptom at the ports
     - Rule
   * - workload
     - single-endpoint commands on hits complete every 26 cycles, with the
       DMA and event ports always ready
     - the specification's command throughput
   * - random
     - stop requests for keys whose release update was accepted 69 to 174
       cycles before (first at cycle 3,503)
     - no stop request for a key already released (Requests on one
       resource)
   * - commands
     - in four-state simulation, a lookup whose fill returned dma_rd_error
       is answered with busy low and unknown bits 127:0 (123,732 ns)
     - busy when the fill fails, zero data when busy (Context lookup)
   * - cache
     - in four-state simulation, the endpoint 0 write of an Address Device
       has its request accepted two cycles after the event, its data beats
       before it (11,656 ns)
     - the event after every context write (Commands)

Assumptions
-----------

Where the interface specification leaves a choice open, the bench assumes
the following and never depends on the other reading.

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
   * - host system error
     - a command read error sets it without halting the ring; it is not
       checked after the CRCR write that ends a halt, which may clear it
   * - doorbell while halted
     - stays pending, so the CRCR write that ends the halt restarts the ring
   * - whole-slot commands
     - may send a stop request for any held key of their slot
   * - lookup decisions
     - a lookup's busy answer, its grant and the command it may reflect are
       judged over the whole time from its handshake to its answer
   * - releases
     - a release counts from its handshake; a stop request up to 64 cycles
       later is tolerated
   * - write acceptance
     - a write counts as accepted once both its request and its last data
       beat are, and only then is it visible to later reads
   * - DMA ordering
     - a read sees every write accepted before the read's request, as the
       specification's DMA channels guarantee

Not covered
-----------

The bench does not judge scan chain contents (the RTL has no stitched
chains), a read error in a block fetched beyond the stopping TRB, a register
write cut by reg_rst_n after the core has taken it, or the first failing
macro of a failing BIST.
