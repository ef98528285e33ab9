Three RTL repairs laid out in one run (release 1.4)
===================================================

Release 1.4 repairs three faults of the shipped RTL and lays the top out once from the repaired
RTL, which now also holds release 1.2's count of unrequested rail losses. The supply layers of
release 1.3 are drawn on the routed top as the last stage, by the same script, so the bumps stay
on the package's 50 um array. The partition is not changed.


The faults
----------

=====  ==========================================================  ==================================
fault  seen on commit 15e4a1b (release 1.3's RTL)                  cause
=====  ==========================================================  ==================================
1      a CMD write on the first or second ``hclk`` edge after      the refusal and STATUS[8] used the
       ``rst_n`` is asserted gets OKAY; the bench's sweep: 16 of   core reset through a plain two-flop
       16 writes taken, 14 answered RESET, 2 run as NOP            synchronizer
2      a lookup whose only match has length 0 answers a miss; the  the merge ranked a miss and a /0
       bench stops at its first such lookup, 24 of 28 miss when    hit equal at length 0
       counted
3      a POWER read returns a code that was never held: 64 of      the levels crossed bit by bit
       2,829 reads in the AHB unit bench (46, 82, 6a, eb, ...)     with no bound on their skew
=====  ==========================================================  ==================================

The bench's own reference had fault 2 too (its longest-match search stopped at length 1) and
was mended with the test. The Python model already counted a /0 entry as a hit.


The first repair and its review
-------------------------------

The first repair (commit 460ef7c) synchronized the core reset into ``hclk`` with its own
``lpm_reset_sync``, ranked the merge's candidates by hit and length, and passed the status
levels through ``lpm_group_sync``, whose ``hclk`` copy takes a sample only when the next one
agrees, with each path of the group held to 500 ps. Its top was laid out (L1) while the change
was reviewed, and the review found three faults with failing cases:

- An idle POWER_DOWN holds DOWN_MAP for exactly two ``clk`` cycles, so one bit changes and
  changes back within 1.9 ns. In a copy of the crossing with arrivals spread over more than
  114 ps, two successive samples mixed ON and DOWN_MAP the same way and agreed, and POWER read
  ON with banks_on 0 (126 of 3,000 power-downs at arrivals of 100 to 300 ps). The synthesized
  netlist's arrivals (93 to 167 ps) happened to be safe, but nothing held them so.
- After an ``rst_n`` pulse of up to about 4 ns, STATUS[9] read 1 for up to two ``hclk`` cycles
  after STATUS[8] fell, while banks 0 to 3 swept. Release 1.3's RTL has the same fault (the new
  unit test finds 32 such reads on it).
- The core reset's asynchronous assertion reached ``error_first`` and ``data_valid`` by paths
  8.5 ps apart, so a CMD write in that window could get OKAY and be dropped.

The revision (commit e9f2119) copies the POWER levels on the ``clk`` side only when they have
held for two cycles and at most once in three, so the crossing's source changes at most once in
2.83 ns, more than an ``hclk`` period plus the 500 ps bound; it holds STATUS[9] low after a core
reset until the synchronized ready level has shown 0; and it lets only ``error_first`` take the
reset level, with the data phase of a refused CMD write dropped by ``error_first``. The AHB unit
bench gained the two-cycle DOWN_MAP case, with a check that the crossing's copy never changes
twice within three ``clk`` cycles (it fails with the copy loaded in every stable cycle, 20 of
185 changes), and 16 short ``rst_n`` pulses with STATUS read in every ``hclk`` cycle. The design
review keeps all six cases (R1 to R6).


Layout runs
-----------

Each run is ``make palila_lpm-eco``, then the GDS and the supply layers, at ``THREADS=8`` on
the partition of the same build. Figures are the router's own, and after the slew ECO's check
sign-off's parasitics in the router (two corners in one session).

=====================================  =================  =================  =================
stage                                  L1 (first repair)  L2 (revision)      L3 (second rev.)
=====================================  =================  =================  =================
synthesized cells (synthesis report)   16,686             16,637             16,762
placement, setup                       +67.4 ps           +67.2 ps           +18.0 ps
clock tree, setup slow / hold fast     +8.4 / +25.0 ps    +28.3 / +25.0 ps   +18.0 / +25.0 ps
global route, setup slow               -                  -52.1 ps           +15.8 ps
routed, setup slow / hold fast         +95.9 / +21.0 ps   +29.6 / +4.8 ps    +53.2 / +19.0 ps
routed on sign-off's parasitics        +91.2 / +19.2 ps   +38.9 / +9.5 ps    +61.0 / +14.0 ps
router DRC after detailed routing      0                  0                  0
pins over the slew limit               0                  0                  0
=====================================  =================  =================  =================

