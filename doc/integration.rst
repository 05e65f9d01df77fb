=================
Integration notes
=================

``mee_slice`` is one flat hard block with 13 SRAM macros inside. The switch
places 32 instances, one for each address-interleaved slice of its eight
x4 downstream ports. This page gives what the top level must provide and
what it can rely on.

Views
=====

``make views`` writes the hand-off views from the final layout:

=====================  ====================================================
View                   Content
=====================  ====================================================
GDS                    the block with its cells, macros and fill
LEF                    abstract with pins on M4 to M7 and supply straps on M9
Liberty, SS and FF     timing models, each written with one corner loaded
Verilog                the scan-inserted netlist
Chain description      the 16 scan chains, their order and lockup latches
SPEF                   extracted parasitics at each corner
SDC                    ``constraints/mee_slice.func.sdc`` and ``.shift.sdc``
=====================  ====================================================

The block reads in the abstract without pin or blockage errors only when
the top's router uses M1 to M7 for signals over the block's edge and keeps
M8 and M9 for power.

Pins
====

Host pins are on the west edge, memory pins on the east edge, and APB,
clock, reset and scan pins on the north edge. The south edge has no pins.
The port budgets that the block was closed to are the top's remaining
budgets:

=========  ============  =============  ===========================
Ports      Input delay   Output delay   Note
=========  ============  =============  ===========================
host_*     340 ps        340 ps         crossbar port far away
mem_*      270 ps        270 ps         port logic abuts the block
apb_*      5 ns          5 ns           on ``pclk``
=========  ============  =============  ===========================

The delays count from the mean clock arrival at the block's port registers.
Each input is taken by a register behind at most a buffer, and each output
comes from a register.

Clocks and resets
=================

``core_clk`` (680 ps) and ``pclk`` (10 ns) are asynchronous. The block
synchronizes both resets itself, so the resets can be driven from any
clock. ``core_rst_n`` must be low for at least 8 ``core_clk`` cycles and
``presetn`` for at least 4 ``pclk`` cycles.

The memory-side port logic below the block must be reset by the same
``core_rst_n``. Memory must never answer, after a core reset, a request made
before it. The block drops and counts a completion whose tag is not
outstanding, but a completion that names an entry reused after the reset
would be taken for the new request.

After a core reset the block zeroes the owner, enable and version word of
all 128 key slots, which takes 128 cycles, and only then raises its host
``ready`` outputs. Software must program the slots again after every core
reset.

Key programming
===============

A slot is programmed over APB by writing the key window (data key,
decryption key, tweak key, hash key), SLOT_CONFIG (owner and enable) and
SLOT, then writing 1 to COMMIT. The transfer to COMMIT completes when the
slot has been written. The decryption key is round key 10 of the data key
and is computed by software. A hash key of zero gives every line of the
slot the same tag and must not be used. Writing 2 to COMMIT changes only the
owner and enable bit. Every commit advances the slot's version, and any
access of that slot in flight that has not read all its keys completes
poisoned.

Test
====

In functional mode ``scan_en`` and ``scan_mode`` must be held at 0. Shift
mode runs both clocks at 200 MHz with ``scan_en`` and ``scan_mode`` at 1.
