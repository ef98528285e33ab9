Runs
====

Every run that decided something, newest last. Times are at the slow corner for setup and the fast
corner for hold, in ps. A dash is a figure that the run did not reach. "Tree" is the commit that
the run was made from, or the working tree before the named commit.

.. list-table::
   :header-rows: 1
   :widths: 6 15 12 8 8 8 8 7 11 8 13

   * - run
     - tree
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area
     - record
   * - P0
     - before 7693be7
     - placement
     - -40.5
     - -1,062
     - -
     - -
     - -
     - 17,480
     - -
     - lpm_bank-placement.rst
   * - P1
     - before 7693be7
     - route, extracted
     - +48.5
     - 0
     - +9.4
     - 0
     - 4
     - 17,480
     - -
     - lpm_bank-route.rst
   * - P2
     - 169bd0e
     - route, sign-off
     - +102.7
     - 0
     - +20.4
     - 0
     - 0
     - 16,504
     - -
     - lpm_bank-route.rst
   * - T0
     - 2e8f050
     - synthesis
     - -57.3
     - -214.9
     - -
     - -
     - -
     - 15,653
     - -
     - palila_lpm-synthesis.rst
   * - T1
     - a1d87a4
     - synthesis
     - -8.8
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-synthesis.rst
   * - T2
     - before a1d87a4
     - placement, global route
     - -783
     - -26,925
     - -
     - 0
     - -
     - -
     - -
     - palila_lpm-placement.rst
   * - P3
     - 409d7ae
     - route, sign-off
     - +87.2
     - 0
     - +17.3
     - 0
     - 0
     - -
     - 3,195
     - lpm_bank-route.rst
   * - T3
     - 5b24d52
     - placement, global route
     - +46.9
     - 0
     - -
     - 0
     - -
     - -
     - -
     - palila_lpm-placement-repair.rst
   * - T4
     - 8db7eb0
     - clock tree, repaired
     - +19.8
     - 0
     - +25.0
     - -
     - -
     - -
     - -
     - palila_lpm-clock-tree.rst
   * - T5
     - 7073392
     - route, extracted
     - +81.4
     - 0
     - +8.9
     - 0
     - 0
     - -
     - -
     - palila_lpm-route.rst
   * - P3
     - 4188a42
     - whole sign-off, PASS
     - +98.1
     - 0
     - +11.6
     - 0
     - 0
     - 16,947
     - 3,195
     - lpm_bank-signoff.rst
   * - T6
     - 8799ebb
     - route, sign-off timing
     - +73.4
     - 0
     - +11.8
     - 0
     - 0
     - -
     - -
     - palila_lpm-route.rst
   * - T7
     - 31af09f
     - whole sign-off, stopped in drc
     - +73.4
     - 0
     - +11.8
     - 0
     - 15,973
     - 16,672
     - -
     - palila_lpm-signoff.rst
   * - T8
     - ed629a2
     - whole sign-off, stopped in drc
     - +91.1
     - 0
     - +11.4
     - 0
     - 154
     - 16,672
     - -
     - palila_lpm-signoff.rst
   * - T9
     - c5efb96
     - whole sign-off, stopped in drc
     - -
     - -
     - -
     - 0
     - 128
     - 13,451
     - -
     - palila_lpm-signoff.rst
   * - T10
     - 4375e98
     - whole sign-off, all pass but a stale open item
     - +104.8
     - 0
     - +6.8
     - 0
     - 0
     - 13,451
     - -
     - palila_lpm-signoff.rst
   * - T11
     - 10b1ab6
     - whole sign-off, PASS
     - +104.8
     - 0
     - +6.8
     - 0
     - 0
     - 13,451
     - -
     - palila_lpm-signoff.rst
   * - C1
     - before 80daf71
     - route, flow extraction
     - -42.3
     - -591.5
     - +9.7
     - 0
     - 0
     - -
     - -
     - palila_lpm-closure.rst
   * - C2
     - before 80daf71
     - route, sign-off slack
     - +18.8
     - 0
     - +0.3
     - 0
     - 0
     - -
     - -
     - palila_lpm-closure.rst
   * - C3
     - 80daf71
     - route, sign-off slack and electrical
     - +58.8
     - 0
     - +20.2
     - 0
     - 0
     - 16,509
     - -
     - palila_lpm-closure.rst
   * - C4
     - before dfd192f
     - detailed route, stopped
     - -
     - -
     - -
     - 0
     - 425
     - 16,509
     - -
     - palila_lpm-closure.rst
   * - C5
     - before dfd192f
     - route, sign-off slack and electrical
     - +60.5
     - 0
     - +18.6
     - 0
     - 0
     - 16,509
     - -
     - palila_lpm-closure.rst
   * - C5E
     - before dfd192f
     - slew ECO on C5, sign-off electrical
     - -
     - -
     - -
     - 0
     - 0
     - 16,509
     - -
     - palila_lpm-closure.rst
   * - R2
     - dfd192f
     - clean make signoff: partition PASS, top all but record
     - +58.8
     - 0
     - +20.2
     - 0
     - 0
     - 16,501
     - 4,260
     - palila_lpm-release.rst
   * - R3
     - a1fc9cb
     - clean make signoff, not finished
     - -
     - -
     - -
     - -
     - -
     - 16,501
     - -
     - palila_lpm-release.rst
   * - R4
     - 3a79169
     - clean make signoff RELEASE=1, both levels SIGNOFF PASS, stopped before the last six own checks
     - +58.8
     - 0
     - +20.2
     - 0
     - 0
     - 16,501
     - 4,260
     - palila_lpm-release.rst
   * - H1
     - b2bdfb9 (uncommitted hand-off)
     - make handoff on T10's layout
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-handoff.rst
   * - H2
     - 3a79169 (uncommitted hand-off)
     - make handoff on R2's layout: not complete, three checks failed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-handoff.rst
   * - E1
     - before df121b2
     - ECO stage on R4's routed top: 23 buffers moved, routed check passes
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - palila_lpm-release.rst
   * - R5
     - b0d807e
     - clean make signoff RELEASE=1, both levels SIGNOFF PASS, placed clamp check failed
     - +58.8
     - 0
     - +20.2
     - 0
     - 0
     - 16,501
     - 4,260
     - palila_lpm-release.rst
   * - PS1
     - 315db2a
     - make power-steps, 18 bench runs
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-power-steps.rst
   * - R6
     - c5a1660
     - clean make signoff RELEASE=1: release 1.0
     - +58.8
     - 0
     - +20.2
     - 0
     - 0
     - 16,501
     - 4,260
     - palila_lpm-release.rst
   * - H3
     - c5a1660
     - make handoff and make handoff-fault on R6
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-handoff.rst
   * - R7
     - 8c878c6
     - partition views on sign-off's parasitics; routed top, then stopped in the partition's sign-off
     - -
     - -
     - -
     - -
     - -
     - 16,501
     - -
     - palila_lpm-release.rst
   * - R8
     - 47e3182
     - the same layout as R7, stopped once the top was built
     - -
     - -
     - -
     - -
     - -
     - 16,501
     - -
     - palila_lpm-release.rst
   * - R7+
     - before e80f83c
     - signoff --record on R7's top (slack, size, routing, constrained, exceptions, bench, rtl)
     - +78.2
     - 0
     - +20.4
     - -
     - -
     - 16,501
     - -
     - palila_lpm-release.rst
   * - R9
     - e80f83c
     - clean make signoff RELEASE=1: release 1.1
     - +78.2
     - 0
     - +20.4
     - 0
     - 0
     - 16,501
     - 4,296
     - palila_lpm-release.rst
   * - H4
     - e80f83c
     - make handoff and make handoff-fault on R9
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-handoff.rst
   * - ECO1
     - before 16cc338
     - ECO on R9's top, first patch; sign-off equiv failed on 13 registers
     - +78.2
     - 0
     - +20.4
     - -
     - -
     - 16,613
     - 4,322
     - palila_lpm-eco.rst
   * - ECO2
     - before 16cc338
     - ECO on R9's top, corrected patch; sign-off timing, equiv and rtl pass, frozen fails on 27 removed gates
     - +78.3
     - 0
     - +20.4
     - -
     - -
     - 16,462
     - 4,321
     - palila_lpm-eco.rst
   * - ECO3
     - d19d3ae
     - make eco-gds on R9's build, then the ECO's whole sign-off with --record
     - +78.3
     - 0
     - +20.4
     - 0
     - 0
     - 16,462
     - 4,321
     - palila_lpm-eco.rst
   * - R10
     - 3adf1c1
     - clean make signoff RELEASE=1: release 1.1's levels rebuilt, the ECO of release 1.2 signed off
     - +78.3
     - 0
     - +20.4
     - 0
     - 0
     - 16,462
     - 4,321
     - palila_lpm-release.rst, palila_lpm-eco.rst
   * - H5
     - 3adf1c1
     - make handoff and make handoff-fault on R10, the top from the ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-handoff.rst
   * - R11
     - 952026c
     - clean make signoff RELEASE=1: releases 1.1 and 1.2 rebuilt, the supply-layer ECO of release 1.3 passed, its DEF rewritten during its sign-off by a make rule
     - +78.0
     - 0
     - +20.4
     - 0
     - 0
     - 16,462
     - 4,321
     - palila_lpm-bumps.rst
   * - R12
     - 695aa1c
     - clean make signoff RELEASE=1 as R11, with the ECO's make rule mended: the release 1.3 run
     - +78.0
     - 0
     - +20.4
     - 0
     - 0
     - 16,462
     - 4,321
     - palila_lpm-bumps.rst
   * - H6
     - 695aa1c
     - make handoff and make handoff-fault on R12, the top from the supply-layer ECO
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-bumps.rst, palila_lpm-handoff.rst
   * - L1
     - b63c840
     - the top from the first repair's RTL to its supply layers, on a partition rebuilt from the same files
     - +91.2
     - 0
     - +19.2
     - 0
     - 0
     - 16,686
     - -
     - palila_lpm-repairs.rst
   * - S1
     - c66bf23
     - sign-off of L2's top with --record, stopped in drc: crossings failed (the off request into the pm_sw_off_req synchronizer unlisted), the RTL changed meanwhile
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-repairs.rst
   * - L2
     - e9f2119
     - the top from the revised repair's RTL to its supply layers
     - +38.9
     - 0
     - +9.5
     - 0
     - 0
     - 16,637
     - -
     - palila_lpm-repairs.rst
   * - L3
     - cef2e95
     - the top from the second revision's RTL to its supply layers; its record renewed with --only runs
     - +62.4
     - 0
     - +11.1
     - 0
     - 0
     - 16,762
     - 4,193
     - palila_lpm-repairs.rst
   * - R13
     - 6144eda
     - clean make signoff RELEASE=1: both levels from the RTL, the supply layers, SIGNOFF PASS on both, 23 own checks: the release 1.4 run
     - +62.4
     - 0
     - +11.1
     - 0
     - 0
     - 16,754
     - 4,193
     - palila_lpm-repairs.rst
   * - H7
     - 6144eda
     - make handoff and make handoff-fault on R13
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - palila_lpm-repairs.rst, palila_lpm-handoff.rst

P3 has two rows, because the same routed partition was first timed by sign-off and later judged by the whole sign-off run. Cell area is the standard-cell area in um2 from sign-off's report (the top's own cells in T and R rows), given for the runs whose report it was taken from, and a dash elsewhere. Cells are the synthesized netlist's, buffers and ties included (a dash where the run's netlist was not kept). For runs stopped in drc, DRC counts
the raw markers of rules beyond a stock block's in the windows checked so far; the finished check of
T10 counted none of that kind. Partition runs time the partition
alone. The top's runs time its own logic against the partition's slow view.
