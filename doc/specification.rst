Chinquapin-SD specification
===========================

Chinquapin-SD is the joint AQPSK detector of a VAMOS receiver. It takes a
burst of 156 two-antenna samples, filters it to a minimum-phase channel,
searches the tree of symbol pairs with depth-first sphere-decoding engines and
returns 8-bit max-log LLRs for one sub-channel. It is hardened as one flat
ASAP7 macro, ``chinquapin``, clocked at 850 MHz.

The reference model ``model/chinquapin_model.py`` implements this page bit for
bit. Where the page and the model differ, the page is right and the model is
wrong. Ports, registers and the rules for colliding requests are in
:doc:`interface`.

Data flow
---------

A burst enters on the 64-bit sample stream and is written into one of two
input SRAMs, alternating by burst. When the burst is complete, the burst takes
the next coefficient bank. Its FIR coefficients are loaded into the
prefilter, its channel taps and amplitude ratio are built into the idle set
of the tap tables, and its radius, sub-channel and start states are stored
with the burst.

The prefilter then runs an 8-tap complex FIR over each antenna and writes the
filtered samples into one SRAM copy for each engine. Each engine searches its
segment of the burst in windows of 16 symbol positions and writes the eight
best leaves of every window into its own leaf SRAM. The list unit reads the
leaves in position order and sends the LLRs of the selected sub-channel on the
output stream.

The parameter ``ENGINES`` (1 to 3, default 2) sets the number of engines.

Number formats
--------------

Every value is two's complement unless it is called unsigned. ``rnd(x / 2^k)``
means rounding of the exact quotient to the nearest integer, with ties away
from zero. ``sat_n(x)`` clamps ``x`` to the range of an ``n``-bit signed
number. ``x >>> k`` is an arithmetic shift right, which rounds toward minus
infinity.

Samples
~~~~~~~

Beat ``n`` of a burst (``n`` = 0 to 155) carries sample ``x_a[n]`` of both
antennas ``a``.

========  ==================
bits      field
========  ==================
15:0      antenna 0, I
31:16     antenna 0, Q
47:32     antenna 1, I
63:48     antenna 1, Q
========  ==================

Coefficient words
~~~~~~~~~~~~~~~~~

A coefficient word is 28 bits, with the real part in bits 13:0 and the
imaginary part in bits 27:14, each 14 bits. The amplitude, radius and
sub-channel words use the low bits of the same width.

Prefilter
---------

For each antenna ``a`` and position ``n``,

.. code-block:: text

   acc_a[n] = sum over k = 0..7 of c_a[k] * x_a[n + k]      (complex, exact)
   y_a[n]   = sat_14(rnd(acc_a[n] / 2^14))                   (I and Q alike)

with ``x_a[m]`` = 0 for ``m`` > 155. Coefficient ``k`` multiplies the sample
``k`` positions later, so a minimum-phase response from the DSP needs no delay
to keep ``y_a[n]`` aligned with position ``n``. The complex product is
``(cI xI - cQ xQ) + j (cI xQ + cQ xI)``. The accumulator needs 34 bits. The
14-bit results ``y_a[n]`` are kept in the engine copies as a 56-bit word:
antenna 0 I in bits 13:0, antenna 0 Q in 27:14, antenna 1 I in 41:28 and
antenna 1 Q in 55:42.

Symbols and tap tables
----------------------

A symbol position carries one bit of each sub-channel. A child index ``c``
(0 to 3) names a symbol: bit 0 of ``c`` is the sub-channel 0 bit, on the I
axis, and bit 1 is the sub-channel 1 bit, on the Q axis. A bit of 0 maps to
the positive amplitude.

The amplitude word holds ``amp0`` in bits 7:0 and ``amp1`` in bits 15:8,
unsigned, with 128 standing for 1.0. For each antenna ``a`` and channel tap
``l`` (0 to 4), with ``h = h_a[l]``, the tap tables hold four 15-bit values:

.. code-block:: text

   P_I = rnd(h_I * amp0 / 2^7)        P_Q = rnd(h_Q * amp0 / 2^7)
   Q_I = rnd(-h_Q * amp1 / 2^7)       Q_Q = rnd(h_I * amp1 / 2^7)

These never exceed 16,320 in magnitude, so no saturation is needed. The
contribution of symbol ``c`` through tap ``l`` is

.. code-block:: text

   T_a[l](c) = (c[0] ? -P : P) + (c[1] ? -Q : Q)             (I and Q alike)

and never exceeds 32,640 in magnitude.

Window plan
-----------

