Integration notes
=================

``chinquapin`` is a flat ASAP7 hard macro with seven SRAMs inside, two
asynchronous clocks (``clk_core`` at 850 MHz, ``clk_fabric`` at 400 MHz) and
its supply pins as M7 straps. This page gives what a chip integrator needs to
place, connect, power and time it. Ports and registers are described in
:doc:`interface`, and the function behind them in :doc:`specification`.

Measured figures come from signoff and the own checks of release 1.4's
``make signoff`` in a clean clone (``runs/sixteenth_make_signoff.rst``),
whose views are the ones committed in ``views/``.
Figures that rest on the SRAMs' typical-only views or on the assumed SRAM
power are estimates.

Outline and layers
------------------

The outline is a 3:2 rectangle, long side east-west, sized from the cell area
at 54% starting utilization and frozen with the RTL.

==========================  =====================================
item                        value
==========================  =====================================
die                         189.0 x 127.44 um
core                        184.68 x 123.12 um, 2.16 um inside
                            every die edge
LEF class                   ``BLOCK``, origin at (0, 0)
routing inside the block    signals M2 to M7, clock nets M5 to M7
power grid                  M1 and M2 rails, M5 and M6 straps,
                            M7 straps as supply pins
obstruction in the LEF      M1 to M7 from x = 0 to 186.84 um over
                            the whole height
==========================  =====================================

Chip routing can pass over the block on M8 and above only. The obstruction
covers every layer that the block occupies. It ends at the core's east edge,
since the block has no shape in the 2.16 um strip east of it, and chip wires
must keep out of that strip as well. The outline was frozen with the RTL, and
every run since has used it.

Pins
----

Signal pins are 24 nm wide at the die edge, on M4 on the west edge and on
M5 on the north and south edges. The positions below are from the LEF
abstract in ``views/``, which every run since the sixth has rebuilt unchanged. The east edge has no signal pin.

==========  ==========================================  =====  ==========================
edge        pins                                        layer  position (um)
==========  ==========================================  =====  ==========================
west        ``s_axis_tdata``, ``s_axis_tvalid``,        M4     y = 60.96 to 67.22
            ``s_axis_tlast``, ``s_axis_tready``
north       ``m_axis_tdata``, ``m_axis_tvalid``,        M5     x = 170.88 to 177.14
            ``m_axis_tlast``, ``m_axis_tready``
south       ``clk_core``                                M5     x = 20.88
south       ``rst_core_n``                              M5     x = 21.84
south       ``clk_fabric``                              M5     x = 22.80
south       ``rst_fabric_n``                            M5     x = 23.76
south       ``ahb_*``                                   M5     x = 24.96 to 41.11
south       ``scan_out``, ``test_mode``, ``scan_en``,   M5     x = 166.85 to 168.50
            ``scan_in``
==========  ==========================================  =====  ==========================

The sample pins sit between the two input SRAMs, which fill the west edge at
y = 2.16 to 44.16 um and 82.08 to 124.08 um. The LLR pins sit over the list
unit at the east end of the north edge. The clock and reset pins reach
216 nm into the block, the other pins 84 nm.

Clocks
------

Both clocks enter at the southwest corner, where the modem's clock spine
ends, and the spine must not be routed across the block. Inside, ``clk_core``
passes the idle gate at the pin, which stops the whole trunk while the block
has no work, and runs on an M5 to M7 trunk to taps in each half of the block,
through one level of group clock gates to the registers. A small always-on
branch near the pins, clocked straight from ``clk_core``, holds the input
port, a four-entry input FIFO, the synchronizers and the wake logic, so the
first beats of a burst are taken while the trunk starts again.
``clk_fabric`` has a small tree of its own in the southwest.

The clock-domain crossings are specified at these two frequencies only, at
any phase between the clocks, for the reason given in :doc:`interface`.

