Bench cases for the power-up order and the surviving mutants
============================================================

The message model's counterexample "reset released before clamps off" had
no bench case, and four mutants survived the last sign-off runs (bank
run 11 and top run 9). The testbench gained one case and one bench, and
the RTL is unchanged.

Power-up in the wrong order
---------------------------

The ``fourbank`` run now ends by powering the north row down, releasing
its reset with the clamps on (``CONTROL`` = 0x2), waiting 400 cycles for
the banks to initialize under the clamps, and then turning the clamps off
and setting eight-bank mode. Dunmore-CCU interface, Registers, did not
give the outcome and now states it. The banks lose their credits in the
clamps, are never shown initialized and are never sent a request, and
staged events for banks 4 to 7 wait until the row is held in reset with
the clamps off and released again. The run checks that ``STATUS`` shows banks
4 to 7 uninitialized, that none of 16 events for eight north connections
is applied in 1,500 cycles while the row reads busy, and that after a
second power-up in the right order every event leaves exactly once with
the record that the reference model gives. The assertions of
``ccu_dispatch`` on sending without a credit stay on throughout.

::

    north row released under the clamps: 16 north events waited for the second power-up

The run grew from 22,520 to 28,762 cycles. On a copy of ``ccu_top.sv``
whose clamps let ``req_credit`` through, it fails on the ``STATUS`` reads
and on the north events that leave before the second power-up.

Surviving mutants
-----------------

Partition mutant 91 loads the response register in every cycle out of
reset instead of only when a response is sent. The column merge takes a
response only with ``rsp_valid``, so no port of the top shows it.
Dunmore-CCU interface, Ports of ccu_bank, now states that the response
outputs hold the last response while ``rsp_valid`` is low. A bench on the
partition's own ports (``tb/ccu_bank_tb.sv``, two seeds) checks every
response against the merge of its requests and every idle cycle against
the last response, and holds back the column merge's credits so that
responses wait in the bank. It is listed as an extra bench in
``signoff/ccu_bank.toml``, so it counts for mutants and coverage but not
at a release, where the top's bench alone binds.

The other three cannot be caught from the ports.

* Partition mutant 10 holds ``we_in`` of ``u_sram_2`` high, so every read
  of the upper pair also writes the held encode word into the low half of
  the record being read. That update writes the record three cycles later.
  A read of the bank one or three cycles after the previous read is never
  started, and a read of the same record two cycles later takes the
  bypass and discards the word read, so the stray value is overwritten
  before anything uses it. A bank reset before the write is followed by
  the initialization of every record. The partition bench sends updates to
  records of both pairs at one macro address one to five cycles apart,
  and the mutant survives it too.
* Partition mutant 20 removes the correction of record bit 7 (Hamming
  position 12). ``INJECT`` inverts record bit 0, or bits 0 and 1, and an
  error armed for an uncorrectable record is used up unwritten, so no
  stored word ever holds a single error at position 12.
* Top mutant 102 holds the init write of ``u_bank_7`` on while that bank
  is in reset. It then writes a zero word at address 0 of its four macros,
  and every release of the reset starts the initialization at address 0
  with the same word, before any read.

Results
-------

Both benches were run with ``signoff run signoff/NAME.toml -j 3 --only
lock,design,bench --out build/bench_NAME``, and the mutants with ``--only
lock,design,bench,mutants --out build/mut_NAME``. The columns before come
from the sign-off runs of bank run 11 and top run 9.

==========  ===============================  ==============  ==============
Level       Figure                           Before          After
==========  ===============================  ==============  ==============
ccu_bank    bench runs passed                12 of 12        12 of 12
ccu_bank    mutants caught, all              28 of 30        28 of 30
ccu_bank    mutants caught, control          19 of 20        20 of 20
ccu_bank    survivors                        10, 20, 91      10, 20
ccu_top     bench runs passed                12 of 12        12 of 12
ccu_top     mutants caught, all              30 of 30        30 of 30
ccu_top     mutants caught, control          19 of 20        19 of 20
ccu_top     survivors                        102             102
==========  ===============================  ==============  ==============

The bench checks took 61 s for the partition and 55 s for the top, of
which the twelve runs of the top's bench take 7.4 s together. The mutant
checks took 238 s and 336 s, and the whole commands 4 min 1 s and 5 min
38 s on three cores. By the top's bench alone, which is what binds at a
release, the partition still catches 19 of 20 control mutants. The
partition bench itself is not run by the ``bench`` check, and it passed
on the design in the mutant check's runs without a mutant. Coverage,
gate-level simulation and the rest of sign-off were not run.

SRAM access monitor
-------------------

