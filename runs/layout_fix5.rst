==========================
Layout trials after fix-4
==========================

fix-4 met timing with less margin than fix-3: sign-off read setup +7.1 ps
at SS on ``host_cpl_ready`` into a clock gate's enable, and hold +5.8 ps
at FF (so-rec20), against fix-3's +9.7 ps for both. Closure aims at
fix-3's margins or better. The trials below start from fix-4's
placement (the flow of commit ``4ccfa8a`` at eight threads, whose
placement equals fix-4's) and change the tree stage or the ECO stage
only. Stage figures are the layout's own timing (worst setup and hold over
both modes and corners, in ps); the port skew figures are ``make
port-skew`` (``scripts/port_skew.tcl``) on the final database with its
extracted parasitics: the latest and earliest clock arrival at a register
on a port path, against the mean arrival of all of the clock's registers.
It read fix-4 at +17.4 / -12.6 ps at SS, where sign-off's clocks check
read a port skew of 18.5 ps; the check's bar for ASAP7 is 5% of the
period, 34 ps.

Why the enable path is short of time
====================================

The worst setup paths run from ``host_cpl_ready`` into the enables of the
clock gates of the completion output queue (``u_host_if.queue_data``).
The port's delay counts from the mean arrival of the registers, while the
gate is clocked ahead of its registers by its own delay: an ICGx1 (LVT)
driving seven registers takes about 60 ps at SS, so its clock pin reads
277 ps where its registers read 342 ps (run swap5 below, gate
``clockgate$_2407``). Its enable setup time is 53 ps at SS. A late clock
for these gates (run late2 in ``runs/layout_fix4.rst``) moves the
registers behind them as well, and they are port registers: the queue
drives the completion outputs, and the write-data buffer behind the other
port-enabled gates captures ``host_wdat_data``.

Trials
======

late3
  The tree stage left out of the late clock each gate that clocks a
  register on a port path; one gate of 141 was left to take it, and the
  ECO stage ran with a hold margin of 14 ps. Tree -34.6 / +8.1, repaired
  global routes -36.5 / +9.0, after the ECO -2.0 / +13.6. The late clock
  as such did not act; the larger hold margin cost setup, as in eco14.

late4
  The tree stage gave the late clock to all 141 gates, then took it back
  from each gate whose port registers came more than 24 ps after the mean
  at the tree stage: 95 of 141 kept it, the latest port register at
  +23.9 ps. ECO hold margin 14 ps. Tree -43.8 / +8.0, global route
  -64.3 / -9.2, repaired -39.0 / +9.3, after the ECO -6.3 / +14.4. Port
  skew on the final layout: +35.7 ps at SS (over the bar; the write-data
  buffer), +16.8 ps at FF. Routing and repair added about 12 ps to the
  tree stage's estimate, so a bound there that keeps the final figure
  under the bar leaves few gates with the late clock. The same
  measurement on late2's final layout had read +42.4 ps at SS, so late2
  would have failed sign-off's clocks check.

swap5
  After the tree, each gate enabled from a port with at most 40 ps of
  setup slack became the SLVT gate of the same size (ICGx1_ASAP7_75t_SL,
  enable setup time about 8 ps shorter at SS): 141 gates. ECO hold margin
  8 ps. Tree -18.8 / +8.0, global route -89.0 / -12.8, repaired
  -33.1 / +8.8, after the ECO +7.7 / +9.9 (fix-4: +5.8 / +10.1). The
  worst path after the ECO runs into ``clockgate$_2407``, a gate that had
  more than 40 ps of slack after the tree and so kept its LVT cell; the
  swap after the tree also leaves the gate's clock pin where the tree put
  it, and moves its registers earlier instead.

swap7
  The swap moved ahead of the tree, so that the tree balances the
  registers behind the faster gates and clocks the gates later, with the
  stronger ICGx2_ASAP7_75t_SL: 198 gates, still picked by the worst
  enable path's start after placement. ECO hold margin 8 ps. Tree
  -61.2 / +7.5, global route -97.0 / -17.1, repaired -53.0 / +4.5, after
  the ECO -13.4 / +11.5. The larger gates loaded the tree (latency 321 to
  358 ps against 313 to 350), hold buffers on an APB key window path into a
  key table SRAM took its bounded crossing to -10.0 ps, and the worst
  ``host_cpl_ready`` path still ended at an LVT gate (``clockgate$_2451``),
  whose worst enable path after placement starts at a register, so the
  pick missed it.

