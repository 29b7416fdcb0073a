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

![ccu_bank routed, bank run 9](runs/ccu_bank_routed.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is not signed off. `ccu_bank` gives SIGNOFF PASS (bank run 9,
built and signed off at commit 0c9d9b3, figures in `runs/signoff.csv`).
`ccu_top` is placed, has its clock tree on the partition views of bank run
9, and is globally routed without overflow (top run 8, started at commit
7e72b3d). Its first detailed routing pass ended with 21,210 violations
after 64 minutes and the run was stopped, so the top has no GDS and no
whole `signoff run` yet. The top's figures below are the flow's own, with
the partitions as timing views, and are estimates. The own checks of the
whole hierarchy ran on the placed top of run 8 with the routed partitions.

The RTL is frozen at commit 134538a (plan, RTL freeze). A clean checkout of
commit 85bf776 passed `make ci` with an empty HOME in 18 minutes (9 passed,
0 failed), coverage included.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.179 ns routed and extracted; `ccu_top` +0.021 ns after the clock tree (placement parasitics), -0.038 ns after repair on the global routes | bank run 9 (signoff `slack`), top run 8 (flow report) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.001 ns; `ccu_top` +0.008 ns after the clock tree, -0.037 ns on the global routes | bank run 9 (signoff `slack`), top run 8 (flow report) |
| Partition clocks | port skew within 5% of the period, clock pin slew at TT at most 60 ps | port skew 12.2 ps, slew 18.1 ps, insertion 215 ps at SS | bank run 9 (signoff `clocks`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.270%, `VSS` 0.272% (SRAMs at 3 mW each) | bank run 9 (signoff `ir`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.46%, `VDD_SW` 1.29%, `VSS` 1.08%, `VDD` at the four-bank peak 1.57% (estimate on the placed top: stated activity for the top's cells, the partitions' sign-off power, SRAMs at 3 mW) | top run 8 (flow report) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` global route without overflow, detailed route not finished | bank run 9 (signoff `routing`, `drc`), top run 8 (flow report) |
| LVS and equivalence | pass | `ccu_bank` pass (LVS traced from the GDS; the kit has no LVS deck) | bank run 9 |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24 | bank run 9 (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2% of placed cells; `ccu_top` 4.1% after the clock tree | bank run 9, top run 8 (flow report) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 9 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches (placed top of top run 8 with the routed partitions of bank run 9) | `make scan-flush-full` |
| No control output unknown after reset | none | `ccu_bank` none unknown (final database); `ccu_top` none unknown (placed top of top run 8 with the routed partitions) | `make reset-xsim-bank`, `make reset-xsim-top` |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 5,965 cycles of four-bank traffic, 20,517 state elements read (placed top of top run 8 with the routed partitions) | `make clamp-xsim` |
| Placed cells | about 194,000 planned | 147,730 (8 x 12,026 routed partitions + 51,522 in the top after its clock tree and 10,648 hold buffers), at `STAGE_ENTRIES` 20 | bank run 9, top run 8 (flow report) |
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
- The top's clock tree with the partitions' clock pins on a trunk of their
  own, aimed ahead of the top's registers by the partitions' insertion delay
  (55 ps behind that aim in run 8), and global routing on M2 to M7
  without overflow (top run 8). The detailed routing, fill and GDS stages
  with the partitions' GDS merged are written (`make gds-top`).
- `make signoff`: both levels to GDS, the sign-off command at each level, and
  the project's own checks (scan flush of every chain, four-state reset
  simulation of both levels, clamp simulation, flat timing across the
  hierarchy, level metrics, clock slew at every tree pin, and static IR at
  the four-bank peak). Each of these was seen to fail on a bad input in
  `tests/cases/`. `make signoff` has not yet run from end to end, because
  the top does not route yet.

### Open

- `ccu_top` has no detailed routing, GDS or whole `signoff run` yet: the
  first pass of its detailed route (8 threads, 64 minutes) left 21,210
  violations, and the run was stopped. Reading the violations and the spine's
  placement (51,522 cells, 10,648 of them hold buffers) is the next work,
  followed by
  sign-off of the top in all three modes and the own checks on the routed
  top (flat timing, level metrics, clock slew, the four-bank IR check).
  A partial sign-off run of the top passed `lock`, `design`, `bench`,
  `coverage`, `mutants` and `size`; the checks that read the routed top
  could not run.
- After repair on the global routes the top read -38.5 ps of setup at SS
  and -37.0 ps of hold at FF (flow report, top run 8). Detailed routing was
  let through at a 50 ps floor for this first pass; the misses are to be
  closed by an ECO stage on the routed database.
- The partitions' clock pins see the clock 55 ps after the target that
  their insertion delay sets, so their registers run late against the
  top's, and the trunk's root buffer takes a long wire at 133 ps of slew
  (top run 8). Repeaters on the trunk are the next step.
- `make clock-slew` fails on the partition: 88.0 ps at SS on the output of
  the `BUFx4` that drives each SRAM clock pin, against 60 ps (58.7 ps at
  TT, which sign-off's `clocks` check judges and passes). Listed in
  `signoff/pending`.
- Hold in the partition has 1.3 ps to spare at FF (bank run 9), and flat
  timing at the top may read it 4 to 6 ps worse.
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
