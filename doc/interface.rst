Interface specification
=======================

xhci_ccm executes the xHCI command ring and serves the device and endpoint
contexts that the transfer pipelines use. This document states what is seen at
its ports and registers, fully enough to verify the block from the outside.
Sizes and timing budgets are derived in the specification.

Conventions
-----------

Every bus is valid/ready. A transfer takes place on a rising edge of its clock
at which both valid and ready are high. Once valid is high, the sender holds
valid and the payload until the transfer. Ready may rise and fall freely.

Multi-dword fields are little-endian: dword *k* of a 128-bit bus is bits
32k+31 to 32k. A TRB, an event and a context appear on the buses exactly as in
host memory, byte 0 in bits 7 to 0.

Every port except the register port belongs to the core clock. The register
port belongs to reg_clk.

A DMA write is accepted once both its request and its last data beat have been
accepted. The block presents a write's data beats only after the DMA side has
accepted its request, so the DMA side must accept a write request without
waiting for its data. The DMA side
keeps order between its channels: a read requested after a write to the same
address has been accepted returns the written data.

A context is 32 bytes. The context key is 11 bits, ``{slot_id - 1, dci}``,
where slot_id runs from 1 to 64 and dci is the device context index (0 for the
slot context, 1 for the default control endpoint, 2 to 31 for the others). The
host address of a context is ``base + 32 * dci``, where base is the slot's
device context base address read from the device context base address array
(DCBAA) during Address Device.

Ports
-----

West edge, south to north, bit 0 south:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - dma_rd_req_valid, _ready
     - out, in
     - 1
     - read request handshake
   * - dma_rd_req_addr
     - out
     - 64
     - byte address, 16-byte aligned (bits 3:0 are 0)
   * - dma_rd_req_len
     - out
     - 2
     - number of 16-byte beats minus one; a request never crosses a 64-byte
       boundary
   * - dma_rd_valid, _ready
     - in, out
     - 1
     - read data handshake, one beat per transfer
   * - dma_rd_data
     - in
     - 128
     - read data, beats in request order and in address order
   * - dma_rd_error
     - in
     - 1
     - the beat carries no data because the read failed
   * - dma_wr_req_valid, _ready
     - out, in
     - 1
     - write request handshake
   * - dma_wr_req_addr
     - out
     - 64
     - byte address, 32-byte aligned
   * - dma_wr_req_len
     - out
     - 2
     - beats minus one, always 1 (a 32-byte context)
   * - dma_wr_valid, _ready
     - out, in
     - 1
     - write data handshake, beats of the requests in request order
   * - dma_wr_data
     - out
     - 128
     - write data
   * - ctx_lkp_valid, _ready
     - in, out
     - 1
     - context lookup handshake
   * - ctx_lkp_key
     - in
     - 11
     - context key
   * - ctx_lkp_hold
     - in
     - 1
     - the requester holds the context until it releases it by an update
   * - ctx_rsp_valid, _ready
     - out, in
     - 1
     - lookup response handshake, responses in lookup order
   * - ctx_rsp_data
     - out
     - 256
     - the context; zero when busy
   * - ctx_rsp_busy
     - out
     - 1
     - the lookup was not served and must be repeated
   * - ctx_stop_valid, _ready
     - out, in
     - 1
     - stop request handshake
   * - ctx_stop_key
     - out
     - 11
     - key whose holder must release it
   * - ctx_upd_valid, _ready
     - in, out
     - 1
     - context update handshake
   * - ctx_upd_key
     - in
     - 11
     - context key
   * - ctx_upd_release
     - in
     - 1
     - the update also releases the sender's hold on the key
   * - ctx_upd_data
     - in
     - 128
     - new bytes 0 to 15 of the context (dwords 0 to 3)
   * - evt_valid, _ready
     - out, in
     - 1
     - event handshake
   * - evt_data
     - out
     - 128
     - Command Completion Event TRB

