# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block with 19 register-file macros at a 1.175 GHz core clock.

![Routed layout of mps](runs/mps_routed.png)

**Not signed off.** The whole sign-off run gives SIGNOFF FAIL: the functional mode closes setup and hold at every corner, and the open items are shift-mode hold, the scan enable's slew, static IR drop and the planned size (see Status).

## Targets and results

Figures come from the whole sign-off run of the layout built from commit `37bb9cf` (`signoff run signoff/mps.toml --record`, recorded in `runs/signoff.csv`), from the bench runs of commit `0e70d8b` and from the run records named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, SS, functional | 851 ps | +28.2 ps slack | sign-off slack |
| cfg_clk, iommu_clk, net_clk setup, SS | 1702, 1250, 1000 ps | met (all setup items pass) | sign-off slack |
| hold, functional, SS / TT / FF | 0 ps | +27.4 / +14.4 / +4.2 ps | sign-off slack |
| hold, shift mode | 0 ps | **-178 ps at SS, 47 endpoints** | sign-off slack |
| uncertainties and port budgets | as specified | pass | sign-off sdc |
| port registers near mean arrival | 5% of period | pass | sign-off clocks |
| clock insertion, SS | at most 380 ps | 359 ps (core_clk), 332 ps (net_clk) | Clock trees record |
| skew within a domain, SS | at most 60 ps | 49 ps (core_clk), 34 ps (net_clk) | Clock trees record |
| scheduled groups, SS | within 15 ps of -70 ps | -69.8 ps, -69.5 ps | Clock trees record |
| SLVT cells | at most 32% | 8.1% of cells | `make cell-report` on the routed layout |
| hold buffers | under 7% of cell area | 3.6% | `make cell-report` on the routed layout |
| static IR drop, SS | at most 3% per rail | **7.5% VDD, 17.9% VSS** | sign-off ir |
| slew, capacitance, fanout | Liberty and SDC | **220 scan-enable pins slow** | sign-off electrical |
| router violations, DRC, LVS | none | 0, pass, pass | sign-off routing, drc, lvs |
| throughput | at most 65 net_clk cycles a page | 65 | bench `+test=workload` |
| cells | about 80,000 | **48,415 synthesized at 96 slots**, 61,232 placed | sizing record, sign-off size |
| utilization at the floorplan | 62% | 62.0% (73.7% routed) | Outline at 96 slots record |
| aspect ratio | 4:1 | 291.0 x 71.3 um (4.08:1) | Outline at 96 slots record |
| power, workload | none | 167.8 mW | sign-off power |

## Status

Closed: the specification, the interface, the design review, the protocol models, the whole RTL at 96 slots, the testbench (twelve runs, with coverage and 28 of 30 mutants and 17 of 20 control mutants caught), equivalence of the routed netlist, scan shift through all 16 chains, the four-state reset check, the floorplan and scan check, and a routed layout with no router violation that passes DRC and LVS and meets functional timing at SS, TT and FF.

Open, each listed in `signoff/pending` with its figure:

- Hold in shift mode. Paths bounded as crossings in functional mode meet on scan_clk in shift, and the flow repairs hold in functional mode only.
- Slew on the clock gates' scan-enable pins. The cloned clock gates are reached without a buffer tree.
- Static IR drop. The grid has not yet been sized to the macro currents.
- Planned size. At 96 slots, the largest accepted count, the design has 48,415 synthesized cells against the planned 80,000; it is neither padded nor cut.

In that run the crossings and structure checks and two gate-level bench runs also failed. After the crossing entries, the allowed address bits and a bench correction, a second run of `--only structure,crossings,gatesim` on the same layout passed structure and gatesim (24 of 24 runs), and crossings failed only on an entry for shift mode that matched nothing, which is now removed; crossings has not been run again since. The scan-enable slew was repaired in the flow after that layout (worst pin 131 ps by the flow's own report) and has not been through sign-off yet. Five mutants survive (staging clear handshake, walker clear-queue pointer and read issue, harvester tag error); no test yet reaches them.

## Build and test

| Command | Action |
|---|---|
| `make` | builds the design from RTL through routing, GDS and the hand-off views |
| `make flow` | synthesis, floorplan, power grid, scan, placement, clock trees and routing |
| `make signoff-function` | bench, coverage and mutants through the sign-off command |
| `make model` | runs the protocol models (outside CI; needs rumur) |
| `make signoff` | rebuilds from a clean checkout to GDS and runs sign-off and the project's own checks (outside CI) |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. Build output goes to `build/`.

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
| `doc/` | specification, interface, integration notes, design review and protocol models |
| `runs/` | table of runs, sign-off figures and a record of each run that decided something |
| `tests/cases/` | failing inputs for the project's own checks |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
