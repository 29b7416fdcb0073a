Scan flush and reset simulation
===============================

Two checks of the project run on the placed databases of bank run 5 and top run 5. The scan flush
shifts a random stream through every chain of a level and compares each scan output bit with the
scan input of one chain length earlier. The reset simulation holds the bank in reset with every
input known and reports any control output that is unknown. Both simulate in Icarus, four-state,
with the kit's cell models.

Method
------

``scripts/scan_flush.tcl`` writes the netlist of a database with ``write_verilog`` into
``build/checks/``. It then traces each chain back from its ``scan_out`` bit through buffers and
inverters to ``scan_in``, counts the SDFH flip-flops and the inversions (every SDFH inverts,
because it has only QN), and stops on any other cell, an open net or a chain that starts at the
wrong port. Every SDFH of the level must lie on one of the traced chains. The testbench
``tests/scan_flush_tb.sv`` reads the chain table, sets ``scan_enable`` and ``scan_mode`` high, runs
both clocks in phase at 100 MHz and holds every other input at a known value. For each chain it
shifts twice the length of the longest chain plus 64 cycles, so at least the chain length plus
64 bits are compared on every chain, and an unknown output counts as a mismatch.

``tests/reset_xsim_tb.sv`` drives ``ccu_bank`` at 850 MHz with every input low and ``bank_rst_n``
held low for 43 cycles, the specification's minimum reset length, then runs 1,200 cycles after the
release. From the third clock edge of the reset on, it checks ``req_credit``, ``rsp_valid``,
``count_corrected``, ``count_uncorrectable`` and both ``scan_out`` bits at every cycle, with
``scan_enable`` and ``scan_mode`` low. It also counts the ``req_credit`` pulses after the release,
which must be 8, so that a bank that never leaves reset cannot pass.

The kit ships its cell models in RVT only. The LVT and SLVT cells of the netlist are renamed to
their RVT twins, which have the same function. A run-time copy of the sequential models gives the
flip-flop outputs 50 ps, because flip-flops behind an ICG get their clock edge a few delta cycles
late in a zero-delay netlist and would otherwise take the new value of their source. The kit's
ICG model is used as it is. ``tests/fakeram_256x64.sv`` follows the kit's SRAM model (read data
unknown when not enabled, the array corrupted by an unknown address or write enable), but it stores
the write data, where the kit's model ORs it into the stored word. Icarus prints three
``sorry: ifnone`` notes for the asynchronous flip-flop's timing paths, which a zero-delay run does
not use.

Results
-------

========================  ======================================  ======  =====  ===========================
Command                   Chains or outputs                       Cycles  Time   Result
========================  ======================================  ======  =====  ===========================
``make scan-flush-bank``  chains 0 and 1, 1,133 flip-flops each   2,330   79 s   pass, 0 of 1,198 bits
                          (2,266 SDFH), odd inversion count                      differ on each chain
``make scan-flush-top``   chains 16 to 19 (2,792, 2,792, 2,792,   5,648   938 s  pass, 0 mismatches
                          2,791) and 20 (122), 11,289 SDFH
``make reset-xsim-bank``  req_credit, rsp_valid, count_*,         1,243   6 s    fail, ``scan_out`` unknown
                          scan_out
========================  ======================================  ======  =====  ===========================

Times are wall-clock on one thread, netlist writing and compilation included. The bank's scan
flush took 68 to 84 s over three runs, and the top's 855 and 938 s over two. The top runs
with empty models of the eight partitions, so its chains 0 to 15, which pass through the banks
and the clamps, are not flushed there. No chain holds an inverter or a cell other than a buffer
between flip-flops.

The reset simulation printed::

    req_credit           known in all 1241 checked cycles
    rsp_valid            known in all 1241 checked cycles
    count_corrected      known in all 1241 checked cycles
    count_uncorrectable  known in all 1241 checked cycles
    scan_out[0]          unknown in 1241 of 1241 checked cycles, first after edge 3
    scan_out[1]          unknown in 1241 of 1241 checked cycles, first after edge 3
    req_credit pulses after reset: 8
    RESET XSIM FAIL: 2 checks