North edge:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - core_clk
     - in
     - 1
     - core clock, 125 MHz
   * - core_rst_n
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - reg_clk
     - in
     - 1
     - register clock, 100 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - register port reset, active low, asynchronous assertion
   * - reg_req
     - in
     - 1
     - register access request, held until reg_ack
   * - reg_ack
     - out
     - 1
     - one-cycle acknowledge that ends the access
   * - reg_write
     - in
     - 1
     - 1 for a write, 0 for a read; held with reg_req
   * - reg_addr
     - in
     - 6
     - dword index of the register; held with reg_req
   * - reg_wdata
     - in
     - 32
     - write data; held with reg_req
   * - reg_rdata
     - out
     - 32
     - read data, valid in the cycle of reg_ack
   * - test_clk
     - in
     - 1
     - test clock, 100 MHz
   * - test_mode
     - in
     - 1
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - 1 in shift
   * - scan_in, scan_out
     - in, out
     - 24
     - scan chains 0 to 23
   * - scan_phase
     - out
     - 3
     - the scan group that the next test clock edge shifts, one-hot

Register port
-------------

An access starts when reg_req rises and ends in the cycle in which reg_ack is
high. The master holds reg_write, reg_addr and reg_wdata until then. It lowers
reg_req in the cycle after reg_ack, and a request still high then starts
another access.
Accesses to the core's registers cross into the core clock domain and take
about eight reg_clk cycles. Writes to read-only addresses and reads of
write-only addresses complete with no effect and read 0. Unlisted addresses
read 0. Bits that the table does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Index
     - Register
     - Access
     - Fields
   * - 0x00
     - CRCR_LO
     - RW
     - bit 0: ring cycle state (RCS); bits 31:6: command ring pointer bits 31:6
   * - 0x01
     - CRCR_HI
     - RW
     - command ring pointer bits 63:32
   * - 0x02
     - DCBAAP_LO
     - RW
     - bits 31:6: DCBAA pointer bits 31:6
   * - 0x03
     - DCBAAP_HI
     - RW
     - DCBAA pointer bits 63:32
   * - 0x04
     - DOORBELL
     - W
     - any write rings the command doorbell
   * - 0x05
     - STATUS
     - R
     - see below
   * - 0x06
     - MBIST
     - W
     - bit 0: start memory BIST
   * - 0x07
     - BW_BUDGET
     - RW
     - bits 19:0: periodic bytes allowed per microframe for each root port and
       hub tier; reset value 9,000
   * - 0x08
     - RESET_STATUS
     - R
     - bit 0: core ready. Served in the register domain alone.

STATUS bits: 0 ring running, 1 ring halted, 2 host system error, 3 BIST busy,
4 BIST done, 5 BIST pass, 6 BIST start refused, 11:8 first failing macro. All
others read 0. Host system error is set while the ring is halted, and clears
with the halt. After a command's read error it stays set until a core reset.

A write of CRCR_LO or CRCR_HI while the ring is not running loads the
fetcher's dequeue pointer and consumer cycle state from the whole CRCR value
and clears ring halted, but never starts the ring. While the ring is running
it changes only the register's stored value. Reads return the stored value, with bit 3 of CRCR_LO
(command ring running) set while the ring runs.

Command ring
------------

The fetcher reads the command ring at the dequeue pointer in aligned 64-byte
blocks of four TRBs. TRBs before the dequeue pointer in the first block are
skipped. A TRB belongs to the host controller when its cycle bit (dword 3, bit
0) equals the consumer cycle state. The first TRB that does not stops the
ring, and the dequeue pointer stays at that TRB.

A Link TRB (type 6) moves the dequeue pointer to its ring segment pointer
(dword 0 and 1, bits 63:4) and, when its toggle cycle bit (dword 3, bit 1) is
set, inverts the consumer cycle state. TRBs after a Link TRB in the same block
are ignored. A Link TRB posts no event.

The fetcher never starts a read in a new 4 KB page before the current page's
last block has arrived without a Link TRB in it. Up to two reads in one page
may be outstanding.

A write of DOORBELL sets a pending doorbell. A pending doorbell is cleared when
a ring read is issued while no other ring read is outstanding, so any read
that was outstanding when the doorbell came is followed by a fresh read. With
a doorbell pending and the ring stopped, the fetcher restarts from the dequeue
pointer. A doorbell is ignored while the ring is halted, and after a core
reset until CRCR has been written. A halt drops a pending doorbell, so the
ring restarts only on a doorbell rung after the CRCR writes that end the
halt, and never reads from a pointer of which only one half was written. A doorbell with no TRB for the controller reads the block at the dequeue
pointer, and perhaps the next block of its 4 KB page, and stops again.

