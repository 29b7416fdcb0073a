Dunmore-CCU interface
=====================

A Dunmore-CCU slice owns 4,096 connection records. It takes one event per
core cycle on its west edge, coalesces the events of one connection in the
staging buffer, and applies each coalesced update to its record in one of
eight bank partitions. Every updated record leaves on the east edge. The
slice is configured and observed over an 8-bit register ring that is
daisy-chained through the eight slices of the DPU.

This document gives what is seen at the ports and registers of ``ccu_top``
and ``ccu_bank``. Internal structure is in the Dunmore-CCU plan.

Ports of ccu_top
----------------

=====================  ===  =====  ============  ==========================================
Port                   Dir  Width  Clock         Function
=====================  ===  =====  ============  ==========================================
``clk``                in   1                    core clock, 850 MHz
``ring_clk``           in   1                    ring clock, 100 MHz, asynchronous to ``clk``
``rst_n``              in   1      async         core reset, active low
``ring_rst_n``         in   1      async         ring reset, active low
``s_axis_tvalid``      in   1      ``clk``       event valid
``s_axis_tready``      out  1      ``clk``       event ready, driven from a register
``s_axis_tdata``       in   128    ``clk``       event
``egress_valid``       out  1      ``clk``       record valid, driven from a register
``egress_ready``       in   1      ``clk``       record ready
``egress_data``        out  136    ``clk``       updated record, driven from a register
``ring_in_valid``      in   1      ``ring_clk``  frame byte valid
``ring_in_data``       in   8      ``ring_clk``  frame byte
``ring_out_valid``     out  1      ``ring_clk``  frame byte valid, driven from a register
``ring_out_data``      out  8      ``ring_clk``  frame byte, driven from a register
``scan_enable``        in   1                    scan shift enable
``scan_mode``          in   1                    scan test mode
``scan_in``            in   21     see below     scan chain inputs
``scan_out``           out  21     see below     scan chain outputs
=====================  ===  =====  ============  ==========================================

The slice is specified for ``clk`` at 850 MHz or below and ``ring_clk`` at
100 MHz or below, with ``clk`` no slower than ``ring_clk``. Inputs are
sampled on the rising edge of their clock. ``scan_enable`` and
``scan_mode`` must be low in functional operation.

Scan chains 2n and 2n+1 run through bank n (``u_bank_n``), chains 16 to 19
through the ``clk`` flip-flops of the top, and chain 20 through its
``ring_clk`` flip-flops. The ends of chains 0 to 19 are timed against
``clk`` and those of chain 20 against ``ring_clk``. In the RTL the chains of the top are not stitched
and their ``scan_out`` bits are tied low. The chains of banks 4 to 7 reach
``scan_out`` through the clamps.

Ports of ccu_bank
-----------------

=========================  ===  =====  ====================================================
Port                       Dir  Width  Function
=========================  ===  =====  ====================================================
``clk``                    in   1      core clock
``bank_rst_n``             in   1      synchronous reset, active low, from a register in the top
``req_valid``              in   1      request valid
``req_clear``              in   1      the request clears the record
``req_index``              in   9      record index (connection bits [11:3])
``req_operands``           in   120    staged operands, in record field positions
``req_credit``             out  1      one update queue slot freed, one pulse per slot
``rsp_valid``              out  1      response valid
``rsp_index``              out  9      record index
``rsp_record``             out  120    updated record
``rsp_corrected``          out  1      a single-bit error was corrected in this record
``rsp_uncorrectable``      out  1      the record is uncorrectable
``rsp_credit``             in   1      one response slot freed in the column merge
``count_corrected``        out  1      pulse: a word read from the SRAM had a single-bit error
``count_uncorrectable``    out  1      pulse: a word read from the SRAM was uncorrectable
``inject_single``          in   1      pulse: single-bit error into the next update or clear write
``inject_double``          in   1      pulse: double-bit error into the next update or clear write
``scan_enable``            in   1      scan shift enable
``scan_mode``              in   1      scan test mode
``scan_in``                in   2      scan chain inputs
``scan_out``               out  2      scan chain outputs
=========================  ===  =====  ====================================================