Every engine ``e`` owns a contiguous range of output positions and searches
it in windows of 16 positions. With ``N = ceil((152 / ENGINES + 4) / 16)``
windows an engine, the output ranges are ``[O_e, O_e+1)`` with

.. code-block:: text

   O_0 = 0
   O_1 = min(16 N, 156)
   O_e+1 = min(O_e + 16 N - 4, 156)                           for e >= 1

Engine 0 starts at ``S_0 = 0`` and every other engine at ``S_e = O_e - 4``,
so its first four positions are a lead-in. Its windows start at
``min(S_e + 16 j, 140)`` for ``j`` = 0, 1, ... up to the first window that
reaches ``O_e+1``. A window at 140 may overlap the window before it. A window
outputs the positions from the end of the previous window of its engine (or
``O_e`` for the first) up to ``min(W + 16, O_e+1)``, so a position that two
windows cover takes its LLR from the earlier window only.

=======  ==========================  ============================  ==================
ENGINES  engine                      window starts                 output positions
=======  ==========================  ============================  ==================
1        0                           0, 16, ..., 128, 140          0 to 155
2        0                           0, 16, 32, 48, 64             0 to 79
2        1                           76, 92, 108, 124, 140         80 to 155
3        0                           0, 16, 32, 48                 0 to 63
3        1                           60, 76, 92, 108               64 to 123
3        2                           120, 136, 140                 124 to 155
=======  ==========================  ============================  ==================

Tree search
-----------

A window at ``W`` decides the symbols of positions ``W`` to ``W + 15``. A node
at depth ``d`` has decided positions ``W`` to ``W + d - 1``. Its path is 32
bits, with the symbol of position ``W + i`` in bits ``2i+1:2i``.

Start state
~~~~~~~~~~~

The start state ``z[1..4]`` holds the child indices of positions ``W - 1``
to ``W - 4``. A later window of an engine takes it from the best leaf of the
same engine's previous window at ``P``: ``z[k]`` is that leaf's symbol of
position ``W - k``, which always lies inside ``[P, P + 16)``. If the previous
window found no valid leaf, its fallback path (see Search order) takes the
place of the best leaf.

Engine 0's first window starts from the zero state, in which every ``z[k]`` is
child 0, because nothing precedes the burst. The first window of engine 1 or 2
takes its start state from bank word 29 when the word's given bit for that
engine is set, and starts from the zero state otherwise. The DSP knows these
symbols when they lie in the training sequence, as positions 72 to 75 do with
``ENGINES`` = 2.

Expansion
~~~~~~~~~

Expanding a node at depth ``d`` with path metric ``pm`` evaluates its four
children for position ``n = W + d``. For ``l`` = 1 to 4 the earlier symbol
``s(n - l)`` is taken from the path when ``d - l >= 0`` and is ``z[l - d]``
otherwise. Then, for each antenna and for I and Q separately,

.. code-block:: text

   f_a     = sum over l = 1..4 of T_a[l](s(n - l))
   e_a(c)  = y_a[n] - f_a - T_a[0](c)
   q_a(c)  = sat_10(e_a(c) >>> 4)
   inc(c)  = (q_0I(c)^2 + q_0Q(c)^2 + q_1I(c)^2 + q_1Q(c)^2) >> 6
   m(c)    = min(pm + inc(c), 16383)

The root has ``pm`` = 0. Metrics are 14-bit unsigned. The children are sorted
by ``m(c)``, ascending, with ties going to the lower ``c``.

Search order
~~~~~~~~~~~~

The search keeps a stack of expanded nodes, each with its sorted children and
the index of its next untried child, and a list of at most eight leaves in
ascending metric order. ``R`` is the radius register value. The effective
radius is the metric of the eighth leaf while the list holds eight leaves,
and ``R`` before that.

Every step of the search is one node visit. Expanding the root is the first.
The first descent follows, in which the next child of the top entry (child 0
of its sorted children) is tried whatever its metric, until a leaf has been
visited. It takes 15 expansions and one leaf visit. That leaf is put in the
list only if its metric is below ``R``, and its path is kept as the window's
fallback path in either case.

After that, while the stack is not empty and fewer than 80 visits have been
made, one step is taken on the top entry (depth ``d``):

#. If all four children have been tried, or the next child's metric is not
   below the effective radius, the entry is removed from the stack
   (backtrack).
#. Otherwise that child is tried. At depth 15 it is a leaf and is put in the
   list. Below depth 15 it is expanded and its entry is pushed.

Because the children are sorted, a child that fails the radius ends its
entry. A new leaf goes into the list after every leaf of equal or lower
metric. When the list would hold nine leaves, the last one is dropped. A
window whose search stops at the 80th visit with entries still on the stack
is counted as capped.