A ring read that returns dma_rd_error on any beat halts the ring: STATUS ring
halted and host system error are set, no further ring read is issued, and no
event is posted for TRBs of that block. The halt ends with a CRCR write. A
read issued beyond the TRB that stops the ring, or beyond a Link TRB, is
discarded with any error on it.

Commands
--------

Commands are executed in ring order, one at a time, and each posts exactly one
Command Completion Event. Its dwords 0 and 1 hold the address of the command
TRB, dword 2 bits 31:24 the completion code, dword 3 bits 31:24 the slot ID
and bits 15:10 the TRB type 33. All other bits, the cycle bit included, are 0.

Every context that a command changes is written to host memory at its context
address before the event is posted: the event leaves only after the DMA side
has accepted the last beat of every context write of that command, and of
every write-back that was queued before it.

The checks of each command are made in the order listed, and the first one
that fails gives the completion code. A failed command changes nothing, with
one exception. When Stop Endpoint, Reset Endpoint or Set TR Dequeue Pointer
fails its endpoint state check (code 19), the endpoint context is written
back to its context address exactly as the command read it, like any other
context write of a command, and its cached line becomes clean. The endpoint
state, and for Set TR Dequeue Pointer the TR dequeue pointer and DCS, keep
the values read. The write takes the line that the check read, so such a
command makes the cache accesses, and takes the time, of a successful one. On
cached contexts, with the DMA and event ports ready, a stream of these three
commands completes one every 16 core cycles or faster, whether they succeed or
fail with code 19. Code 19 for a slot without a base address writes nothing.

The endpoint state of these three commands is checked on the context that the
command reads once it owns the key, after any holder has released it (see
Command ownership). When the event of a command that failed this check is
posted, host memory holds the context that the check saw, or a newer one
from an update ordered after the command, and never an older one. This
follows from ownership: the command owns the key only once every update
taken before it has reached the line, and updates taken while it owns the key
wait until its write has been queued. An update that lands after the
release can be written back before the event leaves, for example while
evt_ready is low.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Command (type)
     - Checks and completion code
     - Effect on success (code 1)
   * - Enable Slot (9)
     - no disabled slot left: 9 (No Slots Available)
     - the lowest disabled slot ID becomes enabled; the event carries it
   * - Disable Slot (10)
     - slot ID not 1 to 64 or slot not enabled: 11 (Slot Not Enabled)
     - the periodic bandwidth of its endpoints is released, every cached
       line of the slot is dropped without write-back, and the slot is
       disabled with no base address. No context is written.
   * - Address Device (11)
     - slot not enabled: 11; slot already addressed (slot state in the
       output slot context is Addressed or Configured): 19 (Context State
       Error); input context invalid: 17 (Parameter Error)
     - the DCBAA entry of the slot is read and kept as its base address;
       the output slot context becomes the input slot context with slot
       state Addressed (Default when BSR, dword 3 bit 9, is set), USB device
       address equal to the slot ID and context entries 1; the output
       endpoint 0 context becomes the input one with state Running
   * - Configure Endpoint (12)
     - slot not enabled: 11; slot state not Addressed or Configured: 19;
       input context invalid: 17; bandwidth exceeded: 8 (Bandwidth Error)
     - dropped endpoints get state Disabled; added endpoints, also those
       that were not Disabled (see Input context), get the input
       context with state Running; the slot context takes context entries
       from the input and slot state Configured. With DC (dword 3 bit 9)
       set, no input context is read, every endpoint from DCI 2 to context
       entries is dropped, and the slot state becomes Addressed.
   * - Evaluate Context (13)
     - slot not enabled: 11; slot state Disabled: 19; input context
       invalid: 17
     - A0 copies max exit latency and interrupter target into the slot
       context; A1 copies max packet size into the endpoint 0 context
   * - Reset Endpoint (14)
     - slot not enabled: 11; DCI not 1 to 31 or endpoint Disabled: 12
       (Endpoint Not Enabled); endpoint not Halted: 19
     - endpoint state Stopped
   * - Stop Endpoint (15)
     - slot not enabled: 11; DCI not 1 to 31 or endpoint Disabled: 12;
       endpoint not Running: 19
     - after the holder of the key (if any) has released it, endpoint state
       Stopped
   * - Set TR Dequeue Pointer (16)
     - slot not enabled: 11; DCI not 1 to 31 or endpoint Disabled: 12;
       endpoint not Stopped or Error: 19
     - the TR dequeue pointer and DCS (dwords 2 and 3) take the command's
       parameter (dword 0 and 1, bits 63:4 and bit 0); dword 2 bits 3:1 keep
       their value
   * - Reset Device (17)
     - slot not enabled: 11; slot state not Addressed or Configured: 19
     - the periodic bandwidth of its endpoints is released, every endpoint
       from DCI 2 to 31 that is not Disabled gets state Disabled, and the
       slot context gets slot state Default and context entries 1
   * - any other type
     - 5 (TRB Error)
     - none

