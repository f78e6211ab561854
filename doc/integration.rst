Integration notes
=================

``chinquapin`` is a flat ASAP7 hard macro with signals on M1 to M7 and its
supply pins as M7 straps. This page gives what a chip integrator needs to
place, connect and time it. Ports and registers are described in
:doc:`interface`.

Placement and pins
------------------

The outline is a 3:2 rectangle, long side east-west, sized from the cell area
at 54% starting utilization, which gives a core of 184.68 x 123.12 um. Pins sit on four edges, grouped by interface:

====================================  ===================================
interface                             edge
====================================  ===================================
``clk_core``, ``clk_fabric``, resets  south, at the west end
``s_axis_*``                          west, between the input SRAMs
``m_axis_*``                          north, over the list unit
``ahb_*``                             south
``scan_*``, ``scan_en``, ``test_mode``  south, east part
====================================  ===================================

The clocks enter at the south-west corner, where the modem's clock spine
ends, so the spine must not be routed across the block.

Supplies
--------

VDD and VSS are M7 straps inside the block, joined to M6 and M5 straps and
M1 and M2 rails. The SRAMs are strapped from M5 over their M4 pins. The IR
drop figure of the block rests on 1.5 mW for each 256x64 SRAM and 0.5 mW for
each smaller one, since the SRAM views carry no power data, and is therefore
an estimate. The block's share of the drop limit is 3% for each rail.

Timing
------

The block is timed at SS (0.63 V, 100 C) with 5% on-chip variation and at FF
for hold. Port budgets count from the mean clock arrival at the block's
registers, whose insertion is budgeted at 320 ps and limited to 350 ps:

=============  =========  ===========  ============
interface      clock      input delay  output delay
=============  =========  ===========  ============
``s_axis_*``   clk_core   530 ps       530 ps
``m_axis_*``   clk_core   470 ps       470 ps
``ahb_*``      clk_fabric 1.25 ns      1.1 ns
``scan_*``     shift      5 ns         5 ns
=============  =========  ===========  ============

The two clocks are asynchronous. Every path between them ends in a two-flop
synchronizer or in a register that a synchronized handshake qualifies, and is
bounded to one ``clk_core`` period. The resets are asynchronous at the pins
and synchronized inside. In ``test_mode`` the reset pins drive their domains
directly.

Modes
-----

=======  ===================================================================
mode     settings
=======  ===================================================================
func     ``scan_en`` = 0, ``test_mode`` = 0, clocks at 850 and 400 MHz
shift    ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz
=======  ===================================================================

There are eight scan chains. Chain 0 holds the ``clk_fabric`` flops (92) and
chains 1 to 7 the ``clk_core`` flops (1,314 or 1,315 each). ASAP7's scan flop
has only an inverted output, so a chain may return its pattern inverted.
Clock gates open on ``scan_en``.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views``:

=============================  ==================================================
file                           contents
=============================  ==================================================
``chinquapin.gds``             layout, standard cells as instances, SRAMs empty
``chinquapin.lef``             abstract with pins and obstructions
``chinquapin_slow.lib``        timing model at SS, written in a session of its own
``chinquapin_fast.lib``        timing model at FF, written in a session of its own
``chinquapin.v``               netlist without tap and filler cells
``chinquapin_slow.spef``       extracted parasitics (the kit has one set of
                               extraction rules, so the fast copy is alike)
``chinquapin_func.sdc``        functional constraints
``chinquapin_shift.sdc``       shift-mode constraints
=============================  ==================================================

The timing models are written from the functional constraints without the
port driving cells, because the model would otherwise count the driver into
every arc. The SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock
arrival that the port budgets count from.
