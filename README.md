# Telluride-JD

Telluride-JD is the block-Fourier joint detector of one TD-SCDMA carrier in a base station. For each uplink slot it buffers the samples of eight receive antennas, takes the combined code-and-channel responses of up to eight users, and returns 8-bit soft decisions for every active user. It runs on one 115 MHz clock and is laid out flat on IHP SG13G2 with seven single-port SRAMs, four complex multiply-accumulate lanes and a binary16 Cholesky and substitution unit.

![Routed layout (run r09)](runs/r09_routed.png)

**Status: the sign-off command passes, and the power-up probes now pass.** The whole sign-off gave `SIGNOFF PASS telluride_jd: 29 passed` on the layout rebuilt after the second design review's changes (run r09), and the project's own checks passed on it except the two probes from random power-up states (r11). Every failing start of those probes was traced to the simulators' edge-triggered clears, which never act when a random start leaves the internal reset low from time zero. The probes now start the synchroniser so that the reset falls after time zero, and pass from every start: the RTL in 150 of 150 edge runs with its assertions on, and the final netlist in 11 of 11 (r12). `signoff/pending` lists nothing, but the whole `make signoff` has not been run again since, so the design is not yet signed off. The outline is the one that 53% utilization gave in run r02: a die of 2,161.44 x 1,451.52 um (3,137,373 um2) around a core of 2,141.28 x 1,428.84 um. `make` also builds the abstract LEF and the Liberty models at the slow and fast corners, and `make handoff` checks every hand-off view and collects it in `build/handoff/` (see `doc/integration.rst`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup, 115 MHz, slow corner, 5% OCV | slack >= 0 | +0.014 ns (func), +26.2 ns (shift) | r09 |
| hold, slow and fast | slack >= 0 | +0.163 ns slow, +0.048 ns fast | r09 |
| port budgets (in 3.9 / 3.5 ns, out 4.4 ns) | as the limits | met, port skew 0.081 ns | r09 |
| slot time, eight users | at most 40,000 cycles | 36,628 cycles | r09 (testbench workload) |
| diagonal step | at most 10 cycles | 5 cycles | r09 (factor-unit bench) |
| idle standard-cell power | at most 15% of full load | 7.7% (1.52 of 19.91 mW) | r11 (seed 1) |
| partial load, users 3 and 6 | at most 45% of full load | 21.7% (5.94 of 27.39 mW, SRAMs estimated) | r11 (seed 1) |
| flops behind clock gates | at least 90% | 98.4% | r11 |
| static IR drop per rail | at most 3% | 0.053% (the block's own share) | r09 |
| DC electromigration | within the technology LEF | worst 0.130 of the limit | r09 |
| coverage, lines and branches | at least 90% | 99.3%, 96.1% | r12 |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 (seed 2: 28 of 30, 17 of 20) | r13 |
| cells | planned 31,000 | 41,382 synthesized, 46,862 placed | r09 |
| utilization at the floorplan | 53% | 53.0%, 54.6% after routing | r02, r09 |

## Using it

The design needs the installed tools (see `tools/README.rst` for which tool runs each step), IHP SG13G2 in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`, plus the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, testbench, coverage and mutant checks of the sign-off, the model's self-test, the factor-unit bench, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan check |
| `make signoff` | the whole flow, the whole sign-off and the project's own checks (scan shift, four-state reset, electromigration, hand-off views, power ratios, gated flops, clock figures, power-up states) |
| `make` | the whole flow from synthesis to the routed database, GDS, abstract LEF and Liberty models, in about 5 minutes |
| `make handoff` | the hand-off views (GDS, abstract LEF, slow and fast Liberty of each mode, netlist, SPEF, stand-alone SDC of each mode, power report) after `make check-views` and `make check-sdc`, in `build/handoff/` |
| `make power-report` | the power at full, partial and idle load from the gate-level testbench on the final netlist, in `build/power/handoff_power.rpt` and the table of the integration notes |
| `make integration-tables` | the pin, supply, keep-out, scan and clock tables of the integration notes, written from the routed layout into `doc/generated/` |
| `make sim`, `make sim-four-state` | the twelve testbench runs in the two-state and the four-state simulator |
| `make sim-power-up`, `make sim-power-up-fault` | the edge run from 150 random power-up states with the assertions on, and the same probe on an RTL copy without the reset of the output beat count, which must fail |
| `make power-up-states`, `make power-up-states-fault` | the gate-level edge run of the final netlist from 11 random power-up states, and the same on a netlist copy whose post-processing state flops lose their clear, which must fail |
| `signoff run signoff/telluride_jd.toml` | the whole sign-off on the last layout, about an hour |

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
| `runs/` | the run table and a record of each run |

## Known weaknesses

- The block has 41,570 cells after synthesis, 34% over the plan's 31,000, mostly in the binary16 datapath of the factor unit (r01). Three lanes would come nearer in cells but take 50,691 cycles a slot, over the locked limit of 40,000, so four are kept. Five and six lanes are not implemented.
- Setup slack at the slow corner is +0.014 ns and hold at the fast corner +0.048 ns (r09): little margin. The worst setup path is the copy from the sample buffers on the west edge to the work memory in the south-east, in one cycle, and the flow's own timing, at nominal RC, sees it 0.74 ns better than sign-off's maximum-RC corner does. A repair at global route with raised RC did not help (r10). A register stage on the copy path, or a repair after routing against a maximum-RC extraction, would.
- Mutants: the default draw leaves 2 of 30 and 5 of 20 alive, and a second draw (seed 2) 2 of 30 and 3 of 20 (r13). Three of the twelve are proved equivalent by their unit alone (`make mutant-proofs`): the sequencer's slot gate forced open, the factor unit's redundant clear of `fetch` and its `flight_valid` without reset. The other nine, clock-gate enables forced on, flops without reset, a stale read item, a chip-word bit that only filter steps read and a release seen one cycle late, rest on arguments from reading the RTL, because the equivalence checker decides nothing yet at the level of the block, where eight of them need their surroundings. The sign-off keeps a mutant with a reason only for a whole module, so the proved ones still count as survivors.
- Coverage leaves the binary16 zero-times-infinity case unreached, though the specification allows it, and two factor-unit branches that no K from 1 to 8 reaches.
- ``m_soft_tready`` is not registered at its pin, because the AXI4-Stream handshake decides in the same cycle whether the output register loads.
- The equivalence of the routed netlist rests on random cycles for 429 compare points in the lanes' multipliers. Glitch power is not counted, and SRAM power comes from the kit's typical Liberty (estimates).
- The hand-off SDCs count the port budgets from one register near the mean clock arrival instead of the mean itself, so their port slacks lie about 1 ps from the source constraints' (1.03 ps slow, 1.17 ps fast on the layout of the slot-number RTL).
