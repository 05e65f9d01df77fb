=================
Integration notes
=================

``mee_slice`` is one flat hard block with 13 SRAM macros inside, closed at
680 ps on ``core_clk`` at the slow corner. The switch places 32 instances,
one for each address-interleaved slice of its eight x4 downstream ports.
This page is the reference for the owner of the top level: the views that
the block is handed over in, where its pins are, what its clocks, ports,
resets, scan chains and supply ask of the top, and what is still open.

Figures on this page are from layout fix-7, the RTL of ``0c17378`` with
the tag unit's mask queue bounded by construction, laid out by the flow of
fix-6 (``runs/layout_fix7.rst``). Each names the command or run that gave
it. Sign-off's figures are from so-rec28, the whole sign-off run of fix-7,
which printed SIGNOFF PASS (``runs/signoff_runs.rst``), and the register
spread and the scan shift test from ``make checks`` in the same make run,
which also built the views. Release 2.0 is the earlier layout fix-6, whose
figures are in ``runs/views_fix6.rst`` and ``doc/release.rst``. ``make views``, ``make checks`` and ``make
check-abstract`` write them again into the reports named below on any later
layout.

Views
=====

``make views`` builds the views from the final database into
``build/mee_slice/views``:

==============================  ===============================================  ===========
File                            Content                                          Size, fix-7
==============================  ===============================================  ===========
``mee_slice.gds``               routed layout merged with the cells' layouts     252 MB
``mee_slice.lef``               abstract: outline, pins, obstructions            0.27 MB
``mee_slice_slow.lib``          timing model at SS, 0.63 V, 100 C                3.9 MB
``mee_slice_fast.lib``          timing model at FF                               3.9 MB
``mee_slice.v``                 scan-inserted netlist, without taps and fillers  21 MB
``mee_slice.scan_chains``       chain description                                1.7 MB
``mee_slice.func.sdc``          constraints of the functional mode               4.6 kB
``mee_slice.shift.sdc``         constraints of scan shift                        2.8 kB
``mee_slice_slow.spef``         parasitics for the slow corner                   253 MB
``mee_slice_fast.spef``         parasitics for the fast corner                   253 MB
``mee_slice.power.txt``         power and clock gating table                     1 kB
==============================  ===============================================  ===========

The GDS holds the block's wiring and the kit's cell layouts. The SRAMs are
the kit's fakeram views, which have no layout, so their cells in the GDS
are empty.

The LEF has the 1,459 signal pins on M4 to M7 at the block's edges, and
the supply pins on the M9 straps. Every metal layer from M1 to M9 is
obstructed over the whole outline, except for 0.2 um around each signal
pin, where the top's wire reaches it, and except for the M9 straps
themselves. The top can therefore route nothing over the block, and its
M9 straps over the block must lie exactly on the block's. The obstructions
are drawn by ``scripts/abstract_obstructions.py``, since the layout tool's
own abstract covered most pins with them (``tools/README.rst``).

Each timing model was written in a session that loaded only that corner's
libraries, extracted the parasitics itself and wrote them as that corner's
SPEF. The kit has one set of extraction rules, so the two SPEF files hold
the same values. The models come from the functional constraints without
``set_driving_cell``, so no arc counts the block's own port driver, and
with ``scan_en`` and ``scan_mode`` at 0. They hold the block's derates of
5% on cells and wires and 10% on the SRAMs, whose view is typical only (see
Open items), so the top must not derate the block's cell again.

The netlist names every cell of the layout but the tap and filler cells,
and the chain description names its flops by their instance names. The SDC
files are the block's own. They source ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival`` and so name register clock pins inside the block, and
they serve flat timing of the block with its netlist and SPEF, and the top
times the block through the models.

Placing the block
=================

The outline is 196.56 by 254.34 um, with the core 2.16 um inside it on
every side. The origin must lie on a multiple of 0.192 um in x and y, the
least common multiple of the M4 to M7 track pitches (0.048 and 0.064 um),
so that every pin stands on a track of the top. ``make check-abstract``
places the block unmirrored at (19.2, 19.2) um, and no other orientation
has been checked.

The top's tracks must follow the kit's ``make_tracks.tcl`` from the top's
own origin, as the block's do. Nothing of the top may be placed or routed
over the outline, so the 32 instances need routing channels between them
for every signal that passes.

Pin map
=======

Pins are on the west, east and north edges, and the south edge has none.
Positions run from the block's south-west corner, along y on the west and
east edges and along x on the north edge. The map of fix-7, as ``make
check-abstract`` prints it from the LEF in so-rec28's make run, is that of
fix-3 to fix-6 as well:

