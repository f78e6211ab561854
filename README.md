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

The picture is the routed layout of the first full pass (RTL of commit
ff4ce4b, die 189.0 x 127.44 um). The input SRAMs stand at the west edge, the
engine copies in the second column with the coefficient SRAM between them,
and the leaf SRAMs at the east end of each engine.

## Status

The design is not signed off. The first full pass has run: synthesis to a
routed database and a GDS, and a whole signoff run in the `func` and `shift`
modes at SS, TT and FF, which ends SIGNOFF OPEN with 19 checks passed and
every failure listed in `signoff/pending`. The ECO stage was not run in
that pass, and the pass was run stage by stage in the working checkout, not
as one `make signoff` from a clean checkout. Figures below come from that run
("first full pass", RTL of commit ff4ce4b, flow and check scripts of commit
7cc343a with the finish switch of the commit after it) unless the table says
otherwise.

The RTL is frozen at commit ceb3023, with the die of 189.0 x 127.44 um that
the 54% starting utilization gave. From here an RTL change needs a reason
from a report, a review finding or a failing test, recorded with the change.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | setup -0.048 ns at SS (182 endpoints, TNS -1.78 ns); no ECO yet | first full pass |
| fabric clock | 400 MHz (2.5 ns) | within the setup figure above, which the run does not split by clock | first full pass |
| hold | no violation at FF | -0.013 ns (26 endpoints at FF) | first full pass |
| shift mode | 100 MHz, hold at every corner | setup +0.84 ns, hold -0.013 ns | first full pass |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 73,096 placed, 67,132 synthesized | first full pass |
| starting utilization | 54% | 54.27% | own check |
| clock insertion, clk_core | at most 350 ps | mean arrival 322 ps at SS; latest not measured (own script stopped on the SPEF) | first full pass |
| clock skew, clk_core | at most 80 ps | 71 ps at SS | first full pass |
| clock-pin slew | at most 60 ps at TT | 113 ps at 58 free registers | first full pass |
| SLVT share | at most 35% of cells | 22.3% | own check |
| clock-gated flops | at least 90% | 98.8% (9,189 of 9,299) from the workload's activity | own check |
| idle power | at most 15% of full load | 10.6% (1.470 of 13.899 mW, estimate) | own check |
| quarter-load power | at most 40% of full load | 24.0% (3.329 mW, estimate) | own check |
| static IR drop | at most 3% per rail | not measured: signoff's power check could not run | first full pass |
| routing and DRC | no marker | 9 router markers and 12 M5.W.3 markers on the clock trunk | first full pass |
| signoff | SIGNOFF PASS | OPEN: rtl, routing, power, ir, drc, parasitics, slack, clocks, electrical | first full pass |

Closed: function (bench, gate-level simulation from random starts on both
netlists, coverage 100% of lines and 99.7% of branches, mutants 28 of 30 and
19 of 20), equivalence of the synthesized and final netlists, crossings,
structure, LVS, the grid, placement, macros, constraints and port skew, and
the own checks of utilization, SLVT share, gating, power ratios and the scan
shift. Open, each with its cause in `signoff/pending`: timing and slew
repair on extracted parasitics (the ECO stage), the trunk's non-default rule
on M5, the free registers' clock slew, the unread AHB inputs' dangling
buffers that stop power, IR drop and the insertion script, the RTL
comparison at a register that synthesis recodes, and the four-state check of
the AHB outputs. Power figures rest on the SRAMs' typical-only views and are
estimates. The records of each run are in [runs/](runs/README.rst).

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
