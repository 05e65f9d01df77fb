======================================
mee_slice specification
======================================

The slice encrypts host writes with AES-128 in XTS mode and sends them to
memory with a 64-bit MAC over the ciphertext. Read lines from memory are
checked against their MAC and decrypted before the access completes to the
host. One slice serves one address-interleaved quarter of an x4 switch port,
and 32 slices stand on one die. The slice is one flat block, ``mee_slice``,
in ASAP7 at 1.47 GHz (``core_clk``, 680 ps) at the slow corner (SS, 0.63 V,
100 C).

What is seen at the ports and registers is specified in ``interface.rst``.
Bit and byte orders, the formulas and worked vectors are in
``transformation.rst``. The floorplan, power grid and clock tree are in
``floorplan.rst``. The ordering models are in ``ordering_model.rst``. This
document fixes the internal structure: units, their interfaces, the
pipeline schedule and the budgets.

Parameters and sizes
====================

========================  =========  ==============================================
Item                      Value      Note
========================  =========  ==============================================
``LANES``                 2          cipher lanes, range 2 to 5, set at trial synthesis
Line                      64 bytes   two 256-bit beats, beat 0 first
Read entries              64         index = row of RS0/RS1 and word of TS (0 to 63)
Write entries             64         index = row of WS0/WS1 and word 64+index of TS
Entry id                  7 bits     {is_write, index}, also the memory tag
Tweak-file entries        16         128 bits each, flops
Key slots                 128        one 512-bit key-table word each
========================  =========  ==============================================

Sustained rate
--------------

A lane has one round datapath in two pipeline stages and two slots. Each slot
finishes an AES-128 operation in 20 cycles and, with zero-bubble turnover,
starts the next one in the cycle the previous one leaves. A line needs five
operations (one tweak and four blocks), so ``2 * LANES`` slots give one line
every ``5 * 20 / (2 * LANES) = 50 / LANES`` cycles, 25 cycles at two
lanes.

``LANES`` was set at the first synthesis of the whole block at the slow
corner. Three lanes gave 129,001 cells and two lanes 116,186 (each with
13 macros, about 28,000 flops and about 4,000 clock gates), against a
planned 85,000 placed cells. Two lanes come nearest the plan, and they keep
the block within the size that the sign-off runs of this machine can take.
The rest of the block is larger than the plan's estimates because the
tracker holds 128 entries of about 115 bits in flops and the tweak file has
two 128-bit read ports a lane. The runs are recorded in the run table. There is no spare capacity, so every slot must start an operation
every 20 cycles in sustained traffic. Blocks run in pairs (blocks 0 and 1, or
2 and 3) in the two slots of one lane so that a staging row is written whole.
Tweak operations of two lines share a lane in the same way when two are
waiting.

The testbench measures the rate in run ``workload`` for reads alone, writes
alone, and reads and writes mixed (every second line a write). Each is a
fixed pattern of lines from four sources over eight slots, every line on a
line key of its own, with memory answering in request order after a fixed
10 cycles and no stall at either port. The slice then settles into a state
that repeats exactly. Lines are offered until the completion times repeat
over at least 144 lines, that is, until every line completes the same
number of cycles after the line one repeat earlier, for the shortest repeat
of up to 120 lines. The rate is those cycles divided by the lines of one
repeat. It is exact, so the burst noise of the completion channel does not
enter it, and the run fails if any of the three is slower than
``50 / LANES`` cycles a line, with no allowance. ``line_cycles`` is the
slowest of the three. If no repeat is found within 3,000 lines, the run
takes the least-squares slope of completion time against line number
instead, and says so in its log. The first lines complete slowly while the
pipeline fills, and the next ones faster than the lanes run while the work
done ahead drains, which takes about 700 lines (five passes through the
128-entry tracker) in the mix at five lanes. The slope therefore leaves out
the first 1,000 lines. Its resolution is three standard errors of the slope,
taken from the scatter of the completions about the fitted line, about
0.001 cycles over the remaining 1,800 lines. The run fails if the slope
exceeds ``50 / LANES`` by more than that resolution, or if the slopes of
the two halves differ by more than three standard errors of their
difference.