swap8
  Commit ``baf31d3``: the gates are those whose enable any input port
  reaches (other than the clocks, resets and test inputs), 376 of them,
  made ICGx1_ASAP7_75t_SL ahead of the tree. ECO hold margin 8 ps. Tree
  -23.4 / +8.0, global route -88.8 / -5.0, repaired +0.4 / +4.4, after the
  ECO +12.5 / +12.6, with 35,656 um2 of cells (fix-4: 35,809). The worst
  setup paths after the ECO are inside the cipher lanes (+12.5 to
  +14.1 ps); no ``host_cpl_ready`` path is among the ten worst. Port skew
  +15.8 / -11.5 ps at SS and +13.8 / -10.5 ps at FF.

swap8h
  swap8's routed database with the ECO stage's hold margin at 14 ps:
  after the ECO +12.5 / +16.1, 35,740 um2 of cells. The setup that the
  larger hold margin cost in eco14 is not lost here, since the
  ``host_cpl_ready`` gates no longer set the worst path.

Sign-off's slack and electrical checks on swap8h
================================================

``signoff run signoff/mee_slice.toml -j 2 --only slack,electrical --out
build/signoff/swap8h`` in a clone with ``baf31d3``'s flow and the swap8h
database, beside the release run of fix-4: slack 36 of 36 and electrical
13 of 13 items passed, in 21.5 minutes. Worst slack of the functional
mode, read from the check's path reports (the figures ``setup_slack_ns``
0.019321 and ``hold_slack_ns`` 0.015349 are the worst over both modes):

=========  ==============================  ==========================
Corner     Setup, ps                       Hold, ps
=========  ==============================  ==========================
SS         +19.3 (fix-4 +7.1, fix-3 +9.7)  +28.8 (fix-4 +13.8, fix-3 +25.9)
TT         +99.2 (fix-4 +86.4)             +24.4 (fix-4 +11.8, fix-3 +16.1)
FF         +139.1 (fix-4 +127.0)           +15.3 (fix-4 +5.8, fix-3 +9.7)
=========  ==============================  ==========================

The worst setup paths at SS are inside the cipher lanes (+19.3 and
+21.5 ps) and from ``host_cpl_ready`` into the completion data registers
(+20.9 ps), no longer into a clock gate. The worst hold paths are between
registers: tag unit into key table (SS), inside the memory interface's MAC
register (TT) and inside the host interface's await index (FF). These are
fix-3's margins or better at every corner. The clocks check did not run on
swap8h (its constraint audits take about an hour each, and the release run
held the memory for its own); ``make port-skew`` on swap8 read +15.8 ps
at SS, under the 34 ps bar, and the ECO stage of swap8h moves no clock
cell.

Sign-off's power and drop checks on swap8h
==========================================

``signoff run signoff/mee_slice.toml -j 4 --only power,ir --out
build/signoff/fix5pw`` on the same database, alone on the machine, 22.5
minutes: power 4 of 4 and ir 2 of 2 passed. Power 102.5 mW at TT over the
workload (fix-4 102.0 mW in so-rec20 and so-rel21; clock power 21.7 mW
against 21.0), 57.0 mW of it in the macros; static drop 0.77% on VDD
(5.39 mV) and 1.06% on VSS (7.39 mV), against 0.68% and 0.92% on fix-4.

Sign-off's routing, DRC and LVS checks on swap8h
================================================

``signoff run signoff/mee_slice.toml -j 4 --only routing,drc,lvs --out
build/signoff/fix5lay``, alone on the machine, 35 minutes: lvs 7 of 7,
routing 6 of 6 and drc 3 of 3 passed. Routing found 0 of 165,925 signal
nets open, no shorts and no rule violations; LVS traced metal and vias to
the cells' pins with no short and no open; DRC drew 104 of the 520
windows, with 100,885 markers in the 13 rules that stock blocks break too
(fix-4: 100,752), not judged. Wire length 1,505,000 um (fix-4 1,488,640,
1.1% more).