Leaves
~~~~~~

At the end of a window the list is written to the engine's leaf SRAM, best
first, as eight 46-bit words: the path in bits 31:0 and the metric in bits
45:32. A list of fewer than eight leaves is padded with words whose metric is
16383 and path is 0. No valid leaf can have the metric 16383, since a leaf's
metric is below the radius. A window with no leaf at all is counted as empty,
and its fallback path is not written to the leaf SRAM.

LLRs
----

For each output position ``n`` of a window and the burst's sub-channel ``b``,
the list unit looks at bit ``2(n - W) + b`` of the valid leaves of that
window.

.. code-block:: text

   M0  = least metric of a valid leaf with the bit at 0
   M1  = least metric of a valid leaf with the bit at 1
   LLR = clamp(M1 - M0, -127, 127)       when both exist
   LLR = +127                            when only M0 exists
   LLR = -127                            when only M1 exists
   LLR = 0                               when the window has no valid leaf

A positive LLR favours bit 0. The 156 LLRs of a burst go out in position
order, eight to a beat: byte ``i`` (bits ``8i+7:8i``) of beat ``k`` is
position ``8k + i``. A burst is 20 beats with ``tlast`` on beat 19, whose
bytes 4 to 7 are zero.

Bursts and parameters
---------------------

A burst is exactly 156 beats, the last of which carries ``tlast``. A beat
with ``tlast`` before the 156th, or a 156th beat without ``tlast``, makes the
burst malformed. A malformed burst is dropped and counted. After a missing
``tlast`` every beat up to and including the next ``tlast`` belongs to the
same malformed burst, which BADBURST counts once. These beats are dropped too,
and ``s_axis_tready`` stays high for them as within any burst. A dropped burst
takes no bank and produces no output.

The coefficient SRAM holds two banks of 32 words. Bursts take the banks in
turn, bank 0 first after a core reset. A burst's first beat is accepted only
once its bank is armed. An arm serves one burst, so a later burst on the same
bank waits until the bank has been released and armed again. A bank is
released (no longer armed) when its burst has loaded all its words, and can
then be written for a later burst. The load starts only after the prefilter
has read the last sample of the previous burst, and only once a tap-table set
is free and fewer than four earlier bursts still have LLRs to send. A bank is
therefore released no earlier than that, and always before its burst's first
LLR beat.

=====  =====================================================
word   contents of a bank
=====  =====================================================
0-7    FIR coefficients of antenna 0, taps 0 to 7
8-15   FIR coefficients of antenna 1, taps 0 to 7
16-20  channel taps of antenna 0, taps 0 to 4
21-25  channel taps of antenna 1, taps 0 to 4
26     amplitudes: ``amp0`` in bits 7:0, ``amp1`` in bits 15:8
27     radius ``R``, 14 bits unsigned
28     sub-channel ``b`` in bit 0
29     start states of the first windows of engines 1 and 2
30-31  unused
=====  =====================================================

The fields of word 29 are these.

=====  ===========================================================
bits   field
=====  ===========================================================
7:0    engine 1, ``z[k]`` in bits ``2k-1:2k-2`` (``k`` = 1 to 4),
       the child index of position ``S_1 - k``
15:8   engine 2, ``z[k]`` in bits ``2k+7:2k+6``, the child index of
       position ``S_2 - k``
16     engine 1's start state is given
17     engine 2's start state is given
=====  ===========================================================

Engine 1's fields are used with ``ENGINES`` = 2 and 3, and engine 2's with
``ENGINES`` = 3 only.

The amplitudes, radius, sub-channel and start states of a burst travel with
it through every unit, so later writes to the bank never reach a burst that
has loaded it.

Throughput
----------

A visit that expands a node takes six cycles: node select (radius compare,
descend or backtrack, stack pointer update), stack and sample read, feedback
sum of taps 1 to 4, the child errors and their squares, the metric sum with
saturation, and the sort. A visit that backtracks or stores a leaf takes one
cycle. A window therefore takes at most 80 x 6 = 480 cycles. Its eight leaves
are written back in eight cycles, while the next window starts at once from
the best leaf. The next window waits for the write-back only before it stores
its first leaf or ends.

=======  =====================  ============================  =======
ENGINES  windows on the engine  cycles a burst at the cap     target
         with the most
=======  =====================  ============================  =======
1        10                     at most 10 x 488 = 4,880      5,200
2        5                      at most 5 x 488 = 2,440       2,700
3        4                      at most 4 x 488 = 1,952       2,000
=======  =====================  ============================  =======

