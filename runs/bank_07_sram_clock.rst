Bank runs 10 and 11: SRAM clock buffers
========================================

Bank run 9 is signed off, but the project's clock slew check fails on it at
SS. Each SRAM's clock pin is driven by a ``BUFx4`` of its own, and the
25 fF pin and its short wire give that buffer 88.0 ps of output slew at SS
against the 60 ps of the check (58.7 ps at TT, 44.1 ps at FF)::

    ccu_bank functional SS clk: worst 88.0 ps at u_sram_2_u_macro_clock_buffer/Y over 3219 pins (limit 60 ps) fail

Both runs start from bank run 9's placement, since the stages up to
placement have the same inputs, and change only the clock tree stage.

Bank run 10: a ``BUFx8``
------------------------

With a ``BUFx8`` for each SRAM clock, the tree and the routed partition read
well within the limit, and the router ended with 0 violations::

    repaired slow: WNS 173.3 ps, TNS 0.0 ps, hold 22.5 ps, clock slew 54.2 ps at clkbuf_4_0_0_u_queue\/g_entry\[7\].entry_clk/A (3219 pins)
    ccu_bank functional SS clk: worst 54.4 ps at clkbuf_4_0_0_u_queue\/g_entry\[6\].entry_clk/A over 3219 pins (limit 60 ps) pass

The worst pin is now the input of a queue entry's gated branch, and the
SRAM clock buffers read 45 ps or less. The sign-off run, however, failed on
static drop::

    FAIL  ir           1 of 2 items passed, 896 s
            fail drop/VDD: 0.30429 % (at most 0.3), 1.92 mV at u_sram_1_u_macro_clock_buffer (31.536, 42.93)

Bank run 9 read 1.70 mV (0.270%) at the same buffer. The drop lies on the
buffer itself and the cells beside it. The buffers of ``u_sram_1`` and
``u_sram_3`` were legalized into the channel between two macros, at the
height of the clock pin (y = 42.66 um), where the rows are fed only along
their M1 and M2 rails. The buffers of ``u_sram_0`` and ``u_sram_2``, which
the legalizer had moved above their macros to y = 45.09 um, read 0.87 and
0.67 mV. The run was stopped after 26 checks had reported, all passing but
``ir``; ``mutants`` and ``record`` did not run, and no figure of it was
recorded.

Bank run 11: the ``BUFx8`` above the macro
------------------------------------------

Run 11 places each SRAM clock buffer in the first row above its macro's
halo (y = 45.09 um for all four), at commit 08dba83, and routed to 0
violations in 1 h 22 min on three threads. Its sign-off run, in a checkout
of that commit, gave SIGNOFF PASS in both modes at every corner, and its
figures were recorded in ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 851 s
    SIGNOFF PASS ccu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The project's clock slew check passes at every corner (functional mode,
which has the same tree as scan shift)::

    ccu_bank functional SS clk: worst 57.9 ps at clkbuf_4_0_0_u_queue\/g_entry\[6\].entry_clk/A over 3219 pins (limit 60 ps) pass
    ccu_bank functional TT clk: worst 49.7 ps at clkbuf_4_0_0_u_queue\/g_entry\[6\].entry_clk/A over 3219 pins (limit 60 ps) pass
    ccu_bank functional FF clk: worst 47.6 ps at clkbuf_4_0_0_u_queue\/g_entry\[6\].entry_clk/A over 3219 pins (limit 60 ps) pass

=======================  ===================  ===================  ===================
Figure                   Run 9                Run 10               Run 11
=======================  ===================  ===================  ===================
clock slew, SS (own)     88.0 ps              54.4 ps              57.9 ps
setup slack, SS          +0.179 ns            not recorded         +0.181 ns
hold slack, FF           +0.001 ns            not recorded         +0.001 ns
worst drop ``VDD``       1.70 mV (0.270%)     1.92 mV (0.304%)     0.85 mV (0.135%)
worst drop ``VSS``       1.71 mV (0.272%)     not recorded         1.01 mV (0.161%)
power, SS, workload      13.11 mW             not recorded         13.12 mW
sign-off                 PASS                 FAIL on ``ir``       PASS
=======================  ===================  ===================  ===================

The worst ``VDD`` drop is now at ``u_sram_0``'s buffer, 0.85 mV. Hold in
the partition keeps only 0.8 ps at FF, as in run 9. The worst clock slew
is at the input of a queue entry's gated branch, 2.1 ps under the limit
at SS. The top of top run 9 was built on bank run 9's views and has not
yet been built on bank run 11's.