RTL freeze
----------

The RTL is frozen at commit ``d25bc27``, the last change of the timing
round that the first whole sign-off run called for. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit. At freeze the slice synthesizes at the slow corner to 125,125
cells (30,555 flops, 4,278 clock gates) with 20,333 um2 of standard cells
and 9,475 um2 in the 13 macros (run final-3). At 62% starting utilization
and 1.3:1 this gives a core of 192.24 x 250.02 um and a die of
196.56 x 254.34 um (49,993 um2). The outline is fixed at these numbers in the
floorplan script, and a later change to ``rtl/`` moves the utilization, not
the outline.

One change was made after freeze, at commit ``5a4d7f6``, for a functional
fault: a read whose last memory beat came more than about 24 cycles after its
first had the received MAC overwrite the mask in its tag store word, so a
good line failed its MAC check. The MAC, mask and hash of a read entry are
now three xors onto a word that starts afresh when the read is sent (see
Tag unit and tag store). The testbench's memory and host drivers now leave
gaps between the beats of a transfer, and a directed test holds the last beat
back. The corrected RTL synthesizes to 127,166 cells (30,622 flops), which
fill the fixed core to 62.38%; its layout is fix-4, and the whole sign-off
run so-rec20 on it (commit ``e272da2``) and the release run so-rel21
(commit ``4ccfa8a``, release 1.0) printed SIGNOFF PASS
(``runs/signoff_runs.rst``). Layout fix-5 is the same netlist laid out by
the flow of commit ``0a61734``, which changes the clock tree stage and the
ECO stage only; the whole sign-off run so-rec22 on it (commit ``2dab53b``,
recorded at ``0027f07``) printed SIGNOFF PASS. The release run so-rel23 on
it failed on the rtl check's time-out alone, and no release run on fix-5 has
passed.

A second set of changes after freeze mends four functional faults: a read's
first completion beat came 52 cycles after its last memory beat (see Read
latency), a memory completion for an entry whose request had not yet been
transferred on ``mem_req`` completed that access, a COMMIT across a reset of
either domain could be lost or written to slot 0 (see Clocks, resets and
gating), and reads alone ran at 10.3 cycles a line at five lanes (see Tag
unit and tag store). The completion queue of ``host_if`` is also written
without ``host_cpl_ready``, so that the port reaches only the output
registers' enables. The mended RTL synthesizes to 128,611 cells (31,147
flops) with 20,794 um2 of standard cells, which fill the fixed core to 63.0%
at the floorplan. Its layout is
fix-6 (``runs/layout_fix6.rst``), by the flow of the same commits, which
prices setup repair higher and keeps the ECO stage's slew margin. The whole
sign-off run so-rec25 on it (commit ``e106be3``, recorded at ``2809fa4``)
printed SIGNOFF PASS, and its release run so-rel26 passed (release 2.0).

A third change after freeze bounds the tag unit's mask queue by
construction (see Tag unit and tag store), since it overflowed under legal
traffic at four and five lanes. At two lanes it adds 7 flops (31,154), and
the RTL synthesizes to 127,644 cells with 20,741 um2 of standard cells,
62.9% of the core at the floorplan. Its layout is fix-7
(``runs/layout_fix7.rst``) by fix-6's flow, and the whole sign-off run
so-rec28 on it printed SIGNOFF PASS. No release run has been made on
fix-7.

Units
=====

================  =============================================================
Unit              Function
================  =============================================================
``host_if``       host request and write-data ingress, owner check, completion
                  egress
``tracker``       64 read and 64 write entries, per-source order links,
                  same-line chains, ready and free states, wake signals
``key_table``     KT0 to KT7, port arbitration, APB key commands, scrub of KT7
                  after reset, slot-rewrite events
``dispatch``      lane scheduling, tweak-file allocation, key and staging reads
                  for cipher operations
