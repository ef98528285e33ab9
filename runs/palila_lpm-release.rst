Clean sign-off runs
===================

Each run here is one ``make signoff`` from a clean checkout. Run R6 is the release run of release
1.0, and run R9 the release run of release 1.1: each gave SIGNOFF PASS on both levels under the
release bars, and every own check passed.

Run R2 is one ``make signoff THREADS=8 SIGNOFF_THREADS=14`` in a fresh clone of commit dfd192f with
an empty build folder. It built the partition and the top from the RTL to GDS, ran the top's slew
ECO, the whole sign-off command on both levels and the project's own scripts. It took about
137 minutes (wall clock) on the 15-core machine, with other runs beside it for part of the time.

Layout
------

The partition came out as in run P3 (25,156 instances, 0 DRC in the router). The top's route
reproduced run C3 exactly (setup +47.4 ps and hold +19.6 ps in the flow's own extraction), which
shows that the layout repeats at a pinned thread count. Sign-off's electrical check of the routed
top found the two wires of C3 across the south row over the slew limit, and the slew ECO gave
their drivers BUFx24 cells and routed 21 nets again::

    fail slew/func/SS: 2 pins over; worst load_slew15179/A 0.3812 ns (at most 0.32), rebuffer1735/A 0.3345 ns (at most 0.32)
    slew eco: load_slew15178 BUFx2_ASAP7_75t_R to BUFx24_ASAP7_75t_R
    slew eco: load_slew11355 BUFx10_ASAP7_75t_R to BUFx24_ASAP7_75t_R
    slew eco: 21 nets routed again

Sign-off
--------

The partition gave SIGNOFF PASS with 29 checks passed::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top passed 29 checks and failed the record check alone, because ``runs/signoff.csv`` still held
the figures of run T10, before the post-freeze changes moved them::

    PASS  electrical   19 of 19 items passed, 790 s
    PASS  slack        63 of 63 items passed, 795 s
    PASS  drc          3 of 3 items passed, 4303 s
    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 4259.9, recorded as 3549.6 (within 71)
            fail setup_slack_ns: 0.0588, recorded as 0.10482 (within 0.0189)
            fail synth_cells: 16501, recorded as 13451 (within 269)
            fail timed_endpoints: 31621, recorded as 28744 (within 575)
            fail wire_length_um: 6.1301e+05, recorded as 5.3944e+05 (within 1.08e+04)
    SIGNOFF FAIL palila_lpm (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

============================  =====================  =====================
figure                        T10 (before)           R2
============================  =====================  =====================
top cells (sign-off count)    13,451                 16,501
setup, slow corner            +104.8 ps              +58.8 ps
hold, fast corner             +6.8 ps                +20.2 ps
worst slew                    (under 320 ps)         311 ps
IR, the three rails           1.17/1.26/1.32%        1.15/1.25/1.31%
top power at the workload     229.6 mW               227.2 mW
wire length                   539 mm                 613 mm
coverage, top                 98.5% / 98.2%          99.1% / 98.7%
mutants, top                  28/30, 18/20           28/30, 18/20
============================  =====================  =====================

The worst setup path is now in the update engine (``u_update.state[1]`` to
``upd_req_data[52]``), and the worst hold path the queue's stored target into the issue register
(``queue_bucket[0][23]`` to ``req_bucket[22]``, scan input), both in all three modes.

The figures were renewed with ``signoff run --record`` on R2's layout (checks bench, size, design,
slack, power, routing, exceptions, constrained and placement) and committed as a1fc9cb.

Own scripts
-----------

All nineteen of the project's own checks passed in R2, each with its fault seen to fail where it
has one:

=============================  ================================================================
check                          R2
=============================  ================================================================
floorplan and scan, routed     384 of 384 clamps by name, 24 enable flops; chains 1,348, 1,348,
                               1,346 and 403 flops at the top
SLVT share                     partition 0%, top 10.4% of 29,016 cells
scan shift simulation          all 20 chains of the top, both of the partition
four-state power-down          20,701 lookups, 0 unknown over 163,065 clock edges at 9,379
                               always-on flops and 92 outputs, 8,128 qualified flops
flat timing                    setup +58.8 ps, hold +16.8 ps, every mode at both corners
idle power                     3.64 mW against 30.29 mW, 12.0%
summed IR at 1.25 times peak   1.52% VDD, 1.64% VDD_SW, 1.71% VSS
=============================  ================================================================

Run R3
------

Run R3 is the same ``make signoff`` in a fresh clone of commit a1fc9cb. Its top layout after the
ECO is byte for byte R2's (``final.def`` compared). It was still in the top's sign-off run when
the state was committed, so it is not on record here.

Run R4
------

Run R4 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
3a79169 with an empty build folder, which runs both levels under sign-off's release bars. The
layouts of both levels came out byte for byte as in R2 (``7_route.def`` of the top and
``final.def`` of the partition compared), and both levels gave SIGNOFF PASS, the top with the
renewed record::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the layout passed, the four-state run and its fault included. The run
was stopped after the top's sign-off, before flat timing, idle power and the summed drop with
their faults, because the hand-off's new UPF check had found 21 repair buffers between the outputs
of banks 4, 6 and 7 and their clamps in this layout (``rebuffer1676`` to ``rebuffer1686``,
``rebuffer6329`` to ``rebuffer6331``, ``rebuffer7527``, ``rebuffer8536``, ``rebuffer10526``,
``rebuffer10764``, ``rebuffer11020``, ``rebuffer11021`` and ``hold16497``). Such a buffer stands
on the always-on rail with a floating input while its bank is off. Sign-off passed it, and the
routed floorplan check did too, because it traced a clamp's input back through buffers. The routed
check now requires each output to drive its clamp alone and fails on R2's layout. Keeping those
nets from placement on changed the placement and stalled the router, so the ECO stage
(``flow/palila_lpm/eco.tcl``) now moves each such buffer behind its clamp instead. On R4's
routed top it moved 23 buffers from 21 clamp inputs (two inputs had two in series), and the
routed check passed. R4's layout is therefore not the one to release.

Run R5
------

Run R5 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
b0d807e with an empty build folder, the first clean run with the ECO stage's clamp-input moves.
It took 110 minutes, the last 33 of them beside run R6 on the same machine. R5 is not a clean
record: while its sign-off runs were reading the layouts, a command meant to test the floorplan
check's fault in a copy ran the whole build chain in R5's build folder at ``THREADS=4`` (from
13:31 to 13:46), which wrote both levels' layouts again, up to the top's ECO stage but not its
GDS. The rewritten top ``final.def`` is byte for byte R6's, and so are both levels' layouts, so
the figures below stand, but the release rests on R6. The ECO stage moved 23 repair
buffers from 21 clamp inputs of banks 4, 6 and 7 (two inputs had two buffers in series) and the two
slew drivers, and routed 449 nets again with no violation::

    clamp eco: rebuffer8536 rebuffer8811 moved behind g_return[4].g_switched.u_clamp.g_bit[57].u_and
    clamp eco: hold16497 moved behind g_return[6].g_switched.u_clamp.g_bit[63].u_and
    clamp eco: 384 clamp inputs driven by their partition alone
    slew eco: 449 nets routed again
    [INFO DRT-9903] check_drc: 0 violations.

Both levels gave SIGNOFF PASS under the release bars, and the top's figures equal R2's (setup
+58.8 ps, hold +20.2 ps, worst slew 311 ps, drop 1.15, 1.25 and 1.31%). The partition's lock
check had no locked limits beside that clone to compare with and was not applicable::

    SIGNOFF PASS lpm_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Eighteen of the nineteen own checks passed. The placed top's floorplan check failed, because it
required each switched output to drive its clamp alone already at placement, where the ECO stage
has not yet moved the repair buffers::

    FAIL  clamps u_bank4: 96 of 96 clamps by name (94 return, 2 scan-out), 6 enable flops of at
          most 16 clamps, wrong: g_return[4].g_switched.u_clamp.g_bit[33].u_and takes A from
          ('rebuffer1676', 'Y'); ...
    make signoff: not signed off

The placed check now traces a clamp's input back through buffers as before, and only the routed
check after the ECO stage requires the output alone (commit d5bb522). On R5's placed top the
relaxed check passed all four banks, and with the requirement it failed banks 4 and 7 as above.
The planted buffer between a bank output and its clamp still fails the routed check.

Run R6, release 1.0
-------------------

Run R6 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
c5a1660 with an empty build folder, with the locked limits beside the clone so that both levels'
lock checks compared them. Nothing else ran in its build folder. It took 118 minutes,
beside run R5's last checks and a CI run for part of the time. Both levels' layouts came out byte
for byte as R5's (``final.def`` of both levels and the top's ``7_route.def`` compared), and the
ECO stage moved the same 23 buffers and two slew drivers.

