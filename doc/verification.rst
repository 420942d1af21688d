Verification
============

The block is verified at its ports by one self-checking testbench,
tb/xhci_ccm_tb.sv (top module xhci_ccm_tb), written from the interface
specification alone. It instantiates xhci_ccm with its default SB_ENTRIES of
16 and reads nothing inside it. The SRAM macros are simulated with a model
that can hold one memory fault, which the bench switches on through a
package (see Memory faults). Command behaviour is checked against a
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
     - event port, events against the model, host memory at each event, the
       port rules during resets and memory BIST, and the port rules of test
       mode
   * - tb/ccm_tb_stable.sv
     - valid and payload held until the transfer, on every outgoing channel
   * - tb/ccm_tb_cells.sv
     - models of the three kit cells that the RTL instantiates, for the
       Verilator build only
   * - tb/ccm_tb_faults.sv
     - the memory fault runs: one memory BIST for each macro, with a fault
       in that macro alone
   * - tb/ccm_sram_models.sv
     - the four SRAM macros, each the kit's behavioural array behind the
       kit's pins, with a stuck bit or a coupling fault that the bench can
       switch on; the sign-off configuration names it as their model
   * - tb/bench.f, tb/bench.mk
     - file list with the SRAM models, the kit's behavioural array and cell
       models, and the make targets

The clocks are core_clk at +period_ns (8 ns), reg_clk at 10 ns and test_clk
at 10 ns, the last only in the shift run and the continuous-shift workload
(+test=shift_power). The bench is built with the
SRAM models of tb/ccm_sram_models.sv around the kit's behavioural array (with
FUNCTIONAL defined) and with the kit's cell models, referenced through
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

The random case (90 rounds from seed 29) is also run by tests/test_model.py,
where the model asserts that no ledger word goes below zero. In it, Configure
Endpoint lowers context entries below a periodic endpoint that stays enabled,
Reset Device and Address Device then give the slot a route string of 0, and
later Configure Endpoint commands still carry the first route string in their
input slot context. The case checks the rule of the interface specification
(Bandwidth) that every reservation and release is made in the port and tier
class of the output slot context, and that Reset Device releases every
endpoint of the slot, also those above context entries.

test_bandwidth_add_without_drop_replaces_reservation and
test_added_endpoint_output_context_read_error check the rule of the interface
specification (Input context) for an add flag on an endpoint that is not
Disabled. Both failed on a copy of the model that takes only the drop flags
as drops, and all 28 tests pass on the model.

test_address_device_of_a_slot_with_a_base_takes_the_new_entry checks the rule
of the interface specification (Commands) for Address Device of a slot that
has a base address, after BSR set and after Reset Device: a read error on the
DCBAA entry leaves the slot at its old base with its dirty line, and a good
entry becomes the base once the dirty line has been written to the old one.
It fails on the model of release 1.4, which dropped that line.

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
   * - new base address
     - Address Device of a slot that has a base reads the DCBAA entry once,
       and from its event on no DMA request reaches the device context that
       the slot left, nor one named by an entry that the command did not take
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
     - the rules of the interface specification (Ports in test mode), from
       test_mode rising to the reset that ends test mode (see below)

While test_mode is high, and until the next core reset with test_mode low,
the bench judges the core ports by the rules of test mode instead of the
functional ones. The register port is judged by them from the first shift to
the next register reset, so that register accesses in capture mode before a
shift are still checked as functional ones. The bench's DMA side, transfer
pipeline and event side drop what was in flight, hold their valid and ready
inputs low and drive random data on the other inputs. The bench checks that no functional
output moves except on a rising test_clk edge, a change of test_mode or a
reset, and that no valid, ready or acknowledge output and no bit of
scan_phase is unknown. scan_phase must show group 0 while scan_en is low and
move on by one group at each edge while it is high, and the core ports must
be shut during a core reset. In capture mode RESET_STATUS, BW_BUDGET and
STATUS read and write as in functional mode, and memory BIST ends done, not
passed, with first failing macro 0, since every SRAM is disabled. In shift
mode reg_ack and reg_rdata change only on group 0's edges. The tied bits of
the DMA and event ports are checked in every cycle of every mode. The shift
run passes by these rules on the final netlist, whose chains load random data
into every flop, from three random starts and from all ones.

The edge rule was seen to fail on a wrong expectation. With +test_rule_fault
the bench takes the falling test_clk edge as the one on which outputs may
move, and the shift run fails on the RTL at the first register access in
capture mode:

::

   BENCH FAIL at 49315.0 ns, cycle 6164: an output moved in test mode 5.0 ns after the last edge that may move it

The SRAM enables are also checked in the RTL. Each SRAM wrapper asserts
(idle_in_test_mode) that A_MEN, A_BIST_EN and A_BIST_MEN are low at every
edge of its clock while test_mode is high. Synthesis ignores the assertion,
and both simulators check it in every run, the shift run with capture mode
and memory BIST in capture included. It never fires on the RTL. A copy whose
wrappers leave A_MEN enabled in test mode failed the shift run in Verilator
and in the simulator, and so did a copy that leaves A_BIST_EN enabled:

::

   [49265.0 ns] %Error: ccm_sram_256x32.sv:59: Assertion failed in xhci_ccm_tb.dut.u_cache.u_tags.idle_in_test_mode: 'assert' failed.

Runs
----

