Holding the clock wiring in an ECO route
========================================

The metal-only ECO stage must leave every clock net's wiring as released,
while the detailed router may move untouched wires near the nets that it
routes. Three trials on release 1.1's final database (76,805 placed cells,
1,342 routed clock nets) tried to hold the clock nets as special nets, whose
wires the router only avoids. Each trial removed the wires of the first 40
signal nets whose pins lie within clock_tap_3's wiring, ran the incremental
global route for them, converted every routed clock net's wires and vias into
special wires, routed in detail, and then compared each clock net's wires
and vias with the start, shape for shape.

- Special wires from the path iterator, with the held nets' guides kept:
  the router stopped on ``DRT-0218 Guide is not connected to design`` for
  the held nets and routed nothing.
- The same with the held nets' guides removed: 224 markers after the first
  pass and 125 after the second, most of them ``eolKeepOut`` and ``EOL`` on
  M2 and M3. The third pass stopped on ``DRT-1231`` at a kept pin.
- The router's patches (RECT in the DEF) added as special boxes: 1,323
  markers after the first pass, 1,002 of them ``eolKeepOut`` on M2.

``odb``'s path iterator gives a routed net's segments and vias but not the
router's patches, and the router checks special boxes one by one, so the
ends of segments, vias and patches that the routed net merges read as
end-of-line faults that the router cannot mend by moving other wires.
Release 1.1's own second ECO round, which routes its changed nets around the
kept wires with no special nets, went from 56 markers to none in two passes.

The stage therefore routes only the touched nets around the kept wires, as
the release's ECO rounds do, and then compares every clock net's wires and
vias with the release's, failing on any difference. A clock net whose pin
loses its access point (DRT-1231) stops the stage instead of being rerouted.
The comparison first covered segments and vias only, since the path
iterator skips the router's patches. It now also compares each clock net's
whole wire encoding, opcode and operand, which holds the patches (``RECT``,
11,549 of them in the 1,440 clock nets of release 1.2). The clean release
database of the thirteenth run and the drill's final database from the
working build gave equal encodings for all 1,440 clock nets, read with the
stage's own functions, so the drill passes the stricter comparison.
Signoff's ``frozen`` check of the clock tree covers the tree's cells, places
and sinks beside it.

The trials ran on copies of the database with OpenROAD's Python interface;
the first one ran its pin access on one thread, because the command line's
thread count does not reach the router there, and the stage sets it in the
session.
