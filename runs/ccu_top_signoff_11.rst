Top run 11b: the first clean route, and its sign-off run
========================================================

Top run 11b is top run 11 with its clock tree and global route built
again, routed to the router's own end (record
`ccu_top_route_convergence.rst`_), on the views of bank run 12. Its ECO
stage crashed in its detailed route, so ``7_route.odb`` was copied to
``7_2_eco.odb`` by hand and the finish stage and GDS ran on it
(``make gds-top -o eco-top``). Everything below rests on that routed
database without ECO. The flow was at commit 5d7a977 through routing and
at commit 08a5857 for the finish stage.

Sign-off
--------

``signoff run signoff/ccu_top.toml -j 8 --record`` ran in full on 8
cores, beside the project's own checks::

    OPEN  electrical   10 of 19 items passed, 636 s
    OPEN  slack        48 of 54 items passed, 657 s
    FAIL  lvs          7 of 8 items passed, 965 s
            fail pending/*: nothing fails under the pending row ccu_top:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 1285 s
            fail pending/*: nothing fails under the pending row ccu_top:routing: remove the row
    FAIL  clocks       20 of 24 items passed, 1286 s
            fail port_skew/eight_bank/SS/clk: 0.081882 ns (at most 0.0588), u_front.u_ingress.port_event[64]$_DFFE_PP_/CLK at 0.6315, mean 0.5496; 1 of 395 port registers over

    FAIL  drc          3 of 4 items passed, 3541 s
            fail pending/*: nothing fails under the pending row ccu_top:drc: remove the row
            note: the deck ran on 212 of the die's 1056 windows; --seed draws others

``routing``, ``lvs`` and ``drc`` now pass on every item, and fail only
because ``signoff/pending`` still listed them. The three rows are removed.
The kit's deck ran on a drawn fifth of the windows, as sign-off draws
them, and the other windows were not checked in this run. Every other
check but those below passed, among them ``equiv``, ``rtl``, ``bench``,
``gatesim``, ``mutants``, ``coverage``, ``sdc``, ``crossings``, ``ir`` and
``power``.

=====================  =========================================  ==========================================
Check                  Top run 9                                  Top run 11b
=====================  =========================================  ==========================================
setup at SS            -51.3 ps (552 endpoints)                   +18.5 ps, met in every mode
hold at FF             -10.9 ps (141 endpoints)                   -13.0 ps (189 endpoints, 0.583 ns in all)
hold at TT             -3.9 ps                                    -5.2 ps (5 endpoints, input ports)
slew limit (pins)      29 at SS, 17 at TT, 20 at FF               56 at SS, 23 at TT, 31 at FF
port skew at SS        passed                                     81.9 ps on one of 395 port registers
router violations      3,007                                      0
LVS                    64 shorts                                  passes
DRC (kit deck)         378 markers of 11 rules                    passes (212 of 1,056 windows)
=====================  =========================================  ==========================================

The hold misses at FF are shift paths between staging entries
(``g_entry[7].record[64]`` to ``g_entry[0].record[11]/SI``), and at TT
``s_axis_tdata`` into the skid buffer. Repair on the global routes left
-16.7 ps at FF, because it runs before the stage's last global route, and
the ECO stage that repairs hold on the extracted layout (617 buffers
found for 531 endpoints) did not complete. The port register of the skew
miss is clocked through ``wire5655``, a ``BUFx3`` that ``repair_design``
put on a clock net 30 um from it; why repair buffered that clock net was
not traced in this pass.

Own checks
----------

Run on the same databases with bank run 12:

======================  ======  ================================================================
Check                   Result  Figures
======================  ======  ================================================================
scan-flush-full         pass    all 21 chains, 0 mismatches
reset-xsim-top          pass    43 reset cycles, 400 after, no control output unknown
clamp-xsim              pass    13,031 cycles, 20,617 state elements, no unknown
upf-read                pass
level-metrics           pass    50,001 top cells, 146,225 with the partitions, SLVT 19.16%
ir-final-top, ir-maps   pass    sum at 1.25 times the peak: VDD 1.708%, VDD_SW 1.755%,
                                VSS 1.581%, four-bank VDD 1.999% (estimates)
flat-timing             fail    setup +18.5 ps at SS (eight_bank), every boundary group passes;
                                hold -13.0 ps at FF, -8.9 ps at FF in scan_shift
clock-slew              fail    76.4 ps at SS, 73.8 ps at TT, 75.0 ps at FF on
                                clkbuf_leaf_61_clk_regs/A
======================  ======  ================================================================

Flat timing with the partitions' netlists and SPEF now agrees with the
top's own figure on setup (+18.5 ps at SS, both), which confirms the
change of review R22: the hit select path that failed by 51.3 ps passes.
The static drop summed over both levels fell against top run 9 (VDD
2.05% to 1.71%), with the partitions' figures unchanged (bank run 12);
these rest on the SRAMs' stated 3 mW and are estimates.

Not run
-------

``make signoff`` was not run in one call. The views of this run were not
built or read back.

.. _ccu_top_route_convergence.rst: ccu_top_route_convergence.rst
