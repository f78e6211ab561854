Spare cells in the release flow
===============================

The spares were tried on release 1.1's synthesized netlist and floorplan,
which release 1.2 keeps, with the flow of commit add3e89 taking shape in
four short runs of the global, placement and clock tree stages. Each run
stopped on one fault, which the next one fixed.

Placement of the clusters
-------------------------

An 18 um grid centred in the core has 10 by 7 points. Fifteen of them fall
in a macro halo or a channel blockage, with a micron of margin round a
cluster's row, which leaves 55 clusters. The global stage reported::

    spares: 55 clusters on a 18 um grid of 10 by 7, 15 points in keep-outs, flops 53 on clk_core and 2 on clk_fabric

The two ``clk_fabric`` flops are the clusters among the AHB slave's
registers. With the spares counted, the starting utilization is 54.45%
(9,346.8 um2 of cells, 77.8 um2 of them spares) against the band of 53.5 to
54.5%, where release 1.1 read 54.10%. ``check_floorplan.py`` passed 51 of 51
items on the placed database, with no cell in a halo.

Faults found on the way
-----------------------

The first global stage stopped with
``global: supply pin spare_1_0_inv_0/VDD is unconnected``, because
``dont_touch`` also stops ``global_connect``. The stage now sets it after the
supplies are connected.

Holding the spare flops in ``dont_touch`` through the placement stage's
electrical repair stopped it with ``Load pin 'spare_1_5_flop/SE' is
dont_touch. Cannot insert a buffer`` and ``RSZ-3006``, since the repair
buffers ``scan_en``. The spare flops now stay free in repair.

Signoff's structure check on the placed database could not read the
netlist: ``Cannot add cell `spare_0_3_low' because a signal with the same
name was already created``. The tie cell and its net had the same name. The
tie cell's role is now ``tie``, and its net keeps the name
``spare_<column>_<row>_low``.

At the clock tree stage the restitch's repair of the long scan nets made
``spare_3_3_flop`` an SDFHx2. The spare flops are now held in ``dont_touch``
during that repair alone, which then buffers the net instead.

After these fixes signoff's ``structure``, ``equiv`` and ``crossings`` checks
passed on the placed database with the spares in (``--only``, with the
database named in a scratch configuration), and ``signoff run --early``
passed on the globally placed one.

Not checked here
----------------

The spares' effect on routing, timing and power was judged only by the
thirteenth ``make signoff`` (:doc:`thirteenth_make_signoff`).
