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

The picture is the routed layout of release 1.3 (die 189.0 x 127.44 um). The
input SRAMs stand at the west edge, the engine copies in the second column
with the coefficient SRAM between them, and the leaf SRAMs at the east end of
each engine.

## Status

Release 1.3 is signed off. A clean clone of commit f15c4b3 with an empty
build folder was built to GDS and views by `make gds views THREADS=12`. Its
views were committed, and `make signoff THREADS=12` then ran in the same
clone at commit 9f4b537 and rebuilt no layout stage. It gave SIGNOFF PASS with
29 checks passed and both margin goals met, every own check passed, and each
own check failed its damaged input. `signoff run --release` then passed
there too. The figures below come from that clone
([runs/fourteenth_make_signoff.rst](runs/fourteenth_make_signoff.rst)). The
later commits change only documents and the table of runs. Nothing stands
in `signoff/pending`.

Release 1.3 changes one thing in release 1.2's function. At a core reset,
`s_axis_tready` and `m_axis_tvalid` are now cleared one `clk_core` edge
before the core logic acts on the reset, so no beat is taken or leaves at an
edge at which the logic behind the port is reset. The core domain takes its
reset from a third register behind its synchronizer, and the two port
registers are cleared from the second stage. The change needed a new layout,
so every figure below is new.

| target at SS | limit | release 1.3 (fourteenth run) | release 1.2 (thirteenth run) | source |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns), 5% OCV | setup +0.0173 ns (+0.229 at TT, +0.326 at FF) | +0.0162 ns | signoff |
| hand-off margins | setup and hold at least +0.010 ns (goals) | setup +0.0173 ns, hold +0.0173 ns | +0.0162, +0.0175 | signoff goals |
| fabric clock | 400 MHz (2.5 ns) | setup +0.532 ns (per-clock table below) | +0.558 ns | own script |
| hold | no violation at SS, TT and FF | +0.0173 ns at FF, +0.0289 at TT, +0.0357 at SS | +0.0175 ns at FF | signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.890 ns, hold +0.0173 ns at FF | +0.926 ns, +0.0175 ns | signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 62,412 cells without buffers and ties, 66,367 synthesized, 79,833 placed | 62,783, 66,731, 79,914 | signoff |
| starting utilization | 54% | 54.30% with the spares | 54.45% | own check |
| spare cells | about 60 clusters, kept as created | 55 clusters, 660 cells, all as created | the same | own check |
| clock insertion, clk_core | at most 350 ps (target 335) | 326.5 ps | 328.8 ps | own check |
| clock skew, clk_core | at most 80 ps | 56.2 ps (own check), 51.7 ps (signoff) | 70.5 ps, 64.3 ps | own check, signoff |
| port register skew | within 59 ps of the mean | 33.1 ps | 34.9 ps | signoff |
| clock-pin slew | at most 60 ps at TT | 41.5 ps | 34.1 ps | signoff |
| slew, capacitance | Liberty limits | no pin over at SS, TT or FF | none over | signoff |
| SLVT share | at most 35% of cells | 5.4% | 4.7% | own check |
| clock-gated flops | at least 90% | 99.3% (9,217 of 9,285, with the 55 spare flops, 54 of them gated) from the workload's activity | 99.3% | own check |
| idle power | at most 15% of full load (budget 13%) | 11.0% (1.267 of 11.550 mW, estimate); 3.6% at TT | 10.5% | own check |
| quarter-load power | at most 40% of full load | 24.0% (2.777 mW, estimate); 18.7% at TT | 23.7% | own check |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist | 0 | own check |
| static IR drop | at most 3% per rail | 0.89% (6.26 mV, estimate) | 0.89% | signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes | the same | signoff |
| die area | at most 24,087 um2 | 24,086 um2 (189.0 x 127.44 um) | the same | signoff |
| RTL comparison | every register matches | 9,075 of 9,443 registers' next states proved, every output, clock and reset, and 0 differences in 64 random runs of 20,000 cycles | 9,080 of 9,443 | signoff |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed), and PASS with `--release` (30 passed) | the same, 29 and 30 | signoff |

The release 1.3 figures come from signoff and the own checks of the
fourteenth run, except the throughput at one and three engines, which `make
regression` measured on release 1.3's RTL. Release 1.2's come from its
thirteenth run. Power and IR figures rest on the SRAMs' typical-only views
and the specification's assumed SRAM power, and are estimates, as are the
timing figures of paths through the SRAMs. The records of each run are in
[runs/](runs/README.rst).

Worst slack of each clock, by capturing clock, from the final netlist of
release 1.3 in the fourteenth run's clone, signoff's parasitics and the plain
view SDCs (`scripts/clock_timing.sh`, as `make clock-timing` runs it), in ns:

