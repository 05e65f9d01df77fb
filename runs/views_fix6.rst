===============
Views of fix-6
===============

The hand-off views of layout fix-6 (run record Layout of the mended RTL)
were built by the make run of so-rec25, ``make signoff THREADS=8
SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` in a clean clone of commit
``e106be3`` with an empty build folder (Sign-off runs, section so-rec25).
``make signoff`` builds the layout and ``make views`` before the sign-off
command, and runs ``make checks`` and ``make check-abstract`` after it. The
final stage's report of that run reads 36,299 um2 of cells at 76% and a
worst slack of +15.7 ps for setup and +14.6 ps for hold, the figures of
trial lay5 after the ECO. Whether its databases equal lay5's byte for byte
was not checked.

Every fix-6 figure below was measured on the build folder of so-rec25's
make run, its make log and the abstract check's log. The fix-5 figures are
copied from the record Views of fix-5. Times are from the make log and,
where it has none, from the files' times in the build folder.

Abstract
========

The LEF of fix-6 has the outline, pin shapes and obstruction rectangles of
fix-5 in every figure that was compared. ``scripts/abstract_obstructions.py``
drew 1,495 pin shapes, which are the 1,459 signal pins on M4 to M7 and 18
shapes of each rail on the M9 straps:

=============================  ================  ================
Figure                         fix-5             fix-6
=============================  ================  ================
outline (um)                   196.56 x 254.34   196.56 x 254.34
pin shapes                     1,495             1,495
rectangles on M1, M2, M3, M8   1 each            1 each
rectangles on M4               163               163
rectangles on M5               78                78
rectangles on M6               545               545
rectangles on M7               45                45
rectangles on M9               57                57
file size                      274,545 B         274,545 B
=============================  ================  ================

The pin map that ``make check-abstract`` printed equals fix-5's map in the
Integration notes (section Pin map, as committed with fix-5) to 0.01 um. No
LEF of fix-5 was at hand, so the two were compared by these figures and not
byte for byte.

``make check-abstract`` passed in so-rec25's make run, in about 7 s:

.. code-block:: text

   pins: 1459 in the RTL, 1459 signal pins in the LEF, 1459 in all views
   pin access: 5659 access points on 1459 signal pins, none without
   PASS check_abstract: every pin of the abstract is reached, and LEF, Liberty and RTL agree

M1 to M3, M5 and M7 were obstructed over 100.0% of the outline, M4 over
99.9% and M6 over 99.8%, within fix-5's range of 99.8% to 100%. The west
edge holds 286 pins on M4 and 335 on M6, the east edge 302 on M4 and 417
on M6, and the north edge 76 on M5 and 43 on M7.

The fault cases of the abstract check (``make -f
tests/cases/check_abstract.mk check-abstract-fault``) were not run on fix-6,
because a release run held the machine's memory when this record was
written. They read only the LEF and the models' pin lists. The LEF agrees
in every figure above with fix-4's, on which they failed as they should
(Views of fix-4, section Abstract), and the port list is unchanged.

Models and parasitics
=====================

Each corner's session loaded only the 15 cell libraries of its corner and
the SRAMs' views, extracted the parasitics itself and wrote its SPEF. The
model was written from a copy of the functional constraints in which no
``set_driving_cell`` is left. Both SPEF files carry 167,247 nets and
291.17 pF in all (165,259 nets and 288.50 pF on fix-5). ``cmp`` finds the
fast SPEF byte for byte equal to the final stage's ``8_final.spef``. The
slow one differs from both in 33 nets, which take 707 lines of the slow
file and 713 of the fast one. Their resistances and coupling capacitances
differ in the last digits, and in a few of them the nodes are numbered
differently. The total capacitance of every net is the same in both
files. The two sessions' extractions counted 2,356,069 and 2,356,070
pieces of metal.

The model figures below were read from the tables at zero input slew and,
for clock-to-output, at the lowest load (the first entry of the
rising-edge arcs, least over all outputs). The mean register arrivals are
from the corner sessions' reports (``reports/views_slow.rpt`` and
``views_fast.rpt``).

========================================  ==================  ==================
Figure, ps                                fix-5               fix-6
========================================  ==================  ==================
least clock-to-output, SS                 399.7               390.5
least clock-to-output, FF                 227.4               225.3
``core_clk`` clock tree path, SS          231.0 to 336.9      262.1 to 332.3
``core_clk`` clock tree path, FF          137.5 to 198.7      156.6 to 204.5
``pclk`` clock tree path, SS              236.6 to 267.4      213.5 to 255.3
``pclk`` clock tree path, FF              147.1 to 165.0      133.7 to 164.4
``core_clk`` mean register arrival, SS    292.2               287.9
``core_clk`` mean register arrival, FF    173.6               171.0
``pclk`` mean register arrival, SS        251.1               234.2
``pclk`` mean register arrival, FF        155.5               145.3
========================================  ==================  ==================

The least clock-to-output of fix-6 is at ``mem_wdat_mac[36]`` in both
models (``mem_req_srcid[8]`` on fix-5), so the fast model has the fast
corner's delays. Every output has two rising-edge arcs, an early one with
an ``sdf_cond`` and a late one. The least over both is the early arc's,
and the late arc of the same pin starts at 416.3 ps at SS and 237.9 ps at
FF. The record of fix-5 does not say which arcs it read, so that row
compares like with like only if it also took the least of both.

The shortest ``core_clk`` tree path of the model is 31.1 ps longer at SS
than on fix-5 while the longest is 4.6 ps shorter, so the model's spread of
clock pin arrivals narrowed from 105.9 to 70.2 ps at SS and from 61.2 to
47.9 ps at FF. The port tables of the two reports give a least setup slack
of 18.7 ps at SS (``host_wdat`` inputs) and a least hold slack of 22.9 ps at
FF (scan and test inputs), the figures of the Integration notes, section
Port timing.

Power table
===========

The table came from ``make check-idle-power`` and ``make check-gating``
inside ``make views``, on the final netlist with the final stage's SPEF:

=======================================  ===================  ===================
Figure                                   fix-5                fix-6
=======================================  ===================  ===================
standard cells, full load                55.63 mW             58.14 mW
standard cells, idle                     5.11 mW              5.03 mW
idle share of standard-cell power        9.19%                8.64%
macros, full load and idle               53.34 and 1.68 mW    53.32 and 1.68 mW
total, full load and idle                108.97 and 6.79 mW   111.46 and 6.70 mW
flops behind clock gates                 99.08% of 30,622     99.08% of 31,147
clock gates                              4,277                4,356
workload window (ns)                     6180.2 to 13486.8    19374.9 to 22203.7
idle window (ns)                         not recorded         7060.1 to 9780.1
=======================================  ===================  ===================

Both checks passed their limits (15% idle share, 92% gated flops). Of the
31,147 flops, 288 sit on a clock port without a gate (200 on ``core_clk``
and 88 on ``pclk``). The testbench of ``e106be3`` differs from fix-5's in
its workload run, whose window now starts later and lasts 2.8 us instead
of 7.3 us. The 2.51 mW more in the standard cells at full load therefore
cannot be put on the layout alone.

Files
=====

==============================  ===========  ===========
File                            fix-5        fix-6
==============================  ===========  ===========
``mee_slice.gds``               258.0 MB     251.7 MB
``mee_slice.lef``               274,545 B    274,545 B
``mee_slice_slow.lib``          3.92 MB      3.88 MB
``mee_slice_fast.lib``          3.91 MB      3.88 MB
``mee_slice.v``                 36.0 MB      35.4 MB
``mee_slice.scan_chains``       1.66 MB      1.69 MB
``mee_slice_slow.spef``         250.7 MB     253.0 MB
``mee_slice_fast.spef``         250.7 MB     253.0 MB
==============================  ===========  ===========

The GDS is byte for byte the final stage's ``8_final.gds``, and the chain
description the placement's ``scan_chains.txt``. The chain description
lists 16 chains of 1,946 to 1,947 flops and 17 lockup latches, and differs
from fix-5's by the 525 flops that fix-6 adds. Both SDC files are byte for
byte the constraints of ``e106be3`` and of fix-5's commit ``2dab53b``, so
they are fix-5's.

The netlist holds 164,944 standard cells and the 13 SRAMs, and beside them
344,206 filler and 4,086 tap instances. The views session of ``e106be3``
asked to leave fillers and taps out by their Liberty cells, but the kit's
Liberty files have none, so nothing was removed (the session's log warns
that nothing matched). From commit ``4e1139a`` on, the session takes every
cell of class spacer, well tap or end cap out of its own copy of the final
database before it writes the netlist, as the Integration notes (section
Views) describe it. Run on so-rec25's final database, it left out 348,292
cells, and the netlist then equals this one with those instances removed,
while the abstract LEF stays byte for byte the same. On a database with
neither kind of cell the session fails. fix-5's netlist was of about the
same size, so it probably held them too, which was not checked.

Run times
=========

======================================================  ===========  ===========
Step of the make run, eight threads                     so-rec22     so-rec25
======================================================  ===========  ===========
synthesis to final DEF (from an empty build)            7 min 49 s   21 min 51 s
GDS merge                                               3 min 0 s    3 min 13 s
abstract and both corner sessions                       about 40 s   48 s
power table (``check-idle-power``, ``check-gating``)    5 min 37 s   9 min 38 s
======================================================  ===========  ===========

Of so-rec25's 21 min 51 s, synthesis took 32 s and the tree stage 820 s,
741 s of which went to its setup repair by the stage's log. The power
table's workload window now ends at 22.2 us of simulated time, where
fix-5's ended at 13.5 us. The make run reached the last view 35 min 50 s
after it began.

Not run
=======

The abstract check's fault cases were not run on fix-6 (above). The layout
tool's own abstract of fix-6 was not read by the abstract check. ``make
views`` was not run a second time to see that nothing is rebuilt. Both
corner sessions warn that the timing model leaves out path exceptions
given with ``-through`` or ``-to``, so that an arc may be tighter than the
block's own timing. Which arcs this touches was not checked.

Of the views, the GDS was only compared with ``cmp`` and the netlist only
counted by cell, and the models' setup and hold arcs were not read. The
static IR reports of the final stage were not read either, since the
sign-off run's own figures stand in Sign-off runs, section so-rec25.
