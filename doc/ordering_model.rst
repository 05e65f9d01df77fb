Ordering protocol models
========================

The tracker's ordering rules are checked in two Murphi models before the
tracker RTL is relied on. ``model/order_messages.m`` describes the protocol as
messages between the host, the tracker, memory and the key table.
``model/order_cycle.m`` describes the tracker pipeline cycle by cycle, with
its registers, its same-cycle forwarding and its stalls. Both are checked
exhaustively with Rumur at the smallest size at which requests collide.

Running
-------

Both models are run from the repository root outside CI::

   make -f model/model.mk model
   make -f model/model.mk model-faults

``model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and runs
it on two threads under a five-minute limit. A violation, a deadlock or a run
past the limit fails the target. Results go to ``build/model/<run>/run.log``.
``model-faults`` applies each ``tests/cases/model_*.patch`` to a copy of its
model under ``build/model/faults/`` and passes only when the patched model
fails with the message named on the patch's ``Expect:`` line.

Message model
-------------

Every action of an agent is one rule, and rules interleave freely. The
tracker part keeps, for each entry, its source, line, check result, stale
mark, key-read state, memory state (unsent, sent, first beat received,
returned, never sent), host data beats taken, ready bit, order link and line
link. Memory keeps its own record of each outstanding tag, apart from the
entry, so that a tag reused while outstanding is seen.

.. list-table:: Message model events
   :header-rows: 1

   * - Rule
     - Effect
   * - ``request``
     - owner check and allocation in one step; captures the youngest live
       entry of the source and the youngest older line-live entry of the line
       key; the check may pass or fail as disabled slot, owner mismatch or
       reserved opcode
   * - ``host data beat``
     - one write data beat, given to the oldest write still short of beats
   * - ``key reads done``
     - a write has made all four key reads (after its first data beat)
   * - ``send to memory``
     - an unsent entry with a clear line link; a write needs both beats and
       its key reads, and must not be stale
   * - ``memory first read beat``, ``memory second read beat``
     - a read line returns in two consecutive beats; the second ends the line
       at memory and clears the line links that name it
   * - ``memory write acknowledge``
     - the write reaches memory, the entry becomes ready and its line links
       clear
   * - ``read keyed and checked``
     - a returned read has its key reads and MAC outcome and becomes ready
   * - ``slot rewrite``
     - a key-table write marks stale every live write that has not made all
       its key reads
   * - ``stale write dropped``
     - an unsent stale write with a clear line link leaves the line chain
   * - ``write drained without memory``
     - a refused or dropped write with both beats becomes ready
   * - ``completion first beat``, ``completion last beat``
     - one completion at a time at ``host_cpl``: an entry that is ready and
       whose order link is clear; a write uses one beat, a read two; the last
       beat frees the entry and clears the order links that name it

Each receiving rule checks that the entry is in the state the message
expects. Read data, a second beat or an acknowledge for a tag that is not
outstanding, a data beat with no write waiting, or a completion beat for a
free entry stops the run with an error.

Cycle model
-----------

One firing of the ``cycle`` rule is one ``core_clk`` cycle. Guards read only
registered state, and every register takes its new value at the end of the
firing. The model contains:

* a check stage that holds a request from its KT7 read to its allocation;
  the request is allocated in the first cycle that finds an entry of its kind
  free, and an entry freed in a cycle is free only from the next cycle;
* order-link capture by a CAM on source ID and line-link capture by a CAM on
  the line key; the youngest matching entry is found by a tail bit per entry
  (``order_tail``, ``line_tail``) that the allocation moves to the new entry;
* same-cycle forwarding into the capture: the entry freed in the allocation
  cycle and the entry whose line completes or is dropped in that cycle are
  excluded, because the clears act only on registered links;
* the ready and freed states kept apart: the order link clears on free only,
  the line link on the memory completion (last read beat or acknowledge) or
  the drop;
* the completion choice among ready entries with a clear order link, one
  completion at a time;
* stale marking on a slot rewrite, which waits while the check stage holds a
  request, including the request's allocation cycle;
* refused and stale writes that take both data beats before they become
  ready.

Each cycle takes a request into the check stage or not, and at most one other
event: a completion beat, a write data beat, a send, a memory beat or
acknowledge, a key-read completion, a read check, a write drain, a stale drop
or a slot rewrite. The same-cycle cases that the rules name all involve the
allocation, and these are covered: a free, a line completion, a drop or a
slot rewrite in the allocation cycle.

Reference model and properties
------------------------------

