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

![ccu_top routed, top run 8: the spine between the two rows of partitions](runs/ccu_top_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is not signed off. `ccu_bank` gives SIGNOFF PASS (bank run 9,
built and signed off at commit 0c9d9b3, figures in `runs/signoff.csv`).
`ccu_top` reached GDS with the partitions' GDS merged (top run 8, on the
views of bank run 9), and its whole `signoff run` in all three modes gave
SIGNOFF FAIL: 23 checks passed, including `levels` and `goals`, and `slack`, `electrical`, `routing`, `drc` (334 markers), `lvs`, `gatesim` and `record` failed. Of the project's own checks on the routed top, flat timing and clock slew fail, and scan flush, reset and clamp simulation, level metrics and the IR estimate pass. Top run 8 was placed and given its clock tree at
commit 7e72b3d, and detail-routed, filled and streamed with the flow of
commit 9858bb0 (three router passes, 2,760 violations left). Its figures
below are sign-off's unless named otherwise. The flow at the head of the
repository has a newer clock tree stage (top run 9, trial e), which reached
global routing with better figures than top run 8 but was not
detail-routed.

The RTL is frozen at commit 134538a (plan, RTL freeze). A clean checkout of
commit 660d519 passed `make ci` with an empty HOME in 19 minutes (9 passed,
0 failed), coverage included.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.179 ns routed and extracted; `ccu_top` -0.051 ns (195 endpoints), flat with the partitions -0.051 ns | bank run 9 (signoff `slack`), top run 8 (signoff `slack`, `make flat-timing`) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.001 ns; `ccu_top` -0.018 ns at FF (274 endpoints) and -0.010 ns at TT, flat -0.012 ns at FF | bank run 9 (signoff `slack`), top run 8 (signoff `slack`, `make flat-timing`) |
| Clocks | port skew within 5% of the period, clock pin slew at TT at most 60 ps | `ccu_bank` port skew 12.2 ps, slew 18.1 ps, insertion 215 ps at SS; `ccu_top` signoff `clocks` passes; own check at every tree pin: bank 88.0 ps and top 110.1 ps at SS, top 102.5 ps at TT | bank run 9, top run 8 (signoff `clocks`, `make clock-slew`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.270%, `VSS` 0.272% (SRAMs at 3 mW each) | bank run 9 (signoff `ir`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.50%, `VDD_SW` 1.29%, `VSS` 1.10%, `VDD` at the four-bank peak 1.62% (stated activity for the top's cells, the partitions' sign-off power, SRAMs at 3 mW); signoff `ir` passes | top run 8, routed (`make ir-final-top`, signoff `ir`) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` 2,760 router violations after three passes, signoff `routing` 4 of 30 items, `drc` 334 markers of 12 rules | bank run 9 (signoff `routing`, `drc`), top run 8 (signoff) |
| LVS and equivalence | pass | `ccu_bank` pass (LVS traced from the GDS; the kit has no LVS deck); `ccu_top` equivalence and RTL proof pass, LVS fails on 53 shorts and the supply port labels | bank run 9, top run 8 (signoff `equiv`, `rtl`, `lvs`) |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24; `ccu_top` 0 of 24, every run stopped at the first clock edge by a partition assertion before reset reaches the partitions | bank run 9, top run 8 (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2%; `ccu_top` 4.2% of routed cells | bank run 9, top run 8 (`make level-metrics`) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 9 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches (routed top of top run 8 with the routed partitions of bank run 9) | `make scan-flush-full` |
| No control output unknown after reset | none | `ccu_bank` none unknown (final database); `ccu_top` none unknown (routed top of top run 8) | `make reset-xsim-bank`, `make reset-xsim-top` |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 5,965 cycles of four-bank traffic, 20,517 state elements read (routed top of top run 8) | `make clamp-xsim` |
| Placed cells | about 194,000 planned | 148,329 (8 x 12,026 routed partitions + 52,121 in the routed top), at `STAGE_ENTRIES` 20 | bank run 9, top run 8 (`make level-metrics`) |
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
- `ccu_top` to GDS with the partitions' GDS merged (top run 8): clock tree
  with the partitions' clock pins on a trunk of their own, global routing
  without overflow, three detailed-route passes, fill, extraction and
  stream-out, and its whole `signoff run` in `eight_bank`, `four_bank` and
  `scan_shift` at SS, TT and FF (record `runs/ccu_top_route.rst`).
- A clock tree stage that balances the register branches, orders each scan
  chain by clock leaf within windows of 32 flip-flops and splits clock wires
  at 50 um (top run 9, trial e): 7,181 hold buffers instead of 10,648, and
  -29.8 ps setup and -6.8 ps hold after repair on the global routes against
  -38.5 and -37.0 ps (record `runs/ccu_top_balance.rst`).
- `make signoff`: both levels to GDS, the sign-off command at each level, and
  the project's own checks (scan flush of every chain, four-state reset
  simulation of both levels, clamp simulation, flat timing across the
  hierarchy, level metrics, clock slew at every tree pin, and static IR at
  the four-bank peak). Each of these was seen to fail on a bad input in
  `tests/cases/`, and each ran on the routed top of top run 8. `make
  signoff` has not run from end to end in one call; its steps were run one
  by one on top run 8.

### Open

- `ccu_top` fails sign-off (top run 8), each miss listed in
  `signoff/pending`: setup -51.4 ps at SS and hold -18.5 ps at FF
  (`slack`), 12 pins over the slew limit (`electrical`), 2,760 router
  violations (`routing`), 53 shorts and the supply port labels (`lvs`),
  334 deck markers (`drc`) and `gatesim`. No ECO stage has run. The next pass routes the
  head's clock tree stage (top run 9, trial e), which starts with fewer
  hold buffers and better timing on the global routes, and then closes the
  rest by an ECO stage on the routed database.
- `gatesim` at the top stops at the first clock edge in every run on the
  partitions' `no_overflow` assertions (queue, store and output), which
  fire before the top's `bank_rst_n` registers have followed the reset.
  The assertions need to allow for a partition not yet reset. That changes
  the partition's RTL, so it waits for the partition's next sign-off run.
- Clock slew: the partition's SRAM clock `BUFx4` reads 88.0 ps at SS (a
  `BUFx8` read 54.2 ps in a clock tree trial), and the top's partition trunk
  root 110.1 ps at SS and 102.5 ps at TT on top run 8. Listed in
  `signoff/pending`.
- The top's port pins are placed before its grid, and three of them
  overlapped the grid's M6 strap ends at the die edge. The finish stage cuts
  those ends back; the pin placement should keep clear of the straps.
- The detailed route of the top takes about 2.5 hours on 12 threads for
  three passes and stops there. The finish stage's own timing report of top
  run 8 was read without the extracted parasitics (fixed in the script
  since); the top's figures here are sign-off's.
- Hold in the partition has 1.3 ps to spare at FF (bank run 9), and flat
  timing at the top reads -12.4 ps of hold at FF on a shift path of the top.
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
views), `make scan-flush-full`, `make reset-xsim-top`, `make clamp-xsim`,
`make flat-timing`, `make level-metrics`, `make clock-slew`,
`make ir-final-top`, `make model`, and for each own check a `-bad` target that
runs it on its bad input. Build output goes to `build/`, and every stage is
redone when the content of its inputs changes.