The prefilter takes eight cycles an output sample. The four lead-in positions
of every engine after the first are filtered again for that engine's copy, so
a burst takes 160 output samples and 1,280 cycles at two engines, and 164
samples and 1,312 cycles at three. The prefilter runs a burst ahead of the engines and
interleaves their segments window by window. Because a burst's bank is
loaded only after the prefilter has read the previous burst, the prefilter and
the bank load bound the burst period at 1,352 cycles at two engines and 1,384
at three, which the block sustains when the searches are short.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the pins and reach
their domains through two-flop synchronizers, as synchronous resets. The
fabric domain is in reset from the second rising ``clk_fabric`` edge after
its pin falls to the second after it rises. The core domain takes its reset
from a third register behind the synchronizer, so it is in reset from the
third rising ``clk_core`` edge after its pin falls to the third after it
rises, and its two stream port registers are cleared one edge ahead from the
synchronizer's second stage. This port reset also opens the idle gate and the
list unit's gate, so the LLR valid flop below them gets that edge whatever
state the block powered up in. A core reset drops every burst in
flight, clears every counter and releases both banks. It leaves the words of
both banks as they were, apart from a coefficient write that the reset meets.
A fabric reset clears ERRADDR and leaves the core running. The
behaviour of the ports during and after each reset is given in
:doc:`interface`.

Size
----

The block was planned at about 49,000 placed cells. The placed design of the
seventh ``make signoff`` run (commit 4137768) holds 63,129 cells without
buffers and ties, counted by ``scripts/cells_by_unit.py`` on its floorplan
database:

=======================================  ========  =========================
unit                                     planned   measured, without
                                                   buffers and ties
=======================================  ========  =========================
engine 0                                 13,000    16,807
engine 1                                 13,000    16,263
engine copies (wrappers)                           558
prefilter                                7,000     13,769
tap tables and feedback                  5,000     8,972
list unit                                6,000     3,948
input buffer, coefficients, sequencer,   5,000     1,040
control
top level, ports and clock tree                    1,772
total                                    49,000    63,129
=======================================  ========  =========================

Release 1.2 adds the spare cells, which ``scripts/cells_by_unit.py`` counts
in a row of their own. On release 1.2's final database it gives 660 spare
cells (550 without the tie cells and buffers) of 79,914 placed cells, and
63,940 cells without buffers and ties in all, including the spares.

The prefilter and the engines carry the excess. The prefilter's eight
16 x 14 multipliers take about 7,000 cells on their own, and each engine's
metric trees (four child errors squared over two antennas and summed with
saturation) take about 2,000 cells even when shared over two cycles. Cells
that synthesis names without a module prefix count under the top level, so
part of control lies there. The two engines are the same RTL, and the 544
cells between them come from ABC, whose result moves with the order of the
netlist that it is given. An edit elsewhere in the RTL moves each engine by a
few hundred cells, which is as much as the half percent of room on either
side of the starting utilization.

``ENGINES`` stays at 2. One engine would bring the block to about 47,000
cells and still meet its own goal of 5,200 cycles a burst, but the block is
specified with seven SRAMs, an engine copy and a leaf SRAM for each of two
engines, and its quarter-load point of one burst per 10,800 cycles is four
times the two-engine burst period.

Floorplan
---------

The block is a 3:2 rectangle, long side east-west, with signals on M1 to M7.
Its core area was set at the RTL freeze to (synthesized cell area with scan
flops + macro area) / 0.54, so the starting utilization was 54%, and the core
edges follow a 2.16 um grid: the core is 184.68 x 123.12 um and the die
189.0 x 127.44 um, within the specification's 24,087 um2. The outline is held
since then. The idle gate's four-entry input FIFO and wake logic added about
180 um2 of cells, which took the starting utilization to 55.0%, and the next
step of the grid would give a die of 24,914 um2, over the cap. Redundant
storage was then removed: the tap table values are kept in 15 bits, the FIFO
entries no longer carry the beat address, each engine stack has no entry for
depth 15, and the engine copies register only their 56 data bits. Synthesis
now gives 9,269 um2 of cells with scan flops, a starting utilization of
54.1%. The seven macros take 3,033 um2:

==================  =====  ================  ========  =========
macro               count  size (um)         um2 each  um2
==================  =====  ================  ========  =========
fakeram_256x64      4      16.72 x 42.0      702.2     2,809
fakeram7_64x28      1      14.63 x 6.0       87.8      88
fakeram_32x46       2      6.08 x 11.2       68.1      136
==================  =====  ================  ========  =========

