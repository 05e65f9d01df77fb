# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**The design is not signed off.** On the layout of the frozen RTL (final-3), sign-off finds setup 6.5 ps short at the slow corner and two electrical faults on the scan ports and the scan-enable tree. The layout of the same RTL by the later flow (fix-1) meets setup (+8.9 ps) and hold (+9.9 ps) in sign-off's timing at every corner in both modes, with two pins of the `scan_mode` net still over the slew limit and the scan-output buffers, since added to the flow, still missing; no whole sign-off run has been made on it. The open items are listed in `signoff/pending` and below. The RTL is frozen at commit `d25bc27` (see `doc/spec.rst`).

![Routed layout](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. final-3 is the layout of the frozen RTL (commit `357816f`), so-full-3 the sign-off run on it, and so-bench-3 the bench, coverage and mutant checks of the same commit. fix-1 and fix-2 are layouts of the same RTL by the later flow.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS, both modes | slack at least 0 | -6.5 ps in func on final-3 (4 ends, `host_cpl_ready` into clock-gate enables of the completion output), shift mode met; +8.9 ps on fix-1, the same RTL laid out by the flow of `8f1996d` | so-full-3 on final-3, so-timing-4 on fix-1 | missed on final-3, met on fix-1 |
| Hold, every corner, both modes | slack at least 0 | met at the slow, typical and fast corners in both modes; +9.9 ps on fix-1 | so-full-3, so-timing-4 | met |
| Placed setup slack | within 5% of the period (-34 ps) | -67.1 ps | final-3 placement | missed |
| Synthesized size | planned 85,000 placed cells | 125,125 cells, 30,555 flops, 13 macros; 20,333 um2 of cells and 9,475 um2 of macros | final-3 synthesis | over the plan |
| Sustained rate (`lane_line_cycles`) | at most 50 | 49.56 (24.780 cycles a line, 2 lanes) | so-bench-3 | met |
| Read latency | at most 51 cycles | 51 | so-bench-3 | met, no margin |
| Outline | 1.3:1 tall, 62% at the start | core 192.24 x 250.02 um, 62.0%; 73.8% after routing | final-3 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | M2 to M7 routed, supply on M8 and M9 | floorplan check of final-3 | met |
| Router violations | 0 | 0 | final-3 | met |
| Static IR drop | at most 3% a rail | 0.67% on VDD and 1.05% on VSS, fed over the M9 pins, on mm-1 (the RTL before the timing round); not reported on final-3, whose run was stopped | so-full-2 | met on mm-1 |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC passed (104 windows), LVS passed (metal and vias traced to the cells' pins; the kit has no device deck) | so-full-3 | met |
| SLVT share | at most 32% | 11.3% | own check on final-3 | met |
| Flops behind clock gates | at least 92% | 99.1% | own check on final-3 | met |
| Idle power of standard cells | at most 15% of full load | 7.70% (4.38 of 56.89 mW) | own check on final-3, bench `idle` and `workload` on the final netlist with extracted parasitics | met |
| Scan | 16 balanced chains | 16 chains of 1,909 to 1,910 flops, shift simulation passes | own check on final-3 | met |
| Reset | no control output unknown after reset | none in 500 cycles, final and synthesized netlists | own check on final-3 | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.3% of branches | so-bench-3 | met |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), control 100% | so-bench-3 | met |
| Equivalence | ECO netlist equal to the RTL | proved | eqcheck on final-3 | met |
| Sign-off | SIGNOFF PASS | not reached: so-full-3 failed slack (open) and electrical, and was stopped by the machine's memory before ir, routing, macros, the constraint audit and goals reported | so-full-3 and so-bench-3 | open |

Open items, also in `signoff/pending` where sign-off judges them:

- Setup slack: -6.5 ps at the slow corner on final-3, all at the completion output's clock-gate enables behind `host_cpl_ready`, which arrives 340 ps into the cycle. fix-1, laid out by the flow of commit `8f1996d`, meets it in sign-off (+8.9 ps, so-timing-4), but has had no whole sign-off run.
- Electrical: 25 pins of the scan-enable tree over the slew limit, and 16 scan outputs with no port buffer, on final-3. The flow now repairs that tree with the case analysis lifted, which cleared it on fix-1, where two pins of the `scan_mode` net into the scan output gates remain over (327 ps against 320 ps; the net reaches 16 kept gates across the die with no buffer). The scan stitch now gives each scan output a buffer of its own (fix-2), not yet judged by sign-off.
- The placed slack (-67.1 ps on final-3) is outside the 5% target (-34 ps); the layout's repairs and the ECO stage recover it.
- Size: 125,125 synthesized cells against the plan's 85,000 (the tracker's 128 entries are flops), close to sign-off's ceiling of 1.5 times the plan (127,500). This is above the 110,000 cells that a whole sign-off run fits on this machine: so-full-3 was stopped by the memory limit after 77 minutes, with the command's own process at 30 GB, and a whole run with the constraint audit takes about 2.5 hours. A whole run on one layout, alone on the machine, is still to be made.
- A read whose second memory beat comes more than about 24 cycles after the first can have its MAC overwritten by the mask in the tag store and fail its check; the interface allows such a gap and the bench's memory never leaves one (see `doc/spec.rst`, tag unit and tag store).
- The SRAMs' early clock is not reached; hold buffers pad their inputs instead (`doc/floorplan.rst`).
- Three mutants survive: a reset value of `row_valid` in `lane_unload` that is always overwritten, the rotation flag of the completion pick (the order between sources is free), and a coarse clock gate held open (power only).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file; SRAM models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model (SystemVerilog and Python) and the Murphi ordering models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the layout stages, one OpenROAD Tcl script a stage |
| `tools/` | synthesis, layout, simulation and equivalence recipes; see `tools/README.rst` |
| `scripts/` | the project's own checks: scan shift, reset, gating, Vt, idle power, clock, utilization, floorplan |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, transformation, ordering models, floorplan, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
| `tests/` | unit benches and test inputs |

## Use

The tools that the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command: sign-off's bench, coverage and mutant checks, synthesis, layout through routing and the ECO stage, equivalence, early sign-off and the floorplan and route checks |
| `make synth` | synthesis at the slow corner |
| `make route`, `make eco`, `make final`, `make views` | layout to GDS and the hand-off views |
| `make -f tb/bench.mk bench` | the testbench runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make checks` | the project's own measurements on the final layout |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/mee_slice.toml` and the own checks |

`build/` holds every result and is made anew by these targets.
