# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**The design is not signed off.** The open items are listed in `signoff/pending` and below.

![Routed layout](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. Runs on an earlier netlist are marked with it.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS 0.63 V 100 C | 680 ps, slack at least 0 | -50.8 ps after routing and repair (-80.6 ps after placement) | ci-dry-1, commit b18b9f7 (`runs/table.rst`) | missed |
| Hold at FF | slack at least 0 | +6.5 ps after routing; -4.2 ps extracted in pnr-5 | ci-dry-1, pnr-5 | open |
| Synthesized size | planned 85,000 placed cells | 120,517 cells, 29,133 flops, 13 macros | ci-dry-1 | over the plan |
| Sustained rate (`lane_line_cycles`) | at most 50 | 49.93 (24.965 cycles a line, 2 lanes) | bench `workload`, sign-off bench check of commit b18b9f7 | met |
| Read latency | at most 51 cycles | 51 | bench `latency`, commit b18b9f7 | met, no margin |
| Outline | 1.3:1 tall, 62% at the start | core 189.2 x 246.0 um, 62.0% | ci-dry-1 floorplan | met |
| Signal layers | M1 to M7 | M1 to M7 | floorplan check of pnr-5 | met |
| Router violations | 0 | 0 | ci-dry-1 | met |
| Static IR drop | at most 3% a rail | not measured by sign-off yet; the flow's vectorless estimate at 240 mW gives 4.6% (VDD) and 5.2% (VSS) at one spot | pnr-4 | open |
| SLVT share | at most 32% | 17.1% | own check on the final layout of 20:44 (before pnr-4) | met |
| Flops behind clock gates | at least 92% | 99.3% | same | met |
| Idle power of standard cells | at most 15% of full load | 7.3% (3.79 of 51.97 mW) | same, bench `idle` and `workload` on the final netlist | met |
| Scan | 16 balanced chains | 16 chains of 1,795 to 1,796 flops, shift simulation passes | same | met |
| Coverage | 90% of lines and branches | passed | so-mut-1 | met |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30), control 20 of 20 | so-mut-2 | met, on the bar |
| Sign-off | SIGNOFF PASS | not signed off | so-full-1 (partial) | open |

Open items, also in `signoff/pending`: setup and hold slack, the sustained rate on its bar (25.037 cycles a line on the RTL as sign-off reads it), static IR drop against the top's real feed points, the SRAMs' early clock (hold buffers on their inputs), and a whole sign-off run on one clean layout.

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
| `bash .ci/run` | the test command: sign-off's bench checks, synthesis, layout through routing, equivalence, early sign-off and the floorplan checks |
| `make synth` | synthesis at the slow corner |
| `make route`, `make final`, `make views` | layout to GDS and the hand-off views |
| `make -f tb/bench.mk bench` | the testbench runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make checks` | the project's own measurements on the final layout |
| `make signoff` | the whole flow from a clean checkout, then `signoff run signoff/mee_slice.toml` and the own checks |

`build/` holds every result and is made anew by these targets.