The port budgets count from the mean clock arrival at the block's registers.
The chip must therefore deliver the clock to the registers that talk to the
block (the front end on the sample stream and the decoder on the LLR stream)
with the same insertion, within the skew that the chip allows between them.
The specification limits ``clk_core`` insertion to 350 ps and skew to 80 ps at
SS, with a target of 335 ps and 60 ps, and keeps the port registers within
59 ps (5% of the period) of the mean arrival.

=============================================  ======================  ==========
figure at SS                                   value                   source
=============================================  ======================  ==========
``clk_core`` mean arrival at the registers     267.7 ps                signoff
``clk_fabric`` mean arrival at the registers   229.7 ps                signoff
``clk_core`` earliest and latest register      259.4 and 328.3 ps      own check
``clk_core`` skew, registers and SRAM pins     68.9 ps                 own check
``clk_core`` skew                              62.9 ps                 signoff
port registers from the mean arrival           within 32.2 ps          signoff
=============================================  ======================  ==========

Both sources read signoff's parasitics of release 1.4's final database in that build. The
mean arrivals are the ones the chip must match.

Port timing
-----------

Every external delay counts from the mean clock arrival at the block's
registers, as above. The setup uncertainty is 35 ps for ``clk_core`` and
75 ps for ``clk_fabric``, and the hold uncertainty is 8 ps for both.

====================================  ==========  ========  ========  =============
ports                                 clock       input     output    left inside
====================================  ==========  ========  ========  =============
``s_axis_*``                          clk_core    530 ps    530 ps    611 ps
``m_axis_*``                          clk_core    470 ps    470 ps    671 ps
``ahb_*`` inputs                      clk_fabric  1.25 ns             1.175 ns
``ahb_*`` outputs                     clk_fabric            1.1 ns    1.325 ns
``scan_in[0]``, ``scan_out[0]``       clk_fabric  1.25 ns   1.25 ns   ``func`` mode
``scan_in[7:1]``, ``scan_out[7:1]``   clk_core    588 ps    588 ps    ``func`` mode
every port, ``shift`` mode            own side    5 ns      5 ns      half of 10 ns
====================================  ==========  ========  ========  =============

The ``left inside`` column is the period less the external delay and the
setup uncertainty. The minimum external delay is 0 for every port, so the
block meets hold for any chip path whose data changes no earlier than the
clock edge at the mean arrival. The block assumes that every input is driven
by a BUFx2_ASAP7_75t_R and that every output drives 5 fF. A stronger driver
or a smaller load only helps. A weaker driver or a larger load must be timed
with the netlist and its parasitics, since the Liberty models leave the driver
out.

In ``func`` mode the reset pins have an input delay of 0 and must settle
within one ``clk_core`` period (1.176 ns), with no hold requirement, because
each meets a two-flop synchronizer of its own domain. In ``shift`` mode they
are timed like the other ports, since test mode takes them past the
synchronizers. ``scan_en`` and ``test_mode`` are
static in ``func`` mode and are held by case analysis there. The two clocks
are asynchronous, and every path between them stays inside the block.

=======  ==================================================================
mode     settings
=======  ==================================================================
func     ``scan_en`` = 0, ``test_mode`` = 0, clocks at 850 and 400 MHz
shift    ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz
=======  ==================================================================

There are eight scan chains. Chain 0 holds the ``clk_fabric`` flops (94,
two of them spares) and chains 1 to 7 the ``clk_core`` flops (1,288 to 1,331
each, with 53 spares among them), as the own scan shift check found them in
release 1.4. Each chain is ordered by
clock branch after the tree, so its length follows the branches. ASAP7's scan flop has
only an inverted output, so a chain may return its pattern inverted. Clock
gates open on ``scan_en``.

Resets
------

Each reset pin is active low and asynchronous, and passes a two-flop
synchronizer in its own domain. The fabric domain is in reset from the second
rising ``clk_fabric`` edge after its pin falls to the second after it rises.
The core domain takes its reset from a third register, so it is in reset from
the third rising ``clk_core`` edge after its pin falls to the third after it
rises. Each clock must run while its pin is low. Either domain can be reset
alone while the other runs.

