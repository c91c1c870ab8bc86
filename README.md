# Telluride-JD

Telluride-JD is the block-Fourier joint detector of one TD-SCDMA carrier in a base station. For each uplink slot it buffers the samples of eight receive antennas, takes the combined code-and-channel responses of up to eight users, and returns 8-bit soft decisions for every active user. It runs on one clock, at 115 MHz in release 1.1.1 and at 122.88 MHz in its grade, release 1.2.1, and is laid out flat on IHP SG13G2 with seven single-port SRAMs, four complex multiply-accumulate lanes and a binary16 Cholesky and substitution unit.

![Routed layout of release 1.1.1 with the cells of its pairing ECO circled (run r29)](runs/r29_pairing_marked.png)

**Status: releases 1.1.1 (115 MHz) and 1.2.1 (122.88 MHz) are signed off in run r30 and made from commit fe0c1b9.** `make signoff` gave SIGNOFF PASS for both, and their `--release` runs passed with nothing open. They mend the slot pairing of releases 1.1 and 1.2, which they replace. After a loss of 8 to 15 sample slots, or 9 to 15 response slots, in a row, releases 1.1 and 1.2 discard the newer slots, and a slot can then be detected with the responses of the slot 16 later, with no gap in the output numbers. Releases 1.1.1 and 1.2.1 discard the older slots after every loss of up to 15 slots. Release 1.0 has the same fault and is withdrawn. Release 1.1.1 with the loading at 0 gives its soft decisions bit for bit wherever 1.0 pairs its slots right, with the same pins and abstract, so it takes the place of 1.0 too. `signoff/pending` is empty.

The outline is the one that 53% utilization gave in run r02 and that the locked limits hold: a die of 2,161.44 x 1,451.52 um (3,137,373 um2) around a core of 2,141.28 x 1,428.84 um. Every release shares it, with the same pins, keep-out and supply stripes.

## Targets

The figures are those of the sign-off run r30 of both releases, unless the run column says otherwise.

| target | limit | release 1.1.1, 115 MHz | release 1.2.1, 122.88 MHz | run |
|---|---|---|---|---|
| setup, func, slow / typical / fast, 5% OCV | slack >= 0 | +0.429 / +3.017 / +3.367 ns | +0.344 / +2.398 / +2.909 ns | r30 |
| hold, func, slow / typical / fast | slack >= 0 | +0.274 / +0.170 / +0.108 ns | +0.273 / +0.167 / +0.101 ns | r30 |
| setup and hold, shift, slow / fast | slack >= 0 | +26.101 ns setup slow, +0.108 ns hold fast | +26.178 ns, +0.101 ns | r30 |
| TNS, both modes, every corner | 0 | 0 | 0 | r30 |
| port budgets (in 3.9 / 3.5 ns, out 4.4 ns) | as the limits | met, port skew 0.115 ns | met, port skew 0.083 ns | r30 |
| slot time, eight users | at most 40,000 cycles | 36,628 cycles | 36,628 cycles | r30 (testbench workload) |
| diagonal step | at most 10 cycles | 5 cycles | 5 cycles | r30 (factor-unit bench) |
| idle and partial-load power | at most 15% and 45% of full load | 9.0%, 22.5% (27.14 mW at full load) | 7.7%, 21.9% (29.60 mW at full load, at 8.138 ns) | r30 |
| flops behind clock gates | at least 90% | 98.4% (4,765 of 4,843) | 98.4% (4,778 of 4,856) | r30 |
| static IR drop per rail | at most 3% | 0.064% (0.768 mV) | 0.061% (0.735 mV) | r30 |
| DC electromigration | within the technology LEF | worst 0.119 of the limit | worst 0.110 | r30 |
| coverage, lines and branches | at least 90% | 99.3%, 96.2% | 99.3%, 96.2% | r30 |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | r30 |
| cells | planned 31,000; at most 46,500 synthesized, buffers and ties aside | 40,402 counted (42,539 synthesized), 49,468 placed | 41,685 counted (43,554 synthesized), 49,788 placed | r30 |
| cells added, moved, resized by the pairing ECO | added at most 140, none moved or resized | 69, 0, 0 | 72, 0, 0 | r30 |
| scan chains | within one flop of each other | 605 and 606 flops | 607 flops each | r30 |
| utilization | 53% at the floorplan | 53.2% at the floorplan (r17), 55.5% after routing | 53.2% at the floorplan (r17), 55.9% after routing | r17, r30 |
| DRC, LVS, router markers | none | 0, clean, 0 | 0, clean, 0 | r30 |
| power-up probes, RTL and netlist | every start passes | 150 of 150, 11 of 11 | 150 of 150, 11 of 11 | r30 |

