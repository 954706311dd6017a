# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,415 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the floorplan of the routed stock design from run `rebuild-3` (the release 1.0 rebuild), drawn by `make picture`. The 16 macros are outlined and labelled with their role and bank, the standard cells are coloured by unit, and the hatched corner at the top right is the notch. The supply mesh and the routing are left out. Flat synthesis leaves most gates without a hierarchical name, so a gate takes the colour of the unit whose registers or macro pins it drives.

**Release 1.0** is commit `7cb8dc7`. Both levels are signed off: `signoff run --release` gives SIGNOFF PASS on `stq`, the stock design after its closure ECO (run `release-stq-1`, 29 checks passed), and on `stq_eco`, the same design carried through the late kit's ECO (run `release-eco-1`, 30 checks passed). The stock figures come from the flow of commit `d62ec7c` (runs `signoff-9` and `release-stq-1`, the latter at commit `ca26d29`, which differs from `7cb8dc7` only in `stq_eco`'s pending rows and record), and the late kit figures from the ECO script of the same commit on the signed-off stock database (runs `late-eco-4`, `signoff-eco-2` and `release-eco-1`); the later commits change only records, documents and the message that one bad input of the four-state reset check is expected to give. One of the project's own checks still fails: the four-state reset check on the netlist, whose unknowns a proof shows to be pessimism. It stands in `signoff/pending` with its cause, so release 1.0 is signed off by `signoff` at both levels but not by every one of the project's own checks. The stock stages up to detailed routing come from `make signoff` in a clean clone with an empty build folder (`rebuild-1`), reused by their content stamps, and the ECO rounds, the late kit ECO and the sign-offs ran in the same clone after each fix. Since then `make signoff`, run as one command from an empty build folder at commit `5ace376` (`rebuild-3`), rebuilt `stq` to GDS with the same stage figures and gave SIGNOFF PASS at `stq` (29 checks, record 19 of 19); the same command then carried it through the late kit ECO (same figures as `late-eco-4`) and gave SIGNOFF PASS at `stq_eco` (30 checks, record 20 of 20), and ended after 5 h 34 min failing only on the four-state reset check (`runs/release.rst`). The runs are recorded in `runs/` (`runs/release.rst` for the late kit ECO and the release).

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO.