Each run is selected with +test=NAME and ends within a watchdog of 2 to 4 ms
of simulated time. The results below are from the RTL of release 1.1 and its
bench, in Verilator 5.046 (``make bench-verilator``) and in the four-state
simulator with the kit's cell models, seed 1 (``make bench-sim``). The
continuous-shift workload (+test=shift_power) passed in both as well. The
times are from that Verilator run on a shared machine, 8.8 s together. All
runs took 7.5 s in the sign-off build (``--only design,bench``), against
6.8 s on the RTL of commit 0bfd5a4, before the cases of release 1.1.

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
     - a slot of its own with bulk endpoints 2 to 9, cached, that takes 48
       Reset Endpoint, 16 Set TR Dequeue Pointer and 16 Stop Endpoint
       commands failing with code 19, then setup of 16 slots, a window of
       1,024 back-to-back hits, a window of 48 single-endpoint commands on
       hits, then mixed traffic with misses,
       dirty victims, holds, Configure Endpoint, Evaluate Context and Address
       Device
     - throughput targets, DR-12, DR-15
     - 0.96
     - pass
     - pass
   * - commands
     - every command with every completion code but 8, register reset
       values, slot 64, read errors on the DCBAA entry, the input context and
       a context fill, input-context load rate, input contexts back to back
       with the second read held back 0 to 150 cycles and behind a shut write
       port, slot reuse after Disable Slot; then, from a core reset, Address
       Device of a Default slot at a new DCBAA entry, after BSR set and after
       Reset Device, with clean and dirty lines of the old base cached, a
       read error on the entry, and a refused Address Device with a changed
       entry, each followed by lookups, holds and updates of the slot
     - DR-3, DR-9, DR-14, DR-18, Commands
     - 0.55
     - pass
     - pass
   * - ring
     - Link TRBs at every position in a block, cycle-bit laps, a second ring
       of eight segments that start inside a block run through 100 doorbells,
       a page crossing, ring read errors and host system error after the
       halt, a doorbell in each cycle of a ring read from the first cycle
       after its handshake to the one after its last beat, 26 races in which
       the DMA arbiter takes the prefetch from one cycle before the doorbell
       reaches the fetcher to 22 cycles after it, while the read that
       sampled the TRB is outstanding; a halt with a doorbell pending, a
       doorbell while halted and a ring moved to another 4 GB region by
       CRCR_LO then CRCR_HI, every DMA read held inside the ring that
       software wrote
     - DR-5, DR-9, R2-3, Command ring
     - 1.81
     - pass
     - pass
   * - bandwidth
     - code 8, drop and re-add, two adds refused together, microframe
       patterns, a lowered budget, ports, tier classes, releases, an add
       flag without its drop flag on an enabled endpoint with another
       interval, the microframes then filled to exactly BW_BUDGET and one
       byte more, released by Disable Slot and by Reset Device and filled
       again, a read error on the output context of an added endpoint
     - DR-10, Input context
     - 0.49
     - pass
     - pass
   * - ownership
     - an update and a lookup of its key 0 to 6 cycles apart, a hold lookup
       in every cycle of a command, holders that release only when asked,
       a plain lookup by a holder before it releases, whole-slot commands
       with holders, 1 to 12 lookups behind a key whose command's fetch is
       held back, with an update of the next command's key behind them, a
       write-back of the slot held at a shut write port through Disable
       Slot, and the counterexamples release_by_update_miss,
       stop_before_hold_response and hold_during_own_check
     - DR-2, DR-3, DR-4, R2-5, Command ownership
     - 0.38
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
     - 1.02
     - pass
     - pass
   * - resets
     - register reset during traffic with a read in the first cycle after
       it timed against one in steady state, core reset during a DMA burst
       with a lookup and a register write waiting from the first cycle, a
       core reset at each of 12 cycles of a register write, Configure
       Endpoint and lookups right after; DOORBELL and MBIST writes met by a
       core reset 0 to 6 reg_clk cycles after reg_req, held 3 to 20 core
       cycles, with no DMA read, no event and a clear STATUS for up to 20,000
       cycles after the clear, then the ring run again after CRCR and
       DOORBELL
     - Resets, DR-17
     - 0.18
     - pass
     - pass
   * - mbist
     - BIST pass after reset, refusal with a base address, with traffic and
       with the ring running, traffic right after BIST
     - DR-6
     - 0.28
     - pass
     - pass
   * - mbist_stuck
     - one memory BIST for each of the 12 macros, with one bit of one
       address stuck in that macro alone
     - Memory BIST
     - 1.17
     - pass
     - pass
   * - mbist_coupling
     - the same with an inversion coupling fault between two addresses
     - Memory BIST
     - 0.96
     - pass
     - pass
   * - random
     - 90 rounds of random commands (seed 29), valid and invalid, under
       random lookup, hold and update traffic
     - command checks, ownership
     - 0.65
     - pass
     - pass
   * - shift
     - BIST and lookups, then capture mode from a reset in test mode
       (RESET_STATUS, BW_BUDGET and STATUS, memory BIST with the SRAMs
       disabled), then 3,000 test clock cycles of shift with random scan_in
       and RESET_STATUS reads at every phase of the group ring, scan_phase
       preset, one-hot and rotating
     - Test, Clocks
     - 0.38
     - pass
     - pass

In the prefetch form of the doorbell race the raced TRB opens a block behind
eight TRB Error commands, and the event port is shut before the race. The
sequencer, its event queue and the TRB decoder take seven commands while the
port is shut, so the fetcher keeps the eighth and raises its prefetch only
after the port opens again. The bench opens it from 8 cycles before to 17
cycles after the cycle in which the doorbell reaches the fetcher, one race
per cycle, and at once where that cycle has already passed. A race reaches the case of R2-3 when the DMA arbiter takes the
prefetch after that cycle while the read that sampled the TRB is
outstanding. The bench judges this at the ports, since the arbiter takes a
read one cycle before the port offers it and the doorbell's arrival follows
from the register timing that also aims the races without a prefetch. The
ring run prints the count, 23 of 26 races in Verilator and 24 in the
simulator, and fails when it is below half. A copy of the RTL with the fault
of R2-3 failed the ring run. Given the prefetch races one at a time in
Verilator, it failed exactly the 22 races that the bench counted there and
passed the other four.

The figures below are from the workload run in Verilator, the first three
since release 1.1 and failed_command_interval_cycles since release 1.5. The
simulator and the sign-off build gave the same figures.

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
   * - failed_command_interval_cycles
     - 14.00
     - at most 16
     - met

failed_command_interval_cycles is the mean interval between the events of 48
Reset Endpoint commands on Running endpoints after the first eight, all
failing with code 19, with the contexts cached, ring reads answered in 2
cycles and the DMA and event ports always ready. The 16 Set TR Dequeue Pointer
commands on Running endpoints and the 16 Stop Endpoint commands on Stopped
ones that follow fail in the same way and are held to the same limit, with
their intervals in notes. A sequencer that reads the line of a failed command
a second time runs all three at 20.00 cycles and fails the run.

The shift workload of the static IR figure is a separate run,
+test=shift_power (tb/ccm_tb_shift_power.sv). It is not one of the bench's
runs, and sign-off's power check takes it as plusargs. Right after the first
reset it raises test_mode while both clocks are low, gives one test_clk edge
with scan_en low to preset the group ring, and then shifts with scan_en high
and test_clk at 10 ns to the end of the run. The shift lasts 3,960 test clock
cycles, four loads of the longest chain (330 flops) in each group, and the run
ends at 40.1 us. The eight scan_in bits of a group take new random data after
each of that group's edges. core_clk keeps its period but reaches no register
in test mode, and the data inputs of the core ports take random values in
every core cycle, as in the other test mode runs. Besides the rules of test
mode above, the run checks that the scan_out bits of each group change only
on that group's edges and the register port only on group 0's. On the final
netlist it judged 3,054 scan_out and 1,319 register port changes and passed.
A copy of the bench that expected the next group failed at the first edges:

::

   BENCH FAIL at 140.0 ns, cycle 18: register port moved from 000000000 to 002000001 on a group 1 edge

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

Memory faults
-------------

tb/ccm_sram_models.sv defines the four macros of the kit with the kit's pins
around the kit's behavioural array (SRAM_1P_behavioral_bm_bist). The sign-off
configuration lists it as the model of every macro, so the bench, the
coverage and mutant runs and the netlist simulations all use it, and the
bench.f file list takes it in place of the kit's four macro files. With no
fault switched on it behaves as the kit's model.

A fault is set through variables of the package ccm_sram_fault_pkg: its kind,
the victim address and bit, the stuck value or the aggressor address, and
the macro, given as part of its instance path. Each macro model records its
path, and only the macro whose path contains the given name takes the fault.
The wrapper instance names (u_data_0 to u_data_3, u_tags, u_staging_0,
u_staging_1, u_ledger_0 to u_ledger_3, u_base) stay in every macro path of
the synthesized netlist, which keeps the units as modules, and of the flat
final netlist (for example ``u_u_cache.u_data_0.u_macro``). The fault acts on
each falling edge of A_CLK, between the write edge and the next read edge. A
stuck bit is forced into the array. An inversion coupling fault inverts the
victim bit each time the aggressor bit rises from 0 to 1.

Each run starts from reset, checks that exactly one macro model answers to
each of the 12 names, and then runs one memory BIST for each macro with the
fault in that macro alone. It polls STATUS until done and expects bit 4 (done)
set, bits 3, 5 and 6 (busy, pass, refused) clear and that macro in bits 11:8. The registers give no failing address,
so the address is only printed with the result. The faults are chosen so
that the aggressor lies above the victim in some macros and below it in
others.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 16 16 16

   * - Macro
     - SRAM
     - Victim address
     - Bit
     - Stuck at
     - Aggressor address
   * - 0 to 3
     - context data
     - 11, 48, 85, 122
     - 5, 18, 31, 44
     - 0, 1, 0, 1
     - 267, 305, 343, 381
   * - 4
     - tags
     - 159
     - 25
     - 0
     - 35
   * - 5, 6
     - input-context staging
     - 196, 233
     - 6, 19
     - 1, 0
     - 73, 111
   * - 7 to 10
     - bandwidth ledger
     - 14, 51, 88, 125
     - 0, 13, 26, 7
     - 1, 0, 1, 0
     - 149, 187, 225, 7
   * - 11
     - base addresses
     - 34
     - 20
     - 1
     - 13

