Functional ECO: count of unrequested rail losses
================================================

Release 1.2 adds an 8-bit count of unrequested losses of ``VDD_SW`` to the released block
(specification, power sequencer). The change is made as a block owner makes one after the
tape-out data has been handed over. Release 1.1's RTL, bench, scripts and make targets stay as
they are, and ``make`` still rebuilds its databases. The RTL and test changes are one patch,
``eco/rail_loss_count.patch``, which make applies to a copy in ``build/eco/src``. The ECO is a
script on release 1.1's routed top, ``flow/palila_lpm/eco_rail_loss.tcl``, with its own sign-off
configuration ``signoff/palila_lpm_eco.toml``. ``lpm_bank`` is not touched.

This ECO is not metal-only. Release 1.1's base holds no spare cells, so the 32 new registers and
their gates go into free sites of the placement rows, where they change the base layers (the
cells, fill and the M1 pins and wires among them). Every cell of release 1.1 keeps its place.


How the ECO is built
--------------------

- Synthesis of the patched RTL, exactly as the release's top, gives the new registers under
  their RTL names.
- ``scripts/eco_cones.py`` takes the fan-in cone of each new register, and of the changed
  outputs ``hrdata[31:24]``, from that netlist. A cone ends at a register that the routed top
  already holds under the same name, or at a partition pin or input port. It gives 32 registers
  and 147 gates.
- The ECO session reads release 1.1's final database, removes the fill, and adds the cells and
  their connections. Each changed output keeps its output buffer, whose input moves to the new
  cone, and the old cone's gates that then drive nothing are removed (27).
- New cells start at the mean place of what they connect to and are legalized with every kept
  cell locked. Each new register hangs on the clock net of the nearest kept register that the
  patched netlist clocks from the same net or from a clock gate with the same enable, so it
  takes a leaf of the existing tree and no clock gate is added.
- Each new register vector is spliced into a scan chain of its own clock, ahead of the nearest
  scan flop on that clock, and takes that flop's scan enable. The session logs the top's four
  chain lengths as the stitch does.
- Repair runs with every kept cell and untouched net held, so it can only size new cells and
  buffer changed nets. It added 59 hold buffers at the new registers.
- The nets whose pins changed lose their wires, and the incremental global route and the
  detailed router route them again. Fill goes back in, and the GDS is merged as the top's.


Runs
----

ECO1 took the patch in which COUNTERS also loaded the low 13 bits of ``cmd_rdata_ext`` with
zeros. Sign-off's equivalence check failed::

    FAIL  equiv        5 of 6 items passed
            fail registers: 13 of 4515 registers' next states differ from the synthesised netlist:
            u_update.cmd_rdata_ext[0], u_update.cmd_rdata_ext[10], ...

The patch had changed those registers' next-state function (from any state, not only from
reachable ones), and the ECO had not taken their cones. COUNTERS now loads only
``cmd_rdata_ext[20:13]``, which leaves bits 12 to 0 as release 1.1 has them (they are 0 from the
command's start in any case). The same run's frozen check failed on the 27 removed gates, which
the configuration now lists under ``except`` with the reason.

ECO2, on the corrected patch and release 1.1's database from run R9, passed equivalence with the
patched netlist, the RTL check, slack, electrical, clocks, routing and the timing checks, with
only the frozen check failing on the 27 removed gates. A second session on the same inputs gave
the same DEF byte for byte. It took under two minutes, and the detailed route 12 s.

ECO3 is ``make eco-gds THREADS=8`` in a checkout whose build held run R9's files, followed by a
whole sign-off run of the ECO's configuration with ``--record``, which wrote the ECO's row of
``runs/signoff.csv``. Only the ECO's copy, synthesis, cones, layout and GDS were made again. The
layout equals ECO2's but for the tool's header line, and its detailed route took 9 s. The patch
then held the RTL part alone (commit d19d3ae), so ECO3's bench, coverage and mutants ran the
release's testbench on the patched RTL: mutant 5 (``count_lost[1]`` stuck at 1 in the
saturation test) survived there, 28 of 30, and the bench's new cases caught it in R10. The
recorded figures are the layout's and the workload's, which the new cases do not change, and R10's
record check passed all 17 of its items.

=====================  ==================  ==================
figure                 release 1.1 (R9)    ECO3
=====================  ==================  ==================
setup, func, SS        +78.2 ps            +78.3 ps
setup, func, FF        +300.8 ps           +299.6 ps
setup, shift, SS       +720.4 ps           +716.7 ps
hold, func, SS         +55.6 ps            +55.6 ps
hold, every mode, FF   +20.4 ps            +20.4 ps
clock skew             64.6 ps             64.7 ps
timed endpoints        31,621              31,813
cells (placed)         28,763              28,974
cell area              4,295.8 um2         4,321.2 um2
wire length            610,866 um          612,164 um
top SLVT share         17.1%               16.9%
=====================  ==================  ==================

The frozen check's figures against the goals that the specification derives:

=================  ======  ========
figure             ECO3    goal
=================  ======  ========
cells_added        238     250
cells_removed      27      30
cells_moved        0       0
nets_rerouted      433     500
=================  ======  ========

The 238 cells are the 32 registers (scan flops), the 147 copied gates and the 59 hold buffers.
The session rerouted 335 nets. Sign-off counts 433, which includes the neighbours whose wires
the router moved.

The chains grew from 1,348, 1,348, 1,346 and 403 flops to 1,348, 1,364, 1,354 and 411, and the
scan shift simulation passed through all 20 chains of the ECO's netlist. The floorplan and scan
check found 4,477 of 4,477 top scan flops on the chains and the 384 clamps by name.
