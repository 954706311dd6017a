# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,417 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the floorplan of the routed stock design from run `rebuild-4` (release 1.1), drawn by `make picture`. The 16 macros are outlined and labelled with their role and bank, the standard cells are coloured by unit, and the hatched corner at the top right is the notch. The supply mesh and the routing are left out. Flat synthesis leaves most gates without a hierarchical name, so a gate takes the colour of the unit whose registers or macro pins it drives.

**Release 1.1** is in progress and not signed off. It keeps `u_csr.state` in its binary encoding, so that the project's four-state reset check passes on the netlist (store queue design plan, section RTL freeze), and rebuilds and re-closes both levels from synthesis. `make signoff SIGNOFF_FLAGS=--record`, run as one command in a clean clone of `05ff836` with an empty build folder (`rebuild-4`), rebuilt `stq` to GDS in 3 h 59 min. The four-state reset check now passes on its netlist, and sign-off passed 27 checks, setup and hold among them, but failed on slew: the closure ECO's second-round reroute left one net 4.8 ps over the limit at FF. The project's clock check also reads 0.4 ps over the plan's skew target at SS. Both stand in `signoff/pending`, and the second round now repairs slew with a wider margin (`runs/release_1_1.rst`). The late kit ECO was stopped as its detailed route began, to give its cores to a trial of the second round with the wider margin, and `stq_eco` has not been signed off on the new stock design. Release 1.0 stays the signed-off release.

**Release 1.0** is commit `7cb8dc7`. `signoff run --release` gave SIGNOFF PASS on `stq` (run `release-stq-1`) and on `stq_eco` (run `release-eco-1`). It is rebuilt by `make signoff` in a clean clone of `5ace376`, which differs from `7cb8dc7` only in records and in the message that one bad input of the four-state reset check is expected to print: that run (`rebuild-3`) gave the recorded figures and SIGNOFF PASS at both levels in 5 h 34 min, and failed only on the four-state reset check, which release 1.1 removes at its cause (`runs/release.rst`).

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO. The first column of results is release 1.1's stock design from `rebuild-4`, which is not signed off (see below); the other two are release 1.0's signed-off figures with their runs.

