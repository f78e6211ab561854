Trunk width and the W.3 rules
=============================

signoff's drc check on the fifth run's final database (commit 56b31bc) failed
on two rules that stock blocks do not break:

.. code-block:: text

   fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (151.13, 80.40) in chinquapin, (151.68, 80.40) in chinquapin, (159.28, 103.18) in chinquapin and 1 more; stock blocks have none
   fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (159.06, 86.06) in chinquapin, (159.06, 85.74) in chinquapin; stock blocks have none
   note: the deck ran on 50 of the die's 247 windows; --seed draws others

The markers are the two ends of short M6 and M7 pieces 64 nm wide, which is
the width that the trunk's non-default rule gave both layers (twice the
minimum of 32 nm). The rule of the kit forbids an end of 64, 128, ... nm. A
long trunk wire mostly ends in a via pad of another size, so only the short
jogs showed, and the second run's check had drawn windows without them. The
DEF of the fifth run has 201 nets under the rule, with 458 um of M6 and 21 um
of M7 among them.

The first ECO round now gives those nets a rule at minimum width with the
double spacing kept, removes their wires and routes them again on their
guides (commit 19f35d3). A trial of that round ran on the fifth run's second
ECO database at three threads:

===========================  ========  ========
figure                       before    after
===========================  ========  ========
setup at SS, own extraction  +46.0 ps  +45.1 ps
hold at FF, own extraction   +5.5 ps   +5.9 ps
router markers               0         0
clk_core insertion           323.0 ps  322.6 ps
clk_core skew                54.6 ps   54.6 ps
===========================  ========  ========

Halving the width on M6 left insertion where it was, because the narrower
wire also has less capacitance. The DRC deck was not run on the trial.