The slot ID is dword 3 bits 31:24 of the command TRB, and the event carries
it. For Enable Slot the event carries the enabled slot, or 0 when none was
free. For commands on one endpoint the DCI is the endpoint ID field (dword 3,
bits 20:16). Every command but Enable Slot, Disable Slot and Address Device
also fails with 19 when the slot is enabled but has no base address yet. This
check comes right after the slot check. "Slot not enabled" includes a slot ID
outside 1 to 64.

The DCBAA entry of slot *s* is the 64-bit word at DCBAAP + 8 * s. A read error
on it, on the input context or on a context that a command reads completes the
command with code 5 (TRB Error), changes nothing, and sets host system error.

Address Device reads the DCBAA entry also for a slot that already has a base
address (a Default slot, after Address Device with BSR set or after Reset
Device), and the entry replaces that base. The slot state is checked in the
output slot context at the old base, and the entry is read after the checks.
Before the entry is kept, every dirty cached context of the slot is written
back to the old base and every cached context of the slot is dropped. These
write-backs are among the writes that the event waits for, and after the event
the block reads and writes the slot's contexts only at the new base, so the
driver may then free the old device context. The dirty contexts are written
back rather than dropped because they hold updates, such as the progress saved
with a release, and because the entry may name the old base again. A read
error on the entry leaves the slot at its old base with its cached contexts.

Input context
-------------

The input context is 1,056 bytes: the input control context (dword 0 drop
flags D0 to D31, dword 1 add flags A0 to A31), the slot context and 31
endpoint contexts, each 32 bytes. Its address is the command's parameter, bits
63:4. It is read at the full DMA rate, 66 beats.

An input context is invalid when any rule below fails.

- Address Device: A0 and A1 are set and no other flag is set.
- Evaluate Context: no drop flag is set, and no add flag other than A0 and A1.
- Configure Endpoint: D0, D1 and A1 are clear and A0 is set.
- Slot context, when A0 is set: root hub port number (dword 1 bits 23:16) is
  1 to 8; context entries (dword 0 bits 31:27) is 1 to 31 and, for Configure
  Endpoint, at least the highest DCI added.
- Each added endpoint context (A1 to A31):

  - endpoint type (dword 1 bits 5:3) is not 0; OUT types (1 to 3) only on
    even DCI, control (4) and IN types (5 to 7) only on odd DCI, since the
    DCI is twice the endpoint number plus 1 for IN;
  - max packet size (dword 1 bits 31:16) is 1 to 1,024;
  - max burst size (dword 1 bits 15:8) is at most 15;
  - max primary streams (dword 0 bits 14:10) is 0;
  - mult (dword 0 bits 9:8) is 0 except for isochronous types (1, 5), where it
    is at most 2;
  - for periodic types (isochronous 1, 5 and interrupt 3, 7), interval (dword
    0 bits 23:16) is at most 15, and max ESIT payload ({dword 0 bits 31:24,
    dword 4 bits 31:16}) is at most max packet size times (max burst + 1)
    times (mult + 1);
  - error count (dword 1 bits 2:1) is 0 for isochronous types and 3 for the
    others;
  - TR dequeue pointer (dword 2 and 3, bits 63:4) is not 0;
  - average TRB length (dword 4 bits 15:0) is not 0.

In Configure Endpoint, an add flag on an endpoint that is not Disabled, with
its drop flag clear, is taken as a drop and an add of that endpoint. Its old
reservation is released, the new one is reserved and its context is replaced.
The output context of every added endpoint is read after the input context
checks and before the bandwidth check, so a read error on it gives code 5
(TRB Error), as for any other context read.

