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

![ccu_top routed, top run 11b: the spine between the two rows of partitions](runs/ccu_top_routed_11.png)

The specification is in `doc/`: the plan (`doc/plan.rst`), the ports and
registers (`doc/interface.rst`), integration notes (`doc/integration.rst`) and
the review table (`doc/design_review.rst`). Run records are in `runs/`.

## Status

The design is not signed off. `ccu_bank` gives SIGNOFF PASS on bank run 12
(the flow at commit e8de354; figures in `runs/signoff.csv`), and
`signoff run --release` on the same build also gives SIGNOFF PASS (29
checks, 15 minutes on 4 cores). `ccu_top` run 11 is the first top routed
clean: its detailed route ran to the router's own end in seven passes and
2 h 12 min on 12 threads and left no violation (record
`runs/ccu_top_route_convergence.rst`). It is built on bank run 12's views
and the changed RTL, with the rows and straps kept clear of the partitions'
pin edges, padded scan flip-flops and no `AO221x1`. Its ECO stage
crashed in its detailed route (a segmentation fault after connectivity
errors on untouched nets), so its finish stage, GDS and sign-off ran on
the routed database as it stood. The whole sign-off run of top run 11
(flow at commit 08a5857 to routing) is recorded in
`runs/ccu_top_signoff_11.rst`. Setup now passes at SS, flat with the
partitions too (+18.5 ps), and the misses left are hold at FF and TT, the
clock slew of one overloaded leaf net, and the items listed under Open.
Figures below are sign-off's unless named otherwise.

The RTL was frozen at commit 134538a and changed once after the freeze, in
`rtl/ccu_front.sv` only: the staging buffer's hit select register drove the
whole 120-bit read mux through three buffers, and top run 9 missed setup at
SS by 51.3 ps on that path. The hit select now has one copy for the control
logic and one for each record field group (review table R22). The bench,
mutants and a sequential equivalence proof against the frozen RTL
(`make -C tests front_equivalence`) pass on the change. The bench also
changed: the four-bank run now powers the north row up in the wrong order,
and a bench on the partition's ports checks its response outputs. A clean
checkout of commit d47535d passed `.ci/run` with an empty HOME in about 14
minutes (11 checks passed, 0 failed), coverage and mutants included. Later
commits change run records and this file only, which pass the document
check.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns, setup slack not negative | `ccu_bank` +0.181 ns routed and extracted; `ccu_top` met in every mode, flat with the partitions +0.0185 ns | bank run 12 (signoff `slack`), top run 11b (signoff `slack`, `make flat-timing`) |
| Hold at FF (and SS, TT) | not negative | `ccu_bank` +0.001 ns; `ccu_top` -0.013 ns at FF (189 endpoints) and -0.005 ns at TT (5 endpoints), flat -0.013 ns at FF; the ECO stage that repairs it did not complete | bank run 12 (signoff `slack`), top run 11b (signoff `slack`, `make flat-timing`) |
| Clocks | port skew within 5% of the period, clock pin slew at most 60 ps | `ccu_bank` port skew 11.8 ps, own check at every tree pin 57.9 ps at SS; `ccu_top` port skew 81.9 ps at SS on one of 395 port registers, own check 76.4 ps at SS and 73.8 ps at TT on one overloaded leaf net | bank run 12, top run 11b (signoff `clocks`, `make clock-slew`) |
| Static IR drop, partition's share at peak | 0.3% per rail | `VDD` 0.135%, `VSS` 0.161% (SRAMs at 3 mW each) | bank run 12 (signoff `ir`) |
| Static IR drop, top's share at peak | 2.1% per rail | `VDD` 1.23%, `VDD_SW` 1.27%, `VSS` 1.10%, `VDD` at the four-bank peak 1.33% (stated activity for the top's cells, the partitions' sign-off power, SRAMs at 3 mW); signoff `ir` passes | top run 11b, routed (`make ir-final-top`, signoff `ir`) |
| Static IR drop, both levels summed, at 1.25 times the peak | 3% per rail | `VDD` 1.71%, `VDD_SW` 1.76%, `VSS` 1.58%, `VDD` at the four-bank peak 2.00% (estimates, SRAMs at their stated 3 mW) | top run 11b with bank run 12 (`make ir-maps`) |
| Routing and DRC | no marker, open or short; kit deck clean | `ccu_bank` 0 markers, opens, shorts and deck violations; `ccu_top` 0 router violations after seven passes, signoff `routing` and `drc` pass on every item (the deck on 212 of 1,056 windows) | bank run 12 (signoff `routing`, `drc`), top run 11b (router, signoff) |
| LVS and equivalence | pass | `ccu_bank` pass (LVS traced from the GDS; the kit has no LVS deck); `ccu_top` equivalence, RTL proof and LVS pass | bank run 12, top run 11b (signoff `equiv`, `rtl`, `lvs`) |
| Gate-level simulation | bench passes on both netlists from random and all-ones starts | `ccu_bank` 24 of 24; `ccu_top` 24 of 24 | bank run 12, top run 11b (signoff `gatesim`) |
| Ingress rate at peak load | at least 99.9% | 100.00% | bench run `test=workload` |
| Eviction to the east edge, uncontended | at most 12 cycles | 12 (banks 0, 1, 4, 5), 11 (banks 2, 3, 6, 7) | bench run `test=latency` |
| SLVT share | at most 35% of cells | `ccu_bank` 27.2%; `ccu_top` 3.78% of routed cells, 19.16% with the partitions | bank run 12, top run 11b (`make level-metrics`) |
| Partition utilization (cells and macros over core) | 53% at the floorplan | 53.1% placed, 56.0% routed | bank run 11 |
| Channels between partitions | at most 10 um | 6 um | top floorplan |
| Scan shift through every chain | every bit through, north chains bit for bit | all 21 chains, 0 mismatches (routed top of top run 11b with the routed partitions of bank run 12) | `make scan-flush-full` |
| No control output unknown after reset | none | `ccu_bank` none unknown (final database); `ccu_top` none unknown (routed top of top run 11b) | `make reset-xsim-bank`, `make reset-xsim-top` |
| Four-bank netlist with switched-bank outputs unknown | no unknown at an always-on flip-flop or port | none in 13,031 cycles through a power cycle of the north row (eight-bank traffic, power-down, four-bank traffic, power-up, eight-bank traffic), 20,617 always-on state elements read every cycle (routed top of top run 11b, partitions of bank run 12) | `make clamp-xsim` |
| Placed cells | about 194,000 planned | 146,225 (8 x 12,028 routed partitions + 50,001 in the routed top), at `STAGE_ENTRIES` 20 | bank run 12, top run 11b (`make level-metrics`) |
| SRAMs | 32 | 32 | |
| Bench mutants caught | 85% of 30, 70% of 20 in control logic | `ccu_top` 30 of 30 and 19 of 20 (changed RTL), `ccu_bank` 28 of 30 and 20 of 20 (with the partition bench) | signoff `mutants` |
| RTL coverage (from RTL freeze, in CI) | 90% of lines and branches | top 99.38% of lines, 96.75% of branches (changed RTL); bank 100% and 98.41% | signoff `coverage` |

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
  3% at 1.25 times the peak on top run 9 and bank run 12 (record
  `runs/ccu_top_ir_rails.rst`, estimates).
