# Line coverage unit

The wide-line coverage unit of a mobile GPU's tile binner. It takes screen-space
line segments, widens each into a quad along its major axis, tests a window of
4x4 tiles of 32x32 pixels at 1, 2 or 4 rotated-grid samples per pixel, and
queues one 64-bit coverage mask per covered 4x4-pixel block in sixteen per-tile
bins that the fragment stage reads. The block is hardened flat on ASAP7 at
1.06 GHz with 21 SRAM macros, in a base revision and a final revision (adding
rectangular lines) on one outline and one pin placement.

![Routed final revision](doc/images/final.png)

The picture is the signed-off final revision after its ECO stage (run
eco-final; release-1.0 drew it again byte for byte) in the frozen
746-row outline, with its signal wires: the bin
array at the east end under its M5 to M7 routes, the line FIFO at the
north-west, the setup store at the south-west and the block list in the
middle, with pins on the north and west edges (drawn by
`flow/layout_image.tcl`). `doc/images/routed.png` shows the signed-off
base revision (route-grtleaf, and release-1.0 byte for byte) and `doc/images/placed.png` the cells of
grt-channel after global routing.

## Status

Release 1.0 is commit a168675, tagged `v1.0`. A `make signoff
NUM_CORES=8 ROUTE_CORES=8` in a clean clone of that commit (run
release-1.0) built both revisions from the RTL to GDS and ran the
sign-off command, the project's scripts and the hand-off views of each,
in 346 minutes on this machine (15 cores, 47 GB), with 65.4 GB of memory
in use at its peak, 17.2 GB of it in swap. The base revision's eight
threads, given there on the command line, are now the default of `make
signoff` (`BASE_CORES`). The sign-off command
passed both revisions in `func` and `shift` at SS, TT and FF, each with
the figures of its record in `runs/signoff.csv`:

- the base revision: `SIGNOFF PASS line_coverage: 28 passed`;
- the final revision: `SIGNOFF PASS line_coverage_final: 29 passed`.

The base revision's own sign-off commit is 2174201, tagged `base-1.0`
(run route-grtleaf); release-1.0 and base-rebuild rebuilt it to the same
figures.

The design is not signed off against the whole specification. Three of
the project's scripts fail, and each miss is a row of `signoff/pending`
with its best figure and cause:

- clock skew: `make clock-skew` reads 125.1 ps (base) and 148.6 ps
  (final) in `clk` at SS against the 60 ps of the specification; gate
  passes, delay passes on fresh global routes and leaf balance on the
  global route were tried and recorded (`runs/runs.rst`); the ends of
  the spread are ungated registers, and the present timing leans on it;
- utilization of the final revision: 61.6% against its 52% target,
  since its specified arithmetic adds 27% of standard-cell area;
- local density of the final revision: 78.9% in its densest 10 um
  window against 75%, which follows from that utilization.

Hold at FF ends at +4.7 ps (base) and +3.5 ps (final), met but short of
the +5 ps aimed at: the routed hold step found no cell left to slow on
the last endpoints.

The figures in the table below are release-1.0's unless a row names
another run. The base revision's RTL is frozen at commit 093fab2; the
final revision is the patch in `eco/` on top of it.

**Base revision.** The signed-off run is route-grtleaf: `make
signoff-base NUM_CORES=8 ROUTE_CORES=8 RECORD=--record` in a clone of
commit c04b8ef into which the work folder of route-clone (a `make
signoff` from a clean clone of commit d6ec248) was copied. Make's stamps,
which hold the inputs' content, matched from synthesis to global routing,
so the run began at the trunk stage, which gave the one register that
the tree builder had hung on an upper tree net (`u_bins.u_read_port.cov_data[121]`,
106 ps of clock slew before) a leaf of its own on the global route, with
only the changed nets routed again. Detailed routing ended with no
violation after seven passes (170 minutes, 38.4 GB), the routed ECO took
setup from -64.6 to +2.3 ps with Vt swaps and seven slower clock buffers
on capture branches, and the sign-off step ran at commit 2174201, which
differs from c04b8ef only in records and the pending list. All 27
groups pass: setup +2.3 ps at SS, hold +4.7 ps at FF (short of the +5 ps
aimed at; the last endpoint has no cell left to slow), every clock pin
within 60 ps of slew at TT, the port registers, data slew, DRC, routing,
LVS, static drop, power, and the gate-level, equivalence, bench, coverage
and mutant checks. Of the project's scripts, scan shift, the SLVT share
(10.1%), the floorplan rules (utilization 47.1%, local density 69.8%),
the four-state check and the views check pass, and `make clock-skew`
fails at 125.1 ps. A clean rebuild from the tag (base-rebuild: `make
signoff-base NUM_CORES=8 ROUTE_CORES=8` in a clean clone of 2174201, 199
minutes) gave every one of these figures again, and the supply pins of
its database and the final revision's match (`make supply-pins`). Its
sign-off ended `SIGNOFF FAIL` on the record check alone, because the
`runs/signoff.csv` of commit 2174201 still held route-balance's figures;
route-grtleaf's were committed after it, in e97d2c2, which changes no
file of the base revision's flow, and a sign-off of the rebuilt database
from a clone of e97d2c2 ended `SIGNOFF PASS`.

