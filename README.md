# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with 58,417 standard cells after synthesis and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Routed stq](doc/img/stq_routed.png)

The picture is the floorplan of the routed stock design from run `rebuild-6` (release 1.1), drawn by `make picture`. The 16 macros are outlined and labelled with their role and bank, the standard cells are coloured by unit, and the hatched corner at the top right is the notch. The supply mesh and the routing are left out. Flat synthesis leaves most gates without a hierarchical name, so a gate takes the colour of the unit whose registers or macro pins it drives.

**Release 1.1** is commit `152e8b0`. `make signoff FLOW_THREADS=14 LATE_ECO_THREADS=9 SIGNOFF_ECO_THREADS=14 SIGNOFF_FLAGS=--release`, run as one command in a clean clone of it with an empty build folder (run `rebuild-6`, 1 h 46 min on this 15-core machine), gave SIGNOFF PASS on `stq` and on `stq_eco` under `signoff run --release`, passed every one of the project's own checks with their bad inputs, and ended with exit status 0. Since 1.0, synthesis keeps `u_csr.state` in its binary encoding, so that the four-state reset check passes on the netlist (store queue design plan, section RTL freeze), and the block was rebuilt from synthesis. A full reroute had moved nets that were repaired to a 10% slew margin over the limit, so the closure ECO's second round and the late kit ECO now repair slew with a 20% margin. The late kit ECO's setup repair stopped short on `scan_en` paths that sign-off holds constant, so it now ends, like the closure ECO, with Vt swaps timed as sign-off times them. The closure ECO's Vt step also moves the clock gates of the latest branches to SLVT, which brings `clk` register skew at SS under the plan's 100 ps. The figures equal those recorded from the earlier runs `rebuild-5` and `signoff-eco-5` (8 threads) to every digit that sign-off prints, and the commits after `152e8b0` change only records and documents (`runs/release_1_1.rst`).

**Release 1.0** is commit `7cb8dc7`. `signoff run --release` gave SIGNOFF PASS on `stq` (run `release-stq-1`) and on `stq_eco` (run `release-eco-1`). It is rebuilt by `make signoff` in a clean clone of `5ace376`, which differs from `7cb8dc7` only in records and in the message that one bad input of the four-state reset check is expected to print. That run (`rebuild-3`) gave the recorded figures and SIGNOFF PASS at both levels in 5 h 34 min, and failed only on the four-state reset check, which release 1.1 removes at its cause (`runs/release.rst`).

## Targets and results

Both levels are held to the same locked limits. `stq` is the stock design, and `stq_eco` is the same design carried through the late kit's ECO. The figures are release 1.1's, from `rebuild-6`; they equal those of `rebuild-5` (`stq`) and `signoff-eco-5` (`stq_eco`), which are the committed record. Release 1.0's are in `runs/release.rst`.

