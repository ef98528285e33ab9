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

The picture is the routed top of run R9 (release 1.1) without its supply straps: eight partitions
in two rows, the top's logic in the strip along the south edge, and the M7 wires that cross the
south row to the north row's pins in the channel between the rows. Release 1.2's ECO adds 238
cells to the strip and moves none, which does not show at this scale. The routed partition
alone is in [doc/images/lpm_bank.png](doc/images/lpm_bank.png).

**Release 1.3 is signed off.** Run R12, one `make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`
from a clean checkout of commit 695aa1c with an empty build folder, rebuilt release 1.1's two levels
from the RTL to GDS, release 1.2's functional ECO on that top (both tops' final DEFs at the checksums
that `make release-check` holds), then release 1.3's supply-layer ECO on release 1.2's top, and gave
SIGNOFF PASS on the partition `lpm_bank` and on release 1.3's top (`signoff/palila_lpm_bumps.toml`,
the top that ships, its frozen check included) under the sign-off command's release bars, in every
mode. All 26 of the project's own checks passed in the same run, those that read the routed top on
release 1.3's layout. The hand-off views were then built from that run's databases in the same
checkout (run H6). Releases 1.1 and 1.2 stay signed off by runs R9 and R10. Run R11, the same
command on commit 952026c, passed as well, but there a make rule ran the ECO's session again in 13
own checks, which rewrote the top's DEF (with the same content) while its sign-off read it; R12
repeats it with the rule mended. The records are
[runs/palila_lpm-bumps.rst](runs/palila_lpm-bumps.rst) and
[runs/palila_lpm-release.rst](runs/palila_lpm-release.rst).

Release 1.3 moves every bump onto one array of 50 um pitch, the package's, so no two bumps stand
closer than 50 um; in release 1.2 bumps of different rails stood 25.8 um apart. Only M8, V8, M9
and the bump list change.