``aes_lane``      round datapath, two slots, forward and backward key schedule
``lane_unload``   output whitening of a lane, pair rows, tweak results
``tweak_file``    16 x 128-bit entries, one write and two read ports a lane
``tag_unit``      GF(2^64) Horner hash of a line, mask capture
``tag_store``     TS with write, read and xor-and-check operations
``staging``       RS0, RS1, WS0, WS1 with port arbitration
``mem_if``        memory request and write-data egress with MAC, completion
                  ingress
``apb_regs``      APB3 slave on ``pclk``, key window
``apb_cdc``       request and acknowledge crossing into ``core_clk``, error
                  counters
================  =============================================================

Wrappers: ``sram_64x256``, ``sram_128x64``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Shared types and functions are in the package ``mee_pkg``.

Common conventions
------------------

* Every unit on ``core_clk`` takes ``clk`` (its gated clock) and ``rst``
  (active high, synchronous, from ``reset_sync``).
* A handshake is ``valid`` and ``ready``. A transfer happens in a cycle where
  both are high. ``valid`` never depends on ``ready`` of the same handshake.
* An event is a one-cycle pulse with its payload, with no back-pressure. The
  receiver must always be able to take it.
* "Cycle k" is the cycle that ends with clock edge k. A register "loaded at
  k" holds its new value from edge k on. An SRAM that "captures at k" takes
  its address, write enable and data at edge k, and its read data is valid
  after edge k. Read data is registered in the unit that owns the SRAM at
  edge k+1, so a read granted in cycle k gives data that other units can use
  in cycle k+2.

SRAM port clients
-----------------

Each SRAM port has a fixed-priority arbiter in its owning unit (``staging``,
``key_table`` or ``tag_store``). A client drives ``req`` with its address
(and ``we`` and ``wdata``) and holds them until ``gnt``. ``gnt`` is
combinational in the same cycle. The SRAM captures the granted access at the
end of that cycle. For a read, ``rvalid`` is high in the cycle after the
grant (the cycle after the capturing edge ends with the owning unit's read
register), with ``rdata`` valid in the cycle after that. In short: grant in
cycle k, ``rdata`` usable in cycle k+2, and ``rvalid`` marks cycle k+2.

``dispatch`` is the highest-priority client on every port it uses. It is
never refused, and it never raises two requests for one port in one cycle.
Lane rows are next. Clients tied to a port handshake (``mem_if`` writing
ciphertext beats, ``host_if`` writing plaintext beats) follow, and their port
``ready`` is held low in a cycle where they are not granted. Readers that can
wait (``tag_unit``, completion egress, ``mem_if`` write data) come last.

Staging clients, by bank:

=====  ====================================  =================================================
Prio   RS0 and RS1                           WS0 and WS1
=====  ====================================  =================================================
0      ``dispatch`` read (block pair input)  ``dispatch`` read (block pair input)
1..L   lane rows (plaintext), lane 0 first   lane rows (ciphertext), lane 0 first
L+1    ``mem_if`` write (ciphertext beat)    ``host_if`` write (plaintext beat)
L+2    ``tag_unit`` read                     ``tag_unit`` read
L+3    ``host_if`` read (completion beat)    ``mem_if`` read (write-data beat)
=====  ====================================  =================================================

Key-table clients:

=====  ===================================================================
Prio   Client
=====  ===================================================================
0      ``dispatch``: KT4 and KT5 (tweak key), or KT0 and KT1 (data key,
       writes) or KT2 and KT3 (decryption key, reads) for a block pair
1      ``tag_unit``: KT6 (hash key)
2      ``host_if``: KT7 (owner check)
3      APB commands and the scrub (all eight words, or KT7 alone)
=====  ===================================================================

An APB key-table write waits for a cycle in which no other client requests
any KT SRAM, and while ``host_if`` reports an owner check between its KT7 read
and its allocation (``check_busy``), so that no check or key read straddles
a rewrite.

Tag-store operations, by priority: ``mem_if`` MAC write (tied to the memory
completion channel), then mask operations from ``tag_unit``, then hash
operations from ``tag_unit``, then ``mem_if`` tag reads.

