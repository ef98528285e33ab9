Palila-LPM specification
========================

Palila-LPM is the IPv4 longest-prefix-match front end of the line-card ASIC. A lookup brings
a 32-bit destination and a 12-bit handle. Six hash units, one per length group, each pick one
bucket, and the buckets are read from eight SRAM bank partitions. A 16-entry victim table in
flops holds the routes that did not fit in their bucket. The longest hit leaves with its
16-bit next hop, its length and the handle, in order, 11 core cycles after the lookup was
taken when its probes do not collide.

The block is built in ASAP7 for a core clock of 1.06 GHz (943 ps). Banks 4 to 7 are on the
externally switched supply ``VDD_SW``. With them off the table folds onto banks 0 to 3 and
the block keeps working at half the capacity. Software changes the table through an
AHB-Lite slave on the 500 MHz fabric clock.

The ports, registers, commands and result codes, and the outcome wherever two requests meet,
are given in the Palila-LPM interface document. The reference model in ``model/`` is
bit-exact to this specification.


Structure
---------

The top ``palila_lpm`` holds the lookup path, the update engine, the power sequencer and
the AHB slave. The bank partition ``lpm_bank`` is hardened once and placed eight times as
``u_bank0`` to ``u_bank7``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - unit
     - level
     - clock
     - content
   * - ``lpm_lookup_in``
     - top
     - clk
     - input registers, credit counter, hop stage, six hashes, four-entry queue
   * - ``lpm_hash`` (x6 in the hop stage, and the update engine's own)
     - top
     - clk
     - substitution-permutation hash of one length group
   * - ``lpm_arbiter``
     - top
     - clk
     - four-bank map, conflicts, pending mask, grants, stall, request registers, tag
       pipeline
   * - ``lpm_victim``
     - top
     - clk
     - 16 entries in flops, compared in parallel with the key
   * - ``lpm_merge``
     - top
     - clk
     - longest match over a lookup's returns and its victim result
   * - ``lpm_update``
     - top
     - clk
     - table commands, copy expansion, victim ownership, counters
   * - ``lpm_power_ctrl``
     - top
     - clk
     - power sequencer, clamp enable, clock stop, bank reset of banks 4 to 7
   * - ``lpm_ahb``
     - top
     - hclk
     - AHB-Lite slave, registers, command and status crossing
   * - ``lpm_bank``
     - partition
     - clk
     - input flops, two ``lpm_subbank``, result merge, init sweep, output flops
   * - ``lpm_subbank``
     - partition
     - clk
     - four macros, SEC-DED correction, compare, longest select, read-modify-write

The SRAM macro, the clock gate, the synchronizers and the isolation clamps are reached only
through the wrappers ``lpm_sram``, ``lpm_clock_gate``, ``lpm_sync``, ``lpm_group_sync``,
``lpm_reset_sync`` and ``lpm_iso_clamp``.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 44 10 20

   * - interface
     - side
     - ports
     - clock
     - budget (func, banks_off)
   * - lookup
     - west
     - ``lkup_valid``, ``lkup_ready``, ``lkup_dest[31:0]``, ``lkup_handle[11:0]``
     - clk
     - 380 ps in and out
   * - result
     - east
     - ``res_valid``, ``res_hit``, ``res_next_hop[15:0]``, ``res_length[5:0]``,
       ``res_handle[11:0]``
     - clk
     - 470 ps out
   * - AHB-Lite
     - south
     - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - hclk
     - 900 ps in and out
   * - power manager
     - south
     - ``pm_sw_off_req``, ``pm_sw_power_good``
     - hclk (``pm_sw_off_req``), none (``pm_sw_power_good``)
     - 900 ps out; ``pm_sw_power_good`` is an asynchronous level, synchronized into ``clk``
       and bounded to one ``clk`` period with no budget
   * - clocks and resets
     - south
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``
     -
     - resets asynchronous
   * - test
     - south
     - ``scan_en``, ``scan_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - clk, hclk
     - 30% of the period

The result port has no ready because the forwarding logic always accepts it. Inputs are
driven by ``BUFx2_ASAP7_75t_R``, and outputs see 4 fF on the west side, 10 fF on the east
side and 6 fF on the south side. In ``shift`` every port has 3.0 ns in and out against the
10 ns clocks, and every output drives 6 fF.


Length groups and hashes
------------------------

Routes of length /8 to /32 are stored. Software expands shorter routes to /8. The lengths
are split into six groups, and each group is hashed on its longest length.

.. list-table::
   :header-rows: 1

   * - group
     - lengths
     - hashed bits H
     - copies of the shortest length
   * - 0
     - /8 to /12
     - 12
     - 16
   * - 1
     - /13 to /16
     - 16
     - 8
   * - 2
     - /17 to /20
     - 20
     - 8
   * - 3
     - /21 to /24
     - 24
     - 8
   * - 4
     - /25 to /28
     - 28
     - 8
   * - 5
     - /29 to /32
     - 32
     - 8

The hash of group g takes the leading H bits of the destination through three substitution
layers, with a bit permutation between them, and folds the result into 12 bits:

.. code-block:: text

   x    = dest >> (32 - H)                 H bits, N = H / 4 nibbles, nibble i = x[4i+3:4i]
   y    = S(P(S(P(S(x)))))                 H bits
   c0   = y[11:0]    c1 = y[23:12]    c2 = y[35:24]    with y zero-extended to 36 bits
   h    = rotl12(c0, g) ^ rotl12(c1, (g + 5) % 12) ^ rotl12(c2, (g + 9) % 12)
   bank = h[11:9]    sub_bank = h[8]    bucket = h[7:0]

S replaces every nibble of its input with the 4-bit S-box of PRESENT (ISO/IEC 29192-2):

.. list-table::
   :header-rows: 1

   * - in
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - A
     - B
     - C
     - D
     - E
     - F
   * - out
     - C
     - 5
     - 6
     - B
     - 9
     - 0
     - A
     - D
     - 3
     - E
     - F
     - 8
     - 4
     - 7
     - 1
     - 2

P moves bit j (0 to 3) of nibble i to bit lane[j] of nibble (i + offset[j]) mod N, wrapping
within the H bits. Each group has its own offsets and lanes, and the wiring after the first
layer (P1) can differ from the one after the second (P2):

.. list-table::
   :header-rows: 1

   * - group
     - P1 offsets
     - P2 offsets
     - P1 lanes
     - P2 lanes
   * - 0
     - 0, 1, 2, 0
     - 0, 1, 2, 0
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - 1
     - 0, 3, 3, 3
     - 0, 3, 3, 3
     - 0, 3, 2, 1
     - 0, 3, 2, 1
   * - 2
     - 0, 2, 2, 2
     - 0, 1, 1, 1
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - 3
     - 0, 3, 3, 3
     - 0, 3, 3, 3
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - 4
     - 0, 5, 0, 2
     - 0, 1, 1, 4
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - 5
     - 0, 4, 5, 3
     - 0, 5, 4, 5
     - 3, 1, 0, 2
     - 3, 2, 1, 0

The entries are listed for j = 0 to 3. The wiring was chosen so that a block of 256 routes
that runs through any two adjacent nibbles of x spreads over the buckets nearly as if drawn at
random. A plain rotation (bit j to nibble i + j) leaves blocks that vary a middle byte, such
as one host per /24 over a whole /16, with three times the random number of shared buckets.
The layers are one-to-one on the H bits, so group 0 spreads the 4,096 /12 prefixes over the
4,096 buckets.
In hardware the S-box is a 4-input table and P is wiring. The six hashes keep their place
between the S1 hop registers and the S2 registers, so the latency does not change.

The layers are there because an XOR hash is linear. Under a linear hash the routes of an
aligned block (the four /24s of a /22, the 64 hosts of a /26, the copies of a short route)
always fill the same set of buckets, two blocks share that set whole or not at all, and
spills come in blocks (see Capacity). After the layers an aligned block lands on buckets
that behave as if drawn at random. Two layers are not enough. When one nibble of x runs
through all its values, every S-box of the second layer sees a single changing bit, and the
16 hosts of a /28 fill an affine set again.

For example, 10.1.2.3 in group 3 gives x = 0x0A0102. S gives 0xCFC5C6 and P1 0x4D6DEC, the
second S gives 0x97A714 and P2 0x71497A, and the third S gives y = 0xD59EDF. Then
h = rotl12(0xEDF, 3) ^ rotl12(0xD59, 8) = 0x6FF ^ 0x9D5 = 0xF2A, which is bank 7, sub-bank 1,
bucket 0x2A. Fixed vectors for all six groups are kept in the model's tests.

The sub-bank number used by the arbiter is ``bank * 2 + sub_bank`` (0 to 15). In the
four-bank map ``bank[2]`` is forced to 0, so a bucket of bank k+4 folds onto the same
sub-bank and bucket of bank k.

An entry with prefix P and length L matches destination d when L is at most 32 and the
leading L bits of d and P agree. A stored length above 32 never matches. A lookup probes one
bucket per group, six in all, under the map in force when the lookup enters the issue
register (S2).


Copies
------

A route of length L in a group hashed on H bits is stored as 2^(H-L) copies, one for each
H-bit prefix that it covers. Copy i has the hashed prefix ``P | (i << (32 - H))``, so the
copies are numbered by the free bits between L and H in increasing order. Every copy holds the
route's own prefix and length, so every destination that the route covers probes a bucket
that holds it. A /21 route becomes 8 copies and a /8 route 16.

The copies of a route are hashed like any other destinations, so they spread over the banks
and sub-banks, and a /21 route usually has copies in both rows of partitions. In groups 4 and
5 two copies of one route can also land in the same bucket, while the wiring of groups 1 to 3
always keeps them apart. The second copy then finds the route already in
the row, or in the victim table with the same owner, so the route takes one entry there. The
four-bank map can bring a copy of bank k+4 and a copy of bank k into one bucket in the same
way.

Because the copies spread, a route is whole in the four-bank map only when it was also
written with ``four_bank``. Otherwise its copies in banks 0 to 3 still answer there and
those of banks 4 to 7 do not, so part of its range misses it. Under the XOR hash such a
route was present or absent as a whole.

Insert and delete expand the route themselves and handle the copies in the order given in
the update engine section. At most four routes of one group cover a given H-bit prefix (five
in group 0), one of each length, so routes nested in one prefix never overfill a bucket.


Buckets and code words
----------------------

Each sub-bank has 256 buckets. A bucket is one 512-bit row across the four 256x128 macros of
its sub-bank, at the bucket's address. Macro m holds row bits [128m+127:128m]. The row holds
eight 64-bit code words. Word i is at row bits [64i+63:64i], so macro m holds words 2m and
2m+1. A bucket holds ``ENTRIES`` routes, a parameter of ``lpm_bank`` that is 8 in this build
(a row holds eight words). Only words 0 to ``ENTRIES``-1 are used, and the others are written
zero.

.. list-table:: Word data, 56 bits
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - valid
   * - [6:1]
     - length
   * - [38:7]
     - prefix (bits below the length are zero)
   * - [54:39]
     - next hop
   * - [55]
     - spill bit

The bucket's spill count is the number of its routes held in the victim table. Bit i of the
count (i = 0 to 4, count 0 to 16) is stored in the spill bit of word i, so the count is
protected by the code like the rest of the row. Filling or clearing a word keeps its spill
bit, so the count changes only where the update rules below say so.

Each word is a SEC-DED (64,56) Hsiao code word. Bits [55:0] are the data and bits [63:56]
the check bits. Column j of the code (j = 0 to 55) is the j-th 8-bit value of weight 3 in
increasing numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13, and so on to 0xE0). Check bit k is the
XOR of the data bits whose column has bit k set. The all-zero word is a valid code word and an
empty entry, so a swept row is an empty bucket.