Every fault was found, with the expected macro, in Verilator and in the
four-state simulator on the RTL, on the synthesized netlist and on the final
netlist (simulator seed 1), and in the sign-off netlist simulations from
three random starts and from all ones. A memory BIST takes about 5,400 core
cycles, and each run holds 12 of them. A run takes under 1 s on the RTL, 4 to
6 s on the synthesized netlist and 12 to 15 s on the final netlist in the
sign-off simulations. The check was seen to fail with the fault
put into the next macro of the list: every BIST then reported that macro,
for example

::

   BENCH FAIL at 45856.3 ns, cycle 5732: memory BIST with bit 5 of address 11 in macro 0 stuck at 0: STATUS 00000110, expected 00000010 under mask 00000f78, fault acted 2 times

Core reset in capture mode
--------------------------

In capture mode every register runs from test_clk, and both reset pins reach the
registers past their synchronizers (interface specification, Ports in test
mode). A core reset can therefore fall between two test_clk edges, so that no
edge sees the core in reset. From release 1.1 the resets run ends with such pulses across a
register write, in tb/ccm_tb_capture_reset.sv.


After the scripted part of the resets run has drained, the bench enters
capture mode from a reset in test mode (both resets low, test_clk running,
test_mode high and scan_en low, then both resets released) and waits for
RESET_STATUS bit 0. It then writes BW_BUDGET twelve times, with the value
0x2000 plus the delay. In each write core_rst_n is pulsed low for 2 ns in the
high phase of test_clk, 0 to 11 test_clk cycles after the first rising edge
that sees reg_req. This covers every cycle of the access, from the request to
some cycles after its acknowledge. Test mode ends with a core and register
reset with test_mode low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ports during the pulse
     - dma_rd_ready, ctx_lkp_ready, ctx_upd_ready, ctx_stop_valid, evt_valid
       and both DMA request valids are low
   * - the write cut by the pulse
     - it is acknowledged, and either BW_BUDGET then reads 9,000 and the
       acknowledge came within three test_clk cycles of the reset (a write
       that the core completed before it), or BW_BUDGET reads the written
       value and the acknowledge came at least 256 test_clk cycles after the
       reset, after the clear
   * - after test mode
     - RESET_STATUS reads 1, BW_BUDGET reads its reset value of 9,000, and a
       write of BW_BUDGET in functional mode reads back

The bound of three cycles is the one of the functional test (three reg_clk
cycles), since test_clk takes the place of reg_clk in capture mode. The pulse
starts and ends on whole nanoseconds away from every core_clk edge, because the
reset rule of the checker samples the ports on rising core_clk edges, and
because the four-state simulator rounds the bench's delays to whole
nanoseconds (see Port difference).

On the RTL of release 1.0 a pulse 0 to 5 cycles into the write is acknowledged
263 test_clk cycles after the reset, with the written value in BW_BUDGET. A
pulse 6 to 11 cycles into it finds the write done and its acknowledge on the
way (2 cycles after the reset down to 3 cycles before it), and BW_BUDGET reads
9,000.


Mutant 9 takes u_regs.access_valid from its next state at every edge, with no
reset, as the mutant draw does with its register. It was applied by hand to a
copy of the RTL. The four-state runs use seed 1.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Design
     - Run
     - Result
   * - RTL 1.0
     - every run, Verilator 5.046 (``make bench-verilator``)
     - BENCH PASS, every run (resets in 0.23 s, was 0.08 s)
   * - RTL 1.0
     - every run, four-state simulator (``make bench-sim``)
     - BENCH PASS, every run but ring (see Not covered)
   * - RTL 1.0 with mutant 9
     - resets, Verilator
     - BENCH FAIL at 72246.3 ns, cycle 9031: capture mode: write
       acknowledged 4 cycles after core reset, before the clear
   * - RTL 1.0 with mutant 9
     - resets, four-state simulator
     - BENCH FAIL at 72766.0 ns, cycle 9096, the same check
   * - final netlist of 1.0
     - resets, four-state simulator with the kit's cell models, no timing
     - BENCH PASS, with the same acknowledge cycles as the RTL
   * - synthesized and final netlists of 1.0
     - every run, sign-off netlist simulation (``--only gatesim``), from
       seeds 1 to 3 and from all ones
     - 24 of 24 items pass
   * - mutant draw of 1.0
     - ``--only design,mutants``
     - mutant 9 caught by test=resets (BENCH FAIL at 72536.3 ns, cycle 9067,
       the same check); 27 of 30 caught over all modules (was 26), 18 of 20
       in control logic (unchanged)

Mutant 9 fails only at the pulse 4 cycles into the write, which is the cycle
in which the core holds the access. The pulse clears the access on the RTL, so
the core takes the write again after the clear. The mutant keeps it, writes
BW_BUDGET at the next test_clk edge and acknowledges 4 cycles after the reset.
In a port trace of both under the resets run, the first difference is at
reg_ack. The mutant raises it at 69625.0 ns, 4 test_clk cycles after the pulse
at 69587.0 ns, with reg_rdata 0x00002328, where the RTL holds it until
72215.0 ns, 263 cycles after the pulse.

The check of the ports was seen to fail on a copy of the RTL in which
dma_rd_ready is forced high while core_rst_n is low in test mode:

::

   BENCH FAIL at 58768.0 ns, cycle 7346: open during a core reset in capture mode, 0 cycles into a write: dma_rd_ready


A first version of the test pulsed core_rst_n 2 ns after the test_clk edge. On
the RTL it passed, but in the mutant build, which runs the RTL as the synthesis
front end reads it, the reference run with no mutant on failed:

::

   BENCH FAIL at 58532.0 ns, cycle 7316: open during core reset: dma_rd_ready ctx_lkp_ready ctx_upd_ready

The same failure followed at 72732.0 ns and 89452.0 ns, and at 58532.0 ns and
86532.0 ns with mutant 9 on. Each of these is a pulse whose assertion fell
exactly on a rising core_clk edge (the first pulse, 0 cycles into the write,
2 ns after the test_clk edge at 58530 ns), and no other pulse failed. The three
outputs come from the ports-enable register of the BIST controller
(dma_rd_ready is that register, and both context readies are gated by it). A
port trace shows them falling in the time step of the assertion, at
58532.0 ns. The checker's reset rule samples the ports at that core_clk edge,
so the order of evaluation within the time step decided the result. In the
RTL build no pulse met a core_clk edge, because the random traffic of the
scripted part took another course (69 lookups against 62) and the capture
part started 285 ns earlier. A later version with the pulse 2.5 ns after
the edge failed in the same way on the RTL in the four-state simulator
(61588.0 ns), which rounds that delay to 3 ns.

The design meets the interface specification (Ports in test mode): "In test
mode both reset pins reach every register directly, past the synchronizers.
While core_rst_n is low, dma_rd_ready, ctx_lkp_ready, ctx_upd_ready,
ctx_stop_valid, evt_valid and both DMA request valids are low in every mode."
The outputs were low from the assertion on. The fault was in the bench, which
changed an asynchronous input in the time step of an edge at which it judges
the outputs. The pulse now starts and ends off the core_clk edges, as the
functional resets do by changing on falling core_clk edges, and the test
checks the seven ports itself in the middle of the pulse. With this placement
the reference run passes in every build.

