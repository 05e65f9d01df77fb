=======================
mee_slice interface
=======================

This document gives what is seen at the ports and registers of
``mee_slice``, fully enough to verify the block from it. The transformation
of the data (AES-128-XTS, the MAC, and every bit and byte order) is given in
``transformation.rst``.

Ports
=====

Every interface is registered at the block boundary. A valid and ready
channel transfers in a cycle where both are high. A sender keeps ``valid``
and its payload stable until the transfer. The block never makes an output
``valid`` depend on a ``ready`` input in the same cycle.

========================  =====  ======  ========================================
Signal                    Dir    Width   Meaning
========================  =====  ======  ========================================
``core_clk``              in     1       core clock, 680 ps, must run faster than ``pclk``
``core_rst_n``            in     1       core reset, active low, asynchronous to the clock, at least 8 ``core_clk`` cycles
``host_req_valid``        in     1       host request channel
``host_req_ready``        out    1
``host_req_opcode``       in     2       ``00`` read, ``01`` write, ``1x`` reserved
``host_req_addr``         in     40      line address (byte address bits 45 to 6)
``host_req_srcid``        in     12      source ID
``host_req_tag``          in     16      host tag, returned with the completion
``host_wdat_valid``       in     1       host write-data channel
``host_wdat_ready``       out    1
``host_wdat_data``        in     256     one beat, line byte b of the beat in bits ``8b+7:8b``
``host_wdat_last``        in     1       high on beat 1 of a line
``host_cpl_valid``        out    1       host completion channel
``host_cpl_ready``        in     1
``host_cpl_opcode``       out    2       the request's opcode
``host_cpl_srcid``        out    12      the request's source ID
``host_cpl_tag``          out    16      the request's host tag
``host_cpl_poison``       out    1       the access failed, data is zero
``host_cpl_data``         out    256     plaintext beat (reads), zero for writes
``host_cpl_last``         out    1       high on the last beat (beat 1 of a read, the only beat of a write)
``mem_req_valid``         out    1       memory request channel
``mem_req_ready``         in     1
``mem_req_opcode``        out    2       ``00`` read, ``01`` write
``mem_req_addr``          out    40      line address
``mem_req_srcid``         out    12      source ID of the access
``mem_req_tag``           out    7       entry id, bit 6 set for a write
``mem_wdat_valid``        out    1       memory write-data channel
``mem_wdat_ready``        in     1
``mem_wdat_data``         out    256     ciphertext beat
``mem_wdat_last``         out    1       high on beat 1
``mem_wdat_mac``          out    64      MAC tag of the line, valid with the last beat
``mem_cpl_valid``         in     1       memory completion channel
``mem_cpl_ready``         out    1
``mem_cpl_opcode``        in     2       ``00`` read data, ``01`` write acknowledge
``mem_cpl_tag``           in     7       the request's ``mem_req_tag``
``mem_cpl_poison``        in     1       memory could not serve the request
``mem_cpl_data``          in     256     ciphertext beat of a read
``mem_cpl_last``          in     1       high on beat 1 of a read and on an acknowledge
``mem_cpl_mac``           in     64      stored MAC of the line, valid with the last read beat
``pclk``                  in     1       APB clock, 10 ns, asynchronous to ``core_clk``, may stop between APB transfers
``presetn``               in     1       APB reset, active low, at least 4 ``pclk`` cycles
``apb_psel``              in     1       APB3
``apb_penable``           in     1
``apb_pwrite``            in     1
``apb_paddr``             in     12      byte address, bits 1 to 0 ignored
``apb_pwdata``            in     32
``apb_prdata``            out    32
``apb_pready``            out    1
``apb_pslverr``           out    1
``scan_en``               in     1       scan shift enable, 0 in functional mode
``scan_mode``             in     1       scan test mode, 0 in functional mode
``scan_in``               in     16      scan chain inputs
``scan_out``              out    16      scan chain outputs
========================  =====  ======  ========================================

Channels
========

Host side
---------

A read request completes with two ``host_cpl`` beats (beat 0 then beat 1,
``host_cpl_last`` on beat 1). A write request completes with one beat,
``host_cpl_last`` high and data zero. Every completion beat carries the
request's opcode, source ID and host tag.