The synthesized counts are those of each release's own synthesis of its RTL, which the sign-off's size and equivalence checks read. The layouts are the ECO layouts, whose cells are those of releases 1.1 and 1.2 with the cells of the ECO added.

## Releases 1.1.1 and 1.2.1

Releases 1.1.1 and 1.2.1 change the slot pairing alone. When the numbers of the two waiting slots differ, the sequencer now discards the slot whose number is fewer steps ahead of the number of the last paired slot, which it keeps in a 4-bit register with a flag that reset clears. Before the first pairing after reset it keeps the rule of the two numbers alone (interface specification, Pairing and hand-over). The function is otherwise that of releases 1.1 and 1.2, and so are the pins, pin order, outline, keep-out, supply stripes, `slot_cycles` and the port timing. The change is made as a functional ECO on the routed databases of releases 1.1 and 1.2, in the way of release 1.1:

- The sources of releases 1.0, 1.1 and 1.2 are unchanged, and `make` rebuilds their layouts bit for bit (`make check-release-1.0`, `check-release-1.1` and `check-release-1.2`, r30).
- `eco/pairing.patch` changes the sequencer, the reference model's pairing rule and the testbench. Make applies it over the copies of release 1.1 and of the grade, in `build/pairing/mmse/src` and `build/pairing/grade/src`. The testbench's new `pairing` run loses 3 sample slots, 5 response slots and 8 to 15 slots in a row on each stream and checks that the slots that follow are processed with their own data and that the gap in the output numbers counts the loss. It fails on the sequencer of release 1.1 (r29).
- `eco/pairing.tcl` adds the logic of `eco/pairing_logic.sv`, synthesised alone (59 cells with 5 flops), to each routed database, in the copy of its release so that the release's own settings and constraints apply. The flops take the slot clock's existing leaves and join the scan chains where these are shortest. The stage lists every cell and net of the release that it touched, and that list is the `[frozen]` table's exceptions in `signoff/telluride_jd_mmse_paired.toml` and `signoff/telluride_jd_122m88_paired.toml`, which hold the locked limits of their releases (r29).
- `mk/pairing.mk` builds both, and `make signoff` signs them off.

To build the views of each release:

| release | made from | commands | views in |
|---|---|---|---|
| 1.1.1, 115 MHz | fe0c1b9 | `make paired-mmse-layout paired-mmse-handoff` | `build/pairing/mmse/work/handoff/` |
| 1.2.1, 122.88 MHz | fe0c1b9 | `make paired-grade-layout paired-grade-handoff` | `build/pairing/grade/work/handoff/` |

`make paired-mmse-TARGET` and `make paired-grade-TARGET` run any project target in the copy of each release (for example `make paired-mmse-sim`, `make paired-grade-check-scan`). The sign-offs took 22 and 23 minutes in r30.

## Release 1.1

Release 1.1 is replaced by release 1.1.1, which has its function but for the slot pairing. The figures of this section are those of release 1.1 as it was signed off.

Release 1.1 solves the MMSE system instead of the zero-forcing one. Configuration word 0 carries a loading L = m * 2^e (m in bits 25..18, e in bits 30..26, at most 18), which is added to the real part of every diagonal sum R0[l][l] before the block exponent (specification, Correlation blocks). With m = 0 the soft decisions are those of release 1.0 bit for bit. The change is made as a functional ECO on the routed 1.0 database, as a chip team makes a late change to a signed-off block:

