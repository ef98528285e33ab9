# Palila-LPM

Palila-LPM is the IPv4 longest-prefix-match front end of a line-card ASIC, built in ASAP7 for a
1.06 GHz core clock. A lookup brings a 32-bit destination and a 12-bit handle. Six hash units, one
for each length group, pick one bucket each in eight SRAM bank partitions, a 16-entry victim table
holds what did not fit, and the longest hit leaves with its next hop, length and handle, in order,
11 cycles later. Banks 4 to 7 sit on an externally switched rail. Software changes the table over
AHB-Lite. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

![The routed top](doc/images/palila_lpm.png)

The picture is the routed top of run T10 (commit 4375e98) without its supply straps: eight
partitions in two rows, the top's logic in the strip along the south edge, and the M7 wires that
cross the south row to the north row's pins in the channel between the rows. The routed
partition alone is in [doc/images/lpm_bank.png](doc/images/lpm_bank.png).

**The design is not signed off.** Both levels give SIGNOFF PASS: the partition `lpm_bank` in run
P3 and the top `palila_lpm` in run T11 (commit 10b1ab6, on the layout routed from commit 4375e98),
and the project's own scripts pass on that layout. Capacity stays below its target, and
`make signoff` has not yet been run end to end from a clean checkout. See the open items below.

## Targets and results

Figures name their run, recorded in [runs/runs.rst](runs/runs.rst). P3 is the partition routed
from commit 409d7ae and judged by the whole sign-off command from commit 4188a42. T3 and T4 are
the top placed and given its clock tree (commits 5b24d52, 8db7eb0). T10 is the top routed from
commit 4375e98 and judged by the whole sign-off command from the same commit, with the project's
own scripts run on the same layout, and T11 the same layout judged again from commit 10b1ab6 with
SIGNOFF PASS ([runs/palila_lpm-signoff.rst](runs/palila_lpm-signoff.rst)). "bench" is the testbench
run by the sign-off command in T11.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 943 ps | setup slack +98 ps, hold slack +12 ps (extracted, sign-off) | P3 |
| core clock, top at placement | WNS no worse than -47 ps | +46.9 ps placed, -4.2 ps at global route | T3 |
| core clock, top routed, all three modes | 943 ps, hold at the fast corner | setup +104.8 ps, hold +6.8 ps (sign-off; the partitions by their views) | T10 |
| core clock, whole hierarchy flat | 943 ps, hold at the fast corner | setup +98.1 ps (inside the partitions), hold +7.4 ps (`lkup_handle[9]`, banks_off) and +9.2 ps (func); every mode passes | T10, make flat-timing |
| latency without conflict | at most 12 cycles | 11 cycles, checked on every lookup | bench |
| sustained rate, all banks on | 2.0 cycles a lookup | 1.744 | bench workload |
| sustained rate, banks 4 to 7 off | 3.0 cycles a lookup | 2.196 | bench banks_off |
| partition aspect | at most 1.6:1 | 1.22:1 (148.1 x 180.4 um) | P3 |
| starting utilization | 53% | 53.8% of the partition's core | P3 |
| channels | at most 12 um | 10.26 to 10.42 um | T3 |
| die | about 670 x 410 um | 635.9 x 412.3 um | T10 |
| SLVT share | at most 28% of cells | partition 0%, top 14.7% of 24,986 routed cells | P3, T10 |
| static IR, partition's share | 0.6% | 0.066% with ideal supplies at its M6 pins | P3 |
| static IR, top from its bumps | 1.8% | 1.17% `VDD`, 1.26% `VDD_SW`, 1.32% `VSS`, each rail from its own bumps 50 um apart | T10 |
| static IR, both levels at 1.25 times peak | 3% a rail | 1.54% `VDD`, 1.66% `VDD_SW`, 1.74% `VSS` | T10, make ir-total |
| idle standard-cell power | at most 15% of full load | 2.99 mW against 28.53 mW, 10.5% | T10, make idle-power |
| instances | about 218,000 | 228,496: 25,156 a partition and 27,248 at the top (taps, macros and partitions included, fill left out) | P3, T10 |
| capacity at 8 entries, 1% refused inserts | about 10,000 routes | 10,430 random /24, 10,527 clustered /24, 10,516 host pools (/32); mixed table 4,658 routes in 10,503 entries (2.25 copies a route); `banks_off` 5,797, 5,765, 5,805 | model/capacity.py, seed 1 |
| mutants, partition | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | P3 |
| mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | T10 |
| coverage | 90% lines and branches | partition 99.0% and 98.6%; top 98.5% lines, 98.2% branches | P3, T11 |
| DRC | no class beyond a stock block's | partition: none; top: none beyond a stock block's on 538 of 2,688 windows | P3, T10 |
| LVS, routing | no marker | both levels pass | P3, T10 |

## Status

Closed:

- Specification, interface, integration notes, UPF and the review table in [doc/](doc/).
- Reference model with 45 tests, and the capacity study.
- Full RTL of both levels, frozen (see below). The bench passes twelve runs and catches enough
  mutants at both levels. Three unit benches and a four-state reset check pass.
