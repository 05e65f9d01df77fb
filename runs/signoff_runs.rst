=============
Sign-off runs
=============

The runs below are in the order they were made. The last, so-full-16,
is the first whole run in one command, and printed SIGNOFF PASS on the
layout fix-3.

so-bench
========

``--only lock,design,bench`` at commit ``ae9f21b``: lock, design and bench
passed, with ``bench_line_cycles`` 24.965, ``bench_lanes`` 2 and
``bench_read_latency_cycles`` 50. The bench build and its eight runs took
133 s. The same check in the CI dry run at commit ``b18b9f7`` passed in
157 s with the read latency at 51.

so-mut-1
========

``--only coverage,mutants`` at commit ``0d68d70`` (26 minutes on 4 cores).
Coverage passed. Mutants caught 24 of 30 over all modules (80%, against
85%), and the control set passed. Survivors::

    survivor 7 (all): rtl/tracker.sv:453: '!cpl_valid' stuck at 0, in the logic of u_tracker.fast_take
    survivor 9 (all): rtl/lane_unload.sv:63: bit 0 of a constant inverted in 'row_valid <= 1'b0;'
    survivor 15 (all): rtl/apb_cdc.sv:190: u_apb_cdc.start stuck at 1 in 'start && counter_access'
    survivor 18 (all): rtl/round_robin_pick.sv:26: u_tracker.u_cpl_pick.moved stuck at 1
    survivor 19 (all): rtl/clock_gate.sv:8: gen_gate[2].u_cg.enable stuck at 1 at pin ENA
    survivor 31 (all): rtl/dispatch.sv:531: gen_lane[0].u_unload.row_ready inverted in 'h_arrival = ...'

Survivor 7 slowed a read's completion, which the latency run printed but
did not judge; survivor 15 cleared a counter on a read. Both get checks in
the bench. Survivor 19 holds a clock gate open and changes nothing at the
ports.

so-full-1
=========

A whole run started at 21:39 on the routed layout of pnr-4. The layout
flow wrote pnr-5 into the same folder while it ran, so its layout checks
read a mix of the two, and its figures are not quoted as results. It found
two faults that later commits fixed, and several open items:

===========  =========================================================  ======================
Check        Finding                                                    Now
===========  =========================================================  ======================
equiv, rtl,  the netlist reader refused the layout netlist: a           fixed in ``6915076``
structure,   scan-enable buffer and its net had the same name
crossings,
power, ir
parasitics   2,351 nets without parasitics, the same scan-enable nets   fixed in ``6915076``
slack        func setup -40.8 ps, ``scan_in[0]`` into the first         fixed in ``12ff5bd``
             stage of the APB reset synchronizer (a constraint fault)
slack        func hold -2.7 ps (one endpoint, ``scan_in[9]``)           open
slack        shift setup -1.117 ns, ``apb_pwdata`` into the APB read    open
             data registers through hold buffers
slack        shift hold -73 ps, key window registers into the key       open
             table's SRAM data pins at every corner
electrical   7 ports (``apb_paddr[10]``, ``apb_psel``,                  open
             ``host_req_valid`` and others) reach logic without a
             buffer
grid, lvs,   passed
placement,
size,
corners
===========  =========================================================  ======================

DRC, gate simulation, clocks, sdc, constrained and exceptions had not
reported when this record was written, and the run was not repeated.

so-mut-2
========

``--only mutants`` with the bench's later checks (latency and rate judged
against their limits, counters read twice, a commit over a full tracker,
line pairs and chains over every entry, a tweak-file fill): 26 of 30 caught
over all modules (86.7%, the bar is 85%) and 20 of 20 in control logic. The
survivors are a tweak-file wait-counter bit that no short run reaches, a
row write during reset that is always overwritten, the first completion
pick after reset (order between sources is free), and a clock gate held
open.

mm-1 and so-full-2
==================

mm-1 is the layout of commit ``922c31c`` (the RTL of the runs above) by the
flow of ``1598a80``, which first timed both modes and added the ECO stage.
Its hold after the tree was +1.0 ps over all four scenes, shift included,
and the ECO stage took setup from -17.4 to -6.3 ps (its own extracted
reading). so-full-2 is a whole run on that layout, from a clean clone of
``1598a80`` with the layout copied in, ``-j 4``, 02:34 to about 05:05. Two
nets that had the names of instances were renamed in the database first
(see below), and the GDS was written again from the renamed DEF.

============  =========================================================  ======================
Check         Finding                                                    Now
============  =========================================================  ======================
rtl,          the netlist reader refused a lockup latch and an SRAM      fixed in ``22eeb35``
structure,    clock buffer whose nets had their names (first run of
crossings     so-full-2, stopped and started again)
rtl           the RTL reader of the comparison had not finished after    ``patience = 3`` in
              15 minutes                                                 ``133b2e3``
structure     the ``pclk`` lockup latch, and four unread inputs          listed with reasons in
              (``apb_paddr[1:0]``, ``host_wdat_last``,                   ``ec64a2d``
              ``mem_cpl_last``)
crossings     the shift-mode entry for the resets matched nothing        removed in ``133b2e3``
electrical    402 ps of slew on nine pins of one scan-enable net,        margins in ``b1ad7c0``
              against 320 ps
electrical    the 16 scan outputs were driven by their gates with no     ``b1ad7c0``
              buffer
slack         setup -9.9 ps at SS in func (``host_cpl_ready`` into the   open
              completion output, 55 ends, -0.18 ns in all); hold and
              shift mode met at every corner
ir            0.67% on VDD and 1.05% on VSS, fed over the M9 pins, so    row removed
              the pending row failed
sdc,          the constraint audit had not finished after 60 minutes     ``patience = 3``
constrained,
exceptions,
clocks
lock,         passed
design,
size, grid,
placement,
lvs, equiv,
coverage,
bench,
power,
macros,
gatesim,
parasitics,
corners,
routing
============  =========================================================  ======================

