Top sign-off
============

The routed top was merged with the partition's GDS (flow/palila_lpm/gds.py) and judged by the whole
sign-off command in runs T7 to T11, the last with SIGNOFF PASS. T7, T8 and T9 were stopped in drc once its first windows had
shown the classes of marker, since drc alone takes about an hour at the top.

T7: first whole run
-------------------

Run T7 judged the layout of run T6 from commit 31af09f, with the bumps of the grid script as the
drop analysis' feed points. It failed four checks:

- structure: ``htrans[0]`` is never read. AHB-Lite tells an active transfer from ``htrans[1]``
  alone, so the input is listed under ``[[allow]]``.
- crossings: 241 crossings had no entry. The two reset synchronizers, the power-good synchronizer,
  the command handshake and the status synchronizer are now listed, and the command payload and
  answer as qualified by the handshake. A run of crossings and structure alone then passed (11 and
  7 items).
- ir: 1.92% on ``VDD``, 2.01% on ``VDD_SW`` and 2.11% on ``VSS`` against 1.8%. We reran the
  command's own drop script with layers made ideal one at a time. With M8 and M9 ideal the ``VDD``
  drop fell to 0.70%, with M7 ideal to 1.56% and with V6 ideal to 1.90%, so the M8 and M9 straps
  carried most of it.