The chains of bank run 5 end on ``u_pipeline/read_operands[20]`` and
``u_pipeline/check_record[25]``. Both are data registers without a reset, and an idle bank never
loads them, so ``scan_out`` carries an unknown value in functional mode for as long as no update
runs. The stitching in the bank's scan stage must end each chain on a flip-flop with a synchronous
reset (298 of the 2,266 have one) to cure this. The chains of the top end the same way (for
example ``u_ring.request_data[26]`` on chain 20), so its ``scan_out`` ports can be expected to be
unknown after reset as well, which the four-bank netlist simulation would report at the ports.
This was not simulated. The miss stands open.

The same testbench on the synthesized bank netlist (``build/ccu_bank/1_synth.v``, compiled by hand
with the same models), where the RTL still ties ``scan_out`` low, passed with all six outputs known
and 8 credit pulses, so the unknown comes from the chain stitching alone.

Bad inputs
----------

Each check was run once on a copy of the bank's netlist edited by a case from ``tests/cases/``,
with the case as the last argument of the script, and failed.

=============================  =========================================  ===============================================
Case                           Edit                                       Result
=============================  =========================================  ===============================================
``ccu_bank_broken_chain.sed``  scan input of ``u_init.req_credit`` tied   ``SCAN FLUSH FAIL``, chain 1 600 of 1,198 bits
                               low                                        differ, chain 0 clean
``ccu_bank_open_credit.sed``   data input of ``u_init.req_credit`` open   ``RESET XSIM FAIL``, ``req_credit`` unknown in
                                                                          1,241 cycles, 0 credit pulses
=============================  =========================================  ===============================================

The commands were::

    scripts/scan_flush.sh build/ccu_bank/5_place.odb build/checks/scan_flush_bank_broken_chain "0 1" "" \
      tests/cases/ccu_bank_broken_chain.sed
    scripts/reset_xsim.sh build/ccu_bank/5_place.odb build/checks/reset_xsim_bank_open_credit \
      tests/cases/ccu_bank_open_credit.sed

Not checked
-----------

The simulations have no timing, so shift hold is left to the ``scan_shift`` mode of sign-off. Only
one seed was run. The chains of the top through the partitions and clamps, and the top's own reset,
were not simulated. The chain order is not compared with the stitching plan, only the chain
lengths, inversions and bit-for-bit shift.

Whole hierarchy
---------------

The scan flush and the reset simulation were extended to the top with the
partitions as their final netlists (``make scan-flush-full``,
``make reset-xsim-top``), and the clamp simulation was added
(``make clamp-xsim``). The scan flush traces each chain of the top through
the clamps into each ``u_bank_n`` with the partition's own chain table, and
fails if a north chain (8 to 15) does not pass exactly one clamp or any
other chain passes one. The clamp simulation replaces ``u_bank_4`` to
``u_bank_7`` by a model whose 137 outputs are always unknown, runs four-bank
traffic from the ports for about 6,000 cycles after a 50 ns reset, and reads
every flip-flop and clock-gate latch of the top and of ``u_bank_0`` to
``u_bank_3`` and every output port after each ``clk`` edge. Registers
without reset are given a random value in mid-reset, because their unknown
power-up state is not a clamp leak and otherwise fails every cycle.

=========================  =================================================  ========  ==================================
Command                    Databases                                          Time      Result
=========================  =================================================  ========  ==================================
``make reset-xsim-top``    top run 5 placed, bank run 7 final                 39 s      fail, 13 of 21 ``scan_out`` bits
                                                                                        unknown (chains end on data
                                                                                        registers)
``make reset-xsim-bank``   bank run 9 final                                   6 s       pass, 8 ``req_credit`` pulses
``make reset-xsim-top``    top run 8 placed, bank run 9 final                 81 s      pass, every output known
``make clamp-xsim``        top run 8 placed, bank run 9 final                 522 s     pass, 5,965 cycles, 20,517 state
                                                                                        elements, 3,370 events, 1,692
                                                                                        egress beats
``make scan-flush-full``   top run 8 placed, bank run 9 final                 1,156 s   pass, 21 chains, 0 mismatches
=========================  =================================================  ========  ==================================

The first ``reset-xsim-top`` run found the top's own chains ending on data
registers, as the partition's had; the top's stitching now ends each chain
on a synchronous-reset register. The bad inputs in ``tests/cases`` each
failed their check in the way named by the ``-bad`` targets: a broken
clamp on chain 10 (596 of 1,198 bits wrong), ``s_axis_tready`` left
undriven (unknown in all 401 cycles), and an open clamp on a counter and on
a scan output (an unknown at ``u_control.corrected_events[5]`` and at
``scan_out[12]``). None of these has run on a routed top.