Data flows from west to east. The input SRAMs stand at the west edge, one in
each corner, with their pins facing east. The prefilter lies east of them
with control below it. The engine copies form a second column at about
x = 41 to 58 um, north and south, pins east toward the engines. Engine 0 takes
the north half and engine 1 the south half, with the tap tables and the
coefficient SRAM in the band between them. The leaf SRAMs stand at the east
end of each engine with their pins east, and the list unit lies beyond them
under the LLR pins on the north edge. The copy column is placed so that the
regions west and east of it have about the same density.

==========================  ==========================================
ports                       edge
==========================  ==========================================
clocks and resets           south, at the west end
``s_axis_*``                west, between the input SRAMs
``m_axis_*``                north, over the list unit
``ahb_*``                   south
``scan_*``, ``test_mode``   south, east part
==========================  ==========================================

Each macro has a halo, and the channels between macros are kept free of
standard cells by soft blockages. Every row, including the short rows beside
macros, has tap cells at its ends. The power grid has M1 and M2 rails, M5 and
M6 straps, and M7 straps as the block's supply pins. Macro grids strap the
SRAMs' M4 supply pins from M5.

Spare cells
-----------

A late change of function after release is made in metal and vias only, on
spare cells that the layout already holds. The global placement stage
creates the spares at the points of a grid with an 18 um pitch, centred in
the core, wherever a cluster and one micron around it clear every macro halo
and placement blockage. That gives 55 of the 70 points. A cluster lies in
one row and holds twelve cells (1.414 um2):

=================  ===============================  =====
role               cell                             count
=================  ===============================  =====
inverter           ``INVx1_ASAP7_75t_R``            2
NAND2              ``NAND2x1_ASAP7_75t_R``          2
NOR2               ``NOR2x1_ASAP7_75t_R``           2
AOI22, OAI22       ``AOI22x1_ASAP7_75t_R``,         2
                   ``OAI22x1_ASAP7_75t_R``
XOR2               ``XOR2x1_ASAP7_75t_R``           1
buffer             ``BUFx4_ASAP7_75t_R``            1
scan flop          ``SDFHx1_ASAP7_75t_L``           1
tie-low            ``TIELOx1_ASAP7_75t_R``          1
=================  ===============================  =====

Instances are named ``spare_<column>_<row>_<role>``. Every input of a
cluster, the flop's D included, is held by its own tie-low cell, and the
combinational outputs are open. The combinational cells and the tie are
``dont_touch``, so repair and leakage recovery leave them as they are. The
flop stays free, because a ``dont_touch`` flop stops the tree builder. It
takes the clock domain of the nearest register. A ``clk_core`` spare flop
hangs below the idle gate, and the tree stage puts it on the free net of its
tap, never on a unit's group gate, which may open only for that unit's own
events. The two clusters among the fabric registers take ``clk_fabric``. The
spare flops are stitched into their domain's scan chain like every other
flop, so scan tests them and a timer sees them clocked. The spares count in
the starting utilization, and the own check ``spare_cells`` compares them on
the final database with the database in which they were created.

Clocking
--------

Both clocks enter at the south-west corner. The ``clk_core`` trunk is drawn
by the clock-tree stage, not by the tree builder: a buffer at the pin drives
one at the core centre, which drives two buffers in each half, on the half's
centre line at three and five eighths of the core height. Each half has four
tap sites, one in the centre of each quarter of the half, and each of its two
buffers drives the taps of the two sites on its side. The loads of a site are
split by place into groups of at most 12, and each group gets a tap buffer of
its own in its middle.
Every clock net is routed on M5 to M7. The trunk wires take double spacing on
M5 to M7 at minimum width. The kit's W.3 rules on M5 to M7 forbid a wire end
that is an even multiple of the minimum width, and the doubled M6 and M7
wires of the first routing left short pieces with such ends, so the first ECO
round routes the trunk again at minimum width on its guides. The trunk buffers
and the clock gates are LVT.

A flop sees at most two clock gates between the pin and its clock pin: the
idle gate at the root of the trunk (see Idle gate below) and its group's gate,
about one for each pipeline stage group of a unit. A gate's enable comes from
a flip-flop through at most one gate, and the gate also opens during the
synchronous reset. Every group gate hangs on the tap nearest to its registers
and is placed at that tap, so that while the trunk runs with the units idle
only the trunk and the gates' clock pins toggle. A gate with more than 48
registers is copied once for each group of 48, the groups taken by place. The
copies share the enable, so the group gate level stays single. The tree
builder then makes a tree below each gate. Its root buffer is removed and the
gate, sized to ICGx4, drives the first level of the tree itself. The few free
registers of a tap share one buffer at the tap, with a tree of their own below
it. Each SRAM clock pin is driven by a buffer of its own at the pin, fed from
the nearest copy of its unit's gate, so that its 25 fF stays off the
registers' leaves. Finally every early group gets a chain of delay buffers in
front of its gate, to the mean arrival of the latest group. ``clk_fabric`` has
a small tree of its own in the south-west.