fix-5
=====

Commit ``0a61734`` sets ``PORT_GATE_CELL=ICGx1_ASAP7_75t_SL`` and
``ECO_HOLD_MARGIN=14`` as the flow's defaults, so that ``make final``
builds swap8h's layout, named fix-5 (picture: ``runs/layout.png``,
from ``make picture`` on the swap8h database). Global routing's congestion
report lists 696 cells at one to three tracks over (fix-4: 469); the
router's violation report is empty. Sign-off's slack, electrical,
power, ir, routing, drc and lvs checks have passed on it, each in a run of
its own above.

The whole sign-off run so-rec22 (``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--record`` in a clean clone of ``2dab53b``, empty build folder)
then rebuilt fix-5 from synthesis in 7 minutes 49 seconds, to the ECO
database and final DEF of swap8h byte for byte, and printed SIGNOFF PASS:
29 checks passed, among them clocks (port skew 18.8 ps at SS against the
bar of 34 ps), the constraint audits, bench, coverage, mutants, equiv, rtl,
gatesim and faults (``runs/so_rec22.txt``, ``runs/signoff_runs.rst``). Its
figures, the same as those of the ``--only`` runs above, are the record
in ``runs/signoff.csv`` from commit ``0027f07``. ``make checks`` and
``make check-abstract`` of the same make run passed (SLVT 10.78% of the
standard cells, idle power 9.19% of full load); the views are described in
``runs/views_fix5.rst``.

Trial slew6: a slew limit for the ECO stage
===========================================

so-rec22's electrical check read a worst slew of 319.2 ps against the
libraries' 320 ps, at the output of ``hold48222``, an HB1xp67 hold buffer
that the repairs on global routes put beside the data's driver, 33 um
from WS0's input ``wd_in[44]``; it drives 8.6 fF of wire and the pin's
5 fF. A timer session on fix-5's final database and SPEF read 310.5 ps
there, and 26 outputs above 256 ps, the aim of placement's design repair
(``SLEW_MARGIN`` of 20%): 14 HB1xp67 hold buffers, 9 AND2x2 and three
other gates. The ECO stage passes the same margin to its repair rounds,
but they call the design repair only where a limit is broken, so on the
routed wires nothing under 320 ps was repaired.

Commit ``c1f74d4`` adds ``ECO_SLEW_LIMIT``, a slew limit in ps that the
ECO stage sets for its own session (``set_max_transition`` on the
design), off by default. Off, the stage gave fix-5's ECO database byte
for byte (a rerun of the stage from so-rec22's routed database, eight
threads). Trial slew6 ran ``make final THREADS=8 ECO_SLEW_LIMIT=256`` from
the same routed database:

* The first repair round found 120 slew violations against 256 ps,
  resized 102 cells and added 75 buffers, then repaired hold (3,486
  buffers, as before) and was kept: setup +12.4 ps, hold +14.6 ps, no pin
  at or over a limit.
* After the ECO stage: setup +12.5 ps and hold +14.6 ps on the flow's
  extraction (fix-5: +12.5 and +16.1), 35,744 um2 of cells (35,740).
* The timer session above found no output over 256 ps on slew6's final
  database. ``make port-skew`` read +15.8 / -11.5 ps at SS, as on fix-5,
  since the tree is not touched.

Sign-off's slack and electrical checks on slew6 (so-slew6, ``signoff run
signoff/mee_slice.toml -j 2 --only slack,electrical --out
build/signoff/slew6`` in the trial's clone, beside the release run
so-rel23, 21 minutes) passed 36 of 36 and 13 of 13 items. The worst slew
fell from 319.2 to 272.5 ps, now at the scan enable pin of a coarse clock
gate, 47.5 ps under the limit. Setup is +19.3 ps at SS (+99.4 TT, +139.1
FF), as on fix-5, and hold +28.8 / +24.4 / +14.3 ps at SS / TT / FF
(fix-5: +15.3 at FF), the FF figure now inside a cipher lane's slot tags;
fix-3's margins still hold at every corner.

slew6 is a candidate for the next layout. It has had only these two
checks of sign-off, and the flow's default stays off, so that ``make
final`` builds fix-5, the layout of so-rec22's record and so-rel23's
release run.