The write data of a write request is two ``host_wdat`` beats, beat 0 with
``host_wdat_last`` low and beat 1 with it high. Write-data lines are taken in
the order of the write requests. The data of a line may be sent before,
with or after its request. The block buffers at most two beats that run
ahead of their request, and then holds ``host_wdat_ready`` low until the
request has been accepted. A beat with the wrong ``host_wdat_last`` is
taken as the beat the block expects. The gap between the two beats of a line
is unbounded. While beat 1 is awaited, the write's tweak and its row 0 are
encrypted, and the write-data lines behind it wait.

Memory side
-----------

A read is one ``mem_req`` transfer. A write is one ``mem_req`` transfer and
two ``mem_wdat`` beats. Write-data lines are sent in the order of the write
requests on ``mem_req``, and a line's data is never sent before its request.
The MAC is on ``mem_wdat_mac`` with the last beat.

Memory answers each request once, in any order. A read answer is two
consecutive beats on ``mem_cpl`` (no other completion between them), a write
answer one beat. ``mem_cpl_tag`` repeats the request's tag. The block counts
the beats of a read answer and does not read ``mem_cpl_last``. A completion whose
tag names no outstanding request, or whose opcode does not match the tag's
kind, is taken and dropped and counted as unexpected. A request is
outstanding from the cycle after its ``mem_req`` transfer, so an answer taken
before then is unexpected too. An unexpected completion with opcode ``00`` is
two beats and is counted once; one with any other opcode is one beat. Memory
acknowledges a write only after it has taken both of its data beats. The gap between the two
beats of a read answer is unbounded (``mem_cpl_valid`` may stay low for any
number of cycles between them). While beat 1 is awaited, beat 0 is staged and
its row is decrypted, and the line's MAC outcome waits for beat 1, whatever
the length of the gap. Memory must not answer a
request made before a core reset after that reset; the port logic below the
slice is reset by the same ``core_rst_n``.

Key slots and access checks
===========================

The key slot of an access is line address bits 39 to 33. A slot holds a
data key, a decryption key, a tweak key, a hash key, an owner source ID, an
enable bit and an 8-bit version. The decryption key is round key 10 of the
data key, computed and written by software.

An access is poisoned for the first cause in this list that applies:

=====  ==================  ========================================================
Code   Cause               Condition
=====  ==================  ========================================================
0      opcode              opcode bit 1 set
1      disabled            the slot's enable bit is 0 at the check
2      owner               the slot's owner is not the request's source ID
3      memory poison       ``mem_cpl_poison`` on either beat of the read data, or on the write acknowledge
4      MAC mismatch        the read's computed tag differs from ``mem_cpl_mac``
5      stale               the slot was rewritten while the access was in flight
=====  ==================  ========================================================

An access with a reserved opcode is a read if opcode bit 0 is 0 and a write
if it is 1, so an opcode of ``11`` takes two data beats. Causes 0 to 2 are
found when the request leaves the port buffer for its entry; a commit before
that applies to it, and a key-table write waits until the checked request has
its entry. Such an access is never
sent to memory. A read completes at once (in order, see below). A write first
takes its two data beats from the host and drops them. A poisoned access
completes with ``host_cpl_poison`` set and zero data. Each completion with
poison increments the error counter of its cause. A poisoned completion is
counted within two ``core_clk`` cycles of the transfer of its last beat on
``host_cpl``. An unexpected completion is counted when it is dropped, after
the memory completions taken before it.

Stale accesses: an APB commit to slot s marks stale every access of slot s
that is in flight and has not yet read all its keys. A stale write is never
sent to memory once it is marked. An access that has read all its keys before
the commit completes with the old keys and is not poisoned. An access accepted
after the commit is checked against the new owner and enable bit.

Order
=====

Completions of one source ID leave in request order, reads and writes
together. The order between different source IDs is free, within a bound:
once a completion is ready and every earlier completion of its source ID has
left, at most 127 completions of other source IDs start before it. The
completion pick rotates over the 128 tracker entries and passes each entry at
most once before it returns to the same one.

Requests to one line (equal line address bits 11 to 0) reach memory in
request order, and a request is sent only after memory has answered every
older request to that line. A read therefore returns the newest older write
to the line in request order, over all sources. Requests whose line address
bits 11 to 0 are equal but whose lines differ are also serialized; this only
delays them.

A read completes only after its MAC check, so no plaintext of a line whose
MAC fails reaches the host.

Where two requests meet on one resource:

===================================  ===========================================================
Case                                 Outcome
===================================  ===========================================================
same source, any lines               completions in request order
same line, any sources               sent to memory in request order, one at a time
write then read of one line          the read returns the write's data (if neither is poisoned)
read then write of one line          the read returns the data from before the write
same key slot, different sources     independent, each checked against the slot's owner
slot rewritten while in flight       stale poison if keys not all read, else old keys
write with a failed check            its two data beats are taken and dropped, then it completes
64 reads or 64 writes in flight      the next request of that kind waits in the port buffer
===================================  ===========================================================

The host request channel holds at most two requests that have no entry
yet, and they leave it in order. A request waits there while every entry of
its kind is in use, and a request of the other kind behind it waits too.
``host_req_ready`` falls only when two requests are held, so up to two
requests can be taken while 64 reads (or 64 writes) are in flight.

Tweak-file entries and staging rows are internal resources. They are never
seen at the ports, except as back-pressure.

Performance
===========

With ``LANES`` lanes the sustained rate is one line every ``50 / LANES``
cycles, reads and writes mixed in any proportion, reads alone and writes
alone included, when hosts and memory never stall. Without
contention, the first completion beat of a read leaves at most 51 cycles
after the last memory beat of its line was taken (the design gives 51).

APB registers
=============

The APB interface runs on ``pclk``. Every APB input is registered at the
port, so the slave sees a transfer one cycle after the master drives it, and
``apb_pready`` is low in the first access cycle of every transfer. A
transfer therefore takes at least three ``pclk`` cycles: the setup cycle and
two access cycles. Every access that does not wait for the core side, errors
included, answers with exactly one wait state.
Registers marked "core" are reached through the clock crossing, and
``apb_pready`` stays low until the core side answers. An access to any
other address completes with ``apb_pslverr`` high, read data zero and no
effect. ``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are driven from
flops.

=========  ==============  =======  ======================================================
Address    Name            Access   Function
=========  ==============  =======  ======================================================
``0x000``  ID              R        ``{16'h4D45, 8'h01, LANES[7:0]}``
``0x004``  STATUS          R        bit 0: a core access is in flight
``0x010``  KEY_DATA0..3    W        data key, word 0 at ``0x010`` holds key bits 127 to 96
``0x020``  KEY_DEC0..3     W        decryption key (round key 10), same layout
``0x030``  KEY_TWEAK0..3   W        tweak key, same layout
``0x040``  KEY_HASH0..1    W        hash key, ``0x040`` holds bits 63 to 32
``0x048``  SLOT_CONFIG     RW       owner in bits 11 to 0, enable in bit 16
``0x04C``  SLOT            RW       slot index in bits 6 to 0
``0x080``  COMMIT          W core   1: write keys, owner and enable to slot SLOT;
                                    2: write owner and enable only; other values: error
``0x084``  SLOT_INFO       R core   slot SLOT: version in bits 31 to 24, enable in 16,
                                    owner in 11 to 0
``0x100``  CNT_OPCODE      RW core  error counters, 16 bits, saturating at 0xFFFF;
``0x104``  CNT_DISABLED             a write of any value clears the counter
``0x108``  CNT_OWNER
``0x10C``  CNT_MEM_POISON
``0x110``  CNT_MAC
``0x114``  CNT_STALE
``0x118``  CNT_UNEXPECTED           memory completions dropped as unexpected
=========  ==============  =======  ======================================================

Bits that the table does not name read as zero and are ignored on write; a
commit uses only the named fields of SLOT and SLOT_CONFIG. Key registers are
write-only and read as zero. A write to ID, STATUS or
SLOT_INFO completes with ``apb_pslverr`` high and no effect. A read of
COMMIT returns zero without error. Writes to the key window,
SLOT_CONFIG and SLOT wait (``apb_pready`` low) while a core access is in
flight, so that a commit always sees a stable window. A core access stays in
flight after its transfer completes: the ``core_clk`` side retires it at the
fifth ``core_clk`` edge after the ``pclk`` edge that completes the transfer,
and the ``pclk`` side sees it retired from the second ``pclk`` edge after
that. Each of the two crossings can take one cycle more when the edges fall
close together, so without a reset the access is in flight at most until the
third ``pclk`` edge after the sixth ``core_clk`` edge that follows the
completion of its transfer, at every ratio of the two clocks, and STATUS
bit 0 reads 1 until then. At the rated clocks this ends at the second
``pclk`` edge after the completion: a STATUS read that follows at once reads
1, and a write to the key window, SLOT_CONFIG or SLOT that follows at once
answers with two wait states instead of one. Every commit (1 or 2)
advances the slot's version by one, wrapping at 256. Key bytes are in FIPS 197
order: byte 0 of a key is bits 31 to 24 of its word 0.

