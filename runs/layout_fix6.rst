==========================
Layout of the mended RTL
==========================

fix-6 is the layout of the RTL with four functional faults mended: a read's first completion beat one cycle earlier, a
memory request outstanding only from its ``mem_req`` transfer, the APB
commit crossing across a reset of either domain, and a queue of finished
hashes in the tag unit for the read rate at five lanes. Together they add
525 flops (31,147 against fix-5's 30,622). The outline, macros, pins, grid
and the flow's stages are fix-5's; the ECO stage keeps the slew margin of
trial slew6 (``ECO_SLEW_LIMIT`` 256 ps).

Stage figures are the layout's own timing (worst setup and hold over both
modes and corners, in ps). Every run is at eight threads.

Trials
======

base
  fix-5's RTL by the flow of commit ``0cf01e2`` on this machine: placement
  -33.7, tree -23.4, global route -88.8, repaired +0.4 / +4.4, which are
  fix-5's figures, so the machine repeats fix-5.

lay1
  The mended RTL by the same flow. Placement's setup repair began at
  -100.8 on ``host_cpl_ready`` paths, judged the clock out of reach after
  its first steps and took its changes back: placement -96.4, tree -59.6,
  global route -65.7, repaired -63.2 (this repair too was taken back, as it
  cost hold), after the ECO -30.7 / +9.8. The misses after the ECO were
  ``host_cpl_ready`` into the enables of 130 clock gates of the completion
  queue and output registers (to -24.7 on the flow's extraction) and paths
  inside the cipher lanes (to -23.5), 621 ends in all.

lay2
  The repair settings hook (``tools/README.rst``): a percent of period
  priced at ten percent of area, and ends within reach closed where the
  clock is missed. Placement +1.7, tree -45.8, global route -59.1,
  repaired -18.6 / +9.7, after the ECO +4.3 / +13.8. Sign-off's slack and
  electrical checks on it (so-lay2) passed with setup +2.2 and hold
  +13.2. After the tree the worst paths were again ``host_cpl_ready`` into
  the queue's gates: ideal clocks at placement hide that a gate is clocked
  about 100 ps ahead of its registers (``clockgate$_2522`` at 274.7 ps
  against the reference register's 372.6 ps at SS), and the tree's
  latency had grown from fix-5's 316.5 to 352.5 ps to 343.8 to 367.2 ps.

lay3
  As lay2 with a price of thirty percent: placement -7.1. Stopped there.

lay4
  As lay2, with no inferred gates on the 900 registers whose enables
  ``host_cpl_ready`` reaches (130 gates). Placement -18.9: the port now
  crossed nine cells to ``u_host_if.host_cpl_tag[11]``, since the queue's
  write enable and the output register's source select both took
  ``host_cpl_ready``. Tree -32.4, global route -46.0. Stopped there.

lay5, fix-6
  As lay4, with the completion queue of ``host_if`` written with every
  beat at its write pointer and the output register's source picked by
  the queue count (commit ``7360db7``), so that ``host_cpl_ready`` reaches
  only the output registers' enables, and with no inferred gates on those
  registers alone. Placement +18.8, tree +2.2 / +8.0, global route
  -45.0 / -18.4, repaired +3.7 / +2.1, after the ECO +15.7 / +14.6;
  36,299 um2 of cells, 76% of the core. Sign-off's slack and electrical
  checks on it (so-lay5) passed with setup +11.2 ps at SS
  (``host_wdat_data[28]`` into the write-data buffer) and hold +9.9 ps,
  and a worst slew of 297.2 ps at ``scan_out_buffer_13`` against 320.

====================  =======  =======  =======  ========  ==========  ============
Run                   Placed   Tree     Routes   Repaired  After ECO   Sign-off
====================  =======  =======  =======  ========  ==========  ============
base (fix-5 RTL)      -33.7    -23.4    -88.8    +0.4
lay1                  -96.4    -59.6    -65.7    -63.2     -30.7
lay2                  +1.7     -45.8    -59.1    -18.6     +4.3        +2.2 / +13.2
lay3                  -7.1
lay4                  -18.9    -32.4    -46.0
lay5 (fix-6)          +18.8    +2.2     -45.0    +3.7      +15.7       +11.2 / +9.9
====================  =======  =======  =======  ========  ==========  ============

The whole sign-off run on fix-6 is described in ``runs/signoff_runs.rst``.

Not judged
==========

The trials were judged by the layout's own timing and, for lay2 and lay5,
by sign-off's slack and electrical checks alone. lay3 and lay4 were stopped
after the stages shown. The two trials lay2 and lay3 were started in one
process group, and the stop of lay3 also stopped lay2 in its routing
stage; lay2 was taken up again from its tree database, which the stamps
kept.
