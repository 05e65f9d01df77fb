=================
Layout fix-3
=================

fix-3 is the frozen RTL (``d25bc27``) laid out by the flow of ``42263ef``,
from the same synthesized netlist as final-3, fix-1 and fix-2 (125,125
cells). It was made in a clone of the repository with eight threads, from
the floorplan stage on. Its routed layout was the picture in ``runs/layout.png``
(M8 and M9 and the supply nets hidden) from commit ``9875e47`` until fix-4's
took its place; the repository's history keeps it.

Flow changes
============

Two faults were left on fix-2 and fix-1:

- The placed paths missed by up to 54.6 ps (fix-2). The worst ran through
  nets of 28 to 36 loads (``host_cpl_ready`` into the completion output's
  tag and opcode registers, the tracker's completion entry into the source
  ID) and through slow cells that placement's slew and load repair leaves in
  place, as no timing repair ran before the tree. Placement now repairs
  setup with the 10 ps margin of the later stages, ahead of legalization.
- Two scan output gates saw 327 ps of slew on the ``scan_mode`` net
  (so-timing-4 on fix-1). The port drove the 16 kept gates, which stand at
  the chains' last flops all over the core, with no buffer: port buffering
  passes over a port under case analysis, and slew repair does not buffer
  a port's own net. ``scan_mode`` now gets a buffer tree built by the same
  procedure as the ``scan_en`` tree: four BUFx4 leaves of four gates under
  one BUFx12f, which the port drives.

Stage results
=============

Slack in ps at the slow corner for setup and the fast corner for hold,
worst over both modes, from the stage reports of the layout session:

=======================  ========  ========  ======  ==========
Stage                    Setup     TNS (ns)  Hold    Area (um2)
=======================  ========  ========  ======  ==========
placed                   +9.3      0.0       n/a     33,361
placed, global routes    -14.6     -0.09     n/a     33,361
after the tree           -34.8     -2.6      +8.0    35,101
global route, repaired   -9.6      -0.13     +7.0    35,387
after the ECO            +1.2      0.0       +10.1   35,598
=======================  ========  ========  ======  ==========

The placed slack meets the target of 5% of the period (-34 ps), against
-54.6 ps on fix-2, for 4 um2 less cell area. The tree then costs about
45 ps: the worst path after it is in lane 0's round, launched by a flop
whose clock passes two clock gates and a leaf buffer more than its
capture flop's (65 ps later at the slow corner). Repair on global routes
and the ECO stage take it back. The router and the ECO stage's check left
no violation; the global route has no overflow on the real capacity (2,938
gcell edges over the adjusted capacity, each with free tracks). The layout
took 17 minutes from placement to the ECO database, and 5.5 minutes for
the final stage and the GDS merge.

Checks on fix-3
===============

- Sign-off's timing and electrical checks (so-te7, ``--only
  slack,electrical``, 27 minutes): setup +9.7 ps and hold +9.7 ps at every
  corner in both modes; 13 of 13 electrical items pass, the slew on the
  ``scan_mode`` net and the scan outputs' port buffers among them.
- Equivalence: the ECO netlist proved equal to the RTL (exit 0, 13 macros
  compared at their pins, ``scan_en`` held at 0).
- Early sign-off on the placed DEF (so-early-8): lock, placement,
  exceptions, constrained and sdc pass.
- Floorplan and scan check: 0 of 8 failed.
- The whole sign-off run (so-full-16, ``-j 4`` with swap, 252 minutes):
  SIGNOFF PASS, 28 checks passed and six not applicable; see the sign-off
  runs record.
- Route check against the empty pending list: routed slack -9.6 ps printed,
  0 router violations; after the ECO +1.2 ps and +10.1 ps, 0 violations.

``make checks`` on the final database:

============================  ==========================================  ========
Check                         Figure                                      Verdict
============================  ==========================================  ========
scan shift                    16 chains of 1,909 to 1,910 flops; each     pass
                              shifts its pattern in exactly its length
X after reset                 no unknown control output in 500 cycles,    pass
                              final and synthesized netlists
flops behind clock gates      99.08% (30,555 flops, 4,277 gates)          pass
SLVT share                    11.50% of 160,819 standard cells            pass
utilization                   62.02% at the floorplan, 73.82% final       pass
idle power                    4.77 of 57.19 mW, 8.35%                     pass
clock, slow corner            core_clk 395.8 ps insertion, 48.4 ps skew;  pass
                              pclk 261.9 ps, 16.4 ps
clock, fast corner            core_clk 231.5 ps, 35.2 ps; pclk 160.6 ps,  pass
                              10.8 ps
============================  ==========================================  ========