| Target (the specification's) | `stq` | `stq_eco` |
|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | setup WNS +52.1 ps at SS, extracted (`u_commit.flush_seq[0]` into an entry tag flop) | setup WNS +32.0 ps at SS (`u_commit.flush_seq[0]` into an entry clock gate's enable), late kit extraction |
| Hold at SS and FF, 8 ps uncertainty, both modes | met, +6.9 ps worst at FF | met, +10.8 ps worst at FF |
| AXI4-Lite clock 425 MHz, asynchronous | met; 245 crossings in listed schemes | met; 245 crossings in listed schemes |
| Port budgets from the mean clock arrival | met; port registers within 40.3 ps of the mean at SS (at most 58.8) | met; 43.7 ps at SS (at most 58.8) |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,417 cells after synthesis, 65,278 placed after the closure ECO (cells by unit in the plan, from release 1.0's `unit-cells`) | same netlist, 65,468 placed after the late kit ECO |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles (bench `test=workload`) | same RTL, same figures |
| Load search to registered result at most 6 cycles | 6 cycles (bench `test=workload`) | same RTL, 6 cycles |
| SLVT at most 35% of instances | 11.7% of the routed standard cells (`make checks`) | 11.8% of the routed standard cells (`make checks`) |
| Outline fixed at RTL freeze, at most 23,963 um2 | 138.672 x 172.800 um, notch 46.2 x 69.1 um | frozen, 0 changes |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5; signals on M1 to M7 | held by `scripts/check_floorplan.tcl` on the placed design | frozen, 0 changes to ports, pins and pin order |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 10,066 scan flops; every chain shifts (665 or 666 flops, 84 on aclk) (`make checks`) | every chain shifts (665 or 666 flops, 84 on aclk) (`make checks`) |
| Static IR drop 3% per rail, 1.2 mW per macro, fed over the M9 straps | 2.15% worst rail (15.1 mV) *(estimate)* | 2.16% (15.1 mV) worst rail *(estimate)* |
| Slew, capacitance and clock slew | met; worst data slew 0.291 ns at FF (at most 0.32); clock pin slew 31.0 ps at TT (at most 60); no capacitance miss | met; worst data slew 0.316 ns at SS (at most 0.32); clock pin slew 32.6 ps at TT; no capacitance miss |
| DRC and LVS | no judged marker; LVS traced to cell pins | no judged marker; LVS traced to cell pins |
| Power on the sustained workload | 73.6 mW at TT, 53.6 mW of it in the register files *(estimate)* | 74.1 mW at TT, 53.6 mW of it in the register files *(estimate)* |
| Late kit: no banned cell, at most 6% of standard cells changed | n/a | no banned cell (29 replaced); 228 of 65,278 standard cells changed besides the replacements, 0.35% (`make check-eco`); 0.44% with them (sign-off's goal) |
| Late kit capacitance (M1 to M7 +12%) on the stock design | costs 43.9 ps of setup at SS (+52.1 to +8.2 ps with `scan_en` at 0 as sign-off holds it, `latekit-cost-1`), within the stock design's +52.1 ps | repaired by the ECO |

Figures that rest on the macro's typical-only timing view are estimates. The project's clock check reads 89.2 ps of `clk` register skew at SS and 65.6 ps at FF on `stq` (the plan's tree target is 100 ps).

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review tables (`doc/design_review.rst`), the protocol model check (`make model`), the RTL with its reference model and testbench (12 runs and an extra counter run, coverage and mutants in CI), the constraints of both modes, the flow from synthesis to GDS with its closure ECO in three rounds, the late kit ECO, the hand-off views with their check, and the project's own checks. Release 1.1 removed the four-state reset failure at its cause, in synthesis's recoding of `u_csr.state` (`reset-synth-1`). It also gave the ECO scripts one shared file for their session set-up and change tracking, let the write clock step read the arrivals of the design that it changes (`eco-common-1`), cut CI's repeated synthesis and let its checks run side by side, and redrew the layout picture as a floorplan. On the rebuilt design it mended two misses of `rebuild-4`: slew after the ECOs' full reroutes (`fix-margin-1`, `late-eco-5`) and `clk` register skew at SS (`skew-vt-1`). One `make signoff` from an empty build folder now passes at both levels with release runs (`rebuild-6`), and the views of both levels were rewritten from it and passed their check (`views-6`).

Open:

- every full reroute after a repair takes setup back in this flow (20 to 36 ps in release 1.0's `eco-3`, `fix-1` and `late-eco-4`), and routing only the changed nets was not possible with this router as we run it (`fix-0`). Both ECOs therefore end with Vt swaps, which need no routing, and repair slew with a 20% margin and setup with a 45 ps margin before they reroute;
- the flow's functional view leaves `scan_en` free, so that its net is buffered for its real load, while sign-off holds it at 0 in the functional mode and at 1 in the shift mode. On `rebuild-4` the flow's worst setup after the closure ECO's first round was therefore -58.5 ps at SS, on paths from `scan_en` to the register file read gates' enables, against +47.0 ps with `scan_en` at 0 as sign-off times it. The hold repair also put a buffer into the `scan_en` trunk for a hold check that sign-off does not make. In the late kit ECO the same paths stopped the setup repair short of its margin, which the Vt step after it now makes up (`late-eco-5`, `late-eco-vt-1`). Holding `scan_en` at 0 in the flow's setup repairs after the clock tree, and in the late kit ECO's, would remove all three, but it moves every later stage and has not been run;
- at a release the mutant score counts the design's own bench alone, and there `u_csr.read_value[18]` stuck at 0 (bit 18 of the search counter) survives: only the extra counter run (`test=search_count`) reaches 2^18 searches, and it is not part of the design's own bench because gate simulation would repeat it (29 of 30 at both levels in `rebuild-6`, over the 85% bar);
- the mutant `u_csr.issue` stuck at 1 in the crossing's write data survives with no test; by reasoning it changes `cross_wdata` only while the core half does not read it, and sign-off's proof of that ran out of time;
- the views' check at `stq_eco` reads one input, `st1_req_addr[3]`, 163.7 ps below sign-off at TT (115.9 ps at FF, within the 117.6 ps tolerance). The check counts it as an input whose own worst path lies under the path that sign-off records for its endpoint; its paths were not read further (`views-6`);
- the placer does not keep each bank's logic in its stripe of the floorplan. The layout picture shows the banks' logic in columns across the middle of the core, between the load band and the drain macros. The stripes only guide the macros, and timing closes, so this is left as it is.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,coverage,mutants` beside synthesis and the flow through placement, then side by side the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. The function checks take the cores that placement leaves (`nproc` less its eight threads), and the checks of the placed design take every core; the flow's stages keep their eight threads. In a clean clone of commit `1ce1eda` with an empty HOME, `.ci/run` passed in 11.1 minutes on the idle 15-core machine (`ci-s11`); CI's own run on a clean checkout of `30374a1` passed in 18.4 minutes. In a clean clone of `7fd099d` with an empty HOME it passed in 24.0 minutes on this 15-core machine, beside an 8-thread flow run (`ci-s10`; 29.1 minutes for `5ace376` before the changes). Most of it is synthesis and timing-driven global placement, which the flow and CI share.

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