The scan shift check on the same layout failed although all 16 chains
shifted their pattern, because repair had folded the output gate of chain 14
into other logic and the chain description still named it; the scan output
gates and lockup latches are now kept out of repair (``a429d23``).

so-bench-3
==========

``--only lock,design,bench,coverage,mutants`` at commit ``357816f`` (the
frozen RTL), ``-j 4``, 17 minutes. All passed: the eight bench runs, with
``bench_line_cycles`` 24.780 and ``bench_read_latency_cycles`` 51; lines
99.886% (1,760 of 1,762) and branches 99.346% (759 of 764); mutants 27 of
30 over all modules (90%) and 20 of 20 in control logic. The survivors are
a reset value of ``row_valid`` in ``lane_unload`` that the first cycle
after reset overwrites, the rotation flag of the completion pick
(``round_robin_pick``), whose order between sources is free, and a coarse
clock gate held open, which changes power only. The survivors' equivalence
proof did not run: its Yosys process was stopped by the machine's memory
limit. The workload run of the same bench gave 24.012 to 24.981 cycles a
line over seeds 1 to 10, all under 25.

so-full-3
=========

A run of every check but coverage and mutants (which so-bench-3 ran on the
same RTL) on the layout of final-3, from a clean clone of ``d0f8483``,
``-j 6``, started at 05:05. After 77 minutes the machine's memory limit
stopped the sign-off command itself (its own process held 30 GB), so the
run wrote no report and the checks below are those it printed before.

===========  =========================================================  ======================
Check        Finding                                                    Now
===========  =========================================================  ======================
slack        setup -6.5 ps at SS in func: ``host_cpl_ready`` into four  pending; fix-1 reads
             clock-gate enables of the completion output, 9.5 ps in     +0.4 ps after its ECO
             all; every hold item and shift mode met (35 of 36 items)
electrical   25 pins of the scan-enable tree over 320 ps (worst         flow fixed in
             456 ps): scan_en is constant in both modes, so the         ``8f1996d``, pending
             layout's repair saw no slew on it
electrical   the 16 scan outputs had no port buffer: port buffering     flow fixed in
             passes over the nets of kept cells                         ``0e51c9a``, pending
lock, size,  passed
structure,
placement,
design,
grid,
crossings,
equiv, lvs,
gatesim,
bench, rtl,
power, drc,
parasitics,
corners
===========  =========================================================  ======================

The ``rtl`` check proved all but five of 94,105 compare points and
covered those (``u_tag_unit.multiplicand``) with 20,000 random cycles. DRC
ran on 104 of the 520 windows of the die, as the command chooses. ir,
routing, macros, sdc, constrained, exceptions, clocks and goals did not
report before the run was stopped; on this layout, the early run
(so-early-3, on the placed DEF) passed sdc, constrained and exceptions, and
so-full-2 passed ir (0.67% and 1.05%), routing and macros on mm-1.

so-timing-4
===========

``--only slack,electrical,parasitics,corners`` on the layout of run fix-1
(the flow of ``8f1996d``, with the scan-enable tree repaired with its case
analysis lifted).

Setup and hold meet at every corner in both modes: setup +8.9 ps and hold
+9.9 ps, where the flow's ECO stage read +0.4 ps. The slack check still
fails, because the pending row for slack, written for final-3, has nothing
under it here. Parasitics and corners passed. Electrical failed on two
items: two pins over the slew limit (``scan_out_gate_11/B`` 327 ps and
``scan_out_gate_10/B`` 325 ps, on the ``scan_mode`` port net, which reaches
the 16 scan output gates across the die with no buffer), and the 16 scan
outputs without port buffers, which fix-1 predates. The 25 scan-enable
pins of final-3 are gone. 31 minutes, ``-j 4``.

so-te7
======

``--only slack,electrical`` on the layout of run fix-3 (the flow of
``42263ef``: setup repair at placement and a buffer tree on ``scan_mode``),
with the pending list emptied. Both checks pass: setup +9.7 ps and hold
+9.7 ps at every corner in both modes (36 of 36 items), where the flow's ECO
stage read +1.2 ps and +10.1 ps; 13 of 13 electrical items, the slew on the
``scan_mode`` net and the scan outputs' port buffers among them. 27 minutes,
``-j 4``.

so-early-8
==========

``--early`` on the placed DEF of fix-3: lock, placement, exceptions,
constrained and sdc pass (11 minutes). The early placement check judged taps
only, by the rows and by the 139,782 cells, all of which lie on a row.

so-full-9
=========

A whole run with ``--record`` on the layout of fix-3, from the clone that
made it at ``e731512``, ``-j 3``, started at 09:09 with nothing else on the
machine. After 24 minutes the machine's memory stopped the sign-off command
itself (its own process held 27.7 GB, beside the two netlist readers of
equiv and rtl at 17.3 and 16.5 GB). Before that, lock, size, design,
structure, grid and placement had passed. A whole run of this layout in one
command does not fit in this machine's 47 GB, as so-full-3 (final-3,
``-j 6``) found at 77 minutes. The checks were therefore run on fix-3 in
groups, one command each with its own output folder, no two large ones at
once where it could be helped (so-drc10, so-rest11, so-logic13 and
so-bench14 below).

so-drc10
========

``--only drc --record`` on fix-3, ``-j 2``, 70 minutes. drc passes (3 of
3 items): the deck ran on 104 of the die's 520 windows, and 97,623 markers
lie in 13 rules that stock blocks break too, which are not judged. The
command then reported the record check as an error, since a run of drc
alone gives no figure to record, and its verdict was FAIL for that reason
alone.

so-rest11
=========

``--only`` every check of the layout and its netlist but drc, equiv, rtl
and the bench's, on fix-3, ``--record``, ``-j 3``, started at 10:02 beside
so-drc10.

============  ==============================================================
Check         Finding
============  ==============================================================
lock, size,   passed
design,
structure,
placement,
grid,
crossings
lvs           passed (metal and vias traced to the cells' pins; the kit has
              no device deck)
