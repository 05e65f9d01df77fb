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
supply grid and hold buffers, and the clock tables, are from layout fix-6
(``runs/layout_fix6.rst``), the layout of the mended RTL of commit
``7360db7``, after the second set of changes after freeze: 128,611 cells and
31,147 flops with ``LANES`` at 2. The floorplan tables are written by
``scripts/floorplan_tables.py`` from the final DEF and the floorplan's DEF
(``make floorplan-tables``), the clock tables by
``scripts/clock_breakdown.py`` (``make clock-breakdown``), both run on the
build that the make run of the whole sign-off run so-rec25 rebuilt (``make
signoff`` in a clean clone of commit ``e106be3``), and the tables are copied
here as the scripts print them. The other figures of fix-6 are from the
reports, logs and own checks of the same build, and its sign-off figures
from the whole sign-off run so-rec25 itself. The drop estimate, the clock trials
and the earlier grids are from fix-3 (``runs/layout_fix3.rst``), the
signed-off layout of the frozen netlist (125,125 cells, 30,555 flops), and
each says so. Both scripts are run again on a new layout rather than edited
by hand.

The signed-off layout is now fix-7 (``runs/layout_fix7.rst``), which adds 7
flops to fix-6 for the mask places of the tag unit and keeps fix-6's
outline, macros, pins, grid and flow. Its tables have not been copied into
this page, so the tables and figures here stay fix-6's. Its sign-off figures
are in the README and in ``runs/signoff_runs.rst`` (so-rec28), and its
clock and port figures in ``doc/integration.rst``.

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
standard cells (128,598 instances)             20,794.3 um2
SRAMs, 4 x 33.25 x 46.8 um                     6,224.4 um2
SRAMs, 9 x 16.72 x 21.6 um                     3,250.4 um2
sum                                            30,269.1 um2
cells and macros of the netlist at RTL freeze  29,807.6 um2
core area at 62%                               48,077 um2
core width, sqrt(48,077 / 1.3)                 192.31 um
core width on a 0.432 um step                  192.24 um (445 steps)
core height, 1.3 times, in 0.27 um rows        250.02 um (926 rows)
utilization of that core by this netlist       62.98%
die, with a 2.16 um margin all round           196.56 x 254.34 um
die area                                       49,993 um2
=============================================  =====================

The width step of 0.432 um is the least common multiple of the site
(0.054 um), the M1 and M3 track pitch (0.036 um) and the M4 and M5 track
pitch (0.048 um), so sites and tracks stand alike at both core edges. The
margin of 2.16 um is a whole number of rows and of M4 tracks. The outline
was derived from the 29,807.6 um2 of cells and macros in the frozen netlist
(125,112 standard cells and 13 macros as the floorplan's DEF holds them,
taps left out). The netlist of fix-6 fills the same core to 62.98%, that
of fix-4 and fix-5 to 62.38%.

fix-6 is built on exactly this outline:

======================  ===============================
As built                Value
======================  ===============================
core                    192.24 x 250.02 um
die                     196.56 x 254.34 um (49,993 um2)
standard cells, placed  26,704.7 um2
utilization, final      75.27%
======================  ===============================

The 62% is a starting figure. The scan swap enlarges every flop by about a
quarter, and taps, the scan enable tree and the repairs of placement add the
rest: the placed design of fix-6 has 33,909 um2 with the macros, 71% of the
core (``reports/5_place.rpt``). The clock tree, hold repair, the repairs on
global routes and the ECO stage bring the standard cells to 26,704.7 um2,
75.27% with the macros (the table above).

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
fix-5 on the final layout (so-rec22). On fix-6 (so-rec25) the farthest cell
from a tap lies 12.42 um away, against the limit of 30 um.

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
(so-full-16), and 0.77% (5.39 mV) on VDD and 1.06% (7.39 mV) on VSS on
fix-5 (so-fix5pw and so-rec22), whose worst VSS node is a hold buffer at
the east edge just below TS. On fix-6 it was 0.67% (4.7 mV) on VDD and
0.92% (6.47 mV) on VSS (so-rec25), the worst VSS node at the key table's
KT1. Two earlier grids are kept for comparison, each on its own
netlist and placement:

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
the same size; 246 of the 4,271 inferred ``core_clk`` gates in fix-6. Such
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

