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
