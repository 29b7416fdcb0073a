Top: clock slew at the tree
===========================

Sign-off holds every clock pin to 60 ps at TT, and the project's own check
holds it at every corner, SS included. Top run 9 read 67.9 ps at SS on its
extracted layout. Top run 11 built its tree to 45 ps on the placement
estimate and still read 80.3 ps at SS on its repaired global routes.

Cause
-----

The clock tree stage sizes each driver whose loads see more than the
target, one drive step a round, and reads the slews again after each
round. Those readings did not change from round to round::

    clock sizing round 1: 14 drivers sized, worst slew 66.2 ps at clkbuf_leaf_41_clk_regs/A
    clock sizing round 2: 14 drivers sized, worst slew 66.2 ps at clkbuf_leaf_41_clk_regs/A
    clock sizing round 3: 14 drivers sized, worst slew 66.2 ps at clkbuf_leaf_41_clk_regs/A
    clock sizing round 4: 2 drivers sized, worst slew 66.2 ps at clkbuf_leaf_41_clk_regs/A

A vertex's slew, read through ``slew_scenes_string``, is not brought up to
date by a change of the netlist or the parasitics, so every round judged
the slews of the first. The same 14 drivers were taken up three steps, to
``BUFx24``, whether or not they needed it. Run on the finished tree of
top run 11 with splitting added, the loop read 53.8 ps after each of its
four rounds, and 45.5 ps after its first once ``sta::find_delays`` was
called in the refresh.

The worst pin itself was on a net that sizing cannot mend. In top run 11
``clkbuf_4_5_0_clk_regs``, a ``BUFx24``, fed 20 leaf buffers spread over
35 by 20 um from one corner of them. On the global routes its net held 21
fF of wire and 14 fF of pins, and the slew rose from 34.6 ps at the
driver to 40.7 ps at the nearest leaf and 80.3 ps at the farthest. The
next worst nets read 59.6 ps and 59.2 ps.

Fix
---

``size_clock_drivers`` is now given ``sta::find_delays`` with its
refresh, so each round reads the slews of the round before it. Where a
driver is at its largest size and its loads still see more than the
target, ``split_clock_nets`` (``flow/ccu_top/clock_split.tcl``) gives it a
twin of the same master on the same input, divides its loads at the
median along their wider spread, sets each driver at the middle of its
own loads, and sizes again. Only buffers with at least four loads are
split, since a driver of one or two loads is slow for its wire, which a
twin does not shorten. The clock tree stage does both to 45 ps before the
branches are balanced. The ECO stage does both to 57 ps on the extracted
layout, where a split net has no parasitics until it is extracted again,
so each driver is split once a call there.

Results
-------

The trial built the clock tree and the global route of top run 11 again
from its placement with the changed scripts, on two threads, outside
make (``build/trial_cts``). Slew is the worst over every pin of the clock
network at SS, from the flow's own report.

======================================  ================  ==============
Figure                                  Top run 11        Trial
======================================  ================  ==============
sizing rounds                           14, 14, 14, 2     14, 7, 4, 1
drivers split                           --                3
slew after the tree (placement est.)    53.8 ps           45.0 ps
setup at SS after repair                +20.0 ps          +20.2 ps
hold at FF after repair                 +7.1 ps           +7.6 ps
slew on the global routes               67.3 ps           61.4 ps
slew after repair on the global routes  80.3 ps           58.8 ps
setup at SS after that repair           +5.5 ps           -1.1 ps
hold at FF after that repair            -16.7 ps          -4.8 ps
======================================  ================  ==============

The front of the ECO stage, the sizing and splitting on extracted
parasitics, was tried on the routed database of top run 9 and ran
without error (58.4 ps left on a trunk column, a net of two loads).

Open items
----------

Top run 11 was already routing when the cause was found, so it keeps its
tree. Routed and extracted (top run 11b), the same leaf read 76.4 ps at
SS, 73.8 ps at TT and 75.0 ps at FF (``make clock-slew``). The ECO stage
split that net and one other, but its detailed route crashed, so no
routed top carries the split. The trial was not routed,
and no routed database yet shows the tree built to 45 ps. The partition
trunk's columns read 58 ps at SS in top run 9 and are not split, since
each drives two pins over a 60 um wire.