Decoding forms the syndrome s as the stored check bits XOR the check bits of the stored
data.

* When s is 0 the word is clean.
* When s equals column j, data bit j is flipped and the word is corrected.
* When s has weight 1 a check bit is wrong. The data is good and the word counts as
  corrected.
* Any other s is uncorrectable. Every double error lands here, because two columns of
  weight 3, or a column and a check bit, never give a syndrome of weight 0, 1 or 3.


Lookup pipeline
---------------

A lookup accepted on edge n gives ``res_valid`` from edge n+11 when its six probes go to six
different sub-banks. The limit is 12 cycles, so one edge is kept spare for the first path
that placement cannot close. Each extra issue cycle of a lookup delays its result by one
cycle, and results stay in order because lookups issue in order and every return has the
same latency.

.. list-table::
   :header-rows: 1
   :widths: 12 8 26 54

   * - stage
     - edge
     - place
     - work
   * - S0 IN
     - n
     - top, west end of the strip
     - input registers, credit counter for ``lkup_ready``
   * - S1 HOP
     - n+1
     - top, strip centre
     - plain flop-to-flop crossing, six hashes under the eight-bank map, then the four-entry
       queue, which keeps each lookup's targets (bypassed when empty)
   * - S2 ISSUE
     - n+2
     - top, strip centre
     - targets under the map in force, pairwise sub-bank conflicts, pending mask
   * - S3 REQUEST
     - n+3
     - top, strip centre (requests) and the foot of each column (broadcast copies)
     - granted requests for each of the 16 sub-banks, and the key and update payload in one
       copy for each column of two banks
   * - S4 BCAST
     - n+4
     - partition input flops
     - key and requests cross to the partitions
   * - S5 SRAM
     - n+5
     - macros
     - address and enable latched by the macro
   * - S6 ECC
     - n+6
     - partition
     - macro data straight into SEC-DED correction
   * - S7 MATCH
     - n+7
     - partition
     - compare of each entry with the key
   * - S8 SELECT
     - n+8
     - partition output flops
     - longest hit of each sub-bank, then of the two
   * - S9 RETURN
     - n+9
     - top merge input flops
     - clamps for banks 4 to 7, wire to the strip centre
   * - S10 MERGE
     - n+10
     - top, strip centre
     - longest of the eight returns, the lookup's earlier cycles and the victim result
   * - S11 OUT
     - n+11
     - top, east end of the strip
     - result registers on ``res_``

On a miss ``res_hit``, ``res_next_hop`` and ``res_length`` are 0.

Ties between hits of equal length can only come from a table with the same route stored
twice. The hardware resolves them as follows.

* In a row the lower word wins, and in a partition sub-bank 0.
* Between banks the lower bank wins, in one issue cycle and across issue cycles alike.
* Between returns of one bank in different issue cycles the earlier one is kept.
* The victim table wins only when strictly longer than every bank's hit, and in the table
  the lower index wins.


