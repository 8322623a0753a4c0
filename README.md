# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block with 19 register-file macros. Release 1.6 (sources of commit `9bd833a`, tag `v1.6`) offers two levels to the chip: the delivered top `mps_r2_eco3`, which is ECO 3 made in metal only with spare cells on ECO 2's layout (layout revision 2), at a 1.175 GHz core clock, and the speed grade `mps_1250_eco3`, ECO 3 made with new cells on the grade's layout, at 1.25 GHz. ECO 3 repairs two faults of a single core reset. Release 1.6 is not signed off in the requirements' sense: in its one run of `make signoff` from a clean checkout, all seven levels gave SIGNOFF PASS with the release bars, but one of the project's checks failed on a race in the make rules; it passed when run again after the fix, and the whole run was not made again (Status). The earlier levels (`mps`, `mps_eco1`, `mps_1250`, `mps_r2`, `mps_r2_eco2`) keep their databases and carry both faults: a page's last beat kept on offer across a core reset and taken after it stops the block until another reset, or sends a later page with another page's data, and a page sent again after a core reset carries a smaller stream sequence than its earlier copy, so a receiver that orders copies by sequence keeps the older data.

![Routed layout of layout revision 2, the delivered top's base, which ECO 2 and ECO 3 change in metal only](runs/mps_r2_routed.png)

Each release's sources, layouts and hashes are in the release notes (`doc/release_notes.rst`) and its run record in `runs/`. ECO 3 is recorded in `runs/eco3.rst` and the release's runs in `runs/release-1.6.rst`. The earlier levels' figures are those of the release 1.5 run (`runs/release-1.5.rst`, `runs/signoff.csv`); the release 1.6 run rebuilt their layouts unchanged and gave each SIGNOFF PASS with the release bars again. ECO 3 builds on ECO 2's layout, so every earlier level's scripts and patches stay in the build. The block's own layout is `runs/mps_routed.png`, the grade's is in `runs/grade-1250.rst`.

## Targets and results

Figures come from the release run of `make signoff` in a clean checkout of `4205476` (`signoff run signoff/LEVEL.toml --release` on each level, `runs/release-1.6.rst`), whose figures lie within the bars of the rows that the whole runs at commit `ca4bdb3` wrote in `runs/signoff.csv`, and from the project's checks in the same run. Where a limit differs for the grade, its own follows.

| Target | Limit (grade) | Delivered top (`mps_r2_eco3`) | Speed grade (`mps_1250_eco3`) | Source |
|---|---|---|---|---|
| core_clk setup, SS, functional | 851 ps (800 ps) | +20.7 ps slack | +26.9 ps slack | sign-off slack |
| cfg_clk, iommu_clk, net_clk setup, SS | 1702 (1600), 1250, 1000 ps | met | met | sign-off slack |
| hold, functional and shift, SS / TT / FF | 0 ps | +26.5 / +15.3 / +8.1 ps | +25.9 / +16.7 / +9.7 ps | sign-off slack |
| uncertainties and port budgets | as specified | pass | pass | sign-off sdc |
| port registers near mean arrival | 5% of period | pass | pass | sign-off clocks |
| port registers' mean arrival against release 1.2, SS and FF | within 10 ps | within 5.8 ps (``hfi_`` +5.8 / +5.2) | within 7.4 ps (``strm_`` +6.0 / +7.4) | clock report |
| clock insertion, SS | at most 380 ps | 361.0 ps (core_clk), 355.5 (cfg_clk) | 362.7 ps (core_clk), 355.7 (cfg_clk) | clock report |
| skew within a domain, SS | at most 60 ps | 50.8 ps (core_clk), 54.8 (net_clk) | 46.9 ps (core_clk), 47.4 (net_clk) | clock report |
| scheduled groups, SS | within 15 ps of -70 ps | pins -73.2 to -64.6 and -73.2 to -56.6 | pins -76.6 to -62.1 and -78.6 to -70.3 | clock report |
| SLVT cells | at most 32% | 8.1% | 8.8% | cell report |
| hold buffers | under 7% of cell area | 2.73% | 2.37% | cell report |
| leakage, SS | none | 3.322 mW | 3.376 mW | cell report |
| static IR drop, SS | at most 3% per rail (macros 1.5 mW; 1.6 mW) | 2.14% VDD, 1.94% VSS | 2.17% VDD, 2.01% VSS | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | sign-off electrical |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off routing, drc, lvs |
| throughput | at most 65 net_clk cycles a page | 65 | 65 | sign-off bench, `+test=workload` |
| bench, coverage, mutants, gate-level runs | all pass | pass (30 of 30 mutants caught) | pass (30 of 30) | sign-off bench, coverage, mutants, gatesim |
| cells | planned 48,415 synthesized, at most 97,000 | 48,461 synthesized, 61,244 placed, 689 spares left | 48,580 synthesized, 60,601 placed | sign-off size (`synth_cells`), cell report |
| ECO 3: cells added, removed, moved, resized; nets rerouted | 0, 0, 0, 0; at most 26 (at most 16, 0, 0; at most 28) | 0, 0, 0, 0; 26 | 16, 0, 0, 0; 28 | sign-off frozen and goals |
| spares: farthest row point | within 20 um | 19.41 um, 15 taken (4 by ECO 2, 11 by ECO 3) | | spare report |
| outline, ports, pins | `die_area_um2` at most 21,531 um2; same as release 1.2 | 21,530 um2; ports, pins, pin order, base layers and clock tree unchanged | 21,530 um2; ports, pins, pin order, placement and clock tree unchanged | sign-off goals and frozen |
| utilization at the floorplan | 62% (at most 66%) | 62.4% | 62.0% | floorplan gate |
| power, workload, SS | none | 169.1 mW | 177.3 mW (149.9 mW in the macros) | sign-off power |

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at 96 slots (frozen), the testbench with twelve sign-off runs, every required case reached by construction (`runs/bench-directed-cases.rst`), and the start-state runs, the outcome wherever two requests meet, the exact walk-rate check at the ports, equivalence of the final netlist, scan shift through all 16 chains, the four-state check, the floorplan and route gates, the post-route ECO stage (`runs/eco.rst`), the hand-off views and their read-back (`runs/handoff-views.rst`), the skew schedule, and a layout that meets setup and hold in both modes at SS, TT and FF and passes DRC, LVS and static IR drop.

ECO 1 is closed: the chapter's ECO section (design review E1-1 to E1-19), the RTL and bench patches in `eco/`, 26 bench cases that each fail on the released RTL, among them the order-free window of a core reset against the last drain, stated at the pins and swept (`runs/bench-reset-windows.rst`), the ECO stage on the release database with its frozen table, and the project's checks on the ECO layout (`runs/eco1.rst`).

The speed grade 1250 is closed: the trial at 800 ps (`runs/grade-1250-trial.rst`), synthesis at 800 ps with no RTL patch, the two scheduled groups planned again, port-register arrivals within 10 ps of release 1.2's, its frozen table on release 1.2's ports, pins and outline, its bench, coverage, mutant and gate-level runs at 800 ps, and the project's checks on its layout (`runs/grade-1250.rst`, design review S-1 to S-6 and R-1 to R-5).

Layout revision 2 is closed: the spare plan in the specification (section Spare cells, design review SP-1 and SP-4), the mapping trials, the clusters placed and fixed by the floorplan with every row point within 20 um, their flops on the trees and chains of their domains with each domain's chains within one flop, the spare report and its refusal of a layout less one cluster, port-register arrivals within 10 ps of release 1.2's, equivalence with the spares in the netlist, and its hand-off views (`runs/spares.rst`).

ECO 2 is closed: the Interface chapter's ECO 2 section, the RTL and bench patches in `eco2/`, six cases that each fail on the revision's RTL and two unchanged rows that pass on both, the metal-only stage on the revision's routed database with its frozen table (no cell added, removed, moved or resized, 11 nets rerouted), its equivalence and its refusal against the revision, and its hand-off views (`runs/eco2.rst`, design review SP-2 and SP-3).

ECO 3 is closed on both offered levels: the two faults' rules in the Interface chapter (Stream, Resets and ECO 3) and the integration notes (Resets, ECO 3), the RTL and bench patches in `eco3/`, the two new cases and five reset cases that each fail on ECO 2's RTL, the page model with the receiver reset at a net reset and its variant that must fail, the metal-only stage on ECO 2's layout (no cell added, removed, moved or resized, 26 nets rerouted) and the new-cell stage on the grade's (16 cells added, none moved or removed, 28 nets), each layout's equivalence with ECO 3's synthesis and its refusal against the level below, the spliced netlist's equivalence, the project's checks and hand-off views of both, and SIGNOFF PASS for `mps_r2_eco3` and `mps_1250_eco3` with the release bars, 30 passed each (`runs/eco3.rst`, `runs/release-1.6.rst`, design review E3-1 to E3-5).

Nothing is listed in `signoff/pending`.

Release 1.6 is not signed off in the requirements' sense, one run of `make signoff` in which every level gives SIGNOFF PASS and the project's checks pass. A clean checkout of `4205476` ran `make -j3 signoff SIGNOFF_BARS=--release`, with the levels of three lanes in the other order so that the offered levels ran first, which rebuilt all seven layouts with their released DEF hashes and gave SIGNOFF PASS with the release bars at every level (29 passed for `mps`, 30 for each of the other six). Every project check passed but one, the grade's ECO 3 refusal (`grade3-equivalence-unpatched`), which ran beside the equivalence check under `make -j` and lost its synthesis folder to it. Commit `d244115` runs those checks one after another, and `make grade3-checks` in a clean checkout of it, on the run's build, passed every line. The whole run was not made again at `d244115` (`runs/release-1.6.rst`).

Known weaknesses, which fail no check:

- In the grade, which of the two clock trunks the router detours over the first staging slices is not under the flow's control. The layout is reproducible, and its port branches hold each interface within 10 ps of release 1.2 whichever trunk detours, but a change ahead of routing can move the arrivals by up to 14 ps. In release 1.4 the route stage could hold the trunks on their lone routes, and did so in three builds with every interface within 10 ps, but core_clk's skew then read 64.4, 63.5 and 68.1 ps against its 60 ps limit (57.8 ps in a fourth build, with setup at +1.8 ps), since the tree is planned for slower trunks, so the grade does not use it (`runs/grade-1250-trunks.rst`).
- Hold at FF has the thinnest margin: 8.1 ps on the delivered top, on the shift-mode path from `hfi_rdata[7]` to its beat register, and 9.7 ps on the grade's scan SI paths (9.5 ps on the block, 8.7 ps on the revision and ECO 2). Register-file inputs keep at least 25.5 ps (`runs/hold-fast-corner.rst`).
- The register files have a typical Liberty view only, so every figure that rests on their timing or power, the IR drop included, is an estimate.
- The hand-off views' clock-to-output arcs carry no derating, while their input checks do, so the chip derates the block's delay arcs itself (integration notes). The views leave out the ports' driving cell, so the inputs read 1 to 28 ps better than at sign-off.
- The walk rate is checked exactly only on the last half of a window, which the pins show (`runs/mutants.rst`).
- The start-state runs take the eight tests without resets from one random state each and the four reset tests from three.
- ECO 1's cone cells all take the strongest super-low-threshold size of their function, which the tree over the slots into IDLE needed; none was sized down where it has slack (57 um2 of cell area).
- The outer bounds of the two reset windows (core cycles 1 and 6, net cycle -1) rest on a synchronizer that resolves late, which simulation cannot show; the bench checks them only where simulation resolves early.
- Layout revision 2 has no spare flop on cfg_clk: the domain with most registers within reach of each cluster is core_clk, net_clk or iommu_clk everywhere, so a metal fix that needs a new cfg_clk register has no spare of that domain (`runs/spares.rst`).
- The revision's west clusters reach their farthest row points at 19.25 to 19.41 um, 0.6 um inside the 20 um reach.
- The revision's worst setup path, `strm_ready` into the framer's eastern stream registers, keeps 9.0 ps at SS; net_clk's tree there is about 55 ps ahead of its mean, against which the port budget counts.
- ECO 2's same-cycle register-reset case runs only the exact cycle at which the reset meets the write, not the cycles either side.
- ECO 3 leaves one repeater of the old core-reset tree on each level without a load (`rebuffer8162` on the delivered top, `load_slew8710` on the grade). Feeding it from the new source would have run that source back along the old path and broken the slew limit, and a metal-only change cannot remove it.
- The bench's kept-last-beat case takes the beat with staging empty, the outcome that stops the block on the earlier levels. The other outcome on those levels, a staged page sent with another page's beats, was shown only in a unit simulation of the framer, staging and read engine (design review E3-3).
- ID[15:8] reads on each ECO 3 level as on its base (0x03 on the delivered top, 0x02 on the grade), so software cannot tell the repaired levels from the faulty ones by the registers; the chip knows which level it takes.
- The sequence is safe across a stream reset only if net_rst_n also makes the receiver forget its copies' sequences, which the integration notes require and the block cannot check.

## Build and test

| Command | Action |
|---|---|
| `make` | builds the design from RTL through routing, the ECO stage, the GDS and the final views |
| `make flow` | synthesis, floorplan, power grid, scan, placement, clock trees, routing and the post-route ECO stage |
| `make eco` | the post-route ECO stage alone, on the routed database |
| `make handoff` | the hand-off views with their manifest in `build/mps/handoff/` (after `make clock-report`) |
| `make handoff-check` | reads the views back as an integrator would, under a generated top |
| `make start-states` | every bench test from all ones and from random start states, 32 runs |
| `make signoff-function` | bench, coverage and mutants through the sign-off command |
| `make check-route` | gates the routed layout: macros, supply pins, grid, opens, router violations, constraints, and any negative slack not listed in `signoff/pending` for the level (`LEVEL:slack:ITEM`) |
| `make model` | runs the protocol models (outside CI; needs rumur) |
| `make signoff` | rebuilds the seven levels from a clean checkout to GDS and runs sign-off on each with the project's own checks, in four lanes side by side; `SIGNOFF_BARS=--release` adds the release bars (outside CI; 4 h 12 min on 15 cores in the release 1.6 run) |
| `make eco1` | ECO 1: patches a copy of the sources, synthesizes it, and runs the ECO stage on the routed release database |
| `make eco1-final`, `make eco1-handoff`, `make eco1-handoff-check` | the ECO layout's GDS and views, and its hand-off views in `build/mps_eco1/handoff/` with their read-back |
| `make eco1-checks` | the own checks on the ECO layout: cell and clock reports, route and floorplan gates, equivalence and its refusal against the released RTL, scan shift, four-state check |
| `make eco1-signoff-function` | the patched bench, coverage and mutants through the sign-off command |
| `make eco1-bench-unpatched` | the patched bench on the released RTL, where each ECO case must fail |
| `make mps_1250-TARGET` | any base target for the speed grade, in `build/mps_1250`, such as `mps_1250-flow`, `mps_1250-final`, `mps_1250-handoff`, `mps_1250-handoff-check` or `mps_1250-signoff-early` |
| `make mps_1250-checks` | the own checks on the grade's layout: cell and clock reports (port-register arrivals against release 1.2's), floorplan and route gates, scan shift, four-state check, equivalence |
| `make mps_r2-TARGET` | any base target for layout revision 2, in `build/mps_r2`, such as `mps_r2-flow`, `mps_r2-final`, `mps_r2-handoff`, `mps_r2-handoff-check` or `mps_r2-spare-report` |
| `make mps_r2-checks` | the own checks on the revision's layout: those of the grade, the spare report and its refusal of a layout less one cluster, and the equivalence self-test with its spare case |
| `make mapping-trials` | ECO 2 and a read-data source swap mapped onto the revision's netlist with the spares' functions, each proved equal to the changed sources' synthesis |
| `make eco2`, `make eco2-final` | ECO 2 in metal only on the revision's routed database, and its GDS and views |
| `make eco2-checks`, `make eco2-handoff-check` | the own checks on ECO 2's layout, its refusal against the revision, and its hand-off views read back |
| `make eco2-signoff-function`, `make eco2-bench-unpatched` | ECO 2's bench, coverage and mutants, and its bench on the revision's RTL, where each changed case must fail |
| `make eco3`, `make eco3-final` | ECO 3 on ECO 2's routed database with spares in metal only, and its GDS and views |
| `make grade3`, `make grade3-final` | ECO 3 on the grade's routed database with new cells, and its GDS and views |
| `make eco3-checks`, `make grade3-checks` | the own checks on each ECO 3 layout: cell and clock reports, route and floorplan gates, equivalence and its refusal against the level below, scan shift, four-state check (and the spare report on ECO 2's base) |
| `make eco3-handoff-check`, `make grade3-handoff-check` | each ECO 3 level's hand-off views, written and read back |
| `make eco3-signoff-function`, `make grade3-signoff-function`, `make eco3-bench-unpatched` | ECO 3's bench, coverage and mutants at each level, and its bench on ECO 2's RTL, where each changed case must fail |
| `make check-chains-selftest` | the floorplan gate's refusal of chains out of balance within a domain |
| `make signoff-record` | renews `runs/signoff.csv` from a whole run of each level, one after another |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs four groups of steps side by side, each layout stage at four threads: the benches (bench, coverage and mutants through the sign-off command at each level's period for the block, ECO 1, the grade and both ECO 3 levels, ECO 1's bench on the released RTL and ECO 3's on ECO 2's, the start-state runs and the self-tests of the equivalence, floorplan and report checks); the block's flow at full size through detailed routing and the ECO stage, ECO 1's stage, and the block's early sign-off, gates, equivalence, scan shift, four-state check and self-tests; the grade's flow through detailed routing with its early sign-off, gates and equivalence; and, once ECO 1's stage has run, the mapping trials, the revision's flow through detailed routing with its floorplan and route gates, spare report and its self-test, equivalence and its self-test, then ECO 2's stage, route gate and equivalence, its bench, coverage and mutants, and its bench on the revision's RTL, then ECO 3's stage on ECO 2's layout with its route gate and equivalence. The grade's group goes on with ECO 3's stage on the grade's layout, its route gate and equivalence. Every level that CI builds has its early sign-off (`signoff run --early`) as a step that fails CI when it fails: the block and the grade on their placed layouts, the revision on its placed layout, and the four ECO levels on their ECO layouts (`make eco1-signoff-early`, `make eco2-signoff-early`, `make eco3-signoff-early`, `make grade3-signoff-early`), 54 steps in all. The landing of commit `a1ec8eb` passed CI's 54 steps in 46 minutes (2771 s). A run of `.ci/run` in a fresh clone of `f05c097` with an empty HOME passed 54 of 54 steps in 63 minutes (3767 s). Build output goes to `build/`.

## Tools

Sign-off is the machine's `signoff` command, which this project needs and configures in `signoff/`. The protocol models need rumur (Debian package `rumur`). The tools for synthesis, place and route, simulation and equivalence, with their versions and the step each one runs, are listed in [tools/README.rst](tools/README.rst), and `tools/` holds everything specific to them.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `macros/` | behavioural models of the register-file macros |
| `tb/` | self-checking testbench, reference model, scan shift and reset benches |
| `model/` | protocol models |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configurations of the seven levels, limits and open items |
| `eco/` | the RTL and bench patches of ECO 1 |
| `eco2/` | the RTL and bench patches of ECO 2 and its changes at the registers' data inputs |
| `eco3/` | the RTL and bench patches of ECO 3 and its change list |
| `mps_1250/` | the speed grade's functional constraints and flow settings |
| `mps_r2/` | layout revision 2's flow settings and its second mapping trial |
| `doc/` | specification with its skew schedule, interface, integration notes, design review, protocol models and release notes |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `tests/cases/` | failing inputs for the project's own checks |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
