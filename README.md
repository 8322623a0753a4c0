# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block with 19 register-file macros at a 1.175 GHz core clock.

![Routed layout of mps](runs/mps_routed.png)

**Release 1.1** is commit `9bbb5ac`. Its whole sign-off run (`make signoff` in a clean checkout) gives **SIGNOFF PASS** with both goals met and every project check passing, and the release run (`make handoff`, then `signoff run signoff/mps.toml --release`) gives **SIGNOFF PASS** with nothing open (`runs/release-1.1.rst`, release notes in `doc/release_notes.rst`). Its layout is identical to that of release 1.0 (commit `a7d5f81`, `runs/release-1.0.rst`), and the picture above is of that layout. `signoff/pending` is empty.

## Targets and results

Figures come from the whole sign-off run of commit `9bbb5ac` (`signoff run signoff/mps.toml --record`, recorded in `runs/signoff.csv`) and from `make cell-report` and `make clock-report` on the same layout, the ECO stage's output. Later commits change only records and documents.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS, functional | 851 ps | +21.2 ps slack | sign-off slack |
| cfg_clk, iommu_clk, net_clk setup, SS | 1702, 1250, 1000 ps | met (all setup items pass) | sign-off slack |
| hold, functional, SS / TT / FF | 0 ps | +28.7 / +19.2 / +9.5 ps | sign-off slack |
| hold, shift mode, SS / TT / FF | 0 ps | +28.7 / +19.2 / +9.5 ps | sign-off slack |
| uncertainties and port budgets | as specified | pass | sign-off sdc |
| port registers near mean arrival | 5% of period | pass | sign-off clocks |
| clock insertion, SS | at most 380 ps | 361.2 ps (core_clk), 330.8 ps (net_clk), 357.6 ps (cfg_clk), 351.4 ps (iommu_clk) | `make clock-report` |
| skew within a domain, SS | at most 60 ps | 51.9 ps (core_clk), 44.8 ps (net_clk), 11.6 ps (cfg_clk), 3.3 ps (iommu_clk) | `make clock-report` |
| scheduled groups, SS | within 15 ps of -70 ps | core_sram_clk -69.8 ps (pins -76.9 to -63.2), net_sram_clk -69.3 ps (pins -72.4 to -65.5) | `make clock-report`, skew schedule in the specification |
| SLVT cells | at most 32% | 8.3% of cells | `make cell-report` |
| hold buffers | under 7% of cell area | 2.60% | `make cell-report` |
| static IR drop, SS | at most 3% per rail | 2.02% VDD, 2.07% VSS | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | pass | sign-off electrical |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off routing, drc, lvs |
| throughput | at most 65 net_clk cycles a page | 65 | sign-off bench, `+test=workload` |
| cells | planned 48,415 synthesized, at most 97,000 | 48,415 synthesized (48,377 counted by sign-off's size check), 60,266 placed | sign-off size, `make cell-report` |
| outline | `die_area_um2` at most 21,531 um2 | die 293.166 x 73.44 um = 21,530 um2, core 291.0 x 71.3 um (4.08:1) | sign-off goals |
| utilization at the floorplan | 62% | 62.0% (73.4% routed) | floorplan gate |
| power, workload, SS | none | 168 mW (144 mW in the macros) | sign-off power |

The planned size is the measured one: the early estimate of about 80,000 cells at 64 slots was corrected by the first synthesis at full size (`runs/sizing.rst`).

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at 96 slots (frozen; its only later change guards the assertions, with the synthesized netlist unchanged), the testbench with twelve sign-off runs and the start-state runs, the outcome wherever two requests meet (Interface chapter, with a bench case for each and the list in the design review), the exact walk-rate check at the ports, equivalence of the final netlist, scan shift through all 16 chains, the four-state check, the floorplan and route gates, the post-route ECO stage (`runs/eco.rst`), the hand-off views and their read-back (`make handoff`, `make handoff-check`, `runs/handoff-views.rst`), the skew schedule, and a layout that meets setup and hold in both modes at SS, TT and FF and passes DRC, LVS and static IR drop.

Nothing is open in `signoff/pending`. Known weaknesses, which fail no check:

- Hold at FF has the thinnest margin, 9.5 ps on scan SI paths between neighbouring flops. Register-file inputs keep at least 25.5 ps (`runs/hold-fast-corner.rst`).
- The register files have a typical Liberty view only, so every figure that rests on their timing or power, the IR drop included, is an estimate.
- The hand-off views' clock-to-output arcs carry no derating, while their input checks do, so the chip derates the block's delay arcs itself (integration notes). The views leave out the ports' driving cell, so the inputs read 1 to 28 ps better than at sign-off.
- The walk rate is checked exactly only on the last half of a window, which the pins show (`runs/mutants.rst`).
- The start-state runs take the eight tests without resets from one random state each and the four reset tests from three.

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
| `make signoff` | rebuilds from a clean checkout to GDS and runs sign-off and the project's own checks (outside CI) |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the bench, coverage and mutants through the sign-off command, the flow at full size through detailed routing and the ECO stage, the start-state runs, the early sign-off on the placed layout, the route and floorplan gates, equivalence of the routed netlist, scan shift and the four-state check, and the self-test of each own check. Build output goes to `build/`.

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
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification with its skew schedule, interface, integration notes, design review, protocol models and release notes |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `tests/cases/` | failing inputs for the project's own checks |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
