# Palila-LPM

Palila-LPM is the IPv4 longest-prefix-match front end of a line-card ASIC, built in ASAP7 for a
1.06 GHz core clock. A lookup brings a 32-bit destination and a 12-bit handle. Six hash units, one
for each length group, pick one bucket each in eight SRAM bank partitions, a 16-entry victim table
holds what did not fit, and the longest hit leaves with its next hop, length and handle, in order,
11 cycles later. Banks 4 to 7 sit on an externally switched rail. Software changes the table over
AHB-Lite. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration and the power
manager's owner are in [doc/integration.rst](doc/integration.rst).

![The routed top](doc/images/palila_lpm.png)

The picture is the routed top of run R2 without its supply straps: eight partitions in two rows,
the top's logic in the strip along the south edge, and the M7 wires that cross the south row to
the north row's pins in the channel between the rows. The routed partition alone is in
[doc/images/lpm_bank.png](doc/images/lpm_bank.png).

**The design is not signed off yet.** Run R2, one `make signoff` from a clean checkout of commit
dfd192f, gave SIGNOFF PASS on the partition `lpm_bank` and passed 29 of the top's 30 checks and
every one of the project's own scripts. The top's only failure was the record check: the
figures recorded in `runs/signoff.csv` were those of the layout before the post-freeze changes.
They were renewed with `signoff run --record` on R2's layout (commit a1fc9cb). Run R3, the same
`make signoff` from a clean checkout of a1fc9cb, rebuilt a byte-identical top layout and was still
in its sign-off runs when this state was committed, so it is not on record.

## Targets and results

Every figure below comes from run R2 unless the table says otherwise: one `make signoff` from a
clean checkout of commit dfd192f (build folder empty), which built both levels from the RTL to
GDS, ran the top's slew ECO, the whole sign-off command on both levels and the project's own
scripts ([runs/palila_lpm-release.rst](runs/palila_lpm-release.rst)). The runs are listed in
[runs/runs.rst](runs/runs.rst). "bench" is the testbench as the sign-off command ran it in R2.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 943 ps | setup +98.1 ps, hold +11.6 ps (extracted, sign-off) | R2 |
| core clock, top at placement, three seeds | within 47 ps of the period | -9.5, +79.0 and +5.1 ps (seeds 1, 2, 3) | C3, make palila_lpm-place-seeds |
| core clock, top routed, all three modes | 943 ps, hold at the fast corner | setup +58.8 ps, hold +20.2 ps (sign-off; the partitions by their views) | R2 |
| core clock, whole hierarchy flat | 943 ps, hold at the fast corner | setup +58.8 ps, hold +16.8 ps (inside the partitions; +23.5 ps into them); every mode passes at both corners | R2, make flat-timing |
| slew, capacitance | the kit's limits | worst slew 311 ps against 320 ps after the slew ECO (2 drivers) | R2 |
| latency without conflict | at most 12 cycles | 11 cycles, checked on every lookup | bench |
| sustained rate, all banks on | 2.0 cycles a lookup | 1.751 | bench workload |
| sustained rate, banks 4 to 7 off | 3.0 cycles a lookup | 2.19 | bench banks_off |
| partition aspect | at most 1.6:1 | 1.22:1 (148.122 x 180.360 um) | R2 |
| starting utilization | 53% | 53.8% of the partition's core | R2 |
| channels | at most 12 um | 10.26 to 10.42 um | R2 |
| die | about 670 x 410 um, at most 262,156 um2 from RTL freeze | 635.850 x 412.290 um (262,155 um2) | R2 |
| SLVT share | at most 28% of cells | partition 0%, top 10.4% of 29,016 routed cells | R2 |
| static IR, partition's share | 0.6% | 0.065% `VDD`, 0.063% `VSS` with ideal supplies at its M6 pins | R2 |
| static IR, top from its bumps | 1.8% | 1.15% `VDD`, 1.25% `VDD_SW`, 1.31% `VSS`, each rail from its own bumps 50 um apart | R2 |
| static IR, both levels at 1.25 times peak | 3% a rail | 1.52% `VDD`, 1.64% `VDD_SW`, 1.71% `VSS` | R2, make ir-total |
| idle standard-cell power | at most 15% of full load | 3.64 mW against 30.29 mW, 12.0% | R2, make idle-power |
| instances | about 218,000 | 232,518: 25,156 a partition and 31,278 at the top (taps, macros and partitions included, fill left out) | R2 |
| capacity at 8 entries, 1% refused inserts | about 10,000 routes (at least 9,500) | random /24 10,500, clustered /24 10,441, host pools 10,231, strided hosts 10,375, second-octet /24 10,317; mixed table 4,620 routes in 10,445 entries; `banks_off` 5,260 to 5,820 | model/capacity.py, 1,000 tables, seed 1 |
| isolation clamps by name | every output of banks 4 to 7 | 384 of 384 clamps, 24 enable flops of at most 16 clamps | R2, make floorplan-check-routed |
| four-state power-down run | no unknown at always-on flops or outputs | 0 unknown over 163,065 clock edges at 9,379 always-on flops and 92 outputs, 8,128 payload and macro-fed flops checked when loaded, 20,701 lookups | R2, make netlist-power-x |
| mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | R2 |
| mutants, top | 85% of 30, 70% of 20 control | 28 of 30, 18 of 20 | R2 |
| coverage | 90% lines and branches | partition 99.0% and 98.6%; top 99.1% and 98.7% | R2 |
| DRC | no class beyond a stock block's | partition and top: none beyond a stock block's (top on 538 of 2,688 windows) | R2 |
| LVS, routing | no marker | both levels pass | R2 |