The own clock check (``make check-clock``) on fix-6, in so-rec25's make
run, reads at the slow corner with the constraints' derates
(``checks/final/clock/``):

=========  ======  ===============  ===========
Clock      Sinks   Latency, slow    Skew, slow
=========  ======  ===============  ===========
core_clk   30,565  331.9 to 373.5   41.7 ps
pclk       583     271.7 to 290.9   19.2 ps
=========  ======  ===============  ===========

On ``core_clk`` it read 329.1 to 384.7 ps and 55.6 ps of skew on fix-5
(so-rec22's make run), and 347.4 to 395.8 ps and 48.4 ps on fix-3.
The tree builder's own reading of fix-6's tree was 317.2 to 346.1 ps and
28.9 ps of skew (``logs/6_cts.log``), without derates and on estimated
wires. Most registers sit behind two levels of gating: a coarse gate for
each unit and the 4,348 gates that synthesis inferred from register
enables, 4,271 of them on ``core_clk``. Of the 30,565 ``core_clk``
registers of fix-6, 26,604 are behind both levels, 2,354 behind a coarse
gate alone, 1,407 behind an inferred gate alone, and 200 take the clock
ungated (``make clock-breakdown``, slow corner). In fix-3 the counts were
26,414, 1,979, 1,407 and 194 of 29,994. ``make check-gating`` puts 30,859
of the 31,147 flops of fix-6 behind 4,356 gates and 288 on a clock port
(``reports/power_gating.log``).

The hold repair after the tree added 9,752 buffers in fix-6, the one on
global routes 3,376 and the one in the ECO stage 3,614, and the setup
repairs of the tree and route stages put in 1,120 and 681 more as they went
(``logs/6_cts.log``, ``7_route.log``, ``7_eco.log``). In fix-3 the hold
repair after the tree added 10,089. The final layout holds 17,558 cells
that repair names ``hold`` (17,279 in fix-5, 17,857 in fix-4, 17,247 in
fix-3), which reach, past other buffers, these ends:

===================================  ======
Hold buffers, by the end they reach  Count
===================================  ======
register inputs, core_clk            8,355
register inputs, pclk                5,303
SRAM inputs                          2,243
other logic                          1,468
output ports                         149
clock gate enables                   40
all                                  17,558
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

The offset is not reached. For the key table and the staging SRAMs the
walk ends at the first net below the coarse gate. For TS in fix-6 it stops
one net lower, on a leaf net of the tag unit's branch, because by its
estimate of 15 ps for the new buffer that net is already early enough
(``reports/6_cts_sram_clocks.rpt``). Each of these nets has its driver
beside the gate, in the middle of the unit's logic, and the wire out to the
SRAM and the BUFx4, which drives the macro's 25 fF clock pin, cost what the
walk gained. In fix-6 at the fast corner TS is clocked 9.2 ps ahead of the
mean of the ``core_clk`` registers, the key table 0.7 ps ahead to 6.2 ps
behind, and the four staging SRAMs 6.5 to 11.6 ps behind (36.8 ps, 12.4
ahead to 1.0 behind and 1.3 to 9.6 behind in fix-5, and 35.8 ps, 3.6 ahead
to 4.7 behind and 5.8 to 8.8 behind in fix-3). Hold repair pads their
inputs instead, with 2,243 buffers in fix-6 (1,522 in fix-5, 2,448 in
fix-4, 1,981 in fix-3), and the worst setup path into an SRAM meets by
17.0 ps at the slow corner (clock insertion, below). A variant that put a
BUFx12f beside the tap's driver and drove the long wire from there was tried
on an earlier layout and clocked the SRAMs 30 to 85 ps late; it was dropped. A clock gate of their own beside each SRAM
column, fed from high in the tree, is the next thing to try, and needs the
RTL.

Clock insertion
---------------

``core_clk`` reaches its registers about 344 ps after its port at the slow
corner, 51% of the period, and 374 ps at the latest. The figures below are
from layout fix-6, measured by ``make clock-breakdown``
(``scripts/clock_breakdown.tcl`` in one timer session for each corner, on
the final database and its extracted SPEF, with the functional constraints)
on the build of so-rec25's make run, and the tables are copied as
``scripts/clock_breakdown.py`` prints them.
Arrivals are the late ones, with the constraints' 5% derate on cells and
wires. Sign-off's clock check takes, for each register, the midway between
the early and the late arrival, and reports the mean; the "Midway" column is
that figure on the flow's own extraction. On fix-3 sign-off gave 339.9 ps
(so-full-16) where the script gave 336.7 ps. The own clock check's latest
figure is the latest late arrival at a flop.

======  =====  =====  =====  =====  ======  ======  ========  =========  ========
Corner  Flops  Min    Mean   Max    Spread  Midway  SRAM min  SRAM mean  SRAM max
======  =====  =====  =====  =====  ======  ======  ========  =========  ========
SS      30565  331.9  344.3  373.5  41.6    316.3   324.9     340.2      353.9
TT      30565  240.3  248.8  271.7  31.4    229.4   236.2     250.4      260.0
FF      30565  187.2  196.5  217.4  30.2    181.6   187.2     200.7      208.1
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
fix-6   30,565  331.9  344.3  373.5  41.6    316.3   324.9     340.2      353.9
======  ======  =====  =====  =====  ======  ======  ========  =========  ========

fix-4 and fix-5 have two root buffers on the mean path where fix-3 had
three, and under four buffers between the gates where fix-3 had 4.2. fix-6
has 1.8 root buffers and 3.4 buffers between the gates on the mean path.

Where it goes
~~~~~~~~~~~~~

A typical path passes the port, one to three root buffers, the unit's coarse
gate, two to five buffers, an inferred gate and sometimes a leaf buffer.
Every buffer and gate costs about 20 to 45 ps at the slow corner, and the
wires between them little, so the insertion is a count of cells. The mean over
the flops of fix-6, with the mean number of buffers in brackets (fix-3:
root buffers 98.7 ps over 3.0, buffers between gates 143.5 ps over 4.2):

=============================  ===========  ===========  ==========
Mean over the flops (buffers)  SS           TT           FF
=============================  ===========  ===========  ==========
port to root buffer            30.1         22.1         17.9
root buffers                   79.7 (1.8)   59.0 (1.8)   47.5 (1.8)
coarse gate                    38.9         26.1         19.0
buffers between gates          137.9 (3.4)  100.7 (3.4)  80.6 (3.4)
fine gate                      31.3         21.7         16.3
leaf buffers                   26.6 (0.8)   19.2 (0.8)   15.2 (0.8)
insertion, mean                344.3        248.8        196.5
=============================  ===========  ===========  ==========

The port's share, 30.1 ps at the slow corner, is the constraints' driving
cell on the clock input (BUFx4) and about 90 um of wire down to the root
buffer, which stands at the middle of the die's width, 86 um below the north
edge. Along the latest and a typical path (the
flop nearest the mean, as sign-off picks its reference register):

=====================  =========  ==========  =========  ==========  =========  ==========
Path                   SS latest  SS typical  TT latest  TT typical  FF latest  FF typical
=====================  =========  ==========  =========  ==========  =========  ==========
port to root buffer    30.1       30.1        22.1       22.1        17.9       17.9
root buffers           126.6      92.5        93.5       32.3        77.3       25.7
coarse gate            34.6       41.3        23.3       27.2        18.1       19.8
buffers between gates  147.9      121.9       109.2      123.2       83.5       100.8
fine gate              34.4       29.4        23.7       19.9        20.7       16.3
leaf buffers           0.0        29.2        0.0        24.1        0.0        16.0
insertion              373.5      344.3       271.7      248.8       217.4      196.5
=====================  =========  ==========  =========  ==========  =========  ==========

* SS latest: ``u_staging.read_data[759]$_DFFE_PP_``
* SS typical: ``gen_lane[0].u_lane.mixed_key[66]$_DFFE_PP_``
* TT latest: ``u_staging.read_data[759]$_DFFE_PP_``
* TT typical: ``u_tracker.entry_addr[13][38]$_DFFE_PP_``
* FF latest: ``u_key_table.block_data[36]$_DFFE_PP_``
* FF typical: ``u_tracker.send_pick_entry[4]$_DFFE_PP_``

The same two paths at the slow corner, cell by cell. The wire column is the
wire into the cell, and the last row the wire into the register:

======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
SS latest flop                          Cell       Group          Wire  Cell delay  Arrival  Fanout  Slew  Place (um)
======================================  =========  =============  ====  ==========  =======  ======  ====  ===========
``core_clk``                            port       port           0.0   0.0         0.0      1       56.5  -
``clkbuf_0_core_clk``                   BUFx16f_L  root           30.1  39.0        69.1     3       34.3  96.4,168.1
``clkbuf_leaf_1_core_clk``              BUFx12f_L  root           9.2   34.5        112.7    5       36.2  121.3,143.5
``clkbuf_leaf_3_core_clk``              BUFx4_L    root           6.8   37.0        156.4    1       15.9  101.9,110.8
``gen_gate[6].u_cg.u_icg``              ICGx1_R    coarse gate    0.2   34.4        191.1    1       38.9  101.4,110.6
``clkbuf_0__032751_``                   BUFx16f_L  between gates  0.2   44.6        235.9    12      76.8  102.5,110.3
``clkbuf_2_2__f__032751_``              BUFx12f_L  between gates  21.8  41.3        299.0    9       35.3  116.6,138.6
``clkbuf_leaf_55__032751_``             BUFx8_L    between gates  2.6   36.3        337.9    3       19.9  130.7,139.2
``clockgate$_2634``                     ICGx1_L    fine gate      1.2   34.1        373.2    6       46.7  126.1,134.1
``u_staging.read_data[759]$_DFFE_PP_``  SDFHx1_R   sink           0.3   -           373.5    -       46.7  126.4,131.1
======================================  =========  =============  ====  ==========  =======  ======  ====  ===========

Along the tree 173.8 um from the root buffer, 67.0 um straight; 1 single-load buffers, 37.0 ps.

==============================================  =========  =============  ====  ==========  =======  ======  ====  ==========
SS typical flop                                 Cell       Group          Wire  Cell delay  Arrival  Fanout  Slew  Place (um)
==============================================  =========  =============  ====  ==========  =======  ======  ====  ==========
``core_clk``                                    port       port           0.0   0.0         0.0      1       56.5  -
``clkbuf_0_core_clk``                           BUFx16f_L  root           30.1  39.0        69.1     3       34.3  96.4,168.1
``clkbuf_leaf_0_core_clk``                      BUFx12f_L  root           12.4  35.0        116.4    4       36.8  94.9,83.8
``gen_gate[4].u_cg.u_icg``                      ICGx1_R    coarse gate    6.2   41.0        163.6    1       41.4  66.8,73.6
``clkbuf_0__032754_``                           BUFx16f_L  between gates  0.3   36.9        200.7    5       36.9  67.4,72.8
``clkbuf_2_4__f__032754_``                      BUFx12f_L  between gates  8.5   36.0        245.3    11      36.0  95.6,52.8
``clkbuf_leaf_30__032754_``                     BUFx6f_L   between gates  2.5   36.6        284.4    6       36.6  98.9,52.2
``clockgate$_3549``                             ICGx1_L    fine gate      1.3   29.2        315.0    1       32.6  101.5,53.9
``clkbuf_0__036305_``                           BUFx16f_L  leaf           0.2   28.4        343.5    7       14.8  102.2,53.6
``gen_lane[0].u_lane.mixed_key[66]$_DFFE_PP_``  SDFHx1_R   sink           0.8   -           344.3    -       14.9  106.9,55.8
==============================================  =========  =============  ====  ==========  =======  ======  ====  ==========

Along the tree 189.8 um from the root buffer, 122.8 um straight; 0 single-load buffers, 0.0 ps.

The root tree above the coarse gates carries some distance, since the
gates stand 16 to 112 um from the root buffer, but mostly balance. The
builder makes each coarse gate's branch as long as the longest, which in
fix-6 is that of the tracker (4.17 buffers below its gate, 15,589 flops),
and the tracker's gate takes the clock first, at 74 ps, straight from the
root buffer. In fix-5 the host interface's branch was as long (4.71
buffers), and in fix-6 it has 2.22. The staging gate, 58 um from the root
buffer, has a branch of 2.83 buffers and takes the clock at 157 ps, through
the root buffer and two more, and its latest flop is the latest path
above:

