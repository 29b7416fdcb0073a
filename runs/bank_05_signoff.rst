Bank run 7: first whole sign-off run
====================================

``signoff run signoff/ccu_bank.toml`` ran in full on the routed partition
of run 7 (``build/ccu_bank/8_final.odb`` and ``ccu_bank.gds``), both modes,
every corner. It ended in SIGNOFF FAIL with 25 checks passed and three
failed::

    FAIL  ir           0 of 2 items passed, 458 s
            fail drop/VDD: 0.31968 % (at most 0.3), 2.01 mV at u_sram_1_u_macro_clock_buffer (31.428, 42.93)
            fail drop/VSS: 0.34 % (at most 0.3), 2.14 mV at u_sram_3_u_macro_clock_buffer (81.108, 42.66)
    FAIL  gatesim      0 of 24 items passed, 464 s
            fail synth/test=workload,seed=1: fails from ones: %Error: ccu_column_merge.sv:137: Assertion
            failed in ccu_tb.dut.u_column_0.credit_bound: ccu_column_merge: collector credits above the queue depth
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ccu_bank: run once with --record, and commit it
    SIGNOFF FAIL ccu_bank (not signed off): 25 passed; failed: gatesim, ir, record

Passed
------

===========================  ==========================================================
Check                        Figure (run 7)
===========================  ==========================================================
slack                        setup +0.174 ns (SS), hold +0.005 ns (FF), 36 of 36 items
clocks                       port skew 13.9 ps at SS (limit 58.8), clock slew 17.6 ps at TT
electrical                   worst slew 0.279 ns (limit 0.32), no pin over
placement                    12,048 cells, utilization 56.0%
drc                          0 violations, 11,244 markers in 14 rules that stock blocks break
lvs, routing, grid, macros   pass
equiv, rtl                   pass, 131 of 7,233 compare points on 20,000 random cycles
bench, coverage, mutants     pass (coverage 99.36% lines, 96.73% branches)
power                        10.8 mW at SS on the workload run, 9.69 mW of it in the SRAMs
===========================  ==========================================================

The input registers were feared to sit 34 ps after the mean arrival, but
sign-off reads 13.9 ps at SS, inside the 5% (58.8 ps) that it allows.

Gate-level simulation from all ones
-----------------------------------

Every run failed at its first clock edge, before reset could act. The
testbench declared ``rst_n`` and ``ring_rst_n`` low from time zero, so the
synchronizers' asynchronous clear, which is modelled on the falling edge,
never fired. With every flip-flop at one the synchronized core reset read
as released, and the column merge's credit count (all ones) broke its
bound. The starts from random states passed this edge only by chance. The
RTL is unchanged. The testbench now holds both resets high for 1 ps and
then asserts them, so that the clear acts from any start state.

Static IR drop
--------------

The two hot spots were the ``BUFx12`` that drives each SRAM's clock pin,
placed at the top of the channel between two macros, where one M2 rail
feeds it. The rest of the partition stayed under 1.1 mV. The run counted
the SRAMs at their Liberty power only (2.42 mW each on the workload).
A second run with ``power.macro_mw`` at 3.0 mW (added to the Liberty
figure, so 5.4 mW an SRAM) moved the worst point into the macros::

    fail drop/VDD: 0.38603 % (at most 0.3), 2.43 mV at u_sram_0/u_macro (9.44, 22.248)
    fail drop/VSS: 0.3819 % (at most 0.3), 2.41 mV at u_sram_1/u_macro (42.36, 21.864)

The macros draw through their M4 bars, which met only the core's M5
straps, one pair every 5.4 um. A quick comparison in ``analyze_power_grid``
on the floorplan with the four SRAMs alone at 3 mW gave a worst drop 2.7
times smaller with M5 straps of the SRAMs' own grid at a 1.35 um pitch.

Fixes for run 8:

- ``power.macro_mw`` is 0.58 mW, so that each SRAM counts exactly 3 mW on
  the workload (2.42 mW from Liberty plus 0.58 mW).
- The SRAM grid has its own M5 straps at a 1.35 um pitch, joined to M4
  and M6.
- Each SRAM's clock buffer is a ``BUFx4``, which drives the 25 fF pin within
  the slew limit.
- Each scan chain ends on a register that reset clears (``bank_rst_q`` and
  ``u_init.ready``), for the four-state reset simulation.