Both levels gave SIGNOFF PASS under the release bars, in every mode, with the locked limits
compared and the top's figures within the recorded ones::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3696 s
            note: the deck ran on 538 of the die's 2688 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both sign-off reports equals R5's but the bench's run time. Against R2, the last
run before the ECO stage moved the clamp inputs' buffers:

============================  =====================  =====================
figure                        R2                     R6
============================  =====================  =====================
partition setup, hold         +98.1 ps, +11.6 ps     +98.1 ps, +11.6 ps
top setup, slow corner        +58.8 ps               +58.8 ps
top hold, fast corner         +20.2 ps               +20.2 ps
worst slew                    311 ps                 311 ps
IR, the three rails           1.15/1.25/1.31%        1.15/1.25/1.31%
partition IR                  0.065/0.063%           0.065/0.063%
top power at the workload     227.2 mW               227.2 mW
wire length                   613 mm                 613 mm
coverage, top                 99.1% / 98.7%          99.1% / 98.7%
mutants, top                  28/30, 18/20           28/30, 18/20
buffers before a clamp        23                     0
============================  =====================  =====================

Instances, from the routed DEFs with fill left out: 25,156 in a partition (3,322 taps, 8 macros)
and 31,278 at the top (2,254 taps, the 8 partitions), 232,518 leaf instances in all. The
partition's floorplan check read a starting utilization of 53.8% and channels of 10.26 to
10.42 um at the top.