Partition mutants 10 and 20 and top mutant 102 change only what the
macros see, and no bench case at the ports can show them. The benches may
not reach inside the design, and a check that sees these mutants has to
sit in the model of the macro. Dunmore-CCU interface, Ports of ccu_bank,
SRAM access, now states what the macros see: the initialization after each
reset, the read and write of each update and clear, and no other write.
The project's model (``tests/fakeram_256x64.sv``) checks this at its own
pins. Once it has seen a whole initialization, every write must either be
the next write of an initialization (a zero word, address 0 first, then
one address a cycle) or come three cycles after a read of its address.
Any other write stops the run with ``$error``. Mutant 10 turns each read
of the upper pair into a write of ``u_sram_2``, and mutant 102 writes
address 0 of the macros of bank 7 in every cycle of that bank's reset.
Both break the rule.

The sign-off configurations name no model for ``fakeram_256x64``. The
``bench``, ``gatesim`` and ``mutants`` checks therefore simulate the kit's
model, corrected to store writes, and the monitor does not run there, which
leaves the mutant results unchanged. To show the monitor failing on both
mutants, the same commands were run on a copy of each configuration, kept
outside the repository and identical but for ``model =
["tests/fakeram_256x64.sv"]`` under ``[[macro]] fakeram_256x64``. Every run
passed on the design, and both mutants were caught:

::

    10,all,caught,"test=latency,seed=2",rtl/ccu_sram.sv:10: u_sram_2.write_en stuck at 1 at pin we_in of u_sram_2.u_macro
    102,control,caught,"test=core_reset,seed=7","rtl/ccu_bank_init.sv:28: u_bank_7.u_output.u_store.rst_n stuck at 1 in '!ready && rst_n', in the logic of u_bank_7.u_init.init_write"
    [2818000] %Error: fakeram_256x64.sv:54: Assertion failed in ccu_tb.dut.u_bank_7.u_sram_0.u_macro: write of 0000000000000000 at address 0, neither three cycles after a read of that address nor an initialization write

For mutant 10 the monitor stopped the run at a write of ``u_bank_4.u_sram_2``
at address 75.

Mutant 20 stays a survivor. Only a stored word with a single error at
record bit 7 shows it, and nothing in the design writes one, because
``INJECT`` inverts bits 0 and 1 alone. The model would have to invert that
bit in its array between two updates of a record, at the bench's request.
It can take the request only through a package that it and the benches
both compile. The reset, scan flush and clamp simulations compile this
model without the bench's package, and while the configurations use the
kit's model, a package in the model's own file is missing from the
benches. That case can land only together with the configuration change.

With the project's model, the twelve runs of the top's bench took 14.2 s
in place of 4.9 s, mostly because of the model's 50 ps read-data delay. A
build without that delay ran the ``fourbank`` run in 0.62 s, against 1.54 s
with it and 0.41 s with the kit's model.

Results
~~~~~~~

Every run used ``signoff run CONFIG -j 2 --only
lock,design,bench,mutants``, with ``--out build/helper_mut_bank`` for
``signoff/ccu_bank.toml`` and ``--out build/helper_mut_top`` for
``signoff/ccu_top.toml``. Before is commit 7c4aa97, after is this change
with the configurations unchanged, and the last column is the trial on the
configuration copies that name the project's model. Run times are
wall-clock on two cores of a shared machine. They varied by up to two
thirds between runs of the same code.

==========  ===============================  ===========  ===========  ===========
Level       Figure                           Before       After        With model
==========  ===============================  ===========  ===========  ===========
ccu_bank    bench runs passed                12 of 12     12 of 12     12 of 12
ccu_bank    mutants caught, all              28 of 30     28 of 30     29 of 30
ccu_bank    mutants caught, control          20 of 20     20 of 20     20 of 20
ccu_bank    survivors                        10, 20       10, 20       20
ccu_bank    twelve bench runs                4.2 s        7.0 s        10.8 s
ccu_bank    whole command                    5 min 7 s    5 min 59 s   6 min 21 s
ccu_top     bench runs passed                12 of 12     12 of 12     12 of 12
ccu_top     mutants caught, all              30 of 30     30 of 30     30 of 30
ccu_top     mutants caught, control          19 of 20     19 of 20     20 of 20
ccu_top     survivors                        102          102          none
ccu_top     twelve bench runs                4.9 s        6.7 s        14.2 s
ccu_top     whole command                    8 min 49 s   10 min 29 s  11 min 48 s
==========  ===============================  ===========  ===========  ===========

The monitor was also compiled with Icarus (``iverilog -g2012``) on its
own. The reset, scan flush and clamp simulations, which use this model,
were not run, nor were coverage, gate-level simulation and the rest of
sign-off. The partition bench passed in the trial's mutant runs without a
mutant.

Single-bit upset in the SRAM model
----------------------------------

With the configurations naming the project's model, partition mutant 20
was the last survivor. It removes the correction of record bit 7 (Hamming
position 12). ``INJECT`` inverts record bits 0 and 1 alone, so no stored
word ever held a single error at that position, and no bench case could
reach the mutant.

