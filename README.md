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

The picture is the routed layout of release 1.4 (die 189.0 x 127.44 um). The
input SRAMs stand at the west edge, the engine copies in the second column
with the coefficient SRAM between them, and the leaf SRAMs at the east end of
each engine.

## Status

Release 1.4 is signed off. A clean clone of commit b18db19 with an empty
build folder ran `make route THREADS=12`, was moved on to commit 459d12f
(which adds the third ECO round and changes no input of the stages up to
routing) and ran `make gds views THREADS=12`. Its views were committed, and
`make signoff THREADS=12` then ran in the same clone at commit e653f5b and
rebuilt no layout stage. It gave SIGNOFF PASS with 29 checks passed and both
margin goals met, every own check passed, and each own check failed its
damaged input. `signoff run --release` then passed there too. The figures
below come from that clone
([runs/sixteenth_make_signoff.rst](runs/sixteenth_make_signoff.rst)). The
later commits change only documents and the table of runs. Nothing stands
in `signoff/pending`.

Release 1.4 changes one thing in release 1.3's function. The idle gate and
the list unit's gate now open on the core's port reset, one `clk_core` edge
ahead of the core reset, so `m_axis_tvalid` is low from the fourth edge of
the start-up reset whatever state the flip-flops powered up in. The flow
gained a third ECO round, which repairs what the second round's new routes
leave. The change needed a new layout, so every figure below is new.

| target at SS | limit | release 1.4 (sixteenth run) | release 1.3 (fourteenth run) | source |
|---|---|---|---|---|
| core clock | 850 MHz (1.176 ns), 5% OCV | setup +0.0177 ns (+0.223 at TT, +0.321 at FF) | +0.0173 ns | signoff |
| hand-off margins | setup and hold at least +0.010 ns (goals) | setup +0.0177 ns, hold +0.0173 ns | +0.0173, +0.0173 | signoff goals |
| fabric clock | 400 MHz (2.5 ns) | setup +0.484 ns (per-clock table below) | +0.532 ns | own script |
| hold | no violation at SS, TT and FF | +0.0173 ns at FF, +0.0309 at TT, +0.0453 at SS | +0.0173 ns at FF | signoff |
| shift mode | 100 MHz, hold at every corner | setup +0.865 ns, hold +0.0173 ns at FF | +0.890 ns, +0.0173 ns | signoff |
| throughput, two engines | at most 2,700 cycles a burst | 1,389 | 1,389 | bench `test=workload` |
| throughput, one and three engines | 5,200 and 2,000 | 2,770 and 1,406 | 2,770 and 1,406 | `make regression` |
| size | about 49,000 placed cells | 62,372 cells without buffers and ties, 66,328 synthesized, 79,763 placed | 62,412, 66,367, 79,833 | signoff |
| starting utilization | 54% | 54.30% with the spares | 54.30% | own check |
| spare cells | about 60 clusters, kept as created | 55 clusters, 660 cells, all as created | the same | own check |
| clock insertion, clk_core | at most 350 ps (target 335) | 328.3 ps | 326.5 ps | own check |
| clock skew, clk_core | at most 80 ps | 68.9 ps (own check), 62.9 ps (signoff) | 56.2 ps, 51.7 ps | own check, signoff |
| port register skew | within 59 ps of the mean | 32.2 ps | 33.1 ps | signoff |
| clock-pin slew | at most 60 ps at TT | 35.1 ps | 41.5 ps | signoff |
| slew, capacitance | Liberty limits | no pin over at SS, TT or FF | none over | signoff |
| SLVT share | at most 35% of cells | 5.1% | 5.4% | own check |
| clock-gated flops | at least 90% | 99.3% (9,216 of 9,285, with the 55 spare flops) from the workload's activity | 99.3% | own check |
| idle power | at most 15% of full load (budget 13%) | 11.1% (1.255 of 11.348 mW, estimate); 3.6% at TT | 11.0% | own check |
| quarter-load power | at most 40% of full load | 24.1% (2.732 mW, estimate); 18.7% at TT | 24.0% | own check |
| operand isolation | no operand toggle while idle | 0 toggles over 322 operand bits, RTL and netlist | 0 | own check |
| static IR drop | at most 3% per rail | 0.89% (6.26 mV, estimate) | 0.89% | signoff |
| routing and DRC | no marker | 0 router markers; 0 DRC markers outside the stock classes | the same | signoff |
| die area | at most 24,087 um2 | 24,086 um2 (189.0 x 127.44 um) | the same | signoff |
| RTL comparison | every register matches | 9,093 of 9,445 registers' next states proved, every output, clock and reset, and 0 differences in 64 random runs of 20,000 cycles | 9,075 of 9,443 | signoff |
| signoff | SIGNOFF PASS | SIGNOFF PASS (29 passed), and PASS with `--release` (30 passed) | the same, 29 and 30 | signoff |

