Four-state power-down run from an unknown start
===============================================

The four-state run (``make netlist-power-x``) simulates the bench's power test on the routed top
with the routed partition in all eight places. Banks 4 to 7 lose their flops and rows while their
rail is off and drive unknowns at their pins. The run must show that no unknown reaches an
always-on flop or a top output, and the bench's scoreboard checks every result against its
brute-force longest match. This record covers the run on the layout of run T10, and the same
run on the release layouts of runs R6 and R9 at its end.

Cause
-----

Until now the top's flops started from seeded random values and the checks began at the first
``lkup_ready``. Started unknown, the run stopped at once on ``u_bank0.key_s5``, because the
broadcast registers are payload without reset and no lookup had loaded them yet. The run also
left out 6,312 flops (1,534 in each partition and 176 in the top) that load from the macros'
read data or from the S9 returns, because the macro model reads unknown on every cycle without a
read.

Fix
---

Every flop now starts unknown. Reset, the sweep of banks 0 to 3 and the first 200 lookup results
give the always-on flops their state, and the checks start at the next falling clock edge. That
is at 999 ns, in the cold start with power good late, so the first power-up of banks 4 to 7 is
checked too. From there every flop of the top and of banks 0 to 3 is checked 1 ps after each
falling edge of ``clk`` and ``hclk``, and so is every top output.

Registers that load with a valid are checked whenever their qualifier says that they hold data.
For a register that loads from the stage before (``loaded``), the qualifier is taken at the
falling edge before the rising edge that loads it. For one that loads together with its valid
bit (``valid``), it is taken at the check. A register whose qualifier is unknown is checked. No
flop is left out.

.. list-table::
   :header-rows: 1
   :widths: 24 28 10 38

   * - registers
     - qualifier
     - flops
     - why they may hold an unknown otherwise
   * - ``s6_data``, ``s6_syndrome`` of each sub-bank
     - ``s5_read``, loaded, so the macro was read in the cycle before
     - 1,024 a bank
     - load only after a read, unknown from power-on until the sub-bank's first read
   * - ``s7_winner``, ``s7_length``, ``s7_next_hop``, ``s7_corrected``, ``s7_uncorrectable``
     - ``s6_lookup``, loaded
     - 372 a bank
     - load only when a lookup leaves S6, from the read data
   * - ``s7_fill_word``, ``s7_count``
     - ``s6_update``, loaded
     - 138 a bank
     - load when an update leaves S6, from the read data and the update arguments
       (``s7_count`` on every cycle, read only with ``s7_count_load``)
   * - ``update_op``, ``update_bucket``, ``update_prefix``, ``update_length``, ``update_slot``,
       ``update_data`` of the partition
     - ``s5_update``, ``s6_update`` or ``s7_update`` of either sub-bank, valid
     - 116 a bank
     - load only with an update request to that bank, unknown until its first one
   * - victim ``prefix``, ``length``, ``next_hop``, ``owner`` of each entry
     - the entry's ``valid``, valid
     - 1,056
     - written only when the entry is taken
   * - victim length ``order`` of each pair of entries
     - both entries' ``valid``, valid
     - 120
     - written with either entry, from the other's length
   * - ``u_arbiter.req_op``, ``u_arbiter.req_bucket`` of each sub-bank
     - the sub-bank's ``req_valid``, valid
     - 176
     - sub-banks 8 to 15 get no request until banks 4 to 7 are on in the eight-bank map
   * - ``return_length_q``, ``return_next_hop_q`` of each bank
     - the bank's bit of ``u_arbiter.tag_mask_stage[8]``, loaded
     - 176
     - load only under the probe mask, unknown for banks 4 to 7 until their first probe

The patterns and qualifiers are in ``scripts/netsim_lists.py``. It also finds the clamps of banks
4 to 7 from the banks' output pins, through buffers, and their enable flops by name behind the
clamps' other input (4 to 6 enable nets a bank on this layout). A qualifier flop that is missing
stops the lists, and a payload register that no pattern matches is checked at every edge.

Results
-------

