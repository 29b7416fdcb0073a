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