Resets
======

Both resets are asynchronous inputs and are synchronized inside. Their
effects:

=============================  ===========================================  ===========================================
What                           ``core_rst_n`` asserted                      ``presetn`` asserted
=============================  ===========================================  ===========================================
tracker, lanes, ports, queues  cleared; every access in flight is lost      unchanged
error counters                 cleared                                      unchanged
key table                      kept, then KT7 of every slot set to zero     unchanged
                               (all slots disabled, owner 0, version 0)
host and memory channels       ``ready`` and ``valid`` outputs low          unchanged
APB registers, key window      unchanged; a pending core access waits       SLOT and SLOT_CONFIG cleared; the key     
                               and completes after the reset                window (data) is kept
APB transfer in progress       waits (``apb_pready`` low)                   abandoned; APB is idle until the reset ends
=============================  ===========================================  ===========================================

A port can still take a transfer at the first three ``core_clk`` edges after
``core_rst_n`` falls, and such a transfer is lost with the accesses in flight.
From the fourth edge until the scrub ends, every ``ready`` and ``valid``
output is low.

After ``core_rst_n`` ends, the block zeroes KT7 of all 128 slots, one a
cycle, before it takes any host request or core APB access. The host
channels' ``ready`` outputs rise at most 140 ``core_clk`` cycles after
``core_rst_n`` is released.

A COMMIT whose APB transfer has not completed when ``core_rst_n`` is
asserted is carried out after the scrub, and its transfer completes after
that. The core side may already have written the slot and sent its
acknowledge towards ``pclk``. If ``core_rst_n`` is asserted less than three
``pclk`` cycles plus four ``core_clk`` cycles before the transfer would
complete, the transfer can therefore still complete before the scrub ends,
and the commit is then carried out again after the scrub. When
``core_rst_n`` is asserted less than four ``core_clk`` cycles after the
transfer has completed, the commit can also be carried out again after the
scrub. A commit carried out after the scrub is in force before the host
channels take their first request. A SLOT_INFO or counter access that waits
across a core reset is repeated in the same way, and reads the scrubbed slot
or the cleared counter, unless its transfer completes in that last stretch
with the value from before the reset.

``presetn`` alone does not disturb the core. A commit that the core side had
already seen when ``presetn`` was asserted is carried out. A commit that it
had not seen is not. The core side sees a commit when it takes its request,
at the third or fourth ``core_clk`` edge after the end of the COMMIT's first
access cycle, or after the release of ``core_rst_n`` if the core side was
then in reset. It takes no request at or after the third ``core_clk`` edge
after ``presetn`` is asserted, until ``presetn`` is released. A commit is
therefore seen if ``presetn`` is asserted more than two ``core_clk`` cycles
after the later of two events, the end of its first access cycle and the
release of a core reset that was asserted then, and it is not seen if
``presetn`` is asserted before the later one. A seen commit writes the slot
and the SLOT_CONFIG fields that its COMMIT was given, although ``presetn``
clears SLOT and SLOT_CONFIG. STATUS bit 0 reads 1 after ``presetn`` until
such a commit has ended, and writes to the key window, SLOT and SLOT_CONFIG
wait until then.

When ``presetn`` is asserted while a COMMIT waits for a core reset or its
scrub, such a commit is carried out with the values it was given, or not at
all; no other slot changes. A commit that waits in the core side is dropped
whenever both resets are low together for two ``core_clk`` cycles or more.
Otherwise it is carried out if the core side has seen it by the rule above.

Minimum reset lengths: ``core_rst_n`` low for at least 8 ``core_clk``
cycles, ``presetn`` low for at least 4 ``pclk`` cycles. Both resets can be
asserted together or apart in any order, and at power-up both must be low
together for at least two ``core_clk`` cycles.

Test
====

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode both
are 1, both clocks run at 200 MHz, and the 16 scan chains shift from
``scan_in`` to ``scan_out``. The chains are described in the chain
description that the layout flow writes.
