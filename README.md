# Dunmore-CCU

Dunmore-CCU is the connection-context coalescing updater of a DPU transport
engine: one slice that owns 4,096 connection records, takes one 128-bit event
per cycle at 850 MHz on its west edge, coalesces the events of each connection
in a staging buffer, and applies each coalesced update by one read-modify-write
in one of eight bank partitions (`ccu_bank`, four 256x64 SRAMs each, SEC-DED
protected). Updated records leave on a 136-bit valid/ready bus on the east
edge. Banks 4 to 7 sit on the switched rail `VDD_SW`, and the slice then runs
on four banks. Configuration and counters sit on an 8-bit register ring in
`ring_clk`. The implementation is ASAP7, with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![ccu_top routed, top run 9: the spine between the two rows of partitions](runs/ccu_top_routed_9.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is not signed off. `ccu_bank` gives SIGNOFF PASS on bank run 11,
built and signed off at commit 08dba83 (figures in `runs/signoff.csv`),
which also passes the project's clock slew check at every corner. `ccu_top`
reached GDS with the partitions' GDS merged (top run 9, flow of commit
1163571, on the views of bank run 9, which is also signed off), and its whole
`signoff run` in all three modes gave SIGNOFF FAIL: 23 checks passed,
including `gatesim`, `levels`, `goals` and `ir`. `slack`, `electrical`,
`routing`, `drc` (378 markers) and `lvs` (64 shorts) stay open in
`signoff/pending`. `sdc` failed on the four-bank port budgets, whose
reference register lay behind a clamped clock gate, and passes with the
constraints fixed since (same layout, timing checks only). Of the project's
own checks on the routed top, flat timing and clock slew fail, and scan
flush, reset and clamp simulation, level metrics and the IR estimate pass.
Figures below are sign-off's unless named otherwise. The top has not yet
been built on bank run 11's views, and no ECO stage has run.