Both models carry a reference model that the tracker never reads: the age of
every live entry in request order, the memory contents of each line, and for
each read the version that it must see. A write is given a new version of
its line at allocation. A read records the newest version of its line among
older writes that go to memory. When a stale write is dropped, younger reads
and writes that referred to its version fall back to the version before it.
Versions of each line are renumbered in order of first use after every rule,
so that histories which differ only in version numbers meet in one state.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Kind
     - Checked
   * - tag outstanding only for its own live access
     - invariant
     - ownership: a tag at memory belongs to a live entry that is waiting for it
   * - entry freed while its tag is at memory; tag sent while already outstanding
     - assertion
     - ownership: one access per entry and tag at a time
   * - completion only of a (ready) live entry; completion beat for a free entry
     - invariant, error
     - ownership: no completion for a free entry
   * - order link names an older live entry of the source
     - invariant
     - a link never names a freed or reused entry
   * - line link names an older line-live entry of the key
     - invariant
     - a line link never names an entry that has left memory order
   * - write freed before its data beats; write takes the data of another write
     - assertion
     - a write's entry is not reused while its data is in flight
   * - request sent while an older access to its line is outstanding
     - assertion
     - same-line requests reach memory in request order, one at a time
   * - read returns data other than the newest older write
     - assertion
     - data: every read that reaches memory sees the newest older write of its
       line over all sources
   * - write sent under the keys of a rewritten slot (cycle model)
     - assertion
     - a write whose slot was rewritten before its key reads never reaches
       memory
   * - completion leaves ahead of an older request of its source
     - assertion
     - order: per source ID, reads and writes together
   * - every accepted request can complete
     - liveness
     - from every reachable state a state with no live entry is reachable
   * - deadlock
     - Rumur check
     - some rule that changes the state is always enabled

The data assertion is made at the first read beat for every read that
reaches memory, poisoned or not. This is stronger than the host needs, and it
holds.

Sizes and results
-----------------

Both models use two source IDs under symmetry reduction. The message model
uses two lines with different line keys (bits 11..0), both in one slot, and
the ``alias`` run gives the second line the key of the first, a false match.
The cycle model uses one line, so that every request that goes to memory
collides. The table gives the runs of ``make -f model/model.mk model``.

.. list-table:: Runs of the model target
   :header-rows: 1

   * - Run
     - Entries (read, write)
     - Lines
     - States
     - Rules fired
     - Time (s)
   * - ``messages-r1w2``
     - 1, 2
     - 2
     - 203,613
     - 685,920
     - 25
   * - ``messages-r2w1``
     - 2, 1
     - 2
     - 124,909
     - 412,376
     - 13
   * - ``messages-alias``
     - 1, 2
     - 2, one key
     - 161,441
     - 537,552
     - 16
   * - ``cycle-r1w2``
     - 1, 2
     - 1
     - 188,681
     - 839,426
     - 32
   * - ``cycle-r2w1``
     - 2, 1
     - 1
     - 109,823
     - 482,045
     - 18

Every run ends with "No error found". Times are the verifiers' own, on two
threads, and vary by a few seconds from run to run. The whole target took
178 s with generation and compilation, and ``model-faults`` took 99 s.

Two read and two write entries together did not fit the limit. The message
model at that size passed 19 million states with no error before it was
stopped at 465 s, still growing, and the cycle model passed 12 million states
in 300 s with one line. The runs above therefore pair one read with two
writes, which is the smallest size that holds the stale-write counterexample
below, and two reads with one write, which holds two reads of one line.

Decisions made in the models
----------------------------

The rules leave the following open. The models take the choice given here.

* A stale write that has not been sent stays in its line chain until its own
  line link is clear, and only then is dropped and clears the links that name
  it. It becomes ready after the drop. This closes the flaw described below.
* The key-table write waits while a request is in the check stage, including
  the cycle in which it is allocated. A slot rewrite in the allocation cycle
  would otherwise miss the new entry, because the stale marking reads
  registered valid bits. Marking the entry being allocated in that cycle is
  an equal alternative.
* No entry is reused in the cycle it is freed.
* The youngest live entry of a source, and the youngest line-live entry of a
  key, are found by a tail bit per entry. An age matrix would serve as well.
* A request waits in the check stage while no entry of its kind is free and
  holds up the requests behind it.
* A request with a reserved opcode takes an entry of the kind named by
  opcode bit 0, and a write of that kind takes two data beats. The host must
  send data beats for it under the same rule, or the next write takes its
  beats.
* Memory poison on an acknowledge is reported, and memory still holds the
  written line.
