=========
Floorplan
=========

``mee_slice`` is laid out as one flat rectangle, 1.3 times as tall as it is
wide, with the 13 SRAMs against three of its edges and the logic in the
middle. Write data enters from the host on the west edge and is staged in WS0
and WS1 beside those pins. Read data enters from memory on the east edge and
is staged in RS0 and RS1 beside those pins, with the tag store TS below them.
The key table, eight narrow SRAMs that every access reads, lies along the
south edge, which carries no pins. The lanes and the tweak file sit in the
centre between the two staging columns, and APB, the clocks and scan enter
from the north edge.

The flow lives in ``flow/`` and is run by ``make floorplan``, ``place``,
``cts``, ``route`` and ``final``. Each stage reads the database of the one
before and writes its own, ``build/mee_slice/N_stage.odb``. The figures on
this page name their layout. The tables of the outline, macros, rows, pins,
supply grid and hold buffers, and the clock tables, are from layout fix-5
(``runs/layout_fix5.rst``), the layout that the flow builds from commit
``0a61734`` on, of the netlist after the one RTL change after freeze:
127,166 cells and 30,622 flops with ``LANES`` at 2. The floorplan tables are
written by ``scripts/floorplan_tables.py`` from the final DEF and the
floorplan's DEF (``make floorplan-tables``), the clock tables by
``scripts/clock_breakdown.py`` (``make clock-breakdown``), both run on the
final database of the trial swap8h, whose final DEF the whole sign-off run
so-rec22 rebuilt byte for byte (``runs/signoff_runs.rst``). The drop
estimate, the clock trials and the earlier grids are from fix-3
(``runs/layout_fix3.rst``), the signed-off layout of the frozen netlist
(125,125 cells, 30,555 flops), and each says so. Both scripts are run again
on a new layout rather than edited by hand.

Outline
=======

The outline was derived once, at RTL freeze, from the frozen netlist, and is
fixed since: a core of 192.24 x 250.02 um in a die of 196.56 x 254.34 um
(49,993 um2). The locked limits bound the die to 50,000 um2. The netlist's
cells and macros, by the areas of their LEF outlines, are set at 62%
utilization of the core, and the core is 1.3 times as tall as it is wide.

=============================================  =====================
Item                                           Value
=============================================  =====================
standard cells (127,153 instances)             20,509.4 um2
SRAMs, 4 x 33.25 x 46.8 um                     6,224.4 um2
SRAMs, 9 x 16.72 x 21.6 um                     3,250.4 um2
sum                                            29,984.1 um2
cells and macros of the netlist at RTL freeze  29,807.6 um2
core area at 62%                               48,077 um2
core width, sqrt(48,077 / 1.3)                 192.31 um
core width on a 0.432 um step                  192.24 um (445 steps)
core height, 1.3 times, in 0.27 um rows        250.02 um (926 rows)
utilization of that core by this netlist       62.38%
die, with a 2.16 um margin all round           196.56 x 254.34 um
die area                                       49,993 um2
=============================================  =====================

The width step of 0.432 um is the least common multiple of the site
(0.054 um), the M1 and M3 track pitch (0.036 um) and the M4 and M5 track
pitch (0.048 um), so sites and tracks stand alike at both core edges. The
margin of 2.16 um is a whole number of rows and of M4 tracks. The outline
was derived from the 29,807.6 um2 of cells and macros in the frozen netlist
(125,112 standard cells and 13 macros as the floorplan's DEF holds them,
taps left out). The netlist of fix-4 and fix-5 fills the same core to 62.38%.

fix-5 is built on exactly this outline:

======================  ===============================
As built                Value
======================  ===============================
core                    192.24 x 250.02 um
die                     196.56 x 254.34 um (49,993 um2)
standard cells, placed  26,145.8 um2
utilization, final      74.11%
======================  ===============================

The 62% is a starting figure. The scan swap enlarges every flop by about a
quarter, and taps, the scan enable tree and the repairs of placement add the
rest: the placed design of fix-5 has 33,497 um2 with the macros, 70% of the
core (``reports/5_place.rpt``). The clock tree, hold repair, the repairs on
global routes and the ECO stage bring the standard cells to 26,145.8 um2,
74.11% with the macros (the table above).

Routing
-------

Signals are routed on M2 to M7, clocks on M4 to M7; M1 holds the cells' pins
and rails, which the router reaches only for pin access. M8 and M9 carry the
supply alone. Global routing keeps back 45% of M2, 25% of M3 and 20% of M4 to
M7 for pin access and the vias down to the cells.

Macros
======

``flow/macros.tcl`` finds each SRAM by its master and the instance name of
its wrapper, and places it so that its pin edge faces the logic that it
serves. A fakeram has all its pins on its left edge on M4, so R0 faces the
pins west and MY faces them east. Every position is on the 1 nm grid, and
every y position is a whole multiple of 0.048 um, which puts the pins on M4
tracks.

========  ======  ======  ================  =====================
Instance  Master  Orient  Origin (um)       Reason
========  ======  ======  ================  =====================
WS0       64x256  MY      2.160, 128.880    west edge, middle
WS1       64x256  MY      2.160, 79.920     west edge, below WS0
RS0       64x256  R0      161.150, 139.680  east edge, middle
RS1       64x256  R0      161.150, 90.720   east edge, below RS0
TS        128x64  R0      177.680, 66.960   east edge, below RS1
KT0       128x64  MY      2.160, 2.160      south-west corner
KT1       128x64  R0      33.500, 2.160     back to back with KT2
KT2       128x64  MY      50.220, 2.160     back to back with KT1
KT3       128x64  R0      81.560, 2.160     back to back with KT4
KT4       128x64  MY      98.280, 2.160     back to back with KT3
KT5       128x64  R0      129.620, 2.160    back to back with KT6
KT6       128x64  MY      146.340, 2.160    back to back with KT5
KT7       128x64  R0      177.680, 2.160    south-east corner
========  ======  ======  ================  =====================

