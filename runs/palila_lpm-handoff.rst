Hand-off views
==============

``make handoff`` builds the views for chip integration in ``build/handoff`` from the layouts that
the two sign-off runs judged, reads each view back with the kind of tool that uses it and lists
every file in ``MANIFEST.csv``. This record covers three runs. H1, on the layout of run T10,
built the folder. H2, on the layout after the post-freeze changes, added resolved constraints, a
check of the UPF against the netlist, the bump and scan-chain lists and the timing of the clamp
enables for the power manager, and did not complete. H3 is the hand-off of release 1.0, on the
layouts of run R6, and H4 the hand-off of release 1.1, on the layouts of run R9. H5 is the
hand-off of release 1.2, whose top is the ECO's, on the layouts of run R10, and H6 that of
release 1.3, whose top is the supply-layer ECO's, on the layouts of run R12.


Run H6, release 1.3
-------------------

``make handoff THREADS=8`` and then ``make handoff-fault THREADS=8`` ran in run R12's clean
checkout of commit 695aa1c, right after its ``make signoff``. The top's views come from the
supply-layer ECO's database and sign-off run (``build/bumps``, ``build/signoff/palila_lpm_bumps``).
The bump list is the ECO's: 104 bumps, each a pad of five M9 fingers with five feed points along
each finger, and the top's LEF has each supply pin as the five fingers under each of its bumps.
The hand-off took 4 minutes and its faults 2.4 minutes. The folder holds 62 files and the
manifest, each row of the top that comes from its sign-off run naming the patch, the supply-layer
script and the bump map::

    handoff_manifest: 62 files, commit 695aa1cd48e3, tree clean, palila_lpm PASS, ECO eco/rail_loss_count.patch + flow/palila_lpm/eco_bumps.tcl + eco/bump_map.txt, lpm_bank PASS
    palila_lpm: dont-touch: 408 instances kept, 408 listed
    upf check: 384 element pins, 384 clamps traced to their enables
    flops: 29493 on 20 chains, 29493 scan flops in the netlist
    bumps: 104 (26 VDD, 26 VDD_SW, 52 VSS), 2600 feed points, die 635.850 x 412.290 um: PASS
    handoff_compare: 2754 figures, 0 failures (at most 10 ps optimistic, 30 ps either way)

The top's views lie within 12.44 ps of its own port timing (``hrdata[8]``, the least clock to
output at the slow corner) and at most 5.23 ps optimistic (``pm_sw_off_req``), as in H5. Each of
the fifteen faults failed its check, the bump fault with "1 bumps without 25 feed points under the
pad" and the feed-point fault on the ECO's committed feed points. ``ir/ir_total.txt`` holds the
three rails' sums at full load (1.167, 1.191 and 1.497%) but not the ``banks_off`` sums, which
make signoff's own check holds (run R12); the hand-off rule gives them from commit 0f1c92d on.
A test of the same targets on run R11's checkout, before R12, gave the same results.


Run H5, release 1.2
-------------------

We ran ``make handoff THREADS=8`` and then ``make handoff-fault THREADS=8`` in run R10's clean
checkout of commit 3adf1c1, right after its ``make signoff``. The top's views now come from the
ECO's database and sign-off run (``build/eco``, ``build/signoff/palila_lpm_eco``), the
partition's as in H4, and the chain check reads the chain lengths that the ECO logged after its
splice. The hand-off took 8 minutes. The folder holds 62 files and the manifest, each row of the
top that comes from the ECO's sign-off run naming the ECO's configuration and patch (28 of the
top's 30 rows; the views' constraints and the UPF are sources)::

    handoff_manifest: 62 files, commit 3adf1c167d2c, tree clean, palila_lpm PASS, ECO eco/rail_loss_count.patch, lpm_bank PASS
    palila_lpm: dont-touch: 408 instances kept, 408 listed
    upf check: 384 element pins, 384 clamps traced to their enables
    flops: 29493 on 20 chains, 29493 scan flops in the netlist
    bumps: 187 (52 VDD, 39 VDD_SW, 96 VSS), 935 feed points, die 635.850 x 412.290 um: PASS
    handoff_compare: 2754 figures, 0 failures (at most 10 ps optimistic, 30 ps either way)