* A read that is marked stale is still sent, and the mark changes only its
  poison flag.
* The second read beat may follow the first after idle cycles, with no other
  return between them.

Leave-outs
----------

The host poison flag and the zeroed data are not kept as state, because no
rule reads them. Each kind of poison is present through what it changes:
refusal at the check (disabled slot, owner mismatch, reserved opcode) keeps
the access from memory, a stale write is dropped, and memory poison or a MAC
mismatch lets the entry become ready exactly as a good outcome does. The stale
mark of a read is not modelled for the same reason.

The owner and enable check is a free choice of the model, not a slot table.
This covers every table content, including owners that change between
requests.

Both models leave out the plaintext bypass of the first beat to
``host_cpl``, back pressure on ``mem_req``, the dropped-and-counted completion
of an unknown tag (memory returns only outstanding tags), core reset, and the
key-table contents.

The cycle model has one line, so the CAM on the line key always matches for
an access that goes to memory. The message model covers the line-key miss and
the false match. It allows at most one event besides the request in a cycle.
Two such events in one cycle touch different registers, apart from the
allocation, so they are taken in consecutive cycles instead. The one
combination lost is a free and a line completion in the same cycle as an
allocation, each of which is covered alone.

Neither model has more than three entries, so the three-read case of the
design review is covered only as its two-entry core (an allocation in the
cycle its predecessor is freed).

Flaw in the rules: stale write dropped out of its line chain
------------------------------------------------------------

The rules clear a line link "when the predecessor is dropped without being
sent", and do not say when a stale write is dropped. If it is dropped when it
is marked, its line successor is released while the dropped write's own line
predecessor is still outstanding. The message model found this at once:

#. source 1 reads line X (read R, unsent);
#. source 1 writes X (write W1, line link to R);
#. source 1 writes X (write W2, line link to W1);
#. both writes take their data beats, and W2 makes all its key reads;
#. the slot of X is rewritten; W1 has not made its key reads, so it is
   marked stale and dropped, which clears W2's line link;
#. W2 is sent while R has not been sent: R can then return W2's data.

The fix is the first decision above: the stale write is dropped only when its
own line link is clear, so its successors keep waiting for its predecessor.
``tests/cases/model_stale_drop_at_mark.patch`` restores the early drop and
fails with "request sent while an older access to its line is outstanding".
The same hole opens if the drop is tied to the end of the write's cipher work
instead of the marking.

Counterexamples of the fault patches
------------------------------------

Each patch reverses one rule. The search is breadth first, so each trace is
the shortest. DR numbers are the findings of the Design review of the slice
plan.

.. list-table:: Fault patches
   :header-rows: 1

   * - Patch (model)
     - Trace in short
     - Failure
     - Rule that prevents it
   * - ``model_stale_drop_at_mark`` (messages)
     - as above
     - request sent while an older access to its line is outstanding
     - stale write dropped only with its line link clear
   * - ``model_no_line_chain`` (messages)
     - source 1 writes X, then reads X; the read is sent first
     - request sent while an older access to its line is outstanding
     - same-line chain (DR4)
   * - ``model_poisoned_write_early`` (messages)
     - source 1 reads Y; source 0 writes X to a disabled slot; the write
       completes before its data beats
     - write freed before its data beats
     - a poisoned write takes both beats first (DR6)
   * - ``model_early_link_clear`` (cycle)
     - source 1 issues a refused write, then a refused read; the write takes
       its beats and drains; its link clears on ready and the read completes
       first
     - completion leaves ahead of an older request of its source
     - links clear on free, not on ready
   * - ``model_same_cycle_alloc`` (cycle)
     - source 1 issues a refused read; its last completion beat is accepted in
       the cycle a write of source 1 is allocated; the write links to the freed
       read
     - order link names an older live entry of the source
     - free forwarded into the order capture (DR5)
   * - ``model_same_cycle_line_done`` (cycle)
     - source 1 writes X, the slot is rewritten and the write is dropped in
       the cycle a read of X is allocated; the read links to the dropped write
     - line link names an older line-live entry of the key
     - line completion and drop forwarded into the line capture
   * - ``model_rewrite_during_check`` (cycle)
     - source 1 writes X; the slot is rewritten in the write's allocation
       cycle, the write is not marked, takes its beats and key reads and is
       sent
     - write sent under the keys of a rewritten slot
     - key-table write waits through the allocation cycle (DR9)

Without the patches, none of these failures is reachable. Each case is listed
as a testbench scenario in ``tests/cases/order_scenarios.txt``.
