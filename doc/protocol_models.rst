Protocol models
===============

The ownership, data and ordering rules of the context cache are checked with
two Murphi models in ``formal/``, each at the smallest size at which requests
collide. ``cache_messages.m`` treats every request and answer as a message.
``cache_pipeline.m`` runs the lookup pipeline of the RTL one clock cycle per
step, with its tables. ``make model`` generates each checker with rumur,
compiles it and runs it. ``make model-counterexamples`` flips each rejected
design choice and requires the checker to fail. The models of release 1.3
come from a patch in eco/ and run from the patched copy with ``make
eco2-model`` and ``make eco2-model-counterexamples``. None of these targets
runs in CI.

Both models keep a "current" flag on every copy of a context (cache line,
write queue entry, host memory). A new value of a key clears the flag on every
other copy of that key, so a read of a copy without the flag is a read of an
old context.

.. list-table:: Properties
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Checked as
   * - ownership
     - a key is held at most once; a key that a command owns is never held;
       every hold that a holder was granted is recorded; no update of an owned
       key is in flight
   * - data
     - a lookup, a READ and a fill read only current copies; a lookup never
       returns a line tagged with another key; a valid way holds the data of
       its tag's key
   * - order
     - only the oldest uncommitted request commits, so responses leave in
       lookup order; the completion event waits for the command's write to
       leave the write path
   * - failed command (release 1.3)
     - host memory is never older than the context that a single-key
       command checked: at its event in the message model, and at its
       release, in memory or the write queue, in the pipeline model; no
       update of the key lands between the check and the release
   * - deadlock
     - liveness: from every reachable state a state in which the command has
       finished, and one in which every lookup has been answered, can be
       reached; no state without a successor

Running
-------

.. list-table:: Results on two threads
   :header-rows: 1
   :widths: 24 18 18 14 26

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - cache_messages, 1.2
     - 4,523,048
     - 17,539,593
     - 103 s
     - no error
   * - cache_messages, 1.3
     - 6,609,009
     - 25,428,113
     - 155 s
     - no error
   * - cache_pipeline, 1.2
     - 8,126,447
     - 21,397,124
     - 201 s
     - no error
   * - cache_pipeline, 1.3
     - 8,185,957
     - 21,526,940
     - 198 s
     - no error

The four runs are those of release 1.3, in which the 1.2 models were run
again beside the patched ones. The release 1.2 run gave the same counts for
the 1.2 models, in 87 s and 203 s.

The checker is compiled with ``cc -std=c11 -O2 -mcx16`` and run with deadlock
detection set to ``stuck``. Idle fields are undefined, without which the first
version of the message model had passed 160 million states after 30 minutes.
That version was cut down to the sizes below.

Message model
-------------

The model holds one set of a 2-way cache with three keys that map to it (keys
0 and 1 share a slot, key 2 has a slot of its own), a scoreboard of 2 entries,
a write queue of one line, host memory, one transfer pipeline, one lookup
requester and the sequencer. Lookups, hold responses, updates, stop requests,
command requests and responses, fills and write-backs are messages in
one-place channels. The pipeline holds any key, answers a stop by releasing
and releases only when asked. The requester issues plain lookups of key 0. The
sequencer runs OWN, READ, WRITE and RELEASE on one key, or OWN, WRITE,
INVALIDATE and RELEASE on a whole slot, and then waits for its writes before
its event. A fill can return a read error.

A message that its receiver does not expect fails an assertion: a hold
response without a hold lookup, a release of a key that is not held, a second
command response, a READ or WRITE of a key that is not owned.

The model leaves out slots without a base address, the FLUSH that
comes before a slot's base address changes, more than one
lookup in flight (the replay of younger lookups is in the pipeline model), and
a sequencer that starts its next command while its event waits. The two write
counters are replaced by the number of writes outstanding when the command's
write was queued.

Pipeline model
--------------

