Dunmore-CCU plan
================

Dunmore-CCU is one slice of the connection-context updater in the transport
engine of a DPU. It owns 4,096 connection records and takes one event per
``clk`` cycle on its west edge. Events for one connection are coalesced in a
staging buffer, and each coalesced update is applied to its record by one
read-modify-write in one of eight bank partitions. Every updated record
leaves on the east edge for the transmit scheduler. Banks 4 to 7 sit on a
second core rail (``VDD_SW``) that the package regulator can remove, and the
slice then serves the 2,048 connections of banks 0 to 3.

The slice is built in ASAP7 for 850 MHz as a two-level hierarchy. The
partition ``ccu_bank`` is hardened once and placed eight times, as
``u_bank_0`` to ``u_bank_7``. The top ``ccu_top`` is always on. Its logic
lies in a spine between two rows of four partitions and holds the staging
buffer, dispatch, column merges, collector, register ring and control. What
is seen at the ports and registers is specified in Dunmore-CCU interface.
Measured figures name the run that produced them, and the runs of both
levels are listed in the runs table. A figure that rests on the placed, not
routed, partition or on the typical-only SRAM view is marked as an estimate.

Units
-----

================================  ======================  ==========================================================
Instance                          Module                  Contents
================================  ======================  ==========================================================
``u_reset``                       ``ccu_reset``           reset synchronizers into ``clk`` and ``ring_clk``, and the
                                                          core reset as seen in ``ring_clk``
``u_front``                       ``ccu_front``           skid buffer, staging stages S0 to S2, entry FIFO and ages,
                                                          eviction, dispatch register, credit counters, clear
                                                          insertion, spine register
``u_bank_0`` to ``u_bank_7``      ``ccu_bank``            queue, read, check, merge and write of 512 records
``u_clamp_4`` to ``u_clamp_7``    ``ccu_clamp``           one AND gate on each of the 137 outputs of ``u_bank_4``
                                                          to ``u_bank_7``
``u_column_0`` to ``u_column_3``  ``ccu_column_merge``    column c merges bank c (south) and bank c+4 (north)
``u_spine_0``, ``u_spine_1``      ``ccu_spine_register``  spine register of columns 0 and 1, beats east and
                                                          credits west
``u_collector``                   ``ccu_collector``       four-way round robin, collector register, egress output
                                                          register
``u_control``                     ``ccu_control``         registers and counters in ``clk``, core half of the ring
                                                          handshake, ``bank_rst_n`` drive, injection and clear
                                                          requests, north idle
``u_ring``                        ``ccu_ring_node``       frame path in ``ring_clk``, ring half of the handshake
================================  ======================  ==========================================================

The banks are written out one by one in ``ccu_top``, not generated, because
the flow finds each partition instance by name. ``STAGE_ENTRIES`` is a
parameter of ``ccu_top`` that is passed to ``u_front``. It is 20, for the
reason given in Sizes and margins.

Every ``clk`` flip-flop has a synchronous active-low reset from the reset
synchronizer, because ASAP7 scan flip-flops have no asynchronous reset. Only
the synchronizers (``ccu_sync``) have an asynchronous clear.

Formats and merge operators
---------------------------

An event is a 128-bit beat with the connection in bits [11:0] and operands
for four operators. A record holds 120 bits and is stored as a 128-bit
SEC-DED word. An egress beat holds 136 bits: the record, its connection and
two error flags. The bit positions are given in Dunmore-CCU interface,
Formats.

The front end places an event's operands in record field positions as the
event is accepted, with the byte increment zero-extended to 32 bits and the
packet increment to 16 bits. The staging merge in S2 and the bank merge then
apply the same operators to two 120-bit operands:

* bytes and packets, add saturating at all ones,
* timestamp, unsigned maximum with no wrap handling,
* flags, bitwise OR,
* sequence, add modulo 2^32.

Saturating addition of non-negative values, maximum, OR and modular
addition are all associative and commutative. A coalesced update therefore
gives the same record as the single events would have given, in any order
of merging.

Pipeline
--------

