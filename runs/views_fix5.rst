===============
Views of fix-5
===============

The hand-off views of layout fix-5 (``runs/layout_fix5.rst``) were built
by the make run of so-rec22, ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in a clean clone of commit ``2dab53b`` with an empty
build folder (``runs/signoff_runs.rst``). ``make signoff`` builds the layout
and ``make views`` before the sign-off command, and runs ``make checks`` and
``make check-abstract`` after it. The final DEF and the ECO database of that
run are byte for byte those of the trial swap8h. Times are from the make
log and the files' times in the build folder.

Abstract
========

The LEF of fix-5 is byte for byte that of fix-4 and fix-3. The outline, the
pins and the M9 straps did not move, and ``scripts/abstract_obstructions.py``
drew the same 1,495 pin shapes and the same obstruction rectangles (1 on M1
to M3 and M8, 163 on M4, 78 on M5, 545 on M6, 45 on M7, 57 on M9).
``make check-abstract`` in the same make run passed: 1,459 pins in the RTL,
the LEF and all views, 5,659 access points on the 1,459 signal pins and
none without one, and M1 to M7 obstructed over 99.8% to 100% of the
outline (the log of so-rec22's make run).

The fault cases of the abstract check (``make -f tests/cases/check_abstract.mk
check-abstract-fault``) were not run on fix-5. They read only the LEF and
the two models' pin lists, and the LEF is the one on which they failed as
they should on fix-4 (``runs/views_fix4.rst``); the models' pins are
unchanged, since the ports are.

Models and parasitics
=====================

Each corner's session loaded only its corner's libraries, extracted the
parasitics itself and wrote its SPEF, and wrote the model from the
functional constraints without ``set_driving_cell``. Both SPEF files carry
165,259 nets and 288.50 pF in all (164,992 nets and 284.27 pF on fix-4).
The fast one is byte for byte the final stage's, and the slow one differs
from it in 2,050 lines, in the node numbers and last digits of coupling
lines. Figures of the models, read from their tables at zero input slew and,
for clock-to-output, at the lowest load (the rising-edge arcs' first table
entry, least over all outputs):

=====================================  ==================  ==================
Figure, ps                             fix-4               fix-5
=====================================  ==================  ==================
least clock-to-output, SS              391.2               399.7
least clock-to-output, FF              227.2               227.4
``core_clk`` clock tree path, SS       232.5 to 344.7      231.0 to 336.9
``core_clk`` clock tree path, FF       135.9 to 207.3      137.5 to 198.7
``pclk`` clock tree path, SS           244.5 to 275.2      236.6 to 267.4
``pclk`` clock tree path, FF           153.9 to 171.8      147.1 to 165.0
=====================================  ==================  ==================

The least clock-to-output of fix-5 is at ``mem_req_srcid[8]`` in both
models, so the fast model has the fast corner's delays. The sessions'
reports (``reports/views_slow.rpt``, ``views_fast.rpt``) give the clock and
port timing figures of ``doc/integration.rst``. The mean register arrival
of ``core_clk`` is 292.2 ps at SS and 173.6 ps at FF (289.8 and 173.2 on
fix-4), and that of ``pclk`` 251.1 and 155.5 ps (259.4 and 162.3).

Power table
===========

The table came from ``make check-idle-power`` and ``make check-gating``
inside ``make views``, on the final netlist with the final stage's SPEF:

=======================================  ===================  ===================
Figure                                   fix-4                fix-5
=======================================  ===================  ===================
standard cells, full load                55.00 mW             55.63 mW
standard cells, idle                     5.12 mW              5.11 mW
idle share of standard-cell power        9.30%                9.19%
macros, full load and idle               53.34 and 1.68 mW    53.34 and 1.68 mW
total, full load and idle                108.34 and 6.79 mW   108.97 and 6.79 mW
flops behind clock gates                 99.08% of 30,622     99.08% of 30,622
clock gates                              4,277                4,277
workload window (ns)                     6180.2 to 13486.8    6180.2 to 13486.8
=======================================  ===================  ===================

Both checks passed their limits (15% idle share, 92% gated flops). The
bench is the same as fix-4's, so the change is the layout's: the SLVT clock
gates and the 0.6 mW more of the standard cells at full load.

Files
=====

==============================  ===========  ===========
File                            fix-4        fix-5
==============================  ===========  ===========
``mee_slice.gds``               256.2 MB     258.0 MB
``mee_slice.lef``               274,545 B    274,545 B
``mee_slice_slow.lib``          3.89 MB      3.92 MB
``mee_slice_fast.lib``          3.92 MB      3.91 MB
``mee_slice.v``                 35.7 MB      36.0 MB
``mee_slice.scan_chains``       1.66 MB      1.66 MB
``mee_slice_slow.spef``         247.6 MB     250.7 MB
``mee_slice_fast.spef``         247.6 MB     250.7 MB
==============================  ===========  ===========

The chain description, the LEF and both SDC files are byte for byte
fix-4's: the placement, where the chains are stitched, is the same, since
fix-5 changes the flow only from the tree stage on.

Run times
=========

======================================================  ===========
Step of so-rec22's make run, eight threads              Time
======================================================  ===========
synthesis to final DEF (from an empty build)            7 min 49 s
GDS merge                                               3 min 0 s
abstract and both corner sessions                       about 40 s
power table (``check-idle-power``, ``check-gating``)    5 min 37 s
======================================================  ===========

Not run
=======

The abstract check's fault cases were not run on fix-5 (above). The
layout tool's own abstract of fix-5 was not read by the abstract check.
``make views`` was not run a second time to see that nothing is rebuilt.
