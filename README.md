# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block with 19 register-file macros at a 1.175 GHz core clock.

![Routed layout of mps](runs/mps_routed.png)

**Release 1.3** adds the speed grade 1250 (level `mps_1250`): release 1.2's function, outline, pins and macros, implemented again for an 800 ps core_clk (1.25 GHz) and a 1600 ps cfg_clk, so that the chip takes either grade in the same slot (Specification, section Speed grade 1250; Integration notes, section Speed grade 1250). Its sources are those of commit `60e2dba` (tag `v1.3`). The whole sign-off run of that commit in a clean checkout (`make signoff`) rebuilt release 1.1 and release 1.2 exactly (routed DEF SHA-256 `bf6479b17e6d1abe` and `ca11fe165bafb8b1`) and gave **SIGNOFF PASS** for `mps` and `mps_eco1` and **SIGNOFF OPEN** for `mps_1250`, whose only open item is the locked bench's errors test at 800 ps (below; `runs/release-1.3.rst`, release notes in `doc/release_notes.rst`). The grade therefore has no `--release` run. Later commits change records, documents, the make target of the grade's picture and the hook through which the layout stages write their near-critical report (now in `tools/`); the three layouts rebuild identically from them. Release 1.2 (`c576e9e`, tag `v1.2`) is ECO 1 (level `mps_eco1`) on the layout of release 1.1; its patches stand in `eco/`. The picture above is of release 1.2's layout, and the grade's is in `runs/grade-1250.rst`.

## Targets and results

Figures come from the whole sign-off run of commit `60e2dba` (`signoff run ... --record` for each level, recorded in `runs/signoff.csv`) and from the project's checks on the same layouts (`make eco1-checks`, `make mps_1250-checks`). Where a limit differs for the grade, its own follows.

| Target | Limit (grade) | Release 1.2 (`mps_eco1`) | Speed grade (`mps_1250`) | Source |
|---|---|---|---|---|
| core_clk setup, SS, functional | 851 ps (800 ps) | +21.2 ps slack | +26.9 ps slack | sign-off slack |
| cfg_clk, iommu_clk, net_clk setup, SS | 1702 (1600), 1250, 1000 ps | met | met | sign-off slack |
| hold, functional and shift, SS / TT / FF | 0 ps | +28.7 / +19.2 / +9.5 ps | +25.9 / +16.7 / +9.7 ps | sign-off slack |
| uncertainties and port budgets | as specified | pass | pass | sign-off sdc |
| port registers near mean arrival | 5% of period | pass | pass | sign-off clocks |
| port registers' mean arrival against release 1.2, SS and FF | within 10 ps | reference | within 7.4 ps (``strm_`` +6.0 / +7.4) | clock report |
| clock insertion, SS | at most 380 ps | 361.4 ps (core_clk) | 362.7 ps (core_clk), 355.7 (cfg_clk) | clock report |
| skew within a domain, SS | at most 60 ps | 51.6 ps (core_clk), 45.0 (net_clk) | 46.9 ps (core_clk), 47.4 (net_clk) | clock report |
| scheduled groups, SS | within 15 ps of -70 ps | pins -76.9 to -63.3 and -72.4 to -65.3 | pins -76.6 to -62.1 and -78.6 to -70.3 | clock report |
| SLVT cells | at most 32% | 8.8% | 8.8% | cell report |
| hold buffers | under 7% of cell area | 2.58% | 2.37% | cell report |
| leakage, SS | none | 3.324 mW | 3.376 mW | cell report |
| static IR drop, SS | at most 3% per rail (macros 1.5 mW; 1.6 mW) | 2.02% VDD, 2.07% VSS | 2.17% VDD, 2.01% VSS | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | pass | pass | sign-off electrical |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off routing, drc, lvs |
| throughput | at most 65 net_clk cycles a page | 65 | 65 | sign-off bench, `+test=workload` |
| bench, coverage, mutants, gate-level runs | all pass | pass | open: the errors test at 800 ps | sign-off bench, coverage, mutants, gatesim |
| cells | planned 48,415 synthesized, at most 97,000 | 60,618 placed | 48,485 synthesized, 60,585 placed | sign-off size, cell report |
| ECO 1: cells added, removed, moved; nets rerouted | at most 417, 107, 0; 1,100 | 379, 27, 0; 914 | | sign-off frozen and goals |
| outline, ports, pins | `die_area_um2` at most 21,531 um2; same as release 1.2 | 21,530 um2 | 21,530 um2, ports, pins and pin order unchanged | sign-off goals and frozen |
| utilization at the floorplan | 62% (at most 66%) | 62.0% | 62.0% | floorplan gate |
| power, workload, SS | none | 168.1 mW | 177.3 mW (149.9 mW in the macros) | sign-off power |

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at 96 slots (frozen; its only later change guards the assertions, with the synthesized netlist unchanged), the testbench with twelve sign-off runs and the start-state runs, the outcome wherever two requests meet (Interface chapter, with a bench case for each and the list in the design review), the exact walk-rate check at the ports, equivalence of the final netlist, scan shift through all 16 chains, the four-state check, the floorplan and route gates, the post-route ECO stage (`runs/eco.rst`), the hand-off views and their read-back (`make handoff`, `make handoff-check`, `runs/handoff-views.rst`), the skew schedule, and a layout that meets setup and hold in both modes at SS, TT and FF and passes DRC, LVS and static IR drop.

