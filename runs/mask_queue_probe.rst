=====================================
Mask queue probe of the tag unit
=====================================

The tag unit's mask queue (``MASK_DEPTH = 8`` in ``rtl/tag_unit.sv``) overflows
in legal operation at five lanes, with reads alone and with reads and writes
mixed, and at four lanes with reads and writes mixed. It was not seen to pass
five places at three lanes or four places at two lanes. An overflow loses a mask
and leaves the queue's pointers one place apart, and the slice then stops
completing reads. The RTL was not changed.

Probe
=====

The testbench has a run of its own, ``maskq``, and a monitor bound into
``mee_slice`` (``tb/mee_mask_probe.sv``). The monitor samples the queue on the
tag unit's clock, counts the places whose ``slot_valid`` is set after each edge
and flags the condition of the ``gen_overflow`` assertions with the place, the
entry and the mask that are overwritten. The slice is built with its own
assertions compiled in (``tb/maskq.mk``), so ``gen_overflow`` fires as well,
and a failing check stops the run only after a thousand of them.

The ``maskq`` run holds the reads at memory until a given number of requests
is outstanding, then lets memory answer them back to back, in rounds. Its
knobs are plusargs: requests held (``+mq_held``), answer order (``+mq_order``,
0 random, 1 oldest first, 2 newest first), memory latency, reads and writes the
hosts send while the answers run (``+mq_reads_after``, ``+mq_writes_after``),
the share of reads, a periodic hold of the answers (``+mq_on``, ``+mq_off``),
and a pause after the first answers (``+mq_first``, ``+mq_pause``). Every
request and answer keeps to ``doc/interface.rst``. The bench's host and memory
models check the channels as in the other runs, and no check other than the
final drain failed in any run.

Mechanism
=========

A stream of read lines answered back to back holds the tag store's port in a
fixed pattern: the MAC of a line, one mask, and the two write-backs. The next
MAC cannot come sooner, because beat 0 of the next line is staged only after
the previous line closes and its MAC request is registered, so the mask keeps
one grant in 4 cycles, and one in 5 where the pattern starts. The stream also
feeds dispatch a read line every 4 cycles.

While the lanes run block pairs, which win over tweak turns, the lines of the
stream wait in the tweak queue. When the pairs run out, the lanes reopen
within 20 cycles of each other, most tweak-file entries are free, and each
lane takes a two-tweak turn. Dispatch spaces two-tweak turns at least 2 cycles
apart, and a lane turns every 20 cycles, so four or five lanes make two such
waves before the tweak file is full: 16 values of T within about 26 cycles.
Each T is written 23 cycles after its turn and pushes one mask. Against one
pop in 4 cycles the queue needs 9 places:

=====  =====================  =====================  ==========================
Lanes  First wave             Second wave            Masks waiting, one pop in 4
=====  =====================  =====================  ==========================
2      4 T in 4 cycles        4 T, 20 cycles later   at most 4
3      6 T in 6 cycles        6 T, 20 cycles later   about 5 to 6
4      8 T in 8 cycles        8 T (tweak file full)  9
5      10 T in 10 cycles      6 T (tweak file full)  9 to 10
=====  =====================  =====================  ==========================

The traces follow this schedule. In the directed run below (five lanes, reads
alone) dispatch takes two-tweak turns at cycles 5884, 5886, 5889, 5892, 5895,
5904, 5906 and 5909, the tweak file goes from 3 entries in use to 16, and the
tag unit receives 16 masks from cycle 5907 to 5933 against 7 pops, one every 4
cycles from 5909 to 5933. At four lanes (mixed run below) the turns come at
5859, 5861, 5864, 5867 and again at 5879, 5881, 5884, 5887, and 16 masks arrive
from 5882 to 5911 against 7 pops.

The queue's occupancy has no bound of its own. Over long stretches the lanes
make at most one line's T every ``50 / LANES`` cycles, well below the pop rate,
so only such bursts fill it, and a burst is limited by the 16 tweak-file
entries and by the lane turns. At two and three lanes a wave is mostly drained
before the next one comes, and the estimate stays at 4 and about 6 places. This is a
reading of the RTL and of the traces, not a proof.

Consequence
===========

The push that overflows writes over the oldest mask (the head), so that mask
is never applied and its read never learns its MAC outcome. The write pointer
also moves one place further than the count of masks. Once the queue has
drained, its head points at an empty place and ``mask_req`` stays low while
masks wait elsewhere. The queue is served again only when eight masks wait and
the last of them has landed on the head, and from then on it runs full, so the
next push overwrites again. In run ``mix99`` at five lanes the queue is empty
at cycle 5838, holds masks without asking for the port from cycle 5861, asks
again at 5929 with all eight places in use and overflows in that cycle. Every
overflow run ended with reads that never completed (60 to 75 completions
outstanding after 40,000 cycles, or the watchdog), and each logged 8
overwritten masks.

