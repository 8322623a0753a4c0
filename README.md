# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block with 19 register-file macros at a 1.175 GHz core clock.

![Routed layout of mps](runs/mps_routed.png)

**Release 1.2** is ECO 1 (level `mps_eco1`) on the routed layout of release 1.1: STATUS.IDLE, the event DRAINED and ID version 0x02 (Interface chapter, section ECO 1). Its sources are those of commit `c576e9e` (tag `v1.2`). The whole sign-off run of that commit in a clean checkout (`make signoff`) gives **SIGNOFF PASS** for `mps` and for `mps_eco1`, with every goal met and every project check passing, and the release run (`make eco1-handoff`, then `signoff run signoff/mps_eco1.toml --release`) gives **SIGNOFF PASS** with nothing open (`runs/release-1.2.rst`, release notes in `doc/release_notes.rst`). The released RTL, bench, constraints and flow stay as in release 1.1, and `make` still rebuilds the release 1.1 layout exactly (routed DEF SHA-256 `bf6479b17e6d1abe`); the patches stand in `eco/`, and `make eco1` builds the ECO layout from that database (`runs/eco1.rst`). The picture above is of the ECO layout. `signoff/pending` is empty.

## Targets and results

Figures come from the whole sign-off run of commit `c576e9e` (`signoff run signoff/mps_eco1.toml --record` and `signoff run signoff/mps.toml --record`, recorded in `runs/signoff.csv`) and from `make eco1-checks` and `make cell-report clock-report` on the same layouts. Later commits change records, documents and two of the project's own scripts (the ECO picture, and the refusal of the ECO netlist against the released RTL), and no source, constraint or layout script. Where release 1.1 differs, its figure follows in brackets.

