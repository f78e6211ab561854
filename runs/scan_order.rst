Scan order
==========

The repair stage of the third ``make signoff`` run (commit 23d4f27) found
1,760 hold-violating endpoints at FF and inserted 2,083 hold buffers, and the
second run's ECO, with a 25 ps hold margin, added 4,151 more (3.5% of the
area). Most of them sat on scan paths, from one flop's QN to the next flop's
SI. Two causes were read from the placed databases:

- Neighbours in a chain hung under different clock gates or taps. Of 9,274
  links, 577 shared a leaf buffer and 6,613 were farther apart than one tap
  site, so the skew between them ate the short path's hold margin.
- ``flow/scripts/global.tcl`` meant to walk the flops band by band in a
  serpentine, but its outer sort took the position in x as the main key and
  the band only broke ties. Links averaged 36.0 um, which gave long scan nets
  driven by SDFHx1 outputs and, at the place stage, 755 slew violations and
  1,468 buffers.

Fixes
-----

Commit 805f164 sorts by band first. On the scan database of commit
b62abd7 the mean link from driver to SI pin fell from 36.0 to 2.1 um, and the
place stage of the fifth run found 257 slew violations and inserted 733
buffers, against 755 and 1,468.

Commit 1120eb3 adds ``flow/scripts/restitch.tcl``, which ``cts.tcl`` runs once
the tree is built and balanced. It groups the scan flops by clock branch
(leaf net, then gate or free tap buffer, then tap site), orders the groups by
nearest centre and each group's flops in a short serpentine, keeps chain 0 to
the ``clk_fabric`` flops, and cuts the ``clk_core`` walk into seven chains
where neighbours share the fewest clock levels. Scan nets longer than 20 um
are buffered.

Trial
-----

The tree and repair stages ran at four threads on the placement of the third
run, once with the new script and once without it as a control (the tree at
four threads came out slightly different from the run's own at eight).

====================================================  ============  ============
placement of the third run                            control       reordered
====================================================  ============  ============
hold endpoints below zero at FF after the tree        426 (309 SI)  260 (11 SI)
hold endpoints in repair (10 ps margin)               1,825         494
hold buffers inserted                                 2,163         1,067
setup at SS before repair                             -61.8 ps      -50.6 ps
setup at SS after repair                              +0.1 ps       +3.1 ps
hold at FF after repair                               +7.9 ps       +8.8 ps
design area after repair                              13,244 um2    13,073 um2
scan net length (half perimeter)                      372,931 um    60,982 um
links sharing a leaf buffer                           577           8,389
chain lengths                                         92, 1,312,    92, 1,300
                                                      1,313 x 6     to 1,327
====================================================  ============  ============

``scripts/check_floorplan.py`` passed its 51 items on the reordered tree and
repair databases, and ``scripts/scan_shift.sh`` flushed all eight chains on
a netlist written from the repaired database.

Not checked
-----------

Hold misses on SRAM data inputs rose from 117 to 249 endpoints, because QN
nets lost their long scan loads and became faster, and the hold buffers on
SRAM pins rose from 254 to 418. The trial stopped after repair, so routing
and the ECO with the new order come first in the fifth ``make signoff`` run
(commit 56b31bc). The
shift simulation is zero-delay and shows that the chains connect, not that
they meet hold in shift mode. The script uses the resizer's
``rsz::repair_net_cmd`` for the long scan nets.