The checker's reset rule still races with a core reset asserted on a rising
core_clk edge, so every test keeps its reset edges off those edges. Mutant 9
was not run on the netlists.

Mutants
-------

``signoff run signoff/xhci_ccm.toml --only design,mutants`` on the RTL of
commit 0bfd5a4, with the memory fault runs, catches 26 of the 30 mutants
drawn over all modules, against a bar of 26, and 18 of the 20 drawn in
control logic, against a bar of 14. One more mutant was proved equivalent
and replaced. Without the memory fault runs the same draw gave 25 and 18 (RTL
of commit e35f2c7), and the bench of commit ee6c7e3 caught 20 and 17 of the
mutants drawn from the RTL of that time. The tests below were added for the
survivors.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Figure
     - Before the fault runs
     - With them
   * - mutants caught over all modules
     - 25 of 30
     - 26 of 30
   * - mutants caught in control logic
     - 18 of 20
     - 18 of 20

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
   * - one memory BIST for each macro with a fault in that macro alone
     - mbist_stuck, mbist_coupling
     - bit 2 of the first failing macro inverted in the search for the
       lowest failing macro (mutant 5)

For release 1.1, ``signoff run signoff/xhci_ccm_eco1.toml --only
design,bench,coverage,mutants`` on the patched sources, as CI runs it, catches
27 of the 30 mutants drawn over all modules and 18 of the 20 in control
logic, with mutant 9 caught by the resets run. The other survivors are those
of release 1.0.

For release 1.2, ``signoff run signoff/xhci_ccm.toml --only
design,bench,coverage,mutants`` on the 1.2 RTL catches 29 of the 30 mutants
drawn over all modules and 19 of the 20 in control logic. Mutants 12, 30 and
109 were in the logic that release 1.2 removes (Logic that serves no
function), and the new mutants drawn under those numbers are caught. The
survivors are mutants 23 and 92.

The survivors of the last run of release 1.0 are listed below. Mutant 92
changes only the time that a failed Address Device takes. Mutant 9 shows only
in capture mode, under a core reset between two test_clk edges, and the core
reset test of release 1.1 catches it (Core reset in capture mode). No port can
show the others, and the logic of mutants 12, 30 and 109 is gone in release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why it survives
   * - 9
     - the register port's pending core access is never reset
     - in functional mode the core stays in reset over at least one clock
       edge, at which the access clears anyway because the synchronized
       request is in reset too; in capture mode the reset pin reaches the
       registers directly, and a core reset between two test_clk edges in
       the cycle in which the core takes a BW_BUDGET write lets the write
       take effect with its acknowledge 7 cycles after the reset, before the
       clear, which the bench's rule for a write cut by a core reset fails
   * - 12
     - the skid entry of the DMA write request path is never valid
     - the cache holds one write-back at a time and offers the next request
       only after the last beat of the previous line, whose beats pass only
       once the DMA side has accepted its request, so the arbiter takes
       every write request in its first cycle and the skid entry never fills
   * - 23
     - the add flags are also taken while the input-context beat count is 0
       and no beat is written
     - the sequencer takes the flags only at the done handshake of the
       input-context check, after the last beat of the load, and the first
       beat has written them again by then
   * - 30
     - the write-back address is loaded in every cycle except the one that
       fills the write-back buffer
     - the buffer is filled from the slow write path (SLOW_WRITE_BUFFER),
       which no command reaches: a command WRITE enters the pipeline only
       with the write-back buffer free, and only after its slot's base
       address has settled, so it is queued straight from the pipeline;
       coverage shows the path unreached in every run, and a command write
       sent while a dirty victim waited at a shut write port was held at the
       pipeline entry until the victim was written
   * - 92 (control)
     - the sequencer's slot step taken under the inverted state match
     - a failed Address Device completes about 100 cycles sooner, with the
       same event; the specification gives no time for a failed command
   * - 109 (control)
     - the write-back buffer taken as busy in the choice of the cache's next
       slow-path state
     - it changes only the unreached slow write path, as for mutant 30

Failures
--------

No run fails on the RTL of release 1.1, in either simulator. The failures
that the runs showed on earlier RTL (a refetch and an event ahead of a write
request that was not yet accepted, a busy answer with unknown data in
four-state simulation, and single-endpoint commands every 26 cycles) no
longer occur, and their tests stay in the runs above.

The bandwidth run of release 1.1 fails on the RTL of release 1.0 in both
simulators, with 25 failed checks. There the old reservation of an endpoint
added again without its drop flag is never released, so the command that
fills the microframes to exactly BW_BUDGET is refused, and the full budget is
not free again after Disable Slot or Reset Device:

::

   BENCH FAIL at 131280.0 ns, cycle 16410: event 81 (command type 12, slot 6, case "fill to budget"): completion code 8, expected 1
   BENCH FAIL at 338720.0 ns, cycle 42340: event 99 (command type 12, slot 10, case "full budget"): completion code 8, expected 1

The ring run of release 1.0's bench fails in the simulator with ten races
without a prefetch, for example "doorbell aimed at cycle 1 of a ring read came
in cycle 0". The simulator sets no time precision of its own, so it rounded
the 1.3 ns offset of reg_clk to 1 ns, and every fourth reg_clk edge then met a
core_clk edge. The testbench module now sets its own time precision, and the
run passes in both simulators.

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
   * - Address Device with BSR
     - the USB device address is the slot ID with BSR set too
   * - unchanged fields
     - Configure Endpoint with DC and Reset Device change only the fields
       the specification names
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
write cut by reg_rst_n after the core has taken it, or the address of a
memory fault, which no register gives. In shift mode it judges when the
outputs change, not their values, since scan flops shift chain data there
instead of running the logic. The cache geometry is not part of the interface
specification, so the counterexample tests report in notes, and do not
check, whether a line was evicted, refilled or written back as intended. A
stop request sent before its hold response is judged only in
stop_before_hold_response. The bench cannot bound the time a release takes
beyond the assumption above, and it has no second lookup requester, so
hold_same_key_back_to_back sends both hold lookups through the one port.

Other weaknesses are known and listed here. The prefetch form of the doorbell
race holds the prefetch back only because the commands ahead of the raced
block outnumber what the sequencer, its event queue and the TRB decoder take
while the event port is shut. If that path held more commands, the prefetch
would leave early. The ring run would show this in its count, and it fails
when fewer than half of the races reach the case. The logic that no command
reached was removed in release 1.2 (Logic that serves no function).

Up to release 1.2 a command that failed its state check wrote nothing. If
the transfer ring complex had set an endpoint to Halted in a cached line that
was still dirty, a Stop Endpoint that then ended with code 19 left the memory
copy at Running until the line was written back, and no rule or test covered
the case. Release 1.3 writes the context back as read, and its cases test it
(Release 1.3).

Logic that serves no function
-----------------------------

Release 1.2 removes three pieces of RTL that no command reaches. They were
found in release 1.0, where mutants 12, 30 and 109 survived in them, and
stayed in release 1.1, whose ECO changed only what its fix needed. The ports
and their behaviour are unchanged.

Cache drain
~~~~~~~~~~~

In release 1.1 a cache command with cmd_op equal to CACHE_DRAIN took the
cache's command state to COMMAND_DRAIN. That state waited until
write_done_count reached drain_target, taken from write_queued_count at the
start, and COMMAND_RESPOND then gave the response. The sequencer drives
cache_cmd_op with CACHE_OWN in S_OWN, CACHE_WRITE in S_WRITE, CACHE_INVALIDATE
in S_INVALIDATE, CACHE_RELEASE in S_RELEASE and CACHE_READ in every other
state, so the op never took the value 4. No command needs the wait either,
because each completion event already waits until write_done_count reaches the
event_target that the sequencer takes from write_queued_count when the event
is loaded. Every context that a command changes is written through in full,
and a hit is rewritten clean, so the host memory copy is current when the
event leaves and no older dirty copy can be written back later.

