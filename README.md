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

The picture is the routed top of run R13 without its supply straps: eight partitions in two rows,
the top's logic in the strip along the south edge, and the M7 wires that cross the south row to the
north row's pins in the channel between the rows. The routed partition alone is in
[doc/images/lpm_bank.png](doc/images/lpm_bank.png).

**Release 1.4 is signed off.** Run R13, one `make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`
from a clean checkout of commit 6144eda with an empty build folder, built both levels from the
RTL to GDS and the top's supply layers on its routed database, and gave SIGNOFF PASS on the
partition `lpm_bank` and on the top that ships (`signoff/palila_lpm_bumps.toml`) under the sign-off
command's release bars, in every mode. All 23 of the project's own checks passed in the same run.
The hand-off views were then built from that run's databases in the same checkout (run H7). The
record is [runs/palila_lpm-repairs.rst](runs/palila_lpm-repairs.rst).

Release 1.4 repairs three faults of release 1.3's RTL: a CMD write was taken in the first two
`hclk` cycles of a core reset, a lookup whose only match had length 0 answered a miss, and a POWER
read could return a sequencer state that was never held. The top is laid out once from the
repaired RTL, which also holds release 1.2's count of unrequested rail losses, and every bump
stands on release 1.3's array of 50 um pitch, the package's.

![The top with its supply layers](doc/images/palila_lpm_shipped.png)

The second picture is the same top with its supply layers: the M9 fingers of the 104 bump pads over
the two rows, with the bumps' pins. Each rail's drop map is under Release 1.4 below.

## Targets and results