All ports are in ``clk``. Every output comes from a register, so that the
top sees a full cycle across the boundary and through the clamps. The
response outputs change only when a response is sent. While ``rsp_valid``
is low, ``rsp_index``, ``rsp_record``, ``rsp_corrected`` and
``rsp_uncorrectable`` hold the last response, or zero after the bank's
reset.

Flow control between top and bank is by credits. The update queue holds 8
requests. After its reset a bank writes all 512 records and then gives 8
credits, one ``req_credit`` pulse a cycle. The top holds its credit count
for the bank at zero while the bank's ``bank_rst_n`` is low, and sends a
request only with a credit in hand. The column merge holds 4 responses for
each bank. A bank starts with 4 response credits after its reset and gets
one back with each ``rsp_credit`` pulse.

SRAM access
~~~~~~~~~~~

A bank keeps its records in four ``fakeram_256x64`` macros, and what their
pins see is given here so that a model of the macro can check it. Record
index bit 8 selects a pair of macros and bits [7:0] the address, and both
macros of a pair are accessed together.

When the bank's reset ends, the bank writes a zero word to addresses 0 to
255 of every macro, one address a cycle in consecutive cycles. A reset
during this initialization stops it, and the next initialization starts
again at address 0. After that, each update and each clear reads the word
of its record from its pair and writes the new word to the same pair and
address exactly three cycles after the read. No macro is written at any
other time. A bank in reset therefore writes nothing, apart from the write
of an update whose read came before the reset.

The macros are the ``u_macro`` instances of ``u_sram_0`` to ``u_sram_3``.
Records 0 to 255 are kept in ``u_sram_0`` and ``u_sram_1``, and records 256
to 511 in ``u_sram_2`` and ``u_sram_3``. The first macro of a pair holds
word bits [63:0] and the second bits [127:64]. Word bits [119:0] are the
record, bit for bit, and bits [127:120] its check bits (Dunmore-CCU plan,
Memories). A single bit inverted in a stored word, check bits included, is
a single-bit error as given in Errors. The next update or clear that uses
the word from the SRAM finds it.

Formats
-------

Event
~~~~~

=========  ========  ==================================
Bits       Field     Meaning
=========  ========  ==================================
[11:0]     conn      connection number
[31:16]    bytes     byte increment
[39:32]    packets   packet increment
[47:40]    flags     flags to set
[79:48]    time      timestamp
[111:80]   seq       sequence advance
=========  ========  ==================================

Bits [15:12] and [127:112] are ignored. The connection is served by bank
``conn[2:0]`` at record index ``conn[11:3]``.

Record
~~~~~~

=========  ========  ==========================================
Bits       Field     Update
=========  ========  ==========================================
[31:0]     bytes     add, saturating at all ones
[47:32]    packets   add, saturating at all ones
[79:48]    time      unsigned maximum, with no wrap handling
[87:80]    flags     bitwise OR
[119:88]   seq       add modulo 2^32
=========  ========  ==========================================

A staged update holds its operands in the same positions: the sum of the
byte increments saturated at 32 bits, the sum of the packet increments
saturated at 16 bits, the largest timestamp, the OR of the flags and the
sum of the sequence advances modulo 2^32. Every operator is associative and
commutative, so a coalesced update gives exactly the record that the single
events would have given. After a reset every record is zero.

Egress beat
~~~~~~~~~~~

===========  =================================================
Bits         Field
===========  =================================================
[119:0]      record after the update
[131:120]    connection
[132]        corrected
[133]        uncorrectable
[135:134]    zero
===========  =================================================

Ingress
-------

An event is accepted in a cycle with ``s_axis_tvalid`` and
``s_axis_tready`` both high. After a core reset ``s_axis_tready`` rises at
the third ``clk`` edge after ``rst_n`` rises (the fourth where ``rst_n``
rises close to an edge). It falls when the
staging buffer is full, the next event misses, and the oldest entry cannot
leave, because its bank has no credit or because a clear takes dispatch in
that cycle. Beats offered while it is low are not taken.

In four-bank mode an accepted event for banks 4 to 7 is dropped and
counted, so the parser is never stalled by it. The mode in force in the
cycle of the transfer decides, and a write to ``CONTROL`` takes effect at
one clock edge.

Staging and coalescing
----------------------