================  ========================================  ================================================
reset             inside the domain                         at the ports
================  ========================================  ================================================
``rst_core_n``    every burst in flight is dropped, every   ``s_axis_tready`` and ``m_axis_tvalid`` are first
                  counter cleared and both coefficient      sampled low at the fourth ``clk_core`` edge after
                  banks released, and the next burst        the pin falls, the first at which the core acts on
                  takes bank 0. The words of both banks     the reset. A beat taken before it is dropped with
                  are kept, apart from a write that the     its burst. Core register transfers end with ERROR
                  reset meets.                              until the core is ready again. The fabric runs.
``rst_fabric_n``  ERRADDR is cleared. FABSTAT is not, and   a transfer sampled in reset gets the two-cycle
                  follows the core's ready level.           ERROR response and has no effect.
                                                            ``ahb_hreadyout`` is high and ``ahb_hresp`` low
                                                            from the fifth ``clk_fabric`` edge after the pin
                                                            falls, with no transfer pending. The core runs.
================  ========================================  ================================================

The cycle-level behaviour at each port, and what a transfer in flight does
when a reset meets it, are given in :doc:`interface`. In ``test_mode`` each
reset pin drives its domain directly, past the synchronizer.

Supplies and power grid
-----------------------

VDD and VSS are the block's only supply nets. Their pins are M7 straps that
run the full height of the block, 17 for each net, 0.544 um wide on a
10.8 um pitch, with the first VSS strap at x = 3.89 um and the first VDD
strap at x = 4.59 um. Every strap must be connected from the chip's grid on
M8. Below them the grid has M6 straps (0.288 um on a 5.4 um pitch), M5 straps
(0.12 um on a 5.4 um pitch), and M1 and M2 rails along the rows. The SRAMs'
M4 supply pins are strapped from M5 on a 2.7 um pitch.

The specification gives the block 3% static IR drop on each rail as its share
of the chip's limit, because the drops of the block and the chip add. The
figure is computed with the SRAMs drawing the specification's assumed power.

=======================================  ==================================  =========================
figure                                   value                               run
=======================================  ==================================  =========================
assumed SRAM power                       1.5 mW for each of the four
                                         256x64, 0.5 mW for each of the
                                         three smaller ones, 7.5 mW in all
static IR drop, worst rail               0.89% (6.26 mV), estimate           sixteenth run, signoff
block power, workload                    32.3 mW, estimate                   sixteenth run, signoff
standard-cell power at SS, full load     11.348 mW, estimate                 sixteenth run, own check
standard-cell power at SS, idle          1.255 mW (11.1%), estimate          sixteenth run, own check
standard-cell power at SS, quarter load  2.732 mW (24.1%), estimate          sixteenth run, own check
standard-cell power at TT, full load     13.327 mW, estimate                 sixteenth run, own check
standard-cell power at TT, idle          0.486 mW (3.6%), estimate           sixteenth run, own check
standard-cell power at TT, quarter load  2.489 mW (18.7%), estimate          sixteenth run, own check
=======================================  ==================================  =========================

The IR-drop figure takes every M7 strap as an ideal supply, so the chip's own
drop to the straps comes on top of it. The standard-cell powers come from the
testbench's full-load, idle and quarter-load runs on the final netlist, with
the activity windows and corner that the own power script states.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/flow/views``. The LEF, the two Liberty models and the two SDC files
are also committed in ``views/``, with a first line that names their
generator.

=============================  ====================================================  ==========================================
file                           contents                                              use
=============================  ====================================================  ==========================================
``chinquapin.gds``             layout with the standard cells as instances of the    chip assembly, DRC and LVS
                               kit's cells merged in, the SRAMs as empty cells
``chinquapin.lef``             abstract: outline, pins, obstructions bloated over    chip floorplan, placement and routing
                               every occupied layer
