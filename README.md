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

The picture is the routed layout of the first `make signoff` run (RTL and
flow of commit aa93265, ECO stage of commit f97832d, die 189.0 x 127.44 um).
The input SRAMs stand at the west edge, the engine copies in the second
column with the coefficient SRAM between them, and the leaf SRAMs at the
east end of each engine.

## Status

The design is not signed off. `make signoff` has run from a clean checkout
through synthesis, placement, the clock tree, routing, the ECO, GDS, the
hand-off views, a whole signoff run in the `func` and `shift` modes at SS,
TT and FF, and the own checks. It stopped once in the ECO stage, whose fix
(commit f97832d) was then applied to the same checkout before make went on
from the routed database; [runs/first_make_signoff.rst](runs/first_make_signoff.rst)
gives the details. Its signoff call ended SIGNOFF FAIL only on five rows of
`signoff/pending` that no longer had a failure under them. With those rows
removed, signoff was run again on the same build and ended SIGNOFF OPEN with
24 checks passed. The figures below come from that run unless the table
says otherwise.

The RTL was frozen at commit ceb3023, with the die of 189.0 x 127.44 um that
the 54% starting utilization gave. An RTL change since then needs a reason
from a report, a review finding or a failing test, recorded with the change.
Commit 3ac663b is such a change (the list unit's window-plan tables, for
signoff's RTL comparison). It came after the run above, so no layout of it
has been made yet. Commits 88cb208 (a buffer for each SRAM clock pin, the
`test_mode` net repaired at placement) and e475519 (wider ECO margins)
follow from that run's misses and have not been through a whole run either.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup -0.023 ns at SS (13 endpoints, TNS -0.131 ns) | first make signoff |
| fabric clock | 400 MHz (2.5 ns) | within the setup figure above, which the run does not split by clock | first make signoff |
| hold | no violation at FF | -0.010 ns at FF (36 endpoints) | first make signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.895 ns, hold -0.010 ns | first make signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 75,151 placed, 67,132 synthesized | first make signoff |
| starting utilization | 54% | 54.27% | own check |
| clock insertion, clk_core | at most 350 ps | 389.7 ps latest register at SS (mean 325 ps) | own check |
| clock skew, clk_core | at most 80 ps | 77.9 ps over registers and SRAM pins at SS (signoff: 68 ps) | own check |
| clock-pin slew | at most 60 ps at TT | 74 ps at 7 registers beside the coefficient SRAM | first make signoff |
| SLVT share | at most 35% of cells | 21.9% | own check |
| clock-gated flops | at least 90% | 98.8% (9,189 of 9,299) from the workload's activity | own check |
| idle power | at most 15% of full load | 11.2% (1.568 of 14.017 mW, estimate) | own check |
| quarter-load power | at most 40% of full load | 24.5% (3.429 mW, estimate) | own check |
| static IR drop | at most 3% per rail | 1.27% (8.9 mV, estimate) | first make signoff |
| routing and DRC | no marker | 0 router markers, 0 DRC markers outside the stock classes | first make signoff |
| signoff | SIGNOFF PASS | OPEN: rtl, slack, clocks, electrical | first make signoff, signoff repeated with the updated pending list |

Closed: function (bench, gate-level simulation from random starts on both
netlists, coverage 100% of lines and 99.7% of branches, mutants 28 of 30 and
19 of 20), equivalence of the synthesized and final netlists, crossings,
structure, LVS, DRC, routing, parasitics, power and IR drop, the grid,
placement, macros, constraints and port skew, and the own checks of
utilization, SLVT share, gating, power ratios, the scan shift and the
four-state check of both netlists. Open, each with its figure and cause in
`signoff/pending`: setup and hold after one ECO round, slew at 107 pins
(mostly SDFHx1 outputs and scan inputs) and at the `test_mode` net, the
clock-pin slew beside the coefficient SRAM, clock insertion, the RTL
comparison (fixed in the RTL, not yet through layout), and the four-state
check of the RTL, which Icarus cannot build. Power and IR figures rest on
the SRAMs' typical-only views and the specification's assumed SRAM power,
and are estimates. The records of each run are in [runs/](runs/README.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks, the model's tests,
synthesis and placement with `signoff run --early` on the placed database,
and the floorplan and scan check together with its run on a damaged copy.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis with the project's settings |
| `make place` | floorplan, grid, scan swap, global and detailed placement |
| `make cts`, `make repair` | clock trunk, taps, gate copies and trees, then setup and hold repair |
| `make route`, `make eco` | global and detailed routing; the ECO on the routed database |
| `make gds` | fillers, final database, netlist and GDS (`FINISH_FROM=route` skips the ECO) |
| `make views` | hand-off views: LEF, SS and FF Liberty, netlist, SPEF, SDC, GDS |
| `make signoff` | everything to GDS, the views, a whole signoff run with `--record`, the own checks |
| `make own`, `make own-damaged` | the own checks, and each of them on a damaged input |
| `make early` | `signoff run --early` on the placed database |
| `make check` | floorplan, pin, macro, chain and layer targets on the placed database |
| `make bench`, `make mutants`, `make coverage` | signoff's bench, mutant and coverage checks |
| `make regression` | the bench at one and three engines |
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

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
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, pictures |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count but misses the throughput goal (2,770 cycles against 2,700).