An accepted event that is not dropped merges into the staging entry of its
connection, or allocates a new entry. There are ``STAGE_ENTRIES`` entries.
An entry leaves the staging buffer when its window has expired or when the
buffer is full and an event for another connection arrives. Entries leave
in allocation order, one per cycle at most, and only when the bank of the
entry has a credit.

The window is counted in cycles from the allocation of the entry. An event
accepted at clock edge t allocates its entry at edge a = t + 3. The entry
can leave at edge a + ``WINDOW`` + 1 at the earliest, so at window 0 it can
leave in the cycle after its allocation. A connection that sends one event
every cycle therefore gets one update for every ``WINDOW`` + 2 events. A
write to ``WINDOW`` applies to every entry from the second cycle after it. Coalescing
holds for as many distinct connections per window as there are entries.

Egress
------

A beat is transferred in a cycle with ``egress_valid`` and ``egress_ready``
both high. ``egress_valid`` never falls without a transfer, and
``egress_data`` is stable while ``egress_valid`` is high and
``egress_ready`` low. Each staged update and each record clear that goes to
dispatch gives exactly one beat. Beats for one connection leave in the
order in which their updates left the staging buffer. The order of beats
for different banks is free.

Eviction latency is at most 12 cycles without contention, counted from the
cycle in which the entry leaves the staging buffer to the cycle of the
egress transfer. Contention is any other update in the same bank, column
merge or collector, or ``egress_ready`` low.

Errors
------

A record is stored with SEC-DED over its 120 bits: 7 Hamming check bits and
one overall parity bit. Each update reads the record, checks and corrects
it, merges, and writes it back with new check bits.

* A single-bit error is corrected. The beat has ``corrected`` set and the
  record is written back clean.
* A double-bit error is uncorrectable. The record is merged as read, the
  beat has ``uncorrectable`` set, and the word is written back with check
  bits 0 and 1 inverted. Every later update of the record therefore reports
  ``uncorrectable`` too, until the record is cleared by a ring command.

An update that reads a record which an older update in the same bank has
not yet written takes that update's merged value and its uncorrectable
state. Its own check of the stale word is discarded, so ``corrected`` is
clear on such a beat and nothing is counted for it. ``ERRORS_CORRECTED``
and ``ERRORS_UNCORRECTABLE`` count only checks of words that the update
itself uses from the SRAM.

A write to ``INJECT`` arms one error for the next write of an update or a
clear in the named bank. A single error inverts record bit 0 of the stored
word, a double error inverts record bits 0 and 1. The injected error sits
in the stored word only. If the next update of that record in the bank
reads it from the SRAM, the error is found. If that update takes the
value by the bypass (reads two cycles apart), the stored word is
overwritten and the error is never seen. An armed error that meets a write of an uncorrectable
record is used up with no effect, because a third inverted bit could make
the word decode as a corrected one.

A write to ``CLEAR`` sends a clear of one record through dispatch, as a
request with the clear bit set. It takes a credit and the normal read and
write slots of the bank. The record becomes zero with valid check bits and
leaves its uncorrectable state. The clear gives an egress beat with a zero
record and both flags clear. The read that the clear makes is checked and
counted like any other. The clear is loaded into the dispatch register at
the second ``clk`` edge after its access, in place of the entry that would
leave the staging buffer at that edge, or at a later edge once its bank has
a credit. Updates that left the staging buffer at an earlier edge are
applied before it, and later ones after it. Events still staged for the
connection are applied to the cleared record.

A clear is discarded at its access when its bank has returned no credit
since its reset, or for banks 4 to 7 while the clamps are on. It changes no
record and gives no beat. A bank without credits is held in reset, is
initializing, or was released under the clamps, and in each case it has
zeroed every record or will do so before it takes an update.

Register ring
-------------

Frames
~~~~~~

The ring carries frames of seven bytes, sent on seven consecutive cycles of
``ring_clk`` with ``ring_in_valid`` high. A gap in ``ring_in_valid`` before
the seventh byte discards the frame.

=====  ============  ==============================================
Byte   Field         Meaning
=====  ============  ==============================================
0      hop count     the slice that receives 0 executes the frame
1      command       [0] write (1) or read (0), [6] refused, [7] done
2      address       register address
3      data [7:0]    write data, or read data on return
4      data [15:8]
5      data [23:16]
6      data [31:24]
=====  ============  ==============================================

