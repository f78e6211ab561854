Incremental ECO
===============

The ECO of the third ``make signoff`` run (commit 23d4f27) repaired the
extracted routed database and then destroyed every signal wire and routed
the block again from a fresh global route. That moved the worst paths by 20
to 35 ps each round and rebuilt the clock wires as well: setup came out at
-20.0 ps at SS, hold at -10.9 ps at FF, and clk_core insertion rose from
343.2 to 356.1 ps and skew from 54.5 to 75.5 ps.

Change
------

Commit b62abd7 splits the round into ``flow/scripts/eco.tcl`` and
``flow/scripts/eco_route.tcl``, driven by ``flow/scripts/eco.sh``:

- Repair runs on the extraction with margins of 10% for slew and
  capacitance, 10 ps for setup and 8 ps for hold, since only the nets that it
  touches are routed again. Clock nets are ``dont_touch``.
- New and resized cells are legalized with every other cell locked.
- A net is routed again only when it is new, its pins changed, or one of its
  cells is new, resized or moved. Resizing a register takes its leaf clock
  net along, and any other change to a clock net stops the stage.
- The incremental global route gives guides to those nets alone. The
  detailed route runs in a fresh session, and a route that stops on a kept
  pin without an access point (DRT-1231) is started again with that pin's
  net unrouted.
- ``make`` runs two rounds (``eco`` and ``eco2``). A round that changes
  nothing keeps every wire and skips the detailed route.

Trial
-----

One round ran at four threads on the route stage's database and extraction
of the third run, at commit b62abd7 with the fitted layer values of
``runs/estimate_correlation.rst``.

.. code-block:: text

   eco: 1311 clock nets kept as routed
   [INFO RSZ-0038] Inserted 351 buffers in 219 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   eco: 449 new or resized cells
   eco: 867 nets to route again, 0 wires removed, 71 of them leaf clock nets
   [INFO DRT-0199]   Number of violations = 8648.
   [INFO DRT-0199]   Number of violations = 434.
   [INFO DRT-0199]   Number of violations = 210.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   after the eco at slow: setup 10.1 ps, hold 19.3 ps
   after the eco at fast: setup 337.4 ps, hold 6.8 ps

The resizer had already removed the wires of the nets that it changed, so
the stage found none left to destroy. No pin lost its access point. The
report after extraction lists no slew, capacitance or fanout violator.
Insertion and skew come from ``scripts/clock_insertion.tcl`` on the round's
own extraction.

=========================  ============  ================  ================
third run's database       routed        ECO, every wire   incremental ECO
                                         rebuilt
=========================  ============  ================  ================
setup at SS                -49.6 ps      -20.0 ps          +10.1 ps
hold at SS                 +23.0 ps      +10.8 ps          +19.3 ps
hold at FF                 +8.9 ps       -10.9 ps          +6.8 ps
cells new or resized                     3,059             449
clk_core insertion, SS     343.2 ps      356.1 ps          344.3 ps
clk_core skew, SS          54.5 ps       75.5 ps           54.9 ps
DRC markers                0             0                 0
=========================  ============  ================  ================

The repaired figures survived the routing: the repair ended at +10.9 ps of
setup and +8.0 ps of hold on the extraction with new cells estimated from
global routes, and the round's own extraction read +10.1 and +6.8 ps. The
round took 7 minutes for repair and legalization and 69 minutes for the
detailed route, 15 of them in pin access and 48 in the router's passes over
the whole block, which it makes however few nets are open.

What was not checked
--------------------

The trial's figures are the flow's own timing with two corners loaded, not
signoff's. The second round did not run. Hold at FF rests on an 8 ps repair
margin and came out 1.2 ps below it.
