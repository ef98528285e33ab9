Palila-LPM integration notes
============================

Palila-LPM is the IPv4 longest-prefix-match front end of the line-card ASIC, a hard block
``palila_lpm`` in ASAP7 with a 943 ps core clock. It holds eight bank partitions
``lpm_bank`` (``u_bank0`` to ``u_bank7``) under a strip of top logic along its south edge.
Banks 4 to 7 run from ``VDD_SW``, a rail that the power manager switches outside the block.
These notes are for chip integration, for the owner of the power manager and for line-card
software. The behaviour at the ports is specified in the Palila-LPM interface document, and
the design in the Palila-LPM specification.


Hand-off
--------

``make handoff`` puts every view for chip integration in ``build/handoff``. All of them come
from the databases that the two sign-off runs judged, that of the top that ships (the routed top
with its supply layers, ``build/signoff/palila_lpm_bumps``) and the partition's
(``build/signoff/lpm_bank``), and each is read back by the kind of tool that uses it. The manifest
names the top's configuration, the supply-layer script and the bump map in every row of the top
that comes from its sign-off run.
``build/handoff/MANIFEST.csv`` lists every file with its level, corner or mode, source, sign-off
run, notes, the commit of the checkout and whether that checkout was clean. The target fails if a
source differs from the content that its sign-off run judged, or if any check below fails.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - folder
     - files
     - source
   * - ``gds/``
     - ``palila_lpm.gds`` (the partitions merged in), ``lpm_bank.gds``
     - the GDS that sign-off judged
   * - ``lef/``
     - ``palila_lpm.lef``, ``lpm_bank.lef``
     - the top's written from its routed DEF, the partition's as the top was built on it
   * - ``lib/``
     - ``palila_lpm_slow.lib``, ``_typical``, ``_fast``, and the same for ``lpm_bank``
     - each level's written one corner a session on sign-off's parasitics, the partition's as the
       top was built on them, both with their pins related to the supplies
   * - ``netlist/``
     - ``palila_lpm.v``, ``palila_lpm.pg.v`` (with supplies), ``lpm_bank.v``, ``lpm_bank.pg.v``
     - written from each level's routed DEF, fillers and taps left out
   * - ``spef/``
     - ``palila_lpm_slow.spef``, ``_typical``, ``_fast``, and the same for ``lpm_bank``
     - sign-off's extraction. The platform has one set of RC rules, so the three corners are the
       same file.
   * - ``sdc/``
     - one resolved file for each mode (``palila_lpm_func.sdc``, ``_banks_off``, ``_shift``,
       ``lpm_bank_func.sdc``, ``_shift``), the views' constraints, and
       ``palila_lpm_dont_touch.tcl``
     - written from the routed layouts, see below, and the don't-touch list from the top's netlist
   * - ``sdc/source/``
     - every file of every mode as the sign-off configurations name it
     - ``constraints/``, kept for reference
   * - ``upf/``
     - ``palila_lpm.upf``, and ``palila_lpm.netlist.upf`` once its check passes
     - ``upf/``, and the check below
   * - ``bumps/``
     - ``palila_lpm_bumps.csv``: net, centre, layer and pad size of each bump
     - the grid script's bumps and sign-off's feed points
   * - ``scan/``
     - ``palila_lpm_chains.csv``: each chain's ports, clock and length, and its flops in shift
       order
     - traced in the two netlists
   * - ``reports/``
     - ``clamp_enable_timing.tsv``
     - the routed top in the timer, see the power manager's section
   * - ``ir/``
     - each rail's summary and voltage map at both levels, and ``ir_total.txt``
     - sign-off's static drop, and its sum at 1.25 times peak by ``scripts/ir_total.py``
   * - ``checks/``
     - the read-back results, and the views against the layouts' own port timing
     - ``make handoff``

The GDS reads back with one top cell of the abstract's size that places exactly the cells of
the netlist. The SRAM macro stays an empty cell in both GDS because the platform has no layout
of the macro, so the macro's own GDS must be merged before tape-out. The netlists link on the
abstracts in OpenROAD, and in the netlist with supplies exactly ``u_bank4`` to ``u_bank7`` draw
from ``VDD_SW``, as the UPF's switched domain says. The Liberty views and the SPEF read in
``sta`` on the linked netlists, with every loaded net annotated.

