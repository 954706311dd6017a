# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with about 58,100 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the routed design (run `route-1`), drawn by `make picture`. The hatched corner at the top right is the notch, and the M8 and M9 supply mesh covers the rest.

The design is **not signed off**. The whole `signoff run` in both modes (run `signoff-2`) ends SIGNOFF OPEN: 25 checks pass, and four are open (slack, electrical, clocks and IR drop), each in `signoff/pending` with its figure. The run before it (`signoff-1`, record `runs/signoff.rst`) measured the same figures and failed only on stale rows of that list. The RTL is frozen (see the plan, section RTL freeze).

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS -65.0 ps on 351 endpoints, extracted; shift mode +538 ps | `signoff-1`, open |
| Hold at SS and FF, 8 ps uncertainty, both modes | -1.4 ps at SS, -10.8 ps at FF on 233 endpoints | `signoff-1`, open |
| AXI4-Lite clock 425 MHz, asynchronous | met; 245 crossings in listed schemes | `signoff-1` |
| Port budgets from the mean clock arrival | met; port registers within 29.6 ps of the mean | `signoff-1` |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,103 cells after synthesis, 67,017 placed with tree, repair and taps | `synth-e16q`, `signoff-1` |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles | bench `test=workload` |
| Load search to registered result at most 6 cycles | 6 cycles | bench `test=workload` |
| SLVT at most 35% of instances | 16.3% of the routed standard cells | `make checks` on `signoff-1`'s database |
| Starting utilization 50% of the L | 50.2% at the start; 48.5% of the core by sign-off's count after routing | `place-e16r`, `signoff-1` |
| Outline: L, box about 1.25 times as tall as wide, notch a third by two fifths | 138.7 x 172.8 um (1.246), notch 46.2 x 69.1 um | `place-e16r` |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl`; routed on M2 to M7 | `place-e16r`, `route-1` |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 9,681 scan flops; every chain shifts (639 to 641 flops, 85 on aclk) | `make checks` on `signoff-1`'s database |
| Static IR drop 3% per rail, 1.2 mW per macro | 14.9% on VDD, 19.7% on VSS *(estimate: the macro model adds its own power)* | `signoff-1`, open |
| Slew, capacitance and clock slew | data slew up to 2.85 ns on 66 pins (one tie cell); clock slew 113.6 ps at TT on 72 pins | `signoff-1`, open |
| DRC and LVS | no judged marker; LVS traced to cell pins | `signoff-1` |
| Power on the sustained workload | 117.0 mW at TT, 94.8 mW of it in the register files *(estimate)* | `signoff-1` |
| Late kit ECO | not started | open |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol model check (`make model`), the RTL (frozen, see the plan's section RTL freeze), the reference model and the testbench (12 runs; coverage 99.6% of lines and 99.5% of branches, in CI), the constraints of both modes, the flow from synthesis to GDS, and the project's own checks. Sign-off passes function, gate simulation, equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, routing, grid, DRC, LVS, power and constraints (run `signoff-1`, record `runs/signoff.rst`).

Open, each in `signoff/pending` with its figure:

- setup at SS (-65 ps, a buffer chain on the store sequence fanout into the age matrices) and hold at FF (-10.8 ps after a capped repair), to be closed by a scripted ECO on the routed database;
- data slew from one tie cell with 196 loads, which the flow does not yet split;
- clock pin slew on 72 pins at TT;
- static IR drop, where the grid has not yet been sized from a drop analysis and the macro model adds its own power to the 1.2 mW the specification counts.

Also open: the project's clock check finds the register files' write and read clocks just outside their windows after extraction (by up to 6 ps), `make signoff` has not been run as one command from a clean checkout, and the late kit ECO has not started. `make views` wrote the abstract, the SPEF and a timing model for each corner of `route-1` in 6.8 minutes; the views were not checked against anything yet.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants`, then synthesis and the flow through placement, the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. It took 19.7 minutes on 12 threads in a clean clone.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the design from synthesis to GDS, runs the whole `signoff run`, then `make checks` and `make check-cases-scripts` on the routed database |
| `make cts`, `make groute`, `make route`, `make final`, `make gds` | the stages after placement, each from the database of the stage before |
| `make views` | hand-off views: abstract LEF, SPEF and a Liberty model for each corner, with the GDS, netlist and SDC |
| `make checks` | the project's own checks (below) on `DB`, by default the routed database |
| `make model`, `make model-case` | the Murphi models, and their two bad inputs |
| `make picture` | the layout picture |

Each stage depends on a hash of its inputs' content, so a stage reruns only when what it reads has changed. `flow/settings.tcl` is an input of every stage.

## The project's own checks

`signoff` measures most of the sign-off. These short scripts cover what it does not, and each is seen to fail on a bad input kept in `tests/cases/`:

| Check | Script | Bad input |
|---|---|---|
| scan shift through all 16 chains (Icarus, netlist of the database) | `scripts/write_netlist.tcl`, `scripts/scan_shift_tb.sv` | `scan_chain_cut.tcl`, `scan_enable_open.tcl` |
| four-state reset: no control output unknown after reset, RTL and netlist | `scripts/reset_tb.sv` | `reset_valid_unreset.tcl` |
| SLVT share of instances, at most 35% | `scripts/slvt_share.tcl` | `slvt_everywhere.tcl` |
| clock insertion and skew at SS and FF, against the plan's tree targets | `scripts/clock_skew.tcl` | `clock_late_branch.tcl` |
| utilization of the L, floorplan, pins and scan rules | `scripts/check_floorplan.tcl` | `floorplan_*.tcl` |
| every constraint matches and nothing is unconstrained | `flow/scripts/check_constraints.tcl` | `constraints_unmatched.sdc` |

Flat timing across a hierarchy does not apply: `stq` is one flat block with no hardened partition.

## Tools

- `signoff`, the installed sign-off command. Only SIGNOFF PASS is signed off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout (`$PYTHON_EXE` with the klayout module).
- rumur, from Debian's packages, for `make model`, which installs it when missing.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model, macro model, Murphi models |
| `tb/` | self-checking testbench |
| `flow/` | synthesis settings, SDC by mode, OpenROAD stages |
| `scripts/` | the project's own checks, the supply feed points and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs, their records and `signoff.csv` |
| `tests/cases/` | bad inputs that the project's checks must reject |