The CACHE_DRAIN arm, the states COMMAND_DRAIN and COMMAND_RESPOND,
drain_target and the third bit of command_state were removed, and so was the
op code CACHE_DRAIN in ccm_pkg. Code 4 is now CACHE_FLUSH, the slot-wide
write-back and drop that Address Device issues before it moves a slot to a new
base address.

Write request skid
~~~~~~~~~~~~~~~~~~

The DMA arbiter holds a write request in write_request_out_addr until the DMA
side accepts it. In release 1.1 a request that arrived while another waited
there went to a skid entry (write_request_skid_valid and
write_request_skid_addr), from which the request register was reloaded. The
cache raises wr_req_valid only in WRITE_REQUEST, which it enters after the
last beat of the line before. The arbiter passes write beats only while
write_lines_open is not zero, which is after the DMA side has accepted the
line's request. When the next request arrives, write_request_out_valid is
therefore low, and write_request_in never coincides with a request that is
still waiting.

The skid entry, the reload of the request register from it and the skid terms
of wr_req_ready and dma_idle were removed. wr_req_ready is now ports_enable.

Slow write path
~~~~~~~~~~~~~~~

A command WRITE queues its line at edge 3 of the cache pipeline
(command_line_write). In release 1.1 this also required command_address_valid
(command_base_valid with command_settle at 4) and write_valid low. A WRITE
that failed either condition took the slow path. SLOW_KEY_BASE and
SLOW_KEY_WAIT looked up the slot's base address and answered with an error
when there was none. SLOW_WRITE_BUFFER waited for write_valid to fall and
queued the line at response_address, and SLOW_WRITE_LINE wrote the line and a
clean tag word on a hit. Both conditions hold whenever a WRITE is at edge 3:

- command_choice holds a WRITE back while write_valid is high, and write_valid
  rises only in SLOW_VICTIM_READ, in SLOW_VICTIM_WAIT or with
  command_line_write. A slow path that begins while the WRITE is at edge 1 or
  2 flushes it, and it is granted again after the slow path has ended.
- The sequencer sends a WRITE only after a READ of the same slot has answered
  under the same OWN (S_READ_SLOT or S_READ_ENDPOINT). A slot that has a base
  address when the OWN is taken gets it loaded by the OWN's own lookup
  (base_fetch_response with base_fetch_live), and the WRITE reaches edge 3 no
  sooner than nine cycles after that load, while command_address is current
  after five. A slot without one (Address Device) has no cached line, because
  the INVALIDATE of Disable Slot or of a failed Address Device drops every
  line of the slot and a fill needs a base address. Its READ misses, and
  SLOW_KEY_WAIT loads the base (command_base_load) long before the fill
  answers. A slot that Address Device moves to a new base has no line left
  after the FLUSH, and the sequencer's store of the new base loads it into
  command_base (base_store) nine cycles or more before the first WRITE
  reaches edge 3, since the validator's read of the context comes between.

SLOW_WRITE_BUFFER, SLOW_WRITE_LINE, the WRITE arms of SLOW_START, SLOW_KEY_WAIT
and SLOW_KEY_SUM, and the slow terms of write_handshake were removed, so that
cmd_ready takes a WRITE only with command_line_write. So were the loads of write_key,
write_address and write_data from the slow path, its terms in the dirty-line
count and at the tag and data SRAMs, and the two conditions of
command_line_write, with command_base_valid and command_settle, which only
chose the slow path. The slow path now serves fills, write-backs, the misses
of command READs, INVALIDATE and FLUSH.

Results
~~~~~~~

The locked bench passes every run on the 1.2 RTL, in Verilator
(``make bench-verilator``) and in the simulator (``make bench-sim``), and so
does the continuous-shift workload. With +verbose, every run in
Verilator prints the same trace of holds, releases, stop requests, DMA writes
and events, with the same times, as on the 1.1 RTL. ``signoff run
signoff/xhci_ccm.toml --only design,bench,coverage,mutants`` passes, with a
lookup interval of 1.0 cycles, a lookup latency of 5 cycles, a command
interval of 14.0 cycles, 97.9% of lines and 96.8% of branches covered, and
the mutants given under Mutants. The protocol models and the model tests in
tests/ pass as before.

A copy of the 1.1 RTL that printed every entry into the removed logic, every
write request that met a full request register and every WRITE at edge 3
without both conditions ran through all bench runs and printed none. Its
1,342 WRITEs reached edge 3 at the earliest nine cycles after their base
load.

Equivalence with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port behaviour of the release 1.2 RTL is compared with that of the release
1.1 RTL (commit 1ab3c7d, taken from git) by a sequential equivalence check
from reset, ``make removal-equivalence``. Both designs are read through one
wrapper (formal/xhci_ccm_masked.sv), which shows every payload as zero
while its valid is low and passes every other output through. The masked
payloads are the DMA read and write request addresses and lengths (by their
request valids), dma_wr_data (by dma_wr_valid), ctx_rsp_data and ctx_rsp_busy
(by ctx_rsp_valid), ctx_stop_key (by ctx_stop_valid), evt_data (by evt_valid)
and reg_rdata (by reg_ack). The mask is needed because the 1.1 write request
address shows the unreset skid register while dma_wr_req_valid is low. Each
RTL is synthesized by the same rules, with values that the RTL leaves open
fixed alike on both sides, and each netlist is first proved equal to its own
RTL. The two netlists are then compared in functional mode, with scan_en and
test_mode held at 0, core_clk, reg_clk and test_clk as clocks, and core_rst_n
and reg_rst_n held low for the first four ticks. Registers are not paired one
to one, because 73 register bits of release 1.1 have no partner in release
1.2. Registers without a reset must power up alike where they pair, and those
without a partner must never reach a port. There is no depth bound, and the
budget is 1,800 s of wall time, of which nine tenths go to the search for a
relation between the registers.

The check ends without an answer. The search stopped after 1,238 s, 21 minutes
into the run, without finding a relation between the registers of the two
designs, and without finding a run in which they part. Under a pairing of
registers by name, 141 input pins of the cache's SRAMs differ (the first
reported are the write enable, chip enable and data inputs of data macro 0) in
states that the search could not show to be unreachable, and the unpaired
register bits are the skid's valid and address (60), the drain target (8), the
third bit of the command state, and the base valid flag and settle count of
the command address (4). The slow path states after SLOW_LINE_WAIT are
renumbered in release 1.2, so that register is not equal bit for bit either.
An earlier run that gave the search 810 s ended the same way, and so did a
copy of release 1.1 with only COMMAND_DRAIN removed (783 s of search) and one
with only the skid removed (527 s). Because an undecided proof is not a pass,
the target fails, and the removal is listed as unproved.

The check can fail. A copy of the 1.2 RTL whose local status read returns the
inverted ready bit while reg_ack is high is refused as not equivalent in a
minute and a half (``make removal-equivalence-refuse``, a difference at
reg_rdata[0]), and the 1.1 RTL against itself is proved equivalent in one
minute. The claim that the removed logic was unreachable therefore rests on
the arguments above and on simulation: every run of the locked bench passes
on the 1.2 RTL in Verilator and in the simulator with the traces of the 1.1
RTL, sign-off's coverage of the 1.2 RTL is 97.9% of lines and 96.8% of
branches, and the probe copy of the 1.1 RTL never entered the removed
logic. The proof stays open.

Command cluster
~~~~~~~~~~~~~~~

