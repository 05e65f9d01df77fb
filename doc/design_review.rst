=============
Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A
second set of cases came from reading the plan and the requirements later.
Each row gives the failing case, its severity, the fix as built (or the
reason for none) and the test or run that covers it. A row whose test does
not exist or does not pass yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - high
     - A slot took its next operation only after the last round ended, so a
       slot turned over every 22 cycles and the rate fell to 13.75 cycles a
       line at four lanes.
     - The next input is loaded in the cycle the previous operation leaves
       its last round. An operation takes exactly 20 cycles.
     - Testbench run ``workload`` (``lane_line_cycles`` goal); lane unit
       bench ``unit-lane`` (back-to-back turnover).
   * - DR2
     - high
     - Reads and writes shared 64 entries, so only 48 reads could be
       outstanding with 16 writes in flight.
     - 64 read entries and 64 write entries; memory tag of 7 bits with bit 6
       set for a write.
     - Testbench run ``backpressure`` (64 reads outstanding with writes in
       flight).
   * - DR3
     - high
     - The staging SRAMs have no write mask, and the two blocks of a row
       finished at different times in different lanes.
     - Blocks 0 and 1 (and 2 and 3) run as a pair in the two slots of one
       lane and are written as one row.
     - Every data check of the testbench; ``unit-lane``.
   * - DR4
     - high
     - A read of a line was sent ahead of the same source's older write of
       that line and returned the old data with a good MAC.
     - Every request to a line waits until memory has answered every older
       request to that line (line key of 12 address bits).
     - Testbench run ``order``; Murphi models (``make model``).
   * - DR5
     - high
     - Order links could name an entry freed in the allocation cycle, or a
       reused entry, and three reads of one source waited forever.
     - Links are cleared when the named entry is freed, including the link
       of an entry allocated in that cycle.
     - Murphi cycle model; testbench run ``order``; tracker unit bench.
   * - DR6
     - high
     - A poisoned write freed its entry before its data beats arrived, and
       the beats were taken as the next write's data.
     - A poisoned write takes and drops its two data beats before it
       completes.
     - Testbench run ``poison``; Murphi models.
   * - DR7
     - high
     - A request arriving at an idle block met closed clock gates and was
       lost.
     - Port input registers are clocked by gates whose enables include the
       port's own valid, and the registered valids wake the block.
     - Testbench run ``idle`` (wake from idle on each port).
   * - DR8
     - high
     - After scan shift or power-up a coarse gate with its enable flop at 0
       stayed closed through reset, and outputs stayed unknown.
     - Every gate enable includes the domain's synchronized reset.
     - Testbench run ``resets`` from a random start; four-state reset check
       (open, not written yet).
   * - DR9
     - medium
     - A write passed the owner check, the slot was rewritten for another
       source, and the write was encrypted under the new owner's keys.
     - A rewrite of slot s marks stale every in-flight access of slot s that
       has not read all its keys. A stale write is never sent. The version
       in KT7 still advances on every commit and is readable over APB. The
       plan's compare of a recorded version at cipher start was replaced by
       this marking because it needs no KT7 read on the cipher path.
     - Testbench run ``poison`` (stale case); tracker unit bench.
   * - DR10
     - medium
     - A read's ciphertext had nowhere to wait the 22 cycles until its tweak
       was ready.
     - The ciphertext is written to RS at arrival and read back for the
       block loads.
     - Testbench run ``workload``.
   * - DR11
     - medium
     - The tag unit held each read from its first beat to its check, and
       writes' masks had nowhere to wait.
     - The unit holds a line only for its nine multiply steps. The received
       MAC, the hash and the mask meet in the line's TS word.
     - Testbench runs ``workload`` and ``poison``; tag unit benches.
   * - DR12
     - medium
     - Counted cycle by cycle, the latency table was three cycles short.
     - The schedule of the specification's read latency table, counted with
       registered SRAM reads and tweak-file writes, gives 51 cycles from the
       transfer of the last memory beat to the transfer of the first
       completion beat, against 51.
     - Testbench run ``latency`` (goal ``bench_read_latency_cycles``).

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR1
     - high
     - The first-beat bypass of the plan could send a read's plaintext to the
       host before its MAC was checked, when the tag unit was held up by a
       queue of writes.
     - No bypass. A read completes only from RS, once its MAC outcome is
       known and all its key reads are made. The read latency is 51 cycles
       without it.
     - Testbench run ``poison`` (MAC mismatch behind a write burst);
       ``latency``.
   * - SR2
     - high
     - A memory completion from before a core reset was taken for a new
       request that reused its entry.
     - The memory-side port logic is reset by the same ``core_rst_n`` and
       drops what is outstanding (an integration rule). A completion whose
       tag is not outstanding is dropped and counted.
     - Testbench runs ``resets`` (the memory model is reset with the slice
       and the bench checks that no older completion arrives) and ``poison``
       (unexpected completions counted).
   * - SR3
     - high
     - Slot enables live only in KT7, which no reset clears, so random
       power-up contents enabled slots with random owners.
     - After every core reset KT7 of all 128 slots is written to zero before
       the host ports or APB core accesses are served.
     - Testbench run ``resets`` (an access after reset to a slot enabled
       before it is poisoned as disabled); key table unit bench.
   * - SR4
     - high
     - Order links were cleared when an entry became ready, so a younger
       read could leave before an older one that was still outstanding.
     - Links are cleared only when the named entry is freed, after its last
       completion beat. "Ready" and "freed" are separate states.
     - Murphi models; testbench run ``order`` (reads A, B, C of one source
       with memory answering C and B first).
   * - SR5
     - high
     - A read whose last memory beat came more than about 24 cycles after
       its first had its received MAC written over the mask already in its
       tag store word, so a good line came back poisoned as a MAC mismatch.
       The interface allows any gap between the beats, and the testbench's
       memory sent them back to back.
     - The MAC, the mask and the hash of a read entry are three xors onto a
       word that starts afresh when the read is sent (commit ``5a4d7f6``).
     - Testbench run ``beatgap`` (last beat held 20, 30, 60 and 100 cycles,
       with the MAC good and bad), which fails on the frozen RTL. Gaps of 1
       to 100 cycles between the beats of memory read answers and of host
       write data in runs ``workload`` (after its measured window),
       ``backpressure`` and ``beatgap``. All pass on the corrected RTL in
       the bench checks of so-rec20 (fix-4) and so-rec22 (fix-5).
   * - SR6
     - medium
     - No rule bounded how long a ready completion waits while completions
       of other sources leave, so a fixed-priority pick would have met the
       interface and still held one source back without end.
     - The interface bounds the wait: once a completion is ready and every
       earlier completion of its source has left, at most 127 completions of
       other sources start before it. The pick rotates over the 128 entries.
     - A check at the host port in every testbench run, counted from a
       bound on readiness taken from the memory answer. Run ``fairness``
       (all 128 entries held until ready and then opened, which reaches
       127, and continuous traffic of six sources). A fixed-priority pick
       (``tests/cases/bench_fault_cpl_fixed_priority.patch``) fails it.
       Mutant survivor 18 (``moved`` of the completion pick stuck at 1) is
       kept. ``moved`` only times the update of the rotation mask from the
       last grant, which is held between grants, so the stuck flag rewrites
       the same mask every cycle. It differs only before the first grant
       after reset, when the mask comes from the unreset last-grant
       register; from the first grant on the pick rotates as before and
       meets the bound (a reading of ``rtl/round_robin_pick.sv``, not a
       proof). The fairness run passes in the bench checks of so-rec20 and
       so-rec22, and sign-off's faults check of so-rec22 saw it fail on the
       fixed-priority pick (a wait of 158 against the bound of 127).