The model holds the tag word and data of one set of two ways, three keys in
that set, a scoreboard of 2 entries with its stop flags, a request queue of 2
entries (lookups and updates in port order), the front register and the tag
register of edges 1 and 2 with the tag word and registered scoreboard match
that each carries, the allocation of the previous edge for the extra compare,
the write queue, the slow path that fetches and writes back, and the command's
registered match. One rule firing is one core clock cycle. The transfer
pipeline holds keys 0 and 1, the lookup requester makes plain lookups of key 2
and hold lookups of key 0, so that two requesters can hold one key.

The edge-3 decision, the tag write that sets a dirty bit, the scoreboard
updates, the flush and the grant for edge 1 all follow the RTL. The grant uses
only registered state. The update writes its data at edge 3, where a later
lookup reads, so the model has no update bypass, and neither has the RTL.

The model leaves out the lane and response registers of edges 4 and 5 and the
response credits, which only delay, the cycles of the base address lookup, the
beats of a fill and a write-back (each is one event), INVALIDATE, FLUSH and
the event. Port inputs and DMA events land between cycles in any order, which
includes the one-cycle order of the RTL.

Failed commands
---------------

From release 1.3 a single-key command that fails its state check with code
19 writes its context back as read (interface specification, Commands). The
models hold no endpoint state, so in their 1.3 versions every single-key
command fails its check. The constant FAILED_COMMAND_WRITES chooses what
follows. When it is true, the command goes from READ to WRITE, the step that a
successful command takes, and when it is false, from READ straight to
RELEASE with no write to wait for. Whole-slot commands are unchanged.

In the message model a fresh flag marks each copy of the command's key that
holds the checked context or a newer one, from the READ that answers to the
event. At that READ every current copy (cache way, write queue, write path
and host memory) is made fresh. The command's own WRITE makes the line and
its queue entry fresh, a fill or a write-back passes on the flag of the copy
that it came from, and an update keeps the flag of the copy that it changes.
The event asserts that host memory is fresh and then clears every flag.

The pipeline model has no event, so its check is made at the release. A
checked flag is set when the READ of a single-key command answers and cleared
at its release. While it is set, no update of the key may be merged into the
line, and at the release host memory or the write queue entry of the key must
be current.

Design decisions
----------------

The models fixed these points, which the interface specification and the RTL
follow:

#. Lookups and updates wait in one request queue in port order. A lookup and
   an update taken in one cycle are queued update first.
#. Every write of a tag word flushes the younger requests that read it and
   replays them: a fill, and an update that sets a dirty bit.
#. A release takes effect when its update's data is written, after a refill
   when the line has gone. A command can then never own a key whose last
   update is still in flight.
#. A stop request is sent for a hold only after the hold's response has left
   the port. A holder can still receive a stop for a key that it has just
   released, and ignores it.
#. While a command waits on a key, hold lookups of the key are answered busy.
   The command's match is registered from the cycle in which it starts to
   wait, so no allocation can slip past it. The extra 11-bit compare sits on
   the lookup side: the registered match of a hold lookup is compared once
   more with the key that the request one ahead allocates at the same edge,
   and an entry that it releases is masked out.
#. A write-back or write-through serves misses of its key until its last beat
   has been accepted at the DMA write port, and INVALIDATE leaves it serving.
   The cache counts a line as done when the DMA arbiter takes its last beat,
   so the arbiter's write path must not hold a beat that has been taken until
   the port accepts it.
#. A lookup whose fill fails is answered busy. An update whose fill fails is
   dropped, and its release still takes effect.
#. The LRU bit is written only with the tag word (fill, dirty bit, WRITE), not
   on a read hit, because a second tag access per hit would halve the lookup
   rate.
#. A WRITE of a key that is not cached does not allocate a line.
#. A READ that hits is answered from the lane registers at edge 5, like a
   lookup, without a flush. A WRITE that has its slot's base address queues
   its line at the tag compare, rewrites the tag word clean, flushes the
   younger requests, and writes the data one cycle later. A WRITE is granted
   only while the write queue is free.