Issue and arbitration
---------------------

Lookups issue one at a time. The S2 register holds the lookup being issued, its six targets
and its pending mask. Every cycle each pending probe p is granted when no lower-numbered
pending probe of the same lookup targets the same sub-bank and the update engine has not
reserved that sub-bank. Stall is the OR of the pending probes that were not granted. The
granted requests are registered in S3, one set for each sub-bank. The key and the update
payload (prefix, length, slot and data, 137 bits) are registered in S3 in one copy for each
column of two banks, so copy c (``u_arbiter.g_column[c]``) feeds banks c and c+4. The four
copies load in the same cycle from the same S2 and update-engine registers, so they are always
equal and the latency does not change. Each copy is placed in the strip at the foot of its
column, under the partitions' request pins. It reaches the south bank straight up and the
north bank on M7 over the south one, so no flop drives wires to all eight partitions.

The six hashes run on the S1 hop registers under the eight-bank map, and every queue entry
keeps its lookup's targets. When a lookup enters S2, the four-bank map, if it is in force,
clears the top bank bit of each target, and the pairwise sub-bank conflicts are computed and
registered with the targets. The map of that cycle serves all six probes and every issue
cycle of the lookup, and the S2 copy of it tells the sequencer when the four-bank map has
reached issue. The loop from grant to stall is therefore a few gates. The stall drives the
enable of the S2 registers' clock gate (enabled when there is no stall and S2 or the queue
head holds a lookup) rather than a mux in front of every flop.

The queue holds up to four lookups between S1 and S2. ``lkup_ready`` comes from a west-end
flop fed by a counter of four credits. A credit is taken when a lookup is accepted. It is
returned when the queue hands an entry to S2, registered once at the centre and added to the
counter on the next edge. The round trip is three cycles, so four credits sustain one lookup
per cycle and the queue never overflows. No stall path crosses the die.

``lkup_ready`` is low while the core is in reset and until banks 0 to 3 have finished their
sweep. The power-up sweep of banks 4 to 7 does not hold it, because lookups use the four-bank
map until software sets the eight-bank map.

The victim table is compared with the key when the lookup enters S2, and its registered
result joins the lookup at S10. The tag pipeline carries, for each issue cycle, a valid bit,
a last bit, the handle and the mask of banks probed. The merge keeps the longest match over
all issue cycles of the lookup and writes S11 after the last one.


Throughput
----------

With random destinations the six probes behave as independent draws over the sub-banks.
The issue cycles of a lookup are the most probes that land on one sub-bank.

.. list-table::
   :header-rows: 1

   * - mode
     - sub-banks
     - cycles per lookup
     - target
   * - all banks on (``func``)
     - 16
     - 1.727
     - 2.0
   * - ``banks_off``
     - 8
     - 2.184
     - 3.0

These figures come from the cycle model of the front end (credits, queue, S2 and grants) in
``model/lpm_model.py``, over 20,000 random destinations offered every cycle, run by
``model/capacity.py`` with seed 1. They do not depend on ``ENTRIES``. The testbench's
workload and ``banks_off`` runs print ``FIGURE cycles_per_lookup`` and
``FIGURE cycles_per_lookup_banks_off`` from the RTL.


Capacity
--------

There are 16 x 256 = 4,096 buckets with all banks on and 2,048 in ``banks_off``, so 32,768
and 16,384 entries at ``ENTRIES`` = 8. A table is full when an insert needs a seventeenth
victim entry. We state capacity as the route count at which 1% of random trials have had an
insert refused, inserting routes one at a time into an empty table.

.. list-table:: Routes at 1% refused inserts (1,000 trials, seed 1)
   :header-rows: 1

   * - table
     - entries per route
     - on, 6
     - on, 7
     - on, 8
     - off, 6
     - off, 7
     - off, 8
   * - random /24
     - 1.00
     - 6,681
     - 8,632
     - 10,500
     - 3,769
     - 4,753
     - 5,820
   * - clustered /24 (whole /22s)
     - 1.00
     - 6,698
     - 8,567
     - 10,441
     - 3,720
     - 4,732
     - 5,759
   * - dense /32 host pools
     - 1.00
     - 6,457
     - 8,331
     - 10,231
     - 3,623
     - 4,658
     - 5,667
   * - strided /32 hosts (x.y.z.1, whole /16s)
     - 1.00
     - 6,629
     - 8,348
     - 10,375
     - 3,563
     - 4,551
     - 5,703
   * - second-octet /24 (a.z.b.0, every z)
     - 1.00
     - 6,578
     - 8,278
     - 10,317
     - 3,204
     - 4,060
     - 5,260
   * - mixed
     - 2.25
     - 2,929
     - 3,724
     - 4,620
     - 1,644
     - 2,096
     - 2,560
   * - mixed, counted in entries
     -
     - 6,592
     - 8,496
     - 10,445
     - 3,749
     - 4,741
     - 5,797
   * - random /24, buckets drawn at random
     - 1.00
     - 6,696
     - 8,551
     - 10,353
     - 3,787
     - 4,741
     - 5,696
   * - clustered /24, XOR hash
     - 1.00
     - 5,849
     - 7,233
     - 8,881
     - 3,313
     - 4,029
     - 4,965
   * - dense /32 host pools, XOR hash
     - 1.00
     - 4,369
     - 5,713
     - 7,249
     - 2,449
     - 3,665
     - 4,241

The column headings give the mode and ``ENTRIES``. Each trial fills one table and counts it
under both maps. The tables are built as follows.

* The random table has distinct random /24 routes in random order.
* The clustered table has whole /22s at random places, each inserted as its four /24
  routes in a row.
* The host-pool table has whole /26 pools at random places, each inserted as its 64 host
  routes in a row.
* The strided host table has one /32 route x.y.z.1 for every z of whole /16s at random.
* The second-octet table has the /24 routes a.z.b.0 for every z, with a and b at random.
* The mixed table has distinct random prefixes with lengths drawn from /24 50%, /22 and /23
  10% each, /20 and /21 5% each, /16 4%, /19 3%, /17 and /18 2% each, /15 and /29 to /32 1%
  each, /13, /14 and /25 to /28 0.5% each, and /8 to /12 0.2% each.
* The reference row gives each route a bucket drawn at random, which is the best a hash can
  do.
* The last two rows load the clustered and host-pool tables through the XOR hash that the
  present hash replaced, which is the fold above applied to x itself.

At ``ENTRIES`` = 8 every table of one entry per route holds 10,200 to 10,500 routes with all
banks on and 5,260 to 5,820 in ``banks_off``, close to buckets drawn at random (10,353 and
5,696). The mixed table holds 4,620 routes, because its routes take 2.25 entries each. A /21
route is stored as 8 copies and a /22 as 4, and the copies fill the buckets like routes of their
own. Counted in entries the mixed table holds 10,445, as much as the others. Under the XOR hash
the clustered and host-pool tables spill in blocks and hold only 8,881 and 7,249 routes. The
second-octet table is the weakest in ``banks_off`` at six and seven entries (3,204 and 4,060
against 3,787 and 4,741 drawn at random).

Run ``python3 model/capacity.py`` to reproduce the throughput and capacity tables. It takes
about 110 s on one core.


Update engine
-------------

