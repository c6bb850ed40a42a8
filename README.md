# Line coverage unit

The wide-line coverage unit of a mobile GPU's tile binner. It takes screen-space
line segments, widens each into a quad along its major axis, tests a window of
4x4 tiles of 32x32 pixels at 1, 2 or 4 rotated-grid samples per pixel, and
queues one 64-bit coverage mask per covered 4x4-pixel block in sixteen per-tile
bins that the fragment stage reads. The block is hardened flat on ASAP7 at
1.06 GHz with 21 SRAM macros, in a base revision and a final revision (adding
rectangular lines) on one outline and one pin placement.

![Routed final revision](doc/images/final.png)

The picture is the signed-off final revision (run relayout-spread) in the
frozen 746-row outline, with its signal wires: the bin array at the east
end under its M5 to M7 routes, the line FIFO at the north-west, the setup
store at the south-west and the block list in the middle, with pins on
the north and west edges (drawn by `flow/layout_image.tcl`).
`doc/images/routed.png` shows the signed-off base revision (relayout-spread)
and `doc/images/placed.png` the cells of grt-channel after global routing.

## Status

Both revisions are signed off from one commit, 2ab7436, with the read
port of commit e2b808c, whose busy flag counts a read only from its macro
grant until its entry leaves at the pins, so that `idle` rises while the
fragment stage keeps reading empty bins (specification, Idle). The
sign-off command passed each in `func` and `shift` at SS, TT and FF,
with the figures of its record in `runs/signoff.csv`:

- the base revision: `SIGNOFF PASS line_coverage: 27 passed`;
- the final revision: `SIGNOFF PASS line_coverage_final: 28 passed`.

Run relayout-spread is `make signoff RECORD=--record` in a clean clone
of commit 2ab7436 with an empty work folder. It built the base revision
from synthesis to its views, and the final revision to the end of its
detailed route, where a stop of the machine ended it. `make signoff-final
NUM_CORES=6 ROUTE_CORES=12 RECORD=--record`, the settings that `make
signoff` gives that chain, then went on in the same clone from the
detailed route's stamp: the whole ECO stage, the final report, GDS,
sign-off, project scripts and views, and `make supply-pins` on the two
databases, which passed. No step ran by hand and no stamp was edited. A
make from a clean clone that runs both chains to their end without a
stop has not been run at this commit (`runs/runs.rst`).

In both revisions the ECO stage ends with the clock spread step
(`flow/eco_clock_spread.tcl`), which took the spread of `clk` at its
registers at SS from 156.6 to 90.7 ps (base) and from 107.5 to 72.0 ps
(final). In the final revision the trunk step's density spread
(`flow/density_spread.tcl`) took the densest window outside the bin
array from 83.3% to 73.8%.

Commit 2ab7436 is tagged `base-1.1`, the delivered base revision's own
tag, and `v1.1`, the release of both revisions. Release 1.0 (commit
a168675, tagged `v1.0`, run release-1.0) signed off both revisions with
the read port from before the change to `idle`. Its base revision's
sign-off commit 2174201, tagged `base-1.0`, still gives the final
revision its frozen outline and pins (`make final-start`).

Every ECO script in `flow/` is part of the build of one revision or both;
none lies outside it.

The design is not signed off against the whole specification. Two of
the project's scripts fail, and each miss is a row of `signoff/pending`
with its best figure and cause:

- clock skew: `make clock-skew` reads 90.7 ps (base) and 72.0 ps (final)
  in `clk` at SS against the 60 ps of the specification; the clock spread
  step stops where no Vt change on a buffer above either end keeps setup
  and hold, and it can leave an end of a few registers untried;
- utilization of the final revision: 61.5% against its 52% target,
  since its specified arithmetic adds 27% of standard-cell area.

Hold at FF ends at +3.1 ps (base) and +5.5 ps (final); the base
revision's is met but short of the +5 ps aimed at, so flat chip timing
may read a small miss inside the block (integration notes). One mutant
survives the bench in each revision (`signoff/pending`).

The base revision's RTL is frozen at commit 093fab2, with the read port's
busy flag of e2b808c; the final revision is the patch in `eco/` on top of
it.