Each removed piece is unreachable only because of what a neighbouring unit
never does. The sequencer never drives cache op 4, the cache never offers a
write request while the arbiter still holds one, and a WRITE always follows a
READ of its slot under the same OWN. A comparison of one module at a time
leaves those inputs free, so it would report differences that cannot occur.
The sequencer, the context cache and the DMA arbiter are therefore compared
as one unit, formal/ccm_command_cluster.sv, which wires them as xhci_ccm
does, on one clock and one reset, with every signal from the rest of the
design as a free input and every payload that the block masks masked alike.
The equivalence tool takes held constants and hints that it checks itself,
but no assumption at an input, so the three facts were not given to it as
assumptions. They were proved instead as properties of the 1.1 cluster.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - Check
     - Target
     - Result
     - Wall time
   * - 1.2 cluster against 1.1 cluster, from reset, equivalence tool
     - ``make cluster-equivalence``
     - no answer: no relation between the registers found in 1,395 s of
       search
     - 23.8 min
   * - the same, bad copy
     - ``make cluster-equivalence-refuse``
     - not equivalent at dma_rd_req_len[0]
     - 35 s
   * - 1.2 cluster against 1.1 cluster, from reset, bounded, open tools
     - ``make bound-equivalence``
     - no difference in cycles 0 to 6, then stopped by the budget
     - 35.1 min
   * - the same, bad copy
     - ``make bound-equivalence-refuse``
     - difference at cycle 5 at dma_rd_req_len
     - 3.9 min
   * - facts of the 1.1 cluster, any SRAM contents
     - ``make removal-facts``
     - COMMAND_DRAIN and COMMAND_RESPOND are never reached (proved), the
       skid never fills (proved in two runs of three), SLOW_WRITE_BUFFER
       (no answer)
     - 53 s, 54 s, 45 s and 56 s (third run stopped at 1,504 s), 1,504 s
   * - reached values, same check
     - ``make removal-facts-refuse``
     - found: clear_busy low (cycle 266 of its trace) and a DMA read
       request in the arbiter's output register (cycle 5)
     - 74 s

The cluster comparison ran with the rules of the whole-design check (each
netlist first proved equal to its own RTL, rst_n held low for four ticks,
test_mode held at 0) and a budget of 1,500 s, of which nine tenths went to
the search for a relation between the registers. It ended as the
whole-design check did. Under a pairing of registers by name, 141 pins of the
cache's SRAMs (write enable, chip enable and data of data macro 0 first)
differ in states that the search could not show to be unreachable, and the
73 removed register bits have no partner. No budget can change that answer,
because the tool compares the six macros of the cluster at their pins and
never knows what an SRAM holds. The removal of the slow write path rests on
SRAM contents, namely that a slot without a base address has no line in the
tag SRAM. In the tool's reading a tag word can show a hit for a slot whose
base lookup found none. Release 1.1 would then answer the WRITE with an error
by the slow path, while release 1.2 writes the line to the stale
command_address, so the two clusters are not equal there.

The bounded comparison (formal/removal_bound.py) puts both clusters side by
side with shared inputs and functional models of the macros
(formal/ccm_sram_formal.sv), so that SRAM contents are modelled, and
compares every output at every cycle from reset, with rst_n low for cycles 0
to 3 and test_mode held at 0. It covers one power-up only, in which every
register without a reset and every SRAM word start at zero on both sides.
The search reached cycle 6 within its budget of 2,100 s, each cycle
taking several times longer than the one before. That bound says nothing
about the removal. After reset the cache clears its tag SRAM for 256 cycles
and takes no command until the clear has ended, so none of the removed logic
can be reached before cycle 260, far beyond the bound. The result is a
bounded one and is not a proof.

The facts were checked on the 1.1 cluster alone by property-directed
reachability, each as a property that one register never takes one value,
with every input of the cluster free and every macro output free at every
cycle, so that a proof holds whatever the SRAMs contain. Registers without a
reset start at zero here too. The command state
never reaches COMMAND_DRAIN or COMMAND_RESPOND, and write_request_skid_valid
never rises, for every behaviour of the rest of the design. The search
gives up and retries on time limits of its own, so its course differs from
run to run: the skid fact was proved in 45 s and in 56 s, while a third run
of the same problem, the one under make removal-facts, found no proof in
its 1,500 s. The logic that
release 1.2 removed for the drain and the skid changes an output only in
those states. The one exception is the reload of the request register from
the skid address after a request is taken, which shows only while
dma_wr_req_valid is low and is masked. These two parts of the removal
therefore rest on proved facts, although the step from the facts to equal
outputs is read from the code and was not checked by a tool. Whether the slow path ever reaches SLOW_WRITE_BUFFER was not decided in
1,504 s, the search having explored 190 frames. With the macros free, a tag
word may show a hit for a slot without a base address, so that property may
well fail in this reading, and the search would have to go past the tag
clear to show it. The check can fail: it finds clear_busy low and a DMA read
request in the arbiter's output register, both of which occur.

The removal of the slow write path, and with it the equivalence of the two
releases, stays open. It needs an invariant over the tag and base address
SRAMs, which neither the equivalence tool nor a search with the macros free
can use.

Saving
~~~~~~

The saving was measured with the flow's synthesis (``make synth``, 8
threads) of the 1.1 RTL, of the 1.2 RTL and of three copies of the 1.1 RTL
with one piece removed each. Cells exclude the 12 SRAM macros (1,084,702 um2,
unchanged), and the area is standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 12 16

   * - Removed
     - Flip-flops
     - Cells, own module
     - Area, own module (um2)
     - Cells, block
     - Area, block (um2)
   * - cache drain (ccm_ctx_cache)
     - -9
     - +1
     - -473
     - -14
     - -1,198
   * - write request skid (ccm_dma_arb)
     - -60
     - -294
     - -5,375
     - -406
     - -7,700
   * - slow write path (ccm_ctx_cache)
     - -4
     - +73
     - +706
     - -65
     - -634
   * - all three (release 1.2)
     - -73
     - -325
     - -5,424
     - -327
     - -5,508

The 1.1 RTL gives 39,256 cells, 7,532 flip-flops and 658,522 um2, and the
1.2 RTL 38,929 cells, 7,459 flip-flops and 653,013 um2, so the removed logic
was 0.8% of the cells and of their area. A second run of each gave the same
netlist. The flip-flop counts are exact. Cell and area figures are not,
because synthesis is timing driven and a change in one module moves the
mapping of the others. Modules whose RTL did not change moved by up to 59
cells and 574 um2 between these runs, so only the skid entry stands clear of
that spread. The estimated worst slack went from -0.18 ns to -0.22 ns, on a
path from a data SRAM to memory BIST that the removal does not touch.

Release 1.3
-----------

The change of release 1.3 is now part of the sources: the RTL, the reference
model, the case generator and its cases, and the protocol models. The make
targets named in this section (eco2-*) are those of commit 95fbf37, which
rebuilds release 1.3. The ownership window check runs on the main bench as
``make own-window``, which refuses a log with the update in ownership moved
outside it and one with that update missing. The RTL form of the fix is
synthesized with the rest and needs no multicycle path.

Release 1.3 changes one rule of the interface specification (Commands). A
Stop Endpoint, Reset Endpoint or Set TR Dequeue Pointer that fails its
endpoint state check with code 19 writes the endpoint context back as it was
read, before its event, and leaves the line clean. In the sequencer, a
failed state check sets code 19, and the command goes on to S_WRITE, the step
that a successful command takes. The working line holds the context as read,
and the command's change is made on its way to the cache only when the
registered result of the check (endpoint_passed) is set. The write so keeps
the endpoint state, and for Set TR Dequeue Pointer the dequeue pointer and
its cycle bit, as read. Release 1.3 itself read the line a second time for
this write, which made a failed command 6 cycles slower than a successful
one. The assertion change_only_on_success holds that endpoint_passed is never
set while the code is not Success, and code_stable_in_wait that the code
never changes in the endpoint wait state. In the commands run, the first
failed at 94,388 ns on a copy of the RTL that sets endpoint_passed on every
endpoint read, and the second at 93,212 ns on a copy that flips a code bit in
every wait cycle.

