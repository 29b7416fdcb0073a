Dunmore-CCU design review
=========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row below is a fault shown with a
failing case, the fix now in Dunmore-CCU plan and Dunmore-CCU interface, and
the test or run that covers it. The runs are those of the testbench unless
named otherwise. The status says how far the cover has got: runs in CI
(its pass status is given in the README), passes, estimate, or planned
where the check has not been built yet. The Murphi models run outside CI,
and both found no error (Dunmore-CCU plan, Model checking).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - An event compared one cycle before its entry leaves reaches S2 in the
       leave cycle and merges into the freed slot, so its operands never reach
       the record. The same happens at window 0 and when the second FIFO entry
       becomes head.
     - high
     - S1 never matches the leaving entry, and the dispatch register takes S2's
       result when S2 merges into it. The leaving entry is known from registers
       at the start of its cycle.
     - coalesce, workload (ingress rate), random, assertion in
       ``ccu_front``, Murphi message model
     - runs in CI
   * - R2
     - An update whose read starts three cycles after the previous read meets
       that update's write on a single-port macro, and a busy connection loses
       counts.
     - high
     - A read never starts one or three cycles after the previous read of the
       bank, and the bypass is one level deep from the write register.
     - spacing (spacings 1 to 6, same and different records and pairs),
       assertion in ``ccu_sram``, Murphi pipeline model
     - runs in CI
   * - R3
     - After a power cycle of the north row a bank returns its credits on top
       of those still counted, or its credits are lost in the clamps when the
       reset is released before the clamps turn off.
     - high
     - The credit counter of a bank is held at zero while its ``bank_rst_n`` is
       low. Power-up turns the clamps off before releasing the reset.
     - fourbank (two power cycles, an early north reset, then a burst to
       bank 4), assertion on the credit counters, Murphi message model
     - runs in CI
   * - R4
     - A ring reset alone returned the configuration to its reset values, and
       a core reset alone left a stale copy of the window on the ring side.
     - high
     - Every control value has one copy in ``clk`` flip-flops, reset only by
       the core reset. The ring reset clears only the frame path and the ring
       half of the handshake.
     - ring_reset, core_reset, both_reset (each reset in each ring cycle
       of a write, window read back)
     - runs in CI
   * - R5
     - During shift the clamp enable follows the scan pattern and forces about
       half of the north chains' bits to zero.
     - high
     - The clamp enable is the clamp control AND NOT ``scan_mode``. Scan test
       runs with both rails up.
     - scan shift simulation (every chain, random loads, ``make
       scan-flush-full``)
     - passes: all 21 chains with no mismatch (top run 11b with bank run 12)
   * - R6
     - With banks 4 to 7 held in reset after a core reset, the rule that no
       port accepts a transfer while any part is in reset keeps the slice
       closed for good.
     - high
     - A port waits only for the resets of the logic behind it, and banks held
       in reset are not served.
     - core_reset (eight-bank traffic, an event and a ring write in the
       first cycle after the reset ends)
     - runs in CI
   * - R7
     - An uncorrectable record is rewritten with fresh check bits and later
       reads report it clean. A bypassed update counts the same error again.
     - medium
     - An uncorrectable record is written back with two check bits inverted
       until cleared. Flags and counts come only from words read from the SRAM.
       ``INJECT`` plants errors.
     - errors (single and double errors, updates at spacings 2 and 8,
       clears)
     - runs in CI
   * - R8
     - Each SRAM was counted at its access rate, not at 3 mW. At 3 mW the north
       row alone uses most of the top's share of the IR limit, and one bump
       row over it doubles its drop.
     - high
     - Every SRAM counts 3 mW. The limit is shared as 2.1% for the top and 0.3%
       for a partition. The bump phase gives two rows over the north row.
     - IR estimate on the placed top (run record ccu_top static IR
       estimate), later signoff ``ir`` on both levels
     - estimate, passes: the top's ``VDD`` drop at the four-bank peak is 1.36%
       against its 2.1% share, and the sum of both levels at 1.25 times the
       peak 2.03% against 3% (top run 12 with bank run 12). Signoff ``ir``
       passes on both levels
   * - R9
     - Utilization counted cells over the core less macros, so a partition
       planned at 53% is about 62% as the flow counts it.
     - medium
     - Utilization counts cells and macros over the core, from the netlist
       after the scan swap, which makes the partition 101.466 by 84.780 um
       (bank run 5).
     - floorplan check script (``scripts/check_floorplan.tcl``, 53% plus
       or minus 2)
     - passes on bank run 5 (53.1%)
   * - R10
     - With ``egress_ready`` low long enough, an update whose read has started
       produces a response with nowhere to go.
     - medium
     - A read starts only with a response slot reserved.
     - backpressure (``egress_ready`` low for 64 and 250 cycles at
       eight-bank and four-bank peak), Murphi pipeline model
     - runs in CI
   * - R11
     - With a registered ready and one S0 register, the beat accepted in the
       first stall cycle is overwritten, and a stale hit creates a second entry
       for one connection.
     - medium
     - A two-entry skid buffer at S0, and S1 compares again when the stall
       ends.
     - backpressure, fourbank (burst to bank 4 while it initializes,
       with ``s_axis_tvalid`` held high)
     - runs in CI
   * - R12
     - A testbench written from the plan could not tell field positions, the
       latency count, contention, counter rules or the timestamp wrap.
     - low
     - Dunmore-CCU interface states each of them once.
     - latency, errors (every register written and read), random
     - runs in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R13
     - An update that bypassed the value of an older update which had read an
       uncorrectable word wrote the corrupt record back with valid check bits.
     - high
     - The bypassed value carries its uncorrectable state, so the later update
       reports it and writes it back with inverted check bits.
     - errors (double error, then an update two cycles later), Murphi
       pipeline model
     - fixed, runs in CI
   * - R14
     - The north idle status ignored events in the skid buffer and S0 to S2, so
       the north row could be powered down with an accepted event still ahead
       of the staging buffer.
     - high
     - Idle covers every accepted event and clear for banks 4 to 7 from the
       ingress handshake to the egress handshake. Beyond dispatch it is a
       count of requests sent to banks 4 to 7 less north beats through
       egress, because a credit returns before its beat has left.
     - fourbank (north row reset early, idle read back), Murphi message
       model (idle taken from the credits is found as a fault)
     - fixed, runs in CI
   * - R15
     - A core reset during a ring write left the request high, so the write
       executed again after the reset.
     - high
     - The core reset is synchronized into the ring half, which withdraws its
       request and refuses frames. After reset the core half accepts a request
       only after it has seen it low.
     - ring_reset, core_reset, both_reset (core reset in each ring cycle
       of a write), ring chain test
     - fixed, runs in CI
   * - R16
     - The hop count that a node sent on after executing a frame was not
       defined, so a second slice could execute the same frame.
     - medium
     - Every node sends the frame on with the hop count minus one modulo 256,
       the executing node included.
     - ring chain test (two nodes, hop counts 0, 1 and others)
     - fixed, runs in CI
   * - R17
     - The record clear written on the ring had no path to the bank.
     - medium
     - The clear goes through dispatch as a request with a clear bit, using a
       credit and the normal slots, ordered at dispatch, and gives one egress
       beat.
     - errors (clear of an uncorrectable record, clear ahead of staged
       events), Murphi message model
     - fixed, runs in CI
   * - R18
     - Clock slew was checked only at TT and hold only at FF, so a tree within
       its slew at TT could be over it at SS, and setup or hold could fail at
       the other corner.
     - high
     - The tree is built to the slew limit at SS. Slew is checked at every
       corner and mode, and setup and hold are repaired at SS and FF.
     - signoff ``slack`` and ``electrical``, clock slew check script
       (``make clock-slew``) at every corner and mode on the routed layout
     - passes: the check runs in ``make signoff``. The partition reads 57.9
       ps at SS (bank run 12) and the top 56.5 ps at SS, 47.9 ps at TT and
       44.7 ps at FF after its ECO (top run 13).

