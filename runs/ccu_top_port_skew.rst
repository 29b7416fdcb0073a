Top: port skew from a far clock sink
====================================

Sign-off's ``clocks`` check holds every port register's clock arrival
within 58.8 ps (5% of the period) of the mean over the port registers.
Top run 11b failed it on one register::

    port_skew/eight_bank/SS/clk  0.081882 ns (at most 0.0588),
      u_front.u_ingress.port_event[64]$_DFFE_PP_/CLK at 0.6315, mean 0.5496; 1 of 395 port registers over

Cause
-----

The register's clock came from ``clkbuf_leaf_65_clk_regs`` through two
buffers in series, ``max_length5656`` and ``wire5655``::

    reg at 91638 134190 clk net net5536
      net net5536 loads 1 driver wire5655 BUFx3_ASAP7_75t_SL at 61290 134460
      net net5537 loads 1 driver max_length5656 BUFx3_ASAP7_75t_SL at 27594 135270
      net clknet_leaf_65_clk_regs loads 5 driver clkbuf_leaf_65_clk_regs BUFx8_ASAP7_75t_L at 27108 135000

The tree builder had put the register in the cluster of a leaf 64 um away,
and the clock tree stage's wire length repair (``repair_clock_nets
-max_wire_length 50``, 25 nets and 50 buffers in top runs 11 and 12) then
split that leaf net twice. The branch balancing works on the mean of a
branch, so one register behind two extra buffers stays late. Eight
registers of the top were driven by such buffers.

Fix
---

The clock tree stage now moves every register that is driven by a repair
buffer, or lies more than 40 um from its leaf, to the nearest leaf buffer
of the same tree (the same clock gate, or the ungated tree), and removes
the repair buffers left without loads. This runs after the wire length
repair and before the balancing. The ECO does the same on a routed top
whose tree was built before the change (top run 12).

Results
-------

Clock arrival at SS on the placement estimate, after the tree stage,
over the registers with a timed path to or from a data port, by a script
outside make (``build/trial_cts13``, the tree stage on top run 12's
placement on three threads).

================================  ==================  ==================
Figure                            Top run 12 tree     With the move
================================  ==================  ==================
registers moved, buffers removed  --                  8, 5
mean port register arrival        564.9 ps            564.7 ps
latest port register              663.9 ps            596.8 ps
latest after the mean             99.0 ps             32.1 ps
worst clock slew at SS            45.0 ps             45.0 ps
setup, hold at SS after repair    +20.2 ps, +12.0 ps  +20.2 ps, +12.3 ps
================================  ==================  ==================

The latest port register is now ``u_collector.egress_north``. The figures
rest on the placement estimate. The routed skew is sign-off's to measure,
and no routed top has this tree yet.
