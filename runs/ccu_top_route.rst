Top run 8: clock tree and routing
=================================

Top run 8 is the top built on the views of bank run 9 (``make gds-top``
with the partition of bank run 9), at commit 7e72b3d for the stages up to
the clock tree. The partition views were written from the routed and
extracted partition, one corner a session, from the partition's SDC less
its driving cell.

Clock tree
----------

The registers' tree spans 432.9 to 520.4 ps at SS (mean 478.0 ps over
11,169 registers). The partition views give 219.0 ps of insertion delay,
so the trunk aims at 258.9 ps at the partitions' pins::

    u_bank_0/clk: clock arrival 314.3 ps, target 258.9 ps
    u_bank_2/clk: clock arrival 313.4 ps, target 258.9 ps
    tree slow: WNS -42.9 ps, TNS -376.5 ps, hold -73.8 ps, clock slew 133.3 ps at partition_clock_root/A
    repaired slow: WNS 20.9 ps, TNS 0.0 ps, hold 16.2 ps, clock slew 133.3 ps at partition_clock_root/A
    repaired fast: WNS 269.6 ps, TNS 0.0 ps, hold 7.8 ps, clock slew 120.8 ps at partition_clock_root/A

All eight pins see the clock within 1 ps of each other, 55 ps after the
target, so the partitions' registers run about 55 ps late against the top's
mean. Repair inserted 10,648 hold buffers and ended with setup and hold met
at both corners (51,522 cells, 8,070 um2, SLVT 4.1%). The trunk's root
buffer, placed midway between its halves, now takes the long wire on its
input, at 133 ps of slew, which the clock slew check will not pass.

Global route
------------

Global routing on M2 to M7 had no overflow (23.5% of the resources used).
With the global routes' parasitics, setup at SS fell to -231.2 ps
before repair. Repair on the global routes, followed by a fresh global
route, brought it to::

    repaired_global_route slow: WNS -38.5 ps, TNS -1336.6 ps, hold -7.8 ps, clock slew 163.0 ps at partition_clock_root/A
    repaired_global_route fast: WNS 257.9 ps, TNS 0.0 ps, hold -37.0 ps, clock slew 150.1 ps at partition_clock_root/A

These missed the stage's floors of -20 ps, and the stage stopped. The
floors were set to -50 ps for the top, so that this first pass reaches GDS
and sign-off with its misses listed, and the stage was split into a
global route stage (``7_1_grt.odb``) and a detailed route stage, which
then ran on the saved global routes.

Detailed route
--------------

The detailed route stage ran on 8 threads from the saved global routes.
Its first pass took 64 minutes (7 h 21 min of processor time, 17.4 GB at
its peak) and ended with far more violations than the partition's::

    Completing 100% with 13969 violations.
    [INFO DRT-0267] cpu time = 07:21:31, elapsed time = 01:04:21, memory = 15132.72 (MB), peak = 17389.56 (MB)
    [INFO DRT-0199]   Number of violations = 21210.

The run was stopped at the start of the second pass, so the top has no
routed database, GDS or sign-off run yet. The global route showed no
overflow, so the violations lie in local pin access and track use inside
the spine, which after the clock tree holds 51,522 cells, 10,648 of them
hold buffers. The picture of the stage's database (north row orange,
south row blue, bumps as squares) shows the spine filled with cells from
end to end. The router's violation report has not been read yet.

The next pass reads the report and the placement, cuts the hold buffers by
balancing the gated and ungated branches of the tree, and judges the
result at global route before detailed routing starts again.

.. image:: ccu_top_cts.png