Later changes
-------------

The first two rows come from the Murphi models, whose counterexamples
changed the specification. The third is the size correction after the
first synthesis and placement, which changed the architecture's planned
figures and was reviewed in the same way. The fourth follows the setup miss
of top run 9 and changes the staging front's RTL after its freeze. The last
three are faults of the signed-off top found with inputs that the
specification allows, and each changes the RTL of ``ccu_top``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R19
     - A ``CLEAR`` for a connection of banks 4 to 7, written while the north
       row is held in reset, never gets a credit. The ring write never
       completes, and the ring carries no other frame until the next core
       reset.
     - high
     - A clear for a bank held in reset is discarded, and the ring write
       completes at once. The bank zeroes every record when it is released.
     - fourbank (clear for bank 5 in reset, write time compared with a
       register write), Murphi message model
     - runs in CI
   * - R20
     - An injected error written over an uncorrectable record leaves three
       or four inverted bits. Three can decode as a corrected single error,
       so the record loses its uncorrectable state without a clear.
     - medium
     - An armed error that meets the write of an uncorrectable record is used
       up with no effect. Injection applies to the write of a clear too.
     - errors (errors armed over uncorrectable records in banks 3 and 6),
       Murphi pipeline model
     - runs in CI
   * - R21
     - The plan's 22,000 cells per partition and 18,000 in the top give
       194,000. The RTL maps in ASAP7 to about 9,600 placed cells per
       partition and 36,434 in the top at 16 entries, about 113,300 in all,
       and no accepted ``STAGE_ENTRIES`` reaches the planned total.
     - medium
     - The planned sizes are corrected to the measured ones, and the design is
       neither padded nor cut in function. ``STAGE_ENTRIES`` is 20, the value
       nearest the planned total. The outlines are derived from the netlists
       (partition 101.466 by 84.780 um, top 431.892 by 230.580 um at 20
       entries).
     - bank run 5, top runs 5 and 11b, floorplan check script, ``make
       level-metrics``
     - passes: 146,225 placed cells with the partitions at 20 entries (top
       run 11b)
   * - R22
     - Top run 9 misses setup at SS by 51.3 ps in both functional modes from
       ``u_front.s2_hit[9]`` to ``u_front.u_entries.g_entry[14].record[67]``.
       The hit select register drives the control logic and the 120-bit read
       mux of the staging entries through three buffers with 31, 19 and 32
       loads, and the last ``BUFx10`` leaves 163 ps on the next ``OA22x2``. At
       eight-bank SS, 518 of the 552 missing endpoints start at ``s2_hit``.
     - high
     - ``s2_hit`` keeps the write select, the merge or allocate decision and
       the head merge. Five copies, loaded from the same hit in the same cycle
       with the same reset, drive the read mux by field group (bytes, packets,
       timestamp, flags, sequence). Their register block carries ``keep``, so
       synthesis keeps all six registers (120 at 20 entries), and an assertion
       holds the copies equal to ``s2_hit``.
     - all testbench runs and mutants on the changed RTL (coalesce, spacing
       and backpressure fail on their outputs when one copy loses a bit, with
       the assertion removed), front equivalence proof against the frozen RTL
       at 12 and 20 entries with its bad case, signoff ``slack`` of the next
       top run
     - fixed in RTL, equivalence and bench pass. Top run 11b meets setup at
       SS in every mode in signoff ``slack``, and flat with the partitions at
       +18.5 ps, the stall path from ``u_bank_4/req_credit`` included.
   * - R23
     - After ``CONTROL`` = 0x2 (clamps on, north row released), a ``CLEAR``
       for bank 5 waits for a credit that the clamps stop, and the ring write
       never returns. After the documented power-down steps with the clamps
       on, the ninth clear for one north bank hangs the same way once the
       eight credits in dispatch are used. R19 was fixed for a bank held in
       reset only.
     - high
     - A clear is discarded at its access, and its write completes there,
       when its bank has returned no credit since its reset or sits behind
       the clamps. A bank without credits zeroes its records in its
       initialization and takes no update before its credits arrive.
     - fourbank (a clear after a release under the clamps, ten clears with
       the clamps on after power-down, each frame against the frame time of
       a register write, and a ring reset with a write after it),
       ring_reset (clears that wait for a credit under egress back-pressure,
       two of them withdrawn by a ring reset, each followed by a write that
       must execute)
     - passes on the mended RTL, fails on the RTL before it
   * - R24
     - A ``CONTROL`` write that holds the north row in reset takes effect at
       its access edge x, but ``bank_rst_n`` fell one edge later and the
       staging order read the credit count one edge later again, so entries
       for banks 4 to 7 that left staging at x+1 and x+2 were lost instead of
       waiting for the release.
     - medium
     - ``bank_rst_n`` and dispatch's credit counts take the new value of
       bit 2 in the access cycle, so they change at edge x with the
       register. The idle count and the initialized flags follow the same
       value.
     - fourbank (one north event accepted at each of eight edges around the
       access edge, judged at egress against the model after the release)
     - passes on the mended RTL, fails on the RTL before it
   * - R25
     - ``rst_n`` clears the synchronizer into ``ring_clk`` at once, and the
       ring node sampled its output in several flip-flops without reset.
       Falling within the setup window of the edge that leaves ``RAISE``,
       the reset can resolve ``request`` high with the node in ``SEND``, and
       the request then stays high, so every later frame hangs until a
       reset. The crossing check did not flag it because the reset entry of
       the sign-off configuration covered every path from ``rst_n``.
     - high
     - One plain ``ring_clk`` flip-flop follows the synchronizer, so the node
       sees the core reset only at ``ring_clk`` edges, and the node withdraws
       its request in every state while the core is in reset. The reset entry
       names the synchronizers as its only destinations.
     - reset crossing bench (``make -C tests reset_crossing``, which deposits
       the divergent outcome when ``core_active`` changes just before an
       edge, with its bad case that undoes both parts of the fix). Signoff
       ``crossings`` does not follow a reset through an asynchronous clear,
       so it passes on the placed top with the new flip-flop and with it
       bypassed alike.
     - bench passes on the mended RTL and fails on the RTL before it