The scan flops are H4's 29,461 and the ECO's 32. The return clamp enables' timing equals H4's
(1.020, 0.757 and 0.606 ns from the clock edge), and the ``scan_out`` clamps' is 3 ps later at
the slow corner (1.108 against 1.105 ns). The top's views lie within 12.4 ps
of the ECO's own port timing (``hrdata[8]``, the least clock to output at the slow corner,
against 15.9 ps in H4) and at most 5.25 ps optimistic (``pm_sw_off_req``), and the partition's
are H4's. The resolved constraints' reference flop of ``clk`` lies within 0.22 ps of sign-off's.
``make handoff-fault`` took 4.3 minutes, and each of its fifteen faults failed its check, the
don't-touch fault with "404 instances kept, 408 listed".


Run H4, release 1.1
-------------------

We ran ``make handoff THREADS=8`` and then ``make handoff-fault THREADS=8`` in run R9's clean
checkout of commit e80f83c, right after its ``make signoff``, so make redid no stage of synthesis,
layout or sign-off. The hand-off took about 8 minutes and the faults 3 min 41 s. The first
manifest recorded a modified tree, because the picture of the routed top had been drawn into the
checkout in the meantime. The faults' first run was stopped, the picture restored and ``make
handoff`` run again, which wrote only the manifest, and the faults then ran on it. The folder holds 62 files and the manifest,
667 MB::

    handoff_manifest: 62 files, commit e80f83cfda90, tree clean, palila_lpm PASS, lpm_bank PASS
    palila_lpm: dont-touch: 408 instances kept, 408 listed
    upf check: 384 element pins, 384 clamps traced to their enables
    flops: 29461 on 20 chains, 29461 scan flops in the netlist
    bumps: 187 (52 VDD, 39 VDD_SW, 96 VSS), 935 feed points, die 635.850 x 412.290 um: PASS
    router netlist: held: 2 power domains, 4 of 4 elements found as instances, 25 isolation
        strategies, 25 of their signals found as nets, 1 level shifter strategies
    handoff-fault: each of the fifteen planted faults failed its check

The partition's views are now written on sign-off's parasitics, and they lie within 1.2 ps of
the partition's own port timing at every port and corner, at most 1.14 ps optimistic
(``rsp_corrected``, clock to output, slow corner), where H3 read up to 9.23 ps. The top's views,
worst of each kind:

=======  =====  ===================  ==========================  ======================
corner   clock  check                largest difference (ps)     most optimistic (ps)
=======  =====  ===================  ==========================  ======================
slow     clk    hold                 +4.84 ``lkup_valid``        0.19 ``lkup_dest[3]``
slow     hclk   clock_to_output_max  -5.25 ``pm_sw_off_req``     5.25 ``pm_sw_off_req``
slow     hclk   clock_to_output_min  -15.88 ``hrdata[18]``       none
typical  hclk   clock_to_output_max  -3.82 ``pm_sw_off_req``     3.82 ``pm_sw_off_req``
fast     hclk   clock_to_output_max  +2.79 ``hrdata[5]``         2.76 ``pm_sw_off_req``
fast     hclk   clock_to_output_min  -8.40 ``hrdata[18]``        none
=======  =====  ===================  ==========================  ======================

Against H3 the top's views are up to 5.25 ps optimistic at ``pm_sw_off_req`` (3.07 ps), inside
the 10 ps that the check allows, and the cause was not traced. Every resolved constraint file
read back the same as its source in the timer, the reference register of the top's ``clk``
aside, which lay 0.11 ps from sign-off's choice.

The clamp enables, from the ``clk`` edge at the port (ns):

========  ==============  ==========  =========  ==========  ===============  ===================
corner    latest return   enable      clock to   inverter,   latest scan-out  power-good first
          clamp enable    flop        output     buffers,    clamp enable     stage latency,
                          latency                wire        (shift)          early to late
========  ==============  ==========  =========  ==========  ===============  ===================
slow      1.020           0.620       0.060      0.341       1.105            0.548 to 0.626
typical   0.757           0.451       0.042      0.264       0.823            0.401 to 0.457
fast      0.606           0.355       0.032      0.220       0.656            0.318 to 0.361
========  ==============  ==========  =========  ==========  ===============  ===================