================================  ===========  ========  =============  =====  =====  =====  =====
Coarse gate (SS)                  Place (um)   Clock in  Buffers below  Flops  Min    Mean   Max
================================  ===========  ========  =============  =====  =====  =====  =====
host                              105.8,155.7  119.4     2.22           1577   333.9  348.0  359.1
tracker                           82.3,201.8   74.4      4.17           15589  332.9  342.1  361.0
keys                              103.6,56.0   155.1     2.87           382    346.7  354.1  365.5
dispatch                          136.8,147.0  116.0     3.03           2271   336.0  346.7  355.2
lanes                             66.8,73.6    122.5     3.14           2764   334.8  346.1  359.8
tag                               136.9,91.7   124.1     3.64           2255   334.6  345.9  356.0
staging                           101.4,110.6  156.6     2.83           1054   346.9  359.4  373.5
mem                               131.9,133.2  148.7     2.86           1018   333.9  347.4  361.1
tweak                             59.9,86.3    122.5     2.32           2048   334.9  344.9  352.7
none (ungated or fine gate only)  -            -         -              1607   331.9  338.9  350.4
================================  ===========  ========  =============  =====  =====  =====  =====

On the routed wires those padded branches come out late: the staging and
key table flops arrive 10 to 15 ps after the mean on average, and their
latest (373.5 and 365.5 ps) 21 to 29 ps after it, although the builder, on
its own estimates and without derates, balanced the tree within 28.9 ps.