| Target | Specification | Base revision | Run | Final revision | Run |
|---|---|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +1.0 ps at SS, met at TT and FF | relayout-spread, `signoff` | setup slack +2.2 ps at SS, met at TT and FF | relayout-spread, `signoff` |
| Placed timing | within 5% of the period (-47 ps) | WNS -9.8 ps (placed, ideal clock) | place-leaves | worst unit -42.8 ps | place-final-adders |
| Register clock | 5 ns | met | relayout-spread, `signoff` | met | relayout-spread, `signoff` |
| Hold | met at FF with delay cells allowed, +5 ps aimed | +3.1 ps at FF, the worst of both modes and every corner; 5,214 hold cells | relayout-spread, `signoff`, `make hold-cells` | +5.5 ps at FF, the worst of both modes and every corner; 5,836 hold cells | relayout-spread, `signoff`, `make hold-cells` |
| Port registers | within 5% of the period of the mean arrival | within 30.3 ps of the mean at SS in `func` (bound 47.15 ps), met at every corner | relayout-spread, `signoff` | within 35.4 ps of the mean at SS in `func` (bound 47.15 ps), met at every corner | relayout-spread, `signoff` |
| Clock skew of `clk` | 60 ps at SS | 90.7 ps (464.4 to 555.2 ps), extracted: not met | relayout-spread, `make clock-skew` | 72.0 ps (431.3 to 503.3 ps), extracted: not met | relayout-spread, `make clock-skew` |
| Clock slew | 60 ps | 48.7 ps, the worst clock pin | relayout-spread, `signoff` clocks | 49.6 ps at TT, the worst of 16,830 clock pins | relayout-spread, `signoff` clocks |
| Pin slew | 320 ps | met at every pin, the worst 316.2 ps | relayout-spread, `signoff` electrical | met at every pin, the worst 294.4 ps | relayout-spread, `signoff` electrical |
| Cells | about 100,000 (corrected at trial synthesis; the requirements estimated 50,000) | 97,612 after synthesis, 106,735 placed and routed | relayout-spread, `signoff` size | 135,821 after synthesis, 138,041 placed and routed | relayout-spread, `signoff` size |
| `FINE_WIDTH` | 8 or 16, nearest the cell estimate | 8 (89,222 cells at 16) | synth-fw16 | 8 | |
| `pixels_per_cycle` | at least `FINE_WIDTH` | 8.000 | relayout-spread, `signoff` bench | 8 | relayout-spread, `signoff` bench |
| `cycles_per_line` | at most 2.0 | 2.000 | relayout-spread, `signoff` bench | 2.0 | relayout-spread, `signoff` bench |
| `read_latency_cycles` | at most 4 | 4 | relayout-spread, `signoff` bench | 4 | relayout-spread, `signoff` bench |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | relayout-spread, `signoff` mutants | 30 of 30, 19 of 20 | relayout-spread, `signoff` mutants |
| Coverage | 90% of lines and branches | 100%, 100% | relayout-spread, `signoff` coverage | 100%, 100% | relayout-spread, `signoff` coverage |
| Outline | 1.5:1, long side north | die 304.722 x 203.148 um, core 746 rows | relayout-spread | the same outline and pins | frozen |
| Utilization | 48% base, 52% final | 48.0% (15,302 um2 over 31,894 um2) | relayout-spread, `make floorplan-final` | 61.5% (19,628 um2 over 31,894 um2): not met | relayout-spread, `make floorplan-final` |
| Local density outside the bin array | at most 75% in any 10 um window | 64.7% at (31, 101) um | relayout-spread, `make floorplan-final` | 73.8% at (31, 161) um | relayout-spread, `make floorplan-final` |
| SLVT share | at most 25% of cells | 10.1% | relayout-spread, `make vt-share` | 11.2% | relayout-spread, `make vt-share` |
| Scan | 16 chains, one clock each | 15 x 885 or 886 flops on `clk`, 83 on `reg_clk`; shift simulation passes | relayout-spread, `make scan-shift` | 15 x 1,115 or 1,116 flops on `clk`, 83 on `reg_clk`; shift simulation passes | relayout-spread, `make scan-shift` |
| Routing | no violation, no overflow | no overflow; no router violation; `signoff` routing and DRC clean | relayout-spread | no overflow; no router violation; `signoff` routing and DRC clean | relayout-spread |
| Static IR drop | 3% per rail | 1.12% on VDD, 1.18% on VSS | relayout-spread, `signoff` ir | 1.46% on VDD, 1.41% on VSS | relayout-spread, `signoff` ir |
| Power | from the workload | 109.5 mW at TT | relayout-spread, `signoff` power | 114.2 mW at TT | relayout-spread, `signoff` power |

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
| `make gds` | The flow on to the clock tree, routing, the routed ECO (`make eco`: a faster Vt on setup paths, a slower one on the clock buffers of a failing path's capture branch and, in the base revision, a faster one on its launch branch, `flow/eco.tcl`; a slower Vt on hold paths and, in the base revision, on the clock branches of the hold misses left, `flow/eco_hold.tcl`), the final database and GDS; for the final revision (`ECO_ROUTE=1`) the ECO stage then adds delay cells, repeaters on long nets that still fail setup or slew, stronger drivers and leaf buffers moved to their registers (`flow/eco_route.tcl`), routes the whole block again from its global-route guides (`flow/eco_reroute.tcl`), runs the Vt steps a second time on the new wiring and gives clock buffers above port registers far from their mean a faster Vt (`flow/eco_port_clock.tcl`); the base revision's chain leaves that out. Both revisions end the stage with the clock spread step (`flow/eco_clock_spread.tcl`: a faster Vt on buffers above the latest registers of `clk`, a slower one above the earliest, while setup, hold and the port registers keep their guards) |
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

A clean checkout runs `bash .ci/run` in about 20 minutes on this
machine (synthesis and placement of the whole design, and beside them the
bench, its coverage, its mutants and the final revision's bench), against
an aim of 20 minutes; placement takes most of it. The checks on the
placed database then run side by side. The last whole run, from a clean
clone of commit 55f9cb3 in a bare environment (`env -i` with only `PATH`
and an empty `HOME`), at the lowest priority on an idle machine, printed
`ci: 10 passed, 0 failed` after 20 minutes.

`build/` holds every generated file. Each flow stage reruns when the content
of its inputs changes.