slack         passed, 36 of 36 items: setup and hold met at every corner in
              both modes
electrical,   passed
parasitics,
corners,
macros
power         passed
ir            passed: 0.63% on VDD (4.41 mV) and 0.84% on VSS (5.90 mV) at
              the worst node, from its drop analysis logs
gatesim       passed, 16 of 16 items
routing       passed, 6 of 6 items
sdc,          not reported: the constraint audit of the routed layout took
constrained,  112 minutes for func at the slow corner (10:55 to 12:47), most
exceptions,   of it on the hold rows of the 1,435 ports, and shift's had
clocks        begun at the same pace when the run was stopped for the end of
              the session; the early run on the placed DEF of the same
              layout (so-early-8) passed sdc, constrained and exceptions
============  ==============================================================

so-logic13
==========

``--only equiv,rtl`` on fix-3, ``-j 1``, started when so-rest11 had passed
its heavy checks. equiv passed (6 of 6, compared with ``scan_en`` at 0,
scan outputs not compared) and rtl passed (7 of 7) in 39 minutes. The rtl
check's own process reached 24.5 GB, which with the two netlist readers is
what a whole run cannot hold here. As with so-drc10, the record check
reported an error, since neither check gives a figure to record.

so-clk15
========

``--only clocks`` on fix-3, ``-j 3``, started at 12:15 to get the clocks
check ahead of so-rest11's audit. Its timing of both modes at the three
corners ran in 25 minutes, and the check then began the same constraint
audit as so-rest11, so the run was stopped at 12:45 with no verdict.

so-bench14
==========

``--only bench,coverage,mutants,goals --record`` at ``e731512`` (the RTL and
bench of so-bench-3), ``-j 2``, 32 minutes. All pass: the bench's twelve
items, with ``bench_line_cycles`` 24.78 and ``bench_read_latency_cycles``
51; coverage; mutants, with the same three survivors as so-bench-3; both
goals (``lane_line_cycles`` 49.56 against 50, read latency 51 against 51).
The command wrote its eight figures to ``runs/signoff.csv``, which is
committed as it wrote it. A first attempt was stopped at 12:22 by a
memory guard, when it and so-clk15 beside so-rest11 had taken the machine
to 43.6 GB.

so-full-16
==========

``signoff run signoff/mee_slice.toml -j 4 --record``, the whole
configuration in one command, on fix-3 from a clone at ``8c0d5be`` (the
RTL, bench, constraints and flow of the fix-3 layout; later commits change
records only), 14:03 to 18:15, 252 minutes. Verdict **SIGNOFF PASS**: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (no [frozen] table, no antenna rules in the kit, no
rebuilt view, no hardened block, no [[fault]], and a record with no earlier
one to compare). ``runs/so_full16.txt`` holds the command's output.

Before it, a 40 GiB swap file was added to the machine (``fallocate``,
``mkswap``, ``swapon``), since no whole run had fitted in its 47 GiB
(so-full-3, so-full-9). Sampled each minute, memory and swap in use
together peaked at 54 GiB (14:35, the command's own process at 22 GB
beside a netlist reader at 15 GB), and swap held at most 7.9 GiB.

Figures from its ``report.json``:

===========================  ==================================================
Check                        Figures
===========================  ==================================================
slack                        36 of 36 items. Setup +9.7 ps (func, SS), +89.9
                             (TT), +131.2 (FF); shift +462.0, +539.5, +579.7.
                             Hold +25.9 ps (SS), +16.1 (TT), +9.7 (FF), the
                             same in both modes
clocks                       16 of 16: skew 41.6 ps, latency 339.9 ps
                             (``core_clk``, SS), clock slew 44.6 ps, port
                             skew 15.1 ps
sdc, constrained,            23, 19 and 3 items: the constraint audit of the
exceptions                   routed layout in both modes, 12 exceptions over
                             1,312 endpoints of 135,530 timed; ``core_rst_n``
                             and ``presetn`` are timed by their maximum delay
                             alone, with no port budget (note)
drc                          3 of 3: 0 violations in the 104 windows drawn of
                             520; 97,623 markers in 13 rules that stock blocks
                             break too, not judged
lvs                          7 of 7 (metal and vias traced to the cells' pins;
                             the kit has no device deck)
ir                           2 of 2: VDD 0.63% (4.41 mV) and VSS 0.84% (5.90
                             mV) at the worst node, static, fed over the 18 M9
                             pin shapes of each rail
power                        4 of 4: 98.8 mW over the workload (macros 54.5,
                             clock 21.6, leakage 2.0 mW)
routing                      6 of 6: 0 router violations, 1,479,220 um of wire
                             on M2 to M7, none on M1, M8 or M9
equiv, rtl                   6 and 7 items, with ``scan_en`` at 0 and the scan
                             outputs not compared; the rtl check rests 6 of
                             94,105 compare points on 20,000 random cycles
                             (note)
bench, coverage, mutants,    bench_line_cycles 24.78, read latency 51; lines
goals                        99.9%, branches 99.3%; mutants 90% (27 of 30),
                             control 100%, the same three survivors;
                             lane_line_cycles 49.56 against 50, latency 51
                             against 51
gatesim, crossings,          passed (16, 7, 11, 11, 13, 3, 7, 14, 2, 2, 4 and
macros, corners,             7 items)
electrical, parasitics,
grid, design, lock, size,
placement, structure
===========================  ==================================================

The command wrote 21 figures to ``runs/signoff.csv``, committed as it
wrote them. The release bars (``--release``) were not run.

so-slack18
==========

``signoff run signoff/mee_slice.toml -j 4 --only slack,electrical`` on
fix-4, the layout of the RTL with the read MAC order fixed (``5a4d7f6``),
from a clone at ``fd0ae4e``, 29 minutes. Both checks passed: 36 of 36
slack items and 13 of 13 electrical items. Setup +7.1 ps (func, SS), +86.4
(TT), +127.0 (FF), at ``host_cpl_ready`` into a completion output clock
gate; shift +601.2, +627.6, +642.3 ps. Hold +13.8 ps (SS), +11.8 (TT),
+5.8 (FF), from ``host_wdat_data[215]`` into the write-data buffer, the same
in both modes. The worst slew is 254 ps against 320 ps. These margins are
smaller than fix-3's in so-full-16 (+9.7 ps setup, +25.9 / +16.1 / +9.7 ps
hold).

