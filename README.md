# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**Release 1.0, at commit `4ccfa8a`.** so-rel21, a whole `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release` from a clean clone of `4ccfa8a`, rebuilt the layout fix-4 (the RTL of commit `5a4d7f6`, with the read MAC order fixed after freeze, by the flow of commit `fd0ae4e`) and its views, and `signoff run signoff/mee_slice.toml -j 6 --release` printed SIGNOFF PASS with the release bars: 29 checks passed, among them record, and five had nothing to judge (`runs/so_rel21.txt`, `runs/signoff_runs.rst`). `signoff/pending` is empty, and the own checks and the abstract check of the same make run pass. The figures in `runs/signoff.csv` were written by so-rec20, the whole `--record` run on the same layout from commit `e272da2`, and so-rel21 measured every one of them again unchanged. Setup is +7.1 ps and hold +5.8 ps at the worst corners of both modes, less than fix-3's +9.7 ps and +9.7 ps that the closure issue asks for, so that item is open at the release. The sign-off command ran 3 hours 20 minutes, the whole make run 3 hours 50 minutes, and it needs swap (see Use). Later commits change the flow: from `0a61734` on, `make final` builds layout fix-5, whose sign-off slack check reads setup +19.3 ps and hold +15.3 ps (so-swap8h, `runs/layout_fix5.rst`); no whole or release run has been made on fix-5, so the figures below and release 1.0 are fix-4's (`doc/release.rst`).