| Target | Limit | Measured, release 1.2 | Source |
|---|---|---|---|
| core_clk setup, SS, functional | 851 ps | +21.2 ps slack | sign-off slack |
| cfg_clk, iommu_clk, net_clk setup, SS | 1702, 1250, 1000 ps | met (all setup items pass) | sign-off slack |
| hold, functional, SS / TT / FF | 0 ps | +28.7 / +19.2 / +9.5 ps | sign-off slack |
| hold, shift mode, SS / TT / FF | 0 ps | +28.7 / +19.2 / +9.5 ps | sign-off slack |
| uncertainties and port budgets | as specified | pass | sign-off sdc |
| port registers near mean arrival | 5% of period | pass | sign-off clocks |
| clock insertion, SS | at most 380 ps | 361.4 ps (core_clk) [361.2], 330.9 ps (net_clk) [330.8], 357.7 ps (cfg_clk) [357.6], 351.4 ps (iommu_clk) | `make eco1-checks` |
| skew within a domain, SS | at most 60 ps | 51.6 ps (core_clk) [51.9], 45.0 ps (net_clk) [44.8], 11.6 ps (cfg_clk), 3.3 ps (iommu_clk) | `make eco1-checks` |
| scheduled groups, SS | within 15 ps of -70 ps | core_sram_clk -69.9 ps [-69.8] (pins -76.9 to -63.3), net_sram_clk -69.3 ps (pins -72.4 to -65.3) | `make eco1-checks` |
| SLVT cells | at most 32% | 8.8% of cells [8.3%] | `make eco1-checks` |
| hold buffers | under 7% of cell area | 2.58% [2.60%] | `make eco1-checks` |
| static IR drop, SS | at most 3% per rail | 2.02% VDD, 2.07% VSS | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | pass | sign-off electrical |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off routing, drc, lvs |
| throughput | at most 65 net_clk cycles a page | 65 | sign-off bench, `+test=workload` |
| cells | planned 48,415 synthesized, at most 97,000 | 48,415 synthesized for release 1.1 (48,377 counted by sign-off's size check); ECO 1 adds 379 cells and removes 27, 60,618 placed [60,266] | sign-off size and frozen, cell report |
| ECO 1: cells added, removed, moved; nets rerouted | at most 417, 107, 0; 1,100 | 379, 27, 0; 914 | sign-off frozen and goals |
| outline | `die_area_um2` at most 21,531 um2 | die 293.166 x 73.44 um = 21,530 um2, core 291.0 x 71.3 um (4.08:1) | sign-off goals |
| utilization at the floorplan | 62% | 62.0% (73.6% routed) [73.4%] | floorplan gate |
| power, workload, SS | none | 168.1 mW (144 mW in the macros) [168.0] | sign-off power |

The planned size is the measured one: the early estimate of about 80,000 cells at 64 slots was corrected by the first synthesis at full size (`runs/sizing.rst`).

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at 96 slots (frozen; its only later change guards the assertions, with the synthesized netlist unchanged), the testbench with twelve sign-off runs and the start-state runs, the outcome wherever two requests meet (Interface chapter, with a bench case for each and the list in the design review), the exact walk-rate check at the ports, equivalence of the final netlist, scan shift through all 16 chains, the four-state check, the floorplan and route gates, the post-route ECO stage (`runs/eco.rst`), the hand-off views and their read-back (`make handoff`, `make handoff-check`, `runs/handoff-views.rst`), the skew schedule, and a layout that meets setup and hold in both modes at SS, TT and FF and passes DRC, LVS and static IR drop.

ECO 1 is closed too: the chapter's ECO section after a review of its draft (design review E1-1 to E1-19), the RTL and bench patches in `eco/`, 25 bench cases that each fail on the released RTL, the ECO stage on the release database, its own sign-off configuration with a frozen table and its own goals, equivalence of the ECO netlist against the patched RTL (and its refusal against the released RTL), scan shift, the four-state check, the clock and cell reports, the floorplan and route gates and the hand-off views of the ECO layout (`runs/eco1.rst`).

Nothing is open in `signoff/pending`. Known weaknesses, which fail no check:

- Hold at FF has the thinnest margin, 9.5 ps on scan SI paths between neighbouring flops. Register-file inputs keep at least 25.5 ps (`runs/hold-fast-corner.rst`).
- The register files have a typical Liberty view only, so every figure that rests on their timing or power, the IR drop included, is an estimate.
- The hand-off views' clock-to-output arcs carry no derating, while their input checks do, so the chip derates the block's delay arcs itself (integration notes). The views leave out the ports' driving cell, so the inputs read 1 to 28 ps better than at sign-off.
- The walk rate is checked exactly only on the last half of a window, which the pins show (`runs/mutants.rst`).
- The start-state runs take the eight tests without resets from one random state each and the four reset tests from three.
- The released bench's `errors` test, run in the simulator at its default seed, misses one case that it requires (an AtomicSwap whose R and B arrive in one cycle) and fails; sign-off's runs and the start-state runs reach it. The ECO bench passes there.
- ECO 1's cone cells all take the strongest super-low-threshold size of their function, which the tree over the slots into IDLE needed; none was sized down where it has slack (57 um2 of cell area).
- The order-free windows of the ECO section's reset table have no bench case.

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
| `make signoff` | rebuilds the block and ECO 1 from a clean checkout to GDS and runs sign-off on both and the project's own checks (outside CI) |
| `make eco1` | ECO 1: patches a copy of the sources, synthesizes it, and runs the ECO stage on the routed release database |
| `make eco1-final`, `make eco1-handoff`, `make eco1-handoff-check` | the ECO layout's GDS and views, and its hand-off views in `build/mps_eco1/handoff/` with their read-back |
| `make eco1-checks` | the own checks on the ECO layout: cell and clock reports, route and floorplan gates, equivalence and its refusal against the released RTL, scan shift, four-state check |
| `make eco1-signoff-function` | the patched bench, coverage and mutants through the sign-off command |
| `make eco1-bench-unpatched` | the patched bench on the released RTL, where each ECO case must fail |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the bench, coverage and mutants through the sign-off command, the flow at full size through detailed routing and the ECO stage, the start-state runs, the early sign-off on the placed layout, the route and floorplan gates, equivalence of the routed netlist, scan shift and the four-state check, the self-test of each own check, and for ECO 1 the patched bench, coverage and mutants, the ECO stage through detailed routing, its route gate and its equivalence. At commit `f53c4df` it passed 19 of 19 steps in 31 minutes with an empty HOME. Build output goes to `build/`.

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
| `signoff/` | sign-off configurations of the block and of ECO 1, limits and open items |
| `eco/` | the RTL and bench patches of ECO 1 |
| `doc/` | specification with its skew schedule, interface, integration notes, design review, protocol models and release notes |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `tests/cases/` | failing inputs for the project's own checks |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
