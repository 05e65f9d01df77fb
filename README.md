# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**Layout fix-5 is signed off and recorded; release 1.0, at commit `4ccfa8a`, is the earlier layout fix-4.** so-rec22, a whole `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` from a clean clone of `2dab53b` with an empty build folder, rebuilt fix-5 (the RTL of commit `5a4d7f6`, with the read MAC order fixed after freeze, laid out by the flow of commit `0a61734`, whose tree stage gives the clock gates that input ports enable the SLVT gate) and its views, and `signoff run signoff/mee_slice.toml -j 6 --record` printed SIGNOFF PASS: 29 checks passed, faults among them, and five had nothing to judge (`runs/so_rec22.txt`, `runs/signoff_runs.rst`). Its figures are the record in `runs/signoff.csv` from commit `0027f07`. Setup is +19.3 ps and hold +15.3 ps at the worst corners of both modes, above fix-3's +9.7 ps and +9.7 ps that the closure issue asks for. `signoff/pending` is empty, and the own checks and the abstract check of the same make run pass. The sign-off command ran 1 hour 56 minutes and the whole make run 2 hours 23 minutes; it needs swap (see Use). The release run so-rel23 on `0027f07` printed SIGNOFF FAIL: 29 checks passed, record among them (every figure equal to so-rec22's), and the rtl check failed, since its read of the RTL ran past its 45-minute time-out while the machine was bound by swap (75.2 GiB of memory and swap in use, `runs/signoff_runs.rst`). Commit `1e94f6b` doubles the tools' time-outs (`patience = 6`); no release run on fix-5 has passed, so release 1.0 stays the released layout. Release 1.0 (so-rel21, `doc/release.rst`) is fix-4 at `4ccfa8a`, with setup +7.1 ps and hold +5.8 ps.