============================================  ==========================  ==========================
figure                                        before (seeded top)         after (unknown start)
============================================  ==========================  ==========================
start of the top's flops                      random, seed 1              unknown
checks start                                  262.6 ns, at lkup_ready     999.0 ns, after 200 results
always-on flops checked at every edge         10,675                      8,859
flops checked with a qualifier                none                        8,128
flops left out                                6,312                       none
clock edges checked                           109,054                     107,905
qualified checks, of them in banks 0 to 3     -                           65,450,798, 62,103,219
results checked after the start               -                           18,443
unknown seen                                  0                           0
run time, one thread, side by side            7 min 55 s                  8 min 11 s
============================================  ==========================  ==========================

The two runs in the last row ran together on a machine loaded to about 10 of its 15 cores. The
new run alone took 429 to 475 s, and with ``--threads 4`` it took 8 min 11 s, so the make file
keeps one thread. From the log::

    BENCH PASS
    rail off 3 times for 3941 ns, 87864 flop states made unknown; 1303 lookups taken while off,
      402 hits on routes of banks 4 to 7 while off and 3060 after the reload
    checks from 999 ns after 200 results: 107905 clock edges over 8859 always-on flops and 92
      output bits, 8128 qualified flops checked 65450798 times (62103219 in banks 0 to 3),
      18443 results checked, 0 unknown
    NETSIM PASS

The bench counted 18,652 lookups and 18,643 results over 74,389 cycles and 529 commands.

Bad inputs
----------

``make netlist-power-x-fault`` runs three bad inputs, each from the first check on, and each run
must stop on the check's own report. All three did, in 24 s together.

- ``+clamps_open`` forces the clamps of ``u_bank4`` to pass its outputs while its rail is off::

      UNKNOWN  output scan_out[8] at 998638 ps

- ``+rows_lost`` makes every row of ``u_bank0`` unknown and leaves its flops alone. The next
  read of sub-bank 1, two cycles later, put 512 unknowns into its S6 registers::

      UNKNOWN  u_bank0.g_subbank[1].u_subbank.s6_data[0]$_DFF_P_ (qualified) at 1000524 ps

- ``+late_rail`` brings the rail of ``u_bank4`` back 100 ns after power good rises. The clamps
  opened 20 cycles after power good, and the sweep wait took the bank's unknown init done::

      UNKNOWN  done_q[4]$_DFF_P_ at 1792614 ps

We also ran the whole test with only the 94 return clamps of ``u_bank4`` forced open and its
scan-out clamps left alone. It passed with no unknown, because the top listens to a bank only
inside its probe mask, its update's target and its sweep wait, and none of these is open while
the rail is off. So this run cannot find a missing return clamp, only unknowns that the top
takes in while it listens to a bank, as with ``+late_rail``.

Power steps
-----------

The run prints the time from each POWER_DOWN or POWER_UP command (the end of its write on the
bus), each edge of ``pm_sw_power_good`` and each release of ``rst_n`` to each step that follows,
as ``FIGURE power_step`` lines. The clamps count as open or closed when every clamp-enable flop
that the lists found is 1 or 0, and bank reset and init done are read at the pins of ``u_bank4``
to ``u_bank7``. A command's lines wait for its result in STATUS, and the five refused power
commands of the test printed none. Cycles are ``clk`` rising edges at 0.943 ns, and the netlist
runs without delays. The bench's power manager answers 800 ns after each edge of
``pm_sw_off_req``.

====================================================  ===========  ================
from, to                                              cycles       ns
====================================================  ===========  ================
POWER_DOWN, clamps closed and bank reset asserted     13 to 18     11.3 to 17.0
POWER_DOWN, ``pm_sw_off_req`` high                    17 to 23     16.0 to 22.0
POWER_UP, ``pm_sw_off_req`` low                       15           14.0
power good rise, clamps open and bank reset released  20           18.0 to 18.6
power good rise, init done of banks 4 to 7            278          261.3 to 261.9
POWER_UP, clamps open (power manager included)        883          832.4
POWER_UP, init done (power manager included)          1,141        1,075.7
power good fall without a request, clamps closed      3            2.3 to 2.4
power good fall without a request, bank reset         4            3.3
``rst_n`` release, ``lkup_ready`` back                264          248.2 to 248.3
``rst_n`` release with power good high, clamps open   20           18.2
``rst_n`` release with power good high, init done     278          261.5
====================================================  ===========  ================