==========  ================  =====  ======  ================
Edge        Interface         Pins   Layers  From, to (um)
==========  ================  =====  ======  ================
west        ``host_req``      72     M4, M6  221.05, 249.32
west        ``host_wdat``     259    M4, M6  119.12, 221.01
west        ``host_cpl``      290    M4, M6  5.01, 119.06
east        ``mem_req``       63     M4, M6  227.96, 249.32
east        ``mem_wdat``      323    M4, M6  118.22, 227.92
east        ``mem_cpl``       333    M4, M6  5.01, 118.16
north       ``scan_in``       16     M5, M7  5.00, 43.98
north       ``scan_en``       1      M5      46.38
north       ``scan_mode``     1      M5      49.12
north       ``presetn``       1      M7      53.07
north       ``pclk``          1      M7      53.52
north       APB               81     M5, M7  53.97, 95.10
north       ``core_rst_n``    1      M7      97.30
north       ``core_clk``      1      M7      99.28
north       ``scan_out``      16     M5, M7  147.42, 191.53
==========  ================  =====  ======  ================

The counts include each interface's valid and ready pins. A pin on M4 or M5 is
0.024 um wide and 0.084 um deep, one on M6 or M7 0.032 um wide and 0.07 um
deep, flush with the edge.

Abstract check
--------------

``make check-abstract`` (``scripts/check_abstract.tcl``) reads the views as
a top reads them: the kit's technology and cell LEFs, the block's LEF and
both models in a fresh OpenROAD session, a top netlist of one instance made
from the RTL's port list, and a floorplan with the block placed. It then
runs the router's pin access on every pin of the block. It fails on a pin
without an access point, a signal pin above M7, a pin under the block's own
obstruction, a layer from M1 to M7 left open beyond 0.2 um of its pins, a
supply pin off M9, or a pin that the LEF, the two models and the RTL do not
all have with one direction.

On fix-7, in so-rec28's make run, it passed: 1,459 pins in the RTL, the
LEF and both models, 5,659 access points and no pin without one, and M1
to M7 obstructed over 99.8% to 100% of the outline. ``make -f tests/cases/check_abstract.mk
check-abstract-fault`` builds two bad copies of that LEF, one with
``host_req_valid`` moved 10 um into the block and one without
``mem_cpl_valid``. On fix-4, whose LEF is the same, the first failed with
``pin host_req_valid on M4 lies under the obstruction``, the second with
``pin mem_cpl_valid is missing from the LEF``, and the good copy passed,
in 41 s for the three; CI runs the fault cases on the LEF of every layout it builds.
The layout tool's own abstract of fix-3 failed the check, with 1,456 signal
pins and all 36 M9 straps under its obstruction. That of fix-4 has not been
checked.

Clocks
======

``core_clk`` (680 ps) and ``pclk`` (10 ns) are asynchronous, and each has
one pin on the north edge. The port budgets count from the mean arrival of
each clock at the block's registers, so the top's tree must reach the
block's clock pin earlier than the top's own registers at the block's ports
by that mean insertion delay. The mean arrivals of fix-7 are from the
views' corner sessions (``reports/views_slow.rpt`` and ``views_fast.rpt``,
without a port driver), and the clock tree paths from the two models. The
register spread is from ``make check-clock`` with the SDC's BUFx4 at the
port, in so-rec28's make run:

====================================================  ========  ========
Figure, ps                                            SS        FF
====================================================  ========  ========
``core_clk`` mean register arrival                    308.5     186.7
``core_clk`` register spread                          51.9      33.4
``core_clk`` model's clock tree path, min to max      252.8     149.9
                                                      to 356.0  to 224.6
``pclk`` mean register arrival                        240.9     148.1
``pclk`` register spread                              15.1      9.9
``pclk`` model's clock tree path, min to max          227.2     140.6
                                                      to 256.6  to 161.7
====================================================  ========  ========

The model's clock tree paths are at zero input slew and include the SRAM
clock pins, which the tree reaches early (``doc/floorplan.rst``). The
insertion delay scales from SS to FF by 0.61 for ``core_clk`` and by 0.61
for ``pclk``. Where the insertion goes, buffer by buffer and per corner, is
in ``doc/floorplan.rst`` (Clock insertion). A top tree that balances the block at one corner misses by
the difference of the two trees' scaling at the other, so the top must
balance its registers at the block's ports against the block's mean arrival
at both corners, and check hold at FF with the models.

Port timing
===========

Every port is registered at the boundary. The slack below is the margin
left on the worst path of each interface when the top uses exactly its
budget, for setup at SS and hold at FF. It was timed with the constraints'
port drivers in the views' corner sessions of fix-7 (``make views`` in
so-rec28's make run). Sign-off's own timing of fix-7 (so-rec28) passed 36
of 36 slack items, with a worst setup slack of +13.4 ps at SS, from the
input ``host_wdat_valid`` into the write-data buffer's count, and a worst
hold slack of +9.6 ps at FF, inside the APB key window's scan path. At TT
the worst setup path runs from ``host_wdat_valid`` into a clock gate's
enable (+102.2 ps), at FF from ``host_cpl_ready`` into ``host_cpl_valid``
(+147.9 ps). Sign-off's clocks check of so-rec28 reads a port skew of
16.8 ps at SS, the worst over both modes and all corners, against the bar
of 34 ps in the functional mode.