![Routed layout of fix-5](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. fix-5 is the layout of the RTL of commit `5a4d7f6` (the read MAC order fixed after freeze) by the flow of commit `0a61734`, on the outline fixed at freeze (`runs/layout_fix5.rst`). Its synthesis and placement are fix-4's byte for byte; from the tree stage on, the clock gates that an input port enables are SLVT gates, and the ECO stage keeps 14 ps of hold margin. The CI trial ci22 and the make run of so-rec22 each rebuilt it from a clean checkout, to the same final DEF byte for byte. so-rec22 is the whole sign-off run on it (`make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`, commit `2dab53b`). so-rel23 ran the release bars on fix-5 and failed on the rtl check's time-out; so-rel21 ran them on fix-4 (release 1.0, commit `4ccfa8a`).

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS, both modes | slack at least 0 | +19.3 ps at SS (+99.2 TT, +139.1 FF), inside a cipher lane (`load_state` into `middle_state`); shift mode +599.4 ps | so-rec22 on fix-5 | met; fix-3's +9.7 ps met |
| Hold, every corner, both modes | slack at least 0 | +15.3 ps at FF (+28.8 SS, +24.4 TT), inside the host interface's await index (into a scan input) | so-rec22 on fix-5 | met; fix-3's +9.7 ps met |
| Placed setup slack | within 5% of the period (-34 ps) | -33.7 ps on estimated wires, -51.4 ps on global routes | placement of fix-4 and fix-5, one database (ci20, so-rec22) | met on estimated wires, by 0.3 ps |
| Synthesized size | at most 170,000 cells (the limits' ceiling, twice the planned 85,000) | 127,153 cells as sign-off counts them (127,166 in synthesis's count), 30,622 flops, 13 macros; 20,509 um2 of cells and 9,475 um2 of macros | so-rec22 | met |
| Sustained rate (`lane_line_cycles`) | at most 50 | 49.50 (24.752 cycles a line, 2 lanes) | so-rec22 | met, little margin |
| Read latency | at most 51 cycles | 51 | so-rec22 | met, no margin |
| Outline (`die_area_um2`) | at most 50,000 um2, 1.3:1 | die 196.56 x 254.34 um (49,993 um2), core 192.24 x 250.02 um, fixed at freeze; 62.38% utilization at the floorplan, 74.11% after routing | so-rec22 goals, floorplan check (ci22) and `make checks` on fix-5 | met |
| Signal layers | M1 to M7, M8 and M9 supply only | M2 to M7 routed, supply on M8 and M9 | floorplan check of fix-5 (ci22), sign-off's routing check (so-rec22) | met |
| Router violations | 0 | 0, and sign-off's routing check passes 6 of 6 (0 of 165,925 signal nets open) | fix-5, so-rec22 | met |
| Static IR drop | at most 3% a rail | 0.77% on VDD (5.39 mV) and 1.06% on VSS (7.39 mV), fed over the 18 M9 straps of each rail | so-rec22 | met |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC passed (104 of 520 windows; 100,885 markers in 13 rules that stock blocks break too, not judged); LVS passed (metal and vias traced to the cells' pins, 0 shorts, 0 of 165,927 nets open; the kit has no device deck) | so-rec22 | met |
| Power at full load | reported | 102.5 mW at TT over the bench's workload, 57.0 mW of it in the macros' Liberty figures | so-rec22 | reported |
| SLVT share | at most 32% | 10.78% | `make checks` in so-rec22's make run | met |
| Flops behind clock gates | at least 92% | 99.08% (30,341 of 30,622 behind 4,277 gates) | `make checks` in so-rec22's make run | met |
| Idle power of standard cells | at most 15% of full load | 9.19% (5.11 of 55.63 mW; total with macros 108.97 mW full, 6.79 mW idle) | `make checks` in so-rec22's make run, bench `idle` and `workload` on the final netlist with extracted parasitics | met |
| Scan | 16 balanced chains | 16 chains of 1,913 to 1,914 flops; each shifts its pattern in exactly its length | `make checks` in so-rec22's make run | met |
| Reset | no control output unknown after reset | none in 500 cycles, final and synthesized netlists | `make checks` in so-rec22's make run | met |
| Coverage | 90% of lines and branches | 99.89% of lines, 99.35% of branches | so-rec22 | met |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), control 100%; the same three survivors as in so-full-16 | so-rec22 | met |
| Bench | every run passes | 10 of 10 runs, among them `beatgap` and `fairness` (the completion wait bound of 127); the fixed-priority pick, a listed fault, is caught by `fairness` | so-rec22 | met |
| Equivalence | routed netlist equal to the RTL | proved by the project's equivalence step on the ECO database; sign-off's equiv and rtl checks pass (6 of 94,306 compare points of rtl rest on 20,000 random cycles) | ci22, so-rec22 | met |
| Abstract read by a top | no pin or blockage error | 1,459 pins reached by the router's pin access; LEF, both models and RTL agree; fails as it should on the two bad LEFs (fix-4, same LEF) | `make check-abstract` in so-rec22's make run and in ci22 | met |
| CI time | aim of 30 minutes | 14.0 minutes, 15 of 15 steps | ci22 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, faults among them, five not applicable (record: written, not compared) | so-rec22 | met |
| Release bars | `--release` prints SIGNOFF PASS | fix-5: SIGNOFF FAIL, 29 checks passed (record among them, 23 of 23 figures equal), rtl timed out reading the RTL under swap; fix-4: SIGNOFF PASS, 29 checks passed | so-rel23 on fix-5 (commit `0027f07`), so-rel21 on fix-4 (commit `4ccfa8a`) | open on fix-5 |

Open items:

- Release 1.0 (fix-4) has setup +7.1 ps and hold +5.8 ps at FF, below fix-3's +9.7 ps that the closure issue asks for. Its worst setup path ran from `host_cpl_ready` into the enable of a completion output clock gate, which is clocked about 60 ps ahead of its registers and has an LVT enable setup time of 53 ps; a late clock for those gates (trials late2, late4) took their port registers past the port skew bar of 34 ps. fix-5 gives every gate whose enable an input port reaches the SLVT gate of the same size before the tree is built (376 gates) and keeps 14 ps of hold margin in the ECO stage; so-rec22 read +19.3 ps of setup and +15.3 ps of hold on it, with a port skew of 18.8 ps (`runs/layout_fix5.rst`). A `--release` run on fix-5 that passes is the one item of the closure issue still open: so-rel23 failed only on the rtl check's time-out, and the next release run uses `patience = 6`.
- Slew margin on fix-5: sign-off's electrical check read a worst slew of 319.2 ps against the limit of 320 ps, at the output of the hold buffer `hold48222` (HB1xp67, RVT) at SS (so-rec22; fix-4's worst was 254 ps). It passes, by 0.8 ps. The buffer pads the hold of WS0's input `wd_in[44]` but stands beside the data's driver, 33 um from the SRAM pin, and drives 8.6 fF of wire and the pin's 5 fF; the flow's own timing reads 310.5 ps there (a timer session on fix-5's final database and SPEF). The cause is the ECO stage's repair rounds, which call the design repair only where a limit is broken, so placement's 20% slew margin is lost on the routed wires. `ECO_SLEW_LIMIT` (commit `c1f74d4`, off by default) sets a limit for that stage alone: at 256 ps (trial slew6) it repaired the 26 outputs over 256 ps, and sign-off's slack and electrical checks read a worst slew of 272.5 ps, setup +19.3 ps and hold +14.3 ps (so-slew6, `runs/layout_fix5.rst`). It changes the layout, so it waits for the next layout, with a record and a release run of its own.
- A whole sign-off run needs swap on this machine: 71.5 GiB of memory and swap together at the peak of so-rec20, 72.7 GiB in so-rel21, 56.3 GiB in so-rec22 and 75.2 GiB in so-rel23, each above the machine's 47 GiB (see Use). In so-rel23 the swapping slowed the rtl check's read past its time-out, and the check failed.
- CI's memory: ci20 peaked at 44.4 GiB of the machine's 47 with no swap, and ci22 at 44.3 GiB, when the mutant check's two proofs ran beside the router.
- The SRAMs' early clock is not reached; hold buffers pad their inputs instead (`doc/floorplan.rst`).
- Three mutants survive: a reset value of `row_valid` in `lane_unload` that is always overwritten; `moved` of the completion pick stuck at 1, which changes only the first pick after reset, so the completion wait bound still holds (`doc/design_review.rst`, SR6; a reading of the code, not a proof); and a coarse clock gate held open (power only; a bench check that would catch it reads signals inside the block, which sign-off's bench rules do not allow, and was not taken).
- Rate 49.50 against 50 and latency 51 against 51: little or no margin.
- The SRAM views are typical only, and their cells in the GDS are empty (`doc/integration.rst`).
- Two testbench commits that shorten the `fairness` and `workload` runs were made in a separate clone and not merged; the bench of record is that of commit `e6caa40`.
- The fixed-priority completion pick (`tests/cases/bench_fault_cpl_fixed_priority.patch`) is a `[[fault]]` of the sign-off configuration from commit `8f45452` on, after release 1.0: sign-off's faults check saw the bench's fairness run fail on it, with a wait of 158 completions against the bound of 127, in so-faulttest and in the whole run so-rec22. At the release 1.0 commit it was not listed, and the faults check had nothing to judge.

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

A whole sign-off run of this slice does not fit in this machine's 47 GiB of memory without swap. The per-minute samples of so-rec20 (`-j 6`, `runs/signoff_runs.rst`) peaked at 71.5 GiB of memory and swap together at 01:57, 13 minutes into the command, when three proofs overlapped: the two proofs of the mutant check (16.1 and 16.0 GiB with their swapped pages) and the proof of the rtl check (14.6 GiB), beside the command's own process (about 8 GiB then), a timing session and the power session. The mutant check runs its two proofs side by side at `-j 4` too (CI's bench group, 44.4 GiB with the router beside it in ci20), and the command's own process grew to 30.5 GiB later in the run, during the static drop and the routed-constraint audits, so the mutant check alone, with the command, comes close to the machine's memory at any `-j`. so-rel21 (`-j 6 --release`) peaked at 72.7 GiB at 08:14, 32 minutes into the command, with the same overlap: the rtl check's proof, the command's own process and the mutant check's two proofs, about 15.7 GiB each. so-rec22 (`-j 6 --record`, alone on the machine) peaked lower, at 56.3 GiB at 13:35, 24 minutes into the command, when the command's own process (30.4 GiB with its swapped pages), one proof of the mutant check (17.1 GiB) and the power session (3.2 GiB) ran together; the rtl check's proof and a mutant proof had overlapped at 13:21 (52.7 GiB). The command chose another order of checks in that run, and no three proofs overlapped. so-rel23 (`-j 6 --release`) peaked at 75.2 GiB at 16:16, with 28.0 GiB in swap, when the rtl check's read of the RTL, the mutant check's two proofs and the command's own process ran together again; the read, which took minutes in so-rec22, ran past its 45-minute time-out, and the rtl check failed (`runs/signoff_runs.rst`). The sign-off configuration's `patience` is 6 from commit `1e94f6b` on, which doubles every tool's time-out. No whole run at a lower `-j` was measured. Even the lowest of the three peaks is 9 GiB above the machine's 47 GiB, and the command's own process alone reaches about 30 GiB, so no order is known to fit, and `make signoff` keeps its precondition of 64 GiB of memory and swap together. so-rec20 ran with a swap file of 40 GiB added as root beforehand:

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

The CI trial ci20 (`runs/ci_runs.rst`), on a clean clone with an empty HOME, passed its 15 steps in 17.0 minutes, against 44.6 minutes for ci17 with every step one after another; the mutant check of the bench group, 17 minutes from the start, sets its length. Its memory peaked at 44.4 GiB of the machine's 47, when the mutant check's two proofs ran beside the router. ci21, on commit `ff7bf51` with the optional late clock added to the flow (off), passed its 15 steps in 18.6 minutes, beside another job (`runs/ci_runs.rst`). ci22, on commit `a92e083`, whose flow builds fix-5, passed its 15 steps in 14.0 minutes alone on the machine, with a peak of 44.3 GiB, and rebuilt the ECO database and final DEF of the trial swap8h byte for byte. ci23, on commit `1e94f6b` (with `ECO_SLEW_LIMIT` off and `patience = 6`), passed its 15 steps in 14.5 minutes with a peak of 43.4 GiB, and its ECO database equals fix-5's byte for byte.

Each step has its own time limit, and every limit is cut to what is left of 170 minutes, so a run ends within three hours. A step passes only on exit status 0, and a crash or a time-out fails it. The checks accept only results written by the same run. The two sign-off steps write their output to `build/ci/signoff-bench.log` and `build/ci/signoff-early.log`, which are printed after the flow's last step together with their PASS or FAIL lines. The last line counts the passed and failed steps, and the run exits non-zero if any step failed. The groups write to separate folders: the flow to `build/mee_slice`, and sign-off to `build/signoff/mee_slice` and `build/signoff/mee_slice.early`.