The SRAM branches leave the first net below their unit's coarse gate (TS
one net lower) and run to a BUFx4 beside the macro (10 to 31 ps of wire
delay into it), which drives the macro's 25 fF clock pin with 85 to 88 ps
of slew and 72 to 84 ps of delay at the slow corner. They arrive with the
flops, not before them, but they are no detour that lengthens the
insertion: the latest SRAM (353.9 ps) is earlier than the latest flop.

==============================  =============  =============  =============
SRAM (against the flops' mean)  SS             TT             FF
==============================  =============  =============  =============
TS                              324.9 (-19.4)  236.2 (-12.6)  187.2 (-9.2)
KT4                             332.5 (-11.9)  244.2 (-4.6)   195.7 (-0.7)
KT5                             333.7 (-10.6)  245.6 (-3.3)   197.0 (+0.5)
KT3                             334.9 (-9.4)   247.0 (-1.8)   198.3 (+1.9)
KT2                             336.6 (-7.7)   248.7 (-0.2)   199.9 (+3.4)
KT7                             338.2 (-6.1)   250.4 (+1.6)   201.7 (+5.2)
KT6                             338.5 (-5.8)   250.7 (+1.8)   201.9 (+5.4)
KT1                             339.3 (-5.0)   251.3 (+2.5)   202.5 (+6.1)
KT0                             339.4 (-4.9)   251.5 (+2.6)   202.7 (+6.2)
RS1                             348.2 (+3.9)   254.7 (+5.9)   202.9 (+6.5)
WS1                             350.7 (+6.3)   257.0 (+8.2)   205.2 (+8.7)
RS0                             351.9 (+7.6)   258.1 (+9.3)   206.2 (+9.7)
WS0                             353.9 (+9.6)   260.0 (+11.2)  208.1 (+11.6)
==============================  =============  =============  =============

The gates themselves, and the power that the tree's cells draw with every
clock net toggling at the clock's rate (``report_power`` in the same
session, vectorless). The buffers between the gates are what the coarse
gates stop while the block is idle. The 246 SLVT gates are those that an
input port enables (Clocks, above):