The update engine runs one command at a time. It computes every bucket with its own copy of
the hashes, and each change to a row is one read-modify-write (RMW) of that row in its
partition. The partition operations are listed in the interface document.

The engine computes the target (bank, sub-bank, bucket) of each copy under the command's
map. That is the four-bank map when the command's ``four_bank`` flag is set and the
eight-bank map otherwise. Its hashes take a registered copy of the hashed address, so a
target takes two cycles. Banks 0 to 3 are always on. Banks 4 to 7 are on only in the
sequencer state ON, where their clamps are open and their sweep is done. When banks 4 to 7
are off as the command starts, every copy's target is checked before any row is touched,
and a command with a target among them ends with BANK_OFF and nothing is written.
ENTRY_READ, ENTRY_WRITE and FLIP name one bank and are checked the same way.

Under the eight-bank map the engine handles a route's copies in two passes, first those
whose target is in banks 4 to 7, then those in banks 0 to 3, each pass in increasing copy
number. Power good can fall while a command runs. The command then stops with BANK_OFF at
the first copy in banks 4 to 7 that is not done, and the rows that it changed go down with
those banks. Because those copies come first, no row of banks 0 to 3, and no victim entry
that they own, has changed at that point. Every destination of the route therefore answers
in the four-bank map as it did before the command (the old next hop, or no hit for a new
route). The four-bank map and copy removal only reach banks 0 to 3, and their copies are
handled in one pass in increasing copy number.

Power good that falls after the last copy in banks 4 to 7 lets the command finish in banks
0 to 3. With no ``banks_off`` table held, a route with copies is then left partly present in
the four-bank map. Its copies in banks 0 to 3 answer and the destinations of its other copies
miss. The procedure below keeps a held ``banks_off`` table consistent.

The update engine reserves the target sub-bank from at least one cycle before it sends the
RMW until the partition answers. Lookups to that sub-bank lose arbitration meanwhile, so no
lookup reads a row between the RMW's read and its write.

In the partition an RMW is read and corrected into S6 like a lookup. S7 then holds only the
decisions (status, the words kept and the word filled, the new spill count) and one 64-bit
fill word. The next stage builds the write from these registers and from the corrected row,
which is still in S6 a cycle later, re-encodes every word and hands the row to the macros.
This relies on two rules that the reservation guarantees.

* Only one update is in flight in a partition at a time, because one set of update
  arguments serves both sub-banks. The engine sends one request and waits for its answer.
* No other request reaches the sub-bank between the RMW's request and its ``rsp_done``, so
  S6 still holds the RMW's row when the write is built.

Insert of route P/L with next hop N handles each copy in the order above, with target T:

#. When the victim table holds P/L with owner T, its next hop is replaced (REPLACED) and the
   row is not touched.
#. Otherwise the partition runs INSERT on T, allowed to spill when a victim entry is free.
   The row's own P/L gets the new next hop (REPLACED), or the first free word takes the
   route (INSERTED). When the row is full and a spill is allowed, the spill count is raised
   in the same write and the engine writes the first free victim entry with P/L, N and
   owner T (SPILLED). Otherwise the command stops with FULL and the row is not written.

Delete of route P/L handles each copy in the order above, with target T:

#. When the victim table holds P/L with owner T, the partition lowers the spill count of T
   (SPILL_DEC). When that succeeds the victim entry is cleared (DELETED).
#. Otherwise the engine takes the lowest valid victim entry owned by T, when there is one,
   as the move word. The partition clears P/L in the row. When the spill count is not zero
   and a move word was given, the move word fills the freed entry and the count is lowered
   in the same write, and the engine then clears that victim entry (MOVED). Without a match
   the copy is NOT_FOUND and nothing is written.

A command's result is its first error (FULL or UNCORRECTABLE), which also stops it.
Otherwise an insert reports SPILLED when any copy spilled, then INSERTED, then REPLACED, and
a delete reports MOVED when any copy moved, then DELETED, then NOT_FOUND. Copies done before
a stop stay in place, and software deletes the route to clean up. A route of length below 8
or above 32, or with prefix bits set below its length, gives BAD_COMMAND.

A lookup can meet a route while its command runs. Between two copies, the copies already
handled are new and the others old. Within one copy the order of the row write and the victim
write is chosen so that every destination sees either the old or the new answer. A spilled
route appears only when its victim entry is written, and a moved route is present in both the
row and the victim table for a few cycles.

Maps and copy removal
~~~~~~~~~~~~~~~~~~~~~

Software builds the ``banks_off`` table before a power-down with inserts that carry
``four_bank``, so each route also has copies in banks 0 to 3. After power-up it reloads
banks 4 to 7, sets the eight-bank map (MAP_EIGHT) and removes the four-bank copies with
DELETE carrying ``four_bank`` and ``copy_removal``. Copy removal deletes the four-bank copy
of each copy whose eight-bank target is in banks 4 to 7, except where that four-bank target is
also the eight-bank target of a copy of the same route. Without that rule a route whose
eight-bank target is in banks 0 to 3 would lose its live copy, because its four-bank and
eight-bank targets are the same bucket. A four-bank copy left behind matches again once the
map returns to four banks, even after its route was deleted in the eight-bank map.
A DELETE with ``copy_removal`` and without ``four_bank`` is BAD_COMMAND.

While a ``banks_off`` table is held, from its first insert with ``four_bank`` until copy
removal after power-up, software applies every INSERT and DELETE twice, first with
``four_bank`` and then without. The four-bank command changes the folded copies and the copies
in banks 0 to 3 together, and the eight-bank command then handles banks 4 to 7 first. A loss
of power good at any point therefore leaves every destination of the route with one answer in
the four-bank map. In the other order a finished eight-bank command changes the rows that both
maps share, and a loss before the four-bank command leaves the route with two next hops. The
same order keeps a four-bank copy held in a victim entry from answering for a route that the
eight-bank map has changed or deleted, because the lower victim entry wins a lookup.

An insert with ``four_bank`` that ends FULL sets the power-down block flag. POWER_DOWN is
refused while the flag is set, so the block is never switched to a ``banks_off`` table that
lacks a route. An accepted MAP_EIGHT or MAP_FOUR clears the flag.


Victim table
------------

The victim table has 16 entries in flops at the top. Each entry holds valid, prefix (32
bits), length (6 bits), next hop (16 bits) and owner, the 12-bit target
{bank, sub_bank, bucket} of the copy that spilled. Insert, delete and move match on prefix,
length and owner, so a four-bank copy and an eight-bank copy of one route are kept apart.

Every valid entry is compared with the key of each lookup, whatever its owner, and the
longest match (lowest index on a tie) joins the merge. A change takes effect for lookups
compared in the cycle after the write.

An entry is cleared when the bank reset of its owner bank is asserted. This covers a
power-down of banks 4 to 7 and every sweep, so a spill count and its victim entries always
go away together. ``rst_n`` clears every entry. VICTIM_WRITE and VICTIM_READ give software
direct access for test. They do not change any spill count.


ECC behaviour
-------------

Every word read by a lookup or an RMW is corrected on the fly.

* A corrected word is used, and the partition reports it. A corrected word that a lookup
  read is counted once per partition and issue cycle in a 16-bit saturating counter.
* An uncorrectable word never matches, and lookups that read one are counted the same way.
* An RMW stops with UNCORRECTABLE and writes nothing when any used word of the row is
  uncorrectable, so a detected error is never turned into a clean wrong word. ENTRY_WRITE
  skips the check for the word that it replaces, which is how software mends a row.
