# Mizzle-MEE slice

`mee_slice` is the memory encryption and integrity slice of a confidential-computing CXL switch. It encrypts host writes with AES-128 in XTS mode, sends them to memory with a 64-bit GF(2^64) MAC of the ciphertext, and checks and decrypts read lines before they complete to the host. A 64-read and 64-write tracker keeps completions in request order per source ID. The block is one flat level in ASAP7 at 1.47 GHz, with two cipher lanes and 13 SRAM macros.

**Layout fix-7, of the RTL with the tag unit's mask queue bounded by construction, is signed off: its whole sign-off run so-rec28 printed SIGNOFF PASS. Release 2.0 (`doc/release.rst`) is the earlier layout fix-6 at commit `4e1139a`, whose release run so-rel26 passed; no release run has been made on fix-7.** so-rec28 is a whole `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record` in a clean clone, with an empty build folder, begun on commit `4b9789e` and, before the sign-off command, again on `d5bc908`, which adds the testbench's `heldreads` run (`runs/signoff_runs.rst`). The make run built fix-7 (`runs/layout_fix7.rst`) and its views, and `signoff run signoff/mee_slice.toml -j 6 --record` passed 29 checks, with frozen, antenna, rebuilt, levels and record not applicable (`runs/so_rec28.txt`). Its figures are the record in `runs/signoff.csv`. Setup is +13.4 ps and hold +9.6 ps at the worst corners of both modes. `signoff/pending` is empty. The mend: `dispatch` reserves a place of the mask queue for every tweak it decides and gets it back a cycle after the tag unit pops the mask, so the queue can no longer overflow at any `LANES` from 2 to 5; the queue has eight places at two and three lanes and sixteen at four and five, which keeps the line rate (`doc/spec.rst`, Tag unit and tag store). Before it, held reads answered back to back at four and five lanes lost a mask and stopped completing (`runs/mask_queue_probe.rst`). fix-6 (so-rec25 and so-rel26) mended four earlier faults: a read's first completion beat leaves 51 cycles after its last memory beat, a memory completion for an entry whose request has not been transferred is dropped and counted as unexpected, a COMMIT survives a reset of either side, and reads alone run at `50 / LANES` cycles a line at every lane count.

![Routed layout of fix-7](runs/layout.png)

## Targets and results

Each figure names the run that made it; runs are described in `runs/`. fix-7 is the layout of the RTL of commit `0c17378` (with the lane-count sizing of `33ef3d5`, which leaves the two-lane netlist unchanged) by fix-6's flow on the outline fixed at freeze (`runs/layout_fix7.rst`). The flow prices setup repair at ten percent of area for a percent of period (`tools/README.rst`, Repair settings), keeps inferred clock gates off the completion output registers, and repairs slew in the ECO stage to 256 ps. so-rec28 is the whole sign-off run on it; its make run built trial lay7's layout byte for byte (after the ECO stage +11.9 ps setup, +14.0 ps hold). The bench figures are from the bench runs bm28-2 to bm28-5 at two to five lanes (`runs/mask_queue_probe.rst`, Mend) and sign-off's bench check in so-rec28.