- The partition from RTL to GDS, abstract and three timing views, with SIGNOFF PASS on every check
  (run P3, excerpt in [runs/lpm_bank-signoff.rst](runs/lpm_bank-signoff.rst)).
- The top from RTL to its merged GDS: clock gates inferred by synthesis, 20 scan chains, clock
  tree balanced to the partitions' insertion, clean route, and a grid on M8 and M9 fed from its
  bumps. Its whole sign-off run T11 gives SIGNOFF PASS (excerpt in
  [runs/palila_lpm-signoff.rst](runs/palila_lpm-signoff.rst)).
- The project's own scripts, each run on the layout of T10 and each seen to fail on its bad input
  (`make signoff` runs them after the command): scan shift simulation through all 20 chains (and the
  partition's two), flat timing of the hierarchy in every mode at both corners, the four-state
  power-down run on the routed netlists (18,652 lookups checked, no unknown at 10,675 always-on
  flops or 92 outputs), idle power, the summed IR drop, SLVT share, and the floorplan and scan
  checks of both levels.
- CI (`make ci`) passes 17 steps on a clean checkout in 22 minutes (commit 1e94c95, beside a
  sign-off run of the top), with coverage at both levels since RTL freeze.

Open:

- Capacity falls below 10,000 routes for clustered and mixed tables, because the XOR hashes
  map whole aligned blocks onto fixed sets of buckets and shorter lengths of a group are stored as
  several copies. It is the one item in [signoff/pending](signoff/pending).
- `make signoff` has not been run end to end from a clean checkout in one go. Its parts were: the
  partition's whole run P3, the top's flow and whole run T10 from commit 4375e98, and each of the
  project's scripts on the layout of T10.

Weaknesses that pass their checks:

- Hold at the fast corner on the lookup inputs is thin: +6.8 ps at sign-off and +7.4 ps flat,
  on `lkup_handle[9]` (run T10). Timed flat, the port budgets count from the mean clock arrival
  over the partitions' registers too, and an earlier layout (T6) read only +0.2 ps flat on
  `lkup_dest` (integration notes, what is not signed off).
- The top's placement timing depends on the placer's seed (-116 and -85 ps on two other seeds in
  run T3) because the broadcast registers feed all eight partitions from one flop each. The routed
  top meets timing on the seed in use.
- A rail that collapses without a power-down, while lookups to banks 4 to 7 are in flight, can
  put unknown returns on `res_` for the three cycles that power good takes to reach the clamps
  (specification, power sequencing).
- The four-state power-down run starts the top's flops from seeded random values, because its
  payload registers have no reset and feed the partitions' pipeline flops; with the top unknown
  at start it stops at once on `u_bank0.key_s5`. It also leaves out the flops that load from the
  macros' read data (1,534 a partition, 176 in the top), since the macro model reads unknown on
  idle cycles.

## RTL freeze

The RTL is frozen at commit 162a078 (rtl/ has not changed since), declared with the layout of
run T10. It leads to a die of 635.850 x 412.290 um and a partition outline of 148.122 x 180.360
um, with the partitions placed unmirrored at x = 6.048, 164.592, 323.136 and 481.680 um and
y = 35.100 (banks 0 to 3) and 225.720 um (banks 4 to 7). From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit. The top's clock gates and scan
output gates come from synthesis and the scan script, not from the RTL.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only
its `SIGNOFF PASS` counts. Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. OpenROAD draws the
pictures and KLayout merges the GDS.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the bench, coverage and mutants at both levels, the partition through placement with its checks and their faults, equivalence of the placed partition, early sign-off of both levels, and the floorplan and scan check |
| `make lpm_bank-backend` | the partition from RTL to GDS, abstract and timing views |
| `make signoff` | both levels from a clean checkout to GDS and their whole sign-off runs, then the project's own scripts and their faults |
| `make handoff` | the hand-off views of both levels in `build/handoff`, from the signed-off databases and sign-off runs, each read back, with a manifest |

`THREADS` (default 4) pins the thread count of every tool run. Results go to `build/`, which is
never committed.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | the plain-write simulation model of the SRAM macro |
| tb/ | the self-checking top-level testbench |
| tests/unit/ | unit benches of the partition, the command crossing and the power sequencer |
| tests/scan/, tests/netlist/, tests/power/ | scan shift simulations, the four-state power-down run and the idle power bench, all on the routed netlists |
| tests/cases/ | inputs that the project's checks must fail on |
| model/ | the Python reference model, its tests and the capacity study |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, grid, scan, placement, clock tree and routing scripts |
| tools/ | everything that names the tools: synthesis script, make includes, hooks |
| signoff/ | sign-off configurations, locked limits and open items |
| scripts/ | the project's own checks and the CI driver |
| runs/ | the run table and a record of each run that decided something |
| doc/ | specification, interface, integration notes and the design review |
