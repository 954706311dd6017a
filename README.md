# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,417 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the floorplan of the routed stock design from run `flow-6` (release 1.3), drawn by `make picture`. The 16 macros are outlined and labelled with their role and bank, the standard cells are coloured by unit, and the hatched corner at the top right is the notch. The supply mesh and the routing are left out. Flat synthesis leaves most gates without a hierarchical name, so a gate takes the colour of the unit whose registers or macro pins it drives.

**Release 1.3** is commit `9071d94`. `make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8 SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`, run as one command in a clean clone of it with an empty build folder (run `rel13-release-1`, 2 h 25 min on this 15-core machine), gave SIGNOFF PASS on `stq` and on `stq_eco` under `signoff run --release`, passed every one of the project's own checks with their bad inputs, and ended with exit status 0. Since 1.2, four faults at the ports are mended in the RTL, and the block was synthesized and laid out again from the start. A store taken in the cycle after an older store's commit is now ordered after it, so a younger load gets its data, and a later commit of the committed store's number does not match it again. A register access that waits behind another one while a core reset comes is answered `SLVERR` and has no effect. Each reset reaches the other clock's half of the register slice as a copy that changes only at that clock's edges (`stq_reset_cross`), so no edge can catch it in some flops and miss it in others, and after a core reset the core half arms only once the AXI half has been through that reset. The interface's Resets section gives the one edge that this moves: a response presented at the first `aclk` edge after `rst_n` falls stays as presented. Four tests of the design's own bench (`commit_age`, `csr_wait`, `reset_pulse`, `axi_pulse`) and a check bound to the register slice in the extra bench cover the faults, and the first two and the bound check fail on the RTL of 1.2. The late kit ECO's slew repair no longer sizes flops, latches or clock gates, since a flop that it sized up had to move (`flow-6`). The figures equal those recorded from `flow-6` and `late-eco-7` to every digit that sign-off prints, and the commits after `9071d94` change only records, documents and comments (`runs/release_1_3.rst`).

**Release 1.2** is commit `009fe60`, the release before 1.3, and stays buildable from it. `make signoff FLOW_THREADS=14 LATE_ECO_THREADS=8 SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`, run as one command in a clean clone of it with an empty build folder (run `rel12-release-1`, 2 h 20 min on this 15-core machine), gave SIGNOFF PASS on `stq` and on `stq_eco` under `signoff run --release`, passed every one of the project's own checks with their bad inputs, and ended with exit status 0. Since 1.1, the flow times the functional mode with `scan_en` held at 0 in the one functional SDC that sign-off and the hand-off also read, and repairs the shift mode's hold in a stage of its own (`flow-1`). That uncovered two faults that no repair saw any longer, slew in the scan enable tree and a late branch of the register tree at the store ports, which the placement and clock tree stages now mend (`flow-3`, `flow-4`). The closure ECO puts a small buffer ahead of a register file write clock that its buffer's sizes cannot bring into its window (one arrived 6.4 ps early at FF in `flow-4`), and its last step swaps to SLVT up to the ECO's 45 ps setup margin while the hold slack through each cell allows it, so that the stock design keeps +46.0 ps of setup at SS against the late kit's cost of 37.7 ps (`vt-guard-1`, `flow-5`). The ECOs keep the router's own wires through each extraction but still route every net again: three attempts at an incremental route failed (`fix-0`, `flow-2`, `inc-neighbour-1`). The views check compares each input with its own worst path. Its figures equal those recorded from `flow-5` to every digit that sign-off prints, but the RTL simulation time and the mutant score, which a release counts on the design's own bench alone (29 of 30), and the commits after `009fe60` change only records and documents (`runs/release_1_2.rst`).

**Release 1.1** is commit `152e8b0`, and stays buildable from it. `make signoff FLOW_THREADS=14 LATE_ECO_THREADS=9 SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`, run as one command in a clean clone of it with an empty build folder (run `rebuild-6`, 1 h 46 min on this 15-core machine), gave SIGNOFF PASS on `stq` and on `stq_eco` under `signoff run --release`, passed every one of the project's own checks with their bad inputs, and ended with exit status 0. Since 1.0, synthesis keeps `u_csr.state` in its binary encoding, so that the four-state reset check passes on the netlist (store queue design plan, section RTL freeze), and the block was rebuilt from synthesis. A full reroute had moved nets that were repaired to a 10% slew margin over the limit, so the closure ECO's second round and the late kit ECO now repair slew with a 20% margin. The late kit ECO's setup repair stopped short on `scan_en` paths that sign-off holds constant, so it now ends, like the closure ECO, with Vt swaps timed as sign-off times them. The closure ECO's Vt step also moves the clock gates of the latest branches to SLVT, which brings `clk` register skew at SS under the plan's 100 ps. The figures equal those recorded from the earlier runs `rebuild-5` and `signoff-eco-5` (8 threads) to every digit that sign-off prints, and the commits after `152e8b0` change only records and documents (`runs/release_1_1.rst`).