This follows the xHCI specification (eXtensible Host Controller Interface for
Universal Serial Bus, sections Configure Endpoint and Input Control Context).
There an add flag asks the controller to evaluate the endpoint context and
enable the endpoint, a drop flag asks it to disable the endpoint, and the
resources are checked for the configuration that results. A driver that
reconfigures an endpoint sets both flags. Taking the add flag alone as a drop
and an add gives the same end state and needs no completion code, since the
specification defines none for this case.

Bandwidth
---------

The allocator keeps, for each of 32 microframes and each root port (1 to 8)
and hub tier class (0 to 3), the reserved periodic bytes. The tier class is
the number of nonzero nibbles of the route string (slot context dword 0 bits
19:0), at most 3. A periodic endpoint with interval *i* occupies the
microframes *m* of the 32 for which *m* mod 2^min(i,5) is 0, with its max ESIT
payload in each.

Configure Endpoint fits when, in every microframe, the reserved bytes less
those of the endpoints it drops plus those of all endpoints it adds are at
most BW_BUDGET. The endpoints it drops include every added endpoint that is
not Disabled (see Input context). A microframe whose net change is not an
increase always fits, so a release never fails after BW_BUDGET has been
lowered. Only then is the net change committed. A refused command leaves the
ledger unchanged. Disable Slot and Reset Device release the
reservations of every periodic endpoint of the slot that is not Disabled, also
those above context entries, and the DC form of Configure Endpoint those from
DCI 2 to context entries. They are found by reading the output context of
every endpoint in that range, Disabled ones included. The ledger is cleared
after a core reset.

Every reservation and every release of a slot is made in the root port and
tier class of its output slot context. Configure Endpoint and Evaluate Context
ignore the root hub port number and route string of the input slot context,
as in xHCI, where only Address Device sets them. Address Device is refused on
an Addressed or Configured slot, and a slot in the Default state holds no
reservation, because Configure Endpoint needs an Addressed or Configured slot
and Reset Device releases them all. The port and route
string of a slot therefore never change while it holds a reservation, and a
release returns its bytes to the word in which they were reserved.

Context lookup
--------------

A lookup returns the current 32-byte context of its key. Responses leave in
lookup order. An uncontended hit is accepted every cycle, and its response is
valid on the fifth core clock edge after the lookup's handshake.

A lookup with ctx_lkp_hold set also records a hold on its key in the
scoreboard, which has SB_ENTRIES entries (16). The holder releases the hold by
an update with ctx_upd_release set. A hold lookup is answered busy, and
records nothing, when the scoreboard is full, when the key is already held, or
when a command waits on or owns the key. A lookup is also answered busy when
its slot has no base address or when the fill of its context fails
(dma_rd_error). A plain lookup is never answered busy for a hold.

Holds are recorded apart from the cache lines, so a held line can be evicted.
Every way of a set can be held, and a lookup of a third key in that set is
served by evicting one of them.

An update writes bytes 0 to 15 of the context. A lookup accepted after an
update of the same key returns the updated context. An update of a key that is
not cached is merged after a refill. An update of a key whose slot has no base
address is dropped. An update of a slot context must leave its root hub port
number and route string unchanged. An update with ctx_upd_release set for a
key with no hold releases nothing. A release takes effect when its update has
been written into the line, after a refill when the line has gone, so a stop
request can still reach a holder after it has sent its release. A holder
ignores a stop request for a key that it no longer holds. A stop request for a
hold is sent only after that hold's lookup response has left the port.

A lookup is decided when it reaches the tag compare, not at its handshake:
its data, and whether a hold is granted or answered busy, follow every update,
release and command write that reached the line before it.

Command ownership
-----------------

A command that changes contexts first waits until none of the keys it will
change is held. It waits from its scoreboard check on, also when none of its
keys is held. For each held key it sends one stop request on ctx_stop. While
it waits, hold lookups of those keys are answered busy, and plain lookups and
updates are served as usual. When no key is held and no update of
them taken before the command is still waiting, the command owns its keys
until its last context write has been queued. While it owns them, lookups and
updates of those keys are accepted into the block's request queue and wait
there, with every request behind them, until the command releases the keys.
The ports stop accepting when that queue (8 entries) is full.

Stop Endpoint, Reset Endpoint and Set TR Dequeue Pointer own one key.
Address Device, Configure Endpoint, Evaluate Context, Disable Slot and Reset
Device own every key of their slot.