Cipher pipeline
===============

Lane
----

The lane's round register holds one slot's state and its pipeline register
the other's. Slot 0 is in the round register in even phases, slot 1 in odd
phases. A load is taken in the cycle the slot's previous operation leaves its
last round, or when the slot is idle. The loaded value is
``load_data ^ load_tweak ^ load_key``, so input whitening and round key 0 are
applied as it is registered. It goes to a load register of its own, which
the slot's first round reads in place of the round register. Both registers
hold the state with the rows of the coming round already shifted (ShiftRows,
or InvShiftRows for decryption), so that each S-box of the first stage reads
one byte. The last round's state takes a path of its own to the output
register, which it enters with its tag.

Encryption follows FIPS 197. Decryption uses the equivalent inverse cipher
(FIPS 197, section 5.3.5) with round keys made backward on the fly from the
stored decryption key, which is round key 10 of the data key. The S-box is
computed in the composite field GF((2^4)^2) with one inverse shared by both
directions, as in "Research on RFID security based on an improved AES
algorithm", section 3.3. The key schedule is split at the inverse like the
round. Besides the round key, its first stage makes the mapped S-box input
of the next key step and, for decryption, the InvMixColumns form of the
round key, so that the second stage reads both from flops.

``lane_unload`` takes the output register. A tweak result goes straight to
the tweak-file write port of its lane. A block is xored with T_j, read
combinationally from the tweak file with the registered index and block
number, converted to bus byte order, and held until the second block of the
pair arrives one cycle later. The row is then offered to staging (bank
``row_half`` of RS for a read, WS for a write) and held until granted.

Dispatch
--------

``dispatch`` decides at most one lane turn a cycle. A turn is a pair of loads
in consecutive cycles into one lane: two blocks of one staging row, or two
tweak operations of different lines, or one tweak operation alone. A lane can
take a turn when it is idle, or exactly when both its slots leave their last
round. ``dispatch`` tracks this per lane with a counter, so a lane that was
passed over at its turn becomes idle and can be started in any later cycle.

A decision in cycle p raises the key-table request (and, for a block pair,
the staging read of the row) in cycle p itself, combinationally from the
chosen job, and registers the decision. The key and the row are usable in
cycle p+2, and the loads happen at edges p+2 and p+3. The first tweak of a
tweak pair reads its key in cycle p and the second in cycle p+1, so a tweak
pair may not be followed by another tweak pair in cycle p+1.

Choice at a decision, in order:

1. a block pair whose line's T is in the tweak file by its load edge and
   whose data rows are staged, oldest first;
2. one or two tweak operations, oldest first, if a tweak-file entry and a
   place of the tag unit's mask queue are free for each.

A read's rows count as staged only once the tag unit has taken the line's
job, because the plaintext rows overwrite the ciphertext in RS.

A read's first data beat can be chosen for a tweak in the cycle after it is
registered at the port (a bypass of the tweak queue), so that an
uncontended read starts its tweak without waiting.

Tweak-file entries are allocated at the tweak's decision and freed when the
last block of the line has been whitened at the output. So two lanes never
write one entry in the same cycle, and an entry is never read after it is
freed.

A tweak loaded at edge t leaves its last round at t+20 and is written to the
tweak file at t+21, where a block load at t+22 can read it. ``dispatch``
therefore makes the line's block pairs eligible for decisions from cycle
t+20.

Read latency
------------

Without contention, from the last memory beat to the first completion beat:

=====  ===========================================================
Edge   Step
=====  ===========================================================
0      first beat registered at the port
1      last beat registered; first beat written to RS0; the arrival
       registered in ``mem_if``
2      tweak decided from the registered arrival, tweak-key read captured
3      key registered
4      tweak loaded into a lane
24     tweak leaves its last round; pair 0 decided, RS0 and key reads
       captured
