=============
Layout fix-4
=============

fix-4 is the RTL of ``5a4d7f6`` (the read MAC order fixed after freeze) laid
out by the flow of ``fd0ae4e`` on the outline fixed at freeze. Synthesis gave
127,166 cells with 30,622 flops (125,125 and 30,555 at freeze), which fill
62.38% of the fixed core. It was made in two runs with eight threads: the CI
run ci18, which stopped at global route, and a clone that took ci18's
floorplan and placement and ran the tree, routing, the ECO stage and the
final stage. Its routed layout was the picture in ``runs/layout.png`` (M8 and
M9 and the supply nets hidden) from commit ``2c4f395`` until fix-5's took its
place; the repository's history keeps it.

The tree on the new netlist
===========================

ci18 stopped at global route with -182.1 ps against the stop at -150 ps.
The worst paths were launched from the key table's registers, whose clock
reached them 250 ps late:

::

    9   40.7  623.4  279.5  473.0 ^ gen_gate[2].u_cg.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    9   62.9   79.1   97.3  570.3 ^ clkbuf_0__032231_/Y (BUFx16f_ASAP7_75t_L)

The key table's coarse gate, an ICGx1, drove its tree's root buffer and the
eight key-table SRAMs' clock buffers: the early-clock walk for the SRAMs had
climbed past the root buffer to the gate's own output, where fix-3's walk
had stopped one net lower. The walk now never takes a clock gate's output
(``fd0ae4e``). The key-table SRAMs are then tapped below the root buffer, as
in fix-3, and the tree step's slack went from -117.1 to -33.6 ps.

Stage results
=============

Slack in ps at the slow corner for setup and the fast corner for hold,
worst over both modes, from the stage reports of the layout session:

=======================  ========  ========  ======  ==========
Stage                    Setup     TNS (ns)  Hold    Area (um2)
=======================  ========  ========  ======  ==========
placed                   -33.7     -0.79     n/a     33,497
placed, global routes    -51.4     -1.21     n/a     33,497
after the tree           -33.6     -5.98     +8.0    35,253
global route             -60.6     -13.2     -10.3   35,253
global route, repaired   -25.8     -1.28     +4.8    35,590
routed, extracted        -18.5     -0.14     +5.6    35,590
after the ECO            +5.8      0.0       +10.1   35,809
=======================  ========  ========  ======  ==========

The placed slack is 43 ps worse than fix-3's (+9.3 ps). The ECO stage took
the routed -18.5 ps to +5.8 ps in two rounds and undid a third. The router
left no violation, and the global route has no overflow on the real
capacity (502 gcell edges over the adjusted capacity, each with free tracks).
From the tree to the ECO database the layout took 12 minutes, and the final
stage 53 seconds.

Checks on fix-4
===============

- Sign-off's timing and electrical checks (so-slack18, ``--only
  slack,electrical``, 29 minutes): 36 of 36 slack items and 13 of 13
  electrical items pass. Setup +7.1 ps (SS), +86.4 ps (TT), +127.0 ps (FF)
  in the functional mode, worst at ``host_cpl_ready`` into a completion
  output clock gate; hold +13.8 ps (SS), +11.8 ps (TT), +5.8 ps (FF), worst
  from ``host_wdat_data[215]`` into the write-data buffer.
- These margins are smaller than fix-3's (+9.7 ps setup, +25.9 / +16.1 /
  +9.7 ps hold in so-full-16). No further repair was run on fix-4.
- Early sign-off on the placed DEF in ci18: lock, placement, exceptions,
  constrained and sdc pass.
- Equivalence in ci18 proved the placed database's netlist equal to the RTL
  (exit 0). The routed and ECO netlists of fix-4 were not proved in a run
  of their own; the whole sign-off run's equiv check compares the final
  netlist.
- Floorplan and scan check: 0 of 8 failed, with the outline item at
  192.24 x 250.02 um and 62.4% utilization.
- Route check against the empty pending list: after the ECO +5.8 ps and
  +10.1 ps, 0 router violations.

Rebuilt on a new machine
========================

The CI trial ci20 (``runs/ci_runs.rst``) and the ``make signoff`` of
so-rec20, each from a clean clone (``46bfd71`` and ``e272da2``), rebuilt
fix-4 at eight threads: every stage's slack and area equal the table
above, and so-rec20's final DEF equals ci20's byte for byte. so-rec20 is
the whole sign-off run of fix-4 (``runs/signoff_runs.rst``).

