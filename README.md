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

![ccu_top routed, top run 21 (make image-top): the spine between the two rows of partitions](runs/ccu_top_routed_21.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is signed off on bank run 15 and top run 21. `make signoff` at
commit 0c04cd1 gave SIGNOFF PASS for `ccu_bank` (29 checks) and every own
check passed in it (flat timing, clock slew, scan flush, both reset
simulations, clamp simulation, level metrics, UPF read and both IR
checks). Its top sign-off run failed only `record`, on two figures that the
mended RTL moved. These were renewed with `--record` (commit 730d89c), and
the top's whole sign-off run on the same build then gave SIGNOFF PASS (30
checks). A clean clone of 730d89c passed `.ci/run` with an empty HOME, 13
of 13 checks in 804 s.

Three faults of `ccu_top`, found with inputs that the specification
allows, were mended in its RTL after the last sign-off (review table rows
R23 to R25, record `runs/ccu_top_run21.rst`):

- A `CLEAR` for a north bank that can return no credit (clamps on, or
  released under the clamps) held the register ring for ever. Such a clear
  is now discarded at its access.
- A `CONTROL` write that holds the north row in reset reached dispatch two
  edges late, so two more staged entries were lost. `bank_rst_n` and the
  dispatch credit counts now change at the access edge.
- The core reset reached the ring node's flip-flops between `ring_clk`
  edges and could leave its request high. One more `ring_clk` flip-flop
  follows the synchronizer, and the node withdraws its request in every
  state while the core is in reset.

Each has a test that fails on the RTL before the mend (commit 4a42694) and
passes now: the `fourbank` and `ring_reset` bench runs, and a unit bench
(`make -C tests reset_crossing`) that emulates the ring node's flip-flops
resolving a late reset differently, with a bad case that undoes the mend.
The specification now also states the port behaviour that a verifier had
to guess (access edge, reset edges, clock range, clamps before idle).

The build folder was empty on a new machine, so `make signoff` at commit
d412274 built the whole slice again: bank run 15 (the same figures as
bank run 12, since the partition did not change) and top run 21. The
partition took 20 min to GDS and the top 1 h 55 min from its views to GDS,
with no ECO round of routing. Top run 21 passed
every sign-off check but `record`, whose figures were top run 16's, and
its own flat timing check missed setup at SS by 16.9 ps (22.7 ps in
`four_bank`) on an ingress path. A new ECO stage after the route
(`ports-top`, commit 0c04cd1) gives the paths from the ingress ports 40 ps
at the top by threshold-voltage swaps, which keep every wire, because the
flat check counts the port budgets from a clock arrival 31.6 ps later.
The figures in the table below come from that `make signoff` call, and
the top's last sign-off run gave the same. Each figure names its run.

Earlier sign-offs, each on its own build: bank run 12 and top run 19
(`make signoff` on a clean checkout of 30d0b8a, SIGNOFF PASS at both
levels in 5 h 3 min), top runs 15 and 16 (records `runs/ccu_top_run15.rst`
to `runs/ccu_top_run17.rst`), and `signoff run --release` on bank run 12
and top run 15.

