Supply-layer ECO: every bump on one 50 um array (release 1.3)
==============================================================

Release 1.3 moves every bump of the top onto one array of 50 um pitch, so no two bumps of any
rails stand closer than 50 um (specification, release 1.3 change). The change is made as a block
owner makes one after hand-off: a script on release 1.2's routed top,
``flow/palila_lpm/eco_bumps.tcl``, reads ``eco/bump_map.txt`` and redraws only M8, V8, M9 and the
supply pins. Release 1.1's and release 1.2's RTL, patch, scripts and make targets stay as they
are, and ``make`` still rebuilds both. The configuration is ``signoff/palila_lpm_bumps.toml``,
whose frozen start is release 1.2's routed top.


How the ECO is built
--------------------

- The session reads release 1.2's final database and finds every object by query: the three
  supply nets' M9 shapes, V8 vias and M9 pins are removed, and the M8 straps are destroyed and
  drawn again on their tracks across the whole core, so that the pads at the core's edges reach
  them.
- M8 gets one more 2 um strap in the middle of each gap between two old straps, on the rail of
  the strap below it where that rail may run there (``VDD`` below the switched region's floor,
  ``VDD_SW`` above it, 0.54 um clear of it).
- M9 runs on tracks 3.125 um apart, 2 um wide, the rails alternating, over the old M9 straps'
  height, with a ``VSS`` track through every site. Each site's five tracks under its 16 um pad
  carry its rail as fingers; a track of another rail is cut 8 um each side of the site.
- V8 arrays stand at every full crossing of one rail's M8 and M9 straps. The 14 pieces of M8
  or M9 that cross no strap of their rail are left out.
- The bump pins are the five fingers under each pad. The session writes the bump list and the
  25 feed points a bump (five along each finger) that the configuration includes, and the
  router's own grid check passes on all three nets. The session takes about 5 s.


What failed on the way
----------------------

- The first grid added V7 vias wherever a new M8 strap crossed an M7 strap of its rail. An own
  drop estimate gave 0.78% ``VDD``, 0.81% ``VDD_SW`` and 1.04% ``VSS``, but sign-off's frozen
  check failed layer M7: a V7 via is drawn on M7 too, and M7 must stay as release 1.2 has it. The
  V7 vias and M7 are kept as they are, and the new M8 straps carry current between V8 arrays
  only.
- With goals of 0 cells added, removed and moved and 0 nets rerouted, the goals check failed on
  ``nets_rerouted`` = 3: sign-off counts ``VDD``, ``VDD_SW`` and ``VSS`` as rerouted, since their
  wiring is the change. Listing the three nets under ``frozen.except`` did not change the figure,
  and the frozen check then failed on three names that match no change. The goal is 3, derived in
  the specification; that no signal net changes is held by the frozen layers M1 to M7.
- No drop of the new array on release 1.2's mesh is recorded. The estimate of 2.1 to
  2.4% a rail (design review, G1) stands unmeasured; only the doubled mesh was analysed.


Probe runs on the ECO's layout
------------------------------

Each is an ``--only`` run with its own ``--out`` on the layout that the clean run rebuilt, byte
for byte (the DEF is a function of the committed files).

=========================  ============================================================
run                        result
=========================  ============================================================
frozen, goals, slack,      frozen passed 21 of 22 items and failed the three
electrical                 ``frozen.except`` names; goals failed nets rerouted 3 against 0;
                           slack passed 63 of 63 items, setup +77.99 ps, hold +20.39 ps;
                           electrical passed