The release 1.4 figures come from signoff and the own checks of the
sixteenth run, except the throughput at one and three engines, which `make
regression` measured on release 1.4's RTL. Release 1.3's come from its
fourteenth run. Power and IR figures rest on the SRAMs' typical-only views
and the specification's assumed SRAM power, and are estimates, as are the
timing figures of paths through the SRAMs. The records of each run are in
[runs/](runs/README.rst).

Worst slack of each clock, by capturing clock, from the final netlist of
release 1.4 in the sixteenth run's clone, signoff's parasitics and the plain
view SDCs (`scripts/clock_timing.sh`, as `make clock-timing` runs it), in ns:

| mode | corner | `clk_core` setup | `clk_core` hold | `clk_fabric` setup | `clk_fabric` hold |
|---|---|---|---|---|---|
| func | SS | +0.0177 | +0.0474 | +0.484 | +0.0500 |
| func | FF | +0.321 | +0.0173 | +0.821 | +0.0192 |
| func | TT | +0.223 | +0.0309 | +0.704 | +0.0313 |
| shift | SS | +1.021 | +0.0474 | +0.865 | +0.0499 |
| shift | FF | +1.099 | +0.0173 | +1.027 | +0.0192 |
| shift | TT | +1.071 | +0.0309 | +0.971 | +0.0313 |

The reset pins' max-delay paths have no capturing clock; their worst setup
slack in `func` is +0.678 ns at SS. Signoff's worst hold at SS, +0.0453 ns,
is on the path from the port `scan_in[4]` to a spare flop's scan input, and
is lower than either clock's figure here; why the script's figure differs
was not looked into.

## Releases

Release 1.4 keeps everything that releases 1.2 and 1.3 added:

- 55 spare clusters of twelve cells on an 18 um grid (660 cells, 77.8 um2),
  created after global placement, with the combinational spares
  `dont_touch` and RVT, each flop on its tap's free net below the idle gate
  (two on `clk_fabric` in release 1.4) and on its domain's scan chain. The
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

- the port lead of the core reset (release 1.3): `s_axis_tready` and
  `m_axis_tvalid` are cleared one `clk_core` edge before the core logic acts
  on the reset, which the directed test `reset_ports` checks.

Release 1.4 adds the gates' opening on the port reset described above, the
directed test `power_up_valid`, which fails on release 1.3's RTL and passes
on release 1.4's ([tests/directed/README.rst](tests/directed/README.rst)),
and the third ECO round. The flow's second round had sized up cells whose
new routes came out up to 10 ps slower than their placement estimates, and
the third repairs from the second's extraction
([runs/sixteenth_make_signoff.rst](runs/sixteenth_make_signoff.rst)).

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

- The ECO stage and a drill have not been run on release 1.3's or 1.4's
  database. Release 1.4's spares are in place and checked as created, but
  the stage is proven only on release 1.2.
- `reset_ports` runs at two engines with the `random` vectors, resets the
  core alone for 12 cycles and places only a read after the reset. It reads
  the design's synchronized core reset to find the edge at which the core
  acts on it. Two of its checks (a beat taken after the reset before bank 0
  is armed again, and `m_axis_tvalid` after the reset) have not been seen to
  fail. The locked testbench's sender drops `s_axis_tvalid` as soon as
  `rst_core_n` falls, so only this directed test offers a beat at that edge.
- `power_up_valid` deposits three power-up states at two engines. In the
  one with the core reset synchronizer out of reset, a high `m_axis_tvalid`
  sets the idle gate's enable at the first edge, so the test sees only which
  reset opens the list unit's gate. A copy with the idle gate alone back on
  the core reset passes it. No random power-up state is run in it; `make
  power-up` covers random states on the bench.
- The locked testbench judges the AHB port idle from the fourth `clk_fabric`
  edge of the reset, while a core access that a random power-up state leaves
  waiting must end with a two-cycle ERROR whose second cycle comes at the
  fourth edge. Test random failed this way from 49 of 3,000 RTL seeds of
  release 1.2 (`make power-up`, [runs/power_up_state.rst](runs/power_up_state.rst)),
  from 6 of 300 seeds of release 1.3, and from 6 of 300 of release 1.4
  (seeds 35, 135, 152, 162, 287 and 296), which failed in no other way.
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
ones just built. The committed copies come from release 1.4's final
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