The views as written carry their supply pins (``VDD`` and ``VSS``, and ``VDD_SW`` at the top)
but relate no signal pin to them. ``scripts/liberty_pg.py`` relates every signal pin of both
levels to ``VDD`` and ``VSS``, since all of them are served by the always-on rows, and would add
a supply pin or voltage that a view lacked. ``checks/liberty_supplies.txt`` lists what it did to
each view.

The timing views are of ``func`` with every bank on, at the clock ports, so the clock insertion
is inside every arc. Their setup and hold figures include the level's 5% derates (and the 10%
on the macro's typical-only view), but their clock-to-output arcs do not. A chip flow gives the
block's cell the same 5% cell derates, as the top does for each partition. ``banks_off`` only
holds the switched clamps closed and stops the clocks of banks 4 to 7, which removes paths and
adds none, so the ``func`` views bound it. No view is written for ``shift``: a test flow reads
``sdc/palila_lpm_shift.sdc`` on the netlist.

In run H7, at every port and corner, the top's views were within 15.1 ps of the routed top's own
timing and at most 4.6 ps optimistic, and the partition's within 1.2 ps of its own and at most
1.1 ps optimistic (``checks/liberty_vs_layout.txt``). Figures that rest on the macro are
estimates.

Constraints
~~~~~~~~~~~

The source constraints take their port budgets from ``at_mean_arrival`` of the sign-off
installation (``/opt/signoff/sdc.tcl``), which a chip flow does not have. The files in ``sdc/``
are those constraints resolved: each mode was read on the routed layout with sign-off's
parasitics, the tree marked built and every clock propagated, and written again. Every budget in
them is a number against a fixed ``-reference_pin``, the register of its clock that is nearest
the mean clock arrival at both corners, and they source nothing. Read them with propagated
clocks. ``sdc/source`` keeps the files that sign-off read, for reference.

``checks/sdc.txt`` holds the read-back: the timer read each level's netlist with the source files
and with the resolved one, and the clocks, port delays and all other constraints it held were the
same in every mode. Only the reference register of ``clk`` at the top differs, since each tool
finds its own nearest register, and in run H7 the two lay within 0.33 ps of each other.

In ``shift`` the scan enable holds the test pin of every clock gate high. The kit's sequential
Liberty makes the gates' clock arcs conditional on that pin, and OpenSTA then stops the clock at
every gate, so the registers behind the gates (the reference register of ``clk`` among them) go
unclocked. Read the sequential libraries without that condition for ``shift``, as sign-off does.

Power intent
~~~~~~~~~~~~

``upf/palila_lpm.upf`` names the RTL's signals and builds its strategies in Tcl loops. No UPF
reader on the build machine reads all of it against the netlist. OpenROAD's ``read_upf`` stops at
``upf_version`` and, taken command by command, accepts only ``use_interface_cell`` and
``set_level_shifter``. The router's reader accepts every command but resolves none of the 25
isolation signals. Both readers also read the netlist UPF below, and there the router's reader
finds all 25 isolation signals as nets of the routed netlist (run H7). ``checks/upf_readers.txt``
lists what each accepted and refused.

``scripts/upf_check.tcl`` unrolls the strategies and checks them in the routed top's netlist:
every element pin and isolation signal must be found, every load of an element must be the data
input of a clamp, and every clamp's enable must come from the signal its strategy names. A
register keeps its RTL name with dots for hierarchy and a suffix after ``$``
(``g_return[4].g_switched.clamp_enable_q[0]$_DFF_P_``), and drives its clamps from its inverted
output through an inverter. Once the check passes, ``upf/palila_lpm.netlist.upf`` joins the
hand-off, the same UPF with its loops unrolled and each isolation signal named as the netlist's
net that carries it.

