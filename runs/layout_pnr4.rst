====================================
First layout of the full netlist
====================================

Run pnr-4 took the synthesized netlist of two lanes (119,372 cells) through
floorplan, macro placement, grid, pins, placement with scan stitching,
clock tree, routing and finishing in 14.5 minutes on 8 threads. It was the
fourth run on a real netlist. The three before it were stopped by the
flow's own checks on placement slack (-162 ps) and global-route slack
(-173 ps), which is what those checks are for. pnr-4 ran with both stop
levels relaxed to -300 ps so that a routed database could be read.

======================================  ==========  =============  ==========
Figure                                  Placement   Global route   Final
======================================  ==========  =============  ==========
Worst setup slack, SS (ps)              -74.0       -65.8          -36.5
Total negative slack, SS (ns)           -8.5        -2.7           -1.5
Worst hold slack, FF (ps)               n/a         +7.0           +2.2
Utilization                             69%         73%            73%
Global-route overflow                   n/a         0              n/a
Router violations                       n/a         n/a            0
======================================  ==========  =============  ==========

The core is 188.8 by 245.4 um at 62.1% utilization at the floorplan. The
clock tree of ``core_clk`` has 324 to 349 ps of insertion and 24 ps of skew
at the slow corner.

Worst paths at the end of the run, from ``8_final.rpt``::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_apb_reset.u_sync.stage0$_DFF_P_
                                 -36.5   slack (VIOLATED)

The first path is a functional-mode constraint fault: the scan inputs have
a ``core_clk`` budget, and chain 0 starts in the ``pclk`` domain, so the
path is timed as a crossing bounded at 680 ps. The next group are SRAM
address paths into WS0 (-33 ps), which carry hold buffers because the SRAM
clock pins did not get the planned early arrival. The earlier runs' worst
groups (a port valid into a coarse clock-gate enable, the tracker's
completion picker, the arrival path into dispatch, the write-data head
index into WS1) were fixed in the RTL between the runs.

Open after this run: the SRAMs' early clock (the tag store is clocked 19 ps
before its registers, the other twelve SRAMs 6 to 20 ps after, and hold
repair added 630 buffers on their inputs), 13,033 hold buffers in all
(4,660 on ``pclk`` paths, whose 300 ps uncertainty applies to hold too), and
the flow's own vectorless drop estimate of 4.6% on VDD and 5.2% on VSS at a
20 um hot spot south-west of the tag store, against 3%. The sign-off drop
on the workload power was not run by this record.

A later run of the same flow (pnr-5, a netlist with the first tracker and
dispatch timing fixes) ended at -43.8 ps setup and -4.2 ps hold after
extraction, still led by the ``scan_in[0]`` constraint fault, which was
then fixed in the functional SDC. Its routed layout was the README's picture
until final-3 replaced it.

A registered stage in front of the wake OR (the busy signals of the units
are spread over the block, and their OR into the wake flops missed by
134 ps at one placement) was tried and dropped: the testbench's sustained
run then measured 25.049 cycles a line against 24.965 without it, which
breaks the rate of 50 / LANES. The wake path stays open.