The insertion target at SS is 335 ps against the limit of 350 ps. The idle
gate takes the place of the trunk's first buffer as an ICGx8DC, which the
Liberty gives 35 ps into 22 fF at SS, against 34.5 ps for the BUFx12f that it
replaces, so the second gate level costs little. Release 1.0, with one gate
level, was budgeted by segment:

=======================  =======
segment                  ps
=======================  =======
port driver              25
trunk                    100
clock gate               50
tree below the gate      145
total                    320
=======================  =======

With wires estimated from placement, the clock-tree stage measured about
175 ps from the pin to the half buffers, 60 ps more to a tap, and about
125 ps from a tap through the latest gate and its tree, so the trunk is well
over its budget. The trials are recorded in ``runs/tree_trials.rst``.

The skew target is 60 ps against the limit of 80 ps. Port registers must lie
within 5% of the period (59 ps) of the mean arrival, because the port budgets
count from it.

Idle gate
~~~~~~~~~

``clk_core`` passes one clock gate, ``u_idle_gate`` (cell
``u_idle_gate.u_gate``), at the south-west corner before the trunk. Everything
clocked by ``clk_core`` hangs below it (every group gate and the few ungated
flops, each of which carries a comment giving its reason), except a small
always-on branch ahead of it, clocked straight by ``clk_core``:

==========================================  ==========================================
always-on logic                             registers
==========================================  ==========================================
sample port and input FIFO                  ``u_input_buffer``: ``s_axis_tready``, the
                                            burst framing (beat count, ``tlast``
                                            checks, slot, full flags) and the four FIFO
                                            entries, with the port and entry gates
AHB request synchronizer, core end          ``u_control.u_core_registers.u_request_sync``
core reset synchronizer                     ``u_control.u_core_reset_sync``
wake logic                                  ``u_idle`` (``chq_idle_control``): the
                                            registered ``s_axis_tvalid``,
                                            ``gate_enable`` and a 5-bit idle count
==========================================  ==========================================

The gate's enable is the flop ``u_idle.gate_enable``. The gate also opens
on the core's port reset, from one edge ahead of the synchronous core reset to
its end, and takes ``scan_en`` on its test pin, as
the group gates do; ``test_mode`` never forces it open, so scan capture loads
and tests its enable.

The enable is set at the first edge after the always-on branch sees any of:

- the registered ``s_axis_tvalid``;
- a core register access in flight, that is the synchronized AHB request
  differing from the core's acknowledge (on the way in or out);
- the synchronized core reset, which also forces it on.

It stays set while any unit is busy: the input writer (beats in the FIFO or a
burst being received), prefilter, coefficient and bank loader, tap build,
sequencer, engines, list unit, or the core registers (ready level not yet
risen, access executing or writing a coefficient, counter update), or while
``m_axis_tvalid`` is high. The units' registered busy flags reach
``chq_idle_control`` as one vector, so that all of the idle policy sits in that
module. It falls 16 ``clk_core`` cycles after the last cycle
with any of these: the trunk passes the 16th edge and stops from the 17th. All
state below the gate is then at rest, so the stop is invisible at the ports.

The input FIFO replaces the two-entry skid. Framing and ``s_axis_tready`` are
computed on the always-on branch exactly as in release 1.0, and
``s_axis_tready`` stays registered. The writer pops the FIFO only on an edge
that the idle gate passes (its registered enable, the port reset or
``scan_en``) and that the beat's input SRAM gate passes. An entry holds the
beat and its framing flags, and the writer counts the SRAM address itself. The
count steps after a stored beat without ``tlast`` and restarts after any other
beat. Because the FIFO pops in the order it was pushed, the count equals the
port's beat count of the beat being written. A burst that arrives
at idle with ``tvalid`` held has beat 0 taken at edge 0, the enable set at
edge 1, the trunk's first edge at edge 2 (which opens the SRAM gate) and its
first write at edge 3, so at most three beats wait. With four entries the FIFO
never holds ``s_axis_tready`` low, and an assertion checks this in every bench
run. The BURSTS and BADBURST events reach their counters as the writer pops the
beat that completes or breaks a burst, which is the cycle of release 1.0
whenever the trunk runs. For a given sample stream, ``s_axis_tready``, the LLR
stream and its timing, and the throughput are those of release 1.0.