| mode | corner | `clk_core` setup | `clk_core` hold | `clk_fabric` setup | `clk_fabric` hold |
|---|---|---|---|---|---|
| func | SS | +0.0173 | +0.0380 | +0.532 | +0.0361 |
| func | FF | +0.325 | +0.0173 | +0.830 | +0.0220 |
| func | TT | +0.229 | +0.0289 | +0.724 | +0.0336 |
| shift | SS | +1.027 | +0.0380 | +0.890 | +0.0361 |
| shift | FF | +1.103 | +0.0173 | +1.034 | +0.0220 |
| shift | TT | +1.076 | +0.0289 | +0.982 | +0.0324 |

The reset pins' max-delay paths have no capturing clock; their worst setup
slack in `func` is +0.697 ns at SS.

## Releases

Release 1.3 keeps everything that release 1.2 added:

- 55 spare clusters of twelve cells on an 18 um grid (660 cells, 77.8 um2),
  created after global placement, with the combinational spares
  `dont_touch` and RVT, each flop on its tap's free net below the idle gate
  (one on `clk_fabric` in release 1.3) and on its domain's scan chain. The
  own check `spare_cells` finds every spare on the final database with its
  master, `dont_touch`, open outputs and clock as created
  ([runs/spare_cells.rst](runs/spare_cells.rst)). The starting utilization
  counts them.
- goals of at least 10 ps on `hold_slack_ns` and `setup_slack_ns`, which
  signoff judges, and the layout stages' repair and leakage recovery working
  to 16 ps (`signoff/chinquapin_common.toml`, the specification's Hand-off
  margins section). The second and third ECO rounds of the release flow
  estimate from placement, since a net rerouted in the first round kept
  guides that miss a pin and stopped `repair_design` (RSZ-0074).
- a metal-only ECO stage (`make eco-views`, `make eco-signoff`): edits by
  instance, pin and net on the release's final database, only the touched
  nets routed again, the stage failing if any clock net's shapes or wire
  encoding (patches included) differ from the release's, and the views
  written from the ECO's own database ([runs/eco_clock_hold.rst](runs/eco_clock_hold.rst)).

Release 1.3 adds the port lead of the core reset described above, the
directed test `reset_ports`, which fails on release 1.2's RTL and passes on
release 1.3's ([tests/directed/README.rst](tests/directed/README.rst)), and
the renumbered reset edges in the interface, specification and integration
notes.

The drill adds STATUS bit 4, a sticky flag of a dropped malformed burst, on
ten spare gates in two clusters and one spare flop, with its RTL, testbench
and documents as patches in `eco/drill/` ([eco/drill/README.rst](eco/drill/README.rst)).
It belongs to release 1.2. Its edits name nets of release 1.2's synthesized
netlist, so it stays in the tree outside the build and CI, and runs in a
clone of commit 72e4d2e (`make signoff`, then `make drill`; `make
eco-damaged` likewise). There, `make drill` routed 20 nets with no router
marker and every clock net's shapes and wire encoding unchanged, and signoff
under `signoff/chinquapin_eco.toml` in its patched copy gave SIGNOFF PASS
with 29 checks passed: no cell added, removed, resized or moved, no change
of base layers, ports, pins, outline or clock tree, setup +16.2 ps at SS and
hold +17.5 ps at FF, equivalence with the patched RTL's netlist, the patched
testbench on the drill's netlist, and `rebuilt` against `eco/drill/views`.
The own checks on the drill's database passed ([runs/drill.rst](runs/drill.rst)).
`make eco-damaged`, whose edits move a spare flop to another clock net, made
the stage fail on `2 clock nets differ from the release's wiring` in the same
clone.

Listed weaknesses:

- The ECO stage and a drill have not been run on release 1.3's database.
  Release 1.3's spares are in place and checked as created, but the stage is
  proven only on release 1.2.
- `reset_ports` runs at two engines with the `random` vectors, resets the
  core alone for 12 cycles and places only a read after the reset. It reads
  the design's synchronized core reset to find the edge at which the core
  acts on it. Two of its checks (a beat taken after the reset before bank 0
  is armed again, and `m_axis_tvalid` after the reset) have not been seen to
  fail. The locked testbench's sender drops `s_axis_tvalid` as soon as
  `rst_core_n` falls, so only this directed test offers a beat at that edge.
- The locked testbench judges the AHB port idle from the fourth `clk_fabric`
  edge of the reset, while a core access that a random power-up state leaves
  waiting must end with a two-cycle ERROR whose second cycle comes at the
  fourth edge. Test random failed this way from 49 of 3,000 RTL seeds of
  release 1.2 (`make power-up`, [runs/power_up_state.rst](runs/power_up_state.rst)),
  and from 6 of 300 seeds of release 1.3.
- From a power-up state in which the LLR output's valid flop is set and the
  enables of the idle gate and the list unit's gate are clear, the port reset
  cannot clear the flop before the core reset opens the gates, so
  `m_axis_tvalid` is still high at the fourth `clk_core` edge of the start-up
  reset, at which the core acts on it. Test random failed this way from seeds
  183 and 251 of 300 (`make power-up` on release 1.3's RTL,
  [runs/fourteenth_make_signoff.rst](runs/fourteenth_make_signoff.rst)). A
  running core never reaches that state, because a valid beat holds both
  enables, and signoff's gate-level runs from three random seeds passed.
  Opening both gates on the port reset passed those seeds, but its layout
  missed the 10 ps setup goal at +7.4 ps and is not in the release
  ([runs/fifteenth_make_signoff.rst](runs/fifteenth_make_signoff.rst)).