The latest enable reaches ``g_return[5].g_switched.u_clamp.g_bit[46].u_and`` from
``clamp_enable_q[2]`` of bank 5, and power good takes 0.036 ns from its port to the first stage.
The last return clamp's enable therefore falls at most 3 x 0.943 + 1.020 - 0.548 + 0.036 =
3.34 ns after power good falls at the port (3.21 ns typical, 3.13 ns fast), plus the first
stage's setup time, against 3.25 ns in H3.

The two new faults failed as they should: the netlist with bank 5's renamed enable flop gives no
don't-touch list (``u_bank5: enable flops 5, expected 6``), and a list that names clamp bit 97,
which does not exist, marks 404 instances for 408 lines. What was not checked: no UPF reader
resolved the RTL-named UPF, no power-aware simulation read either UPF, and no chip-level flow read
the views or the don't-touch list.


Run H3, release 1.0
-------------------

We ran ``make handoff THREADS=8`` and then ``make handoff-fault THREADS=8`` in run R6's clean
checkout of commit c5a1660, right after its ``make signoff``, so make redid no stage of synthesis,
layout or sign-off. The hand-off took 7 min 1 s and the faults 3 min 39 s. The folder holds 61
files and the manifest, 668 MB, and the manifest records the commit, a clean tree and SIGNOFF
PASS for both sign-off runs::

    handoff_manifest: 61 files, commit c5a1660d1a0b, tree clean, palila_lpm PASS, lpm_bank PASS
    upf check: 384 element pins, 384 clamps traced to their enables
    upf check: PASS
    flops: 29461 on 20 chains, 29461 scan flops in the netlist
    bumps: 187 (52 VDD, 39 VDD_SW, 96 VSS), 935 feed points, die 635.850 x 412.290 um: PASS
    sdc compare: palila_lpm func PASS
    liberty supplies: palila_lpm 216 pins related to VDD and VSS; supply pins VDD VDD_SW VSS, 0 added, 0 voltages added
    router netlist: held: 2 power domains, 4 of 4 elements found as instances, 25 isolation
        strategies, 25 of their signals found as nets, 1 level shifter strategies
    handoff-fault: each of the thirteen planted faults failed its check

Every check that failed in H2 passes here. The ECO stage left no buffer between a switched output
and its clamp, the netlist UPF names ``scan_clamp_open`` as the net that enables the eight
scan-out clamps, and no bump reaches past the die. Every resolved constraint file read back the
same as its source in the timer, the reference register of the top's ``clk`` aside, which lay
0.42 ps from sign-off's choice at the fast corner.

The top's views against its own port timing, worst of each kind (``checks/liberty_vs_layout.txt``):

=======  =====  ===================  ========================  ======================
corner   clock  check                largest difference (ps)   most optimistic (ps)
=======  =====  ===================  ========================  ======================
slow     clk    setup                +0.74 ``lkup_valid``      0.18
slow     hclk   clock_to_output_max  +8.26 ``hrdata[4]``       2.92 ``pm_sw_off_req``
slow     hclk   clock_to_output_min  -14.48 ``hrdata[6]``      none
typical  hclk   clock_to_output_max  +5.30 ``hrdata[3]``       3.07 ``pm_sw_off_req``
fast     hclk   clock_to_output_min  -7.94 ``hrdata[6]``       none
=======  =====  ===================  ========================  ======================

The partition's views, which the top was signed off on, were up to 9.23 ps optimistic against
sign-off's parasitics (setup at ``req_slot[1]``, slow corner), inside the 10 ps that the check
allows. The clamp enables' timing equals what the integration notes give: the latest return
clamp enable 0.925, 0.680 and 0.542 ns after the ``clk`` edge at the slow, typical and fast
corners.

The two new faults failed as they should: the top's slow view without its nominal voltage stops
the supply script, and sign-off's feed points with one point moved 10 nm no longer equal the grid
script's list. What was not checked: no UPF reader resolved the RTL-named UPF, no power-aware
simulation read either UPF, and the views were not read by a chip-level flow.


Second run, after the post-freeze changes
-----------------------------------------