=====================  =====  ======  ============  ============  ============
Gate                   Count  Fanout  SS            TT            FF
=====================  =====  ======  ============  ============  ============
coarse gate ICGx1 RVT  9      1.0     33.9 to 49.6  22.8 to 32.6  16.7 to 23.1
fine gate ICGx1 LVT    4025   4.2     19.0 to 43.1  13.2 to 29.4  9.8 to 21.8
fine gate ICGx1 SL     246    6.6     20.9 to 38.3  15.2 to 27.0  12.1 to 20.5
=====================  =====  ======  ============  ============  ============

=====================  =====  =======  =======  =======
Tree cells             Cells  SS (mW)  TT (mW)  FF (mW)
=====================  =====  =======  =======  =======
root buffers           82     1.04     1.32     1.74
coarse gate            9      0.02     0.03     0.04
buffers between gates  1126   12.76    16.21    21.61
fine gate              4271   6.28     7.49     9.98
leaf buffers           1924   4.29     5.11     6.77
SRAM buffer            13     0.22     0.27     0.34
=====================  =====  =======  =======  =======

Slack in the same sessions, on the flow's extraction. Sign-off's slack check
on its own extraction read +19.3 ps of setup at SS and +15.3 ps of hold at
FF on fix-5 (so-swap8h and so-rec22), and +11.2 ps and +9.9 ps on fix-6
(so-rec25).