Margins against fix-3's
=======================

Sign-off reads +7.1 ps of setup (SS) and +5.8 ps of hold (FF) on fix-4,
against +9.7 and +9.7 on fix-3, so fix-3's margins, which closure aims to
keep, are not met. What was read and tried:

- Setup. The worst path runs from ``host_cpl_ready`` into the enable of a
  completion output clock gate. The input arrives 340 ps after the
  registers' mean clock arrival, and the gate is clocked 112 ps ahead of
  that reference, since it stands above the leaves of the tree, so the
  enable logic takes 142 ps (an input buffer, an OAI21, an AND2 and a
  chain of four inverters that spreads the enable) of what is left ahead of the gate's
  50 ps setup time. A scratch session on the tree-stage database of ci20
  listed 130 clock gates whose worst enable path starts at
  ``host_cpl_ready``, 113 of them under 10 ps of slack at that stage, and
  the next sign-off paths (+10.6 to +11.0 ps) run from the same port into
  the completion data registers. The ready input fans out to the whole
  completion output, so a repair of single paths gains little; a later
  clock for that group of gates (useful skew) or a registered ready are
  the changes that would move it. A registered ready was not tried; the
  late clock was (run late2 below).
- Hold. The worst paths run from ``host_wdat_data`` inputs into the
  write-data buffer (+5.8 to +9.0 ps at FF) and between the APB key window
  registers (+7.3 to +9.2 ps). The layout's own timing reads the ECO
  database's hold as +10.1 ps against sign-off's +5.8 ps.
- Run eco14 repeated the ECO stage on fix-4's routed database with a hold
  margin of 14 ps in place of 8 (``ECO_HOLD_MARGIN``, commit ``e272da2``).
  The layout's hold rose to +14.5 ps, but its setup fell from +5.8 to
  +2.5 ps on the same ``host_cpl_ready`` clock gate path (35,861 um2 of
  cells against 35,809). It was not taken, and no sign-off check ran on it.

Late clock for the port-enabled clock gates (run late2)
=======================================================

late2 is fix-4's placement with the tree stage of ``ff7bf51`` run with
``PORT_GATE_LATE_CELL=BUFx2_ASAP7_75t_R`` and ``PORT_GATE_LATE_SLACK=40``:
after the tree, each clock gate whose enable has at most 40 ps of setup
slack on a path from an input port gets a BUFx2 of its own before its clock
pin, which clocks the gate and the registers behind it later. 141 gates
took one. The rest of the flow ran as for fix-4 at eight threads.

=======================  ========  ======  ===================
Stage                    Setup     Hold    fix-4, setup / hold
=======================  ========  ======  ===================
after the tree           -32.6     +8.0    -33.6 / +8.0
global route             -47.1     -9.4    -60.6 / -10.3
global route, repaired   -16.2     +8.7    -25.8 / +4.8
after the ECO            +13.4     +12.5   +5.8 / +10.1
=======================  ========  ======  ===================

Sign-off's slack and electrical checks on late2's final layout
(``signoff run signoff/mee_slice.toml -j 8 --only slack,electrical,clocks
--out build/signoff/late2``) passed 36 of 36 and 13 of 13 items. Worst
slack, read from the check's path reports:

=========  ===================  ==================
Corner     Setup, ps            Hold, ps
=========  ===================  ==================
SS         +11.3 (fix-4 +7.1)   +30.6 (fix-4 +13.8)
TT         +91.9                +20.3 (fix-4 +11.8)
FF         +131.0               +12.0 (fix-4 +5.8)
=========  ===================  ==================

These are fix-3's margins or better at every corner (+9.7 ps setup;
+25.9, +16.1 and +9.7 ps hold). The worst setup paths are still from
``host_cpl_ready``, now into completion data registers (+11.3 ps) and a
clock gate (+12.9 ps); the worst hold path at FF is inside the tag unit.
The clocks check of the same run, which judges the skew of the port
registers that the late gates move, had not finished when it was stopped,
waiting on its constraint audits; the port skew of late2 is not known. late2 was not
taken as the layout of record, since so-rec20 had signed off fix-4; the
option is off by default, and taking it makes a new layout that needs its
own whole run and release run.