``chinquapin_slow.lib``        timing model at SS (0.63 V, 100 C)                    chip setup timing in ``func`` mode
``chinquapin_fast.lib``        timing model at FF (0.77 V, 0 C)                      chip hold timing in ``func`` mode
``chinquapin.v``               final netlist without tap and filler cells            gate-level simulation, flat timing
``chinquapin_slow.spef``       parasitics of the routed wires                        with the netlist, for flat timing
``chinquapin_fast.spef``       the same parasitics (the kit has one set of           with the netlist at FF
                               extraction rules)
``chinquapin_func.sdc``        functional constraints                                block timing in ``func`` mode
``chinquapin_shift.sdc``       shift-mode constraints                                block timing in ``shift`` mode
=============================  ====================================================  ==========================================

Each Liberty model is written in a session of its own corner, from the
functional constraints without the port driving cells, on the extracted
parasitics. Shift mode is not modelled, so shift timing at chip level uses
the netlist, its parasitics and ``chinquapin_shift.sdc``. The SDC files are
plain SDC, with nothing sourced: clocks, uncertainty, derates, case analysis,
driving cells and loads, and the exceptions with their reasons. The port
budgets count from the mean arrival of the built tree, so each port delay
names a reference register with ``-reference_pin``, the one nearest the mean
latency of its clock at SS, FF and TT. The project's ``view_sdc`` check reads
each view SDC in a fresh OpenSTA session with the final netlist, signoff's
parasitics and the kit's Liberty, and gets signoff's worst setup and hold of
that mode within 1 ps. At TT alone a port path can sit up to 1.5 ps from
signoff's figure, since signoff picks the reference register at each corner.
OpenSTA passes no rising clock edge through the kit's clock gates while their
scan enable is high, because of a condition on the gates' falling arc, so a
timer that reads the kit's Liberty as it is leaves the gated registers
unclocked in shift mode. The project's sessions read copies of the
sequential libraries without that condition. A simulation of the netlist needs models of the SRAMs
and of the clock gates, as the testbench has them in ``tb/models``.

Sign-off
--------

Release 1.4 is the signed-off release. Its ``make signoff`` in a clean clone
gave SIGNOFF PASS with 29 checks passed and both margin goals met, every own
check passed with idle at 11.1% and quarter load at 24.1% of full-load
standard-cell power at SS against the specification's 15% and 40%, and
``signoff run --release`` passed. ``signoff/pending`` is empty. The RTL
comparison proved 9,093 of 9,445 registers' next states and found no
difference on the others (the engines' child metrics) in 64 random runs of
20,000 cycles.

Every internal path keeps at least 10 ps of slack, as the specification's
Hand-off margins section asks: the worst internal hold slack is +17.3 ps at
FF and the worst setup slack +17.7 ps at SS, both measured with the block's
own clock ports as the source. A chip-level run that times the block flat,
with its netlist and parasitics under the chip's clock tree and extraction,
can read these paths a few picoseconds worse than the block's own run. The
Liberty models carry the block's own figures.

Spare cells and metal-only changes
----------------------------------

The layout holds 55 spare clusters on an 18 um grid (660 cells), each with
two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a BUFx4, a
scan flop and a tie-low cell. A late fix of function is made in metal and
vias on them, with no change below the routing layers, as the specification's
Metal-only ECO section describes. The spare flops are on the scan chains, so
a chip-level scan pattern set must be generated from the netlist that is
taped out. After such an ECO the block's views are the ECO's own, from
``eco/NAME/views``.

Power and IR drop rest on the SRAMs' typical-only views and on the assumed
SRAM power, and are estimates. The SRAMs' timing is derated by 10% at every
corner for the same reason.

The views match the build that wrote them. Two clean runs of release 1.0
routed a little differently, because the global placement stage removed the
tie cells of ``scan_out`` in the order of their object addresses. The stage
now removes them in name order and the layout stages run at a pinned thread
count, and the tenth and eleventh runs, on two machines, gave the same
figures at every stage up to the routed database.