- The own flat-timing check fails on an output port with logic and no
  timed path in the functional modes (seen to fail on constraints that take
  the egress budgets from a register whose clock the clamps stop). An input
  whose budget refers to a stopped clock shows no path at all, and the
  check does not see it.
- `make views` builds the integration views of `ccu_top` from the routed
  databases, and `make views-readback` reads each back and compares it
  (developed on top run 9).
- The top routes clean: top run 11b's detailed route ended with no
  violation in seven passes and 2 h 12 min on 12 threads, and sign-off's
  `routing`, `lvs` and `drc` pass on every item (records
  `runs/ccu_top_route_convergence.rst`, `runs/ccu_top_signoff_11.rst`).
- Setup at SS is met at the top in every mode, flat with the partitions
  too, since the hit select change of R22 (+18.5 ps, top run 11b).
- `signoff run --release` on the partition gives SIGNOFF PASS (bank run 12).
- `make signoff` runs both levels to GDS, the sign-off command at each level
  and the project's own checks in one call, with the partition's sign-off
  beside the top's flow, and records each stage's wall time. Each own check
  was seen to fail on a bad input in `tests/cases/`.

### Open

- `ccu_top` is not signed off. Its last sign-off run (top run 11b, routed
  without ECO) misses hold at FF by 13.0 ps (189 endpoints, shift inputs
  between staging entries) and at TT by 5.2 ps (5 input ports), the slew
  limit on 56 pins at SS, and port skew on one port register (81.9 ps at
  SS against 58.8 ps). Routing, LVS and the kit's deck pass. Each miss stands in `signoff/pending`.
- The ECO stage of the top has not completed on any run. On top run 11b it
  found what sign-off found and made its repairs (617 hold buffers, two
  clock nets split), then its detailed route reported broken connectivity
  on about 3,500 nets, most of them untouched, and ended in a segmentation
  fault. Hold repair on the global routes runs before the stage's last
  global route, which moved hold at FF from +5 ps to -16.7 ps. A trial with
  a second repair after that route reached -3.7 ps at FF and +18.1 ps at
  SS, and is not adopted.
- Clock slew at the top: 76.4 ps at SS and 73.8 ps at TT on one leaf net
  of 20 buffers (top run 11b). The sizing rounds of the clock tree stage
  read stale slews and took drivers to `BUFx24` needlessly; they now read
  fresh slews and split such nets, and a trial tree reached 45.0 ps after
  the tree and 58.8 ps on its repaired global routes (record
  `runs/ccu_top_clock_slew.rst`). No routed top has that tree yet.
- Hold at the partition outputs: `write_timing_model` gives one
  clock-to-output arc from the late path, so the views read hold at those
  outputs 5 to 15 ps better than flat timing (`runs/ccu_top_views_flat.rst`).
  Flat timing on top run 11b finds every boundary group met.
- In `scan_shift`, the own flat-timing check reports and does not judge
  ports with logic and no timed path, because OpenSTA passes no clock
  through a clock gate held in test mode. Sign-off times those paths.
- Surviving mutants that no test at the ports can catch: at the partition,
  a stray SRAM write on the record being read (the record's own write
  overwrites it first) and correction of record bit 7 (injection cannot
  flip it); at the top, `rst_n` stuck at 1 in the init write of `u_bank_7`
  (the write repeats the first word of its initialization). Reasons in
  `runs/bench_tests_mutants.rst`.
- The top's own cells are loaded at a stated activity of 0.1 in the
  project's IR check, not at the workload's, and the IR figures rest on the
  SRAMs' stated 3 mW (estimates).
- `make signoff` has not run from end to end in one call. Its stages were
  timed separately on top run 11: placement 14 min, clock tree 23 min,
  global route 10 min, detailed route 2 h 12 min, finish and GDS about 5
  min, the top's sign-off about 58 min with the own checks beside it (the
  longest, flat timing, 21 min). The partition's stages were not timed in
  this pass. The top's detailed route dominates.
- The hand-off views have not been built from top run 11b, and
  `doc/integration.rst` still gives top run 9's pin positions. Release 1.0
  is not made, and `signoff run --release` has not been tried on the top.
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