Ingress and staging
~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` is driven from a register. An event for banks 4 to 7 that
is accepted in four-bank mode is counted as dropped at the port and goes no
further.

The staging pipeline has three stages:

* S0 is the port register, with a two-entry skid buffer that holds the
  beats accepted while a fall of the registered ready takes effect.
* S1 compares the event's connection with the tags of all valid entries and
  with the connection that S2 allocates in the same cycle, and registers a
  one-hot hit.
* S2 reads the hit entry, merges the event into it and writes it back, or
  allocates a free entry.

S1's hit register (``s2_hit``) drives the control logic of S2. Five copies
of it, one for each record field group, drive the read of the hit entry, so
that no register drives the whole 120-bit read mux.

The pipeline stalls when the buffer is full, S1 misses and the bank of the
oldest entry has no credit. In the cycle in which a stall ends, S1 compares
again, because its registered hit does not include the allocation that S2
held during the stall.

Entry FIFO and eviction
~~~~~~~~~~~~~~~~~~~~~~~

A FIFO of entry numbers in allocation order keeps the oldest entry at its
head. Every entry has the same window, so the head is both the next entry to
expire and the one to evict from a full buffer. Eviction only ever takes the
head. Each entry has an age counted from its allocation and a registered
compare of that age with ``WINDOW``. The compare is set one cycle ahead, so
an entry allocated at edge a can leave in the cycle that ends at edge
a + ``WINDOW`` + 1.

The entry that leaves in a cycle is known from registers at the start of
that cycle: the entry that will be the head, its registered age compare and
the credit count of its bank. This holds at window 0, when the second FIFO
entry becomes head and leaves in the next cycle, and for a head that has
waited for a credit.

A full-buffer eviction is decided by the event that misses in S1. The head
leaves in the next cycle while that event allocates the freed slot in S2,
so the buffer takes one event per cycle with no coalescing. A head that
leaves with its window expired and the buffer full counts as a window
eviction.

Leave cycle
~~~~~~~~~~~

In the cycle in which an entry leaves, S1 does not match it, and the event
in S1 allocates a new entry instead. An event that S1 matched to the entry
one cycle earlier is in S2 and merges into it in the leave cycle. The
dispatch register then takes S2's merged result in place of the stored
entry, so that event leaves with the entry. When S2 allocates the slot that
the leaving head frees, the dispatch register takes the stored entry. An
assertion in ``ccu_front`` checks that no merge lands in a freed entry.

Dispatch
~~~~~~~~

The leaving entry is loaded into the dispatch register at the end of its
leave cycle and is sent to bank ``conn[2:0]``. Dispatch keeps a credit
counter for each bank, from 0 to the queue depth of 8. A request uses one
credit and each ``req_credit`` pulse returns one. The counter of a bank is
held at zero while its ``bank_rst_n`` is low, so a power cycle of the north
row can leave neither stale nor doubled credits. An assertion checks that no
counter exceeds 8. A head whose bank has no credit waits, and the entries
behind it wait with it.

The spine register follows the dispatch register and drives the request
bus (``req_index``, ``req_operands``, ``req_clear``) to all eight
partitions, with one ``req_valid`` per bank. It is the only register stage
in the spine on the request side.

A write to ``CLEAR`` makes ``u_control`` hold ``clear_valid`` and
``clear_conn`` until ``clear_taken``. Dispatch inserts the clear ahead of
the staging head when bank ``clear_conn[2:0]`` has a credit, as a request
with ``req_clear`` set and zero operands, and the head waits for that cycle.
The clear counts as dispatched to its bank. It uses a credit and the normal
read and write slots of the bank, and it gives one egress beat. Its order
against the updates of the same record is fixed at dispatch.

A clear is discarded at its access, and the ring write completes there like
any other, when its bank has returned no credit to ``u_control`` since its
``bank_rst_n`` last rose, or for banks 4 to 7 while the clamps are on. Such
a bank sends no credit that could take the clear, so a held clear would
keep the ring waiting until the next core reset. A bank without credits is
in reset, initializing, or lost its credits in the clamps after its
initialization, and its records are zero or will be before any update. Dispatch takes one
clear for each rise of ``clear_valid``, and the ring handshake keeps
``clear_valid`` low for several cycles between two clears.

Bank partition
~~~~~~~~~~~~~~

A request is registered at the partition's input and enters an update queue
of 8 entries. When the queue is empty and the bank may read, the request
bypasses the queue and its read starts at the next edge, so an idle bank
starts its read in the cycle after the request arrives, with no wait for a
slot phase.

Each update passes four steps. The macros sample the read at the read edge.
The check register takes the checked and corrected word one cycle later,
and the merge register takes the merged record one cycle after that. The
encoder then drives the write data, and the macros sample the write at the
same edge at which the write and response register loads the merged record
and its flags. The read-to-write distance is therefore three cycles,
counted between the edges at which the macros sample the read and the
write.

A read starts only when all of the following hold:

* the previous read of the bank was not one or three cycles earlier,
* a response slot in the column merge is reserved for it,
* initialization has finished.

The macros are single-ported. A read three cycles after the previous one
would meet that update's write, and a read one cycle after it would need a
second level of bypass. With reads two or more cycles apart and never
three, the bank completes one update every two cycles. A read that has
started is followed by its write and response at fixed cycles, which cannot
wait, so the response slot is reserved before the read. The bank starts
with 4 response credits after its reset and regains one with each
``rsp_credit`` pulse. It sends a ``req_credit`` pulse when an update leaves
its queue.

Bypass
~~~~~~

An update that reads its record two cycles after an older update of the
same record reads the word before the older update writes it. Its merge
takes the older update's merged value and uncorrectable state from the
write and response register in place of its own checked word. The discarded
check sets no flag and counts nothing, so an error is reported once. Reads
four or more cycles apart find the older update's word in the macro.

Errors, injection and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check register holds the decoded word and its flags. A single-bit error
is corrected, sets ``rsp_corrected`` and pulses ``count_corrected``. An
uncorrectable word pulses ``count_uncorrectable``, is merged as read and is
written back with check bits 0 and 1 inverted. It keeps decoding as
uncorrectable, and each later update of the record reports it, until a
clear. Flags and counts come only from a word that the update itself uses
from the macro.

Each write of ``INJECT`` with an error bit set sends one pulse to the named
bank, ``inject_double`` when bit 4 is set and ``inject_single`` otherwise.
``INJECT`` keeps the value written and reads it back. The pulse arms one
error for the next write of an update or a clear in the bank. The bank
inverts record bit 0 of the encoded word for a single error, and bits 0 and
1 for a double. An armed error that meets the write of an uncorrectable
record is used up with no effect, because a third inverted bit could make
the word decode as a corrected one. A pulse to a bank in reset is lost.

A request with ``req_clear`` set reads and checks its record like any other
and counts what it finds. Its merge gives the zero record with the
uncorrectable state clear, which is written with valid check bits. Its
response has a zero record and both flags clear.

Initialization
~~~~~~~~~~~~~~

When ``bank_rst_n`` rises, the bank writes the all-zero word to address a of
all four macros for a from 0 to 255, which takes 256 cycles. The all-zero
word is a zero record with valid check bits. The bank then sends 8
``req_credit`` pulses, one a cycle. No request can arrive before that,
because the top holds the bank's credit counter at zero while the bank is
in reset and then has only the credits returned.

Column merges and collector
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Column c (``u_column_c``) sits in the spine between bank c and bank c+4.
It holds a 4-entry response queue for each bank, emptied while that bank is
in reset, and chooses between the two by a two-way round robin into the
column merge register. It returns ``rsp_credit`` to a bank when a response
leaves that bank's queue, and sends to the collector only with a collector
credit in hand. Beats of the two west columns pass a spine register on
their way east.

The collector holds a queue for each column, and each column merge starts
with one collector credit for each slot of its queue. The queues of columns
0 and 1 hold 4 beats and those of columns 2 and 3 hold 2, because the west
columns' beats and credits pass a spine register in each direction, which
lengthens their credit loop by two cycles.

The collector at the east end chooses among the four columns by a four-way
round robin into the collector register and then the egress output
register, which drives ``egress_valid`` and ``egress_data``. The beat's
connection is rebuilt from the record index, the north bit and the column
number. Every stage keeps the order of each bank, and a connection lives in
one bank, so the order of each connection is kept. The collector gives a
pulse for each egress transfer of a beat whose connection bit 2 is set,
for the north idle count.

Register ring and control
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_ring`` holds the frame path in ``ring_clk``, with one register per byte
of the seven-byte frame, and the ring half of the handshake. A node
receives a whole frame, executes it if its hop count is zero, and sends it
on with the hop count decremented modulo 256, whether it executed the frame
or not. The frame and its rules are given in Dunmore-CCU interface,
Register ring.

A frame is executed in ``clk`` by a four-phase handshake:

1. The ring half holds the command, address and write data in ``ring_clk``
   registers and raises its request.
2. The core half sees the request through a ``ccu_sync`` in ``clk``,
   performs the access in one ``clk`` cycle, holds any read data and raises
   its acknowledge.
3. The ring half sees the acknowledge through a ``ccu_sync`` in
   ``ring_clk``, takes the read data, sets ``done`` and lowers its request.
4. The core half sees the request low and lowers its acknowledge. The ring
   half raises no new request until it has seen the acknowledge low.

The command, address and data are stable whenever the other side samples
them. The paths between the two clocks are therefore constrained by a
maximum delay of one ``clk`` period (1.176 ns), not cut.

``u_control`` holds every control value once, in ``clk`` flip-flops that
only the core reset clears and that change only when a ring write completes
its handshake. It holds the 32-bit counters, the armed injection, the
pending clear and the north idle count. It drives ``bank_rst_n`` of each
partition from a register. Banks 0 to 3 follow the core reset, and banks 4
to 7 also the north row reset bit of ``CONTROL``.

Clamps
~~~~~~

Every output of ``u_bank_4`` to ``u_bank_7``, the scan outputs included,
passes a ``ccu_clamp`` before any always-on logic. The clamp's pass input is
NOT (clamps on AND NOT ``scan_mode``), and a clamped output reads 0. The
clamp control bit sits in a flip-flop on a scan chain, so ``scan_mode``
overrides it to keep the north chains unmasked during shift. The clamps are
placed in the spine beside the north partitions' ports.

Wrappers
~~~~~~~~

The kit's macros and special cells are used only through four wrappers.

====================  =================================================================
Wrapper               Contents
====================  =================================================================
``ccu_sram``          one ``fakeram_256x64``. Read data is valid only in the cycle after
                      the read edge and is registered then. An assertion checks that a
                      read and a write never share a cycle.
``ccu_clock_gate``    one ICGx1, test enable on ``scan_enable``
``ccu_sync``          two flip-flops with an asynchronous clear
``ccu_clamp``         one kit AND2 per bit, so that the clamp stays a cell at the
                      partition boundary
====================  =================================================================

Latency
-------

The interface bounds eviction to the east edge at 12 cycles without
contention. Cycle e is the cycle in which the entry leaves the staging
buffer, and each row gives the edge at which the register is loaded.

======  ==========================================  ==============================
Edge    Register                                    Unit
======  ==========================================  ==============================
e+1     dispatch register                           ``u_front``
e+2     spine register (``req_*`` outputs)          ``u_front``
e+3     partition input register                    ``ccu_bank``
e+4     SRAM read                                   ``ccu_bank``
e+5     check and correct register                  ``ccu_bank``
e+6     merge register                              ``ccu_bank``
e+7     SRAM write, write and response register     ``ccu_bank``
e+8     column merge register                       ``ccu_column_merge``
e+9     spine register (columns 0 and 1)            ``u_spine_0``, ``u_spine_1``
e+10    collector register                          ``ccu_collector``
e+11    egress output register                      ``ccu_collector``
======  ==========================================  ==============================

``egress_valid`` is high after edge e+11, and with ``egress_ready`` high the
transfer happens in cycle e+11. Cycles e to e+11 are 12 cycles, which is the
whole budget for banks 0, 1, 4 and 5. No cycle is left for them, so no
register can be added on the request path or on the response path of the
west columns. Beats of columns 2 and 3 pass no spine register and take 11
cycles. The budget also holds only if an idle bank reads in the cycle after
its request arrives.

Throughput
----------

The peak load is one event per cycle, uniform over all served connections,
with no coalescing. Every such event misses, and the full-buffer eviction
keeps the buffer at one event per cycle. Each bank then sees one update
every 8 cycles (every 4 in four-bank mode) against a capacity of one every
2. Each column sees one beat every 4 cycles, and the collector and egress
carry one beat per cycle. The workload run of the testbench measures the
ingress rate with ``egress_ready`` held high.

Memories
--------

Each bank holds 512 records in four ``fakeram_256x64`` macros, 32 in the
slice. A macro is 16.72 by 42 um with its pins on M4 along one 42 um edge.
The macros form two pairs. Record index bit 8 selects the pair, and bits
[7:0] are the address within it.

A stored word holds the record in bits [119:0], the 7 Hamming check bits
(check bits 0 to 6) in [126:120] and the overall parity in [127]. The low
macro of a pair holds word bits [63:0] and the high macro bits [127:64], and
both are read and written together.

Clocks and timing
-----------------

``clk`` runs at 850 MHz (1.176 ns) and ``ring_clk`` at 100 MHz, asynchronous
to ``clk``. In scan shift both run at 100 MHz. ``clk`` enters on the west
edge at the spine. Each partition builds its own tree from its ``clk`` pin
on the spine edge, and the SRAM clock pins join its register tree, each
through a ``BUFx8`` fed from the nearest leaf buffer's input. The buffer
stands in the first row above the macro's halo rather than in the channel
beside the pin, whose rows the straps do not reach. The partition's
registers see the clock about 215 ps after its pin at SS (bank run 9).

The top's tree serves only the top's own registers. The tree builder keeps
the registers below one clock gate within a few picoseconds of each other
but leaves the gated branches far apart, so each branch is delayed after
the tree is built. A branch is the set of registers below one clock gate,
or the ungated registers below the highest buffer that feeds no clock gate.
Stages of ``BUFx4`` are put ahead of each branch's head (the gate's clock
input or that buffer's input) until its mean arrival is within about half a
stage of a common target. The target is the latest branch, or the arrival
that lets the partitions' registers see the clock with the top's, if that
is later. Each clock port's first buffer stands at the pin.

The eight partition ``clk`` pins are taken off the top's tree and fed by a
trunk of their own: a root buffer fed one buffer ahead of the registers'
root, a buffer for each half of the spine and one for each column of two
facing partitions, with a repeater every 60 um along each wire. The trunk
reaches the pins ahead of the top's registers by the partitions' insertion
delay, so that the registers on both sides of a partition port see the
clock at nearly the same time. The tree builder, given the pins as macro
sinks, put delay chains ahead of the registers' tree and left the gated
branches too far apart for hold repair (run record ccu_top clock tree).
``ring_clk`` clocks only ``u_ring`` and the ``ring_clk`` side of the
crossings.

Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5%
OCV, 35 ps setup uncertainty and 10 ps hold uncertainty. Setup and hold are
both repaired and checked at SS and at FF in all modes.

The slew at every pin of a clock tree (buffers, gates and clock pins) is
limited to 60 ps. The tree is built to that limit at SS, where slew is
largest, and ``make clock-slew`` reads the slew at every such pin of the
final layout at every corner and mode, so that ``make signoff`` fails where
one is over. Before the branches are balanced, every clock buffer or gate
whose loads see more than 45 ps at SS on the placement estimate is sized up,
because the routed tree of top run 9 read about 10 ps more than that
estimate. A driver that reaches its largest size with its loads still over
45 ps is split into two drivers that share the loads. A register that lies
more than 40 um from its leaf buffer, or behind a repair buffer, is moved to
the nearest leaf of its tree. Sign-off holds the clock arrivals at the port
registers of each clock within 5% of its period (58.8 ps for ``clk``).

After detailed routing, an ECO stage at each level extracts the layout and
repairs what it misses (at the partition hold at SS, TT and FF and the slew
and capacitance limits, at the top also setup and the clock slew),
legalizes only the new and resized cells and routes their nets again. A
level that misses nothing is kept as routed. The repairs read the extracted
parasitics, and every net that a repair changes is estimated again from its
placement. At the top a second round follows on a new extraction when the
first leaves a miss, because the nets routed again move the timing that the
first round judged. Hold from the partitions is repaired there with a
further 5% early derate on the partition views, whose single
clock-to-output arc is taken from the late arrival. The top's hold repair
works to 5 ps over the limit, because routing the first round's changes
took up to 3.1 ps in top run 14. The slew repair sizes and buffers a net
from its estimated wire, so a buffer whose routed net still reads over the
slew limit on the extraction is split into two buffers that share its
loads, as a clock driver is.

A last ECO stage at the top gives every path from the ingress ports 40 ps
of setup at SS, by threshold-voltage swaps that keep every wire, while each
swapped cell keeps 2 ps of hold. Flat timing counts the ingress budget from
the mean clock arrival over all registers, the partitions' included, which
lay 31.6 ps after the top's own mean in top run 21.

On the global routes the top buffers every wire over 150 um, because the
request bus from dispatch spans the eight partitions (350 um) and the slew
repair alone left its drivers over the 320 ps limit.

External delays at the ports of ``ccu_top`` are counted from the mean
clock arrival at the port registers of their clock. Minimum external delays
are 0, inputs are driven by a ``BUFx2_ASAP7_75t_L`` and outputs carry 4 fF.

===========================================  ============  =============================  ==============
Ports                                        Clock         ``eight_bank``, ``four_bank``  ``scan_shift``
===========================================  ============  =============================  ==============
``s_axis_*``                                 ``clk``       470 ps                         5 ns
``egress_*``                                 ``clk``       530 ps                         5 ns
``ring_in_*``, ``ring_out_*``                ``ring_clk``  5 ns                           5 ns
``scan_in``, ``scan_out`` of chains 0 to 19  ``clk``       470 ps                         5 ns
``scan_in``, ``scan_out`` of chain 20        ``ring_clk``  470 ps                         5 ns
===========================================  ============  =============================  ==============

The scan chain ends carry no data in the functional modes and take the
ingress budget. ``rst_n`` and ``ring_rst_n`` carry no external delay. They
assert asynchronously and are released through synchronizers, so their
paths are bounded by one core period (1,176 ps) from the port with clock
latency ignored, and they have no hold check.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every port of ``ccu_bank`` is registered inside the partition, so each
cross-boundary path is one ``clk`` cycle between two registers. The request
path runs from the spine register in the top to the partition input
register. The response path runs from the bank output register through the
clamp (north row) to the column merge register. Each budget splits the
1,141 ps that remain of the cycle after the 35 ps setup uncertainty,
counted from the mean clock arrival, into a top share and a bank share. The
5% OCV derate falls on the paths of each side. Clock skew across the
boundary is budgeted as zero because the trees are balanced. The top share
is the external delay in the constraints of ``ccu_bank``, with minimum
delays of 0, a ``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

=====  =========  ==========  =========  ============================================
Dir    Top share  Bank share  Bank uses  Ports
=====  =========  ==========  =========  ============================================
in     700 ps     441 ps      173 ps     ``req_valid``, ``req_clear``, ``req_index``,
                                         ``req_operands``, ``rsp_credit``,
                                         ``bank_rst_n``, ``inject_*``, ``scan_in``
out    600 ps     541 ps      184 ps     ``rsp_*``
out    800 ps     341 ps      137 ps     ``req_credit``, ``count_*``, ``scan_out``
both   5 ns       5 ns                   every port in ``scan_shift``
=====  =========  ==========  =========  ============================================

The request share covers the spine register's clock to output (about 110 to
120 ps) and up to about 400 um of repeated wire, fanned out to eight
partitions, to the farthest bank. The wire is estimated at 1.2 ps/um. The
inputs from ``u_control`` start at the same end of the spine. The response
share covers the 6 um channel, the clamp, the top's input buffer, and the
select and setup of the adjacent column merge, about 250 ps together, and
leaves the rest for skew. The credit, count and scan outputs run the length
of the spine to dispatch, control and the scan pins at its west end, so the
top gets 800 ps for them. The bank's own use is the worst placed path of
bank run 5 with ideal clocks. The shares are checked against the layout by
flat timing (``make flat-timing``), which reads both levels' netlists and
parasitics and judges the paths into and out of each partition and through
each clamp as groups of their own. Every such group meets setup at SS on
top run 11b (run record of top run 11b, Own checks).

Modes
-----

==============  ============  ========  ============  ================================================================
Mode            Level         ``clk``   ``ring_clk``  Conditions
==============  ============  ========  ============  ================================================================
``eight_bank``  ``ccu_top``   1.176 ns  10 ns         both rails up, clamps off, ``scan_mode`` and ``scan_enable`` low
``four_bank``   ``ccu_top``   1.176 ns  10 ns         ``VDD_SW`` off, clamp pass held at 0
``scan_shift``  ``ccu_top``   10 ns     10 ns         ``scan_mode`` and ``scan_enable`` high
``functional``  ``ccu_bank``  1.176 ns                ``scan_mode`` and ``scan_enable`` low
``scan_shift``  ``ccu_bank``  10 ns                   ``scan_mode`` and ``scan_enable`` high
==============  ============  ========  ============  ================================================================

In ``four_bank`` the clamp pass net is set to 0 by case analysis, so paths
from banks 4 to 7 end at the clamps. The case is set ahead of the port
budgets, because the clamped enables also stop the clock at the north
column queues' clock gates, and the budgets' reference register must be
one that the clock reaches.

Mode changes
~~~~~~~~~~~~

The north row is powered down in this order. Four-bank mode is set, so new
events for banks 4 to 7 are dropped. The host waits until ``STATUS`` reports
the north row idle, then sets the clamps on, then holds banks 4 to 7 in
reset, and the regulator removes ``VDD_SW``. Power-up reverses this. With
``VDD_SW`` good, the clamps are turned off while the reset is still held,
so the north outputs pass at their reset values. The reset is then released
and eight-bank mode set. Dispatch sends to banks 4 to 7 only after they
return their credits at the end of initialization, so the host's delays
between these writes do not matter. The ring writes are listed in
Dunmore-CCU integration, North row.

The north row is idle when no event for banks 4 to 7 that was accepted, and
no clear for them, lies anywhere between the ingress handshake and the
egress handshake. ``u_control`` computes it as the AND of two terms:

* no such event or clear is in the skid buffer, S0 to S2, the staging
  entries, the dispatch register, the spine register or the pending clear
  (``north_pending`` from ``u_front``),
* the count of updates and clears dispatched to banks 4 to 7, less the
  egress transfers of north beats, is zero. This covers the banks, the
  column merges, the collector and the egress register.

While ``CONTROL`` holds the north row in reset, the part of the count that
lies in banks 4 to 7 and their column merge buffers is held at zero. Beats
already past the column merges are counted until their egress transfer. A
host that resets the row before it is idle loses the updates in it, and the
count would otherwise never return to zero.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
a ``ccu_sync`` into each clock that they reset. In ``scan_mode`` the
synchronizers are bypassed. What a reset of each domain alone does at the
ports is given in Dunmore-CCU interface, Resets.

The core reset clears all ``clk`` flip-flops, including the control values,
and so returns the slice to four-bank mode with the clamps on and banks 4 to
7 in reset. Through the ``bank_rst_n`` registers it also resets all banks,
which then initializes its records. The core reset also reaches the ring
half through a two-stage ``ccu_sync`` in ``ring_clk`` that asserts at once,
followed by one plain ``ring_clk`` flip-flop, so that the ring node sees the
reset change only at ``ring_clk`` edges. The ring half then withdraws its request and marks frames refused until the
core has left reset. After the reset the core half accepts a request only
after it has seen the request low, so a write that was in progress is never
executed again.

The ring reset clears only the frame path and the ring half of the
handshake. A request already raised either completes in the core or never
starts, and no control value changes. After the ring reset the ring half
raises no request until it sees the acknowledge low.

Both clocks must run while either reset is low. The minimum length of each
reset, five ``ring_clk`` cycles and 43 ``clk`` cycles (50 ns at 850 and
100 MHz), is derived as follows:

* For the core reset, the ring half must see the reset and withdraw its
  request before the core leaves reset. The flip-flop behind the ring
  half's synchronizer and the request register take up to two ``ring_clk``
  cycles (20 ns), and the
  withdrawn request then needs two ``clk`` cycles (2.4 ns) to reach the core
  half. The core pipeline's synchronous resets need only a few ``clk``
  cycles beyond that.
* For the ring reset, the reset must cover its two-stage synchronizer
  (20 ns) and one further ``ring_clk`` edge for the synchronous reset of the
  frame path (10 ns).

Both needs are at most 30 ns, and 50 ns (five ``ring_clk`` cycles) leaves
20 ns of margin for a ``ring_clk`` edge that falls just after the reset
asserts.

Power intent
------------

The UPF describes two power domains. ``TOP`` holds ``ccu_top`` with
``u_bank_0`` to ``u_bank_3`` on ``VDD``, and ``SWITCHED`` holds ``u_bank_4``
to ``u_bank_7`` on ``VDD_SW``. Both share ``VSS``. ``VDD_SW`` is switched off
the die by the package regulator, so the design holds no power switch. Both
rails have the same voltage, so no level shifter is needed, and nothing is
retained.

==============  =========  ==========  =====================================
Power state     ``VDD``    ``VDD_SW``  Modes
==============  =========  ==========  =====================================
``eight_bank``  on         on          ``eight_bank``, ``scan_shift``
``four_bank``   on         off         ``four_bank``
==============  =========  ==========  =====================================

Isolation is done by the RTL clamps on the outputs of ``SWITCHED``, with a
clamp value of 0 and an enable of clamp control AND NOT ``scan_mode``. The
UPF states this as the isolation strategy of the outputs of ``SWITCHED``
(signal ``north_pass``, active low, clamp value 0, in the parent), and the
clamps' kit AND gates implement it, so no isolation cell is inserted. The
build reads the UPF with OpenROAD on the synthesized top. The clamps are
checked by a simulation of the netlist through a power cycle of the north
row, in which the outputs of banks 4 to 7 are forced unknown while
``VDD_SW`` is off and no unknown may reach an always-on flip-flop or port.

Floorplan
---------

The top is a rectangle of 431.892 by 230.580 um (99,585 um2, against the
outline goal of 100,000 um2), running west to east. The south row holds
banks 0 to 3 from west to east. The north row holds banks 4 to 7 mirrored
about the x axis (MX), so bank n+4 faces bank n across the spine and the
pins of all partitions face it. ``ccu_bank`` is hardened once with its
signal pins on its north edge, and the north row places it MX. Channels
between partitions are 6 um, within the limit of 10 um, and hold no top
cells, because rows exist only in the spine, 1.62 um clear of the
partitions. The grid's M5 and M6 straps end 0.1 um beyond the outer rows'
rails, so that the band between those rails and the partitions' pin edges is
left to the wires into the partitions' M5 pins.

The spine is 52.92 um (196 rows) tall and holds from west to east the
ingress pins and ``clk`` entry, the staging buffer, dispatch and ring node,
the column merges with the clamps beside the north partitions, and the
collector and egress pins at the east end. The ring enters on the west edge
and leaves on the east edge. Port pins lie on M4 and M6 at the west and east
edges of the spine, placed after the power grid and clear of every M6 strap
end by twice the layer's spacing and one pitch, and the pin stage fails if a
pin lies within a supply shape's spacing. The spine's height is derived in
Sizes and margins. Every cell is legalized with one free site on each side,
and every scan flip-flop with two. The spine's horizontal tracks are checked
against its busiest cut, between columns 2 and 3. That cut carries about 540
signals (the request bus and the beats of three columns) against about 710
M4 and 530 M6 tracks, and the trial global route of top run 3 showed no
overflow on M2 to M7. Top runs 11b and 12 route with no violation left by
the router.

The partition is 101.466 by 84.780 um (bank run 5). Its four macros stand
on the edge away from the spine as two pairs placed back to back, each pair
holding the two halves of one word. Within a pair the macros are turned MY
and R0, so that their pin edges face each other across a channel of
16.2 um, which also takes the SRAM interface registers. Because the macros
sit on the core edge, their M4 pins fall between the platform's M4 tracks,
so the floorplan moves the M4 tracks onto the pins (bank run 7, where the
router could otherwise not reach two pins). The rest of the
logic fills the band towards the spine edge, where every signal pin lies on
M5. The request pins are on the west part of that edge, facing the dispatch
bus, the control pins in the middle, and the response pins on the east
part, facing the column merge. Partitions route on M1 to M6. The top routes
signals on M1 to M7 and carries power on M8 and M9.

Power grid and bumps
--------------------

Each partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on
M6, fed along their length. Each SRAM draws its 3 mW through M4 bars across
the macro, so the SRAMs have a grid of their own with M5 straps four times
denser than the core's (1.35 um pitch), joined to M4 and M6. That grid ends
half a row inside the 2.0 um placement halo, so that its edge falls between
two rails. The top has M1 and M2 rails and M5 and M6 straps
in the spine, and M7 to M9 straps that reach the partitions' M6 pins. The
north row is a region of its own, whose straps carry ``VDD_SW`` and ``VSS``
and end at the row boundary, where the ``VSS`` straps of the two regions
are bridged. The M8 and M9 straps are 2.0 um wide, six per bump pitch,
with their phase centred on the bumps, so that every 16 um pad covers two
straps of its own net. The spine's M7 signal tracks next to the north row
are counted against the vias of both rails.

Bumps lie on a 50 um grid over the outline in a checkerboard of supply and
``VSS``. The grid has 9 columns (x = 15.946 to 415.946 um) and 5 rows, at
y = 9.14, 59.14, 109.14, 159.14 and 209.14 um. Its phase puts the two upper
rows over the north row (141.75 to 226.53 um), where they carry ``VDD_SW``.
The lower rows lie over the south row and the spine, and carry ``VDD``. This
gives 14 ``VDD``, 9 ``VDD_SW`` and 22 ``VSS`` bumps
(run record ccu_top floorplan and power grid). Every bump is a feed point
for the IR analysis, spread over its pad.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the peak load. Static drop is linear
in load, so this is 2.4% at the peak load. The drops of the two levels add,
and the limit is shared as 2.1% for the top (bumps to partition pins and the
spine's cells) and 0.3% inside a partition. Power is computed at SS, and
every SRAM counts 3 mW, its figure at full access rate, whatever its access
rate in the workload. The north row is the hardest case for ``VDD_SW``,
since its 16 SRAMs alone draw 48 mW over about 0.034 mm2. ``VDD`` is checked
at the eight-bank and at the four-bank peak, because banks 0 to 3 work
twice as hard in four-bank mode.

The top's drop is computed by ``make ir-final-top`` on the routed top,
which feeds each net at its own bumps and loads it with the partitions'
sign-off power on the workload run, every SRAM at 3 mW, and the top's own
cells at their sign-off power on the same run. Banks 0 to 3 take their
logic power twice at the four-bank peak, and banks 4 to 7 no load. The
partition's drop is that of sign-off's ``ir`` check. Sign-off analyses the
partition only at its eight-bank load, and its four-bank drop is taken as
twice that, a bound, since no current more than doubles. ``make ir-maps``
adds the two levels and scales the sum by 1.25 against the limit.

The figures below come from top run 12 (routed, before its ECO) and bank run
12 (run record Static IR drop of both rails on top run 9 and bank run 12,
The top's cells at the workload's power). They rest on the stated 3 mW for
each SRAM, whose view is typical only, so they are estimates. The
percentages are of 0.63 V.

=========  ==========  =========  ===============  ================  ================
Mode       Net         Top (%)    Partition (%)    Sum x 1.25 (%)    Limit (%)
=========  ==========  =========  ===============  ================  ================
eight      ``VDD``     1.26       0.135            1.74              3
eight      ``VDD_SW``  1.27       0.135            1.76              3
eight      ``VSS``     1.12       0.161            1.60              3
four       ``VDD``     1.36       0.269 (bound)    2.03              3
four       ``VSS``     1.20       0.321 (bound)    1.90              3
=========  ==========  =========  ===============  ================  ================

Every rail holds the limit, and the top stays within its share of 2.1%.
The partition's four-bank bound on ``VSS`` is over its share of 0.3%,
while the sum stays within the limit. Sign-off's own ``ir`` check passes
on the partition (bank run 12) and on the eight-bank mode of the top
(top run 11b).

Scan
----

Every flip-flop is replaced by an SDFH scan flip-flop after synthesis, and
the outlines are sized from the netlist after this swap, since SDFH
flip-flops are 25% larger than plain ones. Each partition has two chains
with their own pins, and the top brings each chain to a separate top-level
pair, 21 in all (Dunmore-CCU interface, Ports of ccu_top). A partition's
chains hold 1,133 flip-flops each. Chain 20 holds the top's 122 ``ring_clk``
flip-flops, and chains 16 to 19 share its ``clk`` flip-flops evenly. Every
chain stays within one clock and one rail, and a chain of a north partition
reaches the always-on top only through a clamp. Every chain ends on a
register that reset clears (``bank_rst_q`` and ``u_init.ready`` in a
partition, a synchronous-reset register in the top), so that ``scan_out`` is
known after reset, and no chain ends on a synchronizer's first stage. In
``scan_mode`` the reset synchronizers are bypassed, the clamps pass, and the
clock gates follow ``scan_enable``. Scan test needs both rails up.

The top's chains are first stitched by location after a rough placement.
Once the clock tree is built, each chain keeps its flip-flops, its order by
location and its last flip-flop, but is cut into windows of 32 flip-flops,
and each window is stitched again leaf by leaf. Neighbours on one leaf share
their clock up to the leaf buffer, so the OCV derate on their shift path is
small and it needs no hold buffer. Whole chains ordered by leaf would need
fewer hold buffers still, but join flip-flops from across the spine, and the
router then detours around the extra wiring.

Sizes and margins
-----------------

The first synthesis and placement gave far fewer cells in total than
planned, with fewer in each partition and more in the top. The planned
sizes are therefore corrected to the measured ones, and the design is
neither padded with logic nor cut in function to reach the planned total.
Routed counts include the clock trees and repair buffers and leave out
taps and fill.

==============  =========  ===================================  ======================  ======================
Level           Planned    Measured cells                       Macros                  Outline
==============  =========  ===================================  ======================  ======================
``ccu_bank``    22,000     9,574 placed (bank run 5),           4 ``fakeram_256x64``    101.466 x 84.780 um
                           12,028 routed (bank run 12)
``ccu_top``     18,000     38,329 own, placed (top run 5),      none                    431.892 x 230.580 um
                           50,001 own, routed (top run 11b)
total           194,000    146,225 routed                       32
==============  =========  ===================================  ======================  ======================

The partition synthesizes to 9,643 cells (2,266 flip-flops), and placement
removes synthesis buffers and adds 1,156 taps. The top synthesizes to
38,572 cells of its own at 20 entries (11,389 flip-flops). Its largest part
is the response side: about 12,900 cells in the eight response queues of
the column merges and 6,050 in the collector.

``STAGE_ENTRIES`` is 20, the largest value accepted, because it brings the
total nearest 194,000. The placed total was about 113,000 cells at 16
entries (top run 4) and about 114,900 at 20 (top run 5). The S1 compare
across 20 entries meets setup at SS with the rest of the top (top run 11b).
The staging logic alone (``ccu_front``, generic cells from yosys, before
the hit select was copied) grows as follows.

=======  =============  ==========
Entries  Generic cells  Flip-flops
=======  =============  ==========
12       11,793         2,631
16       15,048         3,248
20       18,262         3,864
=======  =============  ==========

A partition starts at 53% utilization, counted as standard cells and macros
over the core area, as the flow and sign-off count it. Its core area is the
synthesized cell area after the scan swap (1,526 um2) plus the macro area
(2,809 um2), divided by 0.53, which is 8,179 um2. The core keeps the planned
aspect ratio of 93 to 112 and is rounded up to whole sites and rows, which
gives 99.306 by 82.620 um. A margin of 1.08 um on each side makes the die
101.466 by 84.780 um. Utilization is 52.8% at the floorplan and 53.1% after
placement of bank run 5.

The top's width is four partitions (405.864 um), three channels (18 um) and
a margin of 4 um at each end, rounded up to a whole site, which is
431.892 um. The spine holds the top's cell area after the scan swap
(6,720 um2 at 20 entries) at 32% utilization over the 423.892 um between
the margins, which is 49.54 um, plus 1.62 um clear of each partition row,
rounded up to 196 rows of 0.27 um (52.92 um). The clock tree, repair
buffers and the broadcast buses bring the 32% to about the 37% at which
the partition routes clean. At 45%, the routed spine of top run 9 held 53%
of its row area, and the detailed router's first pass left 22,950
violations, mostly pin access on M2 and M3 (run record Top run 10, routing
convergence). The height is two partitions (169.56 um), the spine and a
margin of 4 um at each edge, with the south row's top edge and the die's
top edge on the row grid, which is 230.580 um. The outline rests on the
abstract of the routed partition and on the netlist at 20 entries.

Verification
------------

A reference model and a self-checking testbench are written from
Dunmore-CCU interface. The testbench runs are workload, latency, coalesce,
spacing, fourbank, ring_reset, core_reset, both_reset, errors, backpressure
and random (two seeds), and a separate testbench runs two ring nodes in a
chain. The workload run measures the ingress rate, and the latency run
measures the eviction latency of every bank. A partition testbench drives
the ports of one ``ccu_bank`` and checks its responses, including the
response port in idle cycles, which the top sees only through the column
merges. Sign-off counts it for the partition's mutants and coverage.

Own checks
~~~~~~~~~~

Sign-off checks each level's testbench runs on RTL and netlists,
equivalence, timing in every mode, the layout and static IR drop. The
project's own checks cover the rest, and ``make signoff`` runs them after
both levels have reached GDS and, for the IR checks, after the top's
sign-off.

=========================  ====================================================================
Target                     Check
=========================  ====================================================================
``scan-flush-full``        a random stream shifted through all 21 chains of the final top with
                           the partitions' netlists, compared bit for bit
``reset-xsim-bank``,       four-state simulation (Icarus) in which no control output is unknown
``reset-xsim-top``         after a reset of the minimum length
``clamp-xsim``             four-bank traffic through a power cycle of the north row with the
                           outputs of banks 4 to 7 unknown, and no unknown at an always-on
                           flip-flop or port
``flat-timing``            setup and hold across the hierarchy, with each partition boundary
                           and clamp as a group of its own
``clock-slew``             slew at every pin of every clock tree, at every corner and mode
``level-metrics``          cells, utilization and SLVT share of each level and of the whole
``upf-read``               the UPF read by OpenROAD on the synthesized top
``ir-final-top``,          static drop of the top at the eight-bank and four-bank peaks, and the
``ir-maps``                sum over both levels at 1.25 times the peak
=========================  ====================================================================

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the update ordering at the smallest size at which
requests collide. ``make model`` runs them with rumur 2025.02.02 on 4
threads, outside CI, and fails a model that runs past five minutes. Both
check that each update is applied once and in dispatch order and that the
system cannot deadlock, and the pipeline model also checks the record value
that every update reads. A message that a state does not expect is an
error.

===================== ============  =======  ========
Model                 States        Time     Result
===================== ============  =======  ========
``ccu_messages``      26,784,118    120 s    no error
``ccu_bank_pipeline`` 1,972,032     126 s    no error
===================== ============  =======  ========

The message model (``ccu_messages``) holds two connections, one in a south
and one in a north bank, two events for each connection, one clear and two
power-ups of the north row. It covers the staging entries with the
leave-cycle rule, dispatch and its credits, bank queues of depth 2, one
response slot for each bank, the column merges and collector, record
clears, and the north row power sequence with its idle status. It leaves
out cycle timing, the skid buffer and registered ready, window timing,
the collector and spine registers, the depth of the bank pipeline, both
resets and the ring handshake. Window expiry may happen at any time, and
round robin is replaced by a free choice, which covers every order that it
can give.

The pipeline model (``ccu_bank_pipeline``) follows one bank cycle by cycle,
with two records in the same pair or in different pairs, a queue of depth 2,
two response slots and record values modulo 4. It covers the read rule,
the one-level bypass, the response slot reservation, error flags and
injection. It leaves out initialization and bank reset, the SEC-DED code
itself (an error is a count of inverted bits), the spine latency, column
arbitration, and the full queue and slot sizes.

The models found the following, and the specification now states each
decision.

* North idle cannot be derived from the credit counters, because a beat can
  still be in a column merge, the collector or the egress register after
  its credit has returned. The idle status counts the requests dispatched
  to banks 4 to 7 less the north beats through egress.
* A clear for a north bank held in reset would never get a credit, so the
  ring write would wait until the next core reset. Such a clear is
  discarded, and the write completes at once.
* A north bank that is powered down before it has returned all its initial
  credits loses the remaining ``req_credit`` pulses in the clamps. This is
  harmless, because the reset that follows holds the credit count at zero.
* An injected error written over an uncorrectable record would leave three
  inverted bits, which can decode as a corrected single error. An armed
  error that meets an uncorrectable record is used up with no effect.
* Injection applies to the write of a clear as well as of an update.

Each model also runs with planted faults (``make -C model faults``), and
all 11 faults were reported, each with its own message. The table gives,
for each counterexample, the testbench run that exercises the same case.

=========================================================  =====================
Planted fault                                              Testbench run
=========================================================  =====================
S2 merge into the leaving head not carried to dispatch     coalesce
credit count not held at zero while a bank is in reset     fourbank
reset of the north row released before the clamps are off  fourbank
north idle taken from the credit counters                  fourbank
clear held while its bank is in reset                      fourbank
bypass removed                                             spacing
read three cycles after the previous read                  spacing
read one cycle after the previous read                     spacing
read without a reserved response slot                      backpressure
flags taken from the discarded check                       errors
injection over an uncorrectable word                       errors
=========================================================  =====================

RTL freeze
----------

The RTL is frozen at commit 134538a. The first whole sign-off runs of both
levels and the own checks called for no RTL change: their misses lay in the
flow, the testbench's start of reset and the power grid (runs record). A
later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and is recorded with it. The RTL has changed once since, in
``ccu_front`` only, where the hit select was copied for each record field
group after top run 9 missed setup on it (Dunmore-CCU design review, Later
changes).