Timing repair put 16 buffers between 16 switched outputs and their clamps in run R9's layout
before its ECO stage (23 between 21 outputs in R6's). There they stood on the always-on rows
with a floating input while ``VDD_SW`` was off.
The ECO stage (``flow/palila_lpm/eco.tcl``) now moves every such buffer behind its clamp, the same
cells in the same order, and keeps the clamp input nets, so each switched output drives its clamp
alone. ``scan_clamp_open`` is a gate's output in the RTL and has no net of its name in the netlist.
The check takes it as the one net that drives all eight scan-out clamps from a gate, and the
netlist UPF names that net.

Bumps and scan chains
~~~~~~~~~~~~~~~~~~~~~

``bumps/palila_lpm_bumps.csv`` lists the 104 bumps, 26 on ``VDD``, 26 on ``VDD_SW`` and 52 on
``VSS``, by their centre on M9 and a 16 um pad, all on one array of 50 um pitch (below, Floorplan
and pins). Each pad is five 2 um M9 fingers 3.125 um apart, and each finger carries five feed
points of sign-off's drop analysis under the pad, 25 a bump. The list is handed off only when every
pad lies inside the die and every bump has its 25 feed points. Releases 1.1 and 1.2 had 187 bumps
(52, 39 and 96) on three interleaved arrays.

``scan/palila_lpm_chains.csv`` has one row for each flop: chain, ``scan_in`` and ``scan_out``
port, clock, chain length, the flop's position counted from ``scan_in`` (1 is the first flop to
load) and whether it holds the complement of the bit shifted in. Partition flops carry their
instance (``u_bank4/...``). The trace must find exactly the netlist's 29,493 scan flops, each once,
and the chain lengths that the stitch logged, which for the top's own chains is the ECO's log.


Floorplan and pins
------------------

The die holds two rows of four partitions above a 35 um strip. Banks 0 to 3 form the south
row and banks 4 to 7 the north row, west to east, every partition unmirrored (``N``) with its
pins on its south edge. The channels are 10.422 um between partitions of a row and 10.26 um
between the rows. The die size is derived by ``flow/palila_lpm/floorplan.tcl`` from the
partition's abstract (148.122 x 180.360 um), and with it the die is 635.850 x 412.290 um.

.. list-table::
   :header-rows: 1

   * - ports
     - side
     - layer
   * - ``lkup_*``
     - west, between the core edge and the top of the strip
     - M4
   * - ``res_*``
     - east, in the same band
     - M4
   * - ``clk``
     - south, at the centre of the edge
     - M5
   * - ``h*`` (``hclk`` and ``hresetn`` included), ``pm_*``, ``scan_*``, ``rst_n``
     - south, within 90 um of the centre
     - M5