Every slice receives the whole frame and then sends it on with the hop
count decremented modulo 256. The slice that executes the frame decrements
it too, so a frame sent with hop count k is executed only by the slice k
places down the chain. The executing slice sets ``done`` after the access,
or ``refused`` when the core is in reset, and a read replaces the data
bytes with the register value. Command bits [5:1] are passed on unchanged.

A slice holds one frame. The host sends a frame only after the previous one
has come back out of the last slice. A frame whose first byte arrives while
the slice still holds a frame is discarded.

Execution
~~~~~~~~~

Each register has exactly one copy, in ``clk`` flip-flops. A frame is
executed in the core by a four-phase request and acknowledge between the
ring and core clock domains. The core performs the whole access at one
``clk`` edge, the access edge, which is the third ``clk`` edge after the
request rises. An ingress transfer or a staging leave is counted at the
second ``clk`` edge after it, and an error found by an SRAM read at the
fourth ``clk`` edge after the read. A ring access and a core-side transfer
to the same register therefore meet in a defined order:

* A count that lands at the access edge of a write to that counter is lost,
  and the written value stands.
* A read returns the value from before the access edge, without the count
  that lands there.
* A write to ``CONTROL`` or ``WINDOW`` takes effect at the access edge, for
  every unit at once.
* A write to ``CLEAR`` completes once the clear has left dispatch, so that
  a second clear waits for the first. The write of a discarded clear (see
  Errors) completes at its access edge, like a write to any other
  register.

Registers
~~~~~~~~~

=======  ========================  ======  ===========  ==============================================
Address  Name                      Access  Reset        Fields
=======  ========================  ======  ===========  ==============================================
0x00     ``CONTROL``               RW      0x00000006   [0] eight-bank mode, [1] clamps on, [2] north row reset
0x01     ``WINDOW``                RW      0x00000040   [15:0] window in cycles
0x02     ``STATUS``                RO                   [0] north row idle, [15:8] bank n initialized
0x03     ``INJECT``                RW      0x00000000   [2:0] bank, [3] single, [4] double
0x04     ``CLEAR``                 WO                   [11:0] connection
0x08     ``EVENTS_ACCEPTED``       RW      0            events accepted at ingress
0x09     ``EVENTS_DROPPED``        RW      0            events dropped in four-bank mode
0x0A     ``EVICTIONS_WINDOW``      RW      0            entries that left on their window
0x0B     ``EVICTIONS_FULL``        RW      0            entries that left on a full buffer
0x0C     ``ERRORS_CORRECTED``      RW      0            single-bit errors found in SRAM reads
0x0D     ``ERRORS_UNCORRECTABLE``  RW      0            uncorrectable words found in SRAM reads
=======  ========================  ======  ===========  ==============================================

Other addresses read as zero and ignore writes, and the frame is marked
``done``. Unused bits read as zero. A read of ``CLEAR`` returns zero, and a
write to ``STATUS`` changes nothing. Both frames are marked ``done``.

``CONTROL`` reset is four-bank mode with the clamps on and banks 4 to 7 in
reset, which is safe whether ``VDD_SW`` is up or not. Bank n is initialized
(``STATUS`` bit 8+n) once it has written its records after its reset and
returned its credits. The north row is idle when no event accepted for
banks 4 to 7 and no clear for them is anywhere between the ingress
handshake and the egress handshake: the skid buffer, the staging pipeline
and buffer, dispatch, the banks, the column merges, the collector and the
egress register.

A write to ``CONTROL`` that sets bit 2 loses every update and clear for
banks 4 to 7 that reached the dispatch register at or before its access
edge and has not been loaded into a column merge register by the next edge.
Updates for those banks that are still staged at that edge wait for the
release. The lost ones are dropped from the idle count, so that idle cannot
stay low after the host has reset the row early. Beats already past the
column merges still leave through egress and keep idle low until they do.

If ``CONTROL`` releases the north row from reset while the clamps are on, a
bank that ends its initialization under the clamps loses its credits there,
is never shown initialized and is never sent a request. Staged events for
banks 4 to 7 then wait, and can stall ingress, until the row is held in
reset with the clamps off and released again, after which each is applied
once. A ``CLEAR`` for those banks in that time is discarded (Errors).