The RTL is frozen at commit 134538a (plan, RTL freeze) and has not
changed since. The bench has, most recently to hold assertions off until
the first core reset ends (commit 357f1cd). A clean checkout of commit 29495b9 passed `make ci` with
an empty HOME in 16 minutes (9 passed, 0 failed), coverage included.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.181 ns routed and extracted; `ccu_top` -0.051 ns (552 endpoints), flat with the partitions -0.051 ns | bank run 11 (signoff `slack`), top run 9 (signoff `slack`, `make flat-timing`) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.001 ns; `ccu_top` -0.011 ns at FF (141 endpoints) and -0.004 ns at TT, flat -0.011 ns at FF | bank run 11 (signoff `slack`), top run 9 (signoff `slack`, `make flat-timing`) |
| Clocks | port skew within 5% of the period, clock pin slew at most 60 ps | `ccu_bank` port skew 11.8 ps, own check at every tree pin 57.9 ps at SS; `ccu_top` signoff `clocks` passes, own check 67.9 ps at SS and 60.2 ps at TT | bank run 11, top run 9 (signoff `clocks`, `make clock-slew`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.135%, `VSS` 0.161% (SRAMs at 3 mW each) | bank run 11 (signoff `ir`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.51%, `VDD_SW` 1.29%, `VSS` 1.10%, `VDD` at the four-bank peak 1.63% (stated activity for the top's cells, the partitions' sign-off power, SRAMs at 3 mW); signoff `ir` passes | top run 9, routed (`make ir-final-top`, signoff `ir`) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` 3,007 router violations after three passes, signoff `routing` 4 of 29 items, `drc` 378 markers of 11 rules | bank run 11 (signoff `routing`, `drc`), top run 9 (signoff) |
| LVS and equivalence | pass | `ccu_bank` pass (LVS traced from the GDS; the kit has no LVS deck); `ccu_top` equivalence and RTL proof pass, LVS finds every port label and no open, and 64 shorts at the router's violations | bank run 11, top run 9 (signoff `equiv`, `rtl`, `lvs`) |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24; `ccu_top` 24 of 24 | bank run 11, top run 9 (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2%; `ccu_top` 4.45% of routed cells, 19.5% with the partitions | bank run 9, top run 9 (`make level-metrics`) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 11 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches (routed top of top run 9 with the routed partitions of bank run 9) | `make scan-flush-full` |
| No control output unknown after reset | none | `ccu_bank` none unknown (final database); `ccu_top` none unknown (routed top of top run 9) | `make reset-xsim-bank`, `make reset-xsim-top` |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 5,965 cycles of four-bank traffic, 20,517 state elements read (routed top of top run 9) | `make clamp-xsim` |
| Placed cells | about 194,000 planned | 144,862 (8 x 12,026 routed partitions + 48,654 in the routed top), at `STAGE_ENTRIES` 20 | bank run 9, top run 9 (`make level-metrics`) |
| SRAMs | 32 | 32 | |
| Bench mutants caught | 85% of 30, 70% of 20 in control logic | `ccu_top` 30 of 30 and 19 of 20, `ccu_bank` 28 of 30 and 19 of 20 | signoff `mutants` |
| RTL coverage (from RTL freeze, in CI) | 90% of lines and branches | top 99.36% of lines, 96.73% of branches; bank 100% and 98.41% | signoff `coverage` |

The planned 194,000 cells assumed about 22,000 cells a partition and 18,000
in the top. The RTL maps to about 9,600 placed cells a partition (12,000
after the clock tree and hold buffers) and 38,300 in the top, so the
specification's planned size is corrected to the measured one and the design
is neither padded nor cut. `STAGE_ENTRIES` is 20, the accepted value nearest
the planned total.

### Closed

- Specification, interface, integration notes and review table.
- Two Murphi models of the update ordering (`make model`), both passing, with
  eleven planted faults each found.
- Full-size RTL of both levels, frozen at 134538a.
- Self-checking testbench with twelve runs against a reference model, passing
  at both levels and on both netlists of the partition; mutants and coverage
  in CI; a two-node ring test.
- Constraints for every mode of both levels, with a reason above every
  exception; early sign-off of both levels in CI.
- `ccu_bank` to GDS with its hand-off views (LEF, Liberty at SS, TT and FF,
  each written in a session of its own from an SDC without a driving cell,
  netlist, SPEF), and SIGNOFF PASS in both modes at every corner.
- `ccu_bank` clock slew: each SRAM clock has a `BUFx8` placed above its
  macro's halo (bank run 11), 57.9 ps at SS against 88.0 ps, with the
  partition's worst `VDD` drop down from 0.270% to 0.135% (record
  `runs/bank_07_sram_clock.rst`).
- `ccu_top` to GDS with the partitions' GDS merged (top run 9): a clock
  tree that balances the register branches to the partitions' insertion
  delay with the partitions' clock pins on a trunk of their own, global
  routing without overflow, three detailed-route passes, fill, extraction
  and stream-out, and its whole `signoff run` in `eight_bank`, `four_bank`
  and `scan_shift` at SS, TT and FF (records `runs/ccu_top_balance.rst`,
  `runs/ccu_top_signoff.rst`). Against top run 8, hold buffers fell from
  10,648 to 7,181, the clock slew at SS from 110.1 to 67.9 ps, and hold at
  FF from -18.5 to -10.9 ps.
- Gate-level simulation of the top passes 24 of 24, and the supply pins
  and port labels of the top pass LVS.
- `make signoff`: both levels to GDS, the sign-off command at each level, and
  the project's own checks (scan flush of every chain, four-state reset
  simulation of both levels, clamp simulation, flat timing across the
  hierarchy, level metrics, clock slew at every tree pin, and static IR at
  the four-bank peak). Each of these was seen to fail on a bad input in
  `tests/cases/`, and each ran on the routed top of top run 9. `make
  signoff` has not run from end to end in one call; its steps were run one
  by one on bank runs 9 and 11 and top run 9.

### Open

- `ccu_top` fails sign-off (top run 9), each miss listed in
  `signoff/pending`: setup -51.3 ps at SS (552 endpoints) on the staging
  buffer's hit select, and hold -10.9 ps at FF (`slack`), 29 pins over the
  slew limit (`electrical`), 3,007 router violations (`routing`), 64 shorts
  at them (`lvs`) and 378 deck markers (`drc`). No ECO stage has run. The
  next pass builds the top on bank run 11's views and closes the rest by an
  ECO stage on the routed database, with more router passes.
- Clock slew at the top: 67.9 ps at SS and 60.2 ps at TT against 60 ps
  (top run 9), at a leaf of the register tree and at a collector queue's
  gated branch.
- The top's port pins are placed before its grid, and on M6 at both edges
  some lie within the spacing of a supply strap. The global route stage
  clears the strap ends and pin shapes there, but the router's wire from
  the pin still runs beside the strap (four `drc` markers at the west
  edge). The pin placement has to keep clear of the straps.
- The detailed route of the top takes about 2 h 20 min on 12 threads for
  three passes and stops there.
- Hold in the partition has 0.8 ps to spare at FF (bank run 11), and flat
  timing at the top reads -10.9 ps of hold at FF on a shift path of the top.
- The clamp simulation gives every register without reset a random value
  in mid-reset, so that an unknown can come only from the unpowered
  partitions; it covers the four-bank state after reset, not a power-down
  from eight-bank operation.
- Not every counterexample of the models is replayed by the bench: the fourbank
  run follows the correct power-up order only, so "reset released before clamps
  off" is covered by the message model alone.
- Surviving mutants: at the partition, a stray SRAM write on the record being
  read, correction of record bit 7, which injection never flips, and the
  response register loading while idle; at the top, one control mutant in
  `ccu_bank_init` (`rst_n` stuck at 1 in the init write of `u_bank_7`).
- The locked limits give planned sizes of 44,000 cells for `ccu_bank` and
  36,000 for `ccu_top`, against the requirements' estimates of about 22,000
  and 18,000 and the measured 9,600 and 38,700 synthesized. The size check
  bounds synthesized cells at 1.5 times the planned figure, and both levels
  are within it.

## Use

Required tools, as installed on the project's machines: `signoff` (the
project's sign-off command; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, OpenROAD,
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog and, for the
models only, rumur.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench with mutants and coverage at both levels, the two-node ring
test, the document check, the `ccu_bank` flow through placement with its
floorplan check and scan flush, and the early sign-off of both levels, and
ends with a line of passed and failed checks.

`make signoff` rebuilds both levels from the checkout to GDS and runs every
sign-off check; it takes several hours and fails until every level gives
SIGNOFF PASS and every own check passes. Other targets: `make bench`,
`make gds-bank`, `make gds-top`, `make views-top` (the partition's hand-off
views), `make views` (the integration views of `ccu_top`, from the routed
databases), `make views-readback` (each view read back and compared with
the databases), `make scan-flush-full`, `make reset-xsim-top`, `make clamp-xsim`,
`make flat-timing`, `make level-metrics`, `make clock-slew`,
`make ir-final-top`, `make model`, and for each own check a `-bad` target that
runs it on its bad input. Build output goes to `build/`, and every stage is
redone when the content of its inputs changes.