so-rec20
========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean
clone of ``e272da2`` with an empty build folder, on a new machine (15
cores, 47 GiB, a 40 GiB swap file added first). The make run rebuilt fix-4
(its final DEF equals that of the CI trial ci20 byte for byte) and its
views in 16 minutes, then ran ``signoff run signoff/mee_slice.toml -j 6
--record`` from 01:43 to 04:48 (3 hours 5 minutes), then ``make checks``
and ``make check-abstract``. The command printed SIGNOFF PASS: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (``runs/so_rec20.txt``). It wrote 21 figures to
``runs/signoff.csv``; against fix-3's record, the power figure moved
beyond 2% (98.8 to 102.0 mW) and the hold slack by 3.9 ps.

========================  ==============================================================
Check                     Result on fix-4
========================  ==============================================================
slack                     36 of 36; setup +7.1 ps (SS), +86.4 (TT), +127.0 (FF) at
                          ``host_cpl_ready`` into ``clockgate$_2451``; hold +13.8 (SS),
                          +11.8 (TT), +5.8 ps (FF) from ``host_wdat_data[215]``; shift
                          setup +601.2 ps
electrical                13 of 13; worst slew 254 ps (limit 320), port buffers on every
                          port
clocks                    16 of 16; ``core_clk`` mean arrival 319.4 ps at SS, skew
                          64.8 ps, port skew 18.5 ps (limit 34), clock slew 43.6 ps at TT
                          (limit 60)
ir                        0.68% on VDD (4.73 mV), 0.92% on VSS (6.42 mV)
power                     102.0 mW at TT over the workload, 57.0 mW of it in the macros
drc                       3 of 3; 104 of 520 windows; 100,752 markers in 13 rules that
                          stock blocks break too, not judged
lvs                       7 of 7; 0 shorts, 0 of 165,661 nets open
routing                   6 of 6
bench                     14 of 14, all ten runs, ``beatgap`` and ``fairness`` among them
coverage                  99.89% of lines, 99.35% of branches
mutants                   27 of 30 (90%), control 20 of 20; survivors 8, 18 and 19, as
                          in so-full-16
rtl, equiv, gatesim       7 of 7, 6 of 6, 20 of 20
goals                     ``lane_line_cycles`` 49.504, read latency 51, die 49,993 um2
size                      127,153 cells, 126,880 without buffers and ties (at most
                          255,000)
========================  ==============================================================

Memory and swap in use together, sampled each minute, peaked at 71.5 GiB
at 01:57, when the mutant check's two proofs (16.1 and 16.0 GiB with their
swapped pages) overlapped the rtl check's proof (14.6 GiB), a timing
session and the power session, with the command's own process at about
8 GiB. The command's own process held 28 to 30.5 GiB from 02:50 to the end,
during the static drop, the routed-constraint audits and routing. Most of
the last two hours ran one job at a time: the audit of the functional mode
from 02:32 to 03:33, that of the shift mode from 03:35 to 04:27, the VSS
drop (whose script was written at 02:32) at 04:27, and the routing check
from 04:28 to 04:48.

The release bars were not run on fix-4 in so-rec20; so-rel21 below ran
them.

so-swap8h
=========

``signoff run signoff/mee_slice.toml -j 2 --only slack,electrical --out
build/signoff/swap8h`` on the trial swap8h (``runs/layout_fix5.rst``), the
layout that the flow's defaults of ``0a61734`` build (fix-5), in 21.5
minutes beside the release run of fix-4. slack 36 of 36 and electrical 13
of 13 passed: setup +19.3 ps (SS), +99.2 (TT), +139.1 (FF); hold +28.8
(SS), +24.4 (TT), +15.3 ps (FF). No other check ran on it.

so-fix5pw
=========