Own scripts
~~~~~~~~~~~

All nineteen of the project's own checks passed in R6, each with its fault seen to fail where it
has one:

=============================  ================================================================
check                          R6
=============================  ================================================================
floorplan and scan, placed     every clamp traced through the repair buffers to its output
floorplan and scan, routed     384 of 384 clamps by name, each driven by its output alone,
                               24 enable flops; chains 1,348, 1,348, 1,346 and 403 flops
SLVT share                     partition 0%, top 10.4% of 29,016 cells
scan shift simulation          all 20 chains of the top, both of the partition
four-state power-down          20,701 lookups, 0 unknown over 163,065 clock edges at 9,379
                               always-on flops and 92 outputs, 8,128 qualified flops
flat timing                    setup +58.8 ps, hold +16.8 ps, every mode at both corners
idle power                     3.64 mW against 30.29 mW, 12.0%
summed IR at 1.25 times peak   1.52% VDD, 1.64% VDD_SW, 1.72% VSS
=============================  ================================================================

The hand-off was then built in the same checkout (run H3, ``runs/palila_lpm-handoff.rst``).
Release 1.0 is commit c5a1660.

Runs R7 and R8, the partition's views on sign-off's parasitics
--------------------------------------------------------------

Hand-off run H3 found the partition's views up to 9.2 ps optimistic against sign-off's
parasitics, because they were written on the router's extraction. Commits 21d4906 and 37e76c4
write each corner's view on the parasitics of sign-off's ``parasitics`` check instead
(``signoff run --only parasitics`` into ``build/signoff/lpm_bank.views``, 130 s in R7). The
partition's layout does not change, only its views, by up to 9.1 ps at ``req_slot[1]`` (setup,
slow corner) and 8.8 ps at ``rsp_status[0]`` (clock to output). The top is placed, clocked and
repaired against those views, so its layout changes.

Run R7 is ``make signoff THREADS=8 SIGNOFF_THREADS=11 RELEASE=1`` in a fresh clone of commit
8c878c6. Its partition came out byte for byte as R6's (``final.def``), and its top routed with
setup +65.1 ps and hold +20.4 ps in the flow's own extraction, against +47.4 and +19.6 ps in R6.
Sign-off's electrical check of the routed top found one pin over the slew limit, and the ECO stage
gave its driver a BUFx24::

    fail slew/func/SS: 1 pins over; worst load_slew15427/A 0.3572 ns (at most 0.32)
    slew eco: rebuffer622 BUFx2_ASAP7_75t_R to BUFx24_ASAP7_75t_R

R7 was stopped in the partition's sign-off run, because a bench change was to join the release,
and run R8 (the same from commit 47e3182) was stopped once its top had been built, because
sign-off's slack check on R7's top read setup +78.2 ps. That lies 19.4 ps from the recorded
+58.8 ps, outside the record check's 2% of the period (18.9 ps). R8's top came out byte for byte
as R7's (``5_cts.def``, ``6_groute.def``, ``7_route.def`` and ``final.def`` compared).

The record was renewed on R7's layout, in R7's checkout brought forward to commit 47e3182, with
``signoff run --record --only slack,size,routing,constrained,exceptions,bench,rtl``, and the file
committed as e80f83c::

    -palila_lpm,hold_slack_ns,0.020167
    +palila_lpm,hold_slack_ns,0.020446
    -palila_lpm,setup_slack_ns,0.0588
    +palila_lpm,setup_slack_ns,0.078244
    -palila_lpm,wire_length_um,613006
    +palila_lpm,wire_length_um,610866