![Release 1.3's top with its supply layers](doc/images/palila_lpm_shipped.png)

The second picture is release 1.3's top with its supply layers, drawn from a rebuild whose final
DEF equals run R12's byte for byte: the M9 fingers of the 104 bump pads over the two rows, with the
bumps' pins. Each rail's drop map is under Release 1.3 below.

Release 1.2 adds a count of unrequested losses of the switched rail, which line-card software
reads with the other counters (COUNTERS, RDATA_EXT[31:24]) to know when banks 4 to 7 must be
reloaded. The interface states every case, and the integration notes give the procedure.

## Targets and results

Every figure below comes from run R12, on release 1.3's top and the rebuilt partition, unless
the table says otherwise. "bench" is the testbench as the sign-off command ran it in R12. The runs are listed in [runs/runs.rst](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition, slow corner, 5% OCV | 943 ps | setup +98.1 ps, hold +11.6 ps (extracted, sign-off) | R12 |
| core clock, top routed, all three modes | 943 ps, hold at the fast corner | setup +78.0 ps, hold +20.4 ps (sign-off; the partitions by their views); release 1.2 +78.3 and +20.4 ps | R12 |
| core clock, whole hierarchy flat | 943 ps, hold at the fast corner | setup +78.0 ps, hold +16.8 ps (inside the partitions; +32.8 ps into them in banks_off, +33.7 ps in func); every mode passes at both corners | R12, make flat-timing |
| core clock, top at placement, three seeds | closure target: within 47 ps (5%) of the period | -9.5, +79.0 and +5.1 ps (seeds 1, 2, 3, on the partition's earlier views) | C3, make palila_lpm-place-seeds |
| slew, capacitance | the kit's limits | worst slew 294 ps against 320 ps after the slew ECO (1 driver) | R12 |
| latency without conflict | at most 12 cycles | 11 cycles, checked on every lookup | bench |
| sustained rate, all banks on | 2.0 cycles a lookup | 1.751 | bench workload |
| sustained rate, banks 4 to 7 off | 3.0 cycles a lookup | 2.19 | bench banks_off |
| partition aspect | at most 1.6:1 | 1.22:1 (148.122 x 180.360 um) | R12 |
| starting utilization | 53% | 53.8% of the partition's core | R12 |
| channels | at most 12 um | 10.26 to 10.42 um | R12 |
| die | about 670 x 410 um, at most 262,156 um2 from RTL freeze | 635.850 x 412.290 um (262,155 um2) | R12 |
| SLVT share | at most 28% of cells | partition 0% of 18,224 placed and of 21,826 routed cells, top 16.9% of 28,974 routed cells | R12 |
| static IR, partition's share | 0.6% | 0.065% `VDD`, 0.063% `VSS` with ideal supplies at its M6 pins | R12 |
| static IR, top from its bumps | 1.8% | 0.869% `VDD`, 0.888% `VDD_SW`, 1.135% `VSS` from the 104 bumps of one 50 um array (release 1.2: 1.15, 1.25 and 1.31% from 187 bumps); `VDD` in `banks_off` 0.950%, scaled by its load (1.093) | R12 |
| static IR, both levels at 1.25 times peak | 3% a rail | 1.167% `VDD`, 1.191% `VDD_SW`, 1.497% `VSS`; in `banks_off`, at 1.093 times `VDD`'s load, 1.276% `VDD` and 1.636% `VSS` (release 1.2: 1.52, 1.64 and 1.72%) | R12, make ir-total |
| idle standard-cell power | at most 15% of full load | 3.55 mW against 30.33 mW, 11.7% | R12, make idle-power |
| instances | about 218,000 | 232,476 leaf instances: 25,156 in each partition (3,322 taps and 8 macros included) and 31,228 in the top's own logic (2,254 taps included), fill left out; release 1.3 adds, removes and moves none | R10, R12 frozen check |
| ECO of release 1.2 on release 1.1's routed top | goals derived in the specification: at most 250 cells added, 30 removed, 0 moved, 500 nets rerouted | 238 added (32 registers, 147 gates, 59 hold buffers), 27 removed, 0 moved, 433 nets rerouted; ports, pins, pin order, outline and placement unchanged | R10, frozen check |
| bumps | one array of 50 um pitch, the package's | 104 bumps on 13 x 8 sites from (17.925, 40.900) um: 26 `VDD`, 26 `VDD_SW` (north row only), 52 `VSS`; nearest pair 50.000 um (release 1.2: 187 bumps, 52, 39 and 96, nearest pair 25.769 um) | R12, make bumps-array-check |
| supply-layer ECO of release 1.3 on release 1.2's routed top | goals derived in the specification: 0 cells added, removed and moved, 3 nets rerouted (the supply nets); M1 to M7 and V1 to V6 unchanged | 0, 0 and 0 cells, 3 nets; ports, netlist, placement, base layers, clock tree, pins, pin order, outline and every layer up to M7 with its vias unchanged (21 of 21 items) | R12, frozen check |
| capacity at 8 entries, 1% refused inserts | about 10,000 routes (at least 9,500) | random /24 10,500, clustered /24 10,441, host pools 10,231, strided hosts 10,375, second-octet /24 10,317; mixed table 4,620 routes in 10,445 entries; `banks_off` 5,260 to 5,820 | model/capacity.py, 1,000 tables, seed 1 |
| isolation clamps by name | every output of banks 4 to 7 | 384 of 384 clamps, 24 enable flops of at most 16 clamps, each switched output driving its clamp alone | R12, make floorplan-check-routed |
| four-state power-down run | no unknown at always-on flops or outputs | 0 unknown over 163,448 clock edges at 9,411 always-on flops and 92 outputs, 8,128 payload and macro-fed flops checked when loaded, 20,729 lookups; the loss count read after each step as the model gives it (0 0 1 1 3 9) | R10; passed again in R12 on the same netlist (20,729 lookups, 0 unknown over 163,448 edges), make netlist-power-x |
| mutants, partition | 85% of 30, 70% of 20 control | 30 of 30, 19 of 20 | R12 |
| mutants, top (patched RTL) | 85% of 30, 70% of 20 control | 29 of 30, 18 of 20, the one drawn in the new logic caught | R12 |
| coverage | 90% lines and branches | partition 99.0% and 98.6%; top (patched RTL) 99.1% and 98.7% | R12 |
| DRC | no class beyond a stock block's | none beyond a stock block's: partition on 57 of 285 windows, top on 538 of 2,688 | R12 |
| LVS, routing | no marker | both levels pass (metal and vias traced to the cells' pins, no device extracted, since the kit has no LVS deck) | R12 |

## Release 1.3

Release 1.3 is the design at commit 695aa1c, the commit of runs R12 and H6. Later commits change
only the README files, `doc/` and `runs/`, and one hand-off rule (commit 0f1c92d: the hand-off's
summed drop also gives the `banks_off` sums, which H6's does not).

It is a metal-only ECO of the supply layers on release 1.2's routed top, made as a block owner
makes one after hand-off. Releases 1.1 and 1.2 keep their RTL, patch, scripts and make targets,
and `make release-check` holds both rebuilt tops' final DEFs to their checksums (release 1.2's is
that of its rebuilds: run R10 did not record its own). `flow/palila_lpm/eco_bumps.tcl` reads
`eco/bump_map.txt` and release 1.2's final database, finds the supply shapes by query, and
redraws M8, V8, M9 and the supply pins: M8 and M9 with twice the metal of each rail (2 um straps
every 6.25 um a rail), each bump pad as five 2 um M9 fingers of its rail, V8 arrays at every full
crossing, and the V7 vias and M7 kept, since a V7 via is drawn on M7, which must not change. The
site split and the mesh are derived from each rail's current in the specification (release 1.3
change). The configuration `signoff/palila_lpm_bumps.toml` has the same locked limits, its own
bump feed points, a frozen table whose start is release 1.2's routed top (ports, netlist,
placement, base layers, clock tree, pins, pin order, outline, and M1 to M7 with V1 to V6), and
goals of 0 cells added, removed and moved and 3 nets rerouted. Sign-off counts the three supply
nets as rerouted, because their wiring is the change, so the goal of 0 that was first set failed
and is now 3, derived in the specification; the frozen layers hold every signal wire.

Closed in release 1.3:

- One bump array of 50 um pitch: 104 bumps (26 `VDD`, 26 `VDD_SW` over the north row only, 52
  `VSS`), nearest pair 50.000 um against 25.769 um (R12, `make bumps-array-check`, which fails on
  release 1.2's list and on a `VDD_SW` bump over the south row). The map for the package is in
  the integration notes (Floorplan and pins).
- The top's drop from its bumps: 0.869% `VDD`, 0.888% `VDD_SW` and 1.135% `VSS` (limit 1.8%),
  against 1.15, 1.25 and 1.31% in release 1.2 with 187 bumps; summed with the partition's at 1.25
  times peak 1.167, 1.191 and 1.497%, and in `banks_off`, with `VDD`'s load 1.093 times, 1.276%
  `VDD` and 1.636% `VSS` (R12, `make ir-total`, limit 3%). Design review cases G1 to G3.
- Timing again on the new supply shapes, every mode at both corners: setup +78.0 ps and hold
  +20.4 ps at sign-off, in flat timing of the whole hierarchy setup +78.0 ps and hold +16.8 ps (R12).
- SIGNOFF PASS on the ECO under the release bars, its frozen check included, and every own script
  on its layout (R12); `make handoff` from its database (H6), whose manifest names the patch, the
  supply-layer script and the bump map, and whose LEF has the supply pins at the bumps.
- CI is unchanged in its 22 steps in three lanes. It passed all 22 in 10 min 4 s on a clean clone
  of commit 20ff3ed with no HOME, on the 15-core build machine with nothing else running.

Each rail's drop map from run R12's sign-off (worst terminal: white cross; this rail's bumps:
white squares; the other rails': grey; scale from 0 at dark blue to 1.8% at red along the foot;
each partition is filled with the drop at its one supply terminal, since the top's analysis
treats it as a block):

| `VDD`, worst 0.869% (6.08 mV) at u_bank1 (238.653, 123.477) um | `VDD_SW`, worst 0.888% (6.22 mV) at u_bank5 (238.653, 314.097) um | `VSS`, worst 1.135% (7.94 mV) at u_bank6 (397.197, 313.713) um |
|---|---|---|
| ![VDD](doc/images/drop_VDD.png) | ![VDD_SW](doc/images/drop_VDD_SW.png) | ![VSS](doc/images/drop_VSS.png) |

Sign-off's drop lines, run R12:

```
drop/VDD 0.869 % (at most 1.8), 6.08 mV at u_bank1 (238.653, 123.477)
drop/VDD_SW 0.888 % (at most 1.8), 6.22 mV at u_bank5 (238.653, 314.097)
drop/VSS 1.1349 % (at most 1.8), 7.94 mV at u_bank6 (397.197, 313.713)
SIGNOFF PASS palila_lpm_bumps: 31 passed; not applicable: antenna, rebuilt, faults
```

## Release 1.2

Release 1.2 is the design at commit 3adf1c1, the commit of runs R10 and H5, and its top is the
base of release 1.3's ECO. Run R10, one `make signoff RELEASE=1` from a clean checkout of that
commit, gave SIGNOFF PASS on the partition and on release 1.2's top
(`signoff/palila_lpm_eco.toml`) with all 23 own checks passing, and run H5 built its hand-off.

It is a functional ECO on release 1.1's routed top, made as a block owner makes one after
hand-off. The RTL in `rtl/`, the bench, the scripts and the make targets of release 1.1 are
unchanged, and `make` still rebuilds its databases (`make release-check` holds the rebuilt top's
DEF to run R9's). The RTL and test changes are one patch, `eco/rail_loss_count.patch`, which
make applies to a copy in `build/eco/src`. `flow/palila_lpm/eco_rail_loss.tcl` takes the cones
of the 32 new registers and of the changed read-data outputs from the patched netlist by register
name, places the new cells in free sites with every kept cell locked, clocks the new flops from
the nearest leaves of the existing tree, splices them into scan chains of their own clock,
repairs only what changed, routes only the changed nets again and fills. The base has no spare
cells, so the change is not metal-only: it adds cells to the placement rows. `lpm_bank` is not
touched. The ECO has its own sign-off configuration, `signoff/palila_lpm_eco.toml`, with the
same locked limits, a frozen table whose start is release 1.1's routed top (ports, pins, pin
order, outline and placement kept) and goals for the figures that the specification derives.

Closed in release 1.2:

- The count in the specification, the interface (every case where a loss meets a clear, a reset
  or a power command) and the integration notes (the procedure for line-card software), with the
  change's own review (E1 to E5 in the design review).
- Bench cases on the patched RTL, model tests and the sequencer's unit bench; the bench catches
  the drawn mutant of the new logic (R10).
- The ECO on release 1.1's routed top: 238 cells added (32 registers, 147 gates, 59 hold
  buffers), 27 removed (the replaced read multiplexer), none moved, 433 nets rerouted, against
  derived goals of 250, 30, 0 and 500 (R10); SIGNOFF PASS on it under the release bars.
- Every own script on the ECO's layout: scan shift through all 20 chains, flat timing, the
  four-state power-down run with the count read against the model, idle power, the summed drop,
  SLVT share, and the floorplan and scan check with the 384 clamps.
- `make handoff` from the ECO's database (run H5), with the manifest naming the ECO's
  configuration and patch.
- CI runs the ECO's model tests, unit benches, bench, coverage, mutants and early sign-off beside
  the release's, 22 steps in three lanes. It passed all 22 in 16 min 27 s on a clean clone of
  commit 3adf1c1 with no HOME, on the 15-core build machine with nothing else running.

## Release 1.1

Release 1.1 is the design at commit e80f83c, the commit of runs R9 and H4, and its top is the
base of release 1.2's ECO.

Release 1.0 (commit c5a1660, runs R6 and H3) was signed off on partition views that were written on
the router's extraction, up to 9.2 ps optimistic against sign-off's parasitics. Release 1.1 writes
them on sign-off's own extraction, and the top was built and signed off on them again. It also
hands off a don't-touch list of the isolation clamps, counts SLVT cells in the routed partition,
and adds a bench test that catches one more mutant. The RTL is unchanged.

Closed in release 1.1, and still so in release 1.2:

- Specification, interface, integration notes and the review table in [doc/](doc/), with the
  power-step times measured in the bench (run PS1), the clamp enables' timing on the routed top
  and the power manager's guarantees; the UPF in [upf/](upf/).
- Reference model with 63 tests, and the capacity study (`model/capacity.py`).
- RTL of both levels, frozen (see below). The bench passes every run that sign-off makes of it at
  both levels, catches enough mutants at both levels and covers review case F2. Three unit benches
  and a four-state reset check pass.
- Both levels from RTL to GDS from a clean checkout, with the ECO stage that moves repair
  buffers from the switched outputs' clamp inputs and mends the slew driver, and SIGNOFF PASS on
  both levels under the release bars (run R9).
- The project's own scripts in `make signoff`, each seen to fail on its bad input: scan shift
  through all 20 chains (and the partition's two), flat timing of the hierarchy, the four-state
  power-down run from an unknown start (no flop left out), idle power, the summed IR drop, SLVT
  share placed and routed, and the floorplan and scan checks of both levels, which also find all
  384 isolation clamps by name in the routed top, each driven by its partition's output alone.
- `make handoff` (run H4): every view read back, both levels' views against their own port
  timing, resolved constraints for every mode, the UPF checked against the routed netlist, the
  clamps' don't-touch list, bump and scan-chain lists, and fifteen planted faults that each fail
  their check.
- CI (`.ci/run`, which calls `make ci`) runs its 17 steps in two lanes. It passed all 17 in
  13 min 39 s on a clean clone of commit e80f83c with no HOME, on the 15-core build machine with
  nothing else running.

## Open

These hold for release 1.3, and chip integration must know them.

The integration notes list each of these with its figure and run, under "What is signed off
and what is not".

- The SRAM is the platform's placeholder macro, with a typical timing view, no layout and only
  Liberty power, so figures that rest on it are estimates, and its own GDS must be merged before
  tape-out.
- DRC ran the flow's deck, the only one the kit has, on 538 of the top's 2,688 windows and 57 of
  the partition's 285 (run R10). LVS traced metal to the cells' pins, with no device extracted.
  Equivalence was proved with the scan inputs low and the scan outputs left out, and 20 of the
  partition's 10,587 compare points rest on 20,000 random cycles.
- No UPF reader on the build machine resolves the UPF's RTL names. The netlist UPF that the
  hand-off writes reads whole in the router with all 25 isolation signals found. No power-aware
  simulation has run.
- The timing views lie within 12.4 ps of the top's own port timing and 1.2 ps of the
  partition's, at most 5.3 ps optimistic (run H5), but no chip-level flow has read them, nor
  the don't-touch list.
- Sign-off's DRC ran on 538 of the top's 2,688 windows, drawn by its seed; whether those windows
  cover each kind of release 1.3's M9 pads and V8 arrays was not traced.

## Weaknesses that pass their checks

- The router's own extraction reads the wires across the south row far below sign-off's (113 ps
  of slew against 381 ps on one pin, run R2), so the route stage cannot see those slews. The
  slew ECO takes them from sign-off's electrical check of the routed top instead, which adds a
  sign-off run to the flow. The worst slew after it is 295 ps against 320 ps (run R9).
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
- Three mutants survive at the top and one control mutant in the partition (runs R9 and R10). Each was
  reproduced by hand on the RTL. The victim hit flag of stage 8 loses its load condition, and
  having no reset it keeps the all-ones start of the mutant runs, which changes no output. Bit 8
  of the refused counter needs 65,281 refused inserts. The command payload loaded one cycle late
  and the partition's extra capture in reset reach no port. The record has the detail.
- The four-state run does not see a missing return clamp on its own: the top listens to a bank
  only inside its probe mask, update target and sweep wait.
- The top's SLVT share rose from 10.4% in run R6 to 17.1% in run R9 with the partitions' new
  views (16.9% with the ECO's cells), and the cause was not traced.
- The bench reaches the loss count only through the ports. Its losses in UP_RESET and UP_SWEEP
  rest on the timing of power good against the sequencer, and a fall in the single cycle of
  UP_WAIT_GOOD looks from the ports like one just before POWER_UP, so the exact cycle is checked
  only in the sequencer's unit bench. Review case E3 (``hresetn`` cutting a COUNTERS with clear
  that the core has taken) is described in the interface but has no bench test.
- The four-state run reads the count after the power test's unrequested losses, but at such a
  loss its harness lowers power good and keeps the rail on, so it does not check banks 4 to 7
  collapsing there.
- The ECO's figure for cells added rests on the gate count that synthesis gives the patched
  cones (147), not on a count from first principles, and its own timing report uses the router's
  extraction (setup +65.1 ps against sign-off's +78.3 ps).

- The `banks_off` drop is scaled, not measured: sign-off analyses the drop at the `func`
  workload only, and `VDD`'s 1.093 times load rests on the probe rates (0.34 against 0.22 a
  sub-bank) applied to all of a partition's power but the macros' 3 mW charge, and to the top's
  cells (specification, release 1.3 change).
- The top's drop analysis takes each partition as one supply terminal, so the drop maps give one
  figure for each partition, and the drop inside it is the partition's own (0.065% at most).
- The goal of 3 rerouted nets counts the supply nets; that no signal net changed rests on the
  frozen check of M1 to M7 and V1 to V6, not on the goal.

## RTL freeze

The RTL was first frozen at commit 162a078. Three changes were made after that, each with its
reason in its commit:

| change | commit | reason |
|---|---|---|
| substitution-permutation hash (three PRESENT S-box layers, per-group bit permutation) in the lookup path and the update engine, which now handles a command's copies in banks 4 to 7 first | 541ef9c, 80daf71 | capacity below 10,000 routes on clustered and host-pool tables with the XOR hash; review cases F2 and H2 |
| one S3 register copy of the key and update payload for each column of two banks | 4e3c51d | placed timing of run T3 moved by 160 ps between seeds, each broadcast bit one flop feeding eight partitions |
| six clamp-enable flops of 16 clamps for each switched bank, clamps kept by name | 4e3c51d | timing repair renamed 97 of 376 clamps (run T8); review case F1 |

Release 1.2's change, the count of unrequested rail losses, is not made in `rtl/`: it is the
patch `eco/rail_loss_count.patch`, applied to a copy, and a functional ECO on release 1.1's
routed top (commits 16cc338 to 3adf1c1). Its reason is that line-card software cannot otherwise tell
when banks 4 to 7 were lost and must be reloaded (integration notes).

The RTL is frozen again at commit dfd192f. Release 1.1's commit differs from it in the RTL only
by one comment. The outline is unchanged: a die of 635.850 x 412.290 um and a partition of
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
| `make ci` | the test command: model tests, unit benches, the bench, coverage and mutants at both levels and of the ECO's patched RTL, the partition through placement with its checks and their faults, equivalence of the placed partition, early sign-off of both levels and of the patched top, and the floorplan and scan check |
| `make signoff` | release 1.1's two levels from a clean checkout to GDS (with the top's slew ECO stage), release 1.2's functional ECO on that top, release 1.3's supply-layer ECO on release 1.2's, the whole sign-off runs of the partition and of release 1.3's top, then the project's own scripts and their faults on release 1.3's layout; `RELEASE=1` applies sign-off's release bars, and `TOP_RELEASE=eco` or `TOP_RELEASE=1.1` signs off release 1.2's or release 1.1's top instead |
| `make handoff` | after `make signoff` in the same checkout: the hand-off views of the partition and of the top that ships in `build/handoff`, each read back, with a manifest |
| `make handoff-fault` | the hand-off's planted faults, each of which must fail its check |
| `make drop-maps`, `make shipped-picture` | the committed drop map of each rail from the shipped top's sign-off run, and the picture of its layout with the supply layers |
| `make power-steps` | the bench's power run at nine clock phases, with each power step's least and greatest time |

Releases 1.2 and 1.3 were built with `make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`, then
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
| flow/ | floorplan, grid, scan, placement, clock tree, routing, the three ECOs' scripts and hand-off scripts |
| tools/ | everything that names the tools: synthesis script, make includes, hooks |
| signoff/ | sign-off configurations (the partition, release 1.1's top, release 1.2's and release 1.3's tops, the last with its bump feed points) and locked limits |
| eco/ | release 1.2's patch of the RTL and tests and the ECO's design description, and release 1.3's bump map |
| scripts/ | the project's own checks, the hand-off's scripts, and the CI and sign-off drivers |
| runs/ | the run table and a record of each run that decided something |
| doc/ | specification, interface, integration notes and the design review |