``signoff run signoff/mee_slice.toml -j 4 --only power,ir --out
build/signoff/fix5pw`` on swap8h (fix-5), alone on the machine after
ci22: power 4 of 4 and ir 2 of 2 passed in 22.5 minutes. Power 102.5 mW
(0.5% above the record's 102.0 mW), static drop 0.77% on VDD and 1.06% on
VSS.

so-fix5lay
==========

``signoff run signoff/mee_slice.toml -j 4 --only routing,drc,lvs --out
build/signoff/fix5lay`` on swap8h (fix-5), alone on the machine: lvs 7 of
7 (313 s), routing 6 of 6 (1,032 s) and drc 3 of 3 (1,783 s) passed; 0 of
165,925 signal nets open, 100,885 stock-rule markers not judged.

so-faulttest
============

``signoff run signoff/mee_slice.toml -j 2 --only bench,faults --out
build/signoff/faulttest`` with the configuration of ``8f45452``, which
lists the fixed-priority completion pick as a ``[[fault]]``: bench 14 of
14 and faults 1 of 1 passed. The planted fault was caught by the
``fairness`` run, where a completion started after 158 completions of
other entries against the bound of 127.

so-rel21 (release 1.0)
======================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` in a
clean clone of ``4ccfa8a`` with an empty build folder and HOME set to an
empty folder. A first start at 07:13 was stopped during placement by a
command of the same session, whose process match also took the release
clone's placement; the run was begun again from an empty build folder at
07:21. The make run rebuilt fix-4 and its views, then ran ``signoff run
signoff/mee_slice.toml -j 6 --release`` from 07:42 to 11:02 (3 hours 20
minutes), then ``make checks`` and ``make check-abstract``, and exited 0
at 11:10. The command printed SIGNOFF PASS with the release bars: 29
checks passed, among them record (23 of 23 figures equal to so-rec20's),
and frozen, antenna, rebuilt, levels and faults had nothing to judge
(``runs/so_rel21.txt``). ``signoff/pending`` was empty. Every figure is
the same as in so-rec20: setup +7.1 ps and hold +5.8 ps, power 102.0 mW,
IR 0.92%, port skew 18.5 ps, coverage 99.89% and 99.35%, mutants 27 of 30.
The own checks and the abstract check passed.

Memory and swap in use together peaked at 72.7 GiB at 08:14, 32 minutes
into the command, when the rtl check's proof (15.8 GiB with its swapped
pages), the command's own process (15.6 GiB) and the mutant check's two
proofs (15.7 and 15.7 GiB) ran together; the trials of
``runs/layout_fix5.rst`` were not running at that minute. From 08:24 to
the end the command's own process held about 30 GiB, through the two
constraint audits, one after the other (the shift mode's until 09:43, the
functional mode's until 10:43), the static drop and the routing check
(10:45 to 11:02).


so-rec22
========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean
clone of ``2dab53b`` with an empty build folder and HOME set to an empty
folder, alone on the machine (15 cores, 47 GiB, a 40 GiB swap file). The
make run began at 12:54 and rebuilt fix-5 (its ECO database and final DEF
equal those of the trial swap8h and the CI trial ci22 byte for byte) and
its views in 17 minutes, then ran ``signoff run signoff/mee_slice.toml -j
6 --record`` from 13:11 to 15:08 (1 hour 56 minutes), then ``make checks``
and ``make check-abstract``, and exited 0 at 15:17. The command printed
SIGNOFF PASS: 29 checks passed, faults among them, and frozen, antenna,
rebuilt, levels and record had nothing to judge (``runs/so_rec22.txt``).
It wrote 21 figures to ``runs/signoff.csv``, committed at ``0027f07``;
against so-rec20's record of fix-4, setup slack rose from 7.1 to 19.3 ps,
hold slack from 5.8 to 15.3 ps, power from 102.0 to 102.5 mW, wire length
from 1.489e6 to 1.505e6 um, and cell area fell from 26,215 to 26,146 um2.
The other figures are unchanged.

========================  ==============================================================
Check                     Result on fix-5
========================  ==============================================================
slack                     36 of 36; setup +19.3 ps (SS) inside a cipher lane
                          (``load_state`` into ``middle_state``), +99.2 (TT) and +139.1
                          (FF) from ``host_cpl_ready`` into ``host_cpl_last``; hold
                          +28.8 (SS), +24.4 (TT), +15.3 ps (FF), the last inside the
                          host interface's await index; shift setup +599.4 ps
electrical                13 of 13; worst slew 319.2 ps (limit 320) at a hold buffer at
                          SS, port buffers on every port
clocks                    16 of 16; ``core_clk`` mean arrival 322.1 ps at SS, skew
                          53.9 ps, port skew 18.8 ps (limit 34), clock slew 43.9 ps at TT
                          (limit 60)
ir                        0.77% on VDD (5.39 mV), 1.06% on VSS (7.39 mV)
power                     102.5 mW at TT over the workload, 57.0 mW of it in the macros,
                          21.7 mW in the clock network
drc                       3 of 3; 104 of 520 windows; 100,885 markers in 13 rules that
                          stock blocks break too, not judged
lvs                       7 of 7; 0 shorts, 0 of 165,927 nets open
routing                   6 of 6; 0 of 165,925 signal nets open
bench                     14 of 14, all ten runs, ``beatgap`` and ``fairness`` among them
faults                    1 of 1; the fixed-priority completion pick caught by
                          ``fairness`` (158 completions against the bound of 127)
coverage                  99.89% of lines, 99.35% of branches
mutants                   27 of 30 (90%), control 20 of 20; survivors 8, 18 and 19, as
                          in so-full-16
rtl, equiv, gatesim       7 of 7, 6 of 6, 20 of 20
goals                     ``lane_line_cycles`` 49.504, read latency 51, die 49,993 um2
size                      127,153 cells, 126,880 without buffers and ties (at most
                          255,000)
========================  ==============================================================

The worst slew of 319.2 ps, 0.8 ps under the limit, is at the output of a
hold buffer (``hold48222``) at the slow corner; fix-4's worst was 254 ps.

Memory and swap in use together, sampled each minute, peaked at 56.3 GiB
at 13:35, when the command's own process (24.0 GiB and 6.4 GiB swapped), a
proof of the mutant check (17.1 GiB) and the power session (3.2 GiB) ran
together. At 13:21 the rtl check's proof (16.3 GiB) and a mutant proof
(15.7 GiB) had overlapped, at 52.7 GiB. The two routed-constraint audits
ended at 14:54, and the last checks were routing and faults.

so-slew6
========

``signoff run signoff/mee_slice.toml -j 2 --only slack,electrical --out
build/signoff/slew6`` on the trial slew6 (``runs/layout_fix5.rst``),
fix-5's routed database with the ECO stage's slew limit at 256 ps, in 21
minutes beside the release run so-rel23: slack 36 of 36 and electrical 13
of 13 passed. Setup +19.3 ps (SS), +99.4 (TT), +139.1 (FF); hold +28.8
(SS), +24.4 (TT), +14.3 ps (FF); worst slew 272.5 ps against 320 ps (fix-5
in so-rec22: 319.2 ps). No other check ran on it.

so-rel23 (release bars on fix-5, failed)
========================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` in a
clean clone of ``0027f07`` (the commit that holds so-rec22's record) with
an empty build folder and HOME set to an empty folder. The make run began
at 15:17, rebuilt fix-5 and its views, ran ``signoff run
signoff/mee_slice.toml -j 6 --release`` from 15:35 to 17:49 (2 hours 14
minutes), then ``make checks`` and ``make check-abstract``, which passed,
and exited 2 at 17:57. The command printed SIGNOFF FAIL: 29 checks
passed, among them record (23 of 23 figures equal to so-rec22's) and
faults, and rtl failed (``runs/so_rel23.txt``).

The rtl check did not judge the netlist: its read of the whole RTL
(read_slang) had not finished after 45 minutes, the time-out that
``patience = 3`` gave, and the check's second reader cannot read the
SystemVerilog package. In so-rec22 the same read and proof passed in
2,613 s. Memory and swap in use together peaked at 75.2 GiB at 16:16,
and from about 16:00 to 16:22 the rtl check's read (10 to 11 GiB resident, 4 to
5 GiB swapped), the mutant check's two proofs (each about 10 GiB resident
and 6 to 8 GiB swapped) and the command's own process ran together, with
up to 28.0 GiB in swap and all 47 GiB of memory in use: the machine was bound by swap, and the read ran
past its time-out. Commit ``1e94f6b`` sets ``patience = 6``, which
doubles every tool's time-out and changes no check. No release run on
fix-5 has passed.

so-lay2 and so-lay5
===================

``signoff run signoff/mee_slice.toml --only slack,electrical`` on the
trials lay2 (``-j 3``) and lay5 (``-j 4``) of the mended RTL
(``runs/layout_fix6.rst``), each in its own clone and output folder, 21
and 20 minutes beside other layout runs. Both passed slack 36 of 36 and
electrical 13 of 13.

========  ============================  =============  =======================================
Trial     Setup, SS                     Hold           Worst slew
========  ============================  =============  =======================================
lay2      +2.2 ps                       +13.2 ps       not kept
lay5      +11.2 ps, ``host_wdat_data``  +9.9 ps        297.2 ps at ``scan_out_buffer_13``
          into the write-data buffer                   (SS), against 320 ps
========  ============================  =============  =======================================

lay5 became fix-6: the make run of so-rec24 rebuilt its ECO database byte
for byte. No other check ran on either trial.

Bench runs of the mended RTL
============================

``make -f tb/bench.mk bench BENCH_JOBS=3`` outside sign-off, each in its
own build folder. bm2b (two lanes) and bm5b (``BENCH_LANES=5``) ran the
bench of commit ``c7404dc`` on the mended RTL; every run passed at both
lane counts.

============  ==========================  ==========================
Run           bm2b, two lanes             bm5b, five lanes
============  ==========================  ==========================
latency       51 cycles                   51 cycles
workload      25.0000 for reads, writes   10.0000 for reads and
              and the mix, each exact     writes, exact; mix 9.9998
                                          (slope, resolution 0.0010)
total time    34.7 s                      42.2 s
============  ==========================  ==========================

old2 and old5 ran the bench of commit ``44ffa68`` (the same checks, with
the rate fit's mean in one function) on the RTL of ``fbc6fc3``, before the
mends, with ``BENCH_RUNS`` set to the fault tests. Each failed, as it
should::

    latency   read of line 06b8335ea7: first completion beat taken 52 cycles after the last memory beat (limit 51)
    poison    write of line 22da35d779 completed on a completion with its tag 40 before memory took its request
    resets    APB reset 6 pclk cycles after a core reset (asserted 10 core cycles after a pclk edge) that held COMMIT 1: slot 0 untouched: read 01000000 from 084, expected 00000000
    workload  sustained rate, reads alone: slope 10.3414 cycles a line, slower than 50 / 5 lanes by more than the resolution 0.0112

The runs at five lanes took longer than at two, and are outside
sign-off's 40 s, since sign-off builds the slice at two lanes only.

so-rec24 (whole run on fix-6, not finished)
===========================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clone
of ``c7404dc``. The make run built fix-6, whose ECO database equals trial
lay5's byte for byte, and its views; the sign-off command started at
06:48. When the session had to stop, at about 10:15, 25 checks had passed
and none had failed (``runs/so_rec24.txt``): among them design, size,
placement, structure, grid, coverage, crossings, equiv, bench, macros,
lvs, gatesim, rtl, electrical, parasitics, slack, corners, drc, mutants and
power. The routed-constraint audit at SS had run for over 90 minutes, and
ir, exceptions, constrained, routing, clocks, sdc, levels, goals, faults
and record had not ended, so the command printed no verdict and wrote no
record. Memory and swap peaked at 73.6 GiB at 07:08, when the rtl check's
read and the mutant check's two proofs ran together; the rtl check passed.
``make checks`` and ``make check-abstract`` were run on the same build
folder beside it and passed.

so-rec25 (whole run on fix-6)
=============================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean
clone of ``e106be3`` with an empty build folder and an empty HOME, on a new
machine (15 cores, 47 GiB, a 40 GiB swap file added first). The make run
rebuilt fix-6 and its views in 36 minutes; its ECO stage read +15.7 ps
setup and +14.6 ps hold, as in trial lay5. The sign-off command ran from
11:26 to 15:33 (4 hours 7 minutes) and printed **SIGNOFF PASS**: 29
checks passed, and frozen, antenna, rebuilt, levels and record had nothing
to judge (``runs/so_rec25.txt``). It wrote 21 figures to
``runs/signoff.csv``. The routed-constraint audits set its length: the
functional mode at SS from 12:48 to 14:12 and the shift mode from 14:12 to
15:17, one after the other, followed by the VSS drop and the routing check.

==============  ===============================================================
Check           Result on fix-6
==============  ===============================================================
slack           36 of 36; setup +11.2 ps (SS, ``host_wdat_data[28]`` into the
                write-data buffer), +107.2 (TT), +151.4 (FF); hold +9.9 ps
                (FF, inside the APB key window's scan path), +27.9 (SS),
                +22.9 (TT); shift setup +399.0 ps
electrical      13 of 13; worst slew 297.2 ps at ``scan_out_buffer_13``
                (limit 320)
clocks          16 of 16; ``core_clk`` mean arrival 315.3 ps at SS, skew
                38.1 ps, port skew 18.6 ps (limit 34 in the functional mode),
                clock slew 44.6 ps at TT (limit 60)
ir              0.67% on VDD (4.7 mV), 0.92% on VSS (6.47 mV), static, fed
                over the 18 pin shapes of each rail on M9
power           109.3 mW at TT over the workload, 59.2 mW of it in the macros
drc             3 of 3; 104 of 520 windows; 98,531 markers in 13 rules that
                stock blocks break too, not judged
lvs             7 of 7; 0 shorts, 0 of 168,207 nets open
routing         6 of 6; 0 violations, 1,500,256 um of wire, none above M7
bench           14 of 14, all ten runs
coverage        99.89% of lines, 99.36% of branches
mutants         27 of 30 (90%), control 20 of 20; survivors 8, 18 and 19, as
                in so-rec22
rtl, equiv,     7 of 7, 6 of 6, 20 of 20
gatesim
goals           ``lane_line_cycles`` 50, read latency 51, die 49,993 um2
size            128,598 cells, 128,181 without buffers and ties, 31,147
                registers (at most 255,000)
faults          1 of 1 (the fixed-priority completion pick fails the bench)
==============  ===============================================================

Memory and swap in use together, sampled each minute, peaked at 79.5 GiB
at 11:47 (31.2 GiB in swap), 21 minutes into the command, while the
proofs of the mutant and rtl checks ran; the rtl check passed within its
time-out. The command's own process then held about 29 GiB to the end.

The make run then ran ``make checks`` and ``make check-abstract`` on the
same build, and both passed: scan shift on all 16 chains (1,946 to 1,947
flops), no control output unknown after reset in either netlist, SLVT
20.02%, gating 99.08%, idle power 8.64% of full load, ``core_clk`` register
spread 41.7 ps at SS, and 5,659 access points on 1,459 signal pins of the
abstract.

so-rel26 (release 2.0)
======================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` in a clean
clone of ``4e1139a`` with an empty build folder and an empty HOME, on the
machine of so-rec25 (15 cores, 47 GiB, a 40 GiB swap file). A first start
at 18:41, on the commit before, was stopped during the tree stage once the
hand-off netlist was seen to hold the taps and fillers (``runs/views_fix6.rst``),
and the run was begun again from an empty build folder at 18:56 on
``4e1139a``, whose only change to the flow is the netlist's filter. The
make run rebuilt fix-6: its ECO database, final database and final DEF
equal so-rec25's byte for byte, and the views session left 348,292 tap and
filler cells out of the netlist. The sign-off command ran from 19:25 to
23:24 (3 hours 59 minutes) and printed **SIGNOFF PASS** with the release
bars: 30 checks passed, among them record (21 of 21 figures equal to
so-rec25's), and frozen, antenna, rebuilt and levels had nothing to judge
(``runs/so_rel26.txt``). ``signoff/pending`` was empty. Every figure
is that of so-rec25: setup +11.2 ps and hold +9.9 ps, power 109.3 mW, IR
drop 0.67% and 0.92%, port skew 18.6 ps, coverage 99.89% and 99.36%,
mutants 27 of 30 with the same three survivors. The routed-constraint
audits set its length again: the shift mode's at SS from 20:28 to 21:33,
then the functional mode's at SS from 21:33 to 22:56, one after the other.

Memory and swap in use together, sampled each minute, peaked at 70.7 GiB
at 19:35 (23.5 GiB in swap), while the bench, coverage and
proofs of the first half hour ran.

The make run then ran ``make checks`` and ``make check-abstract`` on the
same build, and both passed: scan shift on all 16 chains, reset X checks on
the final and synthesized netlists, gating 99.08%, SLVT 20.02%, idle power 8.64%, the clock
and utilization measures, and the abstract check's 5,659 access points on
1,459 signal pins. The make run ended with exit status 0 at 23:31.

so-rec28 (fix-7)
================

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean
clone of ``4b9789e``, the RTL with the mask queue bounded by construction,
with an empty build folder and an empty HOME, from 04:29. At 04:45, during
the views, the make run was stopped and begun again in the same clone and
build folder on ``d5bc908``, which adds the ``heldreads`` run to the bench
and to sign-off's bench list and changes no input of the layout, so the
finished stages were kept. Its ECO database and final DEF equal those of
trial lay7 byte for byte (``runs/layout_fix7.rst``). The sign-off command
ran from 04:56 to 07:29 and printed **SIGNOFF PASS**: 29 checks passed, and
frozen, antenna, rebuilt, levels and record had nothing to judge
(``runs/so_rec28.txt``). ``runs/signoff.csv`` holds the record it wrote.

==================================  ========================  ========================
Figure                              fix-6 (so-rel26)          fix-7 (so-rec28)
==================================  ========================  ========================
Setup slack, SS                     +11.2 ps                  +13.4 ps
Hold slack, FF                      +9.9 ps                   +9.6 ps
``core_clk`` mean arrival, SS       315.3 ps                  340.1 ps
``core_clk`` skew, port skew        38.1, 18.6 ps             45.8, 16.8 ps
Worst slew                          297.2 ps                  249.9 ps
Static drop, VDD and VSS            0.67%, 0.92%              0.95%, 1.10%
Power at TT (macros)                109.3 (59.2) mW           112.5 (59.2) mW
Cells in sign-off's count           128,598                   127,631
Wire length                         1,500,256 um              1,498,727 um
Nets open (routing, LVS)            0 of 168,205 and 168,207  0 of 166,488 and 166,490
DRC stock-rule markers, not judged  98,531                    99,963
Coverage, lines and branches        99.89%, 99.36%            99.89%, 99.37%
Mutants caught                      27 of 30                  27 of 30
==================================  ========================  ========================

The worst setup path at SS runs from ``host_wdat_valid`` into the count of
the write-data buffer, the worst hold path at FF inside the APB key
window's scan path. The three surviving mutants are the same as on fix-6.
The tree's mean insertion grew by 25 ps and the clock power with it
(26.5 against 23.2 mW), so the total power rose by 3.2 mW. The routed
constraint audits again set the run's length (``exceptions`` ended at
8,244 s).

Memory and swap in use together, sampled each minute, peaked at 67.9 GiB at
05:26 (21.6 GiB in swap), while the bench, equivalence and proofs of the
first half hour ran.

The make run then ran ``make checks`` and ``make check-abstract`` on the
same build, and both passed: scan shift on all 16 chains (1,947 to 1,948
flops), reset X checks on the final and synthesized netlists, SLVT 17.16%,
gating 99.08% (30,866 of 31,154 flops behind 4,356 gates), idle power 8.09%
of full load, ``core_clk`` register spread 51.9 ps at SS, and 5,659 access
points on 1,459 signal pins of the abstract. The make run ended with exit
status 0 at 07:34.

so-mem31 (make signoff without swap of the machine's own, ended by the stop)
============================================================================

``make signoff THREADS=8`` with its other defaults (``-j 6``, no
arguments), as root, in a clean clone of ``20c73a0`` with an empty HOME, on
a machine of 47.2 GiB with no swap, the case of issue 31. fix-7 and its
views were built in the same clone by ``make final views`` from 18:25 to
19:01, from commit ``1730cb8``, whose layout inputs ``20c73a0`` leaves
unchanged. The swap step added a 37 GiB file at
``/var/tmp/mee_slice_signoff.swap``, the memory check passed at 84.2 GiB
against 84, and the sign-off command started at 19:12
(``runs/so_mem31.txt``).

By 23:50 it had printed PASS for lock, size, design, structure,
placement, grid, crossings, lvs, equiv, coverage, bench, macros,
electrical, parasitics, slack, corners, rtl, gatesim, drc and mutants (20
checks), with frozen, rebuilt and antenna not applicable; power, ir,
routing, clocks, constrained and exceptions had not been printed. The
routed-constraint audit of the functional mode at SS ran from 20:38 to
23:32, 174 minutes, against 84 in so-rec25; the power session was running.
The session's stop ended the run, so it gave no verdict, and the own
checks and the swap file's removal after it did not run.

Memory and swap in use together, sampled each minute, peaked at 75.9 GiB
at 19:39, 27 minutes into the command (47.2 GiB of memory and 28.7 GiB of
the swap file), when the rtl check's proof and the mutant check's two
proofs ran together (15.5, 8.9 and 8.6 GiB resident). From 20:06 on, the
command's own process held 27 to 28 GiB, and memory and swap together
stayed at or under 42.6 GiB. The build folder held 9.0 GiB.


so-mem34 (make signoff on a machine without swap of its own)
============================================================

``make signoff`` with its defaults (``THREADS=8``, ``-j 6``, no
arguments), as root, with an empty HOME, in a clean clone of the project on
a machine of 15 cores and 47.2 GiB with no swap, the case of issues 31 and
34.

A first start at 01:41 UTC on commit ``b43bbdd`` built fix-7 and its views
by 02:18 (26 minutes for the layout stages, 37 in all with the views and
the own measures run before the command). Its ECO stage read +11.9 ps
setup and +14.0 ps hold, as in lay7 (``runs/layout_fix7.rst``); its files
were not compared byte for byte with lay7's, which are not on this machine.
The swap step added the 37 GiB file and the memory check passed at 84.2
GiB, and the command started at 02:18:30. In its first half hour, while
the rtl check's read of the RTL and the mutant check's two proofs ran
beside two timing sessions of the shift mode, memory and swap in use
together peaked at 76.9 GiB (02:45, 30.0 GiB in swap), the machine swapped
130 to 160 MB/s each way to the file, the cores stood about half idle, and
all tasks stalled on memory for about 20% of the time
(``/proc/pressure/memory``); crossings passed at 694 s, against 425 s in
so-rec28. At 02:48 zswap was turned on by hand as a probe; two minutes
later it held 2.5 GiB of swapped pages in 0.83 GiB. equiv passed at
2,083 s. The first start was stopped at 02:54, the swap file removed and
the kernel's zswap settings put back (off, lzo, 20%).

Commit ``4be6776`` then made the swap step turn zswap on in front of the
file it adds (a pool of up to 40% of memory, lzo-rle) and put the settings
back at the end. ``make signoff`` was begun again at 02:55 in the same
clone on that commit: the layout and views were up to date, as their
inputs had not changed, so make went straight to the swap step, which added
the 37 GiB file and turned zswap on; the memory check passed at 84.2 GiB,
and the sign-off command started at 02:55:31. At 03:16 the clone was moved to
``5d9919b``, whose only change is the structure of the swap step's zswap
part, which the run's last step ran.

By 06:12 the command had printed PASS for lock, size, design, placement,
structure, grid, crossings, bench, lvs, coverage, equiv, power, gatesim,
rtl, electrical, parasitics, slack, corners, drc and mutants (20 checks;
frozen, rebuilt and antenna not applicable), the last of them, mutants, at
6,271 s, where so-mem31 had passed 20 by 6,719 s and so-rec28 22 by
4,079 s (``runs/so_mem34.txt``). Then the routed-constraint audits ran, one after the other on one core:
the shift mode's at SS from 04:32, at 100% of a core, with no swap in or
out and no stall on memory, was still running at 06:12 (over 100
minutes, against 65 in so-rec25 and so-rel26), and the functional mode's
had not begun. macros, ir, exceptions, constrained, clocks, sdc, routing,
goals and faults had not printed.

Memory and swap in use together, sampled each minute, less zswap's pool,
which the sample counts in both, peaked at 71.9 GiB at 03:11, 16 minutes
into the command, while the rtl check's read of the RTL and the mutant
check's two proofs ran (9.9, 8.4 and 8.2 GiB resident): 48.1 GiB of
memory in use, 7.5 GiB of it the pool, and 32.9 GiB in swap, 25.4 GiB of
it held in the pool. As sampled, memory and swap together reached 79.2
GiB. At most 8.2 GiB of swap lay on the disk (03:21). From 03:39 on the
swap held about 6 GiB and the command's own process 27 to 30 GiB.