The power check was left out of that run. Without the partition's whole sign-off run beside it,
it read 4.386 mW, the top's own cells without the partitions' power, where R6's whole run read
227.2 mW with them, and that figure would have made the next whole run fail its record. The top's
cell area, counted from the DEF as sign-off counts it, was 4,295.8 um2 against the recorded 4,259.9,
inside the 2%.

Run R9, release 1.1
-------------------

Run R9 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
e80f83c with an empty build folder and the locked limits beside the clone. Nothing else ran in its
build folder, and nothing else ran on the machine. It took 129 minutes. Both levels' layouts came
out byte for byte as R7's (``final.def`` of both levels and the top's ``7_route.def``).

Both levels gave SIGNOFF PASS under the release bars, in every mode, with the locked limits
compared and the top's figures within the renewed record::

    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  drc          3 of 3 items passed, 3934 s
            note: the deck ran on 538 of the die's 2688 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's figures equal R6's but the bench's run time (37.2 s against 23.9 s, with the
longer ecc test). The top's, against R6:

============================  =====================  =====================
figure                        R6                     R9
============================  =====================  =====================
top setup, slow corner        +58.8 ps               +78.2 ps
top hold, fast corner         +20.2 ps               +20.4 ps
worst slew                    311 ps                 295 ps
IR, the three rails           1.15/1.25/1.31%        1.15/1.25/1.31%
top power at the workload     227.2 mW               227.1 mW
top cell area                 4,259.9 um2            4,295.8 um2
wire length                   613 mm                 611 mm
SLVT share of the top         10.4%                  17.1%
mutants, top                  28/30, 18/20           29/30, 18/20
coverage, top                 99.1% / 98.7%          99.1% / 98.7%
============================  =====================  =====================

The top's cell area and SLVT share rose with the partitions' new views, and the cause was not
traced further. The mean clock arrival at the top's own flops rose by 17.9 ps at the
slow corner (585.7 ps for ``clk``), since the tree is balanced to the partitions' new insertion.
Instances, from the routed DEFs with fill left out: 25,156 in a partition and 31,017 at the top
(2,254 taps), 232,265 leaf instances in all.

Mutants
~~~~~~~