* An RMW that writes re-encodes every word of the row from its corrected data, so a
  correctable error is scrubbed by the next change to its row.
* ENTRY_READ returns the corrected data and the syndrome. FLIP XORs a mask into a stored code
  word without correction, so correction and detection can be tested through the ports.


Power domains and sequencing
----------------------------

The top and banks 0 to 3 are on ``VDD``, and banks 4 to 7 on ``VDD_SW``. ``VSS`` is shared.
Both rails are at the same voltage, so there are no level shifters. The switch is off chip
and is driven by the power manager through ``pm_sw_off_req``. The UPF describes both domains,
their supplies and the isolation of the switched outputs.

Every output of ``u_bank4`` to ``u_bank7``, ``scan_out`` included, passes through an AND clamp
built from kit gates in ``lpm_iso_clamp``, placed in the top's always-on rows. The clamp value
is 0, so an isolated partition reports no hit, no response and no init done.

* The sequencer's clamp enable is its state ANDed with the synchronized
  ``pm_sw_power_good``, in every mode.
* Each switched bank's 94 return clamps are enabled in six groups of 16 (the last of 14),
  counted from ``rsp_hit`` in the order of the return vector. Group k has its own enable flop
  (``g_return[b].g_switched.clamp_enable_q[k]``), loaded every cycle from the sequencer's
  enable, so the clamps open and close one cycle after it. A return crosses its clamp into the
  S9 flops in the same cycle, and no enable fanout sits on the return path.
* The clamps and their enable flops keep their RTL names and cells from synthesis to the
  routed netlist. The layout keeps the clamps from placement on, because timing repair had
  rebuilt some under other names, and keeps the flops once the clock tree has connected them.
  Each flop serves one group, so no kept cell carries the load of a whole bank (one flop
  for 94 clamps drove about 72 fF, where a DFFHQNx1 allows 46 fF).
* The clamps stand in the always-on channel between the rows, beside their partition's pins.
  Their enable flops stand in the strip at the foot of the bank's column, because in the
  channel they were the clock tree's farthest sinks.
* The ``scan_out`` clamps take the sequencer's enable ANDed with ``scan_mode``. Outside
  ``scan_mode`` the scan outputs of banks 4 to 7 read 0, so a rail lost in functional mode
  never shows on ``scan_out`` during the cycles that power good takes to cross.

The clamp-enable flops, the power-good synchronizer and the three reset synchronizers stay off
the scan chains. A shifted pattern in a clamp-enable or power-good flop could open a clamp
onto a bank that is off. The reset synchronizers have an asynchronous clear, which the kit's
scan flops lack, and they must not be loaded by a shift because they drive every reset of
their clock domain.

The top also ignores every bank output that it does not expect. Lookup returns count only
inside the probe mask, read data and status only from the update's target, and init done only
while the sequencer waits for it.

``lpm_power_ctrl`` runs on ``clk``. ``pm_sw_power_good`` is synchronized into ``clk`` by two
flops. The sequencer's off request crosses into ``hclk`` through two flops and drives the
``pm_sw_off_req`` flop, which ``scan_mode`` forces low.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - code
     - state
     - banks 4 to 7
   * - 0
     - OFF
     - isolated, clocks stopped, bank reset asserted, four-bank map (the reset state)
   * - 1
     - UP_WAIT_GOOD
     - off request low, waiting for power good
   * - 2
     - UP_RESET
     - clocks running with the bank reset held for 16 cycles, clamps closed
   * - 3
     - UP_SWEEP
     - clamps open, bank reset released, waiting for the four sweeps
   * - 4
     - ON
     - on, map as software set it
   * - 5
     - DOWN_MAP
     - four-bank map, waiting until no probe or update to banks 4 to 7 is in flight
   * - 6
     - DOWN_WAIT_GOOD
     - clamps closed, clocks stopped, bank reset asserted, off request high, waiting for
       power good low

The state code is visible in POWER[7:5].

* POWER_DOWN is accepted only in ON with the block flag clear. The sequencer switches new
  lookups to the four-bank map and waits until nothing is in flight to banks 4 to 7. It
  then closes the clamps, stops the four clocks, asserts the bank reset and raises the off
  request, and reaches OFF when power good is low.
* POWER_UP is accepted only in OFF. The sequencer drops the off request and waits for power
  good. It runs the clocks with the bank reset held for 16 cycles, opens the clamps,
  releases the reset and reaches ON when the four sweeps are done. The map stays four-bank
  until software sends MAP_EIGHT.
* After ``rst_n`` the sequencer is in OFF. When the synchronized power good is high it runs
  the power-up steps by itself, so a cold start with the rail on comes up with all banks, in
  the four-bank map.
* When power good falls in UP_RESET, UP_SWEEP, ON or DOWN_MAP, the sequencer goes to OFF at
  once, with the clamps closed, the four-bank map, the bank reset asserted and the clocks
  stopped. It powers up again by itself when power good returns. In UP_WAIT_GOOD the banks
  have not been powered yet, so a fall there leaves the sequencer waiting for power good. In
  DOWN_WAIT_GOOD the fall ends the power-down.
* Power good reaches the clamps through two synchronizer flops and the clamp enable flop. If
  the rail collapses while the clamps are open and lookups to banks 4 to 7 are in flight, their
  returns can be unknown for those cycles and reach ``res_``. Only a rail lost without a
  power-down shows this, and the bench allows either result for a lookup that overlaps it.

MAP_EIGHT is accepted only in ON. MAP_FOUR is accepted in any state.