| Target | Limit | Result | Run | Status |
|---|---|---|---|---|
| `core_clk` setup, SS, both modes | slack at least 0 | +13.4 ps at SS (+102.2 TT, +147.9 FF), from the input `host_wdat_valid` into the write-data buffer's count; shift mode +400.3 ps | so-rec28 on fix-7 | met |
| Hold, every corner, both modes | slack at least 0 | +9.6 ps at FF (+26.8 SS, +22.7 TT), inside the APB key window (`window_dec_key[108]` into a later flop's scan input) | so-rec28 on fix-7 | met |
| Placed setup slack | within 5% of the period (-34 ps) | +16.5 ps on estimated wires, -14.0 ps on global routes | placement of fix-7 (trial lay7, so-rec28's make run) | met |
| Synthesized size | at most 170,000 cells (the limits' ceiling, twice the planned 85,000) | 127,644 cells in synthesis's count, 31,154 flops, 13 macros; sign-off counts 127,631 cells, 127,325 without buffers and ties | lay7, so-rec28 | met |
| Sustained rate (`lane_line_cycles`) | at most 50 | 50.0: 25.0000 cycles a line at two lanes for reads alone, writes alone and a mix, each exact (the completion times repeat); 16.6667 at three lanes, 12.5000 at four and 10.0000 at five for reads alone and writes alone (exact), and for the mix 16.6667, 12.4999 and 9.9998 (least-squares slopes after 1,000 lines, resolution about 0.0010) | bench `workload` (bm28-2 to bm28-5), so-rec28 | met, on the limit |
| Read latency | at most 51 cycles | 51, from the transfer of the last memory beat to the transfer of the first completion beat, beats back to back, at two to five lanes | bench `latency` (bm28-2 to bm28-5), so-rec28 | met, on the limit |
| Outline (`die_area_um2`) | at most 50,000 um2, 1.3:1 | die 196.56 x 254.34 um (49,993 um2), core 192.24 x 250.02 um, fixed at freeze; 62.9% utilization at the floorplan, 75.3% after the ECO stage | so-rec28 goals, `make checks` in so-rec28's make run | met |
| Signal layers | M1 to M7, M8 and M9 supply only | M2 to M7 routed, supply on M8 and M9 | sign-off's routing check (so-rec28) | met |
| Router violations | 0 | 0 in the router's report and in sign-off's routing check (6 of 6; 1,498,727 um of wire) | so-rec28 | met |
| Static IR drop | at most 3% a rail | 0.95% on VDD (6.65 mV) and 1.10% on VSS (7.71 mV), static, fed over each rail's 18 pin shapes on M9 | so-rec28 | met |
| DRC and LVS | kit deck, no class beyond a stock block's | DRC passed (104 of 520 windows; 99,963 markers in 12 rules that stock blocks break too, not judged); LVS passed 7 of 7, 0 of 166,490 nets open (metal and vias traced to the cells' pins; the kit has no device deck) | so-rec28 | met |
| Power at full load | reported | 115.23 mW at TT over the bench's workload (61.91 mW standard cells, 53.32 mW macros, `make checks`); sign-off's power check read 112.5 mW at TT over the workload, 59.2 mW of it in the macros | so-rec28 | reported |
| SLVT share | at most 32% | 17.16% | `make checks` in so-rec28's make run | met |
| Flops behind clock gates | at least 92% | 99.08% (30,866 of 31,154 behind 4,356 gates) | `make checks` in so-rec28's make run | met |
| Idle power of standard cells | at most 15% of full load | 8.09% (5.01 of 61.91 mW; total with macros 115.23 mW full, 6.68 mW idle) | `make checks` in so-rec28's make run | met |
| Scan | 16 balanced chains | 16 chains of 1,947 to 1,948 flops; each shifts its pattern in exactly its length | `make checks` in so-rec28's make run | met |
| Reset | no control output unknown after reset | none in 500 cycles, final and synthesized netlists | `make checks` in so-rec28's make run | met |
| Coverage | 90% of lines and branches | 99.89% of lines and 99.37% of branches | so-rec28 | met |
| Mutants | 85% of 30, 70% of 20 control | passed, 2 of 2 items; 27 of 30 caught, the same three survivors as on fix-6 | so-rec28 | met |
| Bench | every run passes | 11 of 11 runs at two lanes (sign-off's bench check, bm28-2) and at five (bm28-5), and at four lanes (bm28-4), among them `heldreads`: held reads answered back to back, judged at the ports, which fails on the RTL of `56f97ab` at four and five lanes (66 reads never completed) and passes now; the four fault tests of fix-6 (`latency`, `poison`, `resets`, `workload`) still pass | so-rec28, bm28-2, bm28-4, bm28-5 | met |
| Equivalence | routed netlist equal to the RTL | sign-off's equiv and rtl checks pass (9 of 95,902 compare points of rtl rest on 20,000 random cycles); the project's equivalence step proved fix-7's ECO database equal to the RTL in the CI trial ci28 | so-rec28, ci28 | met |
| Abstract read by a top | no pin or blockage error | 1,459 pins reached, 5,659 access points, none without; LEF, both models and RTL agree | `make check-abstract` in so-rec28's make run | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed; frozen, antenna, rebuilt, levels and record not applicable | so-rec28 | met |
| Release bars | `--release` prints SIGNOFF PASS | not run on fix-7; fix-6: SIGNOFF PASS with the release bars (release 2.0), 30 checks passed | so-rel26 on fix-6 (commit `4e1139a`) | open on fix-7 |

Open items:

- The tables and figures of `doc/floorplan.rst` are still fix-6's; `make floorplan-tables` and `make clock-breakdown` have not been copied in from fix-7.
- No release run (`--release`) has been made on fix-7; release 2.0 is fix-6 (`doc/release.rst`), which holds the mask-queue fault at four and five lanes. A whole run takes about four hours here.
- A COMMIT caught by a core reset in its last stretch, less than three `pclk` cycles plus four `core_clk` cycles before its transfer would complete, can still complete before the scrub ends, and is then carried out again after the scrub (`doc/interface.rst`, Resets). The pclk side learns of the core reset only through its synchronizers, so no design with them can do better; the bench measured the stretch at 31.0 ns against the 32.72 ns stated.
- A memory that answered in the same cycle as the `mem_req` transfer would have that answer counted as unexpected (`doc/interface.rst`, Memory side). The bench's memory answers a cycle later at the soonest.
- The rate at five lanes in mixed traffic never settles into an exact repeat, so it is a least-squares slope, judged at `50 / LANES` plus its resolution of three standard errors (0.0010 cycles). A slice that lost a lane slot less often than about once in 156 lines could still show an exact repeat at two lanes.
- The ten unit benches (`tests/unit/`) run in CI in the four-state simulator (steps `unit` and `unit-fault`, about 2 and 20 seconds); their two-state Verilator targets run outside CI. They pass on the present RTL in both simulators (`make -f tests/unit/control.mk unit`, see `tools/README.rst`).
- The bench's eleven runs together took 33.1 s at two lanes in bm28-2, `heldreads` 1.2 s of it, near the 40 s that `design.json` gives; the `fairness` and `workload` runs have not been shortened.
- No run has shown `make signoff` printing SIGNOFF PASS on a machine without swap of its own, and on this machine none can end within the six hours in which a session's work must land (a miss). so-mem38, `make signoff` with its defaults as root from a clean clone on 47.2 GiB without swap, built fix-7 and its views in 36 minutes and passed 20 checks in 5,774 s; the routed-constraint audits, which the command runs one after the other on one core, then took 163 minutes for the functional mode alone (84 in so-rec25), with nothing swapped, and the session's stop ended the run in the shift mode's (65 minutes in so-rec25; still running after 126 in so-mem34). Their length is one core's path searches, not memory: no setting of the swap step shortens them (Memory of a whole sign-off run). Whole runs with swap added by hand beforehand passed on other machines of the same size (so-rec25, so-rel26, so-rec28, 2.5 to 4.1 hours for the command). Without root, or without 86 GiB free on `/var/tmp`'s file system, `make signoff` stops at its memory check (47.2 GiB against 84 GiB), and no whole run at `-j 1` or `-j 2` has been measured.
- CI's memory: ci22 peaked at 44.3 GiB of the machine's 47 with no swap, when the mutant check's two proofs ran beside the router. CI on commit `e106be3`, whose RTL, bench, constraints and flow are those of fix-6, passed in 1,562 s. The CI trial ci28 on commit `ebece5c`, of fix-7 (a clean clone, empty HOME), passed its 19 steps in 17.6 minutes, with memory and swap in use together peaking at 47.3 GiB (`runs/ci_runs.rst`).
- The SRAMs' early clock is not reached; hold buffers pad their inputs instead (`doc/floorplan.rst`).
- Three mutants survive, the same as on fix-5: a reset value of `row_valid` in `lane_unload` that is always overwritten; `moved` of the completion pick stuck at 1, which changes only the first pick after reset, so the completion wait bound still holds (`doc/design_review.rst`, SR6; a reading of the code, not a proof); and a coarse clock gate held open (power only; a bench check that would catch it reads signals inside the block, which sign-off's bench rules do not allow, and was not taken) (so-rec25, so-rec28).
- The SRAM views are typical only, and their cells in the GDS are empty (`doc/integration.rst`).
- The fixed-priority completion pick (`tests/cases/bench_fault_cpl_fixed_priority.patch`) is a `[[fault]]` of the sign-off configuration, caught by the bench's `fairness` run. `tests/cases/bench_fault_cpl_data_bit.patch` is no `[[fault]]`; refreshed to the present `host_if`, it makes the `workload` and `order` runs fail.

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
| `make -f tb/maskq.mk mask-queue` | the directed held-read case at five lanes with a monitor of the tag unit's mask queue bound in, which fails on an overflow (`runs/mask_queue_probe.rst`) |
| `make -f tests/unit/control.mk unit` | the ten unit benches in the four-state simulator; it names those that fail |
| `make -f tests/cases/check_unit.mk check-unit-fault` | every unit bench on five copies of the RTL with one line broken (`find_first`, `gf64_multiply`, `apb_cdc`, the mask-place check of `dispatch`, the pop report of `tag_unit`); each copy must fail, in the bench that reads the broken unit |
| `make -f tb/bench.mk bench` | the testbench runs, at two lanes; `BENCH_LANES=3` to `5` builds the slice from a copy of the top with that default, in its own folder |
| `make -f tb/bench.mk bench BENCH_LANES=4 BENCH_RUNS=heldreads` | the held-read run at four lanes, as CI runs it: held reads answered back to back, judged at the ports (`runs/mask_queue_probe.rst`) |
| `make model` | the Murphi ordering models (outside CI) |
| `make checks` | the project's own measurements on the final layout |
| `make port-skew` | the clock arrival at the registers on port paths against their clock's mean, at SS and FF: an estimate of sign-off's port skew before a sign-off run |
| `make signoff` | the whole flow and the views, then `signoff run signoff/mee_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)` (6 jobs and no arguments by default; `SIGNOFF_ARGS=--record` or `--release`), the own checks and the abstract check; where memory and swap together are under 84 GiB it first adds a swap file of the shortfall and of zswap's pool as root, with zswap in front of it, and fails where they are still short; on a machine of 47.2 GiB without swap no whole run has yet ended within a session (so-mem38; see Memory of a whole sign-off run) |

`build/` holds every result and is made anew by these targets. The layout repeats exactly at eight threads (`THREADS=8`, the default).

### Memory of a whole sign-off run

A whole sign-off run of this slice needs more memory than the machine's 47 GiB. Memory and swap in use together, sampled each minute, peaked at these figures in the whole runs at `-j 6` (`runs/signoff_runs.rst`):

| Run | Peak | Minutes into the command | What ran together |
|---|---|---|---|
| so-rec20 | 71.5 GiB | 13 | the mutant check's two proofs (16.1 and 16.0 GiB), the rtl check's proof (14.6 GiB), the command's own process (about 8 GiB) |
| so-rel21 | 72.7 GiB | 32 | the rtl check's proof, the command's own process and the mutant check's two proofs, about 15.7 GiB each |
| so-rec22 | 56.3 GiB | 24 | the command's own process (30.4 GiB), one mutant proof (17.1 GiB), the power session (3.2 GiB) |
| so-rel23 | 75.2 GiB | 41 | the rtl check's read of the RTL, the mutant check's two proofs and the command's own process |
| so-rec25 | 79.5 GiB | 21 | the proofs of the mutant and rtl checks beside the command's own process |
| so-rec28 | 67.9 GiB | 30 | the proofs of the mutant and rtl checks beside the command's own process |
| so-mem31 | 75.9 GiB | 27 | the mutant check's two proofs and the rtl check's proof (15.5, 8.9 and 8.6 GiB resident, 28.7 GiB in swap), on a machine with no swap but the 37 GiB file that `make signoff` added |
| so-mem34 | 71.9 GiB | 16 | the rtl check's read of the RTL and the mutant check's two proofs, on a machine with no swap but the 37 GiB file and zswap that `make signoff` added: 48.1 GiB of memory in use, 7.5 GiB of it zswap's pool, which held 25.4 GiB of the 32.9 GiB in swap; memory and swap in use as sampled, which count the pool twice, reached 79.2 GiB |
| so-mem38 | 72.4 GiB | 22 | the equiv, crossings, rtl and mutant checks not yet ended, beside the command's own process, with the 37 GiB file and zswap that `make signoff` then added: 46.9 GiB of memory in use, 10.6 GiB of it zswap's pool, which held 34.4 of the 36.1 GiB in swap; the file was 0.9 GiB from full, and memory and swap in use as sampled reached 83.0 GiB |

The command's own process holds about 30 GiB from the middle of a run to its end, the mutant check runs its two proofs side by side at `-j 4` as well, and at `-j 3` without swap the kernel stopped the command after 24 minutes, when its own process (27.7 GiB) and two netlist readers (17.3 and 16.5 GiB) ran together (so-full-9). No order of checks is known to fit in 47 GiB, and no whole run at `-j 1` or `-j 2` has been measured.

`make signoff` therefore first sees that memory and swap together reach 84 GiB (`SIGNOFF_MEMORY_GB`: the highest peak, 79.5 GiB in so-rec25, and about 5% more). Where they fall short and make runs as root, it writes a swap file of the shortfall and of zswap's pool at its most (below), rounded up to a whole GiB, at `/var/tmp/mee_slice_signoff.swap` (`SIGNOFF_SWAP_FILE`), turns it on, and after the command and the own checks turns it off and deletes it (`scripts/swap_file.py`). On a machine of 47.2 GiB with no swap the file is 56 GiB, and its file system must have 30 GiB more free for the run's own files. The memory check (`scripts/check_memory.py`) then judges memory and swap together, and stops the run before the sign-off command where they are still short: without root, without room on the disk, or with `SIGNOFF_ADD_SWAP=0`. That is a miss of such a machine, not of the slice: it can't hold a whole run. A make run stopped part-way leaves the swap file and zswap on; `python3 scripts/swap_file.py remove --file /var/tmp/mee_slice_signoff.swap` takes them away, and the next `make signoff` deletes it at its end. Beside the file it turns zswap on, where the kernel has it off: a compressed cache of swapped pages that takes up to 40% of memory (`SIGNOFF_ZSWAP_POOL`), and it puts the kernel's settings back at the end (kept meanwhile in `/var/tmp/mee_slice_signoff.swap.zswap`). From the file alone, the first half hour of a run swapped 130 to 160 MB/s each way with the cores about half idle (so-mem34's first start). With zswap the pool held up to 34.4 GiB of swapped pages in 10.6 GiB, no page went to the disk, and the command passed 20 checks in 5,774 s (so-mem38; 6,271 s in so-mem34, 6,719 s without zswap in so-mem31). Pages in the pool keep their slots in the swap file, so the pool's memory is taken from the run without adding swap: with a file of the shortfall alone, so-mem38's was 36.1 GiB full of its 37 at its peak, with the pool at 10.6 GiB. The file therefore holds the pool at its most as well, 40% of memory (18.9 GiB) on such a machine. The routed-constraint audits that follow run one after the other on one core and set the rest of the run's length. In so-mem38 the functional mode's took 163 minutes (84 in so-rec25, 174 in so-mem31), on an otherwise idle machine, with no page swapped to the file or to zswap while it ran; the shift mode's was still running after 126 minutes in so-mem34 (65 in so-rec25). Each audit times paths from each of the slice's ports in turn, two searches a port, and a probe of one such search took 5.2 s a port on this machine, with huge pages no faster (`runs/signoff_runs.rst`, so-mem38, probe pr38). From a clean clone here, 4 hours 39 minutes pass before the shift mode's audit begins; with it and the checks after, a whole run takes over six hours, longer than a session's work may run before it lands, and the stop ended so-mem38 before its verdict (`runs/signoff_runs.rst`, so-mem38). Swap can also be added by hand beforehand, as for so-rec20 to so-rec28:

```
fallocate -l 40G /var/cache/swapfile && chmod 600 /var/cache/swapfile && mkswap /var/cache/swapfile && swapon /var/cache/swapfile
```

CI runs only sign-off's bench group and the early run (see CI).

## CI

`bash .ci/run` runs three groups of steps side by side on the machine's 15 cores. The layout and the two sign-off runs are pinned so that together they use no more than that.

| Group | Steps, in order | Threads |
|---|---|---|
| Flow | synthesis, layout through routing, route check, ECO stage, ECO check, equivalence of the ECO database's netlist, the LEF and timing models and the abstract check, floorplan check, the floorplan, route, memory (with the swap file step's cases) and abstract fault cases, the unit benches with their fault cases, and the testbench's `heldreads` run at four lanes (`bench-lanes4`) | 4 for synthesis, equivalence and the four-lane bench, 8 for the layout |
| Sign-off bench | `signoff run signoff/mee_slice.toml -j 4 --only lock,design,bench,coverage,mutants`, from the start of the run | 4 |
| Early sign-off | `signoff run signoff/mee_slice.toml -j 3 --early build/mee_slice/5_place.def`, from the end of placement, beside the router | 3 |
| Bench at five lanes | `make -f tb/bench.mk bench BENCH_LANES=5 BENCH_JOBS=2`, from the start of the run; sign-off's bench builds the slice at its default of two lanes only | 2 |

The CI trial ci20 (`runs/ci_runs.rst`), on a clean clone with an empty HOME, passed its 15 steps in 17.0 minutes, against 44.6 minutes for ci17 with every step one after another; the mutant check of the bench group, 17 minutes from the start, sets its length. Its memory peaked at 44.4 GiB of the machine's 47, when the mutant check's two proofs ran beside the router. ci21, on commit `ff7bf51` with the optional late clock added to the flow (off), passed its 15 steps in 18.6 minutes, beside another job (`runs/ci_runs.rst`). ci22, on commit `a92e083`, whose flow builds fix-5, passed its 15 steps in 14.0 minutes alone on the machine, with a peak of 44.3 GiB, and rebuilt the ECO database and final DEF of the trial swap8h byte for byte. ci23, on commit `1e94f6b` (with `ECO_SLEW_LIMIT` off and `patience = 6`), passed its 15 steps in 14.5 minutes with a peak of 43.4 GiB, and its ECO database equals fix-5's byte for byte.

Each step has its own time limit, and every limit is cut to what is left of 170 minutes, so a run ends within three hours. A step passes only on exit status 0, and a crash or a time-out fails it. The checks accept only results written by the same run. The two sign-off steps and the bench at five lanes write their output to `build/ci/signoff-bench.log`, `build/ci/signoff-early.log` and `build/ci/bench-lanes5.log`, which are printed after the flow's last step together with their PASS or FAIL lines. The last line counts the passed and failed steps, and the run exits non-zero if any step failed. The groups write to separate folders: the flow to `build/mee_slice`, and sign-off to `build/signoff/mee_slice` and `build/signoff/mee_slice.early`.
