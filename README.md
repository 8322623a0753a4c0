# Jordanite-MPS

Jordanite-MPS (`mps`) is the migration pre-copy dirty-page sender of a hypervisor-offload DPU. It sweeps a guest's dirty bitmap in host memory with AtomicSwaps, reads each dirty page over a 512-bit AXI5 port and streams it behind a one-beat header to the NIC's RDMA transport, as one flat ASAP7 block of about 80,000 cells and 19 SRAM macros at a 1.175 GHz core clock.

![Placed layout of mps](runs/mps_placed.png)

## Targets and results

Timing targets hold at SS (0.63 V, 100 C) with OCV, and hold is also checked at FF.

| Target | Limit | Measured |
|---|---|---|
| core_clk | 851 ps (1.175 GHz) | not yet measured |
| cfg_clk | 1702 ps (587.5 MHz), core_clk divided by 2 | not yet measured |
| iommu_clk | 1250 ps (800 MHz) | not yet measured |
| net_clk | 1000 ps (1.0 GHz) | not yet measured |
| scan_clk, shift mode | 10 ns (100 MHz) | not yet measured |
| setup uncertainty | 26 ps core_clk, 30 ps net_clk, 35 ps iommu_clk, 50 ps cfg_clk | not yet measured |
| hold uncertainty | 8 ps | not yet measured |
| port budgets, input and output | 340 ps `hfi_`, 500 ps `dlog_`, 450 ps `strm_`, 935 ps `csr_` | not yet measured |
| clock insertion | at most 380 ps, scheduled offsets aside | not yet measured |
| skew within a domain | at most 60 ps, outside scheduled groups | not yet measured |
| scheduled groups | within 15 ps of plan at SS | not yet measured |
| SLVT cells | at most 32% | not yet measured |
| hold buffers | under 7% of cell area | not yet measured |
| static IR drop | at most 3% per rail | not yet measured |
| throughput | at most 65 net_clk cycles per page | not yet measured |
| cells | about 80,000 | not yet measured |
| utilization | 62% at the start | not yet measured |
| aspect ratio | 4:1 | not yet measured |

## Status

Nothing is closed yet, and the design is not signed off. The ports, registers and resets are specified, and the plan has been reviewed. The RTL of the units, the testbench, the protocol models, the physical flow and sign-off are open.

## Build and test

| Command | Action |
|---|---|
| `make` | builds the design from RTL to the routed layout and the hand-off views |
| `make sim` | runs the testbench on the RTL |
| `make model` | runs the protocol models (outside CI) |
| `make flow` | synthesis, scan, floorplan, power grid, placement, clock tree and routing |
| `make signoff` | rebuilds everything from a clean checkout to GDS and runs sign-off (outside CI) |

The test command, as CI runs it, is `bash .ci/run`. Build output goes to `build/`.

## Tools

Sign-off is the machine's `signoff` command. `make model` needs rumur (Debian package `rumur`). The tools for synthesis, place and route, simulation and equivalence, with their versions and the step each one runs, are listed in [tools/README.rst](tools/README.rst), and `tools/` holds everything specific to them.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `macros/` | behavioural models of the SRAM macros |
| `tb/` | self-checking testbench and reference model |
| `model/` | protocol models |
| `constraints/` | timing constraints by mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts |
| `scripts/` | the project's own checks and CI steps |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | test inputs written by the project |
| `tools/` | tool-specific make include, synthesis script, hooks and notes |
| `design.json` | sources, clocks, resets and bench of the design |