25     T written to the tweak file; pair 1 decided into a second lane
26     block 0 loaded (block 1 at 27); pair 1 loaded at 27 and 28
46     block 0 leaves its last round (block 1 at 47)
47     block 0 whitened into the row register of ``lane_unload``
48     row 0 complete in the row register; the read's ready state
       registered in the tracker, from the cycle in which block 1 left
       the lane
49     row 0 written to RS0; completion offered from the ready state
50     the RS0 read of ``host_if`` captured
51     beat 0 registered in ``host_cpl`` straight from the macro output
52     beat 0 transferred
=====  ===========================================================

This gives 51 cycles from the transfer of the last memory beat to the
transfer of the first completion beat, against the limit of 51, so there is
no margin. The testbench measures exactly this span (run ``latency``), from
the clock edge at which the last memory beat is taken to the edge at which
the first completion beat is taken, with the two memory beats back to back,
which leaves the plaintext the least time after the last beat. The
completion is offered from the registered ready state, and a read's row 0
counts as done in the cycle before its write to RS0. The row asks for RS0
from edge 48 on, before the completion can ask to read it, and staging
serves the lanes before completion egress, so the read never overtakes the
write. The MAC check of the line ends long before the plaintext, so it never
sets the pace. No
plaintext goes to the host before the line's MAC outcome and every poison
cause are settled, because a read completes only from staging, after both
checks.

Two steps differ from the plan's table. The arrival is registered before
the tweak decision, because the staging grant that marks it came too late
in the cycle for the decision logic. There is no first-beat bypass to the
host. Instead ``host_cpl`` is loaded from the SRAM output without the
staging read register.

Tag unit and tag store
======================

The tag unit takes one job at a time from the tracker: a read line once both
ciphertext beats are staged, or a write line once both ciphertext rows are
written. It reads the two rows from RS or WS and the hash key from KT6, and
runs nine multiply steps, one a cycle, over the eight ciphertext words and
the address word. The result goes to the tag store as an xor operation.
Results wait in a queue of six in the tag unit for the tag store's port,
where hash operations come after MAC writes and mask operations. The unit
takes its next job while they wait, so it can start a line every nine
cycles, within the line rate of 50 / ``LANES`` cycles at every ``LANES`` of
the range. This matters for reads, whose block pairs wait for the line's job
to be taken (see Dispatch).

The tag unit also watches every tweak-file write port. For each T it forms
the mask, the low 64 bits of T times alpha to the fourth, and sends it to
the tag store: an xor operation for a read entry, a plain write to word
64+index for a write entry.

The masks wait for the tag store's port in a queue, which several lanes can
push in one cycle and nothing can hold back. ``dispatch`` reserves a place of
the queue when it decides a tweak and gets it back a cycle after the mask is
popped, and decides a tweak only while a place is unreserved, so the queue
never holds more masks than it has places, at any ``LANES``. A place stays
reserved through the tweak's rounds, so the queue has eight places at two and
three lanes and sixteen at four and five (``mask_places`` in ``mee_pkg``),
which keeps the line rate of 50 / ``LANES`` cycles.

TS word of a read entry: the MAC, the hash and the mask are three xor
operations on the word, in any order, and the word starts afresh when the read
is sent to memory. The tag store keeps a flag for each read entry, cleared by
that send and set by the first operation on the word, and until then the
word's old content counts as zero. The MAC arrives with the last beat, and the
hash job starts only once both beats are staged, so the MAC is never the last
of the three. Each mask and hash operation reports whether its result is zero,
and the second of these two reports gives the MAC outcome: zero means the MAC
matches. The MAC operation is not reported. The mask of a read arrives about
24 cycles after its first beat is staged, so a memory that holds the last beat
back longer than that has the mask applied before the MAC, which the order
of xors makes harmless. TS word of a write entry: the mask is written when T
is made, and the hash is xored in later, which leaves the tag for ``mem_if``
to read with the last write-data beat.

``mem_if`` asks for the MAC operation, and for the staging write of the last
beat, from flops loaded in the cycle before, so that the tag store's port and
the staging grants start at flops. The MAC steers only the last level of the
SRAM's address mux.