The RTL was frozen at commit 134538a. It changed after the freeze in the
staging buffer's hit select (R22, with a sequential equivalence proof
against the frozen front, `make -C tests front_equivalence`, which passes
again on the current front) and in the three mends above.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.181 ns routed and extracted; `ccu_top` +0.0284 ns, flat with the partitions +0.0126 ns (`four_bank`) | `make signoff` at 0c04cd1 (signoff `slack`, `make flat-timing`) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.0008 ns; `ccu_top` +0.0026 ns at FF, +0.0128 ns at TT and +0.0170 ns at SS, flat with the partitions +0.0008 ns at FF and +0.0170 ns at SS | `make signoff` at 0c04cd1 (signoff `slack`, `make flat-timing`) |
| Clocks | port skew within 5% of the period, clock pin slew at most 60 ps | `ccu_bank` port skew 11.8 ps, own check at every tree pin 57.9 ps at SS; `ccu_top` port skew 30.7 ps, own check 56.4 ps at SS | `make signoff` at 0c04cd1 (signoff `clocks`, `make clock-slew`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.135%, `VSS` 0.167% (SRAMs at 3 mW each) | `make signoff` at 0c04cd1 (signoff `ir` of `ccu_bank`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.29%, `VDD_SW` 1.30%, `VSS` 1.12%, `VDD` at the four-bank peak 1.37% (the top's cells at sign-off's power on the workload run, the partitions' sign-off power, SRAMs at 3 mW); signoff `ir` passes (`VDD_SW` 1.34%) | `make signoff` at 0c04cd1 (`make ir-final-top`, signoff `ir`) |
| Static IR drop, both levels summed, at 1.25 times the peak | 3% per rail | `VDD` 1.78%, `VDD_SW` 1.79%, `VSS` 1.61%, `VDD` at the four-bank peak 2.05% (estimates, SRAMs at their stated 3 mW) | `make signoff` at 0c04cd1 (`make ir-maps`) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` 0 router violations with no ECO round of routing, every item of signoff `routing` and `drc` passes | `make signoff` at 0c04cd1 (router, signoff `routing`, `drc`) |
| Slew and capacitance | the kit's limits (0.32 ns slew) | `ccu_bank` worst slew 0.3082 ns; `ccu_top` worst slew 0.2906 ns at SS and 0.277 ns at FF, worst capacitance 17.53 fF against 23.04 fF | `make signoff` at 0c04cd1 (signoff `electrical`) |
| LVS and equivalence | pass | both levels pass (LVS traced from the GDS; the kit has no LVS deck) | `make signoff` at 0c04cd1 (signoff `equiv`, `rtl`, `lvs`) |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24; `ccu_top` 24 of 24 (with the project's SRAM model) | `make signoff` at 0c04cd1 (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2%; `ccu_top` 3.96% of routed cells, 18.87% with the partitions | `make signoff` at 0c04cd1 (`make level-metrics`) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 11 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches | `make signoff` at 0c04cd1 (`make scan-flush-full`) |
| No control output unknown after reset | none | none unknown at either level | `make signoff` at 0c04cd1 (`make reset-xsim-bank`, `make reset-xsim-top`) |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 13,031 cycles through a power cycle of the north row (eight-bank traffic, power-down, four-bank traffic, power-up, eight-bank traffic), 20,618 always-on state elements read every cycle | `make signoff` at 0c04cd1 (`make clamp-xsim`) |
| Placed cells | about 194,000 planned | 149,638 (8 x 12,028 routed partitions + 53,414 in the routed top), at `STAGE_ENTRIES` 20 | `make signoff` at 0c04cd1 (`make level-metrics`) |
| SRAMs | 32 | 32 | |
| Bench mutants caught | 85% of 30, 70% of 20 in control logic | `ccu_top` 30 of 30 and 20 of 20, `ccu_bank` 30 of 30 and 20 of 20 (with the partition bench; 29 and 19 by the top's bench alone) | `make signoff` at 0c04cd1 (signoff `mutants`) |
| RTL coverage (from RTL freeze, in CI) | 90% of lines and branches | top 99.69% of lines, 97.15% of branches; bank 100% and 98.41% | `make signoff` at 0c04cd1 (signoff `coverage`) |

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
- Full-size RTL of both levels, frozen at 134538a and changed since only in
  the staging buffer's hit select (R22), with its equivalence proof.
- Self-checking testbench with twelve runs against a reference model, passing
  at both levels and on both netlists of each level; mutants and coverage
  in CI; a two-node ring test; a bench on the partition's own ports; the
  wrong power-up order of the north row as a bench case.
- Constraints for every mode of both levels, with a reason above every
  exception; early sign-off of both levels in CI; the UPF read by OpenROAD
  in CI, with the clamps stated as the isolation of the switched outputs.
- `ccu_bank` to GDS with its hand-off views, an ECO stage that judges hold at
  SS, TT and FF on the extracted layout, and SIGNOFF PASS in both modes at
  every corner (bank run 12).
- Partition views characterized at the top's pin transitions: the credit
  path that flat timing found 9 ps worse than the views is now within 1 ps
  (record `runs/ccu_top_views_flat.rst`).
- The top's port pins are placed clear of the supply straps by the pin
  script, which fails on a pin within a strap's spacing; the route stage no
  longer cuts straps.
- Clamp simulation through a whole power cycle of the north row (eight-bank
  traffic, power-down, four-bank traffic, power-up, eight-bank traffic),
  with no unknown at an always-on flip-flop or port in 13,031 cycles (record
  `runs/ccu_top_clamp_modes.rst`).
- Static drop of both rails summed over the two levels, with maps, within
  3% at 1.25 times the peak on top runs 13 to 15 with bank run 12 (records
  `runs/ccu_top_ir_rails.rst`, `runs/ccu_top_run13.rst`, estimates).
- The own flat-timing check fails on an output port with logic and no
  timed path in the functional modes (seen to fail on constraints that take
  the egress budgets from a register whose clock the clamps stop). An input
  whose budget refers to a stopped clock shows no path at all, and the
  check does not see it.
- `make views` builds the integration views of `ccu_top` from the routed
  databases, and `make views-readback` reads each back and compares it.
  The timing models' clock tree paths are written again from the timer's
  latency, since the model writer left the partitions' own clock latency
  out of them (`doc/integration.rst`). Built from
  top run 19 with bank run 12, every view reads back within its tolerance
  (72 comparisons, VIEWS READBACK PASS).
- `ccu_top` gives SIGNOFF PASS on top run 16 (setup +20.4 ps at SS, hold
  +5.0 ps at FF), as it did on top run 15: the ECO repairs on the extracted parasitics with every
  changed net estimated again, in rounds, times hold from the partitions
  with a further derate on their views, and splits a buffer whose
  extracted net is over the slew limit (records `runs/ccu_top_run14.rst`,
  `runs/ccu_top_run15.rst`, `runs/ccu_top_run16.rst`,
  `runs/ccu_top_run17.rst`).
- Clock slew at every tree pin of the top within 60 ps at every corner
  and mode (54.2 ps at SS on top run 16, own check), port skew and routing
  pass: the clock tree stage moves far registers to the nearest leaf of
  their tree, and the global route stage sizes and splits clock drivers
  on the global routes (records `runs/ccu_top_run13.rst`,
  `runs/ccu_top_run14.rst`).
- The top routes clean: top run 11b's detailed route ended with no
  violation in seven passes and 2 h 12 min on 12 threads, and sign-off's
  `routing`, `lvs` and `drc` pass on every item (records
  `runs/ccu_top_route_convergence.rst`, `runs/ccu_top_signoff_11.rst`).
- Setup at SS is met at the top in every mode, flat with the partitions
  too, since the hit select change of R22 (+18.5 ps, top run 11b).
- `signoff run --release` gives SIGNOFF PASS on the partition (bank run 12)
  and on the top (top run 15, 30 checks in 101 minutes on 5 cores), with
  every figure of `record` matching `runs/signoff.csv`.
- Both ECO stages run in the detailed route's own session and extract a
  saved database in a session of their own, because extraction in the
  route session dropped the router's 17,280 patches on the partition. Bank
  run 13 was built this way and is identical to bank run 12 in DEF, SPEF
  and netlist (record `runs/ccu_top_eco.rst`).
- Every mutant is caught at both levels: the project's SRAM model, which
  sign-off now simulates, checks the order of every macro access and can
  invert one stored bit on request (partition 30 of 30, top 30 of 30 and
  20 of 20 in control logic, record `runs/bench_tests_mutants.rst`).
- The top's IR check loads the top's own cells with sign-off's power of the
  routed top on the workload run, one figure a cell, in place of a stated
  activity (record `runs/ccu_top_ir_rails.rst`).
- One `make signoff` run on a clean checkout of commit 30d0b8a gave
  SIGNOFF PASS at both levels with every own check passing, in 5 h 3 min.
  The ECO repairs hold and slew by threshold-voltage swaps before any
  round of buffers and routing, and that run needed no such round.
- `make signoff` runs both levels to GDS, the sign-off command at each level
  and the project's own checks in one call, with the partition's sign-off
  beside the top's flow, and records each stage's wall time. Each own check
  was seen to fail on a bad input in `tests/cases/`.
- The three faults of R23 to R25 are mended in the RTL, each with a test
  that fails before the mend, and laid out again as top run 21. The reset
  crossing entry of the top's sign-off configuration names the reset
  unit's synchronizers as its only destinations.
- The specification states the access edge and when counts land, the edge
  at which each reset takes hold, the rise of `s_axis_tready` after a core
  reset, the clock range and reset minimum, when a clear takes dispatch,
  which clears are discarded, and what setting the clamps before the north
  row is idle loses.
- The ingress ECO stage (`ports-top`) gives the paths from the ingress ports
  40 ps of setup at the top, so that flat timing, which counts the port
  budgets from a later clock arrival, passes (+18.3 ps at SS in
  `eight_bank`, +12.6 ps in `four_bank`).

### Open

- Hold at FF is met with little to spare: 2.6 ps at the top (top run 21)
  and 0.8 ps flat at a partition scan input.
- Sign-off's `crossings` check does not follow a reset through an
  asynchronous clear into the logic behind it (reset-domain crossings are
  not judged), so it passes on the top with and without the flip-flop of
  R25. That path rests on the reset crossing unit bench alone.
- Weaknesses of the new tests: on the mended RTL the reset crossing bench's
  deposit never fires, so the request's withdrawal in every state is not
  exercised, and only one divergent outcome (request high in `SEND`) is
  deposited. The north-reset test infers the access edge from the frame
  timing and judges eight accept edges of one `CONTROL` value. A discarded
  clear is told from a clear stopped at the clamps only by its frame time.
- The `make signoff` call at 0c04cd1 was not made on a clean checkout: it
  reused the stages that the call at d412274 had built from an empty build
  folder and ran the new ECO stage, the finish and every check again. In
  the call at d412274 the partition's sign-off read the testbench while it
  was being edited, and was repeated.
- The slew limit has been met with little to spare on earlier builds
  (316.1 ps at SS against 320 ps on top run 16, 317.9 ps on top run 19).
  Top run 21 reads 290.6 ps at SS.
- Each ECO round of buffers and routing takes over an hour, because its
  detailed route sweeps the whole top in its first two passes (31 and 33
  minutes on top run 16), and a trial of the ECO in a session of its own
  was no faster (record `runs/ccu_top_run17.rst`). The ECO therefore
  repairs hold and slew by threshold-voltage swaps first, which keep every
  wire (commit 30d0b8a), and a round of buffers and routing follows only
  for what the swaps leave. On top run 18's first extraction (hold -6.3
  ps at FF at 56 endpoints, one pin over the slew limit) 12 swaps left
  nothing (top run 19, record `runs/ccu_top_run19.rst`). A larger miss,
  or a miss on a path whose cells are all at the slowest threshold
  voltage, still starts a round. The global-route estimate of the clock
  nets stays too slow by 13 to 29 ps at FF, and unevenly between
  branches, and a fit of the layer capacitance to the extraction did not
  change the spread (same record).
- Hold at the partition outputs: `write_timing_model` gives one
  clock-to-output arc from the late path, so the views read hold at those
  outputs 5 to 15 ps better than flat timing (`runs/ccu_top_views_flat.rst`).
  Flat timing on top run 11b finds every boundary group met.
- In `scan_shift`, the own flat-timing check reports and does not judge
  ports with logic and no timed path, because OpenSTA passes no clock
  through a clock gate held in test mode. Sign-off times those paths.
- By the top's bench alone, which binds at a release, the partition
  catches 29 of its 30 mutants (19 of 20 in control logic). Mutant 20, the
  correction of record bit 7, is caught only by the partition bench's
  upset run, and the top's bench has no free run for it (twelve is the
  most that the bench check takes).
- The IR figures rest on the SRAMs' stated 3 mW (estimates).
- The partition scan inputs stay close to their 50 ps tolerance in the
  views' readback (setup 48.2 ps apart at SS on top run 19), because the
  partition's Liberty view holds its check arcs as single values at an
  ideal input slew. On top run 13 their hold was 50.8 ps apart and failed.
- `signoff run --release` has not been run on top run 21, and the
  integration views (`make views`) were last built from top run 19.
- The locked limits give planned sizes of 44,000 cells for `ccu_bank` and
  36,000 for `ccu_top`, against the requirements' estimates of about 22,000
  and 18,000 and the measured 9,600 and 38,600 synthesized. The size check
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
test, the reset crossing bench with its bad case, the document check, the `ccu_bank` flow through placement with its
floorplan check and scan flush, and the early sign-off of both levels, and
ends with a line of passed and failed checks.

`make signoff` rebuilds both levels from the checkout to GDS and runs every
sign-off check; it takes several hours and fails until every level gives
SIGNOFF PASS and every own check passes. Other targets: `make bench`,
`make gds-bank`, `make gds-top`, `make views-top` (the partition's hand-off
views), `make views` (the integration views of `ccu_top`, from the routed
databases), `make views-readback` (each view read back and compared with
the databases), `make ir-maps` (both rails' drop over both levels, with
maps), `make upf-read`, `make route-map-top` (the router's violations by
place, layer and master), `make scan-flush-full`, `make reset-xsim-top`, `make clamp-xsim`,
`make flat-timing`, `make level-metrics`, `make clock-slew`,
`make ir-final-top`, `make image-top` (the routed picture), `make model`, and for each own check a `-bad` target that
runs it on its bad input. Build output goes to `build/`, and every stage is
redone when the content of its inputs changes.