## Status

Closed:

- Specification, interface, integration notes with the power-step times, UPF and the review
  table in [doc/](doc/), including the review of the post-freeze changes (F1, F2) and of the new
  hash (H1 to H4).
- Reference model with 63 tests, and the capacity study (`model/capacity.py`).
- Full RTL of both levels, frozen again after three changes (see RTL freeze below). The bench
  passes its runs, catches enough mutants at both levels, and covers review case F2. Three unit
  benches and a four-state reset check pass.
- Both levels from RTL to GDS from a clean checkout, with SIGNOFF PASS on the partition and
  29 of 30 checks passed on the top (the record check failed on figures recorded before the post-freeze changes, since renewed) in run R2.
- The project's own scripts in `make signoff`, each seen to fail on its bad input: scan shift
  through all 20 chains (and the partition's two), flat timing of the hierarchy, the four-state
  power-down run from an unknown start (no flop left out), idle power, the summed IR drop, SLVT
  share, and the floorplan and scan checks of both levels, which also find all 384 isolation
  clamps by name in the routed top.
- `make handoff` builds the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, UPF and IR
  reports) with a manifest and reads each back ([runs/palila_lpm-handoff.rst](runs/palila_lpm-handoff.rst)).
- CI (`make ci`) runs its 17 steps in two lanes, which took 18 min 12 s on a clean clone with an empty HOME before the post-freeze RTL changes, with other runs sharing the machine; it has not been timed again since.

Open:

- Run R3 (`make signoff` from a clean checkout of a1fc9cb, with the renewed record) was not
  finished, so no single clean run has yet given SIGNOFF PASS at both levels. Its layout is byte
  for byte R2's, and R2 failed only the record check.
- Hand-off: the views were last built and read back on the layout of run T10
  ([runs/palila_lpm-handoff.rst](runs/palila_lpm-handoff.rst)), not yet on R2's. The mode SDCs
  take their port budgets from sign-off's own helper (`at_mean_arrival`), which a chip flow
  does not have, so resolved constraints still have to be written. The UPF names the RTL's
  clamp-enable registers and `scan_clamp_open`, not the routed netlist's nets, and no UPF reader
  has parsed it in full. The bump list and the scan-chain list are not in the hand-off folder,
  the Liberty views carry no supply pins, and there are views for `func` alone.
- The power manager's margin on an unrequested loss is given as three `clk` periods (2.83 ns)
  plus the clamp's delay; the enable flop's clock-to-output and its wire to the clamps in the
  channel are not yet counted in one measured figure.
- Release 1.0 (`signoff run --release`) has not been run.

