=======
CI runs
=======

Trials of ``.ci/run`` on a clean clone, each alone on the machine, with an
empty HOME and only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set.

ci20
====

``.ci/run`` on a clean clone of ``46bfd71`` (flow of ``fd0ae4e``, RTL of
``5a4d7f6``, bench of ``e6caa40``), on a new machine of 15 cores and 47 GiB,
no swap in use. 15 steps passed and none failed, in 1,017 s (17.0 minutes)
from start to the last line; ci17, with every step after the other, took
44.6 minutes on the machine of that time.

==================  =========  ============================================
Step                Seconds    Notes
==================  =========  ============================================
synthesis           29         127,166 cells, 30,622 flops, 13 macros
layout-route        424        placement 104 s, tree 161 s, routing 148 s
route-check         0
layout-eco          119        +5.8 ps setup, +10.1 ps hold (layout's view)
eco-check           0
equivalence         69         ECO database's netlist against the RTL
abstract            70         final stage, LEF, both models
abstract-check      7
floorplan           7          8 of 8 items pass
four fault cases    24         each check fails on its bad inputs
signoff-bench       1,012      in the background from the start; lock,
                               design, bench 14/14 (126 s), coverage
                               (136 s), mutants (1,010 s)
signoff-early       721        in the background from the end of
                               placement; lock, placement, exceptions,
                               constrained, sdc
==================  =========  ============================================

The mutant check sets the run's length: it ends 17 minutes after the
start, about six minutes after the flow's last step. The layout's stage
results equal fix-4's (``runs/layout_fix4.rst``) at every stage: the flow
repeats exactly at eight threads, and synthesis at four.

Memory, sampled each minute (``free``): 44.4 GiB in use at the peak
(01:06), when the mutant check's two proofs held 16.5 and 16.1 GiB and the
router 8.4 GiB. That is 2.6 GiB short of the machine's 47 GiB, so a CI
machine with less memory and no swap could stop there.

ci21
====

``.ci/run`` on a clean clone of ``ff7bf51``, the last change to the flow
in this round (the late clock for port-enabled clock gates, off by
default), with an empty HOME. 15 steps passed and none failed, in 1,116 s
(18.6 minutes). The ECO database equals ci20's byte for byte, so the
option left the layout as it was. The run was not alone: the audits of a
sign-off check on the trial layout late2 ran beside it on one core each,
and memory and swap in use together reached 54.9 GiB (46.9 of memory,
8.0 of swap) at 05:53, so neither its time nor its memory is CI's alone.

ci22
====

``.ci/run`` on a clean clone of ``a92e083``, whose flow builds layout
fix-5 (the SLVT gate for the port-enabled clock gates and the ECO stage's
hold margin of 14 ps, ``runs/layout_fix5.rst``), with an empty HOME and
only PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE set, alone on the machine
after the release run so-rel21 had ended. 15 steps passed and none
failed, in 837 s (14.0 minutes).

==================  =========  ============================================
Step                Seconds    Notes
==================  =========  ============================================
synthesis           25         127,166 cells, 30,622 flops, 13 macros
layout-route        381        placement 87 s, tree 129 s, routing 159 s;
                               376 port-enabled gates made SLVT
route-check         1
layout-eco          41         +12.5 ps setup, +16.1 ps hold (layout's view)
eco-check           0
equivalence         64         ECO database's netlist against the RTL
abstract            56         final stage, LEF, both models
abstract-check      6
floorplan           7          8 of 8 items pass
four fault cases    19         each check fails on its bad inputs
signoff-bench       835        lock, design, bench 14/14 (135 s), coverage
                               (182 s), mutants (832 s)
signoff-early       603        lock, placement, exceptions, constrained,
                               sdc
==================  =========  ============================================

The ECO database and the final DEF equal those of the trial swap8h byte
for byte, so the flow's defaults rebuild fix-5 from a clean checkout.
Memory in use peaked at 44.3 GiB (11:17), when the mutant check's two
proofs (16.0 and 15.8 GiB) ran beside the router (7.6 GiB), with no swap
in use.

ci23
====

``bash .ci/run`` on a clean clone of ``1e94f6b`` (the flow with
``ECO_SLEW_LIMIT`` off and the sign-off configuration with ``patience =
6``) with HOME set to an empty folder, alone on the machine after the
release run so-rel23 had ended. 15 steps passed and none failed, in 867 s
(14.5 minutes); memory and swap in use peaked at 43.4 GiB. The ECO
database equals that of so-rec22's make run (fix-5) byte for byte.

ci26
====

``bash .ci/run`` on a clean clone of ``ad37fe9`` (fix-6's RTL, bench,
constraints and flow, with the unit benches' four-state runs added outside
CI) with HOME set to an empty folder, alone on the machine after the whole
sign-off run so-rec25 had ended. 16 steps passed and none failed, from
15:54 to 16:17 (22.7 minutes): the layout through routing took 1,073 s, the
sign-off bench group 901 s, the bench at five lanes 933 s and the early
sign-off run 798 s. Memory and swap in use, sampled each minute, peaked at
49.1 GiB at 16:01, while the layout and the sign-off bench group ran side
by side; which of the group's tools held it was not sampled.

ci28
====

``bash .ci/run`` on a clean clone of ``ebece5c`` (fix-7's RTL, the bench
with ``heldreads`` and the new step ``bench-lanes4``; later commits change
documents only) with HOME set to an
empty folder, alone on the machine after the whole sign-off run so-rec28
had ended. 19 steps passed and none failed, from 08:09 to 08:27 (17.6
minutes): the layout through routing took 444 s, the sign-off bench group
907 s (bench 15 of 15, mutants 2 of 2), the bench at five lanes 842 s, the
four-lane ``heldreads`` run 313 s with its build, and the early sign-off run
700 s. The equivalence step proved fix-7's ECO database in 86 s. Memory and
swap in use together, sampled each minute, peaked at 47.3 GiB at 08:15.

A first start with ``env -i`` was stopped: without the environment's
``FLOW_HOME`` the kit's libraries were not found and synthesis failed at
once, so that start tested nothing.