The SRAM model now inverts one stored bit when a run asks for it with
four plusargs: ``+upset_macro`` (the end of an instance path, matched
against the model's own ``%m`` at a dot), ``+upset_address``,
``+upset_bit`` and ``+upset_ns``. The named instance inverts that bit once,
in the first write to the address at or after that time. Without the
plusargs every write is stored as before, and the access monitor, which
checks only the pins, is unchanged. No package is needed, so the reset,
scan flush and clamp simulations still compile the model alone.

The partition bench reads the same plusargs. It finds the record from the
macro and address, keeps the bank idle until the time, and sends one
update whose write takes the upset. The next update of the record must
come back with ``rsp_corrected`` set and the record corrected, with one
``count_corrected`` pulse, and the update after it must be clean. A
``count_corrected`` pulse at any other time still fails the run. Record
bit 7 is word bit 7, held in the first macro of a pair, so the new run
names bit 7 of address 90 of ``u_sram_2`` (record 346). It is the third
run of the partition bench in ``signoff/ccu_bank.toml``:

::

    +seed=3 +upset_macro=dut.u_sram_2.u_macro +upset_address=90 +upset_bit=7 +upset_ns=1000

The top's bench has no such run. Its runs are listed in ``design.json``,
which already holds twelve, the most that the ``bench`` check takes.
Dunmore-CCU interface, Ports of ccu_bank, SRAM access, now names the macro
instances, gives the half of the word that each holds, and states that a
single inverted stored bit, check bits included, is a single-bit error as
in Errors.

The new run caught mutant 20 in the partition's mutant check:

::

    20,all,caught,"ccu_bank_tb.seed=3,upset_macro=dut.u_sram_2.u_macro,upset_address=90,upset_bit=7,upset_ns=1000","rtl/ccu_secded_decode.sv:37: 'parity_error && (syndrome == POSITION)' stuck at 0, in the logic of u_pipeline.u_decode.record"
    ccu_bank_tb.dut.u_sram_2.u_macro: bit 7 inverted in the write of df19003100001c93 at address 90
    BENCH FAIL at 1037.820 ns, cycle 883: response index 346 record b5a2d52aef623b6c9c005d00007740, expected index 346 record b5a2d52aef623b6c9c005d000077c0

The record came back with bit 7 still inverted (0x40 in place of 0xc0 in
its low byte). The third update failed too, because the wrong record had
been written back with valid check bits.

Results
~~~~~~~

Every run used ``signoff run CONFIG -j 2 --only
lock,design,bench,mutants``, with ``--out build/helper_upset_bank`` for
``signoff/ccu_bank.toml`` and ``--out build/helper_upset_top`` for
``signoff/ccu_top.toml``. Before is commit 98393e8, after is this change.
Run times are wall-clock on two cores of a shared machine.

==========  ===============================  ===========  ===========
Level       Figure                           Before       After
==========  ===============================  ===========  ===========
ccu_bank    bench runs passed                12 of 12     12 of 12
ccu_bank    partition bench runs             2            3
ccu_bank    mutants caught, all              29 of 30     30 of 30
ccu_bank    mutants caught, control          20 of 20     20 of 20
ccu_bank    survivors                        20           none
ccu_bank    twelve bench runs                14.6 s       14.8 s
ccu_bank    mutant check                     474 s        495 s
ccu_bank    whole command                    7 min 57 s   8 min 20 s
ccu_top     bench runs passed                12 of 12     12 of 12
ccu_top     mutants caught, all              30 of 30     30 of 30
ccu_top     mutants caught, control          20 of 20     20 of 20
ccu_top     survivors                        none         none
ccu_top     twelve bench runs                15.6 s       12.2 s
ccu_top     mutant check                     666 s        693 s
ccu_top     whole command                    11 min 10 s  11 min 39 s
==========  ===============================  ===========  ===========

Each run of the partition bench takes about 0.02 s. The ``bench`` check
does not run the partition bench, and all three of its runs passed in the
mutant check's runs without a mutant. By the top's bench alone, which is
what binds at a release, the partition catches 29 of 30 and 19 of 20, as
before.

Outside sign-off, the partition bench was also run on its own with
Verilator. Upsets of a check bit and of the parity bit passed, and a
plusarg naming no macro of the partition failed the run. The model was
compiled alone with Icarus (``iverilog -g2012``) and run in a scratch
Icarus testbench, kept outside the repository, with and without the
plusargs. The reset, scan flush and
clamp simulations were not run, nor were coverage, gate-level simulation
and the rest of sign-off.

With the configurations naming the project's model (commit 98393e8, before
the upset case), ``signoff run signoff/ccu_bank.toml -j 2 --only
lock,design,bench,mutants,gatesim --out build/cfgcheck_bank`` passed on
bank run 12: bench 15 of 15 items, gate-level simulation 24 of 24 on both
netlists, and mutant 20 the only survivor. A clean checkout of the same
commit passed ``.ci/run`` (11 checks), the partition's scan flush on this
model included. The top's gate-level simulation with the model runs in
the sign-off run of the next routed top.