A holder that receives a stop request must release the key by an update with
ctx_upd_release at its next packet boundary, or at once when no packet is in
flight, with its progress saved in the update. The block has no time-out on
this.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Case
     - Outcome
   * - lookup and update of one key in one cycle
     - the update is ordered first: the lookup returns the updated context
   * - hold lookup of a key that a command waits on or owns
     - answered busy (when waiting) or stalled (when owned, as every lookup
       of an owned key)
   * - release in the cycle of a command's scoreboard check
     - the command sees the key held and waits one more cycle; a stop
       request may still be sent, and the holder ignores it
   * - fill or write-back against a lookup or update of the same set
     - lookups behind a miss in the same set are replayed after the fill, so
       no lookup uses a stale tag; a lookup of a key in the write-back buffer
       is served from it
   * - two DMA read requesters in one cycle
     - order is free (round-robin); each requester's reads return in its own
       request order
   * - update of the key of a single-endpoint command that fails its
       endpoint state check
     - an update taken before the command owns the key is seen by its state
       check; one taken while it owns the key is applied after its write;
       host memory at the event holds the checked context or a newer one
   * - register write during a core reset
     - reg_ack is withheld until the core is out of reset and its clear is
       done. A write of CRCR, DCBAAP or BW_BUDGET then takes effect. A
       DOORBELL write has no effect, since CRCR has not been written since
       the reset, and an MBIST start whose access began before the core was
       ready is dropped
   * - access in the first cycle after a reset ends
     - core ports stay not ready until the post-reset clear is done (about
       260 core cycles); the first access after that is served normally.
       The register port serves an access that starts in the first reg_clk
       cycle after reg_rst_n is released.
   * - full scoreboard
     - a hold lookup is answered busy, the port does not stall
   * - every way of a set held
     - a lookup of a third key evicts a held line; holds are kept
   * - doorbell while a ring read is outstanding
     - a fresh read follows (see Command ring)
   * - BIST start while the block is busy
     - refused (STATUS bit 6); see Memory BIST

Resets
------

core_rst_n alone resets the whole core: the ring stops, forgets its
pointer and ignores doorbells until CRCR is written, every slot is disabled, the cache, scoreboard, write-back buffer and
ledger are emptied and the tags and ledger are cleared (256 cycles). No core
port accepts a transfer from reset assertion until the clear is done:
dma_rd_ready, ctx_lkp_ready, ctx_upd_ready, ctx_rsp_valid, ctx_stop_valid,
evt_valid, dma_wr_valid and both DMA request valids are low. The DMA side must drop every read and write
of this block that is unfinished when core_rst_n is asserted, before it
accepts a new request. The registers CRCR, DCBAAP and BW_BUDGET are kept in the
core and return to their reset values (0, 0 and 9,000). Core register
accesses wait as stated above. RESET_STATUS reads 0 until the core is ready,
in every access that starts three or more reg_clk cycles after core_rst_n is
asserted.

reg_rst_n alone resets only the register port. An access in progress ends
without reg_ack. A write that the core had already taken stands. The core goes
on working.

Memory BIST
-----------

A write of 1 to MBIST bit 0 starts memory BIST when the ring is stopped, the
sequencer is idle, the scoreboard is empty, no cache line is dirty, no slot
has a base address and no DMA transfer is outstanding. Otherwise, or while
BIST runs, the start is refused and STATUS bit 6 is set until the next
accepted start. An event waiting at the event port does not refuse the start.
It stays valid and can be taken while BIST runs.

While BIST runs, STATUS bit 3 is set and every core port is held not ready.
It runs March C- over all 12 SRAMs through their BIST ports at the core clock.
At the end the tags and ledger are cleared again, bit 3 falls, and bits 4, 5
and 11:8 give done, pass and the lowest-numbered failing macro (0 when BIST
passes). Enabled slots stay enabled.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Macro
     - SRAM
   * - 0 to 3
     - context data, bits 63:0 to 255:192
   * - 4
     - tags
   * - 5, 6
     - input-context staging
   * - 7 to 10
     - bandwidth ledger banks 0 to 3
   * - 11
     - device context base addresses

Test
----