Mutant 20 (the decoder of word 7 in bank 1's second sub-bank, data bit 21 stuck at 0) survived in
R6. The bench's ``ecc`` test now walks every word of that sub-bank through all 64 single-error
positions, and R9 caught it there. A copy of the RTL with the mutant made by hand failed the new
test, and the true RTL passed it from a zero start and from an all-ones start. The others were
worked through on the RTL, each reproduced by hand, and no short test catches them:

* 22, ``u_arbiter.tag_valid_stage[7]`` stuck at 0 in the victim's hit stage. That register has no
  reset and keeps its start value. The mutant runs start every flop at all ones, and then the
  stuck stage changes no output. From a zero start the bench's updates, ecc and buckets runs fail
  on it.
* 97, bit 8 of the refused-insert counter's low sum. It acts only once the counter reaches
  0xFF00, after 65,281 refused inserts. Those take 4 to 5 ms of simulated time and 80 to 120 s
  of wall time, against the 40 s that sign-off allows all the bench's runs together.
* 106, the command payload loaded one core cycle late. The request stays high for at least one
  ``hclk`` cycle (2.0 ns, more than two ``clk`` cycles), the payload cannot change in that cycle,
  and the update engine reads it two cycles after the command is taken, so no port sees it at the
  specified clocks.
* 105 in the partition, the reset value of ``s5_read`` in sub-bank 0 set to 1. It adds one
  capture during the bank's reset, which every later read overwrites before use, and requests are
  ignored until the sweep that follows the reset ends.

Own scripts
~~~~~~~~~~~

All twenty of the project's own checks passed in R9, each with its fault seen to fail where it
has one. The SLVT count of the routed partition (``vt-share-routed``) is new:

=============================  ================================================================
check                          R9
=============================  ================================================================
floorplan and scan, placed     every clamp traced through the repair buffers to its output
floorplan and scan, routed     384 of 384 clamps by name, each driven by its output alone,
                               24 enable flops; chains 1,348, 1,348, 1,346 and 403 flops
SLVT share                     partition 0% of 18,224 placed and 21,826 routed cells, top 17.1% of
                               28,763 cells
scan shift simulation          all 20 chains of the top, both of the partition
four-state power-down          20,701 lookups, 0 unknown over 163,065 clock edges at 9,379
                               always-on flops and 92 outputs, 8,128 qualified flops
flat timing                    setup +78.2 ps, hold +16.8 ps (into the partitions +32.4 ps),
                               every mode at both corners
idle power                     3.52 mW against 30.28 mW, 11.6%
summed IR at 1.25 times peak   1.52% VDD, 1.64% VDD_SW, 1.72% VSS
=============================  ================================================================

The hand-off was then built in the same checkout (run H4, ``runs/palila_lpm-handoff.rst``).
Release 1.1 is commit e80f83c.

Run R10, release 1.2
--------------------

Run R10 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
3adf1c1 with an empty build folder and the locked limits beside the clone. It rebuilt release
1.1's two levels, then release 1.2's functional ECO on the top (``runs/palila_lpm-eco.rst``),
and signed off the partition and the ECO's top. Release 1.1's own top was not signed off again;
run R9 stands for it. Both levels' final DEFs came out byte for byte as R9's: ``make
release-check`` found the top's at R9's checksum, and the ECO's DEF equals run ECO3's. The GDS
files of both levels differ from R9's in their bytes, which was not traced further; sign-off's
DRC and LVS checked R10's against its databases.

Both runs gave SIGNOFF PASS under the release bars, the ECO's with its frozen check and its
figures within the record that ECO3 wrote::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 1875 s
    PASS  drc          3 of 3 items passed, 3826 s
            note: the deck ran on 538 of the die's 2688 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 127 minutes, 02:25 to 04:33. During its first 20 minutes flat timing and idle power
of run ECO3's layout ran in another checkout at four threads each, and nothing else ran later. The ECO's lock check has one item, since its configuration's own name has no locked
limits file; the configuration includes the top's locked limits, which its size check read.
The partition's figures equal R9's. The top's, release 1.1 against the ECO:

============================  =====================  =====================
figure                        R9 (release 1.1)       R10 (release 1.2)
============================  =====================  =====================
top setup, slow corner        +78.2 ps               +78.3 ps
top hold, fast corner         +20.4 ps               +20.4 ps
worst slew                    295 ps                 295 ps
IR, the three rails           1.15/1.25/1.31%        1.15/1.25/1.31%
top power at the workload     227.1 mW               227.1 mW
top cell area                 4,295.8 um2            4,321.2 um2
wire length                   611 mm                 612 mm
SLVT share of the top         17.1%                  16.9%
mutants, top                  29/30, 18/20           29/30, 18/20
coverage, top                 99.1% / 98.7%          99.1% / 98.7%
============================  =====================  =====================

The ECO's frozen check gave 238 cells added, 27 removed, 0 moved and 433 nets rerouted, the
figures of run ECO3. Mutant 5, ``count_lost[1]`` stuck at 1 in the saturation test, lies in the
new logic and was caught by the power test. The three survivors at the top are R9's (22, 97 and
106), and 105 survives in the partition, for the reasons given above. Instances, from the routed
DEFs with fill left out: 25,156 in a partition and 31,228 at the top, 232,476 leaf instances in
all.

All 23 of the project's own checks passed, each with its fault seen to fail where it has one.
Those that read the routed top read the ECO's. The floorplan and scan check of the placed top
reads release 1.1's placement, and the release check release 1.1's final DEF, as intended. The release check and the ECO's unit benches are new:

=============================  ================================================================
check                          R10
=============================  ================================================================
release check                  the rebuilt release 1.1 top's final DEF at R9's checksum
floorplan and scan, routed     384 of 384 clamps by name, each driven by its output alone,
                               24 enable flops; chains 1,348, 1,364, 1,354 and 411 flops
SLVT share                     partition 0% of 18,224 placed and 21,826 routed cells, top 16.9%
                               of 28,974 cells
scan shift simulation          all 20 chains of the top, both of the partition
four-state power-down          20,729 lookups, 0 unknown over 163,448 clock edges at 9,411
                               always-on flops and 92 outputs, loss count 0 0 1 1 3 9 as the
                               model gives
flat timing                    setup +78.3 ps, hold +16.8 ps (into the partitions +32.4 ps),
                               every mode at both corners
idle power                     3.55 mW against 30.31 mW, 11.7%
summed IR at 1.25 times peak   1.52% VDD, 1.64% VDD_SW, 1.72% VSS
unit benches                   release 1.1's four and the patched copy's four
=============================  ================================================================

The hand-off was then built in the same checkout (run H5, ``runs/palila_lpm-handoff.rst``).
Release 1.2 is commit 3adf1c1.