| Target (the specification's) | 1.1 `stq` (`rebuild-4`) | 1.0 `stq` | 1.0 `stq_eco` |
|---|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS +47.6 ps at SS, extracted (`u_commit.flush_seq[0]` into bank 0's low forwarding register file, so an estimate); the flow's own view reads -38.5 ps on `scan_en` paths that sign-off holds constant (see Open) | setup WNS +26.3 ps at SS, extracted (`signoff-9`, `release-stq-1`) | setup WNS +9.2 ps at SS (`u_commit.flush_seq[0]` into an entry clock gate's enable), late kit extraction (`signoff-eco-2`, `release-eco-1`) |
| Hold at SS and FF, 8 ps uncertainty, both modes | met, +10.2 ps worst at FF | met, +8.7 ps worst at FF (`signoff-9`) | met, +9.6 ps worst at FF (`signoff-eco-2`) |
| AXI4-Lite clock 425 MHz, asynchronous | met; 245 crossings in listed schemes | met; 245 crossings in listed schemes (`signoff-9`) | met; 245 crossings in listed schemes (`signoff-eco-2`) |
| Port budgets from the mean clock arrival | met; port registers within 50.3 ps of the mean at SS (at most 58.8) | met; port registers within 52.9 ps of the mean at SS (at most 58.8) (`signoff-9`) | met; 56.6 ps at SS (at most 58.8) (`signoff-eco-2`) |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,417 cells after synthesis, 65,251 placed after the closure ECO | 16 entries, 58,415 cells after synthesis, 65,038 placed after the closure ECO (cells by unit in the plan) (`rebuild-1`, `vt-3`, `unit-cells`) | same netlist, 65,171 placed after the late kit ECO (`late-eco-4`) |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles (bench `test=workload`) | 3000, 2000, 1000 per 1,000 cycles (bench `test=workload`) | same RTL, same figures (`signoff-eco-2`) |
| Load search to registered result at most 6 cycles | 6 cycles | 6 cycles (bench `test=workload`) | same RTL, 6 cycles (`signoff-eco-2`) |
| SLVT at most 35% of instances | 11.7% of the routed standard cells (`make checks`) | 11.5% of the routed standard cells (`make checks` on `vt-3`) | 11.7% (`make checks` on `late-eco-4`) |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | 138.672 x 172.800 um, notch 46.2 x 69.1 um (`signoff-9`) | frozen, 0 changes (`signoff-eco-2`) |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` on the placed design (`ci-s10`) | held by `scripts/check_floorplan.tcl` (`rebuild-1`) | frozen, 0 changes to ports, pins and pin order (`signoff-eco-2`) |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,066 scan flops; every chain shifts (665 or 666 flops, 84 on aclk) (`make checks`) | 10,067 scan flops; every chain shifts (665 to 667 flops, 85 on aclk) (`make checks` on `vt-3`) | every chain shifts (`make checks` on `late-eco-4`) |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 2.15% worst rail (15.1 mV) *(estimate)* | 2.16% worst rail (15.1 mV) *(estimate)* (`signoff-9`) | 2.16% worst rail (15.1 mV) *(estimate)* (`signoff-eco-2`) |
| Slew, capacitance and clock slew | **missed**: 0.3248 ns of slew at FF on 9 pins of one net (at most 0.32); clock pin slew 31.1 ps at TT (at most 60); no capacitance miss | met; worst data slew 0.292 ns at FF (at most 0.32); clock pin slew 35.4 ps at TT (at most 60); no capacitance miss (`signoff-9`) | met; worst data slew 0.301 ns at SS; clock pin slew 36.0 ps at TT; no capacitance miss (`signoff-eco-2`) |
| DRC and LVS | no judged marker; LVS traced to cell pins | no judged marker; LVS traced to cell pins (`signoff-9`) | no judged marker; LVS traced to cell pins (`signoff-eco-2`) |
| Power on the sustained workload | 73.6 mW at TT, 53.6 mW of it in the register files *(estimate)* | 73.5 mW at TT, 53.6 mW of it in the register files *(estimate)* (`signoff-9`) | 74.0 mW at TT, 53.6 mW of it in the register files *(estimate)* (`signoff-eco-2`) |
| Late kit: no banned cell, at most 6% of standard cells changed | not yet run to the end on this database | n/a | no banned cell (39 replaced); 203 of 65,038 standard cells changed besides the replacements, 0.31% (`make check-eco`); 0.43% with them (sign-off's goal) (`late-eco-4`, `signoff-eco-2`) |
| Late kit capacitance (M1 to M7 +12%) on the stock design | not yet measured in sign-off's view; the ECO's own log read -56.2 ps at SS on `scan_en` paths under the late kit's extraction | 38.3 ps of setup at SS on `vt-3` in the flow's timing (+24.4 to -13.9 ps), so the late kit ECO repairs setup (`late-eco-4`) |  |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`), the protocol model check (`make model`), the RTL with its reference model and testbench (12 runs and an extra counter run, coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS with its closure ECO in three rounds, the late kit ECO on the signed-off stock database, the hand-off views of both levels with their check, and the project's own checks. Release 1.1 removed the four-state reset failure at its cause, in synthesis's recoding of `u_csr.state` (`reset-synth-1`). It also gave the ECO scripts one shared file for their session set-up and change tracking, let the write clock step read the arrivals of the design that it changes (`eco-common-1`), cut CI's repeated synthesis and let its checks run side by side, and redrew the layout picture as a floorplan.

Open:

- slew on `rebuild-4`: one 86-load net left the closure ECO's second-round reroute at 0.3248 ns at FF on 9 pins (at most 0.32). It was at 0.287 ns before the reroute, just short of the round's 10% margin. The round now repairs with a 20% margin. Run on a copy of `rebuild-4`'s first-round database (`fix-margin-1`), it buffered 26 nets and left no slew or capacitance miss after its reroute, with +52.1 ps of setup at SS in sign-off's view, but it has not yet run through a whole `make signoff`;
- clock skew on `rebuild-4`: the project's clock check reads 100.4 ps of `clk` register skew at SS against the plan's 100 ps target (69.8 ps at FF passes). The latest registers are the tag flops behind the entry clock gates of `g_bank[2]` entries 8 and 11. Sign-off's own clock checks pass;
- the late kit ECO and the sign-off of `stq_eco` have not been run to the end on release 1.1's stock design, and the late kit's cost on it is not yet measured in sign-off's view;
- release 1.1 has no release run yet, and `make signoff` has not yet passed as one command on it;
- every full reroute after a repair takes setup back in this flow (20 to 36 ps in release 1.0's `eco-3`, `fix-1` and `late-eco-4`), and routing only the changed nets was not possible with this router as we run it (`fix-0`). The closure ECO therefore ends with Vt swaps, which need no routing, and the late kit ECO, which reroutes in full, keeps a 45 ps margin;
- the flow's functional view leaves `scan_en` free, so that its net is buffered for its real load, while sign-off holds it at 0 in the functional mode and at 1 in the shift mode. On `rebuild-4` the flow's worst setup after the closure ECO's first round was therefore -58.5 ps at SS, on paths from `scan_en` to the register file read gates' enables, against +47.0 ps with `scan_en` at 0 as sign-off times it. The hold repair also put a buffer into the `scan_en` trunk for a hold check that sign-off does not make. Holding `scan_en` at 0 in the flow after the clock tree would remove both, but it moves every later stage and has not been run;
- at a release the mutant score counts the design's own bench alone, and there `u_csr.read_value[18]` stuck at 0 (bit 18 of the search counter) survives: only the extra counter run (`test=search_count`) reaches 2^18 searches, and it is not part of the design's own bench because gate simulation would repeat it (29 of 30 in release 1.0, over the 85% bar);
- the mutant `u_csr.issue` stuck at 1 in the crossing's write data survives with no test; by reasoning it changes `cross_wdata` only while the core half does not read it, and sign-off's proof of that ran out of time;
- CI took 24.0 minutes in a clean clone beside an 8-thread flow run (`ci-s10`); its parts add up to 18 to 21 minutes, which no idle-machine trial has confirmed;
- the placer does not keep each bank's logic in its stripe of the floorplan. The layout picture shows the banks' logic in columns across the middle of the core, between the load band and the drain macros. The stripes only guide the macros, and timing closes, so this is left as it is.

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