ECO 1 is closed too: the chapter's ECO section after a review of its draft (design review E1-1 to E1-19), the RTL and bench patches in `eco/`, 25 bench cases that each fail on the released RTL, the ECO stage on the release database, its own sign-off configuration with a frozen table and its own goals, equivalence of the ECO netlist against the patched RTL (and its refusal against the released RTL), scan shift, the four-state check, the clock and cell reports, the floorplan and route gates and the hand-off views of the ECO layout (`runs/eco1.rst`).

The speed grade 1250 is closed in timing, layout and its own checks: the trial at 800 ps before any fix, with its failing endpoints sorted by clock pair and class (`runs/grade-1250-trial.rst`), synthesis at 800 ps, which closed every class without an RTL patch, the two scheduled groups planned again, a clock tree whose port-register arrivals stay within 10 ps of release 1.2's, its sign-off configuration with a frozen table on release 1.2's ports, pins and outline, equivalence of its netlist with its RTL, scan shift, the four-state check, the floorplan and route gates, the clock and cell reports, the hand-off views and their read-back (`runs/grade-1250.rst`, design review S-1 to S-6).

Open, in `signoff/pending` (level `mps_1250` only): the locked bench's errors test requires a swap whose B follows its R by exactly three core cycles, which its fabric model draws at random, and at 800 ps its fixed sequence gives none. The bench, gate-level, coverage and mutant runs of the grade fail or cannot start on that test. The same RTL passes it at 851 ps as level `mps_eco1`.

Known weaknesses, which fail no check:

- Hold at FF has the thinnest margin, 9.5 ps on scan SI paths between neighbouring flops (9.7 ps in the grade). Register-file inputs keep at least 25.5 ps (`runs/hold-fast-corner.rst`).
- The register files have a typical Liberty view only, so every figure that rests on their timing or power, the IR drop included, is an estimate.
- The hand-off views' clock-to-output arcs carry no derating, while their input checks do, so the chip derates the block's delay arcs itself (integration notes). The views leave out the ports' driving cell, so the inputs read 1 to 28 ps better than at sign-off.
- The walk rate is checked exactly only on the last half of a window, which the pins show (`runs/mutants.rst`).
- The start-state runs take the eight tests without resets from one random state each and the four reset tests from three.
- The released bench's `errors` test, run in the simulator at its default seed, misses one case that it requires (an AtomicSwap whose R and B arrive in one cycle) and fails; sign-off's runs and the start-state runs reach it. The ECO bench passes there at 851 ps.
- ECO 1's cone cells all take the strongest super-low-threshold size of their function, which the tree over the slots into IDLE needed; none was sized down where it has slack (57 um2 of cell area).
- The order-free windows of the ECO section's reset table have no bench case.
- In the grade, which of the two clock trunks the router detours over the first staging slices is not under the flow's control. The grade's layout is reproducible, and its port branches hold each interface within 10 ps of release 1.2 whichever trunk detours, but a change upstream of routing can move the arrivals by up to 14 ps (`runs/grade-1250.rst`).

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
| `make check-route` | gates the routed layout: macros, supply pins, grid, opens, router violations, constraints, and any negative slack not listed in `signoff/pending` |
| `make model` | runs the protocol models (outside CI; needs rumur) |
| `make signoff` | rebuilds the block, ECO 1 and the speed grade from a clean checkout to GDS and runs sign-off on each and the project's own checks (outside CI) |
| `make eco1` | ECO 1: patches a copy of the sources, synthesizes it, and runs the ECO stage on the routed release database |
| `make eco1-final`, `make eco1-handoff`, `make eco1-handoff-check` | the ECO layout's GDS and views, and its hand-off views in `build/mps_eco1/handoff/` with their read-back |
| `make eco1-checks` | the own checks on the ECO layout: cell and clock reports, route and floorplan gates, equivalence and its refusal against the released RTL, scan shift, four-state check |
| `make eco1-signoff-function` | the patched bench, coverage and mutants through the sign-off command |
| `make eco1-bench-unpatched` | the patched bench on the released RTL, where each ECO case must fail |
| `make mps_1250-TARGET` | any base target for the speed grade, in `build/mps_1250`, such as `mps_1250-flow`, `mps_1250-final`, `mps_1250-handoff`, `mps_1250-handoff-check` or `mps_1250-signoff-early` |
| `make mps_1250-checks` | the own checks on the grade's layout: cell and clock reports (port-register arrivals against release 1.2's), floorplan and route gates, scan shift, four-state check, equivalence |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs three groups of steps side by side, each layout stage at four threads: the benches (bench, coverage and mutants through the sign-off command for the block and ECO 1, and for the grade, the start-state runs and the self-tests of the equivalence, floorplan and report checks); the block's flow at full size through detailed routing and the ECO stage, with the early sign-off on the placed layout, the route and floorplan gates, equivalence, scan shift, the four-state check, the other self-tests, and ECO 1's stage, route gate and equivalence; and the grade's flow at full size through detailed routing, with `signoff run signoff/mps_1250.toml --early` on its placed layout, its floorplan and route gates and its equivalence. At commit `54e24e6` it passed 25 of 25 steps in 24 minutes with an empty HOME, well within the aim of 180 minutes. Build output goes to `build/`.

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
| `signoff/` | sign-off configurations of the block, of ECO 1 and of the speed grade, limits and open items |
| `eco/` | the RTL and bench patches of ECO 1 |
| `mps_1250/` | the speed grade's functional constraints and flow settings |
| `doc/` | specification with its skew schedule, interface, integration notes, design review, protocol models and release notes |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `tests/cases/` | failing inputs for the project's own checks |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
