# Line coverage unit

The wide-line coverage unit of a mobile GPU's tile binner. It takes screen-space
line segments, widens each into a quad along its major axis, tests a window of
4x4 tiles of 32x32 pixels at 1, 2 or 4 rotated-grid samples per pixel, and
queues one 64-bit coverage mask per covered 4x4-pixel block in sixteen per-tile
bins that the fragment stage reads. The block is hardened flat on ASAP7 at
1.06 GHz with 21 SRAM macros, in a base revision and a final revision (adding
rectangular lines) on one outline and one pin placement.

![Routed base revision](doc/images/routed.png)

The picture is the routed base revision of run route-balance in the
746-row outline, with its signal wires: the bin array at the east end under
its M5 to M7 routes, the line FIFO at the north-west, the setup store at
the south-west and the block list in the middle, with pins on the north and
west edges (drawn by `flow/layout_image.tcl`). `doc/images/placed.png`
shows the cells of grt-channel after global routing.

## Status

The base revision's RTL is frozen at commit 093fab2. `make signoff` rebuilt
it from a clean clone to GDS (route-balance: synthesis to the clock tree
and routing at commit b7fb1df, the ECO, final and sign-off stages at
aab18a4, whose changes touch no earlier stage's inputs) and ran the whole
`signoff run` in `func` and `shift` at every corner and the project's
scripts. The run ends `SIGNOFF FAIL`, and the design is not signed off.

Closed in that run: setup at every corner (+0.6 ps at SS), hold in both
modes at every corner (+3.4 ps at worst, short of the +5 ps aimed at), data slew at every pin, the port
registers at every corner (-32.7 to +15.1 ps of the mean at SS, bound
47.15 ps), the DRC deck, routing, LVS, static drop, power, the gate-level
and equivalence checks, the scan shift through all 16 chains, the
four-state check and the SLVT share. The `slack`, `electrical` and
`clocks` groups of that run also list three rows of `signoff/pending` that
no longer fail, which are now removed.

A second full run, route-clone (`make signoff` from a clean clone of
commit d6ec248, with clock gates cloned by region, no clock leaf across a
macro, the balance on a global route and a hold margin of 14 ps), was cut
off by the end of its session in detailed routing, so it has no routed
database and no sign-off verdict. At its global route it reads 47.1%
utilization and 69.8% local density, both inside their targets, with
4,201 hold cells (route-balance 13,117), setup -3.5 ps and hold +14.0 ps
on the global route's parasitics. Passes that only delay the early clock
branches on a fresh global route were tried on its tree (83.5 ps of skew
in one trial, 134.1 ps as a whole stage) and are not in the flow.

Open, each in `signoff/pending` with its figure: clock slew at 93 of
13,382 clock pins (189 ps at TT against 60 ps), the skew of `clk` (228 ps
at SS against 60 ps), utilization 49.5% against 48%, local density 76.9%
against 75% in one window, and the final revision's area, whose specified
arithmetic adds 27% of standard cells against the 8% planned. The
final revision places at 57.3% utilization with its worst unit at
-42.8 ps on ideal clocks, inside the -47 ps bound (place-final-adders);
it has not been taken further.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +0.6 ps at SS, met at TT and FF | route-balance, `signoff` |
| Placed timing | within 5% of the period (-47 ps) | WNS -9.8 ps, TNS -0.05 ns (placed, ideal clock) | place-leaves |
| Register clock | 5 ns | met | route-balance, `signoff` |
| Hold | met at FF with delay cells allowed, +5 ps aimed | +3.4 ps at FF in `func`, the worst of both modes and every corner (the flow's ECO read +5.0 ps); 13,117 hold cells | route-balance, `signoff` |
| Port registers | within 5% of the period of the mean arrival | -32.7 to +15.1 ps at SS, within 47.15 ps at every corner | route-balance, `signoff` clocks, `make clock-skew` |
| Clock skew of `clk` | 60 ps at SS | 228.2 ps (457.9 to 686.1 ps) extracted; 109.5 ps on a fresh global route of route-clone's tree | route-balance, `make clock-skew`; route-clone |
| Clock slew | 60 ps | 189 ps at TT, 93 of 13,382 clock pins over | route-balance, `signoff` clocks |
| Pin slew | 320 ps | met at every pin | route-balance, `signoff` electrical |
| Cells | about 100,000 (corrected at trial synthesis; the requirements estimated 50,000) | 96,588 after synthesis, 112,570 after routing | route-balance |
| `FINE_WIDTH` | 8 or 16, nearest the cell estimate | 8 (89,222 cells at 16) | synth-fw16 |
| `pixels_per_cycle` | at least `FINE_WIDTH` | 8.000 | bench workload |
| `cycles_per_line` | at most 2.0 | 2.000 | bench workload |
| `read_latency_cycles` | at most 4 | 4 | bench workload |
| Outline | 1.5:1, long side north | die 304.722 x 203.148 um, core 746 rows | route-balance |
| Utilization | 48% base, 52% final | 49.5% (15,780 um2 over 31,894 um2); 47.1% at global route in route-clone; final revision 57.3% placed | route-balance, `make floorplan-final`; route-clone; place-final-adders |
| Local density outside the bin array | at most 75% in any 10 um window | 76.9% at (101, 111) um; 69.8% at global route in route-clone | route-balance, `make floorplan-final`; route-clone |
| SLVT share | at most 25% of cells | 9.3% | route-balance, `make vt-share` |
| Scan | 16 chains, one clock each | 15 x 885 or 886 flops on `clk`, 83 on `reg_clk`; shift simulation passes | route-balance, `make scan-shift` |
| Routing | no violation, no overflow | no overflow; no router violation; `signoff` routing and DRC clean | route-balance |
| Static IR drop | 3% per rail | 0.98% on VDD, 0.97% on VSS | route-balance, `signoff` ir |
| Power | from the workload | 108.3 mW at TT | route-balance, `signoff` power |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `line_coverage` is the top |
| `tb/`, `tests/cases/` | Self-checking testbench and its programs, generated by `model/generate_cases.py` |
| `model/` | Python reference model, bit-exact with the bin contents |
| `eco/` | The final revision's change (rectangular lines) as a patch to the RTL, model, testbench and case generator, applied to a copy under `build/final`; its cases are in `tests/cases/final/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the block's own floorplan, pin, power grid, scan and clock scripts |
| `scripts/` | The project's own checks: floorplan and scan rules, four-state reset simulation, the landing script |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Specification, interface, integration notes, design review |
| `runs/` | Runs table and records |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
record: only its `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and Python 3.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: the checks run on every landing (`make ci`) |
| `make cases` | Regenerate the test cases from the reference model |
| `make bench` | The testbench on the RTL through `signoff` |
| `make coverage` | Line and branch coverage of the RTL by the testbench runs |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make gds` | The flow on to the clock tree, routing, the routed ECO (`make eco`: a faster Vt on setup paths and a slower one on the clock buffers of a failing path's capture branch, `flow/eco.tcl`; a slower Vt on hold paths, `flow/eco_hold.tcl`; then delay cells, stronger drivers and registers moved off the tree's upper nets with an incremental route, `flow/eco_route.tcl`), the final database and GDS |
| `make signoff` | From a clean checkout: the flow to GDS, the whole `signoff` run, the layout scripts, the four-state check and the views with their check; `RECORD=--record` writes the run's figures to `runs/signoff.csv` instead of comparing them |
| `make views` | The hand-off views of the final database in `build/views/`: GDS, abstract, netlist, SPEF, timing models at SS, TT and FF, plain SDC for `func` and `shift` (`VIEWS_DB` and `VIEWS_DIR` select another database and folder) |
| `make views-check` | The views read back against the database and in OpenSTA (`views-check-negative` runs it on planted faults) |
| `make layout-scripts` | Scan shift simulation, clock skew (insertion and skew of each clock at SS, TT and FF, and the port registers), SLVT share, the floorplan check and the hold cell count on the final database (`layout-scripts-negative` runs the first three on planted faults) |
| `make hold-cells` | Hold cells of a database (`HOLD_DB`), their area and the kind of pin each chain ends on |
| `make final-bench` | The final revision's bench on a patched copy of the RTL under `build/final` (`final-check-cases`, `final-check-base-cases`, `final-synth-trial` and `base-synth-trial` beside it) |
| `make final-place` | The final revision through synthesis, floorplan and placement in the frozen outline under `build/flow_final`, with the floorplan check |
| `make final-gds` | The final revision's whole flow to GDS in the same folder |
| `make final-start` | The final revision's start database for its frozen pins and outline, from the base revision's sign-off commit (`BASE_COMMIT`, tag `base-1.0` by default) in a work tree of its own |
| `make supply-pins` | The M9 supply pins of the base and final databases compared shape by shape (`supply-pins-negative` moves one strap and must fail) |
| `make ci` | Case check, bench with its coverage and mutants, the final revision's cases and bench, flow through placement with its checks, the supply pin check on a moved strap, `signoff --early`, four-state check |

A clean checkout runs `bash .ci/run` in about half an hour on this machine
(synthesis and placement of the whole design, and beside them the bench,
its coverage, its mutants and the final revision's bench), against an aim
of 20 minutes. The last whole run, from a clean clone of commit d6ec248 with an empty
`HOME` and beside a full flow run at eight threads, printed
`ci: 10 passed, 0 failed` after 44 minutes.

`build/` holds every generated file. Each flow stage reruns when the content
of its inputs changes.