| Target (the specification's) | `stq` | Run | `stq_eco` | Run |
|---|---|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS +26.3 ps at SS, extracted | `signoff-9`, `release-stq-1` | setup WNS +9.2 ps at SS (`u_commit.flush_seq[0]` into an entry clock gate's enable), late kit extraction | `signoff-eco-2`, `release-eco-1` |
| Hold at SS and FF, 8 ps uncertainty, both modes | met, +8.7 ps worst at FF | `signoff-9` | met, +9.6 ps worst at FF | `signoff-eco-2` |
| AXI4-Lite clock 425 MHz, asynchronous | met; 245 crossings in listed schemes | `signoff-9` | met; 245 crossings in listed schemes | `signoff-eco-2` |
| Port budgets from the mean clock arrival | met; port registers within 52.9 ps of the mean at SS (at most 58.8) | `signoff-9` | met; 56.6 ps at SS (at most 58.8) | `signoff-eco-2` |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,415 cells after synthesis, 65,038 placed after the closure ECO (cells by unit in the plan) | `rebuild-1`, `vt-3`, `unit-cells` | same netlist, 65,171 placed after the late kit ECO | `late-eco-4` |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles | bench `test=workload` | same RTL, same figures | `signoff-eco-2` |
| Load search to registered result at most 6 cycles | 6 cycles | bench `test=workload` | same RTL, 6 cycles | `signoff-eco-2` |
| SLVT at most 35% of instances | 11.5% of the routed standard cells | `make checks` on `vt-3` | 11.7% | `make checks` on `late-eco-4` |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | `signoff-9` | frozen, 0 changes | `signoff-eco-2` |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` | `rebuild-1` | frozen, 0 changes to ports, pins and pin order | `signoff-eco-2` |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,067 scan flops; every chain shifts (665 to 667 flops, 85 on aclk) | `make checks` on `vt-3` | every chain shifts | `make checks` on `late-eco-4` |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 2.16% worst rail (15.1 mV) *(estimate)* | `signoff-9` | 2.16% worst rail (15.1 mV) *(estimate)* | `signoff-eco-2` |
| Slew, capacitance and clock slew | met; worst data slew 0.292 ns at FF (at most 0.32); clock pin slew 35.4 ps at TT (at most 60); no capacitance miss | `signoff-9` | met; worst data slew 0.301 ns at SS; clock pin slew 36.0 ps at TT; no capacitance miss | `signoff-eco-2` |
| DRC and LVS | no judged marker; LVS traced to cell pins | `signoff-9` | no judged marker; LVS traced to cell pins | `signoff-eco-2` |
| Power on the sustained workload | 73.5 mW at TT, 53.6 mW of it in the register files *(estimate)* | `signoff-9` | 74.0 mW at TT, 53.6 mW of it in the register files *(estimate)* | `signoff-eco-2` |
| Late kit: no banned cell, at most 6% of standard cells changed | n/a | | no banned cell (39 replaced); 203 of 65,038 standard cells changed besides the replacements, 0.31% (`make check-eco`); 0.43% with them (sign-off's goal) | `late-eco-4`, `signoff-eco-2` |
| Late kit capacitance (M1 to M7 +12%) on the stock design | 38.3 ps of setup at SS on `vt-3` in the flow's timing (+24.4 to -13.9 ps), so the late kit ECO repairs setup | `late-eco-4` | | |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`), the protocol model check (`make model`), the RTL with its reference model and testbench (12 runs and an extra counter run, coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS with its closure ECO in three rounds, the late kit ECO on the signed-off stock database, the hand-off views of both levels with their check, and the project's own checks. Earlier in this work the closure ECO took the port reference from extracted arrivals (hold at FF -0.6 to +8.7 ps), moved five early write clock buffers to slower cells (the clock check's write clock windows now pass at SS and FF), repaired slew again on the rerouted wires, and mended the setup that the reroute took back by 12 Vt swaps on the routed design. Three of the four surviving mutants now have a test, and the four-state reset check's unknowns on the netlist were shown to be pessimism by a proof.

Open:

- the project's four-state reset check still fails on the netlist of both levels: the five AXI handshake outputs stay unknown after reset because one gate in `u_csr.state[2]`'s next-state logic reads the flop and its inverse, and four-state simulation keeps `x & x` unknown. The reset proof in `make checks` shows that these outputs do not depend on the initial flop values, so this is pessimism of the simulation, but the check is kept as it is and fails, and `make checks` therefore fails. Since the good netlist fails too, its bad input is now judged by the output that it leaves unreset (`dr_valid`), which the good netlist never prints;
- `make signoff` exits with an error because of the four-state reset check above, although both of its sign-offs give SIGNOFF PASS (`rebuild-3`);
- every full reroute after a repair took 20 to 36 ps of setup back in this flow (`eco-3`, `fix-1`, `late-eco-4`), and routing only the changed nets was not possible with this router as we run it (`fix-0`). The closure ECO therefore ends with Vt swaps, which need no routing, and the late kit ECO, which reroutes in full, keeps a 45 ps margin and ends at +9.2 ps;
- at a release the mutant score counts the design's own bench alone, and there `u_csr.read_value[18]` stuck at 0 (bit 18 of the search counter) survives: only the extra counter run (`test=search_count`) reaches 2^18 searches, and it is not part of the design's own bench because gate simulation would repeat it (29 of 30, over the 85% bar);
- the mutant `u_csr.issue` stuck at 1 in the crossing's write data survives with no test; by reasoning it changes `cross_wdata` only while the core half does not read it, and sign-off's proof of that ran out of time;
- the write clock step of the closure ECO read stale arrivals, so the five early buffers went to the smallest size that the slew limit allowed rather than the first that met the window; the clock check passes on the result;
- the closure ECO's second and third rounds repeat the session set-up and change tracking of the first round (`flow/scripts/eco.tcl`), which was left as it ran so that its database rebuilds.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants` beside synthesis and the flow through placement, then side by side the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. The function checks take the cores that placement leaves (`nproc` less its eight threads), and the checks of the placed design take every core; the flow's stages keep their eight threads. In a clean clone of commit `7fd099d` with an empty HOME it passed in 24.0 minutes on this 15-core machine, beside an 8-thread flow run (`ci-s10`; 29.1 minutes for `5ace376` before the changes). Most of it is synthesis and timing-driven global placement, which the flow and CI share. Timed on their own, the parts add up to 18 to 21 minutes, an estimate that no idle-machine trial has confirmed (`runs/release_1_1.rst`).

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the design from synthesis to GDS, then the late kit ECO on a copy of the routed database, runs the whole `signoff run` on both levels (`stq` beside the ECO build, then `stq_eco`), then `make checks`, `make check-cases-scripts` and `make check-eco`; every part runs even when one before it fails |
| `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement, each from the database of the stage before; `make eco` is the closure ECO on the extracted routed design, with its second round of slew and capacitance repair on the rerouted design |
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