Results
=======

Directed run, five lanes, reads alone: 64 reads held, answered oldest first
with a latency of 1 cycle, the first 10 answers back to back, then a pause of
30 cycles, then the rest back to back while the hosts send 128 more reads. It
overflowed at every one of seeds 1 to 10 (first overflow at cycles 5925 to
5939). Seed 1::

   MASKQ OVERFLOW at cycle 5932 (4033420): place 5 holds entry 25 mask 0170c9f1d2f025f7, overwritten by entry 2d
   [4033000] %Error: tag_unit.sv:390: Assertion failed in mee_slice_tb.dut.u_tag_unit.gen_overflow[5]: 'assert' failed.
   MASKQ OVERFLOW at cycle 5933 (4034100): place 6 holds entry 26 mask fbd01019320147d7, overwritten by entry 2e

Other overflows, each the first of its run:

=====  =====  ==========================================================  ======  =========================
Lanes  Seed   Stimulus (``+mq_`` knobs)                                   Cycle   Mask lost, overwritten by
=====  =====  ==========================================================  ======  =========================
5      2566   held=64 order=0 latency=10 rounds=1 pre=60                  5808    entry 14, entry 2c
              reads_after=64 read_percent=70
5      1208   held=64 order=0 latency=1 rounds=2 pre=20 reads_after=128   9336    entry 3a, entry 07
4      3      held=64 order=2 latency=10 rounds=1 pre=0 reads_after=64    5911    entry 22, entry 3b
              writes_after=16 writes_before=8 read_percent=70
=====  =====  ==========================================================  ======  =========================

Entries are memory tags in hex, read entries all. The monitor prints the time
of each overflow as well (cycle 5808 at 3949.1 ns, 5911 at 4019.1 ns).

Sweeps over drawn settings (``tb/maskq_sweep.py``), 1,680 runs in all. The
paused profile answers 3 to 12 lines, pauses 0 to 60 cycles and answers the
rest. Each cell gives the highest number of places in use and the number of
runs that reached it:

=====  ======================  ================  ==============================  =========
Lanes  Reads alone (200 runs)  Mixed (120 runs)  Paused answers (100 runs)       Overflows
=====  ======================  ================  ==============================  =========
2      4 in 14                 4 in 3            4 in 26                         0
3      5 in 81                 5 in 46           5 in 65                         0
4      7 in 2                  8 in 1            7 in 5                          1
5      8 in 24                 8 in 18           8 in 40                         12
=====  ======================  ================  ==============================  =========

The overflows at five lanes are 1 of the reads-alone runs, 3 of the mixed runs
and 8 of the paused runs. Every one of the 1,667 runs without an overflow
printed BENCH PASS, and every one of the 13 with an overflow failed on the
hang, with ``gen_overflow`` firing as often as the monitor counted overflows.

Commands
========

Build and one run (the build takes about 10 minutes at five lanes, 6 at two)::

   make -f tb/maskq.mk maskq BENCH_LANES=5 BENCH_JOBS=2 BENCH_SEED=1 \
     MASKQ_ARGS="+mq_held=64 +mq_order=1 +mq_latency=1 +mq_rounds=1 +mq_pre=0 +mq_reads_after=128 +mq_first=10 +mq_pause=30"

The sweeps, after the build of each lane count::

   python3 tb/maskq_sweep.py --lanes 5 --profile reads --count 200 --seed 23
   python3 tb/maskq_sweep.py --lanes 5 --profile mix --count 120 --seed 7
   python3 tb/maskq_sweep.py --lanes 5 --profile burst --count 100 --seed 1

Directed check
==============

The monitor reads the tag unit's inside, so it is bound only in the build of
``tb/maskq.mk`` (``MEE_MASK_PROBE``), and the top-level testbench that
sign-off builds holds the ``maskq`` run without it. ``make -f tb/maskq.mk
mask-queue`` runs the directed case above at five lanes, seed 1, and passes
only on the bench's verdict with no overflow. On the RTL of commit
``d3dbb55`` it fails, with the same overflows at cycles 5932 and 5933 and
eight in all (build and run 11 minutes at two threads)::

   MASKQ peak 8 of 8 at cycle 5930 (4032060), masks waiting at most 12, pushes 115, pops 107, overflows 8, tweak-file peak 16 of 16
   gen_overflow assertion failures: 8
   BENCH FAIL: 2 checks failed
   FAIL mask-queue: the mask queue overflowed or the run did not pass, log in build/maskq_lanes5/maskq_seed1.log

The ten runs of the top-level testbench at two lanes still pass with the
``maskq`` run added to it (``make -f tb/bench.mk bench``, 7.6 minutes with
the build).