The locked cases of release 1.2 pass unchanged on the patched RTL, all
twelve runs with the figures of 1.2 (lookup interval 1.000, latency 5,
command interval 14.00, ``make eco2-locked-cases``), since their memory
checks see the same contents where a failed command now writes its context
back. They were not run on the ECO netlist, where sign-off's netlist
simulation runs the patched cases: every run passed on the synthesized
netlist of the patched RTL and on the ECO netlist, from three random starts
and from all ones (gatesim, 24 of 24, in the sign-off run of the ECO level,
runs/25).

The RTL, the reference model with its tests and cases, and the protocol
models change through patches in eco/, which ``make eco2-source`` applies to
a copy in build/eco2/src. The 1.2 sources and the locked bench stay as they
are, so make still rebuilds release 1.2. The sign-off level of the release is
xhci_ccm_eco2, and ``make eco2-bench-verilator`` and ``make eco2-bench-sim``
run the bench in the patched copy.

Reference model
~~~~~~~~~~~~~~~

The model writes the context back as read when one of the three commands
fails its state check, and checks the state on the context that it reads
after the holder of the key has released it. Three tests were added:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Test
     - Case
   * - test_failed_state_check_writes_context_back_as_read
     - each command on its own dirty line (Halted for Stop Endpoint and Set
       TR Dequeue Pointer, Error for Reset Endpoint): memory equals the line
       and the line is clean
   * - test_other_failures_write_nothing
     - codes 11 and 12, and code 19 for a slot without a base address, write
       nothing and leave a dirty line dirty
   * - test_state_is_checked_after_the_holder_releases
     - a holder releases Halted after the stop request, so Stop Endpoint
       fails and memory shows the released context

All 31 tests of tests/test_model.py pass on the patched model.

Cases
~~~~~

The sign-off bench allows twelve runs, under 40 s together, and the design
already lists twelve, so the new steps are appended to the commands and
ownership cases. Each of the three commands of the commands run gets its own
line of slot 3, left dirty by an update with a state that fails the command.
The ownership steps cover the three times at which an update of the key can
land.

.. list-table::
   :header-rows: 1
   :widths: 16 11 45 28

   * - Step
     - Run
     - Sequence at the ports
     - On the 1.2 RTL
   * - stale stop
     - commands
     - an update writes Halted into the line of DCI 2, then Stop Endpoint
     - event 263, 1 mismatch
   * - stale dequeue
     - commands
     - the same with DCI 3 and Set TR Dequeue Pointer
     - event 264, 2 mismatches (1 new)
   * - stale reset
     - commands
     - an update writes Error into the line of DCI 4, then Reset Endpoint
     - event 265, 3 mismatches (1 new)
   * - stop last entry
     - commands
     - fifteen holds of slots 1 and 2, then Stop Endpoint on a key of slot
       3 held in the last scoreboard entry (added after the release for
       mutant 2, Stop in the last entry)
     - passes
   * - halt in release
     - ownership
     - the holder of DCI 2 releases with Halted 25 cycles after the stop
       request, so the update lands while the stop request waits and the
       check must see it
     - event 104, 1 mismatch
   * - update in own
     - ownership
     - the line of DCI 3 is evicted and its fill held back 400 cycles, so
       Stop Endpoint owns the key, and an update to Running, sent 150 cycles
       after the doorbell, waits behind it and is applied after the write
     - passes
   * - evict, event held
     - ownership
     - the event port is shut, and an update sent after Stop Endpoint's
       release is evicted by two lookups of its set, so its write-back
       reaches memory before the event leaves
     - passes

Where an update sent after the command may land before the event, the case
masks the dwords in which it differs from the command's write, so that memory
is judged as the checked copy or a newer one. The bench's memory check prints
at most four mismatches an event, and a word left wrong by an earlier step is
counted again at each later event. The counts above are the values that the
check returns at the event, read by a wrapper around the unchanged bench that
is not part of the project. The mismatch carried into stale
dequeue is that of stale stop, and the two carried into stale reset are those
of the two steps before it.

Two existing steps now write back too: Stop Endpoint on an Error line at
commands event 132 (1 mismatch on the 1.2 RTL) and Stop Endpoint of slot 2,
DCI 7, at random event 136 (1 mismatch, carried over 34 events). On the 1.2
RTL the commands run fails with 4 failures, ownership with 1 and random with
1, and the other nine runs pass.

Results
~~~~~~~

On the patched RTL all twelve runs pass in Verilator (9.1 s together) and in
the simulator. The workload figures are those of release 1.2: a lookup
interval of 1.000 cycles, a lookup latency of 5 cycles and a command interval
of 14.00 cycles. ``signoff run signoff/xhci_ccm_eco2.toml --only
design,bench,coverage,mutants`` gave:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Check
     - Result
     - Figures
   * - design
     - PASS
     - 14 of 14 items
   * - bench
     - PASS
     - 17 of 17 items
   * - coverage
     - PASS
     - lines 97.93% (1,794 of 1,832), branches 96.77% (899 of 929); no
       uncovered line in the new logic
   * - mutants
     - PASS
     - 28 of 30 over all modules, 19 of 20 in control logic, one more
       proved equivalent and replaced; survivors at
       ccm_ctx_scoreboard.sv:160 (mutant 2), ccm_ctx_check.sv:240
       (mutant 23) and ccm_cmd_seq.sv:931 (mutant 92)

Line 240 of ccm_ctx_check.sv is the load of the drop and add flags, where
mutant 23 of release 1.2 survived, and mutant 92 is that of release 1.2 too
(Mutants: no port shows 23, and 92 changes only the time that a failed
Address Device takes). No mutant was drawn in the new logic, so a
planted fault covers it. tests/faults/ungated_failed_write.patch makes the
change of a single-endpoint command without the result of its check, so that
a failed command writes its own update (Stopped over the state that it failed
on, or the new dequeue pointer). With it the workload run fails with 4
failures, commands with 12, ownership with 2, resets with 2 and random with
46.

The protocol models of release 1.3 pass, and both rejected choices of the
new rule fail (Protocol models, sections Failed commands and
Counterexamples).

Stop in the last entry
~~~~~~~~~~~~~~~~~~~~~~

Mutant 2 inverts bit 4 of the key that the scoreboard's stop choice passes
on from the entries above one entry, where that entry is no candidate. A
stop request then names DCI 16 above or below the held one, but only where
the chosen entry lies above the mutated one, and no case held a key so high
in the scoreboard when its command stopped it. The step stop last entry,
after the stale lines of the commands case, holds fifteen keys of slots 1
and 2 (no case traffic runs in that case), then a running endpoint of slot 3
in the last entry with a scripted release, and runs Stop Endpoint on it; the
fifteen holds are then released by updates. On copies of the patched RTL
with the inversion placed behind entry 0, 7 or 14, the commands run fails
with "stop request for key 00000051, which no command can be waiting on";
with the cases of release 1.3 as released, the same copies pass. Behind entry 15 the
inversion passes only the empty choice, which no stop loads, so no test can
show it there.

``signoff run signoff/xhci_ccm_eco2.toml --only
design,bench,coverage,mutants`` with the step catches mutant 2 in the
commands run: 29 of 30 over all modules and 19 of 20 in control logic, lines
97.93% and branches 96.77%. The survivors are mutants 23 and 92. The twelve
runs pass in Verilator with the figures of 1.2 (lookup interval 1.000,
latency 5, command interval 14.00) and in the simulator
(``make eco2-bench-sim``).

