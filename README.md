# Chinquapin-SD

Chinquapin-SD is the joint AQPSK detector of a handset modem's VAMOS
receiver. It takes a 156-sample two-antenna burst on a 64-bit AXI4-Stream
input, filters it to a minimum-phase channel with an 8-tap complex FIR,
searches the symbol-pair tree with two depth-first sphere-decoding engines and
sends 8-bit max-log LLRs of one sub-channel on a 64-bit AXI4-Stream output.
Coefficients, amplitude ratio, radius and sub-channel are set over AHB-Lite.
The block is one flat ASAP7 hard macro, `chinquapin`, with seven SRAMs, a
core clock of 850 MHz and a fabric clock of 400 MHz.

<img src="runs/layout.png" width="450" alt="routed chinquapin: SRAMs in dark grey, M2 blue, M3 green, M4 orange">

The picture is the routed layout of the second `make signoff` run (RTL and
flow of commit e475519, die 189.0 x 127.44 um). The input SRAMs stand at the
west edge, the engine copies in the second column with the coefficient SRAM
between them, and the leaf SRAMs at the east end of each engine.

## Status

The design is not signed off. The latest whole run is the second `make
signoff` ([runs/second_make_signoff.rst](runs/second_make_signoff.rst)). It
built synthesis to repair in a clean clone of commit e475519 and was stopped
while routing. A clone of 2a0a2ad, whose RTL, flow and checks are the same,
went on from those databases: route, ECO, GDS, the hand-off views, a whole
signoff run in the `func` and `shift` modes at SS, TT and FF, and the own
checks. Its signoff call ended SIGNOFF FAIL only on the pending row of the
RTL comparison, which now passes. With that row removed, signoff ran again
on the same build and ended SIGNOFF OPEN, with 25 checks passed and slack,
clocks and electrical open. The figures below come from that run unless the
table says otherwise.