At the ports
============

The testbench run ``heldreads`` judges the fault at the ports alone, in the
bench that CI and sign-off build, with no monitor. It runs two cases, each
followed by a write and a read of one line. The mixed case is the four-lane
overflow above, the same stimulus on the random stream of seed 3. After a
core reset and eight slots programmed with their own owners, the directed
case holds 64 reads at memory until the 64th ``mem_req`` transfer, lets
memory answer 9 of them back to back, holds ``mem_cpl_valid`` low for 33
cycles and then answers the rest back to back while the host offers 127 more
reads from the same cycle. A case fails when no completion has left for
4,000 cycles while one is due. Plusargs ``+held_first``, ``+held_pause``,
``+held_after`` and ``+held_latency`` set the directed case.

On the RTL of commit ``56f97ab`` (``make -f tb/bench.mk bench
BENCH_RUNS=heldreads``)::

   BENCH_LANES=5: BENCH FAIL at cycle 19429 (13211000 ps): held reads: 66 reads and 0 writes taken by the slice never completed and 64 reads and 0 writes were never taken, of 191 reads and 0 writes; no completion since cycle 15429, memory holds 0 unanswered
   BENCH_LANES=4: BENCH FAIL at cycle 20637 (14033000 ps): mixed, round 0: 66 reads and 9 writes taken by the slice never completed and 11 reads and 16 writes were never taken, of 107 reads and 45 writes; no completion since cycle 6897, memory holds 0 unanswered

At five lanes the mixed case passed and the directed case hung. At four
lanes the mixed case hung and the directed case passed.

Mend
====

``dispatch`` now reserves a place of the queue for every tweak it decides,
and gets it back a cycle after the pop, so a push always finds its place
free. With eight places at every lane count the queue could not overflow,
but reads alone ran at 10.3750 cycles a line at five lanes and 12.7500 at
four, since a place stays reserved through the 23 cycles of the tweak's
rounds. The queue therefore has sixteen places at four and five lanes and
keeps eight at two and three (commit ``33ef3d5``).

The mended RTL passes every run of the top-level testbench at two, four and
five lanes, ``heldreads`` among them (bench runs bm28-2 and bm28-5, ``make
-f tb/bench.mk bench`` with ``BENCH_LANES`` at 2 and 5, all eleven runs,
and bm28-4, the ten earlier runs and ``heldreads`` at four lanes), and
bm28-3 ran ``workload`` and ``latency`` at three lanes. The line rate and
the read latency of 51 cycles hold at every lane count (seed 1):

=====  =======  ===========  ===========  ===========  =========
Lanes  Places   Reads alone  Writes alone Mixed        Latency
=====  =======  ===========  ===========  ===========  =========
2      8        25.0000      25.0000      25.0000      51
3      8        16.6667      16.6667      16.6667      51
4      16       12.5000      12.5000      12.4999      51
5      16       10.0000      10.0000      9.9998       51
=====  =======  ===========  ===========  ===========  =========

Rates are in cycles a line, exact where the completions repeat and
least-squares slopes after 1,000 lines for the mixed traffic at three to
five lanes. At five lanes with eight places and the reservation, reads alone
ran at 10.3750 and at four lanes at 12.7500, which set the size.

The sweeps above, repeated on the mended RTL with the monitor sized to the
queue, passed all 420 runs at each of four and five lanes, with no overflow
from the monitor or from ``gen_overflow``:

=====  ======================  ================  ==========================
Lanes  Reads alone (200 runs)  Mixed (120 runs)  Paused answers (100 runs)
=====  ======================  ================  ==========================
4      7 of 16 in 2            9 of 16 in 1      7 of 16 in 5
5      9 of 16 in 1            10 of 16 in 1     9 of 16 in 8
=====  ======================  ================  ==========================

``make -f tb/maskq.mk mask-queue``, the directed case at five lanes, passes
on the mended RTL::

   MASKQ peak 9 of 16 at cycle 5932 (4033420), masks waiting at most 9, pushes 192, pops 192, overflows 0, tweak-file peak 16 of 16
   gen_overflow assertion failures: 0
   BENCH PASS
   PASS mask-queue

With the slice's own assertions compiled in, as the bench builds it, and the
error limit raised as the bench does for this run, ``heldreads`` on the RTL
of ``56f97ab`` at five lanes reports both the ten ``gen_overflow`` failures
and the hang at the ports (66 reads never completed), and fails.

Not checked
===========

The runs were made in the two-state simulator only. The bound after the mend
rests on the reservation, checked by the RTL's assertions in ``dispatch``
and ``tag_unit`` and by the unit benches, not on a formal proof. The sweeps
sample the stimulus.