A core register access that starts at idle reaches the core one ``clk_core``
cycle later than with the trunk running, while the gate opens, so it may take
one more ``clk_fabric`` cycle (see :doc:`interface`).

Power
-----

Every target of the requirements, the power ratios included, stands at SS
(0.63 V, 100 C). TT figures are given beside the SS ones, never in their
place. Release 1.0 budgeted idle power at 10% of full load at TT and measured
12.9% there, but 27.0% at SS (3.311 of 12.258 mW of standard-cell power,
estimate), against the limit of 15%. At 100 C its leakage is 2.18 mW at idle
and 1.50 mW at full load, 1.68 mW of the idle figure in the SLVT cells, and
1.13 mW of idle dynamic power is mostly the free-running trunk, taps and the
buffers below them (``runs/ss_power.rst``).

With D the idle dynamic power and k the factor on release 1.0's leakage, the
idle ratio is (D + 2.18 k) / (10.76 + 1.50 k). With D left at 1.13 mW, 15%
needs k at most 0.25, which no threshold voltage plan reaches at 850 MHz, so
idle power is cut in two ways. The idle gate stops the trunk and everything
below it whenever the block has no work, which leaves D near 0.3 mW, and the
flow keeps SLVT to the paths that need it. Idle is budgeted at 13% of
full-load standard-cell power at SS, against the limit of 15%, which needs k
at most about 0.55. At quarter load (one burst per 10,800 cycles) the engines
are busy about a quarter of the time, which gives about 13 + 0.25 x 87 = 35%
against the limit of 40%. Full-load power comes from the testbench's workload
as it stands and is never raised to improve a ratio.

Logic is mapped in all three threshold voltage flavours, and the flops and
clock cells are LVT. Setup repair first runs with SLVT kept out, so that its
flavour swaps go to LVT, and only the paths it leaves take SLVT. Hold buffers
are RVT. After routing, the first ECO round moves each SLVT logic cell to
LVT, and then each LVT logic cell to RVT, wherever the setup slack at its
output stays above 16 ps on the routed extraction, and the second and third
rounds repair what that leaves. Spare cells take no part in either step. The flavours of a cell differ only in their implant
layers, so a swap keeps every pin and wire. Multiplier and squarer operands come from registers that load only
with work, so they hold still while their unit is idle.

For static IR drop the SRAMs are taken to draw 1.5 mW for each 256x64 and
0.5 mW for each smaller one, with a limit of 3% for each rail. Figures that
rest on these values are estimates.

Hand-off margins
----------------

A chip team times the block flat in its own run, with its own clock tree and
extraction, where hold inside a block reads a few picoseconds worse than in
the block's own run. A metal-only ECO can only add load to the paths that it
touches. Every internal path therefore keeps at least 10 ps of setup slack at
SS and 10 ps of hold slack at every corner, beyond the specification's
uncertainty. Both stand as goals on ``hold_slack_ns`` and ``setup_slack_ns``
in ``signoff/chinquapin_common.toml``, which the release's and the ECO's
configurations include. The last hold repair of release 1.1 worked to 8 ps
of margin and came out about 3 ps lower on the next extraction, so the flow
works above the goals: hold repair after the tree to 16 ps, the global-route
repair to 24 ps of hold and 30 ps of setup, and the three ECO rounds to 16 ps
of setup and hold, with leakage recovery keeping 16 ps of setup. In the ECO
rounds every endpoint under 10 ps of hold on the extraction first gets a
buffer in front of its pin.

Metal-only ECO
--------------

An ECO after release changes metal and vias only. It adds, removes, moves,
resizes and re-flavours no cell, so repair, leakage recovery and tie removal
never run in it. The released RTL and scripts stay as they are, so make
rebuilds the released database. An ECO named ``NAME`` consists of:

=========================  ===============================================
file                       contents
=========================  ===============================================
``eco/NAME/*.patch``       changes to the RTL, testbench and documents,
                           which make applies to a copy of the project
``eco/NAME/edits.tcl``     the edits, a Tcl list of ``connect INSTANCE PIN
                           NET`` and ``disconnect INSTANCE PIN``
``eco/NAME/views/``        the ECO's LEF, Liberty models and SDCs
=========================  ===============================================

No tool computes a functional patch. The patched RTL is synthesized, and the
changed registers' fan-in cones are mapped by hand onto the nearest spares.
``make eco-views ECO=NAME`` runs the stage in ``build/eco/NAME``. It reads the
release's final database, applies the edits between ``global_route
-start_incremental`` and ``-end_incremental``, removes the wires of every
touched net, and routes them in detail around the kept wires. The router
can move untouched wires, clock nets among them, so the stage compares every
clock net's wires and vias with the release's, shape for shape, and also the
net's whole wire encoding word for word, which holds the router's patches,
and fails on any difference. Holding the clock nets as special nets while the router ran
gave it hundreds of false end-of-line markers, since the special wires lose
the patches and merging of the routed ones (``runs/eco_clock_hold.rst``). A
route that stops on a pin without an access point (DRT-1231) is started again
with that pin's net unrouted, unless it is a clock net. The stage then extracts, writes the
database, netlist, DEF and GDS, and writes the views from its own database,
one session a corner. Timing that the edits break is mended with spare
buffers and routing only.

``make eco-signoff ECO=NAME`` runs a whole signoff in the patched copy under
``signoff/chinquapin_eco.toml``. That configuration includes the
specification's limits and the release's common settings, and adds a
``[frozen]`` table (start: the release's final database; kept: base layers,
ports, pins, outline and clock tree), goals of zero added, removed, resized
and moved cells, and ``rebuilt`` entries for the ECO's committed views. The
copy's build folder is the release's, and it has no locked files beside it,
so its ``lock`` check has nothing to compare. The own checks then run on the
ECO's database.

Verification
------------

The self-checking testbench (``tb/chinquapin_tb.sv``) is written from this
specification and :doc:`interface`, and compares every LLR beat with the
reference model. Signoff's mutant check runs it against mutated RTL. In the
run of commit a0e5089 it caught 26 of 30 mutants over all modules (the bar is
85%) and 19 of 20 in control logic, and five mutants survive the testbench.
Each of them is killed by a directed test or an own check outside the
testbench, or proved equivalent, as the table gives. Signoff's mutant check
runs only the testbench, so it still lists all five. The tests of mutants 19,
21, 22 and 26 were each seen to fail on their mutant, applied as a patch from
``tests/cases``.

======  =======================================  ======================================  ==========================================
mutant  change                                   effect                                  test
======  =======================================  ======================================  ==========================================
19      ``chq_idle_control.sv`` line 34, bit 1   the trunk stops after 8 quiet cycles    directed test ``idle_count``, which
        of ``u_idle.idle_count``'s next value    instead of 16; every port behaves the   times each trunk stop against the last
        stuck at 1                               same for any idle count of one or more  cycle with work
21      ``chq_clock_gate.sv`` line 10, SE of     the operand registers load in cycles    ``make operand-isolation``: the RTL
        ``u_prefilter.u_operand_gate`` stuck     without a tap; every value is           assertion on operand isolation stops
        at 1, so that gate never stops           overwritten at the next tap before a    the workload run, which the check then
                                                 product register takes it, so no port   fails
                                                 sees it
22      ``chq_sram_256x64.sv`` line 27, in       the read register also reloads from     directed test ``sram_wrapper``, which
        ``g_engine[0].u_engine_copy.u_ring``,    the macro after an idle cycle; an       holds each wrapper's read data to the
        ``enable`` stuck at 1 in ``enable &      engine uses its sample only in the two  word of the last read
        ~write``                                 cycles after the read, before any such
                                                 reload
26      ``chq_list_unit.sv`` line 214, bit 0 of  the count rises with no push, so after  directed test ``list_fifo``, which
        the unlaunched sub-channel count stuck   every fourth burst a window can launch  checks both counts of the sub-channel
        at 1 at its adder                        one cycle later, with the same data     fifo at every trunk edge
                                                 and order
94      ``chq_control_counter.sv`` line 29, in   the count gate opens once more in the   ``make proofs``: equivalent, see below
        ``u_done_counter``, the reset value of   first cycle after a reset
        ``active`` flipped from 0 to 1
======  =======================================  ======================================  ==========================================

Mutant 94 is proved equivalent in two steps. ``scripts/mutant_proof.sh`` runs
a miter of the counter against the mutant (``tests/proofs``) by
property-directed reachability with both clock gates modelled, and proves that
from the first reset on the count never differs and ``busy`` differs only in
the first cycle after a reset. The same proof fails when the reset value of
the step is altered too. In that first cycle the core's ready level is still
low, because it rises only after sixteen quiet cycles (``chq_core_registers.sv``
line 78), so the idle gate sees work in both designs and nothing else reads
the done counter's ``busy``. This second step is reasoned from the RTL and not
proved.