Tracker
=======

The tracker holds, per entry: valid, kind, opcode, source ID, host tag, line
address, poison and its first cause, order link, line link, and the
progress bits of the line (data staged, tweak done, rows written, hash and
mask applied, key reads made, picked for memory, taken by memory, memory
completed, ready). The ordering
rules are:

* At allocation an entry records, as its order predecessor, the youngest
  live entry with the same source ID. It may start its completion only while
  that link is clear. When an entry is freed (its last completion beat is
  accepted by the host), every link that names it is cleared, including the
  link of an entry allocated in that same cycle. A link is never cleared
  when its predecessor becomes ready.
* An entry that goes to memory records, as its line predecessor, the
  youngest older entry with the same line key (line address bits 11 to 0)
  that is still waiting for memory. It is sent only while that link is
  clear. The link is cleared when the predecessor's memory completion is
  received, or when the predecessor is dropped without being sent, including
  for an entry allocated in that cycle. Two requests to one line therefore
  reach memory in request order, two reads included, and never overlap.
* A read is ready when plaintext row 0 has left its lane, its MAC outcome is known
  and all four of its key reads are made, so that no poison cause can still
  arrive, or at once if it failed its check. Beat 1 of its completion is read
  from RS1 only once row 1 is staged, which is at most one cycle later in
  the uncontended case. A write is ready when memory has
  acknowledged it, or, if it is never sent, once its two data beats have been
  taken and its cipher work has drained.
* A key-table write to slot s marks stale every live entry of slot s that
  has not made all four of its key reads (tweak key, two block-pair keys,
  hash key). A stale write that has not been sent is never sent. It stays
  in its line's chain until its own line link is clear, and only then is it
  dropped, which clears the line links that name it. It becomes ready after
  the drop. Dropping it at the marking would release a younger write to the
  line past an older read that is still outstanding (the message model's
  counterexample in ``ordering_model.rst``).
* An entry allocated in the cycle of a key-table write to its slot is marked
  stale too, since the marking otherwise reads only registered valid bits.

The ordering rules are checked by the Murphi models in
``ordering_model.rst``.

Clocks, resets and gating
=========================

``core_clk`` and ``pclk`` meet only in ``apb_cdc``. Each reset is
synchronized in its own domain by ``reset_sync`` and reaches every
control flop synchronously. ``presetn`` has a second ``reset_sync`` on
``core_clk``, which keeps the core half of ``apb_cdc`` from taking a request
during an APB reset. That core half keeps its handshake (busy, acknowledge)
through a core reset alone, because ``pclk`` may already have caught the
acknowledge: it drops the acknowledge, restarts a taken access after the
scrub and holds the host ports closed until the access has been answered.
Both resets together clear the handshake. Data registers that are always
written before they are read have no reset.

Each unit has a coarse clock gate whose enable is the OR of two flops beside
the gate. One is loaded with the busy signal of ``host_if``, the other with
the OR of four: the busy signals of ``mem_if`` and the tracker, the key
table's scrub not done, and a pending APB command. The busy signal of
``host_if`` is an OR of its state, and with one OR in front of a single
flop, synthesis folded the registered signals deep into that logic at the
host side. The per-unit wake outputs of the tracker and dispatch are not
used by the gates, so every coarse gate opens and closes with the block as
a whole.

The busy signal of ``mem_if`` is a flop on the free clock, loaded with the
OR of its state taken over the registers' next values, where a register
behind a closed gate counts with its held value. It rises with that OR in
the same cycle, and only a flop output crosses the block from the memory
side. The open line and the request and write-data valids count with their
held values, so busy falls a cycle late after those end, and the staging
grants and port readies stay off its input. A plain register after the OR
would open the gates a cycle late and cost sustained rate.

The port input registers of the host request, host write data and memory
completion channels, and the core side of ``apb_cdc``, are gated by their
own valid signals. Finer gates follow register enables and are inferred in
synthesis. Every gate enable includes the domain's synchronized reset.
