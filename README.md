# stq: address-banked store queue

`stq` is the store queue of one core of a 96-core server processor. It holds 64 stores in four banks of 16 entries chosen by physical address bits 4:3, forwards store data to younger loads through three load-search ports, takes two store writes a cycle, and drains committed stores to the L1 data cache in program order. It is one flat block on ASAP7 at 850 MHz, with about 58,100 standard cells and 16 `fakeregfile_32x46` macros, in an L-shaped outline whose northeast corner belongs to the data TLB.

![Placed stq, first trial](doc/img/stq_placed.png)

The picture is the placed trial (run `place-e16`), drawn by `make picture`. The hatched corner at the top right is the notch.

The design is **not signed off**. The trial netlist is placed at the slow corner. A first clock tree and global route have been tried (run `cts-1`, not repaired to the end); routing, GDS and the whole sign-off run come next.

## Targets and results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 850 MHz (1,176 ps) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | placed WNS +58.5 ps, TNS 0 (ideal clocks, estimated wires) | `place-e16q` |
| AXI4-Lite clock 425 MHz, asynchronous | met at placement | `place-e16q` |
| Entries per bank 16 to 32, cells near 51,000 | 16 entries, 58,103 cells (53,119 without buffers) | `synth-e16q` |
| Three searches, two store writes, one drain per cycle | 3000, 2000, 1000 per 1,000 cycles | bench `test=workload` |
| Load search to registered result at most 6 cycles | 6 cycles | bench `test=workload` |
| SLVT at most 35% of instances | 14.6% of the synthesized cells, 17.5% after placement repair | `synth-e16q`, `place-e16` |
| Starting utilization 50% of the L | 50.2% at the start, 52.3% after placement | `place-e16q` |
| Outline: L, box about 1.25 times as tall as wide, notch a third by two fifths | 138.7 x 172.8 um (1.246), notch 46.2 x 69.1 um | `place-e16q` |
| Pins: loads west on M4, stores and drain south on M5, the rest north on M5 | held by `scripts/check_floorplan.tcl` | `place-e16q` |
| Full scan, 16 chains (15 on clk, 1 on aclk) | 9,681 scan flops in 16 chains; 8 reset-synchronizer flops left out | `place-e16q` |
| Static IR drop 3% per rail | not yet measured (needs the routed design) | open |
| Hold at FF, both modes, sign-off timing with extracted parasitics | not yet measured; first tree: clk insertion 158 to 482 ps, hold -60.6 ps at FF before repair | `cts-1`, open |
| Late kit ECO | not started | open |

Figures that rest on the macro's typical-only timing view are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol model check (`make model`, record in `runs/model_check.rst`), the full RTL, the reference model and the testbench (12 runs, all passing; coverage 99.6% of lines and 99.5% of branches; mutants 28 of 30 and 18 of 20), the constraints of both modes, and the flow through placement with its floorplan and scan check.

Open: the clock tree (the first one clocks the gated branches and macros up to 324 ps apart from the free flops), hold repair, detailed routing, GDS, the whole `signoff run`, power and IR drop, the project's own scan-shift, four-state reset, SLVT, utilization and skew scripts, RTL freeze, and the ECO. Open items of the sign-off stand in `signoff/pending` once they are measured.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/stq.toml --only lock,design,bench,mutants`, then synthesis and the flow through placement, the check that nothing is unconstrained and every constraint matches, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` with its bad inputs. It took 17.7 minutes on 12 threads in a clean clone.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make model` and `make model-case` (the Murphi models and their bad input, outside CI), `make cts` and `make groute` (the first clock tree and global route, outside CI), `make picture`.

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
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table |
| `runs/` | table of runs and their records |
| `tests/cases/` | bad inputs that the project's checks must reject |