- Signoff's mutant check passes and notes five surviving mutants (19, 21, 22,
  26 and 94), since it runs only the bench. Each is killed outside the bench
  (the directed tests `idle_count`, `list_fifo` and `sram_wrapper`, the RTL
  operand isolation check, and a proof for 94, whose last step is reasoned
  from the RTL; the specification's Verification section gives each case).
- The ECO stage's failure on a change to a router patch alone has not been
  produced on an input. Its damaged input moves a spare flop between clock
  nets.
- The layout holds 55 spare clusters where the specification plans about 60,
  because 15 of the 70 grid points fall in keep-outs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing pytest.
It runs signoff's lock, design, bench, mutant and coverage checks, the
model's tests, the directed tests on the RTL, the operand isolation check on
the RTL's power workloads and the proof of the done counter's mutant at low
priority beside the flow, which goes through synthesis and placement with
`signoff run --early` on the globally placed database and the floorplan and
scan check on the detailed placement, together with that check's run on a
damaged copy. A
clean clone with an empty home folder took 16 minutes on three cores shared
with two layout runs at commit 0632602 (10 minutes on three free cores at
commit 4f73169).

| target | what it does |
|---|---|
| `make synth` | ORFS synthesis with the project's settings |
| `make place` | floorplan, grid, scan swap, global and detailed placement |
| `make cts`, `make repair` | clock trunk, taps, gate copies and trees, then setup and hold repair |
| `make route`, `make eco` | global and detailed routing; three incremental ECO rounds on the routed database |
| `make gds` | fillers, final database, netlist and GDS (`FINISH_FROM=route` skips the ECO) |
| `make views` | hand-off views: LEF, SS and FF Liberty, netlist, SPEF, SDC, GDS |
| `make signoff` | everything to GDS, the views, a whole signoff run with `--record`, the own checks |
| `make own`, `make own-damaged` | the own checks, and each of them on a damaged input |
| `make early` | `signoff run --early` on the globally placed database |
| `make check` | floorplan, pin, macro, chain and layer targets on the placed database |
| `make bench`, `make mutants`, `make coverage` | signoff's bench, mutant and coverage checks |
| `make regression` | the bench at one and three engines |
| `make directed`, `make directed-netlist` | directed tests on the RTL (idle gate, sub-channel fifo, SRAM wrappers, stream ports in a core reset and from a power-up state), and the idle gate's scan capture on the final netlist |
| `make operand-isolation` | no multiplier or squarer input moves while its unit is idle, in the RTL's workload, quarter-load and idle runs |
| `make proofs` | the done counter's mutant proved equivalent, and the same proof failing on a damaged mutant |
| `make power-up` | the bench on the RTL from 300 random power-up states (fails from some seeds, see [runs/power_up_state.rst](runs/power_up_state.rst)) |
| `make clock-timing` | worst setup and hold of each clock in each mode and corner |
| `make picture`, `make picture-routed` | `runs/placement.png` and `runs/layout.png` |
| `make eco-views ECO=NAME` | the metal-only ECO stage on the release's final database with `eco/NAME/edits.tcl`, then its GDS and views, in `build/eco/NAME` |
| `make eco-signoff ECO=NAME`, `make drill` | a whole signoff of the ECO in its patched copy under `signoff/chinquapin_eco.toml`, then the own checks on its database; `make drill` is the drill's, in a clone of commit 72e4d2e |
| `make eco-damaged` | the ECO stage on the drill's edits with a spare flop moved to another clock net, which must fail on the clock wiring, in a clone of commit 72e4d2e |

Stages keep their databases under `build/flow` and rerun only when the content
of their inputs changes. `build/` may be a link to a cache folder.

`make views` writes the hand-off views into `build/flow/views/`, one
OpenROAD session a corner. The LEF, the Liberty models and the SDCs are also
committed in `views/`, and signoff's `rebuilt` check compares them with the
ones just built. The committed copies come from release 1.3's final
database, and the drill's own views, from release 1.2's drill, are committed in `eco/drill/views/`.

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
Verilator 5, Icarus Verilog 13, SymbiYosys with ABC's PDR engine, KLayout,
and Python 3 with pytest.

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
| `eco/` | metal-only ECOs on the released layout: each one's patches, edits and views |
| `scripts/` | own checks and report scripts |

`ENGINES` on the top is 2. One engine would come nearer the planned cell
count and meets its own goal of 5,200 cycles a burst (2,770 measured), but the
block is specified with seven SRAMs, an engine copy and a leaf SRAM for each of
two engines, and its quarter-load point (one burst per 10,800 cycles) is four
times the two-engine burst period.