The leaf on the global route is the third placing of that step: added in
the tree stage it changed the whole balance and left -43.8 ps at global
route (grt-trunkleaf), and added at the end of the balance stage it
changed the global route stage's fresh route of the whole block and left
-31.1 ps after repair against route-clone's -3.5 ps (route-trunk). An
ECO that moved the register and routed again reworked the whole block in
each router pass (eco-route).

**Final revision.** Its patch passes the final and base cases, its bench
(8 pixels per cycle, 2.0 cycles per line, read latency 4), its mutants
(30 of 30, and 19 of 20 in control logic) and coverage (100% of lines and
branches). Its specified arithmetic adds 27% of standard-cell area
against the 8% planned, so it places at 57.3% utilization against its
target of 52% (`signoff/pending`, final-utilization). With the platform's
flat global-route adjustments its first detailed route (route-final)
found 44,070 violations after its first pass, 25,000 of them on M2. With
its own per-layer adjustments (M2 0.5, M3 0.35, M4 to M7 0.15, from the
clock tree's global route on), route-final2 (`make signoff-final
NUM_CORES=6 ROUTE_CORES=12` from a clean clone of commit 0b673b8) had no
global-route overflow, setup +0.005 ps at global route, and a detailed
route with no violation after eight passes in 65 minutes at twelve
threads (45.3 GB peak); 156 minutes from synthesis to the routed
database. Its Vt-only ECO left hold at FF at -14.0 ps, clock slew at
63.4 ps on one leaf and data slew at 339.7 ps.

The ECO stage of commit 5bcb720 (run eco-final) then adds six delay
cells, five stronger drivers and the leaf buffer moved to the centre of
its registers (`flow/eco_route.tcl`), drops every wire and routes the
whole block again from its global-route guides in a session of its own
(`flow/eco_reroute.tcl`: no violation after seven passes, 66 minutes at
twelve threads, 45.6 GB), and runs the Vt steps a second time on the new
wiring's extraction. An incremental detailed route had stopped with
DRT-1231 on a pin far from any edit in each of four runs. The whole
stage took 82 minutes. Its sign-off passes all 28 groups that apply:
setup +4.4 ps at SS, hold +3.5 ps at FF, clock slew 55.0 ps at TT, data
slew 310.1 ps at FF, DRC, routing, LVS, the frozen outline and pins, IR
drop, power, gate-level, equivalence, bench, coverage and mutants. Of
the project's scripts on that database, scan shift, the SLVT share
(10.6%), the four-state check and the views check pass; `make
clock-skew` (148.6 ps at SS) and the floorplan check (utilization 61.6%,
local density 78.9%) fail. Release-1.0 then rebuilt the final revision from a clean
clone of one commit (a168675): its detailed route and its ECO stage
repeated route-final2's and eco-final's pass for pass, and its sign-off
read the same figures.

Open, each in `signoff/pending` with its figure: the skew of `clk`, the
final revision's utilization and local density, and the mutant that
survives in both revisions.

| Target | Specification | Base revision | Run | Final revision | Run |
|---|---|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +2.3 ps at SS, met at TT and FF | release-1.0, `signoff` | setup slack +4.4 ps at SS, met at TT and FF | release-1.0, `signoff` |
| Placed timing | within 5% of the period (-47 ps) | WNS -9.8 ps (placed, ideal clock) | place-leaves | worst unit -42.8 ps | place-final-adders |
| Register clock | 5 ns | met | release-1.0, `signoff` | met | release-1.0, `signoff` |
| Hold | met at FF with delay cells allowed, +5 ps aimed | +4.7 ps at FF, the worst of both modes and every corner; 4,201 hold cells | release-1.0, `signoff`, `make hold-cells` | +3.5 ps at FF, the worst of both modes and every corner; 6,344 hold cells | release-1.0, `signoff`, `make hold-cells` |
| Port registers | within 5% of the period of the mean arrival | within 25.4 ps of the mean at SS in `func` (bound 47.15 ps), met at every corner | release-1.0, `signoff` | within 35.0 ps of the mean at SS in `func`, met at every corner | release-1.0, `signoff` clocks |
| Clock skew of `clk` | 60 ps at SS | 125.1 ps (412.0 to 537.1 ps), extracted: not met | release-1.0, `make clock-skew` | 148.6 ps (407.0 to 555.6 ps), extracted: not met | release-1.0, `make clock-skew` |
| Clock slew | 60 ps | 55.7 ps at TT, the worst of 13,382 clock pins | release-1.0, `signoff` clocks | 55.0 ps at TT, the worst of 16,830 clock pins | release-1.0, `signoff` clocks |
| Pin slew | 320 ps | met at every pin, the worst 304.6 ps at SS | release-1.0, `signoff` electrical | met at every pin, the worst 310.1 ps at FF | release-1.0, `signoff` electrical |
| Cells | about 100,000 (corrected at trial synthesis; the requirements estimated 50,000) | 96,588 after synthesis, 103,658 placed and routed | release-1.0, `signoff` size | 135,921 after synthesis, 138,487 placed and routed | release-1.0, `signoff` size |
| `FINE_WIDTH` | 8 or 16, nearest the cell estimate | 8 (89,222 cells at 16) | synth-fw16 | 8 | |
| `pixels_per_cycle` | at least `FINE_WIDTH` | 8.000 | route-grtleaf, `signoff` bench | 8 | release-1.0, `signoff` bench |
| `cycles_per_line` | at most 2.0 | 2.000 | route-grtleaf, `signoff` bench | 2.0 | release-1.0, `signoff` bench |
| `read_latency_cycles` | at most 4 | 4 | route-grtleaf, `signoff` bench | 4 | release-1.0, `signoff` bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | release-1.0, `signoff` mutants | 30 of 30, 19 of 20 | release-1.0, `signoff` mutants |
| Coverage | 90% of lines and branches | 100%, 100% | release-1.0, `signoff` coverage | 100%, 100% | release-1.0, `signoff` coverage |
| Outline | 1.5:1, long side north | die 304.722 x 203.148 um, core 746 rows | release-1.0 | the same outline and pins | frozen |
| Utilization | 48% base, 52% final | 47.1% (15,031 um2 over 31,894 um2) | release-1.0, `make floorplan-final` | 61.6% (19,646 um2 over 31,894 um2): not met | release-1.0, `make floorplan-final` |
| Local density outside the bin array | at most 75% in any 10 um window | 69.8% at (91, 111) um | release-1.0, `make floorplan-final` | 78.9% at (81, 151) um: not met | release-1.0, `make floorplan-final` |
| SLVT share | at most 25% of cells | 10.1% | release-1.0, `make vt-share` | 10.6% | release-1.0, `make vt-share` |
| Scan | 16 chains, one clock each | 15 x 885 or 886 flops on `clk`, 83 on `reg_clk`; shift simulation passes | release-1.0, `make scan-shift` | 15 x 1,115 or 1,116 flops on `clk`, 83 on `reg_clk`; shift simulation passes | release-1.0, `make scan-shift` |
| Routing | no violation, no overflow | no overflow; no router violation; `signoff` routing and DRC clean | release-1.0 | no overflow; no router violation; `signoff` routing and DRC clean | release-1.0 |
| Static IR drop | 3% per rail | 0.79% on VDD, 1.21% on VSS | release-1.0, `signoff` ir | 0.82% on VDD, 1.10% on VSS | release-1.0, `signoff` ir |
| Power | from the workload | 109.5 mW at TT | release-1.0, `signoff` power | 113.8 mW at TT | release-1.0, `signoff` power |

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
| `make gds` | The flow on to the clock tree, routing, the routed ECO (`make eco`: a faster Vt on setup paths, a slower one on the clock buffers of a failing path's capture branch and, in the base revision, a faster one on its launch branch, `flow/eco.tcl`; a slower Vt on hold paths and, in the base revision, on the clock branches of the hold misses left, `flow/eco_hold.tcl`), the final database and GDS; for the final revision (`ECO_ROUTE=1`) the ECO stage then adds delay cells, stronger drivers and leaf buffers moved to their registers (`flow/eco_route.tcl`), routes the whole block again from its global-route guides (`flow/eco_reroute.tcl`) and runs the Vt steps a second time on the new wiring; the base revision's chain leaves that out |
| `make signoff` | From a clean checkout, both revisions side by side (`signoff-base` and `signoff-final`, output in `build/signoff_base.log` and `build/signoff_final.log`), their detailed routes one at a time on a lock (the base revision's chain at `BASE_CORES` threads, 8; the final revision's route at `FINAL_ROUTE_CORES`, 12, its other stages at `FINAL_CORES`, 6), then the supply pin check of both; 346 minutes on this machine (release-1.0). It exits with an error while a project script fails, whatever the sign-off verdicts |
| `make signoff-base` | The base revision: the flow to GDS, the whole `signoff` run, the layout scripts, the four-state check and the views with their check; `RECORD=--record` writes the run's figures to `runs/signoff.csv` instead of comparing them |
| `make signoff-final` | The final revision in `build/flow_final`: the flow to GDS, its start database (`make final-start`), the whole `signoff` run of `line_coverage_final`, the layout scripts against its 52% target, the four-state check and the views in `build/views_final` |
| `make views` | The hand-off views of the final database in `build/views/`: GDS, abstract, netlist, SPEF, timing models at SS, TT and FF, plain SDC for `func` and `shift` (`VIEWS_DB` and `VIEWS_DIR` select another database and folder) |
| `make views-check` | The views read back against the database and in OpenSTA (`views-check-negative` runs it on planted faults) |
| `make layout-scripts` | Scan shift simulation, clock skew (insertion and skew of each clock at SS, TT and FF, and the port registers), SLVT share, the floorplan check and the hold cell count on the final database (`layout-scripts-negative` runs the first three on planted faults) |
| `make hold-cells` | Hold cells of a database (`HOLD_DB`), their area and the kind of pin each chain ends on |
| `make final-bench` | The final revision's bench on a patched copy of the RTL under `build/final` (`final-check-cases`, `final-check-base-cases`, `final-synth-trial` and `base-synth-trial` beside it) |
| `make final-place` | The final revision through synthesis, floorplan and placement in the frozen outline under `build/flow_final`, with the floorplan check |
| `make final-gds` | The final revision's whole flow to GDS in the same folder |
| `make final-start` | The final revision's start database for its frozen pins and outline, from the base revision's sign-off commit (`BASE_COMMIT`, 2174201 by default, tagged `base-1.0`) in a work tree of its own |
| `make supply-pins` | The M9 supply pins of the base and final databases compared shape by shape (`supply-pins-negative` moves one strap and must fail) |
| `make ci` | Case check, bench with its coverage and mutants, the final revision's cases and bench, flow through placement with its checks, the supply pin check on a moved strap, `signoff --early`, four-state check |

A clean checkout runs `bash .ci/run` in about half an hour on this machine
(synthesis and placement of the whole design, and beside them the bench,
its coverage, its mutants and the final revision's bench), against an aim
of 20 minutes; placement takes most of it. The checks on the placed
database then run side by side. The last whole run, from a clean clone
of commit 5052eb4 in a bare environment (`env -i` with only `PATH` and an
empty `HOME`) and beside a detailed route at eight threads, printed
`ci: 10 passed, 0 failed` after 35 minutes, 31 of them in synthesis and
placement and 4 in the checks after it (11 when they ran in series).

`build/` holds every generated file. Each flow stage reruns when the content
of its inputs changes.
