# Chinquapin-SD

Chinquapin-SD is the joint AQPSK detector of a handset modem's VAMOS
receiver. It takes a 156-sample two-antenna burst on a 64-bit AXI4-Stream
input, filters it to a minimum-phase channel with an 8-tap complex FIR,
searches the symbol-pair tree with two depth-first sphere-decoding engines and
sends 8-bit max-log LLRs of one sub-channel on a 64-bit AXI4-Stream output.
Coefficients, amplitude ratio, radius and sub-channel are set over AHB-Lite.
The block is one flat ASAP7 hard macro, `chinquapin`, with seven SRAMs, a
core clock of 850 MHz and a fabric clock of 400 MHz.

<img src="runs/placement.png" width="450" alt="placed chinquapin: SRAMs in grey, cells coloured by threshold voltage (LVT green, RVT blue, SLVT red)">

The picture is the placement of commit 1d7ceb2 (core 184.68 x 123.12 um). The
input SRAMs stand at the west edge, the engine copies in the second column
with the coefficient SRAM between them, and the leaf SRAMs at the east end of
each engine.

## Status

The design is not signed off. The RTL, the reference model, the testbench and
the flow through placement and a trial clock tree are in place at full size.
Routing, the final clock tree, the power and IR-drop figures and a whole
sign-off run are open. Figures below come from the flow run on commit 1d7ceb2 (run
"registered tap sets") and from signoff's bench and mutant checks on the
RTL of the same commit.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 850 MHz (1.176 ns) at SS, 5% OCV | placed WNS -0.001 ns, TNS -0.001 ns, ideal clocks | registered tap sets |
| fabric clock | 400 MHz (2.5 ns) | met at placement (+0.708 ns in the first run) | first placement |
| throughput, two engines | at most 2,700 cycles a burst | 1,400 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,780 and 1,407 | `make regression` |
| size | about 49,000 placed cells | 68,133 placed, 67,156 synthesized | registered tap sets |
| starting utilization | 54% | 54% by construction, 54.9% after placement and repair | registered tap sets |
| clock insertion, clk_core | at most 350 ps | 434 ps (trial tree, placement parasitics) | registered tap sets |
| clock skew, clk_core | at most 80 ps | 56 ps (trial tree) | registered tap sets |
| hold | no violation at FF | -0.012 ns at placement, not yet repaired | registered tap sets |
| SLVT share | at most 35% of cells | 27.3% of placed cells (18,605 of 68,133) | registered tap sets |
| clock-gated flops | at least 90% | not yet measured | |
| idle power | at most 15% of full load | not yet measured | |
| quarter-load power | at most 40% of full load | not yet measured | |
| static IR drop | at most 3% per rail | not yet measured | |
| signoff | SIGNOFF PASS | lock, design, bench, mutants and coverage pass; the rest not run | CI |

Signoff's mutant check catches 27 of 30 mutants over all modules and 18 of
20 in control logic, and its coverage check reads 100% of lines and 99.7% of
branches. The records of each run are in [runs/](runs/README.rst).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks, the model's tests,
synthesis and placement with `signoff run --early` on the placed database,
and the floorplan and scan check together with its run on a damaged copy.

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis with the project's settings |
| `make place` | floorplan, grid, scan swap, global and detailed placement |
| `make cts` | trial clock tree |
| `make early` | `signoff run --early` on the placed database |
| `make check` | floorplan, pin, macro, chain and layer targets on the placed database |
| `make bench`, `make mutants`, `make coverage` | signoff's bench, mutant and coverage checks |
| `make regression` | the bench at one and three engines |
| `make picture` | `runs/placement.png` from the placed database |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
KLayout, and Python 3 with pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `chinquapin` |
| `tb/` | self-checking testbench, simulation models of the SRAMs and the clock gate |
| `model/` | bit-exact reference model and the vector generator |
| `tests/` | model tests, generated vectors (`tests/cases/`) |
| `flow/` | constraints by mode, ORFS settings, the Tcl stages |
| `signoff/` | signoff configuration and the specification's locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, pictures |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count but misses the throughput goal (2,780 cycles against 2,700).