- drc, stopped after 58 windows: their raw reports held V6.S.1-2-3 (15,973 markers, V6 cuts
  34 nm apart in the rails' M2 to M7 stacks), M4.W.5 (70) and M3.A.1 (1).

lvs, power, gatesim and routing passed and left their open items stale. Every timing check
passed in all three modes.

T8: wider straps
----------------

The M8 and M9 straps went from 1.6 um at a 25 um pitch to 2 um, the widest that the deck allows,
at 12.5 um, and the rail stacks' V6 cuts to the 0.078 um pitch of the partition connections
(commit ed629a2). Run T8 passed every check that it reached but drc.

============  ==========  ==========  ==========
rail          T7          T8          limit
============  ==========  ==========  ==========
VDD           1.92%       1.17%       1.8%
VDD_SW        2.01%       1.26%       1.8%
VSS           2.11%       1.32%       1.8%
============  ==========  ==========  ==========

The raw reports of the first 215 drc windows held no V6 spacing marker. Of rules beyond a stock
block's they held M4.W.5 (128), M5.W.5 (18), M3.A.1 (4), M6.W.5 (2) and GCUT.AUX.1 (2), all in
the strip and the channels, none inside a partition. Two of them read in the GDS:

- M5.W.5 at (437.24, 28.87) um: the router left two M5 pieces of 28 and 42 nm on one net with a
  3 nm gap, bridged only by the metal of two via cells.
- M4.W.5 at (257.69, 216.59) um: two M4 patches of 39 and 38 nm that overlap by 1 nm, over the
  metal of a via stack.

Idle power
----------

The idle check (make idle-power) read 6.47 mW of standard-cell power idle against 30.90 mW at
full load on the layout of T8, 20.9% against 15%. Clock-tree cells took 2.26 mW and flops 4.12 mW
of the idle figure, because every enable register of the top kept a running clock behind a mux:
1,231 flops of the victim table alone took 1.30 mW. The top's synthesis now turns every enable
of eight bits or more into a clock gate (commit cb19d17), 416 gates for 3,048 flops, and the top
fell from 16,672 to 13,451 cells.

============  ==========  ==========  ==========  ==========
layout        idle        full load   ratio       clock tree idle
============  ==========  ==========  ==========  ==========
T8            6.470 mW    30.897 mW   20.94%      2.263 mW
T10           2.992 mW    28.530 mW   10.49%      1.910 mW
============  ==========  ==========  ==========  ==========

The first layout with the gates, before the scan output change below, read 10.74%.

Synthesis ties the new gates' test enable low, so the scan script joins it to ``scan_en``. The
four-state power-down run on that netlist found ``scan_out[19:16]`` unknown after reset: the
top's own chains end on payload flops without reset, where the RTL drives these outputs low.
Each now leaves through an AND with ``scan_mode`` (commit 15063e9).

T9 and T10: clock gates
-----------------------

Run T9 judged the layout routed from commit c5efb96 in a clean worktree. It failed electrical on
one port: timing repair had rebuilt a cone so that an AND2 read ``lkup_valid`` itself, with no
buffer between the port and the logic. After 94 windows of drc it was stopped, with M4.W.5 (120
markers), M5.W.5 (4), M3.A.1 (2), M2.A.1 (1) and GCUT.AUX.1 (1) beyond a stock block's rules.
The route script now gives back an input buffer to every input but the clocks whose net reaches
anything other than a buffer, after the repair at global route (commit 4375e98; it did so for
``lkup_valid`` and ``scan_en``).

Run T10 judged the layout routed from commit 4375e98, from the same commit, with ``--record``,
in 77 minutes (-j 8)::

    signoff 1.6d: palila_lpm (block, asap7); logs in build/signoff/palila_lpm
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  design       14 of 14 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    11 of 11 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  bench        16 of 16 items passed, 585 s
    PASS  placement    4 of 4 items passed, 623 s
    PASS  coverage     3 of 3 items passed, 649 s
    PASS  rtl          6 of 6 items passed, 668 s
    PASS  grid         9 of 9 items passed, 711 s
    PASS  electrical   19 of 19 items passed, 765 s
    PASS  macros       7 of 7 items passed, 768 s
    PASS  parasitics   3 of 3 items passed, 768 s
    PASS  slack        63 of 63 items passed, 772 s
    PASS  corners      14 of 14 items passed, 773 s
    PASS  gatesim      24 of 24 items passed, 876 s
    PASS  power        4 of 4 items passed, 902 s
    PASS  clocks       24 of 24 items passed, 1080 s
    PASS  constrained  26 of 26 items passed, 1080 s
    PASS  exceptions   3 of 3 items passed, 1080 s
    PASS  sdc          30 of 30 items passed, 1083 s
    PASS  lvs          7 of 7 items passed, 1130 s
    PASS  ir           3 of 3 items passed, 1337 s
    PASS  routing      6 of 6 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 2112 s
    FAIL  drc          3 of 4 items passed, 4609 s
            fail pending/*: nothing fails under the pending row palila_lpm:drc: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL palila_lpm (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but drc, and drc failed only on its open item: on 538 of the die's 2,688
windows it judged no rule beyond a stock block's broken, and counted 391,819 markers in 16 rules
that stock blocks break too. Setup slack is +104.8 ps (func, slow corner) and hold +6.8 ps (fast
corner, ``lkup_handle[9]`` into the lookup input stage). IR drop is 1.17% (``VDD``), 1.26%
(``VDD_SW``) and 1.32% (``VSS``). The levels check found the partition's run P3 passing on the
same GDS and RTL. Two mutants of the 30 and two of the 20 control mutants survive, as before.

The windows' raw marker files of T7 to T10 hold M4.W.5, M5.W.5, M6.W.5, M3.A.1, M2.A.1 and
GCUT.AUX.1 markers in the strip and the channels (for example 118 M4.W.5 markers in the first
133 windows of T10), which the finished check did not count. We did not find which of its rules
leaves them out, so the counts of T7 and T8 above are those raw markers, not verdicts.

The project's own scripts on the layout of T10:

==============================  ==========================================================
script                          result
==============================  ==========================================================
make palila_lpm-scan-sim        20 chains traced (403 to 1,564 flops), 61 and 45 checks pass
make flat-timing                every mode passes; setup +98.1 ps (inside the partitions),
                                hold +7.4 ps (``lkup_handle[9]``, banks_off, fast corner)
make netlist-power-x            18,652 lookups checked, 3 rail-off periods, 0 unknown at
                                10,675 always-on flops and 92 output bits, 341 s
make idle-power                 2.992 mW idle, 28.530 mW full load, 10.49%
make ir-total                   1.54% ``VDD``, 1.66% ``VDD_SW``, 1.74% ``VSS`` at 1.25 times
                                peak, both levels summed (at most 3%)
make vt-share-top               14.7% SLVT of 24,986 cells
==============================  ==========================================================

Each failed on its bad input on the same layout (the ``-fault`` targets): scan_en held low,
scan_mode held low, forced-open clamps and crossed chains; one copy's parasitics left out (hold
-50.9 ps and 22,801 unannotated drivers); the clamps of ``u_bank4`` forced open; lookups in the idle
window and a missing dump. The summed drop's fault reads a report in tests/cases, and the SLVT
count's runs on the partition.

T11: SIGNOFF PASS
-----------------

Run T11 judged the same layout from commit 10b1ab6, whose open items no longer hold the stale drc
row, in 83 minutes (-j 8)::

    signoff 1.6d: palila_lpm (block, asap7); logs in build/signoff/palila_lpm
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 79 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    11 of 11 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  bench        16 of 16 items passed, 278 s
    PASS  rtl          6 of 6 items passed, 436 s
    PASS  parasitics   3 of 3 items passed, 722 s
    PASS  electrical   19 of 19 items passed, 725 s
    PASS  slack        63 of 63 items passed, 728 s
    PASS  placement    4 of 4 items passed, 729 s
    PASS  corners      14 of 14 items passed, 729 s
    PASS  coverage     3 of 3 items passed, 733 s
    PASS  grid         9 of 9 items passed, 914 s
    PASS  power        4 of 4 items passed, 954 s
    PASS  macros       7 of 7 items passed, 1097 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  exceptions   3 of 3 items passed, 1232 s
    PASS  constrained  26 of 26 items passed, 1233 s
    PASS  clocks       24 of 24 items passed, 1233 s
    PASS  sdc          30 of 30 items passed, 1236 s
    PASS  lvs          7 of 7 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1326 s
    PASS  ir           3 of 3 items passed, 1554 s
    PASS  mutants      2 of 2 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 4983 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Coverage of the top's bench over the whole RTL is 98.5% of lines and 98.2% of branches. The record
check found every figure of T10 again.