**Release 1.0** is commit `7cb8dc7`. `signoff run --release` gave SIGNOFF PASS on `stq` (run `release-stq-1`) and on `stq_eco` (run `release-eco-1`). It is rebuilt by `make signoff` in a clean clone of `5ace376`, which differs from `7cb8dc7` only in records and in the message that one bad input of the four-state reset check is expected to print. That run (`rebuild-3`) gave the recorded figures and SIGNOFF PASS at both levels in 5 h 34 min, and failed only on the four-state reset check, which release 1.1 removes at its cause (`runs/release.rst`).

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO. The figures are release 1.3's, from `rel13-release-1`; they equal those of `flow-6` and `late-eco-7`, the committed record in `runs/signoff.csv`. Release 1.2's are in `runs/release_1_2.rst`, release 1.1's in `runs/release_1_1.rst` and release 1.0's in `runs/release.rst`.

| Target (the specification's) | `stq` | `stq_eco` |
|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS +50.5 ps at SS, extracted (`u_commit.flush_seq[8]` into a bank 2 register file) | setup WNS +35.3 ps at SS (`g_load[0].u_port.load_seq[5]` into a bank 0 search clock gate enable), late kit extraction |
| Hold at SS and FF, 8 ps uncertainty, both modes | met, +10.4 ps worst at FF | met, +9.5 ps worst at FF |
| AXI4-Lite clock 425 MHz, asynchronous | met; 244 crossings in listed schemes | met; 244 crossings in listed schemes |
| Port budgets from the mean clock arrival | met; port registers within 47.8 ps of the mean at SS (at most 58.8) | met; 53.0 ps at SS (at most 58.8) |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,652 cells after synthesis, 65,726 placed after the closure ECO (cells by unit in the plan, from release 1.0's `unit-cells`) | same netlist, 65,867 placed after the late kit ECO |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles (bench `test=workload`) | same RTL, same figures |
| Load search to registered result at most 6 cycles | 6 cycles (bench `test=workload`) | same RTL, 6 cycles |
| SLVT at most 35% of instances | 13.5% of the routed standard cells (`make checks`) | 13.6% of the routed standard cells (`make checks` on its database, `late-eco-7`) |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | frozen, 0 changes |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` on the placed design | frozen, 0 changes to ports, pins and pin order |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,074 scan flops; every chain shifts (665 to 667 flops, 87 on aclk) (`make checks`) | every chain shifts (665 to 667 flops, 87 on aclk) (`make checks` on its database, `late-eco-7`) |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 2.16% worst rail (15.1 mV) *(estimate)* | 2.16% (15.1 mV) worst rail *(estimate)* |
| Slew, capacitance and clock slew | met; worst data slew 0.279 ns at SS (at most 0.32); clock pin slew 36.4 ps at TT (at most 60); no capacitance miss | met; worst data slew 0.298 ns at SS (at most 0.32); clock pin slew 36.1 ps at TT; no capacitance miss |
| DRC and LVS | no judged marker; LVS traced to cell pins | no judged marker; LVS traced to cell pins |
| Power on the sustained workload | 74.0 mW at TT, 53.5 mW of it in the register files *(estimate)* | 74.5 mW at TT, 53.6 mW of it in the register files *(estimate)* |
| Late kit: no banned cell, at most 6% of standard cells changed | n/a | no banned cell (66 replaced); 101 of 65,726 standard cells changed besides the replacements, 0.15% (`make check-eco`); 0.35% with them (sign-off's goal) |
| Late kit capacitance (M1 to M7 +12%) on the stock design | costs 33.8 ps of setup at SS (+50.5 to +16.7 ps, the late kit ECO's first timing, `flow-6`), within the stock design's +50.5 ps | repaired by the ECO |

Figures that rest on the macro's typical-only timing view are estimates. The project's clock check reads 78.2 ps of `clk` register skew at SS and 58.1 ps at FF on `stq` (the plan's tree target is 100 ps), with every register file write clock inside its window at both corners (`flow-6`).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`), the protocol model check (`make model`), the RTL with its reference model and testbench (18 tests in 12 runs, and an extra bench with the counter run and two checks bound to the register slice; coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS with its closure ECO in three rounds, the late kit ECO, the hand-off views with their check, and the project's own checks. Release 1.1 removed the four-state reset failure at its cause, in synthesis's recoding of `u_csr.state` (`reset-synth-1`). It also gave the ECO scripts one shared file for their session set-up and change tracking, let the write clock step read the arrivals of the design that it changes (`eco-common-1`), cut CI's repeated synthesis and let its checks run side by side, and redrew the layout picture as a floorplan. On the rebuilt design it mended two misses of `rebuild-4`: slew after the ECOs' full reroutes (`fix-margin-1`, `late-eco-5`) and `clk` register skew at SS (`skew-vt-1`). One `make signoff` from an empty build folder now passes at both levels with release runs (`rebuild-6`), and the views of both levels were rewritten from it and passed their check (`views-6`). Release 1.2 closed the flow's second functional view (`scan_en` is held at 0 in the one functional SDC, and the shift mode's hold has a stage of its own, `flow-1`) with the two faults that it uncovered (slew in the scan enable tree and a late register tree branch, `flow-4`), found why ECO routes changed untouched wires (extraction re-encodes them) and keeps the router's wires through it (`eco-route-1`), brought every register file write clock inside its window at both corners (`wclk-delay-1`), gave the stock design more setup than the late kit costs it by Vt swaps that hold guards (`vt-guard-1`, `flow-5`), made the views check compare each input with its own worst path (`views-7`), bound a check of the crossing's request fields to the register slice (`fn-check1`), and described the placement of the banks' logic in the plan with one fenced placement for comparison (`bank-regions-1`), which lost 35 ps and 41% of wire length, so the banks stay unfenced. Release 1.3 mended four faults at the ports in the RTL (a store taken in the cycle after an older store's commit, register accesses that wait across a core reset, and the two reset copies that cross clocks, `runs/release_1_3.rst`), with a test for each, and laid the block out again (`flow-6`); the late kit ECO no longer sizes sequential cells, so it moves no stock cell (`late-eco-7`).

