# Tvertsa-RDE

Tvertsa-RDE is the packet re-dispatch engine of one match pipeline in a 400G SmartNIC.
Headers (512-bit header vector and 32 bits of metadata) arrive from the parser on the west edge, run one or more match passes against a 4-way exact-match table under a per-packet program, and leave to the deparser on the east edge.
Packets that need another pass park in one of 256 contexts and rejoin the oldest-first pick.
The block is flat, in the ASAP7 kit, at 850 MHz, with about 50,000 standard cells and 20 SRAM macros.
The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review findings in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/rde_routed.png)

## Targets and results

Figures come from the whole sign-off run of `make signoff` in a clean checkout of commit fd35160 (`runs/06_signoff_clean.rst`), which rebuilt the layout from the RTL of commit 2ea3972, and from the testbench runs and the project's own checks of the same run.
Every figure that rests on an SRAM macro (its timing view is typical-only, and its power is the specification's assumed full-rate figure) is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns) at SS, 0.63 V, 100 C | setup slack +98.1 ps | sign-off slack, func, SS |
| Hold, SS and FF | met with 8 ps uncertainty | +3.9 ps at FF (both modes) | sign-off slack |
| Register port clock | 100 MHz, asynchronous, 3.5 ns port budgets | met; crossings bounded by 1.176 ns | sign-off slack, sdc, crossings |
| Scan shift | 100 MHz, 32 chains | setup +916 ps at SS; 31 chains of 486 flops and one of 137 | sign-off slack (shift), floorplan check |
| West / east port budgets | 470 ps in and out | met | sign-off slack and sdc |
| Port register skew | within 5% of the period or 30 ps of the mean | 12.8 ps (12.2 ps by the project's check) | sign-off clocks, targets check |
| SRAM clock-pin slew | under 60 ps at TT | 37.9 ps | sign-off clocks |
| Latency, one pass, idle | at most 11 cycles | 8 cycles | `latency` run |
| Throughput | one pass per cycle (99.5%) | 100.02% (one to five passes), 100.00% (one pass) | `workload` run |
| Outline | rectangle, width 1.6 x height | 298.944 x 186.840 um, ratio 1.600 | floorplan check |
| Starting utilization | 52% | 52.07% | floorplan check |
| Signal layers | M1 to M7 | no signal wire above M7 | sign-off routing, floorplan check |
| Static IR drop | 3% per rail | 1.71% VDD, 1.66% VSS | sign-off ir |
| SLVT share | at most 32% of cells | 0.01% (7 of 54,935) | targets check |
| Standard cells | about 50,000 | 48,058 synthesized, 54,935 placed | sign-off size, placement |
| SRAM macros | 20 | 20 | sign-off macros |
| DRC and LVS | no class beyond a stock block's | 0 markers beyond stock rules; LVS clean | sign-off drc, lvs |

## Status

The base revision is not signed off: the whole sign-off run gave SIGNOFF OPEN, with 27 checks passed and the mutant score open in `signoff/pending`. The project's own checks (scan shift through all 32 chains, four-state reset, 12 targets) pass on the final netlist.

Closed:
- the whole sign-off from a clean checkout with `make signoff`, and `runs/signoff.csv` recorded from it;
- specification, interface, design review (R1 to R8, L1 to L10), reference model, RTL and the self-checking testbench, with coverage of 98.4% of lines and 96.7% of branches;
- synthesis, equivalence of the synthesized and placed netlists with the RTL, and the layout flow to GDS, with every timing, clock, electrical, grid, IR, routing, DRC and LVS check of the sign-off passed;
- the RTL is frozen at commit 2ea3972 (`KEY_BYTES` = 15, 48,058 synthesized cells and 7,574 um2 of cell area, core and die 298.944 x 186.840 um or 55,855 um2); after freeze an RTL change needs a reason from a report, a review or a failing test.

Open:
- mutants: 25 of 30 caught against 26. The five survivors lie in logic that the oldest-first pick keeps out of reach of the ports (design review L8); the action merge is kept out of the draw because the mutant flow writes its byte store back in a form that the simulator misplaces (`signoff/rde.toml`, `signoff/pending`).
- the I/O ECO revision is not built yet. The hand-off views of the base are built by `make views` and checked for form only (pins, arcs, corner order), not against flat timing; their Liberty is written with `scan_en` timed as an input.
- the plan's 256 contexts can never fill through the ports (design review L8), so the `contexts` run reaches 3, and the allocator and lists are tested to full only by the unit testbenches in `tests/unit`.

## Building and testing

The test command is `make ci` (called by `.ci/run`).
It runs the sign-off command's lock, design, bench and mutants checks, synthesis and the layout flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an unplaced macro or a cell off the supply), the equivalence proof of the placed netlist against the RTL, the early sign-off on the placed DEF, and the floorplan and scan check.

| Target | What it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/syn/rde.v` |
| `make place` | floorplan, macros, pins, power grid, scan swap, global placement, scan stitching, detailed placement |
| `make route` | clock trees, global and detailed routing, fill, final DEF, netlist and GDS |
| `make bench` | the twelve testbench runs in the simulator |
| `make equiv`, `make equiv-placed` | equivalence of the synthesized and placed netlists with the RTL |
| `make early`, `make early-placed` | the sign-off command's constraint checks before routing |
| `make checks` | scan shift through every chain, four-state reset check, targets that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off and the project's checks |

The flow needs the installed sign-off command `signoff` (only its `SIGNOFF PASS` counts as signed off), the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout and Verilator.
Synthesis, placement and routing, simulation and equivalence run on the tools named in [tools/README.rst](tools/README.rst), which holds every tool-specific command.
`build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | reference model and self-checking testbench |
| `tests/` | unit testbenches, and the netlist testbenches of the project's own checks |
| `sdc/` | constraints for the `func` and `shift` modes |
| `flow/` | the layout flow, one Tcl script per stage, settings in `flow/settings.tcl` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of runs and records of the runs that decided something |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `tools/` | tool-specific scripts, make include and versions |