The staging SRAMs stand flush with the west and east core edges, centred on
the core's height, with their pins facing the lanes. Two SRAMs of a column
stand 2.16 um apart. Abutted, the router could not reach the pins nearest the
shared edge without touching the neighbour's M4 supply bars (four violations
in the first scratch route, none since).

The key table is one row against the south edge. KT0 and KT7 stand in the
corners with their pins facing inward, and the six between stand in
back-to-back pairs, so that each pin edge faces exactly one other across a
channel. At the core width of 192.24 um each of the four channels is
14.62 um wide. Placing the row as four pairs would have turned two pin edges towards
the core edges and needed five channels in the same width.

Keep-outs
---------

* A hard placement blockage 2.16 um deep covers the front of every pin edge,
  so that the pins are left to the router. The rows end at the same line, so
  no end cap stands under it.
* The 2.16 um gaps in the staging and tag columns are hard blockages.
* The four key table channels are hard blockages, and hold no rows.
* A soft blockage 8.64 um tall, reaching 2.16 um past the channel on each
  side, stands over the mouth of each key table channel. Without it the placer fills the mouth
  with the logic of both SRAMs, and global routing overflows there.

Rows and taps
-------------

The tap stage cuts the rows 2.16 um beside and 1.08 um above and below every
macro, and drops any piece under 14 um, which would get no tap. The rows
beside the key table are dropped that way, since its channels are too narrow,
and each row beside the staging and tag columns keeps one piece between
them. Every row piece ends in a TAPCELL_ASAP7_75t_R. Within a row the taps
stand about 50 um apart, and those of neighbouring rows are staggered by
half that, so along each well, which two rows share, a tap stands every
25 um and every cell lies within the kit's 30 um of one.

====================================  ==================
Rows and taps                         Count
====================================  ==================
rows of the core                      926
rows with sites                       842, in 842 pieces
end caps                              1,684
taps                                  2,402
widest step between taps in a row     49.90 um
widest step along a well of two rows  24.95 um
====================================  ==================

Sign-off's placement check passed the taps of fix-3 on its placed DEF
(so-early-8) and on the final layout (so-full-16), those of fix-4 on its
placed DEF in CI (ci18) and on the final layout (so-rec20), and those of
fix-5 on the final layout (so-rec22).

Pins
====

``flow/pins.tcl`` puts every port on its edge in the order of the data flow,
and spreads each group over its share of the edge in proportion to its
size. A pin takes a track only where no supply strap of its layer lies within
a wire's reach, and M4 only where no SRAM stands against that edge, since the
SRAM's M4 obstruction runs to the core edge. Pins beside the staging columns
are therefore on M6.

=====  ===============================================================================================================  ======  ====
Edge   Groups, in order (north to south, west to east)                                                                  Layers  Pins
=====  ===============================================================================================================  ======  ====
west   ``host_req``, ``host_wdat``, ``host_cpl``                                                                        M4, M6  621
east   ``mem_req``, ``mem_wdat``, ``mem_cpl``                                                                           M4, M6  719
north  ``scan_in``, ``scan_en``, ``scan_mode``, ``presetn``, ``pclk``, APB, ``core_rst_n``, ``core_clk``, ``scan_out``  M5, M7  119
south  none                                                                                                             none    0
=====  ===============================================================================================================  ======  ====

The scan inputs take the west quarter of the north edge and the scan outputs
the east quarter. ``core_clk`` enters at the middle of the north edge
(x = 99.28 um, on M7), so that the tree starts from the centre line. The completion groups lie at the
south ends of the east and west edges, beside the read staging and tag store
that the memory completions feed, and the requests at the north ends.

Power grid
==========

There is one supply, VDD and VSS. ``flow/pdn.tcl`` builds a core grid from
the cell rails up to an M8 and M9 mesh, whose M9 straps are the block's
supply pins. M8 and M9 carry nothing else.

=====  ==========  ==========  ===================  ===========
Layer  Direction   Width (um)  Pitch of a net (um)  Offset (um)
=====  ==========  ==========  ===================  ===========
M1     horizontal  0.018       0.54 (rails)         rows
M2     horizontal  0.018       0.54 (rails)         rows
M5     vertical    0.216       5.4                  1.35
M6     horizontal  0.288       5.4                  1.35
M7     vertical    0.544       10.8                 1.35
M8     horizontal  1.6         10.8                 1.35
M9     vertical    1.6         10.8                 1.35
=====  ==========  ==========  ===================  ===========

The offset is that of the first VDD strap's centre from the core's edge.
VDD and VSS straps alternate at half the pitch. The small offsets put a pair
of straps of every layer within 10 um of each core edge. Vias join M1 to M2,
M2 to M5 (stacked through M3 and M4), and each upper pair. The M6 to M7
arrays use a cut pitch of 0.34 by 0.08 um, since the default arrays stand
34 nm apart where the rules want 45 nm, and the M8 to M9 arrays a pitch of
0.114 um, since the default arrays break the stream's spacing. The core
straps run over the SRAMs, whose supply pins are M4 bars across the macro,
and a macro grid drops vias from M5 onto those bars. The straps take about
10% of the M5 tracks, 13% of M6 and 11% of M7.

Drop estimate
-------------