- The 1.0 RTL, model, testbench, constraints and flow are unchanged, and `make` rebuilds the 1.0 layout bit for bit (`make check-release-1.0` holds its DEF to the SHA-256 of r17).
- `eco/loading.patch` changes the RTL, the model and the testbench. Make applies it to a copy of the project in `build/mmse/src`, which the ECO's synthesis, testbench and sign-off read.
- `eco/loading.tcl` adds the logic of `eco/loading_logic.sv`, synthesised alone, to the routed 1.0 database: 569 cells with 39 scan flops spread over the eight chains, 4 clock leaf drivers and 60 repair buffers, with 13 old gates removed and no 1.0 cell moved or resized. It lists every 1.0 cell and net it touched, and that list is the `[frozen]` table's exceptions in `signoff/telluride_jd_mmse.toml`, the ECO's sign-off configuration (run r19).
- Pins, outline, keep-out and supply stripes are unchanged. The chains grow from 600 to 605 flops at most, and power at full load from 27.07 to 27.10 mW (integration notes, Changes from release 1.0).

| target | limit | release 1.1 (r22) | release 1.0 (r17) |
|---|---|---|---|
| setup, slow corner, func and shift | slack >= 0 | +0.429 ns, +26.107 ns | +0.429 ns, +26.146 ns |
| hold, slow and fast | slack >= 0 | +0.274 ns, +0.108 ns | +0.263 ns, +0.104 ns |
| slot time, eight users | at most 40,000 cycles | 36,628 cycles | 36,628 cycles |
| idle and partial-load power | at most 15% and 45% | 9.0%, 22.5% (27.10 mW at full load) | 9.0%, 22.5% (27.07 mW) |
| flops behind clock gates | at least 90% | 98.4% | 98.4% |
| static IR drop | at most 3% | 0.064% | 0.064% |
| clock skew, insertion delay, worst clock slew | | 0.281 ns, 1.667 ns, 81 ps | 0.278 ns, 1.660 ns, 61 ps |
| scan chains | within one flop of each other | 604 and 605 flops | 599 and 600 flops |
| cells added, removed, moved, resized by the ECO | added at most 960 (twice the estimate), none moved or resized | 633, 13, 0, 0 | |
| coverage, mutants | 90%, 85% and 70% | 99.3% and 96.1%, 29 of 30 and 15 of 20 | 99.3% and 96.1%, 28 of 30 and 15 of 20 |
| DRC, LVS | none | 0, clean | 0, clean |
| power-up probes, RTL and netlist | every start passes | 150 of 150, 11 of 11 | 150 of 150, 11 of 11 |

The ECO layout of r22 is the one of r19 and r20 rebuilt bit for bit, so r20 gave the same figures. Its sign-off took 59 minutes in r22 (45 in r20, alone) and the release run 28.

To build the views of each release: `make handoff` writes those of 1.0 into `build/handoff/`, and `make mmse-layout mmse-handoff` those of 1.1 into `build/mmse/work/handoff/`. `make mmse-TARGET` runs any project target on the patched copy and the ECO layout (for example `make mmse-sim`, `make mmse-check-scan`), and `make loading-slack` times the candidate places of the add on both layouts.

## Release 1.2

Release 1.2 is replaced by release 1.2.1, which has its function but for the slot pairing.

Release 1.2 is a 122.88 MHz speed grade of release 1.1 (8.138 ns, 96 times the chip rate), for a chip that clocks the detector from its baseband clock. It is made from commit a10c309 and signed off in run r25. Its function, RTL, reference model and testbench are release 1.1's, and so are its pins, pin order, outline, keep-out and supply stripes; only the implementation is new.

![Routed layout of the 122.88 MHz grade (run r23; r24 and r25 rebuilt it bit for bit)](runs/r23_grade_routed.png)