The 500 ps bound on the status group was met with about 350 ps to spare in both (L2: 348.8 ps at
``u_ahb.u_status_sync.first_stage[8]``). L2's worst setup path runs from
``u_lookup_in.s1_dest[23]`` to ``u_arbiter.s2_conflict[14]``, the stall loop, and its worst hold
path is a scan link into ``return_hit_q[7]``. The two placements differ only by the AHB slave's
19 new flops, and the spread between L1's and L2's routed setup (66 ps) is the routed variation
of the stall loop's placement; it was not traced further.

L2's top went through a whole sign-off run with ``--record`` (S1) while the second review ran. Its
crossing check failed: the status entry no longer named the sequencer's off request, which also
crosses into the ``pm_sw_off_req`` synchronizer, and it now has an entry of its own. The run was
stopped in its DRC once the RTL changed again. An own check started beside it rebuilt the routed
top's electrical check at two threads when the configuration changed, and the layout make of L3
then found the check's folder in use and read L2's parasitics; the check was run again and L3's
final database written from it, so L3 and the clean run below are the same layout.

L3's record figures were renewed with ``signoff run --record --only bench,design,size,placement,
routing,slack,constrained,exceptions,sdc,power`` (setup +62.4 ps, hold +11.1 ps, 226.93 mW, 15
exceptions with the status group's bound).


Run R13, release 1.4
--------------------

Run R13 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
6144eda with an empty build folder. It built the partition and the top from the RTL to GDS, the
slew ECO and the supply layers, and its top's final DEF equals L3's byte for byte (sha256
20edc439...; the top before its supply layers 08481699...). CI ran beside its layout for 14
minutes. The run took 124 minutes, the top's DRC about 40 of them::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  crossings    13 of 13 items passed
    PASS  frozen       21 of 21 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): rtl/lpm_merge.v:71: u_merge.g_bank[1].key[1] stuck at 1 in 'key == running_key'
            note: survivor 96 (control): rtl/lpm_merge.v:71: 'key == running_key' stuck at 0
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS palila_lpm_bumps: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  VDD in banks_off: 1.25 x 1.093 x (0.869 % top + 0.065 % partition) = 1.275 % (at most 3.0)
    PASS  VSS in banks_off: 1.25 x 1.093 x (1.135 % top + 0.063 % partition) = 1.637 % (at most 3.0)
    PASS  idle power: idle 3.407 mW, full load 29.891 mW, ratio 11.40% (at most 15%)

All 23 of the project's own checks passed, each with its fault where it has one.

==============================  =====================  =====================
figure                          R12 (release 1.3)      R13 (release 1.4)
==============================  =====================  =====================
top setup, slow corner          +78.0 ps               +62.4 ps
top hold, fast corner           +20.4 ps               +11.1 ps
flat hold                       +16.8 ps (partitions)  +11.1 ps (top), +16.8 ps (partitions)
worst slew, limit 320 ps        294 ps                 312.2 ps
top drop VDD, VDD_SW, VSS       0.869/0.888/1.135%     0.869/0.888/1.135%
summed, banks_off VDD and VSS   1.276%, 1.636%         1.275%, 1.637%
top power at the workload       227.09 mW              226.93 mW
idle power                      3.55 of 30.33 mW       3.41 of 29.89 mW
top SLVT share                  16.9% of 28,974        7.7% of 28,650
top's own leaf instances        31,228                 30,904
mutants, top                    29/30, 18/20           29/30, 17/20
coverage, top                   99.1% / 98.7%          99.1% / 98.8%
==============================  =====================  =====================

The two survivors in the merge's new compare of equal {hit, length} between issue cycles were not
reached by the bench, since no two routes of different length groups tie in length; the test
added for them is described below. The top's four-state power-down run passed on R13's netlists
(20,737 lookups, 0 unknown over 163,686 clock edges at 9,456 always-on flops). Hand-off run H7
built the views in R13's checkout in 8 minutes and its fifteen planted faults each failed their
check (4 minutes).


Test for the two merge survivors
--------------------------------

After R13 the buckets run gained 13 lookups in which one route is written twice with different next
hops into the buckets of two probes of one destination, in two banks granted in different issue
cycles, and the lower bank's next hop is expected (each of banks 0 to 6 winning from a later cycle,
bank 1 twice more with lengths whose bit 1 is clear, bank 6 against bank 7, and four cases with the
lower bank first). The cases draw from a random stream of their own, so the rest of the run is
unchanged. On hand copies of the mutants the run fails (mutant 7: ``hit 1 hop 3fe6 length 13,
expected hit 1 hop c019 length 13``; mutant 96 in bank 6 alone, as sign-off draws it: ``hit 1 hop
e302 length 32, expected hit 1 hop 1cfd length 32``). ``signoff run --only mutants`` on the
configuration of the top before its supply layers, with its own ``--out``, then caught mutants 7 and
96 and left 98 and 107, the two known from runs R9 and R10 (704 s). The bench passed all 12 runs in
sign-off's Verilator run. The test changes no RTL and no layout, and the full sign-off was not run
again after it.