The spread after POWER_DOWN is the wait in DOWN_MAP for probes in flight to banks 4 to 7.
``lkup_ready`` does not fall in a power sequence, because lookups use the four-bank map meanwhile,
and it falls whenever the queue is full, so its return is only timed from a release of ``rst_n``.

Not checked
-----------

- The reset, the sweep and the first 200 lookups of the cold start are not checked, since they
  give the flops their state.
- A rail that collapses without an off request is not modelled, as before.
- The top's qualified registers are found by their RTL names (``u_update.u_victim``,
  ``u_arbiter.req_op``, ``u_arbiter.req_bucket``, ``return_*_q``, ``u_arbiter.tag_mask_stage``),
  and the clamp enables by ``clamp_enable`` in their names. A renamed register is checked at
  every edge and would be reported unknown, and a renamed qualifier or enable stops the lists.
- The steps are timed in a netlist without delays, on the bench's clocks and power manager.

Run R6, the release layout
--------------------------

``make netlist-power-x`` ran in ``make signoff`` of run R6 on the routed netlists of both levels,
after the post-freeze changes (broadcast register copies, split clamp enables, the new hash) and
the ECO stage. It passed in 482 s, and so did its faults::

    lookups 20701, results 20693, hits 14818, exact latency 1125, uncontended 59, across a change 18
    rail off 6 times for 4445 ns, 163176 flop states made unknown; 1299 lookups taken while off
    checks from 1008 ns after 200 results: 163065 clock edges over 9379 always-on flops and 92
        output bits, 8128 qualified flops checked 70064965 times (66350877 in banks 0 to 3),
        20493 results checked, 0 unknown
    NETSIM PASS

The steps are printed in ``clk`` edges, where the bench's power-step run (PS1) divides the time
in ns by the period: 264 edges from the release of ``rst_n`` to ``lkup_ready`` (248.2 ns, 263.2
periods) and 278 edges from a rise of power good to init done (261.4 ns). What is not checked is
as listed above for T10.

Run R9, the layout of release 1.1
---------------------------------

``make netlist-power-x`` ran in ``make signoff`` of run R9 on the routed netlists, whose top was
built against the partitions' views on sign-off's parasitics. The RTL and the bench's power test
are as in R6 (only the ecc test changed), and the run printed the same figures. It passed in 560 s, and so did its fault::

    lookups 20701, results 20693, hits 14818, exact latency 1125, uncontended 59, across a change 18
    checks from 1008 ns after 200 results: 163065 clock edges over 9379 always-on flops and 92
        output bits, 8128 qualified flops checked 70064965 times (66350877 in banks 0 to 3),
        20493 results checked, 0 unknown
    NETSIM PASS

Run R10, the ECO of release 1.2
-------------------------------

``make netlist-power-x`` ran in ``make signoff`` of run R10 on the ECO's routed netlist and the
partition's, with the patched copy's bench and ``+rail_loss_count``, which reads the loss count
through COUNTERS after each step of the power test and compares it with the values that the
reference model gives for the same steps. It passed in 535 s, and so did its fault::

    rail losses read after each step: 0 0 1 1 3 9
    lookups 20729, results 20721, hits 14840, exact latency 1125, uncontended 58, across a change 18
    checks from 1008 ns after 200 results: 163448 clock edges over 9411 always-on flops and 92
        output bits, 8128 qualified flops checked 70138687 times (66419979 in banks 0 to 3),
        20521 results checked, 0 unknown
    NETSIM PASS

The always-on flops are 32 more than in R9, the ECO's new registers among them, and none was
unknown after reset. The harness drops the rail six times, at the requested power-downs; at an
unrequested loss it lowers power good and keeps the rail, as it did before the ECO, so the run
checks the count and the always-on logic but not banks 4 to 7 collapsing at such a loss. The
directed cases of the bench's power test run only on the RTL.