- `mk/grade.mk` builds the grade in its own copy of the patched 1.1 sources (`build/grade/src`) and its own build folder (`build/grade/flow`). Over that copy it lays `grade/`: its design file, its functional constraints at 8.138 ns (the port budgets in ns as in 1.x, the reset bound one period), its flow settings and a floorplan that places every signal pin from `grade/flow/pins.txt`, the table of the 1.1 layout's pins (`make check-grade-pins` holds it to the 1.1 DEF). Its synthesis script is the 1.x script at the higher effort (`tools/grade/`).
- The first layout, with the 1.x floorplan unchanged, met timing (+0.411 ns) but moved 85 of 123 pins; with the pin table the second met +0.343 ns, and that is the release layout. Neither macro moves nor clock latency was needed, so no register has latency (design review, S3).
- `signoff/telluride_jd_122m88.toml` is its sign-off with the locked limits, and its `[frozen]` table holds ports, pins, pin order and outline to the 1.1 DEF. That table skips supply pins (r23), so `make check-abstract` compares the grade's abstract with 1.1's for the outline, each supply pin shape and the keep-out.
- The sign-off's `equiv` check proves the routed netlist equal to the grade's own synthesis, and its `rtl` check compares it with the 1.1 RTL: every output, clock, reset and macro input proved, and 4,433 of 4,858 registers' next states, the other 425 compare points in the lanes' multipliers resting on 64 random runs of 20,000 cycles with no difference, as on 1.0 and 1.1 (r24). The project's own equivalence step, in CI, proves the grade's placed netlist equal to the 1.1 RTL.
- `make` still rebuilds the 1.0 and 1.1 layouts bit for bit (`make check-release-1.0`, `make check-release-1.1`, r24, r25).

Sign-off: from a clean checkout of a10c309, `make signoff` gave SIGNOFF PASS for the three releases with every own check passing and exit 0 in 1 h 36 min, and the grade's `--release` run passed with nothing open (`runs/r25_release_1_2.rst`). The trial timing and the layouts are in r23 (`runs/r23_grade_122m88.rst`). The figures below are from r24 (`runs/r24_release_1_2.rst`), the same run at 053aef6, which r25 repeated figure for figure; a10c309 only runs the electromigration check and its bad inputs one after the other. After the release, 2d41efd mended the grade's power table in the integration notes, which a10c309 writes with 1.0's figures; the grade's power check and hand-off power report were right (r25).

| target | limit | release 1.2, 122.88 MHz (r24, r25) | release 1.1, 115 MHz (r22, r24) |
|---|---|---|---|
| setup, func, slow / typical / fast, 5% OCV | slack >= 0 | +0.344 / +2.400 / +2.911 ns | +0.429 / +3.020 / +3.369 ns |
| hold, func, slow / typical / fast | slack >= 0 | +0.273 / +0.167 / +0.105 ns | +0.274 / +0.170 / +0.108 ns |
| setup and hold, shift, slow / fast | slack >= 0 | +26.181 ns setup slow, +0.105 ns hold fast | +26.107 ns, +0.108 ns |
| TNS, both modes, every corner | 0 | 0 | 0 |
| slot time, eight users | at most 40,000 cycles | 36,628 cycles | 36,628 cycles |
| diagonal step | at most 10 cycles | 5 cycles | 5 cycles |
| idle and partial-load power | at most 15% and 45% of full load | 7.7%, 21.9% (29.56 mW at full load, at 8.138 ns) | 9.0%, 22.5% (27.10 mW) |
| flops behind clock gates | at least 90% | 98.4% | 98.4% |
| static IR drop | at most 3% | 0.061% | 0.064% |
| DC electromigration | within the technology LEF | worst 0.109 of the limit | worst 0.118 |
| mean clock arrival slow / fast, clock skew, worst clock slew | | 1.749 / 0.742 ns, 0.238 ns, 54 ps | 1.667 / 0.745 ns, 0.281 ns, 81 ps |
| scan chains | within one flop of each other | 606 and 607 flops | 604 and 605 flops |
| cells synthesised (counted by the size check), placed; utilization | at most 46,500 counted | 42,536 (40,638), 49,716; 55.9% | 42,270 (40,250), 49,399; 55.4% |
| coverage, mutants | 90%; 85% and 70% | 99.3% and 96.1%; 29 of 30 and 15 of 20 | the same |
| DRC, LVS | none | 0, clean | 0, clean |
| power-up probes, RTL and netlist | every start passes | 150 of 150, 11 of 11 | 150 of 150, 11 of 11 |

The grade's sign-off took 29 to 30 minutes and its release run 17 (r24, r25).

To build the views of each release:

| release | made from | commands | views in |
|---|---|---|---|
| 1.0, 115 MHz | 1cd0370 | `make handoff` | `build/handoff/` |
| 1.1, 115 MHz | 8c5af71 | `make mmse-layout mmse-handoff` | `build/mmse/work/handoff/` |
| 1.2, 122.88 MHz | a10c309 | `make grade-layout grade-handoff` | `build/grade/work/handoff/` |

A checkout of a10c309 or later builds all three. `make grade-TARGET` runs any project target in the grade's copy (for example `make grade-check-scan`, `make grade-power-report`), and `make grade-trial` times a routed layout at 8.138 ns with its endpoints grouped by cause.

## Using it

The design needs the installed tools (see `tools/README.rst` for which tool runs each step), IHP SG13G2 in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, plus the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks of the sign-off, the model's self-test, the factor-unit bench, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check, then the ECO configuration's lock, design and testbench checks and the patched model's self-test, the 122.88 MHz grade through global placement with its floorplan check, the equivalence of its placed netlist and its early sign-off, and the lock, design and testbench checks of releases 1.1.1 and 1.2.1 with the mended model's self-test |
| `make signoff` | releases 1.1.1 and 1.2.1 side by side: the layouts of 1.0, 1.1 and 1.2 that their ECOs start from, rebuilt and held to their signed-off DEFs, the two ECO layouts, each release's whole sign-off (one at a time), and the project's own checks on each layout in its copy: the rebuilt DEF against r30, the frozen exceptions against the ECO stage's list, timing agreement with the sign-off, scan shift, four-state reset, electromigration, hand-off views and constraints, slot-number check, power ratios, gated flops, integration tables, hand-off and power-up states, and for 1.2.1 the pin table and the abstract against 1.1.1's. The two took 1 h 13 min together from a clean checkout (r30). The chains of releases 1.0, 1.1 and 1.2 stay as `make signoff-release-1.0`, `signoff-release-1.1` and `signoff-release-1.2` |
| `make` | the whole flow from synthesis through the ECO stage to GDS, the abstract LEF, the stand-alone SDCs and the Liberty models, in about 5 minutes |
| `make handoff` | the hand-off views (GDS, abstract LEF, slow and fast Liberty of each mode, netlist, SPEF, stand-alone SDC of each mode, power report) after `make check-views` and `make check-sdc`, in `build/handoff/` |
| `make power-report` | the power at full, partial and idle load from the gate-level testbench on the final netlist, in `build/power/handoff_power.rpt` and the table of the integration notes |
| `make integration-tables` | the pin, supply, keep-out, scan and clock tables of the integration notes, written from the routed layout into `doc/generated/` |
| `make sim`, `make sim-four-state` | the twelve testbench runs of release 1.0 in the two-state and the four-state simulator (`make paired-mmse-sim` runs the fourteen of release 1.1.1) |
| `make sim-power-up`, `make sim-power-up-fault` | the edge run from 150 random power-up states with the assertions on, and the same probe on an RTL copy without the reset of the output beat count, which must fail |
| `make power-up-states`, `make power-up-states-fault` | the gate-level edge run of the final netlist from 11 random power-up states, and the same on a netlist copy whose post-processing state flops lose their clear, which must fail |
| `signoff run signoff/telluride_jd.toml` | the whole sign-off on the last layout, 21 to 48 minutes (r16, r17); `--release` applies the release bars and leaves out the kit's extra DRC rules at this size (24 minutes in r17) |

The design is flat, so flat timing across a hierarchy does not apply.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, with the generated reciprocal-root table |
| `model/` | the bit-exact reference model and its self-test |
| `tb/` | the top-level testbench and the factor unit's bench |
| `constraints/` | the SDC of each mode |
| `flow/` | the layout stages, from floorplan to GDS |
| `scripts/` | the floorplan check, the own checks, the power scripts, the reciprocal-root table generator and the generators of the integration tables |
| `tools/` | everything that names the tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `grade/` | the 122.88 MHz grade: its design file, functional constraints, flow settings, floorplan and pin table, laid over a copy of the 1.1 sources |
| `eco/` | the ECOs of release 1.1 (loading) and of releases 1.1.1 and 1.2.1 (pairing): the patches of the RTL, model and testbench, the added logic, its constraints, the ECO stages, the design files of the mended releases and the picture script |
| `runs/` | the run table and a record of each run |