=================  =====  ======  ============  =================  ================
Interface          Dir    Pins    Budget        Setup slack, SS    Hold slack, FF
=================  =====  ======  ============  =================  ================
``host_req``       in     71      340 ps        13.8 ps            22.6 ps
``host_req``       out    1       340 ps        84.2 ps            62.0 ps
``host_wdat``      in     258     340 ps        15.4 ps            17.9 ps
``host_wdat``      out    1       340 ps        97.3 ps            61.8 ps
``host_cpl``       in     1       340 ps        30.7 ps            28.8 ps
``host_cpl``       out    289     340 ps        37.4 ps            39.0 ps
``mem_req``        in     1       270 ps        140.0 ps           26.2 ps
``mem_req``        out    62      270 ps        100.2 ps           22.3 ps
``mem_wdat``       in     1       270 ps        28.3 ps            22.4 ps
``mem_wdat``       out    322     270 ps        49.8 ps            26.0 ps
``mem_cpl``        in     332     270 ps        23.4 ps            14.0 ps
``mem_cpl``        out    1       270 ps        113.0 ps           83.6 ps
APB                in     47      5 ns          3,552.2 ps         37.3 ps
APB                out    34      5 ns          3,688.7 ps         46.5 ps
scan, test inputs  in     18      340 ps        38.0 ps            22.8 ps
=================  =====  ======  ============  =================  ================

The least setup margin at a port is 13.8 ps on ``host_req`` and the least
hold margin 14.0 ps on ``mem_cpl``.

The budget is the maximum input or output delay outside the block, and
the minimum delay is 0 on every port, so the top must not change a port
before the block's mean register arrival. The scan outputs are held low by
``scan_mode`` in the functional mode and are timed only in shift mode,
with 2.5 ns budgets. The resets are timed by a bound of 680 ps from the
port to the first stage of their synchronizers.

Resets
======

Both resets are active low, asynchronous to the clocks and synchronized
inside. They can be asserted together or apart, in any order, and at
power-up both must be low together for at least two ``core_clk`` cycles. A
port can still take a transfer at the first three ``core_clk`` edges after
``core_rst_n`` falls, and such a transfer is lost with the accesses in
flight.

================  ==========  ==============  ==================================================
Reset             Clock       Minimum length  After release
================  ==========  ==============  ==================================================
``core_rst_n``    core_clk    8 cycles        host ``ready`` rises within 140 cycles
``presetn``       pclk        4 cycles        APB transfers are accepted again
================  ==========  ==============  ==================================================

What each reset does alone, as ``doc/interface.rst`` specifies it:

==================================  ==================================  ==================================
Part                                ``core_rst_n`` alone                ``presetn`` alone
==================================  ==================================  ==================================
tracker, lanes, ports, queues       cleared, accesses in flight lost    unchanged
error counters                      cleared                             unchanged
key table                           KT7 of every slot zeroed after      unchanged
                                    release, all slots disabled
host and memory channels            ``valid`` and ``ready`` low         unchanged
APB registers and key window        unchanged, a COMMIT whose transfer  SLOT and SLOT_CONFIG cleared, key
                                    has not completed is carried out    window data kept; a commit that
                                    after the scrub                     the core side has seen is carried
                                                                        out with its own slot fields
APB transfer in progress            waits with ``apb_pready`` low       abandoned
==================================  ==================================  ==================================

The memory-side port logic below the block must be reset by the same
``core_rst_n``, and memory must not answer after a core reset a request
made before it. Software must program the key slots again after every core
reset.

Scan
====

In shift mode the tester drives ``core_clk`` and ``pclk`` from one 200 MHz
shift clock, with ``scan_en`` and ``scan_mode`` at 1. In functional mode
both are held at 0, which the models assume. The 16 chains of fix-7 shift
from ``scan_in[n]`` to ``scan_out[n]``, as ``mee_slice.scan_chains`` lists
them:

======  ============  ================  =======  ================================================
Chain   Flops         Lockup latches    Length   Order
======  ============  ================  =======  ================================================
0       1,948         1, on ``pclk``    1,950    582 ``pclk`` flops, the latch, ``core_clk`` flops
1       1,948         none              1,949    ``core_clk`` flops
2-15    1,947 each    none              1,948    ``core_clk`` flops
======  ============  ================  =======  ================================================