The top routes signals on M2 to M7, and over a partition only on M7. M8 and M9 carry the grid.
Each rail has a 2 um strap every 6.25 um on both layers, the rails alternating on
tracks 3.125 um apart (``VDD`` below the north row's floor, ``VDD_SW`` above it), with V8 arrays
at every crossing of one rail's straps. ``VDD_SW`` bumps and straps cover only the north row,
``VDD`` the south row and the strip, and ``VSS`` the whole die.

**Bump map for the package.** Every bump stands on one array of 50 um pitch in x and y, 13
columns by 8 rows, site (c, r) at (17.925 + 50 c, 40.900 + 50 r) um from the die's lower left
corner, with a 16 um pad on M9. Every site holds a bump, so no two bumps stand closer than 50 um.
Rows 4 to 7 lie over the north row and hold only ``VDD_SW`` and ``VSS``; rows 0 to 3 lie over
the south row and hold only ``VDD`` and ``VSS``. ``VSS`` stands where c + r is even:

.. code-block:: text

    row  y (um)   c = 0 to 12, x = 17.925 to 617.925 um
     7   390.900  SW G  SW G  SW G  SW G  SW G  SW G  SW
     6   340.900  G  SW G  SW G  SW G  SW G  SW G  SW G
     5   290.900  SW G  SW G  SW G  SW G  SW G  SW G  SW
     4   240.900  G  SW G  SW G  SW G  SW G  SW G  SW G
     3   190.900  D  G  D  G  D  G  D  G  D  G  D  G  D
     2   140.900  G  D  G  D  G  D  G  D  G  D  G  D  G
     1    90.900  D  G  D  G  D  G  D  G  D  G  D  G  D
     0    40.900  G  D  G  D  G  D  G  D  G  D  G  D  G

    D = VDD (26), SW = VDD_SW (26), G = VSS (52)

``eco/bump_map.txt`` holds the same map, ``flow/palila_lpm/eco_bumps.tcl`` writes the bump list to
``build/bumps/bumps.txt``, and the hand-off gives it as ``bumps/palila_lpm_bumps.csv``.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 943 ps, setup uncertainty 30 ps, hold 10 ps. Runs the core and all eight partitions.
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``, setup uncertainty 60 ps, hold 10 ps. Runs the AHB
       slave and the ``pm_sw_off_req`` flop.
   * - ``rst_n``
     - Active low, asserted asynchronously, released inside through two ``clk`` flops.
       Bounded to 943 ps with no hold check.
   * - ``hresetn``
     - Active low, asserted asynchronously, released inside through two ``hclk`` flops.
       Bounded to 2.0 ns with no hold check.

The mean clock arrival at the top's own flops, which is the reference of every port budget, was
557.3 ps for ``clk`` and 168.3 ps for ``hclk`` at the slow corner, 407.3 and 118.7 ps at
typical and 321.4 and 90.9 ps at fast, in every mode (run R13, sign-off's figures). A chip clock
tree that clocks the block's neighbours that much after the block's clock port keeps the
budgets as given.

In ``shift`` both clocks run at 10 ns. Each reset needs its clock running while it is low.
Behind the synchronizer the core reset reaches the partitions through the top's bank-reset
flop and their own input flop, so ``rst_n`` must stay low for at least four ``clk`` cycles.
After ``rst_n`` ends, banks 0 to 3 sweep their 256 rows and ``lkup_ready`` stays low until
they are done. Either reset may be applied alone, and the interface document gives what each
leaves intact.


Port budgets
------------

Budgets count from the mean clock arrival at the top's own flip-flops at each corner (the
partitions' flops are not counted), and the resolved constraints name the flop nearest that mean
as the reference. Clock insertion is therefore inside the block, and the chip side gets the
budget below as its own. Inputs are
characterized with a ``BUFx2_ASAP7_75t_R`` driver.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay, ``func`` and ``banks_off``
     - load
   * - ``lkup_valid``, ``lkup_dest``, ``lkup_handle`` in
     - clk
     - 380 ps
     -
   * - ``lkup_ready`` out
     - clk
     - 380 ps
     - 4 fF
   * - ``res_*`` out
     - clk
     - 470 ps
     - 10 fF
   * - AHB-Lite in and out, ``pm_sw_off_req`` out
     - hclk
     - 900 ps
     - 6 fF
   * - ``scan_en``, ``scan_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 30% of the period
     - 6 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - hclk
     - 30% of the period
     - 6 fF
   * - ``pm_sw_power_good``, ``rst_n``, ``hresetn``
     - none
     - asynchronous, see above
     -

In ``shift`` every port has 3.0 ns in and out against the 10 ns clocks, and every output is
characterized at 6 fF, as the port limits ask for that mode, whatever its load in ``func``.


Power domains and the power manager
-----------------------------------

The top and banks 0 to 3 are on ``VDD``, banks 4 to 7 on ``VDD_SW``, and ``VSS`` is shared.
Both rails are at the same voltage, so there are no level shifters. The block has no switch
cell: the switch belongs to the power manager. ``upf/palila_lpm.upf`` gives the two domains,
the supply states (``VDD_SW`` on or off), the power-state table (all on, banks off) and the
isolation.

Every output of ``u_bank4`` to ``u_bank7`` passes an AND clamp to 0 in the always-on rows. The
clamps are kit gates instantiated in the RTL (``lpm_iso_clamp``), and the UPF describes them
at the parent with their own enables, so no further isolation cell is to be inserted. The
return clamps of each bank take their enables from six flops,
``g_return[b].g_switched.clamp_enable_q[0]`` to ``[5]``, each serving 16 clamps (the last 14)
in the order of the return vector from ``rsp_hit``. The ``scan_out`` clamps take the
sequencer's enable ANDed with ``scan_mode`` (``scan_clamp_open``). The UPF has one isolation
strategy for each group (``iso_return_B_K``) and one for the scan outputs. Its elements are
port bits and its isolation signals hierarchical names
(``g_return[b]/g_switched/clamp_enable_q[k]``).

The handshake has two signals on the south edge.

* ``pm_sw_off_req`` (out, from an ``hclk`` flop). High asks for ``VDD_SW`` off, low asks
  for it on. It is low after ``rst_n`` and always low in ``scan_mode``. ``hresetn`` does not
  touch it.
* ``pm_sw_power_good`` (in, asynchronous level). High tells the block that ``VDD_SW`` is
  within its operating range. It is synchronized into ``clk`` by two flops.

Power-down, started by the POWER_DOWN command:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - what happens
   * - 1
     - The sequencer moves new lookups to the four-bank map and waits until the lookup in
       issue uses it and no probe or update to banks 4 to 7 is in flight.
   * - 2
     - In one ``clk`` cycle it closes the clamp enable, stops the four bank clocks, asserts
       their bank reset and raises its off request. The return clamps close one ``clk`` cycle
       later, and ``pm_sw_off_req`` rises on the third ``hclk`` edge after the request.
   * - 3
     - The power manager switches ``VDD_SW`` off and drops ``pm_sw_power_good``.
   * - 4
     - The sequencer reaches OFF when the synchronized power good is low. Victim entries
       owned by banks 4 to 7 were cleared with their bank reset.

Power-up, started by the POWER_UP command (or by itself after ``rst_n`` when power good is
high):

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - what happens
   * - 1
     - The sequencer drops its off request, and ``pm_sw_off_req`` falls on the third
       ``hclk`` edge after it.
   * - 2
     - The power manager switches ``VDD_SW`` on and raises ``pm_sw_power_good`` once the rail
       is within its range.
   * - 3
     - Once the synchronized power good is high, the four bank clocks run with the bank
       reset held for 16 cycles and the clamps closed.
   * - 4
     - The clamps open (the return clamps one cycle after the sequencer's enable) and the
       reset is released. Each partition then clears its 256 rows, one a cycle.
   * - 5
     - When all four report init done the sequencer is ON. Software reloads banks 4 to 7,
       sets the eight-bank map and removes the four-bank copies.

The power manager must guarantee the following.

* ``VDD_SW`` is switched off on purpose only while ``pm_sw_off_req`` is high. A loss without a
  request is covered below.
* ``pm_sw_power_good`` is high only while ``VDD_SW`` is within its operating range, and is a
  clean level that holds each value for at least two ``clk`` cycles (1.9 ns). The synchronizer
  samples it on ``clk`` edges, so a shorter low pulse may be missed, and banks 4 to 7 then go on
  with whatever the rail left in them. A fall in any powered state drops banks 4 to 7 at once
  with their contents, and they come up again by themselves, empty, when it rises while the off
  request is low.
* ``pm_sw_power_good`` may rise while ``pm_sw_off_req`` is still high. The sequencer then stays
  off until the POWER_UP command, which drops the request and starts the power-up at once.
* ``pm_sw_off_req`` is defined only once ``rst_n`` has been low for four ``clk`` cycles, as the
  reset section asks, and three ``hclk`` edges have passed after that (6 ns at 2.0 ns). Until
  then the power manager must ignore it. ``rst_n`` clears the off request, so a core reset
  during a power-down asks for ``VDD_SW`` to come back, and the banks then come up empty.
* When the rail is lost without a request, ``pm_sw_power_good`` falls early enough that the
  clamps close before the rail leaves its range. The enables of the return clamps fall after the
  third ``clk`` edge that follows the fall, at most 3.27 ns after it at the slow corner (run
  H7, see below), and the ``scan_out`` clamps close one edge sooner.
* ``pm_sw_off_req`` means nothing in ``scan_mode``, where it is held low.

Power-step timing
~~~~~~~~~~~~~~~~~

The times below were measured in the bench's power run with its step monitor (run PS1, ``make
power-steps``: 18 runs, ``hclk`` at nine phases against ``clk`` and two seeds, commit 315db2a,
record ``runs/palila_lpm-power-steps.rst``),
from the AHB write that starts a command, or from an edge of ``pm_sw_power_good`` at the port, to
the step. The spread is the synchronizers' uncertainty and, after POWER_DOWN with lookups
running, the wait for probes in flight to banks 4 to 7. The bench's power manager answers after
800 ns, which is its own choice and not part of the figures.

.. list-table::
   :header-rows: 1
   :widths: 30 34 14 11 11

   * - start
     - step
     - ns
     - ``clk`` cycles
     - ``hclk`` cycles
   * - POWER_DOWN, no lookups
     - clamps closed, bank reset asserted
     - 10.5 to 11.4
     - 11.2 to 12.1
     - 5.3 to 5.7
   * - POWER_DOWN, no lookups
     - ``pm_sw_off_req`` rises
     - 14.0 to 16.0
     - 14.8 to 17.0
     - 7 to 8
   * - POWER_DOWN, lookups running
     - clamps closed, bank reset asserted
     - 16.2 to 18.0
     - 17.2 to 19.1
     - 8.1 to 9.0
   * - POWER_DOWN, lookups running
     - ``pm_sw_off_req`` rises
     - 20.0 to 22.0
     - 21.2 to 23.3
     - 10 to 11
   * - ``pm_sw_power_good`` falls after the request
     - sequencer OFF
     - 1.9 to 2.8
     - 2 to 3
     - 0.9 to 1.4
   * - POWER_UP
     - ``pm_sw_off_req`` falls
     - 12.0 to 14.0
     - 12.7 to 14.8
     - 6 to 7
   * - ``pm_sw_power_good`` rises
     - bank clocks run
     - 2.9 to 3.8
     - 3 to 4
     - 1.4 to 1.9
   * - ``pm_sw_power_good`` rises
     - clamps open, bank reset released
     - 18.0 to 18.8
     - 19 to 20
     - 9.0 to 9.4
   * - ``pm_sw_power_good`` rises
     - sweeps done, sequencer ON
     - 263.1 to 264.0
     - 279 to 280
     - 131.6 to 132.0
   * - ``pm_sw_power_good`` falls without a request
     - return clamps closed, clocks stopped, four-bank map
     - 1.9 to 2.8
     - 2 to 3
     - 0.9 to 1.4
   * - ``pm_sw_power_good`` falls without a request
     - bank reset asserted
     - 2.8 to 3.8
     - 3 to 4
     - 1.4 to 1.9
   * - ``rst_n`` rises
     - ``lkup_ready`` rises
     - 248.2 to 248.3
     - 263
     - 124

The figures are the least and greatest times seen in those 18 runs, not bounds. A step that
starts at an edge of ``pm_sw_power_good`` varies by the one ``clk`` cycle of the synchronizer's
sampling, and a step that ends at ``pm_sw_off_req`` by one ``hclk`` cycle, and the measured
ranges span those cycles. The wait after POWER_DOWN with lookups running depends on the traffic:
the sequencer waits until the lookup in issue uses the four-bank map and no probe or update to
banks 4 to 7 is in flight, so 22 ns is the bench's workload, not a bound. The power manager may
switch ``VDD_SW`` off once ``pm_sw_off_req`` has risen, which was at least 14 ns after the
POWER_DOWN write. The four-state power-down run on the routed netlists prints the same steps in
``clk`` edges (``make netlist-power-x``, runs R9 and R10, record ``runs/palila_lpm-four-state.rst``).

Unrequested loss
~~~~~~~~~~~~~~~~

A requested power-down waits for every probe to banks 4 to 7 to return before the clamps close.
A loss without a request does not, so lookups to those banks that are in flight while the clamps
close can return unknown data, which is the three-cycle window of the specification.

The cycle counts above come from the RTL. On the routed top, ``make handoff`` (run H7) times the
path from the ``clk`` edge at the port that loads the 24 clamp-enable flops
(``g_return[b].g_switched.clamp_enable_q[k]``) to the enable inputs (B pins) of the 376 return
clamps, with sign-off's parasitics and derates, and writes it to
``reports/clamp_enable_timing.tsv`` (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - latest return clamp enable
     - of which flop clock latency
     - clock to output
     - inverter, buffers and wire
     - first synchronizer stage latency
   * - slow
     - 0.912
     - 0.589
     - 0.060
     - 0.264
     - 0.517 to 0.589
   * - typical
     - 0.688
     - 0.433
     - 0.042
     - 0.213
     - 0.380 to 0.432
   * - fast
     - 0.558
     - 0.343
     - 0.032
     - 0.183
     - 0.301 to 0.341

A fall of ``pm_sw_power_good`` reaches the first stage of ``u_power_good_sync`` within 0.041 ns
of the port. If it just misses one edge there, the next edge takes it, and the enable flops load
two edges later. The last return clamp's enable therefore falls at most
3 x 0.943 ns + 0.912 ns - 0.517 ns + 0.041 ns = 3.27 ns after the port's fall at the slow
corner (three periods, plus the latest enable, less the earliest first-stage latency, plus the
port's wire), 3.16 ns at typical and 3.10 ns at fast. ``pm_sw_power_good`` must fall at least
that long, plus the first stage's setup time and the clamp's own delay, before ``VDD_SW`` leaves
its range. The eight ``scan_out`` clamps matter only in ``scan_mode``. They follow the
synchronizer's second stage, and their enable falls 1.124 ns after the ``clk`` edge at the slow
corner (run H7).


Line-card software and the loss count
-------------------------------------

An unrequested loss empties banks 4 to 7. The sequencer powers them up again by itself when
power good returns and ends in ON with the four-bank map, which POWER cannot tell from a
MAP_FOUR that software sent. The block therefore counts these losses, and software reads the
count with the other counters (COUNTERS, RDATA_EXT[31:24]).

* Read the count with COUNTERS with clear, and act on the value that this command returns. A
  value above 0 means that banks 4 to 7 were lost that many times since the last clear. Their
  rows and the victim entries that they owned are gone, and the map is back to four-bank. A
  loss in the cycle of the clear is not in the value returned and stays in the count as 1, so
  the next clear returns it.
* Reading without clear and clearing later loses whatever happened between the two reads, so
  the clearing read is the one to act on. Its values also clear the other four counts.
* After a rise, wait until POWER[7:5] shows ON (4), then do what follows a power-up (step 5
  above): reload banks 4 to 7, send MAP_EIGHT, and remove the four-bank copies when a
  ``banks_off`` table was held.
* Report the number of losses with the line card's rail health.
* The count stops at 255, which reads as at least 255 losses since the last clear.
* ``rst_n`` clears the count, and software reloads every bank after it anyway. ``hresetn``
  keeps the count, and RDATA_EXT reads 0 after ``hresetn`` until the next command. An
  ``hresetn`` that cuts a COUNTERS with clear after the core has taken it loses the values
  returned with the clear, so after such a reset software treats banks 4 to 7 as lost, or
  compares POWER[1] with the map that it last set.
* A POWER_DOWN cut by ``rst_n``, or a POWER_UP sent while the power manager still acts on an
  earlier ``pm_sw_off_req``, can let the rail fall after the sequencer has started a power-up by
  itself. That fall counts, because banks 4 to 7 were powered when it came.

A low pulse of power good shorter than the two ``clk`` cycles that the power manager
guarantees may be missed by the synchronizer. It is then not counted, and banks 4 to 7 keep
whatever the rail left in them. A fall during a POWER_DOWN, before the off request rises,
counts, and the fall that ends the power-down does not.


Scan
----

The test ports are ``scan_en``, ``scan_mode``, ``scan_in[19:0]`` and ``scan_out[19:0]`` on the
south edge. Chain 2b+c is chain c of bank b, chains 16 to 18 hold the top's ``clk`` flops and
chain 19 its ``hclk`` flops. A chain holds at most about 2,000 flops and never mixes clocks.
Shift runs at 100 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` enables every clock
gate, releases the bank resets and holds ``pm_sw_off_req`` low. The ``scan_out`` bits of banks
4 to 7 pass their clamps only in ``scan_mode`` and only while power good is high. The clamp
enable flops, the power-good synchronizer and the reset synchronizers stay off the chains.

The partitions' chains are swapped and stitched by ``flow/lpm_bank/scan.tcl``, and the top's
own by ``flow/palila_lpm/scan.tcl``, after the first placement. The top's chains hold 1,363,
1,363, 1,361 and 428 flops (``clk``, ``clk``, ``clk``, ``hclk``; run R13), and each ends in an
AND with ``scan_mode``, so ``scan_out[19:16]`` read 0 outside test. The partitions' chains hold 1,564 and 1,563 flops. Chains 8 to 15 read 0
while power good is low. ``make palila_lpm-scan-sim`` shifts through all 20 chains of the routed
netlists.


What is signed off and what is not
----------------------------------

Run R13, one ``make signoff RELEASE=1`` from a clean checkout of commit 6144eda, built both
levels from the RTL to GDS and the top's supply layers on its routed database. It gave SIGNOFF
PASS on the partition and on the top that ships under the sign-off command's release bars, in
every mode, and every one of the project's own checks passed on its layout. Hand-off run H7 built
the views in R13's checkout. Points for chip integration, each with what was not checked:

* The SRAM is the platform's placeholder macro. It has a typical timing view only (figures that
  rest on it carry a 10% derate and are estimates), no layout (an empty cell in both GDS) and only
  Liberty power. The real macro's views and GDS must replace it, and the timing, power and drop
  figures must then be taken again.
* The kit has no DRC sign-off deck beyond the flow's. Sign-off ran that deck on 538 of the top's
  2,688 windows and 57 of the partition's 285, and judged no rule beyond those that stock blocks
  break (run R13). Whether the top's windows cover each kind of M9 pad and V8 array of the supply
  layers was not traced. It has no LVS deck either: sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and at the top it did not look inside the partitions.
* Sign-off proved each level equal to its RTL with ``scan_en`` and ``scan_mode`` low and the scan
  outputs left out, and 20 of the partition's 10,587 compare points rest on 20,000 random cycles
  rather than a proof. Its crossing check covers the structure only, and its power leaves glitch
  power out (run R13). The top was also proved equal to its synthesized netlist.
* Hold at the fast corner is +11.1 ps at the top's sign-off and +11.1 ps in flat timing of the
  whole hierarchy (``make flat-timing``, the top's own paths; +16.8 ps inside the partitions),
  both in run R13. Timed flat, the
  budgets' reference is the mean clock arrival over every flop, the partitions' included, so a
  chip flow that times the block flat should expect the port figures to shift.
* The worst slew after the slew ECO is 312.2 ps against 320 ps, at ``load_slew14569/A`` (run R13).
  Wires that cross the south row on M7 cannot take a repeater over the partitions.
* The 384 clamps (``g_return[b].g_switched.u_clamp.g_bit[i].u_and`` and
  ``u_scan_clamp.g_bit[i].u_and``, b = 4 to 7) and their 24 enable flops keep their RTL names
  and cells in the routed netlist, and each switched output drives its clamp with nothing between.
  They are marked don't-touch in the layout database, and ``sdc/palila_lpm_dont_touch.tcl``
  carries the mark for a chip flow that reads the netlist: one ``set_dont_touch`` for each of
  the 408 cells, written only when every clamp and flop is found by name, and read back in
  OpenROAD on the netlist, where every line marked one instance (run H7). Some enable flops have
  another threshold voltage than after synthesis, because placement repair runs before they are
  kept.
* No UPF reader on the build machine reads ``upf/palila_lpm.upf`` and resolves its RTL names.
  The router's reader reads the netlist UPF whole and finds all 25 isolation signals as nets of
  the routed netlist (run H7). No power-aware simulation has used either file. The four-state
  power-down run (``make netlist-power-x``) models the rail in the testbench.
* The partition's timing views, on which the top was built and signed off, are written on
  sign-off's parasitics and lie within 1.2 ps of the partition's own port timing. The top's views
  are within 15.1 ps of the top's own timing at every port and corner, and at most 4.6 ps
  optimistic, at ``pm_sw_off_req`` (run H7). No chip-level flow has read them.
* The resolved constraints name the top's reference flop of ``clk`` as the router picked it,
  which lies within 0.33 ps of the one that sign-off's own procedure picks (run H7).
* Every bump stands on one array of 50 um pitch (Floorplan and pins), so the nearest pair is
  50 um apart, centre to centre, with 16 um pads. The top's static drop from these bumps is
  0.869% ``VDD``, 0.888% ``VDD_SW`` and 1.135% ``VSS`` (run R13); it is static only, with ideal
  supplies at the 25 feed points of each bump, and the package's own resistance is not in it.