============  ========  =======  ========  =======  ========  =======
Slack (ps)    SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
============  ========  =======  ========  =======  ========  =======
all           17.0      31.5     108.8     23.4     149.5     14.6
into srams    17.0      93.5     189.0     52.0     280.3     21.0
out of srams  88.7      138.4    161.4     154.1    198.0     161.6
============  ========  =======  ========  =======  ========  =======

The constraints pick the register that the port budgets count from, the
one nearest the mean arrival, when they are read, from the wires known
then. The script therefore reads them again once the SPEF is annotated,
and then the SPEF once more, so that the register is chosen on the
extracted wires as in sign-off; it prints the register of both reads
(``REFERENCE`` lines). At SS the first read, without wires, chose
``u_staging.read_data[389]``, which arrives at 366.1 ps on the extracted
wires, 21.8 ps after the flops' mean late arrival of 344.3 ps, so paths
from input ports read about that much worse: -6.9 ps on
``host_wdat_data[197]`` (``make clock-breakdown`` of commit ``ad37fe9``).
On the second read (``u_host_if.u_wdat_fifo.slot_data[1][193]``) the worst
setup path at SS goes into an SRAM (+17.0 ps), near the final stage's
+15.7 ps (``reports/8_final.rpt``); sign-off's +11.2 ps, on its own
extraction, is ``host_wdat_data[28]`` into the write-data buffer.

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
north edge down, and is cut into 16 chains, of 1,946 or 1,947 flops in fix-6
(1,913 or 1,914 in fix-5, 1,909 or 1,910 in fix-3). A DLLx1 lockup latch on
``pclk`` joins the two clocks where a chain passes from one to the other
(one latch, in chain 0, in fix-6). A chain never ends on the first
stage of a synchronizer, nor on a flop that drives a port. SDFH has only QN,
so every flop stage inverts. The chains are written to
``build/mee_slice/scan_chains.txt`` and to the views. The scan output gates
and the lockup latches are marked do-not-touch, since repair would
otherwise fold a gate into other logic and the description would name a
cell that the netlist no longer has. Each gate drives its port through a BUFx2
of its own, also kept, because port buffering passes over the net of a kept
cell.

The clock gates that synthesis inferred come with their test enable tied
low; all 4,348 of them in fix-6 are put on ``scan_en``, so that every gate
passes the clock in shift. ``scan_en`` then drives about 35,500 pins through
a tree of four levels, split by place: BUFx4 for groups of up to 24 loads,
BUFx12f above, eight to a driver. ``scan_mode`` reaches only the 16 scan
output gates, which stand at the chains' last flops all over the core; it
gets a tree of the same kind with leaves of four gates under one BUFx12f,
since on the port's own net two gates saw 327 ps of slew (run fix-1). Port
buffering passes over both ports, which are under case analysis in both
modes.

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
on the routed wires: fix-5, built without a limit of that stage's own, had
26 outputs between 256 and 320 ps on the flow's extraction, the worst an
HB1xp67 hold buffer 33 um from an SRAM pin (319.2 ps in sign-off).
``ECO_SLEW_LIMIT`` sets a slew limit for the ECO stage alone. At 256 ps
(trial slew6, ``runs/layout_fix5.rst``) it brought sign-off's worst slew to
272.5 ps, and fix-6 is built with that value, the flow's default. In
so-rec25's make run the ECO stage's slew repair left three drivers short of
it, less the repair's margin, such as ``scan_out_buffer_13``
(``logs/7_eco.log``), and the final stage reports no output over the
libraries' 320 ps (``reports/8_final.rpt``). Sign-off's worst slew on fix-6 is 297.2 ps, at
``scan_out_buffer_13`` (so-rec25).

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
