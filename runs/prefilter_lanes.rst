Prefilter lanes and the starting utilization
=============================================

The sixth ``make signoff`` left two items open, both from the RTL of commit
bc298cc: signoff's RTL comparison paired 260 prefilter registers with the
wrong RTL bits, and the starting utilization was 54.55% against 54%.

Register names
--------------

The prefilter kept each antenna's operands, products, accumulators, totals
and quotients in two-element unpacked arrays, written in a ``for`` loop over
the two antennas. A Yosys run of ``read_slang``, ``proc`` and ``memory`` on
the prefilter alone shows what happens to them. Each array becomes a memory,
``memory_share`` merges the two constant-address write ports of the loop into
one port of double width, and ``memory_map`` makes one register named after
element 0:

.. code-block:: text

   $dff $memory\accumulator_real_carry[0]$1247 \accumulator_real_carry[0]
   $dff $memory\tie_i[0]$1539 \tie_i[0]
   $dff $memory\x_i[0]$1409 \x_i[0]

The netlist's ``accumulator_real_carry[0][40]`` is then bit 6 of element 1,
while signoff reads the RTL's name as bit 40 of element 0, which does not
exist. The prefilter now declares these registers inside the generate block
``g_lane``, one instance for each antenna, so that every register is a plain
vector with its own name (``g_lane[1].accumulator_real_carry[6]``), and the
three product rows are a packed array copied whole. Icarus still builds the
RTL (``scripts/xcheck.sh rtl`` passes), and the bench passes all 16 runs.

The operand-isolation assertion first moved into the lane as well. Verilator
then reported it failed in ``g_lane[1]`` in four runs, while the same
property over both lanes at module level, on a vector that each lane drives
in part, passes in all of them. The module-level property implies each
lane's, so the failure lies in how Verilator evaluated the copy inside the
generate block; its cause was not traced. The property stays at module
level. The
own operand-isolation script now reads ten prefilter registers, five for each
lane, and found no toggle while idle in the RTL runs of full load, quarter
load and idle (835,028, 415,868 and 98,561 toggles with work).

Cell count
----------

Synthesis runs ABC on each module in turn, and its result moves with the
order of the netlist that Yosys hands it, so an edit anywhere can move an
engine by a few hundred cells. Four syntheses of the full design ran side by
side at one thread each, each followed by the floorplan and
``scripts/start_utilization.py``. Counts are without buffers and ties, from
``scripts/cells_by_unit.py`` on the floorplan database:

=====================================  ========  ========  =========  ======  ===========
RTL                                    engine 0  engine 1  prefilter  total   utilization
=====================================  ========  ========  =========  ======  ===========
commit 7444e52, as committed           16,868    16,866    13,755     63,692  54.55%
prefilter lanes                        16,807    16,263    13,769     63,129  54.22%
prefilter lanes, one sort comparator   17,089    16,938    13,793     64,110  54.70%
per pair
the same at an ABC delay target of     17,089    16,938    13,793     64,110  54.70%
1,300 ps
=====================================  ========  ========  =========  ======  ===========

The first row repeats the sixth run's counts exactly, so synthesis is
repeatable on this machine. Comparing each pair of children once, and taking
the other order as its complement, halves the sort's comparators in the RTL,
yet came out 750 cells larger after ABC, so it was not kept. ABC's delay
target changes nothing here, since only its final buffering and sizing
commands read it. The seventh run uses the prefilter lanes with the engines
as committed (54.22%).

Note that the starting utilization has half a percent of room on either
side and the engines move by that much with unrelated edits. A later RTL
change must be checked against it before a rebuild.
