==================================
Timing round and layout final-3
==================================

The first whole sign-off run on a clean layout (so-full-2, layout mm-1)
missed setup by 9.9 ps at the slow corner and met hold in both modes. The
placed slack of the same RTL was -80.6 ps (base-1), so the RTL was worked
over unit by unit before the freeze, and the flow was changed where
sign-off found faults.

RTL changes
===========

==========================  ======================================================  ================
Unit                        Change                                                  Commit
==========================  ======================================================  ================
apb_regs                    every APB input registered at the port; one wait        ``e2f795c``
                            state for local registers
find_first                  the first-request pick works in groups of eight         ``a22c291``
tracker, dispatch           field reads by registered one-hot selects, the send     ``4e78ef6``
                            and job entry chosen a cycle ahead, the queue head's
                            slot looked up through a one-hot copy
aes_lane                    rows shifted at the end of the second stage, a load     ``a89d8c3``
                            register of its own, key schedule values a stage early
host_if                     allocation and write-data queue head from flops         ``b020648``
mem_if, top, tag_unit,      busy as a flop with the same timing, its own wake       ``d25bc27``
staging                     flops for host_if, beat-1 writes and the completion
                            head from flops
==========================  ======================================================  ================

The bench passed after each, with the read latency at 51 cycles. The
sustained rate went from 24.965 to 24.780 cycles a line (so-bench-3). The
synthesized size went from 120,517 to 125,125 cells.

Flow changes
============

The layout now times func and shift together, a scene for each mode at
each corner, so shift hold between the clocks is repaired (sign-off found
455 shift hold misses in so-full-1, none in so-full-2). Every port gets a
buffer. Repair keeps 20% of each slew limit and 10% of each load limit in
hand, after sign-off read 402 ps of slew on a scan-enable net that the
layout read under 320 ps. A new stage repairs the routed database on
extracted parasitics and routes the changed nets again.

The ECO stage's own reading counts the coupling between wires and agreed
with sign-off within 4 ps on mm-1 (-6.3 against -9.9 ps). A fresh
session that extracts without coupling read the same layout 39 ps better,
so placement, tree and route slacks are optimistic by about that much.
Timing the earlier stages with sign-off's factors was tried and placed at
-309.9 ps, beyond the stop, and was dropped.

A synthesis run that kept the completion output's enable multiplexers in
place of clock gates (final-2) placed at -148.6 ps, as ``host_cpl_ready``
then drove a buffer tree of about 900 loads; the gates were put back.

Results
=======

=========================  ==========  ==========
Figure, slow corner        mm-1        final-3
=========================  ==========  ==========
placed setup slack         -102.7 ps   -67.1 ps
after the tree             -57.1 ps    -34.0 ps
after the ECO (extracted)  -6.3 ps     -18.5 ps
total negative, ECO        -0.07 ns    -0.38 ns
hold, both modes           +10.3 ps    +10.1 ps
design area                34,312 um2  35,609 um2
=========================  ==========  ==========

The paths left after the ECO of final-3 all start at ``host_cpl_ready``,
which comes 340 ps into the cycle and ends at the enables of the
completion output's clock gates; those gates sit a tree level above their
registers, so their enables are due about 100 ps before a register's data
input. The placement target of 5% of the period (-34 ps) is not met:
final-3 placed at -67.1 ps.

Own checks on final-3
=====================

``make checks`` on the final database of final-3 (the idle power and clock
checks were run again after the first attempt was stopped to free memory
for the sign-off run):

============================  ==========================================  ========
Check                         Figure                                      Verdict
============================  ==========================================  ========
scan shift                    16 chains of 1,909 to 1,910 flops; each     pass
                              shifts its pattern in exactly its length
X after reset                 no unknown control output in 500 cycles,    pass
                              final and synthesized netlists
flops behind clock gates      99.08% (30,555 flops, 4,277 gates)          pass
SLVT share                    11.34% of 161,019 standard cells            pass
utilization                   62.02% at the floorplan, 73.84% final       pass
idle power                    4.38 of 56.89 mW, 7.70%                     pass
clock, slow corner            core_clk 405.7 ps insertion, 52.0 ps skew;  pass
                              pclk 267.7 ps, 13.4 ps
clock, fast corner            core_clk 234.5 ps, 29.4 ps; pclk 161.4 ps,  pass
                              8.1 ps
============================  ==========================================  ========

The ECO netlist of final-3 was proved equal to the RTL (exit 0, 13 macros
compared at their pins, scan_en held at 0). The early sign-off run on the
placed DEF (so-early-3) passed lock, placement, sdc, constrained and
exceptions.

Layouts fix-1 and fix-2
=======================

The same netlist laid out by the flow after the sign-off findings of
so-full-3. fix-1 (flow of ``8f1996d``) repairs the scan-enable tree with
the case analysis lifted: placement repair found 167 slew violations there,
none of which final-3's repair had seen, and the ECO stage ended at +0.4 ps
setup and +10.3 ps hold. Sign-off's timing of fix-1 (so-timing-4) met
setup by 8.9 ps and hold by 9.9 ps at every corner in both modes. fix-2
(flow of ``0e51c9a``, the landed flow) adds a kept buffer on each scan
output: placed -54.6 ps, -20.1 ps after the repairs on global routes, and
-1.7 ps and +10.1 ps hold after the ECO stage, with no router violation;
the floorplan and scan check passed, and its ECO netlist was proved equal to
the RTL. The spread between fix-1 and fix-2 at the ECO stage (+0.4 and
-1.7 ps) is the run-to-run spread of placement, which was seen at 30 to
60 ps on single paths during the timing round.
