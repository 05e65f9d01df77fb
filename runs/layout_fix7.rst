===============================
Layout of the bounded mask queue
===============================

fix-7 is the layout of the RTL with the tag unit's mask queue bounded by
construction: ``dispatch`` reserves a place of the queue for every tweak it
decides and gets it back a cycle after the pop (``doc/spec.rst``, Tag unit
and tag store). At two lanes this adds a reservation counter of four bits,
two registered room flags and the registered pop report, 7 flops in all
(31,154 against fix-6's 31,147). The queue keeps its eight places at two
lanes. The outline, macros, pins, grid, constraints and the flow's stages
and settings are fix-6's.

Stage figures are the layout's own timing (worst setup and hold over both
modes and corners, in ps). The run is at eight threads.

lay7
====

The RTL of commit ``0c17378`` by fix-6's flow, in a clean clone with an
empty build folder. Synthesis counted 127,644 cells, 31,154 of them
registers, and put the latest path inside the tag unit's multiplier
(``hash_key`` into ``multiplicand``), not near the new counter. The stages
then ran as fix-6's did, with a smaller miss on global routes:

==============================  ===================  ===================
Stage                           lay5 (fix-6)         lay7 (fix-7)
==============================  ===================  ===================
Placement, setup                +18.8                +16.5
Tree, setup / hold              +2.2 / +8.0          +0.9 / +8.0
Global routes, setup / hold     -45.0 / -18.4        -14.0 / -13.3
Repaired, setup / hold          +3.7 / +2.1          -8.5 / -2.0
After the ECO stage             +15.7 / +14.6        +11.9 / +14.0
Cells after the ECO stage       36,299 um2           36,292 um2 (76%)
==============================  ===================  ===================

The router's check found 0 violations after the ECO stage. The global
route's congestion report lists 583 GCells with more wires than tracks,
against 2,856 on fix-6's final run (so-rel26). The whole make run took 15
minutes on this machine, where fix-6's took 36 on the machine of so-rec25.

Commit ``33ef3d5`` then sized the queue by lane count (``mask_places`` in
``mee_pkg``), eight places at two and three lanes and sixteen at four and
five. Synthesis of that RTL at two lanes wrote a netlist equal to lay7's
byte for byte, so the layout stages were not run again in lay7's build.
The make run of so-rec28, from an empty build folder at commit ``4b9789e``,
built an ECO database and a final DEF equal to lay7's byte for byte.

The whole sign-off run on fix-7 is described in ``runs/signoff_runs.rst``.