We ran ``make handoff`` and ``make handoff-fault`` at ``THREADS=4`` on commit 3a79169, with the
new hand-off files not yet committed, on a copy of a complete ``make signoff`` build: the
partition at SIGNOFF PASS and the top at SIGNOFF FAIL on the record check alone (setup
+58.8 ps, hold +20.2 ps). Synthesis, layout and sign-off were not run again. A few constraint
comments and scripts have changed since that build, so make was given the layouts, the
partition's abstract and its views with ``-o`` and ran only the hand-off's own steps. From an
empty folder the hand-off took 10 min 30 s, and the faults 4 min 18 s.

The hand-off did not complete. Three checks fail on this build, each on the design or its
sources, not on the hand-off's own steps:

=====================  ==========================================================================
check                  failure
=====================  ==========================================================================
manifest               ``constraints/palila_lpm_shift.sdc`` is not the file that the top's
                       sign-off run judged. Commit 6041200 gave every output 6 fF in shift after
                       that run, so the top must be signed off again on the current constraints.
UPF against netlist    21 outputs of ``u_bank4``, ``u_bank6`` and ``u_bank7`` pass an always-on
                       buffer before their clamp, and ``scan_clamp_open`` is no net of the netlist.
bumps                  8 ``VSS`` bumps at x = 6.080 um reach 1.92 um past the die's west edge with
                       a 16 um pad.
=====================  ==========================================================================

Because the UPF and bump targets failed, make did not reach the manifest, and
``make handoff-fault``, which needs the manifest, stopped at the same two targets. With
``-o build/stamps/handoff-faults`` it ran every fault on the files that had been written, and
each of the eleven failed its check. The manifest script, run by hand on the folder, failed on
the shift constraints and on the files that the two failed checks left out. The folder held 56
files and the two failed checks' partial reports, 667 MB.

Resolved constraints
~~~~~~~~~~~~~~~~~~~~

The router read each mode's constraints on the DEF that sign-off judged, with sign-off's slow and
fast parasitics, both corners of the layout flow and ``::clock_tree_built`` set to 1, as after
the clock tree, and wrote them again (``flow/handoff_sdc.tcl``). The written file holds every
budget as a number against a fixed ``-reference_pin`` and sources nothing, so it reads without
``/opt/signoff/sdc.tcl``. The router names the slow library in every ``set_driving_cell``, which
a session of the fast corner alone does not hold, so the written file names the cell alone, as
the source files do.

The timer then read each level's netlist at both corners twice, once with the source files in
``sdc/source`` and once with the written one, and wrote what it held each time
(``scripts/sdc_readback.tcl``, ``scripts/sdc_compare.py``):

==============  =============  ===========================  =============  ===========================
level           mode           port delays                  other lines    reference register of clk
==============  =============  ===========================  =============  ===========================
``palila_lpm``  ``func``       425 at 214 ports, the same   227, the same  0.29 and 0.39 ps apart
``palila_lpm``  ``banks_off``  425 at 214 ports, the same   615, the same  0.15 and 0.24 ps apart
``palila_lpm``  ``shift``      425 at 214 ports, the same   227, the same  0.29 and 0.39 ps apart
``lpm_bank``    ``func``       522 at 261 ports, the same   273, the same  the same register
``lpm_bank``    ``shift``      522 at 261 ports, the same   273, the same  the same register
==============  =============  ===========================  =============  ===========================

The clocks were the same in every mode. The source files ask for the register nearest the mean
clock arrival, and at the top the router and the timer each find their own nearest one for
``clk`` (``u_arbiter.g_column[3].prefix[21]`` and ``u_arbiter.g_column[0].prefix[25]`` in func),
0.15 to 0.39 ps apart at the slow and the fast corner. The check allows 1 ps between the two.
``hclk`` and the partition got the same register from both.

In shift the first read-back failed. The kit's sequential Liberty conditions the clock arc of
every clock gate on its test pin, so with ``scan_mode`` high the timer left the registers behind
the gates unclocked, while the router clocks them and took one of them as the reference. The
read-back now reads the sequential libraries without that condition, as sign-off and flat
timing do.

UPF readers
~~~~~~~~~~~

