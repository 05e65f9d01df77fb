=================================
Trial synthesis and LANES setting
=================================

The whole block was synthesized at the slow corner (SS, 0.63 V, 100 C)
with LVT, SLVT and RVT cells, registers kept by name, and clock gates
inferred from register enables. The run used commit ``41e3762`` with
``LANES`` at 3, and the same sources with ``LANES`` at 2.

===========  ========  ======  ===========  ==========  ============  ===========
``LANES``    Cells     Flops   Clock gates  SLVT share  Gated flops   Cell area
===========  ========  ======  ===========  ==========  ============  ===========
3            129,001   28,797  3,793        10.5%       99.3%         29,752 um2
2            116,186   28,182  4,085        8.3%        99.3%         27,901 um2
===========  ========  ======  ===========  ==========  ============  ===========

A lane with its share of the tweak file costs about 13,000 cells, so the
rest of the block is about 90,000 cells, against the plan's estimate of
about 50,000. Most of the difference is the tracker's 128 entries of about
115 bits each in flops, with their source and line compares and pickers,
and the tweak file's two 128-bit read ports a lane.

``LANES`` was set to 2, the setting nearest the planned 85,000 placed
cells. Two lanes also keep the block within about 120,000 cells after the
tree and repair buffers, which is what one sign-off run of this machine can
take. The sustained rate at two lanes is one line every 25 cycles.

The synthesis estimate of the first run showed two paths about 80 ps short
of the 680 ps period before placement: a lane result's tag bits through a
wide OR to a clock-gate enable (fanout 129), and the tracker's completion
picker. Both are RTL fixes and are followed up in the placement runs.