The length counts every cell that the chain passes, the output gate
included. Every flop is an SDFH, which has only QN, so each flop stage
inverts the shifted data and a chain of n flops inverts it n times. The
lockup latch is a DLLx1 on ``pclk``, transparent while ``pclk`` is low.
Each chain ends in an AND2 gate with ``scan_mode``, which holds
``scan_out[n]`` low in functional mode, and a buffer to the port. Clock
gates pass the clock while ``scan_en`` is 1. ``make check-scan-shift`` on
fix-7, in so-rec28's make run, shifted a pattern through all 16 chains of
the final netlist (1,947 to 1,948 flops each), each in exactly its length.

The chain description has one line for each chain (number, scan input,
scan output, length) followed by one line for each cell in shift order
(instance, clock, kind: flop, lockup or gate).

Supply
======

There is one supply, VDD and VSS. The supply pins are the block's M9
straps, 1.6 um wide at a pitch of 10.8 um for each net: 18 VDD straps
whose left edges run from x = 2.71 um to 186.31 um, and 18 VSS straps from
x = 8.11 um to 191.71 um. They reach from y = 2.151 um to 252.71 um (VDD)
and 252.19 um (VSS). M8 holds the block's mesh and is obstructed.

The static drop is at most 3% on each rail from the bump to the cells, and
the drops of the block and the top add. so-rec28 read the block's own drop
on fix-7 at the workload's power (112.5 mW, typical corner), fed over all 18
M9 straps of each rail:

=====  ================  ============================
Rail   Drop, fix-7       Left for the top's grid
=====  ================  ============================
VDD    0.95% (6.65 mV)   2.05% (14.3 mV)
VSS    1.10% (7.71 mV)   1.90% (13.3 mV)
=====  ================  ============================

The millivolts are of the 0.7 V supply of the typical corner, at which the
sign-off command judges the drop. The top's grid must therefore hold every
point of every M9 strap within 1.90% of the supply on VSS and 2.05% on VDD,
at the current of all 32 slices. The block's figure assumes a strap fed
over its whole length, and a feed at fewer points adds drop along the strap
that counts against the top's share.

Power
=====

``mee_slice.power.txt`` holds the power of the final netlist with its
extracted parasitics at the typical corner, over the testbench's
``workload`` run (full load) and ``idle`` run, and the clock gating of the
final layout, from ``make check-idle-power`` and ``make check-gating``. On
fix-7 (``make views`` in so-rec28's make run):

==============================  ===================  ======
Figure                          Full load            Idle
==============================  ===================  ======
standard cells                  61.91 mW             5.01 mW
macros                          53.32 mW             1.68 mW
total                           115.23 mW            6.68 mW
==============================  ===================  ======

Idle power of the standard cells is 8.09% of full load (limit 15%), and
99.08% of the 31,154 flops sit behind 4,356 clock gates (limit 92%).
Sign-off's power check of fix-7 (so-rec28) read 112.5 mW at the typical
corner over its own workload window, with 59.2 mW in the macros.

Open items
==========

* The SRAMs have a typical view only. Both models carry their timing with
  a derate of 10%, and no SS or FF view of the SRAMs exists.
* The SRAM cells of the GDS are empty, since the fakeram views have no
  layout. DRC ran on the block without them.
* DRC of so-rec28 on fix-7 drew 104 of the die's 520 windows, as the
  sign-off command chooses, and 99,963 markers in 12 rules that stock
  blocks break too were not judged.
* LVS of so-rec28 on fix-7 traced the metal and vias to the cells' pins
  (0 shorts, 0 of 166,490 nets open). The kit has no device deck, so no
  device was extracted.
* The macros' power from their Liberty views (53.3 mW at full load) is
  about four times the 13.2 mW that the hand-off sheet assumes for the
  SRAMs.
* The SRAMs' early clock is not reached, and hold buffers pad their inputs
  instead (``doc/floorplan.rst``).
* The models hold the functional mode only. Scan shift at the top is timed
  flat with the shift constraints, the netlist and the SPEF.
* The port slack above is the layout tool's timing in the views' sessions.
  Its least port margins, 13.8 ps of setup on ``host_req`` and 14.0 ps of
  hold on ``mem_cpl``, lie near sign-off's worst setup path of the block
  (+13.4 ps, from ``host_wdat_valid``). Flat timing of a block
  inside a top read hold 4 to 6 ps worse than the block alone in the
  sign-off command's closing notes (ASAP7 at 20,000 cells and more), so the
  top should time the ``host_wdat``, ``host_req`` and ``mem_cpl`` inputs
  flat at both corners.
* The abstract check placed the block unmirrored at one origin. Mirrored
  instances have not been checked.
* Release 2.0 is the earlier layout fix-6 at commit ``4e1139a`` (so-rel26,
  ``doc/release.rst``), whose RTL still lets the mask queue overflow at
  four and five lanes. The views on this page are fix-7's, from so-rec28.
  No release run has been made on fix-7.