frozen, goals, grid,       frozen 21 of 21, grid, routing, LVS (metal traced to the pins)
routing, antenna, drc,     and DRC passed (538 of 2,688 windows, no rule beyond a stock
lvs                        block's); nets rerouted 3 within the goal of 3
power, ir                  227.09 mW; drop 0.869% ``VDD``, 0.888% ``VDD_SW``, 1.135% ``VSS``
record (bench, design,     renewed the configuration's 15 figures in runs/signoff.csv
size, placement,
routing, slack,
constrained, exceptions,
sdc, power)
=========================  ============================================================


Run R11
-------

Run R11 is ``make signoff THREADS=8 SIGNOFF_THREADS=14 RELEASE=1`` in a fresh clone of commit
952026c with an empty build folder. It rebuilt release 1.1's two levels, release 1.2's ECO on that
top and release 1.3's supply-layer ECO on release 1.2's, and signed off the partition and release
1.3's top. Releases 1.1 and 1.2 were not signed off again; runs R9 and R10 stand for them. ``make
release-check`` found release 1.1's rebuilt top at R9's checksum and release 1.2's rebuilt ECO
top at the checksum of its earlier rebuilds (R10 recorded none of its own). Release 1.3's final DEF
(sha256 b4e8eab3...) equals that of the rebuild in the working checkout on the same day.

The ECO's session ran 15 times in the run: once for the GDS, again when the committed feed points
were checked before the top's sign-off, and again in each of 13 own checks that read its outputs,
because its copied netlist kept release 1.2's date, older than the stamp. Each session wrote the
same files, but the own checks' sessions rewrote ``build/bumps/final.def`` while the top's sign-off
run was reading its inputs. The run passed with the figures of the probe runs, and the DEF at the
end is the same, but a sign-off that read its layout while it was being rewritten is not taken as
the release's. The make rule is mended in commit d8e8b59 (the session runs once), and run R12
repeats the clean run on a commit with the mend.

Both runs gave SIGNOFF PASS under the release bars::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       21 of 21 items passed, 209 s
    PASS  electrical   19 of 19 items passed, 250 s
    PASS  slack        63 of 63 items passed, 251 s
    PASS  ir           3 of 3 items passed, 960 s
    PASS  mutants      2 of 2 items passed, 1408 s
    PASS  drc          3 of 3 items passed, 2115 s
            note: the deck ran on 538 of the die's 2688 windows; --seed draws others
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm_bumps: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.2 (run R10) against release 1.3 (run R11):

==============================  =====================  =====================
figure                          R10 (release 1.2)      R11 (release 1.3)
==============================  =====================  =====================
bumps: VDD, VDD_SW, VSS         52, 39, 96 (187)       26, 26, 52 (104)
nearest pair of bumps           25.769 um              50.000 um
top drop VDD, limit 1.8%        1.15%                  0.869%, 6.08 mV at u_bank1
top drop VDD_SW                 1.25%                  0.888%, 6.22 mV at u_bank5
top drop VSS                    1.31%                  1.135%, 7.94 mV at u_bank6
partition drop VDD, VSS         0.065%, 0.063%         0.065%, 0.063%
summed at 1.25 x peak, 3%       1.52/1.64/1.72%        1.167/1.191/1.497%
VDD and VSS in banks_off        -                      1.276%, 1.636%
top setup, slow corner          +78.3 ps               +78.0 ps
top hold, fast corner           +20.4 ps               +20.4 ps
flat setup, flat hold           +78.3, +16.8 ps        +78.0, +16.8 ps
worst slew                      295 ps                 294 ps
top power at the workload       227.1 mW               227.1 mW
idle power                      3.55 of 30.31 mW       3.55 of 30.33 mW
mutants, top                    29/30, 18/20           29/30, 18/20
coverage, top                   99.1% / 98.7%          99.1% / 98.7%
==============================  =====================  =====================

The top's setup and hold at every mode and corner, release 1.3's sign-off: func and banks_off
setup +78.0 ps (slow), +229.6 ps (typical), +300.7 ps (fast); hold +55.7 ps (slow), +34.4 ps
(typical), +20.4 ps (fast); shift setup +716.8 ps (slow). Only the supply shapes changed, so the
0.3 ps of setup slack that release 1.3 lost is put down to the signal wires' coupling to the new
M8 and M9 in sign-off's extraction; the path was not traced.

The frozen check found, against release 1.2's routed top: 0 changes in ports, netlist, placement,
base layers, clock tree, pins, pin order and outline, and 0 on each of M1 to M7 and V1 to V6.
Goals: 0 cells added, 0 removed, 0 moved, 3 nets rerouted (the supply nets), within 0, 0, 0 and
3. The top's three survivors are R10's mutants 22, 97 and 106.

All 26 of the project's own checks passed, each with its fault seen to fail where it has one,
those that read the routed top on release 1.3's layout. The three new ones are the bump-array
check with its two bad inputs (release 1.2's bump list, failing at 25.769 um, and a ``VDD_SW``
bump over the south row) and the committed feed points' fault; the summed drop now also holds
``VDD`` and ``VSS`` at their ``banks_off`` load. The run took 69 minutes, 19:36 to 20:45, with
one ``--only`` run of the same layout (its DRC, seven threads) beside it for its first 15 minutes.


Run R12, release 1.3
--------------------

Run R12 is the same command in a fresh clone of commit 695aa1c, which holds the mended make rule
(commit d8e8b59), with an empty build folder and nothing else running but the hand-off test of
R11's checkout during its first 11 minutes (six threads). The ECO's session ran once. It gave the
same verdicts and figures as R11: SIGNOFF PASS on both levels under the release bars, all 26 own
checks passing, and the three tops' final DEFs at the same checksums (release 1.1 470325b7...,
release 1.2 8f87f9f6..., release 1.3 b4e8eab3...)::

    SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2200 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS palila_lpm_bumps: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  VDD: 1.25 x (0.869 % top + 0.065 % partition) = 1.167 % (at most 3.0)
    PASS  VDD_SW: 1.25 x (0.888 % top + 0.065 % partition) = 1.191 % (at most 3.0)
    PASS  VSS: 1.25 x (1.135 % top + 0.063 % partition) = 1.497 % (at most 3.0)
    PASS  VDD in banks_off: 1.25 x 1.093 x (0.869 % top + 0.065 % partition) = 1.276 % (at most 3.0)
    PASS  VSS in banks_off: 1.25 x 1.093 x (1.135 % top + 0.063 % partition) = 1.636 % (at most 3.0)
    PASS  idle power: idle 3.548 mW, full load 30.329 mW, ratio 11.70% (at most 15%)

The run took 70 minutes, 20:46 to 21:57. ``VDD``'s drop at the top in ``banks_off``, scaled by
the rail's load, is 0.869% x 1.093 = 0.950%, within the top's 1.8%. Release 1.3 is commit 695aa1c.
The drop maps in ``doc/images`` are drawn from R12's voltage files (``make drop-maps``) and are
byte for byte those drawn from R11's.
