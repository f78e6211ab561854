ECO drill
=========

The drill is a small late change of function that is meant to be mapped by
hand onto the spare cells of the routed layout as a metal-only ECO. It adds
bit 4 to STATUS (0x204), which is set one ``clk_core`` cycle after the event
at which BADBURST counts a malformed burst and is cleared by the core reset
only. The flag is one flop in ``chq_core_registers`` on the ungated clock
below the idle gate, written as a hold multiplexer, and the read select
places it beside the four busy bits.

The released design does not carry this change. Its RTL, testbench and
documents stay as they are, and the change exists only as the patches below,
which a build applies to a copy of the project. The reference model computes
LLRs and window statistics only and has no register reads, so it needs no
patch.

=====================  ==================================================
patch                  change
=====================  ==================================================
``rtl.patch``          ``rtl/chq_core_registers.sv``: the flag flop and
                       STATUS bit 4
``bench.patch``        ``tb/chinquapin_tb.sv``: STATUS expectations with
                       the flag, and a core reset that must clear it
``documents.patch``    ``doc/interface.rst`` and ``doc/specification.rst``:
                       STATUS bit 4 and what clears it
=====================  ==================================================

The drill belongs to release 1.2. Its edits name nets of the netlist that
release 1.2's RTL synthesized to (``_1708_``, for example), and
``documents.patch`` applies to that release's documents. It therefore runs on
a build of commit 72e4d2e, with ``make signoff`` and then ``make drill`` in a
clone of that commit, as recorded in ``runs/drill.rst``. Release 1.3 changed
the RTL, and its synthesized netlist gives the same names to other nets
(``_1219_``, the next state of STATUS response bit 4 in release 1.2, feeds
bit 5 there), so the drill is not run on it.

The patches apply at the top of a copy with ``git apply`` or ``patch -p1``,
in any order. ``make eco-views`` runs the ECO stage on the release's final
database with ``edits.tcl`` in ``build/eco/drill`` and writes the drill's
views, which are committed in ``views/`` here. ``make drill`` also applies
the patches to a copy in ``build/eco/drill/project``, synthesizes its RTL
for the equivalence check, runs a whole signoff in the copy under
``signoff/chinquapin_eco.toml`` and the own checks on the drill's database.

Testbench
---------

The patched testbench expects STATUS bit 4 clear after every core reset and
at the start, set after the malformed bursts of the ``malformed`` run and the
short burst of the ``core_reset`` run, still set after the good bursts that
follow and after writes to STATUS, and clear again after a last core reset at
the end of the ``core_reset`` run. The final STATUS check of every run
expects the flag exactly when the run dropped a malformed burst since its
last core reset.

``tests/cases/drill/`` holds two damaged versions of the change, each a patch
to apply after ``rtl.patch``. ``no_clear.damage.patch`` drops the reset branch
of the flag and ``no_set.damage.patch`` never sets it. ``expected.txt`` gives,
for each, the damaged input's name and a message that the patched testbench
prints when it fails on it.

These results come from ``signoff run signoff/chinquapin.toml --only
design,bench`` on copies of the project with the patches applied.

=====================================  =========================================
copy                                   bench result
=====================================  =========================================
all drill patches                      12 of 12 runs pass
``bench.patch`` only                   ``core_reset`` and ``malformed`` fail
all patches and ``no_clear``           ``core_reset`` fails
all patches and ``no_set``             ``core_reset`` and ``malformed`` fail
=====================================  =========================================

Mapping onto spares
-------------------

``edits.tcl`` maps the change onto two clusters beside the register block,
ten gates and one flop. Synthesis folds the synchronous core reset into each
register's next-state logic, and the malformed-burst counter's own
next-state net already carries the event without the reset. The core reset
itself is taken from a leaf of its buffer tree beside cluster 3,5, with
480 ps of setup slack. The first mapping rebuilt it from the reset
synchronizer's second stage, and that load took the block's worst setup path,
from that stage to a list-unit clock gate's enable, from +15.9 to +4.1 ps at
SS on the drill's extraction.

=============================  =======================================================
spare                          function
=============================  =======================================================
``spare_3_5_nor2_0``           flag and not reset (the hold term), from the flop's QN
``spare_3_5_nor2_1``           not (event and not reset, or the hold term)
``spare_3_5_nand2_0``          its inverse, the flag's next state
``spare_3_5_flop``             the flag, on its tap's free net below the idle gate
``spare_3_5_nand2_1``          the flag, from the flop's QN
``spare_3_6_nand2_0``,         the STATUS select (index 6, 2 and 1 low, from the index
``spare_3_6_nand2_1``,         registers' QN) with the flag
``spare_3_6_nor2_0``
``spare_3_6_inv_0``            index bit 0
``spare_3_6_aoi22``,           response bit 4 = its old next state, or the select and
``spare_3_6_inv_1``            the flag
=============================  =======================================================

The response register's D pin moves from its old next-state net to the new
one. Every other spare of the two clusters keeps its input on the tie.