Two UPF readers exist on this machine, OpenROAD's ``read_upf`` and the router's. Each read
``upf/palila_lpm.upf`` on the routed top's netlist, once as a whole and once command by command
(``scripts/upf_read.tcl``, ``checks/upf_readers.txt``):

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - reader
     - whole file
     - command by command
   * - OpenROAD
     - stops at line 1, since ``upf_version`` is no command
     - It has no ``upf_version``, supply ports, port states, supply nets or sets, ``create_pst``
       or ``add_pst_state``. It refuses ``create_power_domain -supply`` and
       ``set_isolation -elements`` (STA-0562) and accepts ``use_interface_cell`` and
       ``set_level_shifter``. It holds no domain.
   * - router
     - reads every command, loops included
     - It accepts all 71 commands and holds both domains, the four switched instances and 25
       isolation strategies. None of the 25 isolation signals is a net of the netlist, and the
       reader says nothing of that.

No reader parses the whole UPF and resolves its names in the netlist.

UPF against the netlist
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/upf_check.tcl`` runs the UPF with each command recording its call, which unrolls the
loops, and checks every strategy in the routed top's netlist. All 384 element pins were found as
outputs of ``u_bank4`` to ``u_bank7``, and every output of those banks is in a strategy. All 24
``clamp_enable_q`` registers were found (as ``g_return[b].g_switched.clamp_enable_q[k]$_DFF_P_``),
and 355 return clamps take their enable from the register that their strategy names, through its
inverted output, an inverter and buffers. It failed on two faults of the layout:

- 21 partition outputs reach their clamp through a buffer that timing repair put on the top's
  always-on rows: 15 of ``u_bank4`` (``rsp_rdata`` bits 4 to 63), ``rsp_rdata[34]`` of ``u_bank6``
  (``hold16497``) and 5 of ``u_bank7`` (``rsp_done``, ``rsp_status[2:1]``, ``rsp_rdata[55]`` and
  ``[60]``). While ``VDD_SW`` is off these buffers have a floating input on ``VDD``. The clamp
  still holds the output at 0, but the first always-on cell is no longer the isolation cell.
- ``scan_clamp_open`` has no net of that name. The eight scan-out clamps take their enable from
  ``_17988_`` (``AND2x4``), whose output net ``_06435_`` carries it.

The enables of the 21 clamps behind the buffers were not traced.

