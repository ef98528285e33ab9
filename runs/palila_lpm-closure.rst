Top closure after the post-freeze changes
=========================================

The top was laid out again for three RTL changes made after freeze: the substitution-permutation
hash, one broadcast register copy for each column of two banks, and six clamp-enable flops of 16
clamps for each switched bank with the clamps kept by name. The runs below were made with the
partition of run P3 (runs C1 to C5E) or rebuilt from a clean checkout (run R2). Times are at the
slow corner for setup and the fast corner for hold.

Synthesis
---------

====================================  ==========  ==========  ============================
netlist                               cells       registers   clock gates (gated bits)
====================================  ==========  ==========  ============================
commit 162a078 RTL (T10)              13,451      4,010       416 (3,048)
broadcast copies and clamp groups     14,336      4,441       467 (3,459)
new hash with per-group wiring        16,509      4,475       471 (3,491)
====================================  ==========  ==========  ============================

The hash adds about 2,200 cells (three S-box layers in twelve hash units, six of them in the update
engine) and 34 registers (the update engine's copy address, which takes the hash a second cycle).
The copies add 411 registers and the clamp groups 20.

Placement on three seeds
------------------------

``make palila_lpm-place-seeds`` places the top from the same grid on seeds 2 and 3 beside the seed in
use (1). Worst setup slack after placement and repair, ideal clocks:

=====================================================  ==========  ==========  ==========
netlist                                                seed 1      seed 2      seed 3
=====================================================  ==========  ==========  ==========
commit 162a078 RTL, one broadcast flop (run T3)        +46.9 ps    -116 ps     -85 ps
same RTL, later scripts                                -11.2 ps    +75.7 ps    -6.0 ps
broadcast copies and clamp groups, old hash            +65.4 ps    +52.8 ps    +81.4 ps
the same with the new hash, fixed permutation (C1)     +74.0 ps    +16.3 ps    +63.8 ps
new hash with per-group wiring (C3, commit 80daf71)    -9.5 ps     +79.0 ps    +5.1 ps
=====================================================  ==========  ==========  ==========

Every seed is within the 47 ps (5% of the period) that we set for the spread, and no worst path is
on the broadcast any more (its worst is +179 ps or more). The worst placed paths of C3 run from the
clamp-enable flops in the strip to the clamps in the channel between the rows and back to the
return and update registers (``clamp_enable_q[3]`` to ``update_rdata_q[28]``, -9.5 ps on seed 1,
and ``clamp_enable_q[0]`` to ``return_hit_q[4]``, +5.1 ps on seed 3), and on seed 2 the hash stage
(``s1_dest[11]`` to ``s2_conflict[9]``). Routing repair closes the first kind (below).

Routing
-------

=====  ==============================================  =========  =========  ==========================
run    change                                          setup      hold       sign-off
=====  ==============================================  =========  =========  ==========================
C1     new hash (fixed permutation), route as before   -42.3 ps   +9.7 ps    not run
C2     hold repair keeps 40 ps of setup in hand        +4.7 ps    +11.0 ps   slack +18.8 / +0.3 ps
C3     per-group wiring, input hold uncertainty        +47.4 ps   +19.6 ps   slack +58.8 / +20.2 ps,
                                                                             electrical 2 pins over
C4     BUFx16f on every driver across a row            -          -          stopped in detailed routing,
                                                                             425 shorts after 14 iterations
C5     double width and spacing on M7 across a row     +47.6 ps   +17.2 ps   slack +60.5 / +18.6 ps,
                                                                             electrical 24 pins over
C5E    slew ECO on C5                                  not read   not read   electrical 19 of 19 pass
=====  ==============================================  =========  =========  ==========================

Setup and hold in the table are the flow's own figures after extraction.

- C1: hold buffers at the S2 registers lengthened the hash path: ``s1_dest[13]`` to
  ``s2_bucket[23]`` carried seven hold buffers (210 ps) and ended at -42.3 ps. The short path that
  needs them comes from the queue's stored targets (``queue_bucket[0][23]``), whose gated clock
  arrives 63 ps before the S2 registers' at the fast corner. Hold repair at global route now keeps
  40 ps of setup slack in hand wherever it pads.
- C2: sign-off read hold at ``lkup_dest[29]`` to ``s0_dest[29]`` at +0.3 ps, where the flow's
  extraction read +11 ps and its placement estimate +34 ps. The registers that capture the lookup
  inputs get 30 ps more hold uncertainty while hold is repaired.
- C3: sign-off's electrical check found two wires across the south row over the 320 ps slew limit:
  ``load_slew15179/A`` at 381 ps (a BUFx2 driving 36.9 fF and 2.70 kOhm, about 193 um of M7) and
  ``rebuffer1735/A`` at 334 ps (a BUFx10). The router's own extraction read 113 and 209 ps there.
  Given sign-off's parasitics, the router's timing read 519 ps where sign-off read 528 ps on a pin
  of C5, so the gap is the extraction, not the timer.
- C4 and C5 tried to remove the cause in the route stage and were dropped: upsizing 862 drivers
  left detailed routing without convergence, and wide M7 made 24 pins worse (up to 528 ps).
- C5E: the slew ECO (``flow/palila_lpm/eco.tcl``) reads the pins over the limit from sign-off's slew
  reports of the routed top and sign-off's parasitics, gives each driver a BUFx24 (or a BUFx24 after
  a driver that is no buffer), and routes the 72 touched nets again: 0 DRC, 0 antenna, and sign-off's
  electrical check passed all 19 items. The ECO is now a stage of the flow (``make palila_lpm-eco``),
  between the route stage and the GDS.

Not checked in these runs: drc, lvs, ir and the other whole-run checks, which run R2 covers.