#. The entry for a stop request is chosen one cycle ahead from the registered
   match, and dropped if that entry is released in the stop cycle.
#. Ownership also waits until no update of the command's keys, taken before
   the command, is left in the request queue. The models have no update of a
   key that nobody holds, so this rule comes from the bench, which showed an
   older update applied after a command's write.
#. No write beat passes the DMA arbiter before the port has taken the line's
   request, so a line counted done is a write that the DMA side has
   accepted.
#. A single-key command that fails its state check writes its context back
   through the same WRITE as a successful one, with the context left as
   read, so the line is clean and the event waits for the write as for any
   other. The check is made on the READ under ownership, after the holder's
   release, and no update of the key can land between that READ and the
   release.

Counterexamples
---------------

Each rejected choice gave the counterexample below. Each one is a bench test
of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Test
     - Choice rejected
     - Counterexample
   * - stop_before_hold_response
     - stop for an entry whose hold response has not left
     - The pipeline's hold lookup of key 0 is granted, and a slot-wide OWN
       starts before the response leaves. The stop for key 0 arrives while
       the pipeline still waits for its response, so it is dropped as stale.
       The pipeline then holds key 0 and is never asked again, and the
       command never completes (liveness "command completes").
   * - release_by_update_miss
     - release at the update's acceptance
     - The held line of key 0 has been evicted. The release update misses,
       the hold is released before the refill, OWN of key 0 succeeds, and the
       update then stalls on the owned key with the holder's saved progress
       in it ("no update of an owned key is in flight").
   * - refetch_behind_write_back
     - fill from memory even when the key is queued for write
     - A dirty line of key 0 is evicted to the write queue, and a lookup of
       key 0 misses and reads host memory before the write-back has been
       accepted ("refetch read memory older than a queued write").
   * - write_done_at_dma_port
     - write counted done when the cache hands the last beat on
     - With a register stage between the cache and the DMA write port, the
       write-through of a command is counted done while its beats are still
       in that stage, and the event is posted before the write is accepted
       at the port. In the same way a refetch of the key reads old memory.
   * - dirty_bit_then_miss
     - no flush on the tag write that sets a dirty bit
     - An update of clean key 0 writes its dirty bit at edge 3. A READ of
       key 1 in the front register read the tag word at edge 2, misses with
       that word, sees key 0 clean and evicts it without a write-back. A
       later fill of key 0 reads old memory.
   * - hold_same_key_back_to_back
     - no extra compare for an allocation at the same edge
     - Two hold lookups of key 0 from two requesters follow each other after
       a fill. The second's registered match misses the entry that the first
       allocates at that edge, and key 0 is held twice.
   * - hold_during_own_check
     - hold lookups served while a command waits
     - A hold lookup of key 0 allocates in the cycle after OWN of key 0
       starts, which the command's first registered match does not see. The
       command owns a held key.
   * - stale stop, stale dequeue, stale reset (commands), halt in release
       (ownership)
     - a failed command writes nothing (message model)
     - A single-key command fails its check on a context whose newest copy
       is a dirty line or a queued write-back, goes to RELEASE without a
       write, and posts its event while host memory holds an older context
       ("event while memory is older than the checked context").
   * - the same steps
     - a failed command writes nothing (pipeline model)
     - The same command releases its key while neither host memory nor the
       write queue holds a current copy of it ("release while memory and the
       write queue are older than the checked context").

A bench test of each case drives the described sequence at the block's ports
and checks the property that failed, with the DMA model returning stale data
unless the stated order holds. The two cases of release 1.3 are steps added
to the commands and ownership runs, which the bench's memory check judges at
each event. In the release 1.3 run of ``make eco2-model-counterexamples`` all
nine rejected choices still fail.