Ownership window
~~~~~~~~~~~~~~~~

The memory check at the event passes whether an update sent after the
command lands inside the command's ownership or after it, so the three
ordering steps could pass without testing the order that they name.
``make eco2-own-window`` builds the bench of the patched copy in Verilator
with a monitor (eco/own_window.sv) bound into the context cache. The monitor
prints each grant and release of command ownership and each update taken at
the update port, with whether the owned key covers it and the marker that
the case puts into dword 2. scripts/own_window_check.py then requires each
step's update exactly once, in its place: halt in release before the grant
of its key, update in own while the owned key covers it, and evict, event
held after the release. On the ownership run::

   PASS halt in release: key 042 marker 5551 taken at 193516 ns with covered 0, last ownership event release, next grant; must land before grant
   PASS update in own: key 043 marker 6661 taken at 196700 ns with covered 1, last ownership event grant, next release; must land inside
   PASS evict, event held: key 044 marker 7771 taken at 200700 ns with covered 0, last ownership event release, next none; must land after release
   own window: PASS

The update of update in own arrives 123 cycles after the grant and 310
cycles before the release. The same target runs the checker on two bad
inputs and requires it to fail: the ownership run of the locked 1.2 cases,
which lack the steps, and a copy of the log whose update in own is marked
outside the ownership. CI runs the target.

Not covered
~~~~~~~~~~~

- The bench itself does not check that the update of update in own lands
  inside the ownership window; ``make eco2-own-window`` (Ownership window,
  above) checks it, and the other two ordering steps, in a Verilator build of
  the bench with a monitor bound into the cache, on the ownership run with
  the bench's default start. It does not run in the simulator or on the
  netlists.
- A case note holds 16 characters, so the step "evict, event held" is
  reported as "evict, event hel".

Release 1.4
-----------

Release 1.4 adds clock gates to the register banks (specification, Bank
clock gates). The function is that of release 1.3, and the 1.3 testbench with
its cases is locked. The twelve runs pass unchanged on the gated RTL in
Verilator and in the simulator, with lookup interval 1.000, latency 5 and
command interval 14.00.

Clock gates
~~~~~~~~~~~

A gate that misses a load loses data that no equivalence of the netlist with
its own RTL can see, since the RTL has the same gate. Two checks cover it.

``make gating-equivalence`` proves the gated RTL equal to the RTL of commit
22c0c3e, which is release 1.3 folded into the sources without gates. Both
are synthesized with every register under its RTL name, each netlist is
first proved equal to its own RTL, and each of the 102 bank gates is then
replaced by an enable model (formal/gate_enable_model.py): its flops move to
the gate's input clock and load through a multiplexer on the gate's enable.
The two netlists are compared register by register from the first frame, in
functional mode (scan_en and test_mode at 0). Only a proof passes::

   102 bank gates replaced by an enable model, 6101 flip-flops
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register
   gating equivalence, exit 0 after 40 s

Each gated bank also asserts that every load select implies its gate's
enable (gate_covers_*, 102 assertions), and Verilator and the simulator check
these in every bench run, on the locked cases. tests/faults/gate_cover_state.patch
leaves S_WRITE_READ_WAIT out of the working line's covering condition.
``make gating-equivalence-refuse`` requires the proof to fail on that copy
(256 register inputs of u_seq.work differ), and the copy is a fault of the
sign-off configuration, which the bench catches (gate_covers_work fails in
six of the twelve runs).

After reset no gate enable and no gated clock is unknown. ``make xcheck``
reads the GATE and GCLK pins of every clock gate of the final netlist at
every clock edge from 4 to 600 cycles after reset, with test_mode and scan_en
at 0, and refuses a copy with one enable driven unknown. In shift, every
gate is open through its test input, and ``make scan-sim`` passes every
chain on the final netlist. A second fault of the sign-off configuration
ties one bank gate's test input low in the final netlist, which the shift
simulation of its chain must catch.

The gated clocks slow the Verilator build: each is a trigger of its own in
the scheduler, and a workload run took 18% more instructions for the
cache's 46 gates under callgrind. A model of the gate without its latch ran
no faster, so the latch model is not the cause. Sign-off's bench check ran
the twelve runs in 13.8 s of simulation (its rtl_simulation_s figure, runs/28),
against its 40 s.


Mutants
~~~~~~~

The gated RTL draws a new set of mutants. Sign-off's mutant check on the
1.4 layout caught 28 of 30 over all modules and 18 of 20 in control logic
(runs/28). The survivors:

* 0, ``u_bw.high_take[5]`` stuck at 1. The upper halves of the class sums
  open their gate only on high_pending, and class 5 is the highest class, so
  high_take[5] equals high_pending whenever the gate passes a clock. The
  mutant changes nothing that a flop takes, so no case can show it; in the
  RTL of release 1.3, without the gate, it would have loaded a wrong sum.
* 12, the test input of one fetcher queue gate stuck at 0. The RTL has no
  scan chains, so no bench run shifts; the same fault in the final netlist
  fails the shift simulation of its chain (the fault bank_gate_test_input_low
  of the sign-off configuration).
* 92, as in release 1.3: it changes only the time that a failed Address
  Device takes, which the bench does not judge.
* 107, scan_en stuck at 1 in the test controller's gate_test_enable, which
  then equals test_mode and opens every bank gate in capture as well as in
  shift. Only capture with scan_en low shows it, where a held bank would
  take its data input; the locked bench's capture-mode runs check the reset
  and the ports, not a held bank's contents, and the project has no capture
  patterns of its own. It is listed as a weakness of the test.

Release 1.5
-----------

Release 1.5 mends four faults found at the ports of release 1.4 and restores
the one-hot assertion of the group ring. Each mend changes a rule of the
interface specification, the reference model and this plan, and each has a
test of the bench that fails on the 1.4 RTL and passes on the 1.5 RTL, in
Verilator and in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Rule (interface specification)
     - Test
     - On the 1.4 RTL
   * - a doorbell is ignored while the ring is halted, a halt drops a
       pending one, and a CRCR write never starts the ring (Command ring)
     - ring_moved_after_halt, ring run; the ring case's halt step writes
       both CRCR halves with ring reads forbidden before its doorbell
     - 14 checks fail, the first a read at 0x0000593F_C0187E80, outside the
       ring that software wrote
   * - after a core reset a doorbell is ignored until CRCR is written, and an
       MBIST start whose access began before the core was ready is dropped
       (Resets, Requests on one resource)
     - starts_across_core_reset, resets run
     - stopped after 60 failed checks, TRB Error events from address 0
   * - Address Device reads the DCBAA entry also for a slot that has a base,
       writes the old base's dirty lines back and drops the slot's lines
       before the new base is used (Commands)
     - address_device_new_base, commands run
     - 59 checks fail, the first the contexts written at the old base with
       no read of the entry
   * - a failed single-endpoint command takes no second read of its line
       (Commands), so it meets the command interval
     - failed_command_window, workload run
     - failed_command_interval_cycles 20.00 against 16, for all three
       command types

The group ring's assertion shift_ring_onehot holds from the ring's first
preset (core_rst_n low or a test_clk edge with scan_en low) in every bench
run, and the shift simulation checks scan_phase in the same way on the final
netlist. tests/faults/shift_ring_reset_value.patch, a ring that leaves reset
at 011, is a fault of the sign-off configuration; the shift and resets runs
fail on it with the assertion.

The assertion halted_without_doorbell holds that a halted ring has no
doorbell pending. The protocol models of the context cache do not model the
FLUSH of Address Device or a change of base address.
