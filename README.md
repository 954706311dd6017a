# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,415 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the routed design after the closure ECO (run `rebuild-1`), drawn by `make picture`. The hatched corner at the top right is the notch, and the M8 and M9 supply mesh covers the rest.

The design is **not signed off**, and release 1.0 has not been made. The `stq` figures below come from `make signoff` in a clean clone with an empty build folder (run `rebuild-1`, flow of commit `4aeefb5`; the stages before the closure ECO ran at `7a5e6e6` with the same content) and from its whole sign-off (`signoff-5`, at `a4c9a3b` with `--record`). It ends SIGNOFF FAIL with 24 checks passed and two open, slack (hold at FF 0.6 ps short on 3 endpoints) and electrical (scan enable slew up to 18 ps over on 48 pins at FF); its IR drop check failed only on a pending row that no longer had anything under it, now removed. `stq_eco` figures come from the late kit ECO on that database (`late-eco-2`) and its sign-off (`signoff-eco-1`). The runs are recorded in `runs/` (`runs/closure.rst` for this round), and what misses stands in `signoff/pending` with its figure and cause.

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO.

| Target (the specification's) | `stq` | Run | `stq_eco` (`signoff-eco-1`) |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS +25.2 ps at SS, extracted | `signoff-5` | setup WNS -11.5 ps at SS on 4 endpoints (`u_commit.flush_seq` into a drain register file's write data, an estimate, and `u_commit.head` into `u_drain.read_tag`), late kit extraction |
| Hold at SS and FF, 8 ps uncertainty, both modes | -0.6 ps at FF on 3 input port paths (`st0_req_addr[13]` into a bank copy of the tag) | `signoff-5` | met, +0.5 ps worst |
| AXI4-Lite clock 425 MHz, asynchronous | met; crossings in listed schemes | `signoff-5` | met; 245 crossings in listed schemes |
| Port budgets from the mean clock arrival | met; port registers within 52.4 ps of the mean at SS (at most 58.8) | `signoff-5` | met; 57.2 ps at SS (at most 58.8) |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,415 cells after synthesis (cells by unit in the plan) | `rebuild-1`, `unit-cells` | same netlist, 64,358 placed before the ECO |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles | bench `test=workload` | same RTL |
| Load search to registered result at most 6 cycles | 6 cycles | bench `test=workload` | same RTL |
| SLVT at most 35% of instances | 11.6% of the routed standard cells | `make checks` on `rebuild-1` | 11.7% (`make checks` on the ECO database) |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | `rebuild-1` | frozen |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` | `rebuild-1` | frozen |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,067 scan flops; every chain shifts (665 to 667 flops, 85 on aclk) | `make checks` on `rebuild-1` | every chain shifts (`make checks` on the ECO database) |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 2.10% on VDD, 2.16% on VSS, worst at bank 3's drain macro *(estimate)* | `signoff-5` | 2.10% on VDD, 2.16% on VSS *(estimate)* |
| Slew, capacitance and clock slew | scan enable slew up to 0.338 ns at FF on 48 pins (at most 0.32); clock pin slew 34.6 ps at TT (at most 60); no capacitance miss | `signoff-5` | slew up to 0.3247 ns on 8 pins at FF (at most 0.32); clock pin slew 36.1 ps at TT; no capacitance miss |
| DRC and LVS | no judged marker; LVS traced to cell pins | `signoff-5` | no judged marker; LVS traced to cell pins |
| Power on the sustained workload | 73.4 mW at TT, 53.6 mW of it in the register files *(estimate)* | `signoff-5` | 74.0 mW at TT, 53.6 mW of it in the register files *(estimate)* |
| Late kit: no banned cell, at most 6% of standard cells changed | n/a | | no banned cell (39 replaced); 53 of 64,358 standard cells changed besides the replacements, 0.08% (`make check-eco`); 0.20% with them (sign-off's goal) |
| Late kit capacitance (M1 to M7 +12%) on the stock design | setup -58.5 ps at SS with the late kit's extraction against -17.3 ps, a cost of 41 ps, measured on `route-2`; against `signoff-5`'s +25.2 ps the stock design keeps too little for it | `latekit-cost`, `signoff-5` | |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`), the protocol model check (`make model`), the RTL with its reference model and testbench (12 runs, coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS with its closure ECO, the late kit ECO, the hand-off views of both levels with their check, and the project's own checks. On `stq`, sign-off passes function, gate simulation, equivalence, structure, crossings, placement, macros, routing, grid, DRC, LVS, power, IR drop, clocks and constraints (`signoff-5`). In this round the IR drop (4.35% to 2.10%) was closed by halving the pitch of the M7 to M9 straps, setup (-17.3 to +25.2 ps) by the closure ECO, and the clock root's slew by a buffer at each clock pin (mean latency 356 to 313 ps).

Open:

- hold at FF, -0.6 ps on 3 input port paths, where the flow's port reference register differs from sign-off's at FF; and slew up to 0.338 ns on 48 scan enable pins, which the closure ECO's reroute pushed just over the limit after its repair. The ECO now keeps a 10% slew margin, not yet run;
- the project's clock check: the register file write clocks arrive up to 2.8 ps before their window at SS (2.2 ps at FF);
- the project's four-state reset check fails on the netlist (`rebuild-1`, and `route-2` before it): the five AXI control outputs stay unknown after reset, through the CSR state bits, which synthesis maps as plain flops with the reset folded into next-state logic that also reads the unreset address words. The RTL passes the check, and sign-off's gate simulation and equivalence pass; whether this is four-state pessimism or a real dependence has not been decided;
- the late kit's setup cost (41 ps, measured on `route-2`) exceeds the stock design's 25.2 ps of setup slack, so the late kit ECO has to repair setup too;
- `stq_eco` (`signoff-eco-1`, whole run with `--record`) ends SIGNOFF FAIL with 26 checks passed. Setup at SS misses by 11.5 ps on 4 endpoints and slew by up to 4.7 ps on 8 pins, both taken back by the late kit ECO's full reroute after its repair. Their rows went into `signoff/pending` while the run was under way, after it had read the list, so it counts them as failures. Hold, the frozen checks (ports, pins, outline, clock tree, placement), crossings, IR drop, DRC and LVS pass;
- sign-off's mutant runs pass their bars (28 of 30 and 18 of 20 caught, `signoff-5`), but four mutants survive and have no better test yet: the age bit written from `older_than_new` inverted (`rtl/stq_bank.sv` line 175), `u_csr.read_value[18]` stuck at 0, `u_csr.issue` stuck at 1 in the crossing's write data, and `!ring_empty` stuck at 1 in a result queue's head load;
- `make signoff` ran in a clean clone, but not as one uninterrupted command: its closure ECO was stopped for a fault and the command restarted after the fix (stages before it reused by their content stamps), and the sign-offs of both levels were started by hand with `--record`, since the figures moved from the record;
- release 1.0 has not been made, and `signoff run --release` was not run, since neither level passes.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants`, then synthesis and the flow through placement, the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. In a clean clone of commit `dc20b98` it took 33.8 minutes on a machine shared with sign-off and view runs, 15.6 minutes of them in timing-driven global placement, which the flow and CI share. That is over the 20 minutes aimed at.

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
| reset proof: the AXI handshake outputs after reset do not depend on the initial flop values, two-copy miter on the synthesized netlist (sby, PDR) | `scripts/reset_proof.py`, `scripts/reset_proof.sv` | `reset_proof_bvalid_toggle.py` |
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
- SymbiYosys (`sby`) with `yosys-abc`, for the reset proof in `make checks`.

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