Commits 1344a19 (the clock tree: taps of at most 12 loads, ICGx4 gates that
drive the first level of their tree, SRAM clock buffers at the pin, every
clock net on M5 to M7), 142178e (margins in the route stage's repair) and
23d4f27 (the route stage's layers in the ECO) follow from that run. A third
`make signoff` of them ([runs/third_make_signoff.rst](runs/third_make_signoff.rst))
measured 343.2 ps of clk_core insertion and 54.5 ps of skew on its routed
database before the ECO, against 424.1 ps and 98.3 ps for the second run
measured the same way. Its ECO, which rebuilds every wire, took them to
356.1 ps and 75.5 ps, and setup to -20.0 ps at SS and hold to -10.9 ps at
FF. That run was stopped while it wrote the hand-off views, after its GDS, so
it has no sign-off.

The RTL was frozen at commit ceb3023, with the die of 189.0 x 127.44 um that
the 54% starting utilization gave. An RTL change since then needs a reason
from a report, a review finding or a failing test, recorded with the change.
Commit 3ac663b is the one such change so far (the list unit's window-plan
tables, for signoff's RTL comparison), and the run above includes it.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup -0.021 ns at SS (3 endpoints, TNS -0.025 ns) | second make signoff |
| fabric clock | 400 MHz (2.5 ns) | within the setup figure above, which the run does not split by clock | second make signoff |
| hold | no violation at FF | -0.005 ns at FF (1 endpoint, `func` and `shift`) | second make signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.839 ns, hold -0.005 ns at FF | second make signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 63,323 cells without buffers and ties, 67,279 synthesized | second make signoff |
| starting utilization | 54% | 54.32% | own check |
| clock insertion, clk_core | at most 350 ps | 413.1 ps latest register at SS; 343.2 ps on the tree of 1344a19 routed, 356.1 ps after its ECO | own check; third run |
| clock skew, clk_core | at most 80 ps | 89.3 ps over registers and SRAM pins at SS; 54.5 ps on the tree of 1344a19 routed, 75.5 ps after its ECO | own check; third run |
| port register skew | within 59 ps of the mean | 29.9 ps at SS | second make signoff |
| clock-pin slew | at most 60 ps at TT | 88 ps at 12 list-unit registers | second make signoff |
| SLVT share | at most 35% of cells | 20.7% | own check |
| clock-gated flops | at least 90% | 98.8% (9,177 of 9,287) from the workload's activity | own check |
| idle power | at most 15% of full load | 11.7% (1.681 of 14.329 mW, estimate) | own check |
| quarter-load power | at most 40% of full load | 24.9% (3.569 mW, estimate) | own check |
| static IR drop | at most 3% per rail | 1.03% (7.2 mV, estimate) | second make signoff |
| routing and DRC | no marker | 0 router markers, 0 DRC markers outside the stock classes | second make signoff |
| signoff | SIGNOFF PASS | OPEN: slack, clocks, electrical (25 passed) | second make signoff, signoff repeated with the updated pending list |

Closed: function (bench, gate-level simulation from random starts on both
netlists, coverage, mutants), equivalence of the synthesized and final
netlists, the RTL comparison, crossings, structure, LVS, DRC, routing,
parasitics, power and IR drop, the grid, placement, macros, constraints and
port skew, and the own checks of utilization, SLVT share, gating, power
ratios, the scan shift and the four-state check of both netlists. Open, each
with its figure and cause in `signoff/pending`: setup and hold after one ECO
round, slew at 51 pins (mostly SDFHx1 outputs and scan inputs), clock-pin
slew at 12 list-unit registers, clock insertion and skew of the run's tree,
and the four-state check of the RTL, which Icarus cannot build. Power and IR
figures rest on the SRAMs' typical-only views and the specification's
assumed SRAM power, and are estimates. The records of each run are in
[runs/](runs/README.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks and the
model's tests at low priority beside the flow, which goes through synthesis
and placement with `signoff run --early` on the globally placed database and
the floorplan and scan check on the detailed placement, together with that
check's run on a damaged copy. A clean clone took 16 minutes on three cores
at commit c815b97.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis with the project's settings |
| `make place` | floorplan, grid, scan swap, global and detailed placement |
| `make cts`, `make repair` | clock trunk, taps, gate copies and trees, then setup and hold repair |
| `make route`, `make eco` | global and detailed routing; two incremental ECO rounds on the routed database |
| `make gds` | fillers, final database, netlist and GDS (`FINISH_FROM=route` skips the ECO) |
| `make views` | hand-off views: LEF, SS and FF Liberty, netlist, SPEF, SDC, GDS |
| `make signoff` | everything to GDS, the views, a whole signoff run with `--record`, the own checks |
| `make own`, `make own-damaged` | the own checks, and each of them on a damaged input |
| `make early` | `signoff run --early` on the globally placed database |
| `make check` | floorplan, pin, macro, chain and layer targets on the placed database |
| `make bench`, `make mutants`, `make coverage` | signoff's bench, mutant and coverage checks |
| `make regression` | the bench at one and three engines |
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

`make views` writes the hand-off views into `build/flow/views/`, one
OpenROAD session a corner. The LEF, the Liberty models and the SDCs are also
committed in `views/`, and signoff's `rebuilt` check compares them with the
ones just built. The committed copies come from the third run's final
database until a closing run refreshes them.

| view | file | committed |
|---|---|---|
| layout | `chinquapin.gds` | no |
| abstract | `chinquapin.lef` | `views/` |
| timing model, SS | `chinquapin_slow.lib` | `views/` |
| timing model, FF | `chinquapin_fast.lib` | `views/` |
| netlist | `chinquapin.v` | no |
| parasitics | `chinquapin_slow.spef`, `chinquapin_fast.spef` | no |
| constraints | `chinquapin_func.sdc`, `chinquapin_shift.sdc` | `views/` |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chinquapin` |
| `tb/` | self-checking testbench, simulation models of the SRAMs and the clock gate |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests; generated vectors and the own checks' damaged inputs in `tests/cases/` |
| `flow/` | constraints by mode, ORFS settings, the Tcl stages |
| `signoff/` | signoff configuration, the specification's locked limits, the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `views/` | committed hand-off views (LEF, Liberty, SDC), generated by `make views` |
| `runs/` | table of runs, run records, pictures |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count and meets its own goal of 5,200 cycles a burst (2,770 measured), but the
block is specified with seven SRAMs, an engine copy and a leaf SRAM for each of
two engines, and its quarter-load point (one burst per 10,800 cycles) is four
times the two-engine burst period.