The check also writes the UPF with its loops unrolled and each isolation signal named as the net
that carries it (a register's inverted output, with the opposite sense). That file stays in
``build/handoff_work/upf`` and joins the hand-off only once the check passes.

Bumps and scan chains
~~~~~~~~~~~~~~~~~~~~~

The bump list holds 195 bumps (52 ``VDD``, 39 ``VDD_SW``, 104 ``VSS``), each with its five feed
points of sign-off's drop analysis under its pad, which accounts for all 975 feed points, and
the committed feed points equal those that the grid script wrote. With the 16 um pad for which
the grid script spaces its rows, the eight ``VSS`` bumps of the west column (x = 6.080 um) reach
past the die, so the list was not handed off.

The scan-chain list was traced in a flat link of both netlists. It holds 20 chains and 29,461
flops, exactly the netlist's scan flops, each once, and every chain's length equals the one that
the stitch logged:

==========  =====  ===========================  ====================================
chains      clock  flops                        note
==========  =====  ===========================  ====================================
0 to 15     clk    1,564 (even), 1,563 (odd)    chain 2b+c runs through chain c of
                                                ``u_bank`` b
16 to 18    clk    1,348, 1,348, 1,346          the top's ``clk`` flops
19          hclk   403                          the top's ``hclk`` flops
==========  =====  ===========================  ====================================

No chain inverts from ``scan_in`` to ``scan_out``.

Clamp enables
~~~~~~~~~~~~~

``scripts/clamp_timing.tcl`` times, one corner a session, the routed top with sign-off's
parasitics and the resolved functional constraints (ns from the ``clk`` edge at the port):

========  ==============  ==========  =========  ==========  ===============  ===================
corner    latest return   enable      clock to   inverter,   latest scan-out  power-good first
          clamp enable    flop        output     buffers,    clamp enable     stage latency,
                          latency                wire        (shift)          early to late
========  ==============  ==========  =========  ==========  ===============  ===================
slow      0.925           0.602       0.060      0.263       1.098            0.535 to 0.612
typical   0.681           0.443       0.042      0.195       0.808            0.395 to 0.451
fast      0.542           0.364       0.039      0.138       0.637            0.315 to 0.358
========  ==============  ==========  =========  ==========  ===============  ===================

The latest enable at the slow corner reaches ``g_return[5].g_switched.u_clamp.g_bit[38].u_and``
from ``clamp_enable_q[2]`` of bank 5. Power good takes 0.034 ns from its port to the first
stage's data input at the slow corner. A fall that just misses one edge of the first stage is
taken on the next, and the enables load two edges later, so the last return clamp's enable falls
at most 3 x 0.943 + 0.925 - 0.535 + 0.034 = 3.25 ns after power good falls at the port (3.14 ns
typical, 3.07 ns fast), plus the first stage's setup time.

Faults
~~~~~~

=============  ======================================================  ==================================
fault          planted                                                 failure
=============  ======================================================  ==================================
constraints    the top's resolved func file gives ``res_hit`` 471 ps   ``port delays: 1 of the source's
               for 470                                                 425 delays ... missing or changed``
isolation      the top's netlist names bank 5's enable flop of group   ``iso_return_5_2: ... isolation
               2 ``clamp_enable_r[2]``                                 signal ... is no register or net``
clamp timing   the same netlist                                        ``found 23 of 24 enable flops``
bumps          the first ``VDD`` bump moved 1 um east                  ``1 bumps without 5 feed points
                                                                       under the pad``
chains         the stitch's log gives chain 17 one flop less           ``stitch: chain 17 holds 1348
                                                                       flops, the stitch logged 1347``
=============  ======================================================  ==================================

The six faults of the first run failed as before.

Failed or not checked
~~~~~~~~~~~~~~~~~~~~~

- The hand-off failed on this build, for the three causes above. The top needs another sign-off
  run on the current constraints, and the layout needs the 21 buffers moved behind the clamps (or
  into the switched rows), a kept net named ``scan_clamp_open`` or a netlist UPF that names
  ``_06435_``, and a west ``VSS`` bump column at least 8 um from the die edge.
- The expanded UPF was written but not handed off. No UPF reader resolved the UPF's names, and
  no power-aware simulation has used it.
- The clamp figures stop at the clamps' B pins. The clamps' own delay, the first stage's setup
  time and its settling time are not counted.
- The 16 um pad is the grid script's spacing figure, not a bump specification from the package.
- The ``inverted`` column of the scan-chain list was not checked in simulation. The shift
  simulation checks each chain's length and end-to-end inversion only.


First run, on T10
-----------------

The first run built the views from the routed top of
run T10, the partition of run P3 and the sign-off runs that judged them, whose reports give
SIGNOFF PASS at both levels (the top's is T11's). We ran it at ``THREADS=4`` on commit b2bdfb9
with the hand-off files not yet committed, so the manifest records the tree as modified. From an
empty folder it took 3 min 58 s, and 21 s when nothing had changed, since every call hashes the
inputs again. The folder holds 46 files and the manifest, 654 MB.

Every input that sign-off judged (both DEF and GDS, the partition's abstract and views, the mode
constraints) had the hash that its run's report gives. The netlists, the top's abstract and the
top's three timing views were written by the router from the DEF. The parasitics are sign-off's
own extraction, copied.

Read-back
~~~~~~~~~

==========================  ========  ==========================================================
view                        reader    result
==========================  ========  ==========================================================
GDS, both levels            KLayout   one top cell of the abstract's size; 24,994 and 21,834
                                      netlist instances placed, cell for cell
LEF and netlists            OpenROAD  both netlists of each level link; 49,988 and 43,668 supply
                                      pins connected in the netlists with supplies; ``VDD_SW``
                                      feeds exactly ``u_bank4`` to ``u_bank7``; each abstract
                                      has exactly its netlist's 216 and 262 signal ports
Liberty and SPEF            sta       all six views and six SPEF read, each netlist linked with
                                      no cell missing; no loaded net without parasitics (10 and
                                      535 unloaded drivers have none)
==========================  ========  ==========================================================

Views against the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

Each level was timed in ``sta`` twice at every corner, under the constraints its views were
written from: once as its routed netlist with sign-off's parasitics, and once as one cell of its
view in a wrapper. Every data port got a delay of 0 against each clock, with paths between the
clocks left out, so a port's setup, hold and clock-to-output figures are what the view should
hold. The table gives the largest difference, view minus layout, of each kind (ps).

=======  =====  ==========  ==========  ====================  ====================
corner   clock  setup       hold        clock to output, max  clock to output, min
=======  =====  ==========  ==========  ====================  ====================
slow     clk    +0.74       +0.15       +1.34                 -0.51
slow     hclk   +0.40       +0.03       -6.39                 -14.62
typical  clk    +0.51       -0.12       +0.72                 -0.41
typical  hclk   +0.26       -0.08       +5.38                 -10.44
fast     clk    +0.34       -0.17       +0.62                 -0.37
fast     hclk   +3.02       -0.06       +4.30                 -7.94
=======  =====  ==========  ==========  ====================  ====================

The top's views hold every port within 3.1 ps of the layout but for the ``hclk`` outputs. There
``hrdata[0]`` and ``pm_sw_off_req`` differ by up to 15 ps, and ``pm_sw_off_req`` is the one
optimistic case over 1 ps (its latest output 6.4 ps early at the slow corner). Both ports are
driven by output buffers. We did not find the cause.

The partition's views differ by up to 9.2 ps, optimistic at ``req_slot[1]`` for setup (slow
corner) and at ``rsp_status[0]`` for the earliest output. They were written on the router's
extraction (``build/lpm_bank/final.spef``), which has no via resistance. Timed on that file
instead of sign-off's, the partition matched its slow view within 1.3 ps, so the gap is the
parasitics. Writing the partition's views on sign-off's parasitics, as the top's now are, would
close it, but the partition was not rebuilt here.