``INJECT`` reads back the value last written. Each write with the single
or double bit set arms one error, and with both bits set the error is
double. A second write before the armed error is used leaves one error
armed, double if either write asked for one. An error armed for a bank in
reset is lost.

Counters are 32 bits and wrap. A write loads the written value.
``EVENTS_ACCEPTED`` counts every ingress transfer, dropped events included.
A head that leaves with both its window expired and the buffer full counts
as a window eviction. Clears are not evictions. A word read as
uncorrectable because it was written back so counts at every read.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and release through a
synchronizer into each clock that they reset. Both clocks must run while
either reset is low. Each reset must be held low for at least five
``ring_clk`` cycles and 43 ``clk`` cycles, whichever is longer, which is
50 ns at 850 and 100 MHz.

=====================  ========================================================================
Reset                  Effect
=====================  ========================================================================
``rst_n`` alone        Every ``clk`` flip-flop returns to reset: staging, dispatch, banks 0 to 7,
                       column merges, collector, egress, registers and counters. Events and
                       updates in flight are lost, every bank rewrites its records to zero, and
                       the configuration returns to its reset values. A ring frame being
                       executed is returned with ``refused``. The ring half sees the core reset
                       at a ``ring_clk`` edge and withdraws its request at the next, within two
                       ``ring_clk`` cycles of the assertion. Until it sees the core leave reset,
                       at the third ``ring_clk`` edge after ``rst_n`` rises (the fourth where
                       ``rst_n`` rises close to an edge), it refuses every frame whose last byte
                       it takes. After the reset the core accepts a request only after it has
                       seen the request low.
``ring_rst_n`` alone   The frame path and the ring half of the handshake return to reset. A frame
                       held in the slice is lost. A request already raised either completes in the
                       core or never starts, and no configuration value changes by the reset
                       itself. After the reset the ring half raises no request until the core's
                       acknowledge is low.
=====================  ========================================================================

A reset takes hold at the first edge of its clock after it asserts, or at
the second where it asserts close to an edge. ``s_axis_tready`` and
``egress_valid`` are low from the edge at which the core reset takes hold,
and ``ring_out_valid`` from the edge at which the ring reset takes hold. A
transfer at that edge completes. An event taken there is lost with the
others in flight, and an egress beat or a ring byte sent there has left the
slice. After that edge no port accepts a transfer while the logic behind it
is in reset, and frames are ignored while the ring is in reset.

The ring half leaves reset through a two-stage synchronizer, so the first
byte of a frame is taken at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises at the earliest (the fourth where ``ring_rst_n`` rises
close to an edge), and a frame that starts earlier is ignored. Banks held in reset by ``CONTROL`` are not served, and events for
them wait in the staging buffer, or are dropped in four-bank mode.

Where requests meet
-------------------

=================================================  ===============================================================
Case                                               Outcome
=================================================  ===============================================================
event for a connection whose entry is leaving      The event is not merged into the leaving entry after the
                                                   cycle in which it was compared. An event compared one cycle
                                                   earlier leaves with the entry. A later one allocates a new
                                                   entry. Every event is applied once, in order.
two events for one connection in consecutive       The second merges into the entry that the first allocated or
cycles                                             hit.
full buffer and a missing event                    The oldest entry leaves and the event takes its slot, so the
                                                   buffer takes one event a cycle without coalescing.
two updates to one record in a bank                Applied in dispatch order. The later one reads the earlier
                                                   one's result, from the SRAM or by the bypass.
a clear and an update to one record                Applied in dispatch order.
two banks at a column merge or the collector       Round robin. Order within each bank is kept.
ring access and a core transfer to one register    Ordered within one ``clk`` cycle, as in Execution above.
error reports of several banks in one cycle        Each is counted, so ``ERRORS_CORRECTED`` or
                                                   ``ERRORS_UNCORRECTABLE`` can advance by up to 8 in one cycle.
a write to ``INJECT`` and updates already in the   The order is free. The error goes into the first write of an
named bank                                         update or a clear after the request reaches the bank, which
                                                   can be an update dispatched before the ring write completed.
=================================================  ===============================================================
