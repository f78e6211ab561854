Estimate correlation
====================

The route stage of the third ``make signoff`` run (commit 23d4f27) repaired
setup to +12.7 ps on global-route parasitics, read -17.7 ps after the repair
was legalized, and came out at -49.6 ps on the extraction of the detailed
route. The repair therefore aimed at delays about 30 ps shorter than routing
gave. This record compares the two parasitic views on the same nets and sets
the estimate's layer values from the comparison.

Method
------

The routed database of that run (``route.odb``) was read with its netlist as
routed, globally routed again with the route stage's layers and adjustment,
and estimated with ``estimate_parasitics -global_routing -spef_file``. The
estimate was compared net by net with the route stage's extraction
(``route.spef``, 77,510 nets in both). Wire length by layer and via count by
cut were then read from the ECO's final DEF of the same run and fitted by
least squares to that run's ECO extraction (47,282 nets with at least 1 um of
wire, clock nets with non-default rules left out). The resistance fit is
exact to 0.1% rms, since the extractor's resistance is linear in length. The
capacitance fit has 11.6% rms, from coupling that depends on the neighbours.

=====  ==========================  ==========================
layer  platform value              fitted to the extraction
       (kohm/um, fF/um)            (kohm/um, fF/um)
=====  ==========================  ==========================
M2     0.0462, 0.185               0.0297, 0.190
M3     0.0363, 0.154               0.0313, 0.174
M4     0.0203, 0.189               0.0180, 0.191
M5     0.0193, 0.172               0.0190, 0.193
M6     0.0119, 0.176               0.0119, 0.150
M7     0.0125, 0.147               0.0125, 0.187
=====  ==========================  ==========================

Via resistances came out within 5% of the platform's (V1 to V3 0.0175 to
0.0178 kohm, V4 and V5 0.0122, V6 0.0086). The fitted values are set in
``flow/scripts/constraints.tcl`` after the platform's, so every stage that
estimates from global routes uses them.

Result
------

Estimate over extraction, summed over the nets of each size class (classes
by extracted capacitance and resistance, at the 50th, 80th, 95th and 99th
percentiles):

=================  ============  ============  ============  ============
size class         capacitance,  capacitance,  resistance,   resistance,
                   platform      fitted        platform      fitted
=================  ============  ============  ============  ============
smallest half      2.15          2.27          1.66          1.49
50th to 80th       1.09          1.17          1.18          1.02
80th to 95th       0.96          1.04          1.08          0.95
95th to 99th       0.91          1.01          1.04          0.90
largest 1%         0.87          0.98          1.17          0.99
clock-like nets    0.96          1.04          1.16          1.01
=================  ============  ============  ============  ============

The smallest nets stay overestimated, because a global route counts at least
one routing cell of wire. Those nets carry little delay.

=============================  ==============  ==============  ==============
worst slack on the same        setup, SS       hold, SS        hold, FF
database
=============================  ==============  ==============  ==============
extraction                     -49.6 ps        +23.0 ps        +8.9 ps
estimate, platform values      -17.7 ps        +27.4 ps        +11.9 ps
estimate, fitted values        -41.4 ps        +30.7 ps        +13.4 ps
=============================  ==============  ==============  ==============

The gap in worst setup slack falls from 31.9 to 8.2 ps. The worst endpoint
under the estimate was ``g_engine[1].u_engine/list_path[245]``, as under the
extraction; with the platform's values its capture clock read 14 ps later and
its data 19 ps earlier than extracted. Hold was not brought closer, and it
is repaired with its own margin.

What was not done
-----------------

The fit comes from one run of this block and was not checked on another
database. Wires under the trunk's non-default rule were left out of the
fit, and the clock estimate still uses M5's values for every clock wire.
The placement-stage estimate (``estimate_parasitics -placement``) keeps the
platform's average signal values.