Weaknesses that pass their checks:

- The router's own extraction reads the wires across the south row far below sign-off's (113 ps
  of slew against 381 ps on one pin), so the route stage cannot see those slews. The slew ECO
  takes them from sign-off's electrical check of the routed top instead, which adds a sign-off
  run to the flow.
- A rail that collapses without a power-down, while lookups to banks 4 to 7 are in flight, can
  put unknown returns on `res_` for the three cycles that power good takes to reach the clamps
  (integration notes, power-step timing).
- With copies spread over banks by the new hash, a lost rail with no `banks_off` table held
  leaves a route with copies answering only on its copies in banks 0 to 3, and while such a
  table is held software must apply each change with four_bank first (interface, command
  details). The mixed table holds 4,658 routes in 10,503 entries at 8 entries a bucket, because
  shorter routes of a group take 2 to 16 copies.
- Single blocks of 256 routes in group 5 can still gather 62 to 81 bucket collisions (random
  rarely exceeds 18), although every table measured holds at least 10,231 routes.
- Four mutants survive at the top (a decoder bit of one word, the victim stage-8 enable, bit 8
  of the refused counter, the command payload's load condition); no short test was found.
- The four-state run does not see a missing return clamp on its own: the top listens to a bank
  only inside its probe mask, update target and sweep wait.

## RTL freeze

The RTL was first frozen at commit 162a078. Three changes were made after that, each with its
reason in its commit:

| change | commit | reason |
|---|---|---|
| substitution-permutation hash (three PRESENT S-box layers, per-group bit permutation) in the lookup path and the update engine, which now handles a command's copies in banks 4 to 7 first | 541ef9c, 80daf71 | capacity below 10,000 routes on clustered and host-pool tables with the XOR hash; review cases F2 and H2 |
| one S3 register copy of the key and update payload for each column of two banks | 4e3c51d | placed timing of run T3 moved by 160 ps between seeds, each broadcast bit one flop feeding eight partitions |
| six clamp-enable flops of 16 clamps for each switched bank, clamps kept by name | 4e3c51d | timing repair renamed 97 of 376 clamps (run T8); review case F1 |

The RTL is frozen again at commit dfd192f, the commit of run R2. The outline is unchanged: a die
of 635.850 x 412.290 um and a partition of 148.122 x 180.360 um, with the partitions placed
unmirrored at x = 6.048, 164.592, 323.136 and 481.680 um and y = 35.100 (banks 0 to 3) and
225.720 um (banks 4 to 7). An RTL change from here on needs a reason from a report, a review or a
failing test, named in its commit.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only
its `SIGNOFF PASS` counts. Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step and lists every
target with its time. OpenROAD draws the pictures and KLayout merges the GDS.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the bench, coverage and mutants at both levels, the partition through placement with its checks and their faults, equivalence of the placed partition, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from a clean checkout to GDS, the top's slew ECO, their whole sign-off runs, then the project's own scripts and their faults |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from the signed-off databases and sign-off runs, each read back, with a manifest |
| `make power-steps` | the bench's power run at nine clock phases, with each power step's least and greatest time |

`THREADS` (default 4) pins the thread count of every layout run, so a run repeats exactly;
`SIGNOFF_THREADS` sets the sign-off runs' share in `make signoff`. Results go to `build/`, which is
never committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | the plain-write simulation model of the SRAM macro |
| tb/ | the self-checking top-level testbench and its power-step monitor |
| tests/unit/ | unit benches of the partition, the command crossing and the power sequencer |
| tests/scan/, tests/netlist/, tests/power/ | scan shift simulations, the four-state power-down run and the idle power bench, all on the routed netlists |
| tests/cases/ | inputs that the project's checks must fail on |
| model/ | the Python reference model, its tests and the capacity study |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, ECO and hand-off scripts |
| tools/ | everything that names the tools: synthesis script, make includes, hooks |
| signoff/ | sign-off configurations and locked limits |
| scripts/ | the project's own checks and the CI and sign-off drivers |
| runs/ | the run table and a record of each run that decided something |
| doc/ | specification, interface, integration notes and the design review |
