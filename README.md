# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,415 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the routed design (run `route-2`), drawn by `make picture`. The hatched corner at the top right is the notch, and the M8 and M9 supply mesh covers the rest.

The design is **not signed off**, and release 1.0 has not been made. The figures below come from the flow of commit `77e6191` through detailed routing (run `route-2`), whose final stage was run again by hand with the port-name fix of commit `8ca6438`, and from the runs recorded in `runs/` (`runs/closure.rst` for this round). The last whole `signoff run` (`signoff-4`, on `route-2` without the closure ECO) ends SIGNOFF FAIL on its record check alone, because power, wire length and the count of timed endpoints moved far from the figures recorded for the previous design: 25 checks pass, and slack, electrical and IR drop are open. The record was renewed with `--record` on the checks that carry those figures. What misses stands in `signoff/pending` with its figure. The RTL changed after the first freeze, with its reasons in the plan's section RTL freeze.

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO.

| Target (the specification's) | `stq` | Run | `stq_eco` |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS -17.3 ps on 8 of 21,038 endpoints (`u_commit.head` to `u_drain.read_tag`), extracted; shift mode +522 ps | `signoff-4` | not run |
| Hold at SS and FF, 8 ps uncertainty, both modes | -10.1 ps at FF on 3 shift paths into entry `SI` pins; +9.6 ps at SS | `signoff-4` | not run |
| AXI4-Lite clock 425 MHz, asynchronous | met; 245 crossings in listed schemes | `signoff-4` | not run |
| Port budgets from the mean clock arrival | met; port registers within 44.0 ps of the mean at SS (at most 58.8) | `signoff-4` | not run |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,415 cells after synthesis (cells by unit in the plan) | `synth-e16c`, `unit-cells` | not run |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles | bench `test=workload` | same RTL |
| Load search to registered result at most 6 cycles | 6 cycles | bench `test=workload` | same RTL |
| SLVT at most 35% of instances | 11.4% of the routed standard cells | `make checks` on `signoff-4`'s database | not run |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | `place-e16td` | not run |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` | `place-e16td` | not run |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,067 scan flops; every chain shifts (665 to 667 flops, 85 on aclk) | `make checks` on `signoff-4`'s database | not run |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 4.35% on VDD, 4.68% on VSS, at the register files' supply pins; the rest of the die under 3% *(estimate)* | `signoff-4` | not run |
| Slew, capacitance and clock slew | scan enable slew up to 0.37 ns on 59 pins (at most 0.32); clock pin slew 38.5 ps at TT (at most 60); no capacitance miss | `signoff-4` | not run |
| DRC and LVS | no judged marker (24,413 markers in rules that stock blocks break too); LVS traced to cell pins | `signoff-4` | not run |
| Power on the sustained workload | 73.5 mW at TT, 53.6 mW of it in the register files (117.0 and 94.8 mW before their clock gates) *(estimate)* | `signoff-4` | not run |
| Late kit: no banned cell, at most 6% of standard cells changed | n/a | | not run |
| Late kit capacitance (M1 to M7 +12%) on the stock design | setup -58.5 ps at SS with the late kit's extraction, against -17.3 ps: 41 ps | `latekit-cost` | |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`, with the review of the register file clock gates), the protocol model check (`make model`), the RTL with its reference model and testbench (12 runs, coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS, and the project's own checks. Sign-off passes function, gate simulation, equivalence with the synthesized netlist and with the RTL, structure, crossings, placement, macros, routing, grid, DRC, LVS, power, clocks (clock pin slew, port skew) and constraints (run `signoff-4`). The clock pin slew (113.6 to 38.5 ps at TT), the tie cell slew, the register file power (94.8 to 53.6 mW) and most of the setup misses (351 endpoints to 8) were closed at their causes in this round.

Open:

- setup at SS, -17.3 ps on 8 endpoints, where the drain's read select passes a chain of buffers with fanouts of 28 to 72, and hold at FF, -10.1 ps on 3 shift paths; the closure ECO stage (`flow/scripts/eco.tcl`) repairs both on extracted parasitics with 45 ps of setup margin for the late kit, but its full route did not finish in this session, so `route-2` has not been through it;
- slew on 59 scan enable pins of bank 0 (0.37 ns, at most 0.32), which the same ECO's repair clears in its own timing;
- static IR drop of 4.35% on VDD and 4.68% on VSS, at the register files' supply pins, where one M5 pair feeds each macro; the grid over the macros is the next change to the power grid stage;
- the project's clock check: at FF one register file write clock arrives 0.8 ps before its window (the rest of the check passes, and it now reads the same mean and skew as sign-off);
- the flow's fitted layer RC (`flow/layer_rc.tcl`) has not yet been through a whole run, and the `clk` port's driver sees 185 ps of slew on the root net, which the tree's root should sit closer to;
- `make signoff` has not been run as one command from a clean checkout in this round;
- the late kit: its banned list (69 masters), layer RC and extraction rules (`scripts/late_kit.py`) and the change check (`scripts/eco_changes.tcl`) are in, and its cost on `route-2` is measured. The ECO stage (`flow/scripts/late_kit_eco.tcl`, `make late-eco`, `make check-eco`) ran once to the end on `route-2` (run `late-eco-1`, before any stock closure): 39 banned instances replaced, 0.36% of standard cells changed, and with the late kit's extraction setup +2.3 ps at SS and hold +7.2 ps at FF in `signoff run signoff/stq_eco.toml --only frozen,placement,timing`. Its equivalence, DRC, LVS, power, IR drop and goals were not run, `stq_eco` has no views, and `make signoff` does not build it yet;
- the hand-off views were not checked against the design, and release 1.0 has not been made.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants`, then synthesis and the flow through placement, the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. In a clean clone of commit `4042a45` it took 39.2 minutes on a machine shared with a full flow run and a closure ECO, 17.1 minutes of them in timing-driven global placement, which the flow and CI share. That is over the 20 minutes aimed at.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the design from synthesis to GDS, then the late kit ECO on a copy of the routed database, runs the whole `signoff run` on both levels (`stq` beside the ECO build, then `stq_eco`), then `make checks`, `make check-cases-scripts` and `make check-eco`; every part runs even when one before it fails |
| `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement, each from the database of the stage before; `make eco` is the closure ECO on the extracted routed design |
| `make views` | hand-off views of both levels: GDS, abstract LEF, netlist, SPEF and a Liberty model for each corner, the SDC of each mode, and for `stq_eco` the changed-instance list |
| `make check-views` | the views against the database and sign-off's port timing, on both levels, and `make check-views-cases` for its bad inputs |
| `make late-kit`, `make late-eco`, `make check-eco` | the late kit's files, its ECO on the routed stock database, and the ECO's change check with its bad inputs |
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
| clock insertion and skew at SS and FF, and the register file clock windows, against the plan's tree targets | `scripts/clock_skew.tcl` | `clock_late_branch.tcl` |
| utilization of the L, the fixed outline, floorplan, pins and scan rules | `scripts/check_floorplan.tcl` | `floorplan_*.tcl` |
| late kit ECO: no banned cell left, at most 6% of standard cells changed besides the swaps | `scripts/eco_changes.tcl` | `eco_changes_over.tcl`, `eco_changes_banned.tcl` |
| every constraint matches and nothing is unconstrained | `flow/scripts/check_constraints.tcl` | `constraints_unmatched.sdc` |
| hand-off views: abstract pins and obstructions against the database, the models' port slack against sign-off's (10% of the period, since the models carry no derates) | `scripts/check_views.py` | `views_pin_moved.py`, `views_arc_shifted.py` |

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