## Release 1.0

Release 1.0 is withdrawn, because it has the pairing fault of releases 1.1 and 1.2 (see Status). Its layout stays in the flow as the start of the ECO of release 1.1. The rest of this section is kept as it was written at its release.

Release 1.0 is commit 1cd0370, signed off in run r17 (`runs/r17_release.rst`): from a clean checkout of it, `make signoff` passed as a whole with `SIGNOFF PASS telluride_jd: 29 passed` and exit 0, and `signoff run signoff/telluride_jd.toml --release` gave `SIGNOFF PASS telluride_jd: 30 passed`. It holds the RTL and its testbench, the reference model, the constraints of both modes, the flow from synthesis through the ECO stage to GDS and the hand-off views, the sign-off configuration with the locked limits, the specification, interface, design review and integration notes, and the run records. `signoff/pending` is empty. The repository keeps no tags, so the release is named by its commit and no `v1.0` tag was made. The commits from 1cd0370 to 893d183 change only documents. Those of release 1.1 after them leave the 1.0 RTL, model, testbench, constraints and layout stages as they are, and `make check-release-1.0` holds the rebuilt DEF to r17's (run r22); they changed the make files (the ECO's targets, the content stamps), added the slack report of the candidate places of the add, changed the stand-alone SDC script (a reference register that shares no clock gate with a port register, which leaves 1.0's SDCs byte for byte as r17 wrote them), the chain-balance check and the documents. The commits of release 1.2 keep both layouts bit for bit (r24, r25); for 1.0 and 1.1 they changed the simulator's bench build options, the power checks' testbench period (now the build's period, 8.695 ns for both), the log path of the equivalence step, the views check (a slow table read at the fast table's points, and a seventh bad input) and `make signoff`, which now runs the three releases.

`make handoff` builds, checks and collects the views of the release in `build/handoff/`, with a `SHA256SUMS` file:

| view | what it is |
|---|---|
| `telluride_jd.gds` | the routed layout with the kit's cell and SRAM layouts merged in |
| `telluride_jd.lef` | the abstract: pins, supply stripes, obstructions and the L-shaped outline on the overlap layer, which leaves the PLL corner free |
| `telluride_jd_func_slow.lib`, `telluride_jd_func_fast.lib` | timing models of functional mode at the slow and fast corners |
| `telluride_jd_shift_slow.lib`, `telluride_jd_shift_fast.lib` | timing models of scan shift at 25 MHz at the same corners |
| `telluride_jd.v` | the final netlist, without filler cells |
| `telluride_jd.spef`, `telluride_jd_max.spef`, `telluride_jd_min.spef` | parasitics at nominal capacitance, and 12% up and down for the slow and fast corners |
| `telluride_jd_func.sdc`, `telluride_jd_shift.sdc` | the constraints of each mode, standing alone, with the port budgets counted from a named register |
| `telluride_jd_power.rpt` | power at idle, partial and full load from the testbench's activity on the final netlist: total, clock tree, standard cells and SRAMs (SRAM figures estimated) |

The integration notes (`doc/integration.rst`) give the pins, supply stripes, keep-out, clock and reset, test access and weaknesses for the chip's team. What stays open in 1.0 is every item under Known weaknesses below, the nine mutant survivors without a proof first among them.

## Known weaknesses

- The block has 42,539 cells in the synthesis of release 1.1.1 and 43,554 in that of release 1.2.1, 37% and 40% over the plan's 31,000 and within the size check's 46,500 (40,402 and 41,685 counted, buffers and ties aside, r30), mostly in the binary16 datapath of the factor unit (r16, r17). Release 1.0 had 41,579 (r26). Three lanes would come nearer in cells but take 50,691 cycles a slot, over the locked limit of 40,000, so four are kept (r01). Five and six lanes are not implemented.
- Mutants: on the RTL of release 1.0 the default draw leaves 2 of 30 and 5 of 20 alive, and a second draw (seed 2) 2 of 30 and 3 of 20 (r13, r16, r17). `make mutant-proofs` compares each survivor with the RTL. Since r18 the block-level setup proves an unchanged copy of the RTL (`make mutant-proof-control`, 3 s) and finds a shifted sample address, but none of the eight survivors that need the block was decided within 600 s, and no difference was seen in any of them. They rest on arguments from reading the RTL (`runs/r13_survivors.rst`). The sign-off keeps a mutant with a reason only for a whole module, so the proved ones still count as survivors.

| mutant (draw) | change | proof | run |
|---|---|---|---|
| 90 (default) | sequencer's `slot_active` stuck at 1 | equivalent, sequencer alone, 2 s | r13, r18 |
| 92 (default) | factor unit keeps `fetch` in its diagonal state | equivalent, factor unit alone, 20 s | r13, r18 |
| 108 (seed 2) | factor unit's `flight_valid` without reset | equivalent, factor unit alone, 20 s | r13, r18 |
| 27 (default) | factor unit's `slice` without reset | no answer, factor unit alone, 310 s | r13, r18 |
| 15 (default) | transform unit's gate test enable stuck at 1 | no answer, block, 510 s | r18 |
| 97 (default) | lane feed's `feed_active` stuck at 1 | no answer, block, 508 s | r18 |
| 103 (default) | `samples_ready` without reset | no answer, block, 512 s | r18 |
| 104 (default) | output unit's `sums_ready` without reset | no answer, output unit behind the reset synchroniser, 555 s | r18 |
| 23 (seed 2) | transform unit's `read_access` without reset | no answer, block, 517 s | r18 |
| 31 (seed 2) | `chip_word` bit 5 set in a correlation step | no answer, block, 516 s | r18 |
| 94 (seed 2) | `responses_ready` ignores the release for one cycle | no answer, block, 490 s | r18 |
| 112 (seed 2) | factor unit loads its user count in every state | no answer, block, 511 s | r18 |
| 111 (seed 2, release 1.1) | tap-state term of the response port's `frame_active` forced to 0 | equivalent, response port with its configuration decoder, 6 s | r21 |

- On release 1.1's RTL the sign-off's default draw catches 29 of 30 and 15 of 20, and its survivors (15, 90, 92, 97, 103, 104) are among those above (r19). On that of releases 1.1.1 and 1.2.1 it catches 28 of 30 and 15 of 20, with the same survivors and 27 besides, which r13 argues equivalent (r30).
- Releases 1.1.1 and 1.2.1: until the first pairing after a reset no slot has been paired, so a mismatch is decided from the two numbers alone, as in release 1.1. A loss of 8 or more sample slots, or 9 or more response slots, before that first pairing discards the newer slots, and a slot can be paired with the slot 16 later on the other stream. The `pairing` run covers losses after a pairing only.
- Release 1.2.1: the sign-off counts the port budgets at the fast corner from an output unit register behind the port registers' clock gate, so its worst output hold slack there (+0.139 ns) holds a credit for the shared clock path that the hand-off SDC does not give (+0.125 ns). The project's constraint check therefore compares the two without that credit (r29).
- The project's four-state reset check reads the ports only. Three of the five flops of the first pairing ECO took a tied clear and were found by the sign-off's comparison with the RTL, not by that check (r29).
- Release 1.1: the received copy takes the loading of every word 0, a malformed one included, as it takes the other fields of word 0 in 1.0. The next good word 0 overwrites it before its slot starts, so no port shows it, and for the same reason no port can tell the active copy of the loading from the received one. The testbench checks instead that each slot keeps its own loading when slots with different loadings follow each other under a held output.
- The probes from random power-up states sample 150 RTL starts and 11 netlist starts, and they preset the last synchroniser flop, because the simulators clear flops on the edge of the reset and not on its level (specification, Verification).
- Coverage leaves the binary16 zero-times-infinity case unreached, though the specification allows it, and two factor-unit branches that no K from 1 to 8 reaches.
- ``m_soft_tready`` is not registered at its pin, because the AXI4-Stream handshake decides in the same cycle whether the output register loads.
- The equivalence of the routed netlist rests on random cycles for 425 compare points in the lanes' multipliers (r16, r17). Glitch power is not counted, and SRAM power comes from the kit's typical Liberty (estimates).
- The hand-off SDCs count the port budgets from one register near the mean clock arrival instead of the mean itself, so their port slacks lie within 0.5 ps of the source constraints' (r16, r17).
