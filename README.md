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

![ccu_top routed, top run 16 with its ECO (make image-top): the spine between the two rows of partitions](runs/ccu_top_routed_16.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is signed off: one `make signoff` run on a clean checkout of
commit 30d0b8a, with an empty build folder, gave SIGNOFF PASS for
`ccu_bank` (28 checks) and for `ccu_top` (29 checks), and every own check
passed in it (flat timing, clock slew, scan flush, both reset
simulations, clamp simulation, level metrics, UPF read and both IR
checks). It took 5 h 3 min on this machine with no ECO round of routing,
and it built bank run 12 and top run 19 again exactly (top run 20, record
`runs/ccu_top_run19.rst`). The checkout had no lock beside it, so
sign-off's `lock` check was not applicable there. The limits in
`signoff/` are the lock's copies, and top run 19's sign-off run, made
where the lock is, passed its `lock` check. The table
below takes its figures from that run. Earlier runs follow. `ccu_bank` gives SIGNOFF PASS
on bank run 12 (the flow at commit e8de354; figures in `runs/signoff.csv`),
and `signoff run --release` on the same build also gives SIGNOFF PASS (29
checks, 15 minutes on 4 cores). Its sign-off configuration has since named
the project's SRAM model and gained a partition bench run. Only `bench`,
`gatesim` and `mutants` were run again with the model, and `bench` and
`mutants` again after the added run, and all passed. Bank run 13, built
with the partition's ECO in the route session, is identical to bank run 12
in DEF, SPEF and netlist, and so is bank run 14, built from scratch at
commit 0a63e69 with the partition routed on 14 threads.

`ccu_top` gives SIGNOFF PASS on top run 16 (record
`runs/ccu_top_run17.rst`), 29 checks passed in a whole run of 62 minutes
on 8 cores beside the own checks, with the sign-off configuration of
commit 95fe66d. Top run 16 is the top built from
synthesis at commit 59e2abf on bank run 12's views, in one `make` call of
5 h 27 min to GDS with one ECO round (record `runs/ccu_top_run16.rst`).
The global route stage on main has changed since (commits 5dca8e0 and
b6d0b23), so main would not build top run 16 again.
Setup and hold are met in every mode at every corner (+20.4 ps setup at
SS, hold +21.9 ps at SS, +12.0 ps at TT and +5.0 ps at FF), and the clock
slew at every tree pin is at most 54.2 ps at SS (own check). The slew
limit is met with 3.9 ps to spare at SS (316.1 ps at `_38126_/A2`).

Top run 15, the top signed off before it (+13.8 ps setup at SS, hold +5.0
ps at FF), also gives SIGNOFF PASS under `signoff run --release` (30
checks, 101 minutes on 5 cores). That release run was not repeated on top
run 16.

The own checks on top run 16 pass, flat timing with the partitions
included (hold +0.8 ps at FF, at a scan input inside `u_bank_4`).

Top run 18, built by main's flow from top run 16's clock tree, also gives
SIGNOFF PASS (29 checks, setup +1.1 ps at SS, hold +5.0 ps at FF), and
its own checks other than IR pass, flat timing with no setup margin
(0.0 ps at SS). Its first extraction missed hold by 6.3 ps at FF and
started an ECO round of buffers and routing that took 80 minutes.

Top run 19 is top run 18's detailed route with the ECO of commit 30d0b8a,
which repairs the first extraction's misses of hold and slew by
threshold-voltage swaps before it routes anything. Twelve swaps cleared
every miss, and no net was routed again (record `runs/ccu_top_run19.rst`).
It gives SIGNOFF PASS (29 checks; setup +1.1 ps at SS, hold +24.3 ps at
SS, +12.3 ps at TT and +1.7 ps at FF; worst slew pin 317.9 ps at SS), and
every own check passes on it, IR included.

Figures below are sign-off's unless named otherwise.

The RTL was frozen at commit 134538a and changed once after the freeze, in
`rtl/ccu_front.sv` only: the staging buffer's hit select register drove the
whole 120-bit read mux through three buffers, and top run 9 missed setup at
SS by 51.3 ps on that path. The hit select now has one copy for the control
logic and one for each record field group (review table R22). The bench,
mutants and a sequential equivalence proof against the frozen RTL
(`make -C tests front_equivalence`) pass on the change. The bench also
changed: the four-bank run now powers the north row up in the wrong order,
and a bench on the partition's ports checks its response outputs. The
sign-off configurations now simulate the project's SRAM model, which checks
the order of every macro access and can invert one stored bit on request,
and every mutant is caught at both levels. A clean checkout of commit
10f91ec passed `.ci/run` with an empty HOME in 38 minutes (11 checks
passed, 0 failed), coverage and mutants included, at the lowest priority
beside a detailed route on 14 threads. Each figure in the
table names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.181 ns routed and extracted; `ccu_top` +0.0011 ns, flat with the partitions +0.0000 ns | `make signoff` at 30d0b8a (signoff `slack`, `make flat-timing`) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.0008 ns; `ccu_top` +0.0017 ns at FF, +0.0123 ns at TT and +0.0243 ns at SS, flat with the partitions +0.0008 ns at FF and +0.0237 ns at SS | `make signoff` at 30d0b8a (signoff `slack`, `make flat-timing`) |
| Clocks | port skew within 5% of the period, clock pin slew at most 60 ps | `ccu_bank` port skew 11.8 ps, own check at every tree pin 57.9 ps at SS; `ccu_top` port skew 44.4 ps, own check 54.0 ps at SS | `make signoff` at 30d0b8a (signoff `clocks`, `make clock-slew`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.135%, `VSS` 0.167% (SRAMs at 3 mW each) | `make signoff` at 30d0b8a (signoff `ir` of `ccu_bank`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.26%, `VDD_SW` 1.27%, `VSS` 1.12%, `VDD` at the four-bank peak 1.36% (the top's cells at sign-off's power on the workload run, the partitions' sign-off power, SRAMs at 3 mW); signoff `ir` passes | `make signoff` at 30d0b8a (`make ir-final-top`, signoff `ir`) |
| Static IR drop, both levels summed, at 1.25 times the peak | 3% per rail | `VDD` 1.75%, `VDD_SW` 1.76%, `VSS` 1.61%, `VDD` at the four-bank peak 2.04% (estimates, SRAMs at their stated 3 mW) | `make signoff` at 30d0b8a (`make ir-maps`) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` 0 router violations after seven passes with no ECO round, every item of signoff `routing` and `drc` passes | `make signoff` at 30d0b8a (router, signoff `routing`, `drc`) |
| Slew and capacitance | the kit's limits (0.32 ns slew) | `ccu_bank` worst slew 0.3082 ns; `ccu_top` worst slew 0.3179 ns at SS and 0.282 ns at FF, worst capacitance 15.86 fF against 23.04 fF | `make signoff` at 30d0b8a (signoff `electrical`) |
| LVS and equivalence | pass | both levels pass (LVS traced from the GDS; the kit has no LVS deck) | `make signoff` at 30d0b8a (signoff `equiv`, `rtl`, `lvs`) |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24; `ccu_top` 24 of 24 (with the project's SRAM model) | `make signoff` at 30d0b8a (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2%; `ccu_top` 3.71% of routed cells, 18.91% with the partitions | `make signoff` at 30d0b8a (`make level-metrics`) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 11 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches | `make signoff` at 30d0b8a (`make scan-flush-full`) |
| No control output unknown after reset | none | none unknown at either level | `make signoff` at 30d0b8a (`make reset-xsim-bank`, `make reset-xsim-top`) |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 13,031 cycles through a power cycle of the north row (eight-bank traffic, power-down, four-bank traffic, power-up, eight-bank traffic), 20,617 always-on state elements read every cycle | `make signoff` at 30d0b8a (`make clamp-xsim`) |
| Placed cells | about 194,000 planned | 148,423 (8 x 12,028 routed partitions + 52,199 in the routed top), at `STAGE_ENTRIES` 20 | `make signoff` at 30d0b8a (`make level-metrics`) |
| SRAMs | 32 | 32 | |
| Bench mutants caught | 85% of 30, 70% of 20 in control logic | `ccu_top` 30 of 30 and 20 of 20, `ccu_bank` 30 of 30 and 20 of 20 (with the partition bench; 29 and 19 by the top's bench alone) | `make signoff` at 30d0b8a (signoff `mutants`) |
| RTL coverage (from RTL freeze, in CI) | 90% of lines and branches | top 99.38% of lines, 96.75% of branches (changed RTL); bank 100% and 98.41% | `make signoff` at 30d0b8a (signoff `coverage`) |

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

### Open

- The signed-off build passes with little to spare: setup
  1.1 ps at SS, hold 1.7 ps at FF, and the worst slew pin 317.9 ps at SS
  against 320 ps.
- The slew limit is met with little to spare: 316.1 ps at SS against 320
  ps on top run 16, at `_38126_/A2` on a functional net (top run 15: 316.2
  ps at FF in the scan enable tree). On top run 16 no pin of the scan
  enable tree read over the limit on the first extraction, since the
  placement splits its nets above 40 loads.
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
- Release 1.0 is not made. `runs/signoff.csv` still holds top run 16's
  figures for `ccu_top`, `signoff run --release` has not been run on the
  signed-off build, and the hand-off views were built from top run 19,
  which is the same layout, not from the `make signoff` build.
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
test, the document check, the `ccu_bank` flow through placement with its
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