================  ==========  =============  ========================  ==========================
level             corner      setup          hold                      clock to output, max / min
================  ==========  =============  ========================  ==========================
``lpm_bank``      slow        -9.23          +8.71                     +8.86 / +7.53
``lpm_bank``      typical     -7.44          +7.06                     +5.34 / +4.40
``lpm_bank``      fast        -5.61          +6.14                     -3.90 / -3.03
================  ==========  =============  ========================  ==========================

The check fails a view that is more than 10 ps optimistic, or 30 ps off, at any port. The
partition passes it by 0.8 ps at the slow corner.

Two things about the router's view writer were found on the way. It puts the derates of the
constraints into a view's setup and hold figures but not into its clock-to-output arcs: slow views
of the top written with and without the derates had identical arcs and setup and hold figures up
to 38 ps apart. The views are therefore read with the same 5% cell derates on their cell, as the
top's constraints already give them to the partition. And a driving cell on the clocks, or on
every input, left the written view unchanged, byte for byte, at the slow corner. The views are
still written without one.

Faults
~~~~~~

``make handoff-fault`` plants each fault in a copy, and each check failed on it:

===========  ================================================  ==================================================
fault        planted                                           failure
===========  ================================================  ==================================================
gds          one macro taken out of the partition's GDS        ``fakeram_256x128: 7 placed in the GDS, 8 in the
                                                               netlist``
abstract     pin ``rsp_hit`` taken out of the partition's LEF  ``abstract: pins differ from the netlist's ports,
                                                               missing rsp_hit``
supplies     ``u_bank5`` put on ``VDD``                        ``supply domains: 1 power pins on the wrong rail``
parasitics   the first net taken out of the top's slow SPEF    ``annotation: 1 drivers of timed nets have no
                                                               parasitics: clk``
view         the top's slow view written without the derates   ``hold of haddr[0] against hclk is 13.1 ps
                                                               optimistic`` (and 234 more)
signed-off   another hash for the top's GDS in its report      ``build/palila_lpm/final.gds is not the content
                                                               that ... judged``
===========  ================================================  ==================================================

Left unchecked on T10
~~~~~~~~~~~~~~~~~~~~~

- The UPF was not read by any tool, and only its switched domain was held against the netlist
  with supplies. The second run reads it and checks it (above).
- The mode constraints were the files that sign-off read, checked by hash, and were not read
  again. The second run resolves and reads them (above).
- The timing views cover ``func`` with every bank on. No view was written for ``banks_off`` or
  ``shift``.
- The IR files are sign-off's reports as they are, and their sum passes (1.54% ``VDD``,
  1.66% ``VDD_SW``, 1.74% ``VSS`` against 3%).


Hand-off reading before the release
-----------------------------------