![Routed layout of fix-4](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. fix-4 is the layout of the RTL of commit `5a4d7f6` (the read MAC order fixed after freeze) by the flow of commit `fd0ae4e`, on the outline fixed at freeze (`runs/layout_fix4.rst`). The CI trial ci20 and the make run of so-rec20 each rebuilt it from a clean checkout, to the same final DEF byte for byte. so-rec20 is the whole sign-off run on it (`make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`, commit `e272da2`), and so-rel21 the run with the release bars (`SIGNOFF_ARGS=--release`, commit `4ccfa8a`), whose figures equal so-rec20's.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS, both modes | slack at least 0 | +7.1 ps at SS (+86.4 TT, +127.0 FF), `host_cpl_ready` into a completion output clock gate; shift mode +601.2 ps | so-rec20 on fix-4 | met; below fix-3's +9.7 ps (see open items) |
| Hold, every corner, both modes | slack at least 0 | +5.8 ps at FF (+13.8 SS, +11.8 TT), `host_wdat_data[215]` into the write-data buffer | so-rec20 on fix-4 | met; below fix-3's +9.7 ps (see open items) |
| Placed setup slack | within 5% of the period (-34 ps) | -33.7 ps on estimated wires, -51.4 ps on global routes | fix-4 placement (ci20) | met on estimated wires, by 0.3 ps |
| Synthesized size | at most 170,000 cells (the limits' ceiling, twice the planned 85,000) | 127,153 cells as sign-off counts them (127,166 in synthesis's count), 30,622 flops, 13 macros; 20,509 um2 of cells and 9,475 um2 of macros | so-rec20, ci20 synthesis | met |
| Sustained rate (`lane_line_cycles`) | at most 50 | 49.50 (24.752 cycles a line, 2 lanes) | so-rec20 | met, little margin |
| Read latency | at most 51 cycles | 51 | so-rec20 | met, no margin |
| Outline (`die_area_um2`) | at most 50,000 um2, 1.3:1 | die 196.56 x 254.34 um (49,993 um2), core 192.24 x 250.02 um, fixed at freeze; 62.38% utilization at the floorplan, 74.25% after routing | so-rec20 goals, floorplan check and `make checks` on fix-4 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | M2 to M7 routed, supply on M8 and M9 | floorplan check of fix-4 (ci20) | met |
| Router violations | 0 | 0, and sign-off's routing check passes 6 of 6 | fix-4, so-rec20 | met |
| Static IR drop | at most 3% a rail | 0.68% on VDD (4.73 mV) and 0.92% on VSS (6.42 mV), fed over the 18 M9 straps of each rail | so-rec20 | met |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC passed (104 of 520 windows; 100,752 markers in 13 rules that stock blocks break too, not judged); LVS passed (metal and vias traced to the cells' pins, 0 shorts, 0 of 165,661 nets open; the kit has no device deck) | so-rec20 | met |
| Power at full load | reported | 102.0 mW at TT over the bench's workload, 57.0 mW of it in the macros' Liberty figures | so-rec20 | reported |
| SLVT share | at most 32% | 11.14% | `make checks` in so-rec20's make run | met |
| Flops behind clock gates | at least 92% | 99.08% (30,341 of 30,622 behind 4,277 gates) | `make checks` in so-rec20's make run | met |
| Idle power of standard cells | at most 15% of full load | 9.30% (5.12 of 55.00 mW; total with macros 108.34 mW full, 6.79 mW idle) | `make checks` in so-rec20's make run, bench `idle` and `workload` on the final netlist with extracted parasitics | met |
| Scan | 16 balanced chains | 16 chains of 1,913 to 1,914 flops; each shifts its pattern in exactly its length | `make checks` in so-rec20's make run | met |
| Reset | no control output unknown after reset | none in 500 cycles, final and synthesized netlists | `make checks` in so-rec20's make run | met |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.35% of branches | so-rec20 | met |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), control 100%; the same three survivors as in so-full-16 | so-rec20 | met |
| Bench | every run passes | 10 of 10 runs, among them `beatgap` and `fairness` (the completion wait bound of 127) | so-rec20 | met |
| Equivalence | routed netlist equal to the RTL | proved by the project's equivalence step on the ECO database; sign-off's equiv and rtl checks pass (6 of 94,306 compare points of rtl rest on 20,000 random cycles) | ci20, so-rec20 | met |
| Abstract read by a top | no pin or blockage error | 1,459 pins reached by the router's pin access; LEF, both models and RTL agree; fails as it should on the two bad LEFs | `make check-abstract` in so-rec20's make run and in ci20 | met |
| CI time | aim of 30 minutes | 17.0 minutes, 15 of 15 steps | ci20 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks passed, six not applicable | so-rec20 | met |
| Release bars | `--release` prints SIGNOFF PASS | SIGNOFF PASS: 29 checks passed (record among them), five not applicable; own checks and abstract check pass | so-rel21 on fix-4, commit `4ccfa8a` | met |

Open items:

- Margins of release 1.0 below fix-3's: setup +7.1 ps (fix-3 +9.7) and hold +5.8 ps at FF (fix-3 +9.7) on fix-4, as the closure issue asks them to be at least. The setup path runs from `host_cpl_ready` into the enable of a clock gate of the completion output queue: the gate is clocked about 60 ps ahead of its registers, whose mean arrival the port budget counts from, and its LVT enable setup time is 53 ps. A late clock for those gates (late2, late4) took their registers, which are port registers, past the port skew bar of 34 ps (+42.4 and +35.7 ps at SS by `make port-skew`). Layout fix-5 (commit `0a61734`) gives every gate whose enable an input port reaches the SLVT gate of the same size before the tree is built, and raises the ECO stage's hold margin to 14 ps: sign-off's slack and electrical checks on it (so-swap8h) read setup +19.3 ps and hold +28.8 / +24.4 / +15.3 ps at SS / TT / FF, fix-3's margins or better at every corner, with a port skew of +15.8 ps by `make port-skew` (`runs/layout_fix5.rst`). Sign-off's power (102.5 mW), ir (1.06% on VSS), routing, drc and lvs checks also pass on fix-5, each in a run of its own (so-fix5pw, so-fix5lay). fix-5 has had no whole sign-off run, no clocks check and no release run; it needs a `--record` run and then a `--release` run, about 3.5 hours each.
- A whole sign-off run needs swap on this machine: 71.5 GiB of memory and swap together at the peak of so-rec20 and 72.7 GiB in so-rel21 (see Use).
- CI's memory: ci20 peaked at 44.4 GiB of the machine's 47 with no swap, and ci22 at 44.3 GiB, when the mutant check's two proofs ran beside the router.
- The SRAMs' early clock is not reached; hold buffers pad their inputs instead (`doc/floorplan.rst`).
- Three mutants survive: a reset value of `row_valid` in `lane_unload` that is always overwritten; `moved` of the completion pick stuck at 1, which changes only the first pick after reset, so the completion wait bound still holds (`doc/design_review.rst`, SR6; a reading of the code, not a proof); and a coarse clock gate held open (power only; a bench check that would catch it reads signals inside the block, which sign-off's bench rules do not allow, and was not taken).
- Rate 49.50 against 50 and latency 51 against 51: little or no margin.
- The SRAM views are typical only, and their cells in the GDS are empty (`doc/integration.rst`).
- Two testbench commits that shorten the `fairness` and `workload` runs were made in a separate clone and not merged; the bench of record is that of commit `e6caa40`.
- The fixed-priority completion pick (`tests/cases/bench_fault_cpl_fixed_priority.patch`) is a `[[fault]]` of the sign-off configuration from commit `8f45452` on, after release 1.0: sign-off's faults check saw the bench's fairness run fail on it, with a wait of 158 completions against the bound of 127 (so-faulttest, `runs/signoff_runs.rst`). At the release commit it was not listed, and the faults check had nothing to judge.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the design, one module per file; SRAM models in `rtl/models/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model (SystemVerilog and Python) and the Murphi ordering models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | the layout stages, one OpenROAD Tcl script a stage |
| `tools/` | synthesis, layout, simulation and equivalence recipes; see `tools/README.rst` |
| `scripts/` | the project's own checks: scan shift, reset, gating, Vt, idle power, clock, utilization, floorplan, abstract; the abstract's obstructions and the power table of the views |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, transformation, ordering models, floorplan, integration notes, release, design review |
| `runs/` | run table, run records and the layout picture |
| `tests/` | unit benches and test inputs |

## Use

The tools that the project needs are the sign-off command `signoff` and the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of the installed flow scripts (`$FLOW_HOME`).

| Command | Does |
|---|---|
| `bash .ci/run` | the test command (see CI below) |
| `make synth` | synthesis at the slow corner |
| `make route`, `make eco`, `make final`, `make views` | layout to GDS and the hand-off views in `build/mee_slice/views` (`doc/release.rst`) |
| `make equivalence EQUIV_DB=build/mee_slice/7_eco.odb` | equivalence of a layout database's netlist to the RTL (without `EQUIV_DB`, of the synthesized netlist) |
| `make abstract` | the LEF and the two timing models alone |
| `make check-abstract` | reads the LEF and models as the top does, with the router's pin access on every pin |
| `make -f tests/cases/check_abstract.mk check-abstract-fault` | the abstract check on two bad LEFs, each of which must fail |
| `make -f tb/bench.mk bench` | the testbench runs |
| `make model` | the Murphi ordering models (outside CI) |
| `make checks` | the project's own measurements on the final layout |
| `make port-skew` | the clock arrival at the registers on port paths against their clock's mean, at SS and FF: an estimate of sign-off's port skew before a sign-off run |
| `make signoff` | the whole flow and the views, then `signoff run signoff/mee_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)` (4 jobs and no arguments by default; `SIGNOFF_ARGS=--record` or `--release`), the own checks and the abstract check; it fails first where memory and swap together are under 64 GiB |

`build/` holds every result and is made anew by these targets. The layout repeats exactly at eight threads (`THREADS=8`, the default).

### Memory of a whole sign-off run

A whole sign-off run of this slice does not fit in this machine's 47 GiB of memory without swap. The per-minute samples of so-rec20 (`-j 6`, `runs/signoff_runs.rst`) peaked at 71.5 GiB of memory and swap together at 01:57, 13 minutes into the command, when three proofs overlapped: the two proofs of the mutant check (16.1 and 16.0 GiB with their swapped pages) and the proof of the rtl check (14.6 GiB), beside the command's own process (about 8 GiB then), a timing session and the power session. The mutant check runs its two proofs side by side at `-j 4` too (CI's bench group, 44.4 GiB with the router beside it in ci20), and the command's own process grew to 30.5 GiB later in the run, during the static drop and the routed-constraint audits, so the mutant check alone, with the command, comes close to the machine's memory at any `-j`. so-rel21 (`-j 6 --release`) peaked at 72.7 GiB at 08:14, 32 minutes into the command, with the same overlap: the rtl check's proof, the command's own process and the mutant check's two proofs, about 15.7 GiB each. No whole run at a lower `-j` or in another order was measured, and no such run is known to fit, so `make signoff` keeps its precondition of 64 GiB of memory and swap together. so-rec20 ran with a swap file of 40 GiB added as root beforehand:

```
fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile && mkswap /var/cache/swapfile && swapon /var/cache/swapfile
```

CI runs only sign-off's bench group and the early run (see CI).

## CI

`bash .ci/run` runs three groups of steps side by side on the machine's 15 cores. The layout and the two sign-off runs are pinned so that together they use no more than that.

| Group | Steps, in order | Threads |
|---|---|---|
| Flow | synthesis, layout through routing, route check, ECO stage, ECO check, equivalence of the ECO database's netlist, the LEF and timing models and the abstract check, floorplan check, and the floorplan, route, memory and abstract fault cases | 4 for synthesis and equivalence, 8 for the layout |
| Sign-off bench | `signoff run signoff/mee_slice.toml -j 4 --only lock,design,bench,coverage,mutants`, from the start of the run | 4 |
| Early sign-off | `signoff run signoff/mee_slice.toml -j 3 --early build/mee_slice/5_place.def`, from the end of placement, beside the router | 3 |

The CI trial ci20 (`runs/ci_runs.rst`), on a clean clone with an empty HOME, passed its 15 steps in 17.0 minutes, against 44.6 minutes for ci17 with every step one after another; the mutant check of the bench group, 17 minutes from the start, sets its length. Its memory peaked at 44.4 GiB of the machine's 47, when the mutant check's two proofs ran beside the router. ci21, on commit `ff7bf51` with the optional late clock added to the flow (off), passed its 15 steps in 18.6 minutes, beside another job (`runs/ci_runs.rst`). ci22, on commit `a92e083`, whose flow builds fix-5, passed its 15 steps in 14.0 minutes alone on the machine, with a peak of 44.3 GiB, and rebuilt the ECO database and final DEF of the trial swap8h byte for byte.

Each step has its own time limit, and every limit is cut to what is left of 170 minutes, so a run ends within three hours. A step passes only on exit status 0, and a crash or a time-out fails it. The checks accept only results written by the same run. The two sign-off steps write their output to `build/ci/signoff-bench.log` and `build/ci/signoff-early.log`, which are printed after the flow's last step together with their PASS or FAIL lines. The last line counts the passed and failed steps, and the run exits non-zero if any step failed. The groups write to separate folders: the flow to `build/mee_slice`, and sign-off to `build/signoff/mee_slice` and `build/signoff/mee_slice.early`.