Each partition's clock gate at the top is enabled while a request to that bank is in flight
for the depth of the pipeline, while its bank reset is asserted, until its sweep is done,
while an update uses it, and in ``scan_mode``. The sequencer's clock stop overrides the enable
for banks 4 to 7 except in ``scan_mode``. The top's synthesis turns every register enable of
eight bits or more into a clock gate (485 gates for the top's 4,544 flops), so the wide stage
registers, the queue and the victim table are clocked only when they load. An
idle block then toggles only the top's clock trunk, the gates' enables and a few control
flops. The idle standard-cell power limit of 15% of full load rests on these gates.

Unrequested losses
~~~~~~~~~~~~~~~~~~

A fall of power good in UP_RESET, UP_SWEEP, ON or DOWN_MAP is an unrequested loss of
``VDD_SW``. The sequencer flags it with ``rail_lost``, which is high in the one cycle in which
the synchronized power good is low in one of those states, the cycle before OFF. The update
engine counts these cycles in an 8-bit register (``count_lost`` in ``lpm_update``), which
rises on the edge at which the state becomes OFF. Each entry into OFF by this path adds one.
The fall that ends a power-down, power good low or falling in OFF, and a fall in UP_WAIT_GOOD
add nothing. The register is on ``clk`` in the top, which is always on, so the count survives
the loss that it counts.

* The count stops at 255 and stays there until it is cleared.
* COUNTERS returns it in RDATA_EXT[31:24]. COUNTERS with clear sets it to 0, or to 1 when a
  loss falls in the cycle in which the command takes the counts, which is the rule of the
  other four counters too. That loss is not in the value returned.
* ``rst_n`` clears it. ``hresetn`` does not touch it.

Bump array and supply layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bump stands on one array of 50 um pitch, the package's, so no two bumps of any rails
stand closer than 50 um centre to centre. The grid of the floorplan stage has a bump pattern
of its own for each rail, which keeps 50 um only among one rail's bumps, so the array is drawn
last, on the routed top (``flow/palila_lpm/eco_bumps.tcl``). That stage changes only M8, V8,
M9, the supply pins and the bump list. Every cell, fill cell, placement, the clock tree, the
netlist and every wire and via on M1 to M7 stay as routed.

**The array.** Thirteen columns and eight rows of 50 um fit the 635.850 x 412.290 um die
(12 x 50 = 600 um and 7 x 50 = 350 um), 104 sites. The columns are centred on the die,
x = (635.850 - 600) / 2 = 17.925 um. Rows 4 to 7 are centred on the north row
(y = 225.720 to 406.080 um, centre 315.900 um), so row 0 stands at 315.900 - 275 = 40.900 um
and every north site's 16 um pad lies inside the north row. Rows 0 to 3 (40.9 to 190.9 um)
stand over the south row, and the strip (0 to 35.1 um) is fed from row 0 through the mesh.

**Each rail's current.** The IR analysis loads each rail at its peak: every macro read each
cycle at 3 mW, plus the cells at the workload's activity. A partition then draws 27.83 mW: its
Liberty power at the workload is 3.83 mW (3.55 mW of it the macros') and the eight macros'
charge adds 24 mW (the partition's sign-off, workload power). The top's own cells draw
4.42 mW (run R10: 227.09 mW in all), all of it from ``VDD``: the strip's logic,
the copies and the clamps in the channel between the rows.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 12 14

   * - rail
     - load
     - power
     - sites
     - per site
   * - ``VDD``
     - banks 0 to 3, the strip and the channel's clamps: 4 x 27.83 + 4.42
     - 115.8 mW
     - 26
     - 4.45 mW
   * - ``VDD_SW``
     - banks 4 to 7: 4 x 27.83
     - 111.3 mW
     - 26
     - 4.28 mW
   * - ``VSS``
     - the whole die
     - 227.1 mW
     - 52
     - 4.37 mW
   * - ``VDD``, ``banks_off``
     - banks 0 to 3 take 0.34 probes a sub-bank against 0.22, so all power but the macros'
       3 mW charge is scaled by 0.34 / 0.22 = 1.545, the top's cells too:
       4 x (24 + 3.83 x 1.545) + 4.42 x 1.545
     - 126.5 mW
     - 26
     - 4.87 mW

``VSS`` carries the sum of both supplies, so it takes half the sites, and ``VDD`` and
``VDD_SW`` a quarter each: 52, 26 and 26, within 5% of one load per site with all banks on.
``VDD_SW`` sites lie only over the north row, so a switched partition draws only from
``VDD_SW`` bumps, and no ``VDD`` site lies over it. The rails alternate in a checkerboard,
``VSS`` where column plus row is even, so each supply site has ``VSS`` sites as its nearest
neighbours and every supply bump's return current has a ground bump 50 um away.

``VDD`` is sized from the larger figure, ``banks_off``: 126.5 mW on 26 sites, 9.3% more than
with all banks on, and 11% more a site than ``VDD_SW``. It cannot take more of the south half's
52 sites, since ``VSS`` there returns the same current, so the mesh is what is sized for it: its
drop at the ``banks_off`` load must meet the limits. Static drop scales with current, so
``VDD``'s drop in ``banks_off`` is its measured drop times 126.5 / 115.8 = 1.093, in both levels
(the partition's own load grows by less, 7.5%). ``VSS`` carries 126.5 mW in ``banks_off``
against 227.1 mW, and under the south row at most 1.093 times its current there, so its drop
there is at most 1.093 times the measured one. ``VDD_SW`` is off. ``make ir-total`` holds both
scaled sums to 3% (the Makefile's ``BANKS_OFF_VDD_LOAD``).

**The mesh.** With half its bumps on the floorplan grid's mesh (2 um straps of each rail every
12.5 um on M8 and M9) each bump feeds twice the current through the same mesh, and the top's
drop would about double from 1.15 to 1.31% (the floorplan grid with its own 187 bumps, run
R10) to about 2.1 to 2.4% a rail, over the top's 1.8% share. The stage keeps the shares and
doubles each rail's metal on M8 and M9 instead:

* M9 runs on tracks 3.125 um apart, 2 um wide (M9's widest), the rails alternating: ``VSS`` on
  even tracks, the supply on odd ones, ``VDD`` below the switched region's floor and
  ``VDD_SW`` above it, with a 0.54 um gap. Each rail has a 2 um strap every 6.25 um, twice
  the floorplan grid's. The tracks run through the sites: 16 tracks to the 50 um pitch with
  each site on a ``VSS`` track.
* A bump pad is 16 um square, and M9 is at most 2 um wide, so the pad is five fingers: the
  site's five tracks under the pad carry its rail, 2 um wide with gaps of 1.125 um (the deck
  asks 1 um beside wide metal). A track of another rail is cut 8 um each side of the site's
  centre. The pad's current leaves along five straps, not one.
* M8 keeps the floorplan grid's straps on their tracks, drawn again across the whole core so
  that the pads at the edges reach them, and gets one more 2 um strap in the middle of each gap, on the
  rail of the strap below it where that rail may run there. Each rail has twice the M8 metal.
* V8 arrays stand at every full crossing of an M8 and an M9 strap of one rail.
* The V7 vias and M7 stay. A V7 via is drawn on M7, and M7 stays exactly as routed, so no V7
  is added at the new M8 straps. The new straps carry current between V8 arrays, and
  the old straps keep every V7 onto M7.

With twice the metal of each rail, half the bumps bring the drop back near the floorplan
grid's.

**Targets of the supply stage.** The stage adds, removes and moves no cell. Only the supply
nets ``VDD``, ``VDD_SW`` and ``VSS`` have new wiring, and no signal net is routed again.
Sign-off counts a net as rerouted when any of its wiring changed, the supply nets' special
wiring included, so the stage reroutes exactly the three supply nets and its goal is 3, not 0. That no signal net
changes is held by the frozen check: every signal wire and via lies on M1 to M7, which must
stay as routed.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - item
     - derivation
     - figure
   * - cells added, removed and moved
     - a change of M8, V8 and M9 only
     - 0
   * - nets rerouted
     - ``VDD``, ``VDD_SW`` and ``VSS``, whose M8, V8 and M9 are redrawn; no signal net, since
       no wire or via on M1 to M7 changes
     - 3
   * - bumps
     - 26 ``VDD``, 26 ``VDD_SW`` and 52 ``VSS``, against 52, 39 and 96 in the floorplan grid
     - 104
   * - nearest pair of bumps
     - one array of 50 um pitch, against 25.8 um in the floorplan grid
     - 50 um

Clocks
------

``clk`` (943 ps) runs the whole core, the partitions included. ``hclk`` (2.0 ns) runs only the
AHB slave, its half of the command crossing and the ``pm_sw_off_req`` flop. The two clocks
are asynchronous. The only crossings are the command and status handshake, the status
levels shown in STATUS and POWER, the core's reset and the power-manager handshake, through
``lpm_sync`` (two plain flops), ``lpm_group_sync`` or ``lpm_reset_sync``.

STATUS[9] and the POWER levels cross as one group. On the ``clk`` side the AHB slave copies the
POWER levels only when they have held for two cycles, and at most once in three cycles, so the
copy changes at most once in 2.83 ns. In a core reset it takes the reset's levels in every cycle
from the reset's third cycle on, when only power good can still change. The copy and the core's
ready level cross in ``lpm_group_sync``: three sample flops, then a copy in ``hclk`` that is
loaded only when two successive samples agree. Each path of the group is held to 500 ps, a
quarter of the ``hclk`` period, so a sample can mix old and new bits only within 500 ps of a
change. The POWER copy's changes lie more than the 2 ns ``hclk`` period plus 500 ps apart, and
the ready level is a single bit, so two successive samples never both mix old and new bits. A
mixed sample differs from the next one and is not passed on, and every read returns values
that the core held together. After a core reset STATUS[9] stays low until the group has shown
the core not ready, since a short reset can end before the group's copy has seen the ready
level fall.

There is one ICG per partition at the top, in ``lpm_clock_gate`` around the kit's ICG cell
with ``scan_mode`` on its test pin. The top's clock tree is balanced to the partitions' clock
latency from their own timing views, and keeps every port register within the port-skew
bound of the mean arrival. In ``shift`` both clocks run at 10 ns.

Setup uncertainty is 30 ps on ``clk`` and 60 ps on ``hclk``, and hold uncertainty is 10 ps.
Setup is closed at SS, 0.63 V and 100 C with OCV, and hold also at FF.


Resets
------

Each reset is asserted asynchronously and released through ``lpm_reset_sync`` (two flops
with an asynchronous clear). Every other flop uses a synchronous reset or none, because the
kit's scan flops have no asynchronous reset.

``rst_n`` alone resets the core side:

* ``lkup_ready`` is forced low at once by the asynchronous reset, so no lookup is taken in
  the cycle the reset starts.
* The lookup pipeline, queue, credits, victim table, counters and update engine are cleared,
  the sequencer goes to OFF, and every bank reset is asserted.
* After release, banks 0 to 3 sweep their 256 rows (256 cycles) and ``lkup_ready`` rises
  when they are done. Banks 4 to 7 come up by themselves when power good is high.
* The table is empty after the sweep, and the map is four-bank.
* The AHB side stays up. It takes the core's reset through its own ``lpm_reset_sync`` on
  ``hclk``, which asserts at once and releases on the second ``hclk`` edge after the core's
  reset ends. STATUS[8] shows that level, and a CMD write while it is high gets an ERROR
  response.

``hresetn`` alone resets the AHB slave, the argument registers, the STATUS result, RDATA,
RDATA_EXT and the AHB half of the crossing. Lookups, the table, the power state and the
counters are not disturbed. The crossing's payload and answer registers have no reset.

The command crossing is a four-phase handshake over held data:

#. The AHB side loads the payload registers (opcode, flags, arguments) and raises the
   request. It does so only when the crossing is idle, which is when the request and the
   synchronized acknowledge are low and at least 4 hclk cycles have passed since
   ``hresetn`` was released and since the request last fell. This is the drain rule.
#. The core takes a command only on a rising synchronized request, and captures the
   payload in that cycle.
#. The core runs the command and raises the acknowledge with its answer held stable in
   ``clk`` registers: the result, 64 bits of read data and 21 bits of extended read data
   (``answer_ext``, with the victim owner in [11:0], the victim valid bit in [12] and the
   loss count in [20:13]).
#. The AHB side captures them on the rising synchronized acknowledge into STATUS, RDATA and
   the ``hclk`` registers behind RDATA_EXT (the count into ``rdata_lost``), and drops the
   request. The core drops the acknowledge when it sees the request low.

STATUS.busy is the OR of a CMD write in its data phase, the request and the cycle before it
rises, the synchronized acknowledge, the drain, and a level from the core that is high
whenever the core side of the crossing is not idle. That level crosses into ``hclk`` through
its own synchronizer. A CMD write while busy gets ERROR.

A reset of either side returns its own half to idle.

* A command cut by ``rst_n`` is answered RESET once the core has seen its request high for
  16 cycles after the reset ends, and whatever it had changed is cleared with the table. The
  wait keeps an acknowledge that the reset cut short from being overwritten while the AHB side
  may still capture it.
* A command already taken by the core runs to its end after ``hresetn``, and its result is
  lost. The core stays active until it has finished, so STATUS.busy stays high meanwhile and
  software never sees an idle block while the table is changing.

No command is replayed or changed by a reset of either side, because the payload registers
are never cleared and never loaded while a request may still be seen.

Each bank partition has a synchronous ``bank_reset`` from the top. It leaves a flop at the
top, ``scan_mode`` releases it after that flop, and the partition registers it at its pin. It
clears the partition's valid and pipeline flops and its init done, and when it falls the
partition writes zero to rows 0 to 255 of both sub-banks, one row a cycle, then raises
``rsp_init_done``. Requests during the reset and the sweep are never sent, and the partition
ignores any that arrive.


Scan
----

The design uses full scan with the kit's scan flops, swapped and stitched by location after
the floorplan and a first placement. Each partition has two chains, and the top adds three
chains for its ``clk`` flops and one for its ``hclk`` flops, 20 in all. A chain holds at most
about 2,000 flops and never mixes clocks. Chain 2b+c is chain c of bank b. Chains 16 to 18
hold the top's ``clk`` flops and chain 19 its ``hclk`` flops. In the RTL the top's own scan
outputs (``scan_out[19:16]``) are tied to 0 and the partitions' outputs pass through, those
of banks 4 to 7 through their clamps. The scan insertion ends each of the top's chains in an
AND with ``scan_mode``, because a chain can end on a payload flop without reset, and the
output then stays 0 outside test as in the RTL. The flops named under power domains stay off
the chains.

In ``shift`` (``scan_mode`` and ``scan_en`` high) every clock gate is enabled through its
test pin. The RTL's gates take ``scan_mode`` there, and those that synthesis adds take
``scan_en``. The bank resets are released and ``pm_sw_off_req`` is forced low after its flop, so a pattern can never
switch the rail. A clamp still opens only while power good is high, so a test started with
banks 4 to 7 off never opens onto a floating output. The ``scan_out`` clamps of banks 4 to 7
open only in ``scan_mode``. Shift runs at 100 MHz.


Floorplan
---------

The die is two rows of four partitions above a strip along the south edge that holds the
top's logic.

.. code-block:: text

           +----------+----------+----------+----------+
    north  |  bank 4  |  bank 5  |  bank 6  |  bank 7  |   VDD_SW
           +----------+----------+----------+----------+
           +----------+----------+----------+----------+
    south  |  bank 0  |  bank 1  |  bank 2  |  bank 3  |   VDD
           +----------+----------+----------+----------+
    lkup_ > strip: IN ...... HOP HASH ISSUE MERGE ...... OUT > res_
                h*, pm_*, scan_*, clk, rst_n (south edge, centre)

* Banks 4 to 7 form the north row, so the switched partitions are one contiguous region.
* Every gap between two partitions, in a row and between the rows, is a 10 um channel
  (limit 12 um). The strip lies between the south row and the die edge, so it is the top's
  own region and not a channel.
* The strip takes lookups at its west end, the AHB, power-manager, clock, reset and scan
  ports in its middle, and gives results at its east end. The queue, hash, issue and merge
  logic sit at its centre.
* The four copies of the broadcast registers stand in the strip at the foot of their columns,
  and the clamps of banks 4 to 7 in the channel between the rows beside their partition's
  pins.
* Every partition is placed unmirrored with its pins on its south edge and ``clk`` at the
  middle of that edge. The north row's wires reach the strip on M7 over the south row. The
  top places cells only in the strip and in the channel between the rows, so a wire across
  the south row has no repeater on it.
* Inside a partition the eight macros stand in four columns of two, with each sub-bank's
  logic in the column between its two macro columns. Macro pins (left edge, M4) face that
  column. The outer columns are flush with the core edge, 1.08 um inside the partition edge, and
  the two middle columns stand back to back.
* Partitions route on M1 to M6. The top routes signals on M2 to M7, and over a partition only
  on M7, which is vertical. M8 and M9 carry power only.
* The die is 635.850 x 412.290 um and a partition 148.122 x 180.360 um, as derived below.


Power grid and bumps
--------------------

* A partition has M1 and M2 rails and M5 and M6 straps, with M5 over the macros' M4 supply
  pins and its own supply pins on M6.
* The top has M7 straps onto the partitions' M6 pins, an M8 and M9 mesh, and bumps on M9.
  Every bump stands on one array of 50 um pitch, the package's: 13 columns and 8 rows from
  (17.925, 40.900) um, 26 ``VDD``, 26 ``VDD_SW`` and 52 ``VSS`` sites in a checkerboard, so no
  two bumps stand closer than 50 um (bump array and supply layers).
* ``VDD_SW`` bumps and straps cover only the north row. ``VDD`` covers the south row and the
  strip, and ``VSS`` the whole die. A switched partition draws only from its own rail's bumps.


Sizes and margins
-----------------

Partition size
~~~~~~~~~~~~~~

A partition holds eight 256x128 macros of 16.72 x 84 um, 11,236 um2 in all, and about
3,400 um2 of cells for about 25,000 instances. At the 53% starting utilization the area is
(11,236 + 3,400) / 0.53 = 27,600 um2, or 157 x 176 um at an aspect of 1.12 (limit 1.6). Two
macros stacked take 168 um of the 176 um height. Four macro columns take 67 um of the width
and leave about 45 um for each sub-bank's logic column. Derived again from the first synthesis,
the partition became 148.122 x 180.360 um (1.22:1), at 53.8% starting utilization.

Die
~~~

Four partitions and three channels make 4 x 157 + 3 x 10 = 658 um, plus about 6 um at each
edge, so the die is about 670 um wide. Two rows, one channel and the 35 um strip make
2 x 176 + 10 + 35 = 397 um, plus the edges, about 410 um. With the final partition the
floorplan script gives 6.048 um edges, channels of 10.422 um in a row and 10.26 um between
the rows and a 35.1 um strip, so the die is 635.850 x 412.290 um, and the partitions stand at
x = 6.048, 164.592, 323.136 and 481.680 um and y = 35.100 and 225.720 um.

Strip wires
~~~~~~~~~~~

A partition has 262 pins, the clock included. The strip's busiest cut is just west or east of its centre,
where the wires of two partition columns (four partitions) pass.

.. list-table::
   :header-rows: 1

   * - wires through the cut on one side
     - count
   * - key, prefix, length, slot and update data (one bus from the issue stage to the column copies)
     - 137
   * - per-partition requests (valid, operation, bucket), 24 each
     - 96
   * - per-partition lookup returns (hit, length, next hop, two ECC flags), 25 each
     - 100
   * - per-partition done, status and init done, 5 each
     - 20
   * - read data on an AND-OR chain along the strip
     - 64
   * - bank resets
     - 4
   * - scan in and out, 4 per partition
     - 16
   * - lookup input and credit return (west), or result (east)
     - 46 or 36
   * - total
     - about 480

The 35 um strip offers about 730 tracks on M4 (48 nm pitch) and 550 on M6 (64 nm), about
1,280 in all, so the trunk uses under 40% of them and leaves M2 to the cells. Read data runs
on one AND-OR chain rather than one bus per partition, which is possible because only one
update is in flight and an idle partition drives zero.

IR drop
~~~~~~~

The limit is 3% static drop per rail, ground included, at 1.25 times peak. Peak is every
macro read each cycle at 3 mW plus the cells at the sustained workload's activity. Static
drop scales with current, so at the workload's power with each macro charged 3 mW on top of
its Liberty power the drop may be at most 3% / 1.25 = 2.4%. The drops of the two levels
add, so we give 0.6% to a partition's own grid and 1.8% to the top, from bump to partition
pin.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the level's own flip-flops, at each corner
(at the top the partitions' flops, behind their timing views, are not counted). The reference
is the flop nearest that mean. Clock insertion is therefore outside the budget, and what the
tree must hold is the skew of the port registers to that mean.

.. list-table::
   :header-rows: 1

   * - port
     - outside
     - inside, after uncertainty
   * - ``lkup_dest``, ``lkup_handle``, ``lkup_valid`` in
     - 380 ps
     - 943 - 380 - 30 = 533 ps, pin to S0 flop
   * - ``lkup_ready`` out
     - 380 ps
     - 533 ps, flop (ANDed with the core reset) to pin
   * - ``res_`` out
     - 470 ps
     - 943 - 470 - 30 = 443 ps, S11 flop to pin
   * - AHB-Lite in and out, ``pm_sw_off_req`` out
     - 900 ps
     - 2,000 - 900 - 60 = 1,040 ps
   * - ``scan_`` in and out
     - 30% of the period
     - 3.0 ns in ``shift``

``rst_n``, ``hresetn`` and ``pm_sw_power_good`` fall under the same rows of the port limits
as their neighbours, but as asynchronous inputs they take no budget. Each is launched at the edge
of the clock that takes it, with no external delay, and bounded to that clock's period.

Every partition port is registered at the pin, in and out, with no logic between pin and
flop except the macro address path that the input flops drive. The partition's own
constraints give 60% of the period, 566 ps, to the top's side of each port against the mean
clock arrival. That covers the top's flop, up to about 550 um of repeated M7 wire from the
strip centre to the far corner of the north row, and on a switched return the clamp. The
partition keeps 943 - 566 - 30 = 347 ps for its own side.

Macro and latency margins
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro has only a typical timing view, so its figures carry a 10% derate and are
estimates. We take 240 ps from clock to output and 55 ps for setup and hold. S6 therefore
gets about 943 - 240 - 30 = 670 ps, less the flop setup, for SEC-DED correction of eight
words. The latency is 11 cycles against the limit of 12, and the spare edge is kept for the first path
that placement shows cannot close.


Reference model
---------------

``model/lpm_model.py`` is the reference model in Python. It is bit-exact on the hashes, copy
expansion, code words, row layout, spill count, the partition operations, the update engine
with its victim table, the power and map commands, and the longest match. Its tie rules
are the hardware's. Its
``IssueModel`` is cycle-exact on acceptance, queue, credits, grants and result timing for a
lookup stream without update reservations, or with a given reservation schedule.
``model/test_model.py`` holds its unit tests (``python3 -m pytest -q model`` or ``python3 -m
unittest discover model``). Every test was seen to fail on a deliberately wrong model.

The model collapses the power sequencer to its commands and the power-good input. It does
not model the AHB crossing or the timing of commands, which the interface document specifies
and the testbench checks.