A reader with no part in the work took a clean checkout of commit b0d807e as a chip integration
lead would and read the README, the integration notes, the main run records, the constraints, the
sign-off configurations, the floorplan and grid scripts and the hand-off's make rules and
manifest script. Nothing was built for the reading. It read the specification, the interface
document, the design review, the UPF and the ECO script only in part, and the RTL and testbench
not at all. It found 27 points (1 blocking, 14 should fix, 12 minor). What followed each:

==  ==========================================================  =====================================
#   finding                                                     disposition
==  ==========================================================  =====================================
1   Bumps of different rails stand 25.8 um apart, not 50 um.    Listed. The specification now says
                                                                the pitch holds for each rail's own
                                                                bumps, and the README and the notes
                                                                name the package rule as open.
2   The notes' "What is not signed off" contradicted the rest.  Rewritten for runs R6 and H3.
3   The README's status was stale.                              Rewritten from R6 and H3.
4   The DRC window count was labelled with the wrong run.       Taken from R6's report.
5   Utilization and instance counts named no record.            In R6's record.
6   The mixed table's figures differed from the spec's.         4,620 routes in 10,445 entries.
7   A closure target stood as the specification's, the CI       Relabelled; the CI time names its
    time named no run, a collision figure had no source.        commit; the model's test replaces the
                                                                figure.
8   R4's record said placement keeps the clamp inputs.          Corrected: the ECO stage moves the
                                                                buffers.
9   21 buffers in one place, 23 in another.                     23 buffers on 21 clamp inputs, from
                                                                the ECO log of R5.
10  R4's count of own checks did not add up.                    Count removed.
11  Hand-off, power-step and ECO trial runs had no row.         Rows H1, H2, E1, PS1 and H3.
12  The power-step figures named no run.                        Run PS1 with its record.
13  Step ranges read as bounds; 22 ns as a guarantee.           Stated as measured ranges; 22 ns as
                                                                the bench's workload. 11.2 cycles
                                                                stands (10.53 ns).
14  Unknown data while the clamps close sat under the           Moved to the unrequested loss.
    requested power-down.
15  The power manager's guarantees lacked items.                Pulse width of power good, a rise
                                                                under a held request, the off
                                                                request's undefined start, and the
                                                                core reset's effect added.
16  Clamp timing, the 3.25 ns margin and other figures          Each names run H3.
    named no run.
17  Three definitions of the budgets' reference; no clock       One definition; the mean clock
    insertion figure.                                           arrivals of R6 in the notes.
18  The manifest's run column and a FAIL verdict.               The manifest now fails unless both
                                                                runs gave SIGNOFF PASS. Its run column
                                                                stays the run folder and verdict.
19  Views without supply relations, the partition's views on    Pins related by
    the router's extraction, the netlist UPF never read back.   ``scripts/liberty_pg.py``; the netlist
                                                                UPF read by both readers; the
                                                                partition's views listed as open.
20  Views for func only.                                        The notes say why they bound
                                                                banks_off and that shift has none.
21  ``bumps-check-fault`` planted nothing.                      Fixed; it runs among the hand-off's
                                                                faults.
22  The README did not say that the hand-off needs a finished   Both said.
    sign-off, nor where the flow finds the kit.
23  The asynchronous inputs' exception comment names no         The specification now says why they
    check; the spec's port table gave ``pm_`` inputs 900 ps.    take no budget. The constraint comment
                                                                stays as signed off and is listed.
24  The shift loads differ from the func loads.                 The notes say the outputs are
                                                                characterized at 6 fF in shift.
25  The clamps' don't-touch mark is in no hand-off file.        Listed: the block is used hard.
26  "Flush with the partition edge" against 1.08 um inside.     Corrected in the specification.
27  The GDS rows did not say that the SRAM cell is empty.       The manifest notes it on both rows.
==  ==========================================================  =====================================

After the release documents were written, a second reader with no part in the work checked every
figure of the README, the integration notes and the R5, R6 and H3 records against R6's and H3's
reports and logs, read-only. Every figure of the README's table matched. It found 12 points: two
wrong counts in the records (the reading's severities, the banks of R5's moved buffers), R5's
run time, where repair placed the 23 buffers, sign-off's own notes on LVS, equivalence, crossings
and power that the documents left out, a stale passage in the four-state record and one in the
design review, the instance wording, three open items without their run, the partition's SLVT
check reading the placed DEF, and no area column in the run table. All were fixed in the
documents or listed in the README, in the commit after the release documents.
