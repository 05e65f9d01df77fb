# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**The design is not signed off.** The layout of the frozen RTL by the current flow (fix-3, flow of commit `42263ef`) passes every sign-off check that has reported on it: setup +9.7 ps and hold +9.7 ps at every corner in both modes, electrical, DRC, LVS, IR drop, routing, power, gate-level simulation and equivalence among them. The command has not printed SIGNOFF PASS, because a whole run in one command does not fit in this machine's 47 GB at this size: so-full-9 on fix-3 was stopped by the memory limit after 24 minutes (the command's own process at 27.7 GB beside two netlist readers of 17 GB each). The checks were therefore run on fix-3 in groups (so-drc10, so-rest11, so-logic13), and the bench, coverage, mutant and goal checks passed again in so-bench14 on the same RTL and bench as so-bench-3. The constraint audit of the routed layout (sdc, constrained, exceptions) and the clocks check did not report within the session; the early run on fix-3's placed DEF (so-early-8) passed sdc, constrained and exceptions. `signoff/pending` is empty. The RTL is frozen at commit `d25bc27` (see `doc/spec.rst`).

![Routed layout of fix-3](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. fix-3 is the layout of the frozen RTL by the flow of commit `42263ef` (`runs/layout_fix3.rst`); so-te7, so-early-8, so-drc10, so-rest11 and so-logic13 are sign-off runs on it, and so-bench14 and so-bench-3 the bench, coverage, mutant and goal checks of the same RTL and bench.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS, both modes | slack at least 0 | +9.7 ps at the slow corner, every corner and both modes met | so-rest11 (and so-te7) on fix-3 | met |
| Hold, every corner, both modes | slack at least 0 | +9.7 ps | so-rest11 on fix-3 | met |
| Placed setup slack | within 5% of the period (-34 ps) | +9.3 ps on estimated wires, -14.6 ps on global routes | fix-3 placement | met |
| Synthesized size | planned 85,000 placed cells | 125,125 cells, 30,555 flops, 13 macros; 20,333 um2 of cells and 9,475 um2 of macros; sign-off's size check passes | fix-3 synthesis, so-rest11 | over the plan, within the limit |
| Sustained rate (`lane_line_cycles`) | at most 50 | 49.56 (24.78 cycles a line, 2 lanes) | so-bench14 (and so-bench-3) | met |
| Read latency | at most 51 cycles | 51 | so-bench14 | met, no margin |
| Outline | 1.3:1 tall, 62% at the start | core 192.24 x 250.02 um, 62.0%; 73.8% after routing | fix-3 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | M2 to M7 routed, supply on M8 and M9 | floorplan check of fix-3 | met |
| Router violations | 0 | 0 | fix-3 | met |
| Static IR drop | at most 3% a rail | 0.63% on VDD (4.4 mV) and 0.84% on VSS (5.9 mV), from the drop analysis logs of the ir check | so-rest11 | met |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC passed (104 windows; 97,623 markers in 13 rules that stock blocks break too, not judged); LVS passed (metal and vias traced to the cells' pins; the kit has no device deck) | so-drc10, so-rest11 | met |
| SLVT share | at most 32% | 11.5% | own check on fix-3 | met |
| Flops behind clock gates | at least 92% | 99.1% | own check on fix-3 | met |
| Idle power of standard cells | at most 15% of full load | 8.35% (4.77 of 57.19 mW) | own check on fix-3, bench `idle` and `workload` on the final netlist with extracted parasitics | met |
| Scan | 16 balanced chains | 16 chains of 1,909 to 1,910 flops, shift simulation passes | own check on fix-3 | met |
| Reset | no control output unknown after reset | none in 500 cycles, final and synthesized netlists | own check on fix-3 | met |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.3% of branches | so-bench-3 | met |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), control 100%; the same three survivors in so-bench14 | so-bench-3, so-bench14 | met |
| Equivalence | ECO netlist equal to the RTL | proved by the project's equivalence step, and sign-off's equiv and rtl checks pass | fix-3, so-logic13 | met |
| Sign-off | SIGNOFF PASS | every check that reported passes on fix-3 in grouped runs; the constraint audit and clocks did not report in time, and no whole run in one command fits in this machine's memory | so-drc10, so-rest11, so-logic13, so-bench14 | open |

Open items:

- The constraint audit of the routed layout (sdc, constrained, exceptions) and the clocks check have no result on fix-3: the audit of func at the slow corner took 112 minutes, and shift's had begun, at the same pace, when the run was stopped for the end of the session. They passed on the placed DEF (so-early-8), and so-full-2 took about an hour over the audit on an earlier layout.
- Sign-off in one command: a whole run of fix-3 (about 161,000 cells after layout) does not fit in this machine's memory. so-full-3 (final-3) was stopped at 77 minutes and so-full-9 (fix-3) at 24. Every check passes in the grouped runs listed above, but the command's own SIGNOFF PASS, and its record of a whole run, have not been reached. The requirements put the ceiling of a whole run here at about 110,000 cells; the synthesized netlist has 125,125.
- Size: 125,125 synthesized cells against the plan's 85,000 (the tracker's 128 entries are flops), close to sign-off's ceiling of 1.5 times the plan (127,500).
- A read whose second memory beat comes more than about 24 cycles after the first can have its MAC overwritten by the mask in the tag store and fail its check; the interface allows such a gap and the bench's memory never leaves one (see `doc/spec.rst`, tag unit and tag store).
- The SRAMs' early clock is not reached; hold buffers pad their inputs instead (`doc/floorplan.rst`).
- Three mutants survive: a reset value of `row_valid` in `lane_unload` that is always overwritten, the rotation flag of the completion pick (the order between sources is free), and a coarse clock gate held open (power only). A bench check that counts the coarse gated clocks' edges in the idle window failed, as it should, with one gate's enable forced high, but it reads signals inside the block, which sign-off's bench rules do not allow, and the mutant and gate-level checks run the bench on flat netlists where those signals do not exist, so it was not taken. The key table's registers and SRAM ports all have enables of their own, so the gate held open changes no output; that is a reading of the code, not a proof.
- Rate 49.56 against 50 and latency 51 against 51: no margin on either.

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