In shift mode (test_mode and scan_en high) the three scan groups shift on one
test clock edge in three, group 0 on the first edge after scan_en rises, then
groups 1 and 2. scan_phase shows the group that the next edge shifts. Chains 0
to 7 are in group 0, 8 to 15 in group 1 and 16 to 23 in group 2, and each
chain's scan_in and scan_out are timed to its group's edge. While test_mode is
high every SRAM is disabled. The group ring holds group 0 only after core_rst_n
has been low or after a test_clk edge with scan_en low, and holds its
power-up value before that. Before the first shift after power-up,
core_rst_n is asserted or test_clk has a rising edge with scan_en low.

Ports in test mode
------------------

No core port carries a transfer while test_mode is high, and the register
port carries one only in capture mode after a reset, as the table below
states. test_mode forces no functional output to an idle level. Apart from
the tied bits, every functional output is driven from registers on the scan
chains, and no path from an input reaches an output without passing through a
register. An output therefore shows the state that shift or capture left in
those registers, and changes only on a rising edge of test_clk or when a reset
is asserted. In shift each scan flop takes its chain input, so the block
ignores its functional inputs. In capture each register takes its next state
from the scanned state and the inputs. Every SRAM is disabled in both, so no
memory is written and each SRAM keeps the data of its last read at its
outputs.

The tied bits are constant in every mode: dma_rd_req_addr bits 3:0 and
dma_wr_req_addr bits 4:0 are 0, dma_wr_req_len is 1, and evt_data bits 3:0,
87:64 and 119:96 hold the fixed fields of the event TRB (type 33 in bits
111:106, the rest 0).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Outputs
     - Shift (scan_en high)
     - Capture (scan_en low)
     - Other side, while test_mode is high
   * - dma_rd_req_valid, dma_rd_req_addr, dma_rd_req_len, dma_rd_ready
     - toggle with the shifted data
     - follow the captured state, and can request a read that no unit
       needs
     - the DMA side ignores them, holds dma_rd_req_ready and dma_rd_valid
       low and returns no data
   * - dma_wr_req_valid, dma_wr_req_addr, dma_wr_req_len, dma_wr_valid,
       dma_wr_data
     - toggle with the shifted data
     - follow the captured state
     - the DMA side ignores them, holds dma_wr_req_ready and dma_wr_ready
       low and writes nothing to host memory
   * - ctx_lkp_ready, ctx_upd_ready
     - toggle with the shifted data
     - follow the captured state
     - the transfer-ring complex holds ctx_lkp_valid and ctx_upd_valid low
   * - ctx_rsp_valid, ctx_rsp_data, ctx_rsp_busy, ctx_stop_valid,
       ctx_stop_key
     - toggle with the shifted data
     - follow the captured state, and can show a response or a stop request
       that no lookup or command caused
     - the transfer-ring complex ignores them, holds ctx_rsp_ready and
       ctx_stop_ready low and changes no hold
   * - evt_valid, evt_data
     - toggle with the shifted data
     - follow the captured state
     - the event side holds evt_ready low and posts nothing to the event
       ring
   * - reg_ack, reg_rdata
     - come from group 0 registers, so they change only on group 0's edges
       as scan_phase shows; they carry no access, and reg_req, reg_write,
       reg_addr and reg_wdata are ignored
     - from a release of core_rst_n and reg_rst_n in test mode, with no
       shift since, the port serves accesses as in functional mode with
       test_clk in place of reg_clk and core_clk; after a shift they show
       scanned state until reg_rst_n is asserted
     - the register master ignores them in shift; in capture it may use the
       port from that reset on, driven from test_clk

The data inputs of the core ports may take any value in test mode. Their
valid and ready inputs are held low, as the table states. In shift the block
ignores them anyway, but in capture a transfer taken from them would be lost
at the reset that ends test mode, and would keep the block busy, so that a
memory BIST start in capture mode is refused.

In test mode both reset pins reach every register directly, past the
synchronizers. While core_rst_n is low, dma_rd_ready, ctx_lkp_ready,
ctx_upd_ready, ctx_stop_valid, evt_valid and both DMA request valids are low
in every mode.

test_mode changes only while the clocks are stopped. When it rises, the DMA
side and the transfer-ring complex drop every unfinished transfer of this
block, as at a core reset. When it falls, the registers hold scanned or
captured state, so no port may be used until both resets have been asserted
with test_mode low and released through their synchronizers. The core then
clears its tags and ledger as after any core reset, and its ports open when
the clear is done.