The grid is sized for 3% static drop on each rail (18.9 mV at the slow
corner's 0.63 V). The current density is taken from the vectorless power of
fix-3 at the slow corner (``report_power`` on the final database and its
SPEF, every net toggling at 10%): 193.8 mW for the standard cells over the
38,589 um2 of core outside the SRAMs, which is 8.0 uA/um2. The sustained
workload draws less than a quarter of it: sign-off's power check gave 44.3 mW
for the cells over the workload (so-full-16), 1.8 uA/um2. The SRAMs' figures
(1.5 mW for a 64x256, 0.8 mW for a 128x64) come to 1.5 and 3.5 uA/um2 over
their outlines, below the cells'.

A VDD rail feeds the half rows on both sides, 0.54 um of height. Each layer
is taken as a wire loaded evenly and fed at both ends a pitch apart, whose
largest drop is i r p^2 / 8, and each via array as the current that it
gathers through its cuts. The layers' resistances are the kit's estimate
values, with M8 and M9 at the extraction rules' 8.4 and 8.9 ohm/um.

==============================  ==========
Part                            Drop (mV)
==============================  ==========
M1 and M2 rails                 0.44
V2 to V4 stacks under M5        1.07
M5 straps                       0.34
V5 arrays                       0.46
M6 straps                       0.83
V6 arrays                       0.48
M7 straps                       0.93
V7 and V8 arrays                0.10
M8 mesh                         0.26
sum, at the worst place         4.9 (0.78% of 0.63 V)
==============================  ==========

Each part is a current times a resistance, so the parts scale with the
density: these are the values worked out for the same grid at 8.2 uA/um2
(layout pnr-4), times 0.974.

The flow's own analysis (``flow/final.tcl``, fed at the M9 pins) reads more
where the logic is dense. On fix-3 at the slow corner and its vectorless
power (249 mW with the SRAMs) it gives for VDD a median drop of 1.3 mV,
14.4 mV at the 99th percentile and 23.1 mV (3.67%) at worst, and for VSS
1.8, 18.2 and 29.7 mV (4.72%), from ``build/mee_slice/reports/8_final_ir_*``.
The worst nodes lie in the rows just north of the key table (y = 32 to
60 um), the worst of all above KT0. The grid therefore meets the limit on
average but not there, at a power that overstates the workload. The
sign-off drop on the workload's power decides, at the typical corner's
0.7 V. It was 0.63% (4.41 mV) on VDD and 0.84% (5.90 mV) on VSS on fix-3
(so-full-16), and is 0.77% (5.39 mV) on VDD and 1.06% (7.39 mV) on VSS on
fix-5 (so-fix5pw and so-rec22), whose worst VSS node is a hold
buffer at the east edge just below TS. Two earlier grids are kept for
comparison, each on its own netlist and placement:

====================================================  ==========  ==========
Grid                                                  Worst VDD   Worst VSS
====================================================  ==========  ==========
M5 0.216 um and M6 at 10.8 um, offsets 2.7 to 5.4     93.3 mV     122 mV
M5 and M6 at 5.4 um, M7 to M9 offsets 5.4 um          22.6 mV     31.5 mV
M5 and M6 at 5.4 um, all offsets 1.35 um (fix-3)      23.1 mV     29.7 mV
====================================================  ==========  ==========

The first two rows show that the rails and their vias up to M5 carry most of
the drop, more than the hand estimate gives them. The next step, if sign-off asks for it, is a
tighter M5 pitch over the dense cluster or a lower placement density there.

Clocks
======

Both trees are built by ``flow/cts.tcl`` from LVT buffers (BUFx4 to BUFx12f,
BUFx16f at the root), without inverters, so that every net of a tree has the
clock's own polarity, and without copies of the clock gates. Skew is bounded
by 30 ps, the sign-off budget for registers on port paths, and clock pin
slew by 60 ps at the slow corner. Clock wires are estimated as M5 (19 ohm/um)
rather than the kit's 51 ohm/um average. After the tree the constraints are
read again with the clock propagated, so that port budgets count from the
tree's mean arrival, and setup and hold are repaired at both corners of both
modes at once with margins of 10 ps and 8 ps. The ECO stage on the routed
database repairs hold with a margin of 14 ps.

Before the tree is built, every clock gate whose enable an input data port
reaches (a port other than the clocks, resets and test inputs, traced by the
timer's fanout from the ports) becomes ICGx1_ASAP7_75t_SL, the SLVT gate of
the same size; 376 of the 4,195 inferred ``core_clk`` gates in fix-5. Such
a gate stands above its registers, so it is clocked ahead of their mean
arrival, from which the port budget counts, and its enable gets the budget
less that lead and less the gate's setup time. The SLVT gate has a shorter
enable setup time and drives its registers sooner, so the tree, which
balances the registers, clocks it later. In fix-4, with LVT gates, the
worst setup path of the block ran from ``host_cpl_ready`` into such a gate
(+7.1 ps in so-rec20); a buffer before the gate's clock pin instead moved
the port registers behind it past the port skew bar (``runs/layout_fix5.rst``). The layout reads the shift
constraints beside the functional ones, as a second mode with a scene at
each corner, so that hold is also repaired on the scan paths and on the paths
between the two clocks that the shift clock times as one (the key window
into the key-table SRAMs). ``scan_en`` and ``scan_mode`` keep the case
analysis of each mode.

The own clock check (``make check-clock``) on fix-5, in so-rec22's make
run, reads at the slow corner with the constraints' derates:

=========  ======  ===============  ===========
Clock      Sinks   Latency, slow    Skew, slow
=========  ======  ===============  ===========
core_clk   30,061  329.1 to 384.7   55.6 ps
pclk       562     293.9 to 311.5   17.6 ps
=========  ======  ===============  ===========

On fix-3 it read 347.4 to 395.8 ps and 48.4 ps of skew on ``core_clk``.
The tree builder's own reading of fix-5's tree was 316.5 to 352.5 ps and
36.0 ps of skew (``logs/6_cts.log``), without derates and on estimated wires.
Most registers sit behind two levels of gating: a coarse gate for each unit
and the 4,269 gates that synthesis inferred from register enables, 4,195 of
them on ``core_clk``. In fix-3, of the 29,994 ``core_clk`` registers,
26,414 were behind both levels, 1,979 behind a coarse gate alone, 1,407
behind an inferred gate alone, and 194 port registers took the clock
ungated; that count was not repeated on fix-5, where ``make check-gating``
puts 30,341 of the 30,622 flops behind 4,277 gates and 281 on a clock port.

Hold repair added 9,824 buffers after the tree in fix-5 (10,089 in fix-3),
3,942 on global routes and 3,495 in the ECO stage (``logs/6_cts.log``,
``7_route.log``, ``7_eco.log``). The final layout holds 17,279 cells that
repair names ``hold`` (17,857 in fix-4, 17,247 in fix-3), which reach, past
other buffers, these ends:

===================================  ======
Hold buffers, by the end they reach  Count
===================================  ======
register inputs, core_clk            9,242
register inputs, pclk                5,486
SRAM inputs                          1,522
other logic                          759
output ports                         205
clock gate enables                   65
all                                  17,279
===================================  ======

The ``pclk`` registers take many because that clock's uncertainty of 300 ps
applies to hold as well, and the ``core_clk`` registers include the scan
shift paths.

SRAM clocks
-----------

The SRAMs ask for 50 ps of hold on every input at every corner. The plan is
to clock them early enough to cover it rather than to pad some 1,700 inputs.
Their clock pins are therefore taken off before the tree, which would
otherwise put them on a macro tree of their own, and hung on the register
tree afterwards. Each gets a BUFx4 beside its clock pin, fed from its own
clock's tree: from the leaf net whose buffer stands nearest, up the tree
until the net arrives 35 ps (fast corner) plus a buffer's delay ahead of the
mean arrival of that tree's registers, or at the tree's root.

The walk never takes a coarse gate's own output, because the gate is an
ICGx1 sized for the one root buffer of its tree. On the netlist of fix-4 the
key tables' walk reached it in ci18, and eight SRAM buffers on the gate gave
a 620 ps slew, 280 ps of gate delay and -182 ps of setup slack at global
route on paths launched from the key table.

The offset is not reached. The walk ends at the first net below each coarse
gate, whose driver stands with the gate in the middle of its logic, and the
wire out to the SRAM and the BUFx4, which drives the macro's 25 fF clock pin,
cost what the walk gained. In fix-5 at the fast corner TS is clocked 36.8 ps
ahead of the mean of the ``core_clk`` registers, the key table 12.4 ps ahead
to 1.0 ps behind, and the four staging SRAMs 1.3 to 9.6 ps behind (35.8 ps,
3.6 ahead to 4.7 behind and 5.8 to 8.8 behind in fix-3). Hold repair pads
their inputs instead, with 1,522 buffers in fix-5 (2,448 in fix-4, 1,981 in
fix-3), and the worst setup
path into an SRAM meets by 13.1 ps at the slow corner (clock insertion,
below). A variant that put a
BUFx12f beside the tap's driver and drove the long wire from there was tried
on an earlier layout and clocked the SRAMs 30 to 85 ps late; it was dropped. A clock gate of their own beside each SRAM
column, fed from high in the tree, is the next thing to try, and needs the
RTL.

Clock insertion
---------------

``core_clk`` reaches its registers about 350 ps after its port at the slow
corner, 51% of the period, and 385 ps at the latest. The figures below are
from layout fix-5, measured by ``make clock-breakdown``
(``scripts/clock_breakdown.tcl`` in one timer session for each corner, on
the final database and its extracted SPEF, with the functional constraints).
Arrivals are the late ones, with the constraints' 5% derate on cells and
wires. Sign-off's clock check takes, for each register, the midway between
the early and the late arrival, and reports the mean; the "Midway" column is
that figure on the flow's own extraction. On fix-3 sign-off gave 339.9 ps
(so-full-16) where the script gave 336.7 ps. The own clock check's latest
figure is the latest late arrival at a flop.

======  =====  =====  =====  =====  ======  ======  ========  =========  ========
Corner  Flops  Min    Mean   Max    Spread  Midway  SRAM min  SRAM mean  SRAM max
======  =====  =====  =====  =====  ======  ======  ========  =========  ========
SS      30061  329.1  350.0  384.7  55.6    321.5   287.4     336.4      358.8
TT      30061  235.7  252.9  278.5  42.8    233.3   207.1     245.1      262.7
FF      30061  183.8  199.7  220.3  36.5    184.7   162.8     194.6      209.2
======  =====  =====  =====  =====  ======  ======  ========  =========  ========

All times are in ps. The SRAM columns are the 13 macro clock pins, which the
flops' figures leave out. The same measurement on the earlier layouts, at
the slow corner:

======  ======  =====  =====  =====  ======  ======  ========  =========  ========
Layout  Flops   Min    Mean   Max    Spread  Midway  SRAM min  SRAM mean  SRAM max
======  ======  =====  =====  =====  ======  ======  ========  =========  ========
fix-3   29,994  347.4  366.0  395.8  48.4    336.7   307.8     359.7      371.8
fix-4   30,061  323.2  347.4  392.9  69.7    319.0   288.4     364.9      381.0
fix-5   30,061  329.1  350.0  384.7  55.6    321.5   287.4     336.4      358.8
======  ======  =====  =====  =====  ======  ======  ========  =========  ========

fix-4 and fix-5 have two root buffers on the mean path where fix-3 had
three, and under four buffers between the gates where fix-3 had 4.2.

Where it goes
~~~~~~~~~~~~~

A typical path passes the port, two or three root buffers, the unit's coarse
gate, three to five buffers, an inferred gate and sometimes a leaf buffer.
Every buffer and gate costs about 20 to 45 ps at the slow corner, and the
wires between them little, so the insertion is a count of cells. The mean over
the flops of fix-5, with the mean number of buffers in brackets (fix-3:
root buffers 98.7 ps over 3.0, buffers between gates 143.5 ps over 4.2):

=============================  ===========  ===========  ==========
Mean over the flops (buffers)  SS           TT           FF
=============================  ===========  ===========  ==========
port to root buffer            31.5         23.2         18.9
root buffers                   84.2 (2.3)   62.0 (2.3)   49.6 (2.3)
coarse gate                    35.8         24.2         17.8
buffers between gates          141.6 (3.8)  103.2 (3.8)  82.3 (3.8)
fine gate                      31.5         21.9         16.5
leaf buffers                   25.3 (0.8)   18.3 (0.8)   14.5 (0.8)
insertion, mean                350.0        252.9        199.7
=============================  ===========  ===========  ==========

The port's share is the constraints' driving cell on the clock input
(BUFx4, 19.5 ps at the slow corner) and 100 um of wire down to the root
buffer near the centre of the die. Along the latest and a typical path (the
flop nearest the mean, as sign-off picks its reference register):

=====================  =========  ==========  =========  ==========  =========  ==========
Path                   SS latest  SS typical  TT latest  TT typical  FF latest  FF typical
=====================  =========  ==========  =========  ==========  =========  ==========
port to root buffer    31.5       31.5        23.2       23.2        18.9       18.9
root buffers           139.1      107.2       101.9      51.8        80.9       25.8
coarse gate            33.4       35.4        22.5       24.4        16.6       19.5
buffers between gates  125.4      141.5       91.2       130.2       72.8       115.9
fine gate              25.8       34.3        18.2       23.3        14.1       19.6
leaf buffers           29.5       0.0         21.5       0.0         16.9       0.0
insertion              384.7      350.0       278.5      252.9       220.3      199.7
=====================  =========  ==========  =========  ==========  =========  ==========

* SS latest: ``u_staging.read_data[698]$_DFFE_PP_``
* SS typical: ``u_tag_unit.slot_mask[355]$_DFFE_PP_``
* TT latest: ``u_staging.read_data[698]$_DFFE_PP_``
* TT typical: ``u_host_if.queue_data[1][25]$_DFFE_PP_``
* FF latest: ``u_staging.read_data[698]$_DFFE_PP_``
* FF typical: ``u_tracker.state[45][17]$_DFFE_PP_``

The same two paths at the slow corner, cell by cell. The wire column is the
wire into the cell, and the last row the wire into the register:

======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
SS latest flop                          Cell       Group          Wire  Cell delay  Arrival  Fanout  Slew  Place (um)
======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
``core_clk``                            port       port           0.0   0.0         0.0      1       58.5  -
``clkbuf_0_core_clk``                   BUFx16f_L  root           31.5  39.7        71.2     4       33.1  102.5,157.8
``clkbuf_1_0__f_core_clk``              BUFx12f_L  root           8.9   27.3        107.4    2       16.3  82.5,126.0
``clkbuf_leaf_1_core_clk``              BUFx8_L    root           1.4   36.0        144.7    2       33.1  83.6,106.0
``clkbuf_leaf_6_core_clk``              BUFx6f_L   root           2.2   23.4        170.4    1       10.6  109.3,107.1
``gen_gate[6].u_cg.u_icg``              ICGx1_R    coarse gate    0.2   33.1        203.7    1       39.8  108.9,106.8
``clkbuf_0__032226_``                   BUFx16f_L  between gates  0.2   42.9        246.8    12      66.8  109.8,107.6
``clkbuf_3_0__f__032226_``              BUFx6f_L   between gates  16.8  40.4        304.1    4       31.7  89.6,126.5
``clkbuf_leaf_3__032226_``              BUFx6f_L   between gates  1.9   23.2        329.2    1       10.6  99.9,134.1
``clockgate$_2604``                     ICGx1_L    fine gate      0.2   25.6        355.0    1       31.8  99.6,133.8
``clkbuf_0__034835_``                   BUFx16f_L  leaf           0.2   28.2        383.3    7       14.8  100.6,133.2
``u_staging.read_data[698]$_DFFE_PP_``  SDFHx1_R   sink           1.4   -           384.7    -       15.2  88.8,127.8
======================================  =========  =============  ====  ==========  =======  ======  ====  ===========

Along the tree 178.5 um from the root buffer, 43.7 um straight; 2 single-load buffers, 46.7 ps.

=======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
SS typical flop                          Cell       Group          Wire  Cell delay  Arrival  Fanout  Slew  Place (um)
=======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
``core_clk``                             port       port           0.0   0.0         0.0      1       58.5  -
``clkbuf_0_core_clk``                    BUFx16f_L  root           31.5  39.7        71.2     4       33.1  102.5,157.8
``clkbuf_1_1__f_core_clk``               BUFx12f_L  root           10.2  30.0        111.5    3       22.2  102.5,85.7
``clkbuf_leaf_4_core_clk``               BUFx6f_L   root           2.7   23.3        137.4    1       14.7  128.4,85.2
``gen_gate[5].u_cg.u_icg``               ICGx1_R    coarse gate    1.3   35.1        173.9    1       41.1  138.3,90.3
``clkbuf_0__032228_``                    BUFx16f_L  between gates  0.3   36.0        210.1    5       33.6  138.5,90.9
``clkbuf_2_1__f__032228_``               BUFx12f_L  between gates  7.3   35.3        252.8    7       36.6  149.8,71.7
``clkbuf_leaf_13__032228_``              BUFx12f_L  between gates  3.3   31.6        287.7    10      27.6  142.7,63.6
``clkbuf_leaf_86__032228_``              BUFx6f_L   between gates  0.8   26.9        315.4    3       18.5  146.0,66.6
``clockgate$_3100``                      ICGx1_L    fine gate      0.3   34.0        349.7    6       47.1  146.9,67.4
``u_tag_unit.slot_mask[355]$_DFFE_PP_``  SDFHx1_R   sink           0.3   -           350.0    -       47.1  146.6,64.9
=======================================  =========  =============  ====  ==========  =======  ======  ====  ===========

Along the tree 170.8 um from the root buffer, 137.0 um straight; 1 single-load buffers, 23.3 ps.

The root tree above the coarse gates carries some distance, since the
gates stand 20 to 110 um from the root buffer, but mostly balance. The
builder makes each coarse gate's branch as long as the longest, which is
that of the tracker (4.73 buffers below its gate, 15,461 flops) or the host
interface (4.71 buffers, over flops spread along the whole west edge).
Their gates take the clock first, at 76 and 103 ps. The staging gate,
51 um from the root buffer, has a branch of 2.91 buffers and takes the
clock at 171 ps, through the root buffer and three more, and its latest
flop is the latest path above:

================================  ===========  ========  =============  =====  =====  =====  =====
Coarse gate (SS)                  Place (um)   Clock in  Buffers below  Flops  Min    Mean   Max
================================  ===========  ========  =============  =====  =====  =====  =====
host                              118.3,173.2  103.2     4.71           1577   335.7  346.3  357.2
tracker                           105.0,197.0  76.0      4.73           15461  329.1  348.1  371.3
keys                              122.4,48.5   163.7     2.92           382    350.4  363.7  370.4
dispatch                          55.0,143.5   131.7     2.34           2271   335.1  349.1  360.0
lanes                             69.2,61.4    139.2     3.14           2762   342.9  350.3  359.5
tag                               138.3,90.3   138.7     3.53           1895   343.1  351.2  364.8
staging                           108.9,106.8  170.6     2.91           1054   358.3  368.9  384.7
mem                               140.9,141.3  130.0     3.85           1010   336.4  352.2  372.2
tweak                             58.9,78.7    150.3     3.00           2048   337.5  353.7  367.3
none (ungated or fine gate only)  -            -         -              1601   338.5  350.1  365.0
================================  ===========  ========  =============  =====  =====  =====  =====

On the routed wires those padded branches come out late: the staging and
key table flops arrive 14 to 19 ps after the mean on average, and their
latest (384.7 and 370.4 ps) 20 to 35 ps after it, although the builder, on
its own estimates and without derates, balanced the tree within 36.0 ps.

The SRAM branches leave the first net below their unit's coarse gate and
run to a BUFx4 beside the macro (6 to 27 ps of wire delay into it), which
drives the macro's 25 fF clock pin with 85 to 88 ps of slew and 69 to
81 ps of delay at the slow corner. They arrive with the flops, not before
them, but they are no detour that lengthens the insertion: the latest SRAM
(358.8 ps) is earlier than the latest flop.

==============================  =============  =============  =============
SRAM (against the flops' mean)  SS             TT             FF
==============================  =============  =============  =============
TS                              287.4 (-62.6)  207.1 (-45.8)  162.8 (-36.8)
KT7                             326.7 (-23.3)  236.8 (-16.1)  187.3 (-12.4)
KT6                             326.9 (-23.1)  236.9 (-16.0)  187.4 (-12.3)
KT5                             327.1 (-22.9)  237.0 (-15.9)  187.4 (-12.2)
KT4                             328.1 (-21.9)  238.1 (-14.8)  188.5 (-11.1)
KT3                             337.1 (-12.9)  246.8 (-6.1)   196.7 (-3.0)
KT2                             338.4 (-11.6)  248.0 (-4.9)   197.8 (-1.8)
KT1                             341.3 (-8.7)   250.7 (-2.2)   200.3 (+0.6)
KT0                             341.7 (-8.3)   251.1 (-1.8)   200.7 (+1.0)
RS1                             350.0 (-0.0)   254.1 (+1.1)   201.0 (+1.3)
RS0                             354.5 (+4.5)   258.6 (+5.7)   205.3 (+5.7)
WS1                             354.9 (+4.8)   258.9 (+6.0)   205.5 (+5.9)
WS0                             358.8 (+8.8)   262.7 (+9.7)   209.2 (+9.6)
==============================  =============  =============  =============

The gates themselves, and the power that the tree's cells draw with every
clock net toggling at the clock's rate (``report_power`` in the same
session, vectorless). The buffers between the gates are what the coarse
gates stop while the block is idle. The 376 SLVT gates are those that an
input port enables (Clocks, above):

=====================  =====  ======  ============  ============  ============
Gate                   Count  Fanout  SS            TT            FF
=====================  =====  ======  ============  ============  ============
coarse gate ICGx1 RVT  9      1.0     33.1 to 40.1  22.3 to 26.9  16.4 to 19.5
fine gate ICGx1 LVT    3819   4.1     18.8 to 46.8  13.1 to 31.5  10.0 to 22.9
fine gate ICGx1 SL     376    6.3     21.1 to 38.9  15.4 to 27.4  12.2 to 20.8
=====================  =====  ======  ============  ============  ============

=====================  =====  =======  =======  =======
Tree cells             Cells  SS (mW)  TT (mW)  FF (mW)
=====================  =====  =======  =======  =======
root buffers           165    1.26     1.58     2.11
coarse gate            9      0.02     0.03     0.04
buffers between gates  1095   12.47    15.86    21.04
fine gate              4195   6.58     7.78     10.40
leaf buffers           2008   4.46     5.29     7.06
SRAM buffer            13     0.22     0.27     0.34
=====================  =====  =======  =======  =======

Slack in the same sessions, on the flow's extraction (sign-off's slack check
on its own extraction read +19.3 ps of setup at SS and +15.3 ps of hold at
FF, so-swap8h and so-rec22):

============  ========  =======  ========  =======  ========  =======
Slack (ps)    SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
============  ========  =======  ========  =======  ========  =======
all           12.5      29.9     97.8      25.1     140.5     16.1
into srams    13.1      81.7     191.7     45.9     274.8     26.3
out of srams  115.8     125.3    196.3     139.8    236.0     147.3
============  ========  =======  ========  =======  ========  =======

Trials
~~~~~~

To see which part can be shortened, the tree step of ``flow/cts.tcl`` (the
tree and the SRAM buffers, without repair) was run again on fix-3's placed
database with one change at a time, and timed by the same script on
estimated wires (clock trials ct-0 to ct-7). The trials compare with each
other, not with the routed figures above, and their slack is before repair.
ct-0 is the unchanged step, which gave the same tree as fix-3.

=====  ======================================  ==========  ============  ============  ========
Trial  Change                                  Builder     SS mean, max  FF mean, max  SS setup
=====  ======================================  ==========  ============  ============  ========
ct-0   none                                    345 to 370  373.8, 397.2  216.6, 235.3  -97.2
ct-1   coarse gates ICGx4 LVT, not ICGx1 RVT   334 to 356  361.4, 393.3  213.9, 237.5  -84.6
ct-2   the builder may copy clock gates        345 to 370  373.8, 397.2  216.6, 235.3  -97.2
ct-3   leaves aim at 75 ps of slew, not 60     348 to 369  375.8, 403.0  223.3, 242.5  -111.1
ct-4   ct-1 and ct-3                           331 to 354  359.7, 394.2  213.3, 244.4  -95.1
ct-5   coarse gates taken out, one gate level  300 to 314  323.5, 341.2  190.7, 201.1  -80.1
ct-6   tracker's coarse gate split in four     345 to 370  375.5, 399.8  217.8, 240.8  -116.8
ct-7   every coarse gate split in four         363 to 389  401.9, 555.6  236.0, 299.7  -327.6
=====  ======================================  ==========  ============  ============  ========

"Builder" is the tree builder's own latency range. In ct-2 the builder made no
copy. In ct-6 the tracker's four branches came out one or two levels shallower
(3.2 to 4.5 buffers below their gates), and
the root then delayed them to the host interface's branch, so nothing was
gained; in ct-7 the 35 gates made the root deeper. Hold before repair was about the
same in every trial (-263 to -266 ps at the slow corner, -287 to -288 ps at
the fast one).

Without the coarse gates (ct-5) the tree is 50 ps shorter at the slow corner
and 26 ps at the fast one, but the 1,003 buffers above the inferred gates
then run while the block is idle: 19.0 mW at the typical corner against the
1.5 mW that the root draws now. The own check on fix-3 puts idle power at
4.8 mW of 57.2 mW (8.35%, limit 15%), so one gate level would take idle to about 22 mW,
near 40%. The two levels are what the idle limit costs, and they stay.

A stronger SRAM buffer was tried on fix-3's routed wires
(``scripts/clock_breakdown.py --swap 'sram_clock_*' BUFx12f_ASAP7_75t_L``):
the SRAMs then arrive 25 to 37 ps ahead of the flops' mean at the slow
corner (TS 90 ps) but only 1 to 13 ps at the fast one (TS 51 ps), since the
tree's delays scale with the corner and the SRAM views, typical only, do
not. Setup into the SRAMs fell from +15.3 to -15.2 ps at the slow corner,
hold into them rose from +21.5 to +33.1 ps at the fast one, and the larger
buffers, on the first nets below the coarse gates, took the block's worst
hold at the fast corner from +10.1 to +2.8 ps. An early SRAM clock that
covers the views' hold at the fast corner costs two to three times as much
setup at the slow one.

Proposals
~~~~~~~~~

Of the tree's parts, only the coarse gates' cell is slower than it needs to
be at no cost elsewhere. The clock gate
wrapper (``rtl/clock_gate.sv``) instantiates ICGx1_ASAP7_75t_R, an RVT cell of
the smallest drive, where the plan builds the clock tree of LVT cells; it
drives only the BUFx16f at the head of its branch, 33 to 39 ps at the slow
corner. ICGx4_ASAP7_75t_L in the wrapper (ct-1) takes the mean insertion down
by 12 ps at the slow corner and 3 ps at the fast one, for nine larger
cells, and needs a new synthesis and the equivalence proof. Its effect on
slack comes through the derates: the timer takes off only the common part
of two clock paths, and registers of two units part at the root buffer
(67 ps at the slow corner), so the rest of each path carries 5% late on the
launch and 5% early on the capture, about 10% of the insertion. The port
budgets count from the mean arrival of the registers and see the same
10%. A tree 12 ps shorter is therefore worth about 1 ps of setup on
paths between units and from ports, such as the worst of fix-3
(``host_cpl_ready`` into the completion output's clock gates, +1.2 ps in
the ECO stage), and about 0.3 ps of hold at the fast corner; ct-1 read
12.6 ps better before repair, which overstates it. For the gates that
an input port enables, the SLVT gate of fix-5 (Clocks, above) took that
path's cost off at its cause, the gate's own setup time and lead, without
a new synthesis; the coarse gates' cell is unchanged.

Neither the builder's options tried (copies of gates, looser leaves) nor
split coarse gates shorten the tree. Taking out a gate level does, by 50 ps,
at more than four times the idle limit's margin. The padded keys and
staging branches, up to 30 ps late on the routed wires, are the one place
where an evening-out of the routed tree could take something off the
latest arrival; it has not been tried. A stronger SRAM buffer serves the
early SRAM clock, not the insertion, and is worth a layout run only with
the hold repair that it would spare.

Scan
====

``flow/scan.tcl`` edits the database: before placement each flop becomes
the scan flop of the same drive and threshold voltage (SDFH for DFFHQN), and
after a first placement by wire length the flops are stitched by place. The
order runs through the ``pclk`` flops, which sit at the APB pins, and then
through the ``core_clk`` flops along a serpentine of 2.7 um bands from the
north edge down, and is cut into 16 chains, of 1,913 or 1,914 flops in fix-5
(1,909 or 1,910 in fix-3). A DLLx1 lockup latch on ``pclk`` joins the two
clocks where a chain passes from one to the other (one latch in fix-5). A chain never ends on the first
stage of a synchronizer, nor on a flop that drives a port. SDFH has only QN,
so every flop stage inverts. The chains are written to
``build/mee_slice/scan_chains.txt`` and to the views. The scan output gates
and the lockup latches are marked do-not-touch, since repair would
otherwise fold a gate into other logic and the description would name a
cell that the netlist no longer has. Each gate drives its port through a BUFx2
of its own, also kept, because port buffering passes over the net of a kept
cell.

The clock gates that synthesis inferred come with their test enable tied
low; all 4,269 of them are put on ``scan_en``, so that every gate passes the
clock in shift. ``scan_en`` then drives about 35,000 pins through a tree of
four levels, split by place: BUFx4 for groups of up to 24 loads, BUFx12f
above, eight to a driver. ``scan_mode`` reaches only the 16 scan output
gates, which stand at the chains' last flops all over the core; it gets a
tree of the same kind with leaves of four gates under one BUFx12f, since on
the port's own net two gates saw 327 ps of slew (run fix-1). Port buffering
passes over both ports, which are under case analysis in both modes.

Placement and results
=====================

``flow/place.tcl`` places by timing after the chains are stitched, puts a
buffer on every port, repairs slew and load with 20% of each slew limit
and 10% of each load limit kept in hand (with the case analysis of
``scan_en`` and ``scan_mode`` lifted, since the timer gives their constant
nets no slew), repairs setup with a margin of 10 ps, legalizes, and judges the
result: a placement that misses by
more than 200 ps, or whose global route overflows, is not carried on. After
the tree, ``flow/route.tcl`` judges the global routes the same way at 150 ps.
pnr-4 was run with both stops at 300 ps, since the netlist was still moving.

After detailed routing, ``flow/eco.tcl`` repairs the routed database on
extracted parasitics: each round sizes or buffers the ends that still miss,
routes the changed nets again and extracts again, and a round that loses
slack is taken back. The stage writes the checker's violations on its wires,
and the final stage starts from its database. On the layout of run mm-1 it
took setup from -17.4 ps (extracted, before the ECO) to -6.3 ps and hold to
+10.3 ps in three minutes. Its rounds call the design repair only where a
slew or load limit is broken, so placement's 20% slew margin is not kept
on the routed wires: fix-5 has 26 outputs between 256 and 320 ps on the
flow's extraction, the worst an HB1xp67 hold buffer 33 um from an SRAM
pin (319.2 ps in sign-off). ``ECO_SLEW_LIMIT`` sets a slew limit for the
ECO stage alone; it is off by default, and at 256 ps (trial slew6,
``runs/layout_fix5.rst``) it brought sign-off's worst slew to 272.5 ps.

==================================  ============  ============  ============
Figure (fix-3, slow corner)         Placement     Global route  After ECO
==================================  ============  ============  ============
worst setup slack                   +9.3 ps       -9.6 ps       +1.2 ps
total negative slack                0.0 ns        -0.13 ns      0.0 ns
worst hold slack (fast corner)      n/a           7.0 ps        10.1 ps
utilization                         69%           74%           74%
global routing overflow             none          none          n/a
router violations (check_drc)       n/a           n/a           0
==================================  ============  ============  ============

Placement slack is with ideal clocks, global route slack after the repairs
on global routes, and the last column on extracted parasitics with the
coupling between wires, as the ECO stage reads them. Slack and hold are the
worst over both modes. On the same placement's global routes, before the
tree, setup read -14.6 ps; the tree then cost about 45 ps (-34.8 ps after
it), which the repairs on global routes and the ECO take back. Sign-off's
timing of fix-3 read +9.7 ps setup and +9.7 ps hold (so-te7). The flow from
placement to the ECO database took 17 minutes on 8 threads, and the final
stage with the GDS merge 5.5 (fix-3). final-3, the layout of the same
netlist before placement repaired setup, placed at -67.1 ps and ended at
-18.5 ps after the ECO.

Timing before the ECO stage is optimistic. On mm-1 the ECO stage read
-6.3 ps where sign-off read -9.9 ps, while a plain extraction without the
coupling read +32.8 ps. The paths left after the ECO of final-3 all started
at ``host_cpl_ready``, which arrives 340 ps into the cycle, and ended at the
enables of the completion output's clock gates, which are due a tree level
ahead of the registers.

Earlier runs, for comparison (pnr-4, func mode alone): placement
-74.0 ps, global route -65.8 ps, final -36.5 ps, hold 2.2 ps. In pnr-4 the
worst paths at placement were in the host write-data FIFO
(``u_host_if.u_wdat_fifo.count`` to its own next state, -74.0 ps) and in the
lane rounds (``round_state`` to ``middle_state``, -54.9 ps). After routing,
the worst is from ``scan_in[0]`` to the first stage of the APB reset
synchronizer, which starts chain 0 (-36.5 ps): the functional constraints
give the scan inputs a core_clk budget, and this one enters the ``pclk``
domain under the 680 ps bound on crossings. The next are the SRAM address
paths above.