Every figure below comes from run R13, on the shipped top and the partition, unless the table says
otherwise. "bench" is the testbench as the sign-off command ran it in R13. The runs are listed in
[runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 943 ps | setup +98.1 ps, hold +11.6 ps (extracted, sign-off) | R13 |
| core clock, top routed, all three modes | 943 ps, hold at the fast corner | setup +62.4 ps, hold +11.1 ps (sign-off; the partitions by their views) | R13 |
| core clock, whole hierarchy flat | 943 ps, hold at the fast corner | setup +62.4 ps, hold +11.1 ps (the top's own paths; +16.8 ps inside the partitions, +30.4 ps into them in banks_off, +42.7 ps in func); every mode passes at both corners | R13, make flat-timing |
| core clock, top at placement, three seeds | closure target: within 47 ps (5%) of the period | -9.5, +79.0 and +5.1 ps (seeds 1, 2, 3, on the partition's earlier views); +18.0 ps on seed 1 in R13 | C3, make palila_lpm-place-seeds; R13 |
| slew, capacitance | the kit's limits | worst slew 312.2 ps against 320 ps after the slew ECO, at `load_slew14569/A` | R13 |
| latency without conflict | at most 12 cycles | 11 cycles, checked on every lookup | bench |
| sustained rate, all banks on | 2.0 cycles a lookup | 1.751 | bench workload |
| sustained rate, banks 4 to 7 off | 3.0 cycles a lookup | 2.19 | bench banks_off |
| partition aspect | at most 1.6:1 | 1.22:1 (148.122 x 180.360 um) | R13 |
| starting utilization | 53% | 53.8% of the partition's core | R13 |
| channels | at most 12 um | 10.26 to 10.42 um | R13 |
| die | about 670 x 410 um, at most 262,156 um2 from RTL freeze | 635.850 x 412.290 um (262,155 um2) | R13 |
| SLVT share | at most 28% of cells | partition 0% of 18,224 placed and of 21,826 routed cells, top 7.7% of 28,650 routed cells | R13 |
| static IR, partition's share | 0.6% | 0.065% `VDD`, 0.063% `VSS` with ideal supplies at its M6 pins | R13 |
| static IR, top from its bumps | 1.8% | 0.869% `VDD`, 0.888% `VDD_SW`, 1.135% `VSS` from the 104 bumps of one 50 um array; `VDD` in `banks_off` 0.950%, scaled by its load (1.093) | R13 |
| static IR, both levels at 1.25 times peak | 3% a rail | 1.167% `VDD`, 1.191% `VDD_SW`, 1.497% `VSS`; in `banks_off`, at 1.093 times `VDD`'s load, 1.275% `VDD` and 1.637% `VSS` | R13, make ir-total |
| idle standard-cell power | at most 15% of full load | 3.41 mW against 29.89 mW, 11.4% | R13, make idle-power |
| instances | about 218,000 | 232,152 leaf instances: 25,156 in each partition (3,322 taps and 8 macros included) and 30,904 in the top's own logic (2,254 taps included), fill left out | R13 |
| bumps | one array of 50 um pitch, the package's | 104 bumps on 13 x 8 sites from (17.925, 40.900) um: 26 `VDD`, 26 `VDD_SW` (north row only), 52 `VSS`; nearest pair 50.000 um | R13, make bumps-array-check |
| supply layers on the routed top | goals derived in the specification: 0 cells added, removed and moved, 3 nets rerouted (the supply nets); M1 to M7 and V1 to V6 unchanged | 0, 0 and 0 cells, 3 nets; ports, netlist, placement, base layers, clock tree, pins, pin order, outline and every layer up to M7 with its vias unchanged (21 of 21 items) | R13, frozen check |
| capacity at 8 entries, 1% refused inserts | about 10,000 routes (at least 9,500) | random /24 10,500, clustered /24 10,441, host pools 10,231, strided hosts 10,375, second-octet /24 10,317; mixed table 4,620 routes in 10,445 entries; `banks_off` 5,260 to 5,820 | model/capacity.py, 1,000 tables, seed 1 |
| isolation clamps by name | every output of banks 4 to 7 | 384 of 384 clamps, 24 enable flops of at most 16 clamps, each switched output driving its clamp alone | R13, make floorplan-check-routed |
| four-state power-down run | no unknown at always-on flops or outputs | 0 unknown over 163,686 clock edges at 9,456 always-on flops and 92 outputs, 8,128 payload and macro-fed flops checked when loaded, 20,737 lookups, the loss count read against the model | R13, make netlist-power-x |
| mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | R13 |
| mutants, top | 85% of 30, 70% of 20 control | 29 of 30, 17 of 20 in R13; with the tie test added after it, 30 of 30 and 18 of 20 (see Weaknesses) | R13, then `--only mutants` |
| coverage | 90% lines and branches | partition 99.0% and 98.6%; top 99.1% and 98.8% | R13 |
| DRC | no class beyond a stock block's | none beyond a stock block's: partition on 57 of 285 windows, top on 538 of 2,688 | R13 |
| LVS, routing | no marker | both levels pass (metal and vias traced to the cells' pins, no device extracted, since the kit has no LVS deck) | R13 |

## Release 1.4

Release 1.4 is the design at commit 6144eda, the commit of runs R13 and H7. Later commits change
only the documents, the run records, the tool notes and the bench (commit 9ab45eb adds the tie test
named under Weaknesses); none changes the RTL, the constraints or the flow.

The three repairs, each with a test that fails on release 1.3's RTL and passes now:

- The AHB slave takes the core reset through its own reset synchronizer on `hclk`, asserted at
  once, and drives both the CMD refusal and STATUS[8] from it (bench: resets, a CMD write swept
  over the first `hclk` edges after `rst_n`).
- The merge ranks every candidate by its hit and length together, so a hit of length 0 beats a
  miss (bench: buckets, a /0 word in each probe's bank and a /0 victim entry). The bench's own
  reference had the same fault and was mended with the test.
- STATUS[9] and POWER cross into `hclk` as one group, from a `clk` copy of the POWER levels that
  changes at most once in three cycles, through a synchronizer whose copy takes a sample only when
  the next one agrees, with each path held to 500 ps (AHB unit bench: POWER read in every `hclk`
  cycle while the levels change one bit per `clk` cycle).

The change was reviewed twice against failing cases (design review, R1 to R9). The reviews found
a two-cycle DOWN_MAP that could still pass a mixed value, a stale STATUS[9] after a short `rst_n`
pulse (in release 1.3's RTL too), a refused CMD write that could be dropped with OKAY, and an
unknown POWER after a cold start; each is mended and has its test, but for two windows of
picoseconds around the reset's asynchronous assertion (R6, R8), which are reasoned from the RTL. The interface states what a
read of STATUS and POWER returns during and after each reset.

The top is laid out in one run from the RTL, as release 1.1's was, and its supply layers are then
drawn on the routed database by `flow/palila_lpm/eco_bumps.tcl` with `eco/bump_map.txt`, release
1.3's script. Its configuration `signoff/palila_lpm_bumps.toml` keeps the same locked limits and a
frozen table whose start is the routed top before its supply layers, so sign-off holds that the
last stage changes only M8, V8 and M9 (0 cells added, removed or moved, the three supply nets
rerouted). The partition is unchanged.

Closed in release 1.4:

- The three repairs and the review's six further cases, in the RTL, the bench, the AHB unit bench,
  the interface (Registers), the specification (Clocks, Resets) and the design review.
- The shipped top laid out from the repaired RTL at every mode and corner: setup +62.4 ps and
  hold +11.1 ps at sign-off, +62.4 and +11.1 ps in flat timing of the whole hierarchy
  (R13).
- The bumps on the package's 50 um array, with the top's drop 0.869% `VDD`, 0.888% `VDD_SW`
  and 1.135% `VSS` (limit 1.8%), summed with the partition's at 1.25 times peak 1.167, 1.191
  and 1.497%, and in `banks_off` 1.275% `VDD` and 1.637% `VSS` (R13, `make ir-total`, limit 3%).
- SIGNOFF PASS on both levels under the release bars and all 23 own checks (R13), and `make
  handoff` from R13's databases (H7).
- CI runs 17 steps in three lanes, the two levels' mutants each in a lane of its own. It passed
  all 17 in 11 min 41 s on a clean clone of commit 4b8b1ae with no HOME, on the 15-core build
  machine with nothing else running (and in 14 min on commit 8fd13ff beside run R13's layout).

Each rail's drop map from run R13's sign-off (worst terminal: white cross; this rail's bumps:
white squares; the other rails': grey; scale from 0 at dark blue to 1.8% at red along the foot;
each partition is filled with the drop at its one supply terminal, since the top's analysis
treats it as a block):

| `VDD`, worst 0.869% | `VDD_SW`, worst 0.888% | `VSS`, worst 1.135% |
|---|---|---|
| ![VDD](doc/images/drop_VDD.png) | ![VDD_SW](doc/images/drop_VDD_SW.png) | ![VSS](doc/images/drop_VSS.png) |

Sign-off's lines, run R13:

```
drop/VDD 0.86871 % (at most 1.8), 6.08 mV at u_bank1 (238.653, 123.477)
drop/VDD_SW 0.888 % (at most 1.8), 6.22 mV at u_bank5 (238.653, 314.097)
drop/VSS 1.135 % (at most 1.8), 7.95 mV at u_bank6 (397.197, 313.713)
slew/func/SS 0 pins over; worst load_slew14569/A 0.3122 ns (at most 0.32)
mutants/all 96.667 % (at least 85), 29 of 30 caught
mutants/control 85 % (at least 70), 17 of 20 caught
SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS palila_lpm_bumps: 31 passed; not applicable: antenna, rebuilt, faults
```

## Earlier releases

Each earlier release was signed off by its own clean run, and its make targets run at its commit.

| release | commit | runs | what it was |
|---|---|---|---|
| 1.3 | 695aa1c | R12, H6 | every bump moved onto one 50 um array by a metal-only ECO of M8, V8 and M9 on release 1.2's routed top |
| 1.2 | 3adf1c1 | R10, H5 | the count of unrequested rail losses, as the patch `eco/rail_loss_count.patch` and a functional ECO on release 1.1's routed top (238 cells added, 27 removed, none moved) |
| 1.1 | e80f83c | R9, H4 | both levels from the RTL, the partition's views on sign-off's own extraction |
| 1.0 | c5a1660 | R6, H3 | the first release |

Release 1.2's patch, its design description, cone and layout scripts and sign-off configuration
(`eco/rail_loss_count.patch`, `eco/design.json`, `scripts/eco_cones.py`,
`flow/palila_lpm/eco_rail_loss.tcl`, `signoff/palila_lpm_eco.toml`, `tools/eco.mk`) stay in the
tree but are outside the build and CI, since the RTL now holds the change. They run at commit
695aa1c, where `make release-check` also holds the rebuilt tops of releases 1.1 and 1.2 to their
DEF checksums.

## Open

These hold for release 1.4, and chip integration must know them.

The integration notes list each of these with its figure and run, under "What is signed off
and what is not".

- The SRAM is the platform's placeholder macro, with a typical timing view, no layout and only
  Liberty power, so figures that rest on it are estimates, and its own GDS must be merged before
  tape-out.
- DRC ran the flow's deck, the only one the kit has, on 538 of 2,688 of the top's windows and 57 of
  the partition's 285 (run R13). LVS traced metal to the cells' pins, with no device extracted.
  Equivalence was proved with the scan inputs low and the scan outputs left out, and 20 of the
  partition's 10,587 compare points rest on 20,000 random cycles.
- No UPF reader on the build machine resolves the UPF's RTL names. The netlist UPF that the
  hand-off writes reads whole in the router with all 25 isolation signals found. No power-aware
  simulation has run.
- The timing views lie within 15.1 ps of the top's own port timing and 1.2 ps of the partition's, at most 4.6 ps optimistic (run H7), but no chip-level flow has read them, nor
  the don't-touch list.
- Sign-off's DRC ran on a share of the top's windows drawn by its seed; whether those windows
  cover each kind of M9 pad and V8 array of the supply layers was not traced.

## Weaknesses that pass their checks

- The router's own extraction reads the wires across the south row far below sign-off's (113 ps
  of slew against 381 ps on one pin, run R2), so the route stage cannot see those slews. The
  slew ECO takes them from sign-off's electrical check of the routed top instead, which adds a
  sign-off run to the flow. The worst slew after it is 312.2 ps against 320 ps (run R13).
- A rail that collapses without a power-down, while lookups to banks 4 to 7 are in flight, can
  put unknown returns on `res_` for the three cycles that power good takes to reach the clamps
  (integration notes, unrequested loss).
- With copies spread over banks by the hash, a lost rail with no `banks_off` table held leaves a
  route with copies answering only on its copies in banks 0 to 3, and while such a table is held
  software must apply each change with four_bank first (interface, command details). The mixed
  table holds 4,620 routes in 10,445 entries at 8 entries a bucket, because shorter routes of a
  group take 2 to 16 copies.
- Blocks of 256 routes that vary a middle nibble pair gather more bucket collisions than random
  routes. The model's test holds the mean over 32 such blocks under 1.7 times random, and every
  one-entry table measured holds at least 10,231 routes.
- In run R13 one mutant and three control mutants survive at the top, and one control mutant in
  the partition. Two of the top's sit in the merge's new compare of equal {hit, length} between
  issue cycles (mutants 7 and 96), which the bench did not reach because no two routes of
  different length groups tie in length. A bench test added after R13 (ties of one length across issue cycles in the buckets run) catches both in a `--only mutants` run of the same RTL. The other two are known from runs R9 and R10
  and were reproduced by hand on the RTL: bit 8 of the refused counter needs 65,281 refused
  inserts, and the command payload loaded one cycle late reaches no port, as the partition's
  extra capture in reset does not. The record has the detail.
- The four-state run does not see a missing return clamp on its own: the top listens to a bank
  only inside its probe mask, update target and sweep wait.
- The top's SLVT share rose from 10.4% in run R6 to 17.1% in run R9 with the partitions' new
  views (7.7% in run R13), and the cause was not traced.
- The bench reaches the loss count only through the ports. Its losses in UP_RESET and UP_SWEEP
  rest on the timing of power good against the sequencer, and a fall in the single cycle of
  UP_WAIT_GOOD looks from the ports like one just before POWER_UP, so the exact cycle is checked
  only in the sequencer's unit bench. Review case E3 (``hresetn`` cutting a COUNTERS with clear
  that the core has taken) is described in the interface but has no bench test.
- The four-state run reads the count after the power test's unrequested losses, but at such a
  loss its harness lowers power good and keeps the rail on, so it does not check banks 4 to 7
  collapsing there.
- The `banks_off` drop is scaled, not measured: sign-off analyses the drop at the `func`
  workload only, and `VDD`'s 1.093 times load rests on the probe rates (0.34 against 0.22 a
  sub-bank) applied to all of a partition's power but the macros' 3 mW charge, and to the top's
  cells (specification, bump array and supply layers).
- The top's drop analysis takes each partition as one supply terminal, so the drop maps give one
  figure for each partition, and the drop inside it is the partition's own (0.065% at most).
- The goal of 3 rerouted nets counts the supply nets; that the supply stage changed no signal
  net rests on the frozen check of M1 to M7 and V1 to V6, not on the goal.
- A value of POWER that the core holds for less than 8 ns can be skipped (a two-cycle DOWN_MAP,
  a one-cycle UP_WAIT_GOOD), and a read is up to seven `hclk` cycles old. The argument that a
  read never mixes two moments rests on the 500 ps bound, the 2 ns `hclk` period and the spacing
  of the `clk` copy; it is tested with one bit changing per `clk` cycle and reasoned for the
  spread inside a cycle, which no zero-delay simulation shows.
- The CMD refusal and STATUS[8] take the core reset as soon as it is asserted, so the flop that
  decides a refusal, and the master's capture of STATUS[8], can go metastable when `rst_n` falls
  at an `hclk` edge, as at any asynchronous input. The one read that such an edge meets can show
  STATUS[9:8] as 11.

## RTL freeze

The RTL was first frozen at commit 162a078. Three changes were made after that, each with its
reason in its commit:

| change | commit | reason |
|---|---|---|
| substitution-permutation hash (three PRESENT S-box layers, per-group bit permutation) in the lookup path and the update engine, which now handles a command's copies in banks 4 to 7 first | 541ef9c, 80daf71 | capacity below 10,000 routes on clustered and host-pool tables with the XOR hash; review cases F2 and H2 |
| one S3 register copy of the key and update payload for each column of two banks | 4e3c51d | placed timing of run T3 moved by 160 ps between seeds, each broadcast bit one flop feeding eight partitions |
| six clamp-enable flops of 16 clamps for each switched bank, clamps kept by name | 4e3c51d | timing repair renamed 97 of 376 clamps (run T8); review case F1 |

The RTL is frozen again at commit dfd192f. Release 1.1's commit differs from it in the RTL only
by one comment. Two changes were made after that:

| change | commit | reason |
|---|---|---|
| the count of unrequested rail losses, first the patch `eco/rail_loss_count.patch` and a functional ECO of release 1.2 (commits 16cc338 to 3adf1c1), now in `rtl/` | 15e4a1b | line-card software cannot otherwise tell when banks 4 to 7 were lost and must be reloaded (integration notes) |
| the three repairs of release 1.4: the AHB side's own synchronizer of the core reset, the merge's rank by hit and length, the status group's crossing | 460ef7c, e9f2119, cef2e95 | failing tests of a CMD write in the first cycles of a core reset, a /0 match and a POWER read of a state never held; review cases R1 to R9 |
 The outline is unchanged: a die of 635.850 x 412.290 um and a partition of
148.122 x 180.360 um, with the partitions placed unmirrored at x = 6.048, 164.592, 323.136 and
481.680 um and y = 35.100 (banks 0 to 3) and 225.720 um (banks 4 to 7). An RTL change from here
on needs a reason from a report, a review or a failing test, named in its commit.

## Hand-off

`make handoff`, called on its own after `make signoff` has finished in the same checkout (it reads
the sign-off runs' reports when make starts), puts the views for chip integration in
`build/handoff` and lists each file with its level, corner or mode, source and sign-off run in
`build/handoff/MANIFEST.csv`. The integration notes describe every folder.

| folder | views |
|---|---|
| `gds/` | the top's GDS with the partitions merged, and the partition's |
| `lef/` | LEF abstracts of the top and of `lpm_bank` |
| `lib/` | Liberty timing views of both levels at the slow, typical and fast corners, pins related to their supplies |
| `netlist/` | Verilog netlists of both levels, logical and with supply pins |
| `spef/` | sign-off's parasitics of both levels at each corner |
| `sdc/` | each mode's constraints of both levels, resolved to numbers, the files that sign-off read, and the don't-touch list of the isolation clamps and their enable flops |
| `upf/` | the UPF, and the same with its loops unrolled and the netlist's names |
| `ir/` | sign-off's static drop of each rail at both levels, and their sum at 1.25 times peak |
| `bumps/`, `scan/`, `reports/` | the bump list, the scan chains, and the clamp enables' timing |
| `checks/` | each view read back by the kind of tool that uses it, and the top's views against its own port timing |

`make handoff-fault` plants fifteen faults in copies of the views and inputs and sees each check fail.

## Building and testing

The project needs the installed sign-off command `signoff`, which is the project's sign-off: only
its `SIGNOFF PASS` counts. Synthesis, layout, simulation and equivalence use the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step and lists every
target with its time. OpenROAD draws the pictures and KLayout merges the GDS. The flow reads the
ASAP7 platform of OpenROAD-flow-scripts from `FLOW_HOME` (by default `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the bench, coverage and mutants at both levels, the partition through placement with its checks and their faults, equivalence of the placed partition, early sign-off of both levels, and the floorplan and scan check |
| `make signoff` | both levels from a clean checkout to GDS (with the top's slew ECO stage and its supply layers), the whole sign-off runs of the partition and of the top that ships, then the project's own scripts and their faults on its layout; `RELEASE=1` applies sign-off's release bars |
| `make handoff` | after `make signoff` in the same checkout: the hand-off views of the partition and of the top that ships in `build/handoff`, each read back, with a manifest |
| `make handoff-fault` | the hand-off's planted faults, each of which must fail its check |
| `make drop-maps`, `make shipped-picture` | the committed drop map of each rail from the shipped top's sign-off run, and the picture of its layout with the supply layers |
| `make power-steps` | the bench's power run at nine clock phases, with each power step's least and greatest time |

Releases 1.2 to 1.4 were built with `make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`, then
`make handoff THREADS=8` and `make handoff-fault THREADS=8` in the same checkout. `THREADS` (default 4)
pins the thread count of every layout run, so a run repeats exactly; `SIGNOFF_THREADS` sets the
sign-off runs' share in `make signoff`. Each stage is redone when the content of its inputs changes.
Results go to `build/`, which is never committed.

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
| upf/ | the power intent |
| flow/ | floorplan, grid, scan, placement, clock tree, routing, the slew ECO, the supply layers, release 1.2's ECO script (not built) and hand-off scripts |
| tools/ | everything that names the tools: synthesis script, make includes, hooks |
| signoff/ | sign-off configurations (the partition, the top before and with its supply layers, each with its bump feed points, and release 1.2's ECO, not run) and locked limits |
| eco/ | the bump map of the supply layers, and release 1.2's patch and design description (not built) |
| scripts/ | the project's own checks, the hand-off's scripts, and the CI and sign-off drivers |
| runs/ | the run table and a record of each run that decided something |
| doc/ | specification, interface, integration notes and the design review |