Open:

- the reset copies' fault, a port falling just before an edge and caught by some flops and not others, cannot show in a simulation without delays. The bound check in the extra bench finds the copies' early change on the RTL of 1.2; no simulation of the old netlist with a forced mixed capture was run, and the new arming handshake of the core half after a core reset was reasoned through and simulated (`reset_pulse`, 190 pulses), not model-checked. `reset_pulse` and `axi_pulse` pass on the RTL of 1.2 as well, since they judge outcomes through the ports;
- in `csr_wait`, the write taken while a read is served relies on the slave taking AW and W then, which the interface does not promise; the test prints a note rather than failing if that changes;
- both ECOs still route every signal net again after their repairs, so both keep their 45 ps setup margin, their 20% slew margin and their closing Vt swaps. Three well-founded attempts at routing only the changed nets failed. The first (`fix-0`) lost the router's wires to extraction, which re-encodes every wire and drops the router's patches, so the ECOs now copy the wires around each extraction and put them back; an incremental route then passed on a copy of the routed design with 20 changed cells (45 nets rerouted, no untouched net moved, `eco-route-1`). On the closure ECO itself the second (`rel12-record-1`, `flow-2`) stopped twice on a kept net's pin without access point (DRT-1231), and then stood at 275 violations that its later passes no longer worked on, the same 275 after the wires of all 156 nets that they named had been removed and routed again. The third (`inc-neighbour-1`) also freed the wires of the 14,788 nets of cells within 1 um of a change, and stood at 1,549 such violations, again unchanged after the nets that they named were routed again. The cause was not found: it lies outside the wires that the ECO removes. The incremental route stays in `flow/scripts/eco_route.tcl`, switched off, and `make check-eco-wires` compares the wires of any two routed databases. With the path comparison of `0f6ccce`, the full reroute of `flow-5`'s closure ECO moved the paths that cross no changed net by -4.0 ps at most; what it takes back lies on the repaired paths, which the Vt step now makes good;
- at a release the mutant score counts the design's own bench alone, and there `u_csr.read_value[18]` stuck at 0 (bit 18 of the search counter) survives, 29 of 30 over the 85% bar. Only a counter can read back bit 18, and `CNT_SEARCH` gains at most three a cycle, so a run needs at least 87,382 cycles. Every run of the design's own bench is repeated on both gate netlists from four starts, and a run cannot tell RTL from netlist, so no test inside the score can reach the bit without the gate runs repeating it. The counter run (`test=search_count`) stays an extra bench. It takes 2.2 to 3.5 s on the RTL and 8.5 to 10.1 s on the synthesized netlist, and chained after `test=wrap` it gave 30 of 30 for 38 s more over the four gate runs of that netlist, which was not adopted (`fn-check1`, `runs/release_1_2.rst`);
- the mutant `u_csr.issue` stuck at 1 survives. The extra bench now binds a check to the register slice that the crossing's request fields stay as launched until the acknowledge has come back, and with the mutant applied to a copy of the RTL every run still meets it, because `w_data` cannot change from a launch until the slave is idle again. The mutant therefore moves `cross_wdata` only while no request is out. The check fails on a forced change of `cross_wdata` two `aclk` edges after a launch. Sign-off simulates its mutants on a flat design without the RTL's instances, where the check prints that it was skipped;
- the views check's tolerance of 10% of the period misses one bad input: the SS setup arc of `st1_req_addr[3]` made 150 ps longer reads -100.0 ps and passes, while 250 ps fails; `make check-views-cases` runs both and reports the first as a listed miss (`views-7`, `views-9`). The views of both levels, written from `flow-6` and `late-eco-7`, pass the check with every input 9.8 to 81.3 ps above its own worst path (`views-9`);
- release 1.1 was not rebuilt to its final database (`rebuild-8` stopped in detailed routing), so the before-and-after table in `runs/release_1_2.rst` counts 1.1's cells by kind at global route only; its sign-off figures are `rebuild-6`'s.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants` beside synthesis and the flow through placement, then side by side the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. The function checks take the cores that placement leaves (`nproc` less its eight threads), and the checks of the placed design take every core; the flow's stages keep their eight threads. In a clean clone of commit `1ce1eda` with an empty HOME, `.ci/run` passed in 11.1 minutes on the idle 15-core machine (`ci-s11`), in a clean clone of `cf55399` in 10.7 minutes at the lowest priority beside a 14-thread flow run (`ci-s12`), in a clean clone of `009fe60` in 12.5 minutes at the lowest priority beside the 14-thread release run (`ci-s13`), and in a clean clone of `267462e` in 13.7 minutes at the lowest priority beside the release run of 1.3 and the views (`ci-s14`); CI's own run on a clean checkout of `30374a1` passed in 18.4 minutes. In a clean clone of `7fd099d` with an empty HOME it passed in 24.0 minutes on this 15-core machine, beside an 8-thread flow run (`ci-s10`; 29.1 minutes for `5ace376` before the changes). Most of it is synthesis and timing-driven global placement, which the flow and CI share.

Outside CI:

| Target | What it does |
|---|---|
| `make signoff` | rebuilds the design from synthesis to GDS, then the late kit ECO on a copy of the routed database, runs the whole `signoff run` on both levels (`stq` beside the ECO build, then `stq_eco`), then `make checks`, `make check-cases-scripts` and `make check-eco`; every part runs even when one before it fails |
| `make cts`, `make groute`, `make route`, `make eco`, `make final`, `make gds` | the stages after placement, each from the database of the stage before; `make eco` is the closure ECO on the extracted routed design, with its second round of slew and capacitance repair on the rerouted design |
| `make views` | hand-off views of both levels: GDS, abstract LEF, netlist, SPEF and a Liberty model for each corner, the SDC of each mode, and for `stq_eco` the changed-instance list |
| `make check-views` | the views against the database and sign-off's port timing, on both levels, and `make check-views-cases` for its bad inputs |
| `make late-kit`, `make late-eco`, `make check-eco` | the late kit's files, its ECO on the routed stock database, and the ECO's change check with its bad inputs |
| `make checks` | the project's own checks (below) on `DB`, by default the routed database |
| `make check-eco-wires` | the wires that each ECO's route changed, against the nets that the ECO changed (`scripts/eco_wires.tcl`); while the ECOs route every net again it fails, as it should |
| `make model`, `make model-case` | the Murphi models, and their two bad inputs |
| `make picture` | the layout picture |

Each stage depends on a hash of its inputs' content, so a stage reruns only when what it reads has changed. The flow's stages run on `FLOW_THREADS` (8 by default), the late kit ECO beside `stq`'s sign-off on `LATE_ECO_THREADS` (the same by default), and `stq_eco`'s sign-off on `SIGNOFF_ECO_THREADS` (11); on an idle 15-core machine 14, 9 and 14 gave the same figures as 8 in 1 h 46 min (`rebuild-6`). `flow/settings.tcl` is an input of every stage.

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
| hand-off views: abstract pins and obstructions against the database, the models' output slack against sign-off's and input slack against each input's own worst path in a timing session on the views' parasitics (10% of the period either way, since the models carry no derates) | `scripts/check_views.py`, `scripts/input_slacks.tcl` | `views_pin_moved.py`, `views_arc_shifted.py`, `views_input_arc_far.py`; `views_input_arc_shifted.py` passes, a listed miss |
| ECO routes: no net outside the changed ones has a new wire | `scripts/eco_wires.tcl` | a full reroute and an extraction that rewrote the wires (by hand, `eco-route-1`) |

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
