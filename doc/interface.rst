Palila-LPM interface
====================

This document gives what is seen at the ports of ``palila_lpm`` and of its bank partition
``lpm_bank``, the registers and commands of the AHB-Lite slave, and the outcome wherever two
requests meet on one address or resource. The behaviour behind it is in the Palila-LPM
specification.


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 8 8 52

   * - port
     - dir
     - width
     - clock
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - south
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     -
     - south
     - fabric reset, active low, asserted asynchronously
   * - ``lkup_valid``
     - in
     - 1
     - clk
     - west
     - a lookup is offered
   * - ``lkup_ready``
     - out
     - 1
     - clk
     - west
     - the block takes the offered lookup on this edge
   * - ``lkup_dest``
     - in
     - 32
     - clk
     - west
     - destination address
   * - ``lkup_handle``
     - in
     - 12
     - clk
     - west
     - handle, returned with the result
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - one-cycle pulse, a result
   * - ``res_hit``
     - out
     - 1
     - clk
     - east
     - a route matched
   * - ``res_next_hop``
     - out
     - 16
     - clk
     - east
     - next hop of the longest match, 0 on a miss
   * - ``res_length``
     - out
     - 6
     - clk
     - east
     - length of the longest match, 0 on a miss
   * - ``res_handle``
     - out
     - 12
     - clk
     - east
     - handle of the lookup
   * - ``hsel``
     - in
     - 1
     - hclk
     - south
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - south
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - south
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - south
     - write
   * - ``hsize``
     - in
     - 3
     - hclk
     - south
     - transfer size, only 2 (32 bits) is accepted
   * - ``hwdata``
     - in
     - 32
     - hclk
     - south
     - write data
   * - ``hready``
     - in
     - 1
     - hclk
     - south
     - previous transfer finished on the bus
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - south
     - slave ready
   * - ``hresp``
     - out
     - 1
     - hclk
     - south
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - hclk
     - south
     - read data
   * - ``pm_sw_off_req``
     - out
     - 1
     - hclk
     - south
     - request to switch ``VDD_SW`` off, from a flop
   * - ``pm_sw_power_good``
     - in
     - 1
     - none
     - south
     - ``VDD_SW`` is up, an asynchronous level synchronized into ``clk``
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - clk
     - south
     - test mode, held high through a scan test
   * - ``scan_in``
     - in
     - 20
     - clk, ``scan_in[19]`` hclk
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - clk, ``scan_out[19]`` hclk
     - south
     - scan chain outputs, those of banks 4 to 7 clamped

Lookup and result
~~~~~~~~~~~~~~~~~

A lookup is transferred on a rising ``clk`` edge where ``lkup_valid`` and ``lkup_ready`` are
both high. ``lkup_ready`` does not depend on ``lkup_valid``, and it falls at once when
``rst_n`` is asserted. A lookup accepted on edge n gives ``res_valid`` on edge n+11 when its
six probes go to six different sub-banks, and one edge later for each extra issue cycle.
Results leave in the order the lookups were accepted, one cycle each, with no backpressure.

Scan chains
~~~~~~~~~~~

Chain 2b+c (b = 0 to 7, c = 0 or 1) is chain c of bank b. Chains 16 to 18 hold the top's
``clk`` flops and chain 19 its ``hclk`` flops.


Bank partition ports
--------------------

Every port of ``lpm_bank`` is registered at the pin, and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, gated at the top
   * - ``bank_reset``
     - in
     - 1
     - synchronous reset, active high
   * - ``req_valid``
     - in
     - 2
     - request valid, bit s for sub-bank s
   * - ``req_op``
     - in
     - 6
     - operation, [2:0] for sub-bank 0 and [5:3] for sub-bank 1
   * - ``req_bucket``
     - in
     - 16
     - bucket, [7:0] for sub-bank 0 and [15:8] for sub-bank 1
   * - ``req_key``
     - in
     - 32
     - lookup key, shared
   * - ``req_prefix``
     - in
     - 32
     - update route prefix, shared
   * - ``req_length``
     - in
     - 6
     - update route length
   * - ``req_slot``
     - in
     - 3
     - update word slot
   * - ``req_data``
     - in
     - 64
     - update payload, see the operations
   * - ``rsp_hit``
     - out
     - 1
     - lookup, a probed sub-bank matched
   * - ``rsp_length``
     - out
     - 6
     - lookup, longest matched length, 0 without a hit
   * - ``rsp_next_hop``
     - out
     - 16
     - lookup, its next hop, 0 without a hit
   * - ``rsp_corrected``
     - out
     - 1
     - lookup, a corrected word was read by this cycle's probes
   * - ``rsp_uncorrectable``
     - out
     - 1
     - lookup, an uncorrectable word was read
   * - ``rsp_done``
     - out
     - 1
     - update, one-cycle pulse when the request has finished and its write is latched
   * - ``rsp_status``
     - out
     - 3
     - update status with ``rsp_done``, 0 otherwise
   * - ``rsp_rdata``
     - out
     - 64
     - update read data with ``rsp_done``, all zero otherwise
   * - ``rsp_init_done``
     - out
     - 1
     - level, the sweep of both sub-banks has finished since the last bank reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test pin of the partition's clock gates
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs

Partition operations
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - code
     - operation
     - request and behaviour
   * - 0
     - LOOKUP
     - Compare the row at ``req_bucket`` with ``req_key`` and return the longest hit.
   * - 1
     - INSERT
     - Route ``req_prefix``/``req_length``, next hop ``req_data[15:0]``, spill allowed when
       ``req_data[16]`` is set. The row's own copy of the route gets the new next hop
       (REPLACED), else the first free word takes it (INSERTED), else, when a spill is
       allowed and the count is below 16, the spill count is raised (SPILLED), else FULL and
       nothing is written.
   * - 2
     - DELETE
     - Route ``req_prefix``/``req_length``, move word data in ``req_data[55:0]`` (none when
       its valid bit is 0). The matching word is cleared. When the spill count is not zero and
       a move word is given, the move word fills the freed word and the count is lowered
       (MOVED), else DELETED. Without a match NOT_FOUND and nothing is written.
   * - 3
     - SPILL_DEC
     - Lower the spill count by one, or leave it at 0 (OK).
   * - 4
     - READ
     - Return ``{syndrome[7:0], corrected data[55:0]}`` of word ``req_slot`` (OK, or
       UNCORRECTABLE with the raw data). Nothing is written.
   * - 5
     - WRITE
     - Write ``req_data[55:0]`` as the data of word ``req_slot``, encoded by the partition
       (OK).
   * - 6
     - FLIP
     - XOR ``req_data[63:0]`` into the raw code word ``req_slot`` and write the rest of the
       row back as read, without correction (OK).
   * - 7
     - reserved
     - No operation, status OK.

INSERT, DELETE, SPILL_DEC and WRITE are read-modify-writes. The row is read and corrected.
When any used word is uncorrectable (for WRITE, any word other than ``req_slot``) the status
is UNCORRECTABLE and nothing is written. Otherwise every word is written back re-encoded from
its corrected data, with the change made. A word that is filled or cleared keeps its spill
bit. A word that WRITE replaces takes the spill bit given in its data.

.. list-table:: Partition status codes
   :header-rows: 1

   * - code
     - status
   * - 0
     - OK
   * - 1
     - INSERTED
   * - 2
     - REPLACED
   * - 3
     - SPILLED
   * - 4
     - DELETED
   * - 5
     - MOVED
   * - 6
     - NOT_FOUND (DELETE) or FULL (INSERT)
   * - 7
     - UNCORRECTABLE

Partition timing
~~~~~~~~~~~~~~~~

A request captured by the input flops on edge e reads the macros on edge e+1, is corrected
into the S6 registers on e+2 and compared or modified into the S7 registers on e+3. A lookup
result is on ``rsp_`` from edge e+4. Both sub-banks serve the same lookup in one cycle, and
the partition returns the longer hit of the two (sub-bank 0 on a tie). A corrected or
uncorrectable word in either probed sub-bank sets the flag, and an unprobed sub-bank adds
nothing. For a read-modify-write the S7 registers on e+3 hold the decisions and one fill
word, the write is built on e+4 from them and from the corrected row still held in S6, the
macros latch it on edge e+5, and ``rsp_done`` rises on that edge. READ, FLIP and code 7
answer on e+5 as well.

The partition holds one set of update arguments for both sub-banks and rebuilds the row from
S6 a cycle after S7, so the top must keep to two rules.

* At most one update request is in flight in a partition, from its capture until its
  ``rsp_done``.
* No other request reaches the updated sub-bank in that time. Lookups to the other sub-bank
  may go on. A request may be captured on the edge at which ``rsp_done`` rises, and it sees
  the new row.

After ``bank_reset`` falls, both sub-banks write zero to rows 0 to 255, one row a cycle, and
then ``rsp_init_done`` rises. ``bank_reset`` clears every valid and pipeline flop and
``rsp_init_done``. The top sends no request during the reset or the sweep, and the partition
ignores any request that arrives before ``rsp_init_done``.


Registers
---------

The slave answers 32-bit accesses (``hsize`` = 2) at word-aligned addresses with zero wait
states. Any other size, a misaligned or unmapped address, a CMD write while busy, a CMD write
while the core is in reset, and any access while the slave is held in its own reset get a
two-cycle ERROR response and change nothing. Writes to read-only registers are ignored with
an OKAY response. Idle and busy transfers, and cycles without ``hsel``, do nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 64

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4C504D38
     - block identifier
   * - 0x004
     - CMD
     - RW
     - 0
     - [3:0] opcode, [4] four_bank, [5] copy_removal, [6] clear. A write starts the command.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] busy, [7:4] result of the last command, [8] core in reset, [9] core ready (banks 0
       to 3 have swept since ``rst_n`` ended, the condition that lets ``lkup_ready`` rise)
   * - 0x010
     - PREFIX
     - RW
     - 0
     - route prefix
   * - 0x014
     - ROUTE
     - RW
     - 0
     - [5:0] length, [31:16] next hop
   * - 0x018
     - LOCATION
     - RW
     - 0
     - [2:0] slot, [3:0] victim index (same bits), [11:4] bucket, [12] sub-bank, [15:13] bank
   * - 0x01C
     - DATA_LO
     - RW
     - 0
     - payload [31:0]
   * - 0x020
     - DATA_HI
     - RW
     - 0
     - payload [63:32]
   * - 0x024
     - RDATA_LO
     - RO
     - 0
     - read result [31:0], 0 after other commands
   * - 0x028
     - RDATA_HI
     - RO
     - 0
     - read result [63:32], 0 after other commands
   * - 0x02C
     - POWER
     - RO
     -
     - [0] banks 4 to 7 on, [1] four-bank map in use, [2] the sequencer's off request,
       [3] power good, [4] power-down blocked, [7:5] sequencer state
   * - 0x030
     - RDATA_EXT
     - RO
     - 0
     - [11:0] victim owner and [16] victim valid (VICTIM_READ), [31:24] count of
       unrequested losses of the switched rail (COUNTERS), each 0 after other commands

Bits that a row does not list read 0, and writes to them are ignored. The reset column is the
value after ``hresetn``. STATUS[8] is the core's reset as the AHB side
sees it. It rises as soon as ``rst_n`` is asserted and falls on the second ``hclk`` edge after
the core's reset ends (on the second ``clk`` edge after ``rst_n`` rises), and a CMD write gets
ERROR while it is high. STATUS[9] and POWER are levels from the core that cross into ``hclk``
as one group, so each read returns values that the core held together, at most seven ``hclk``
cycles old. A value that the core holds for 8 ns or more always shows, and a shorter one can be
skipped. In a core reset POWER shows the reset's levels. STATUS[9] reads 0 whenever STATUS[8]
reads 1, except in the one read whose sampling edge the assertion of ``rst_n`` meets, and after
a core reset it stays 0 until the core is ready again. Once STATUS[8] has risen, STATUS[9]
therefore reads 1 in no ``hclk`` cycle until the sweep after the reset is done. POWER[2]
is the request before the ``pm_sw_off_req`` flop,
so it is not forced low by ``scan_mode``. STATUS.busy is high from the CMD write until the
result is captured, the crossing has drained and the core side is idle again. The result and
read data of a command are valid when busy is low again. The core side is also briefly active
after ``rst_n`` ends, so busy can read high for a cycle or two of ``hclk`` after STATUS[8]
falls. The argument registers can be written while a command is busy, because
the command runs on its own copy of them.

A command is run by writing its arguments, then CMD, then polling STATUS until busy is low
and reading the result and read data.

.. list-table:: Sequencer states in POWER[7:5]
   :header-rows: 1

   * - code
     - state
   * - 0
     - OFF
   * - 1
     - UP_WAIT_GOOD
   * - 2
     - UP_RESET
   * - 3
     - UP_SWEEP
   * - 4
     - ON
   * - 5
     - DOWN_MAP
   * - 6
     - DOWN_WAIT_GOOD


Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 48

   * - code
     - command
     - arguments
     - results and read data
   * - 0
     - NOP
     -
     - OK
   * - 1
     - INSERT
     - PREFIX, ROUTE, four_bank
     - INSERTED, REPLACED, SPILLED, FULL, UNCORRECTABLE, BANK_OFF, BAD_COMMAND
   * - 2
     - DELETE
     - PREFIX, ROUTE[5:0], four_bank, copy_removal
     - DELETED, MOVED, NOT_FOUND, UNCORRECTABLE, BANK_OFF, BAD_COMMAND
   * - 3
     - ENTRY_READ
     - LOCATION bank, sub-bank, bucket, slot
     - OK, UNCORRECTABLE, BANK_OFF. RDATA = {syndrome[7:0], corrected data[55:0]}.
   * - 4
     - ENTRY_WRITE
     - LOCATION, DATA[55:0] as word data
     - OK, UNCORRECTABLE, BANK_OFF
   * - 5
     - FLIP
     - LOCATION, DATA[63:0] as XOR mask
     - OK, BANK_OFF
   * - 6
     - VICTIM_READ
     - LOCATION[3:0]
     - OK. The entry is returned in RDATA and RDATA_EXT.
   * - 7
     - VICTIM_WRITE
     - LOCATION[3:0], PREFIX, ROUTE, DATA_LO
     - OK
   * - 8
     - MAP_EIGHT
     -
     - OK, REFUSED when banks 4 to 7 are not on
   * - 9
     - MAP_FOUR
     -
     - OK
   * - 10
     - POWER_DOWN
     -
     - OK when the sequence has started, REFUSED outside ON or while power-down is blocked
   * - 11
     - POWER_UP
     -
     - OK when the sequence has started, REFUSED outside OFF
   * - 12
     - COUNTERS
     - clear
     - OK. RDATA_LO = {uncorrectable[15:0], corrected[15:0]},
       RDATA_HI = {refused inserts[15:0], spilled inserts[15:0]},
       RDATA_EXT[31:24] = count of unrequested losses of the switched rail.
   * - 13 to 15
     -
     -
     - BAD_COMMAND

A command ignores the flags that it does not take.

.. list-table:: Result codes in STATUS[7:4]
   :header-rows: 1
   :widths: 8 20 72

   * - code
     - result
     - meaning
   * - 0
     - OK
     - done
   * - 1
     - INSERTED
     - at least one copy took a free word, none spilled
   * - 2
     - REPLACED
     - every copy was already present and got the new next hop
   * - 3
     - SPILLED
     - at least one copy went to the victim table
   * - 4
     - DELETED
     - at least one copy was removed, none moved a victim back
   * - 5
     - MOVED
     - at least one copy was removed and a victim moved into its place
   * - 6
     - NOT_FOUND
     - no copy was found
   * - 7
     - FULL
     - a copy found its bucket full and no victim entry free, and the command stopped
   * - 8
     - UNCORRECTABLE
     - a row held an uncorrectable word, so it was not written and the command stopped
   * - 9
     - BANK_OFF
     - a target bank is off, or banks 4 to 7 were lost during the command. No row of banks 0
       to 3 was written.
   * - 10
     - REFUSED
     - a power or map command not allowed in the present state
   * - 11
     - RESET
     - the command was cut by ``rst_n`` and did not run
   * - 12
     - BAD_COMMAND
     - unknown opcode, length outside 8 to 32, prefix bits below the length,
       copy_removal without four_bank on a DELETE, or a slot at or above ``ENTRIES``

Command details
~~~~~~~~~~~~~~~

* INSERT and DELETE expand the route into its copies. Under the eight-bank map they handle
  the copies whose bank is 4 to 7 first, then those in banks 0 to 3, each set in increasing
  copy order. With four_bank set they use the four-bank map and handle the copies in
  increasing order. Copies handled before a FULL or UNCORRECTABLE stop stay in place.
* While a banks_off table is held (from its first four_bank insert until copy removal after
  power-up), software issues every INSERT and DELETE first with four_bank, then without it,
  and stops at a loss of power good. The four-bank map then gives one answer per destination
  after a loss at any point. With no banks_off table held, a loss leaves a route with copies
  answering only on its copies in banks 0 to 3.
* DELETE with four_bank and copy_removal removes only the four-bank copies that the
  eight-bank map no longer uses, as described in the specification.
* An INSERT with four_bank that ends FULL blocks POWER_DOWN until the next MAP_EIGHT or
  MAP_FOUR that is accepted. POWER[4] shows the block.
* ENTRY_WRITE and FLIP act on one word. ENTRY_WRITE may replace an uncorrectable word, but
  stops with UNCORRECTABLE when another word of the row is uncorrectable.
* COUNTERS takes all five counts in one ``clk`` cycle. The corrected and uncorrectable
  counts go up once per partition and issue cycle in which a lookup read such a word.
  Spilled inserts count victim entries taken by inserts, and refused inserts count INSERT
  commands that ended FULL. All four saturate at 0xFFFF.
* The loss count goes up by one at each unrequested loss of the switched rail, which is a
  fall of power good in UP_RESET, UP_SWEEP, ON or DOWN_MAP that takes the sequencer to OFF.
  It saturates at 0xFF.
* Every count is cleared by COUNTERS with clear, in the cycle in which it takes the counts,
  and by ``rst_n``. ``hresetn`` keeps them.

.. list-table:: Victim entry in the registers
   :header-rows: 1

   * - field
     - VICTIM_WRITE takes it from
     - VICTIM_READ returns it in
   * - prefix[31:0]
     - PREFIX
     - RDATA_LO
   * - length[5:0]
     - ROUTE[5:0]
     - RDATA_HI[5:0]
   * - next hop[15:0]
     - ROUTE[31:16]
     - RDATA_HI[31:16]
   * - owner[11:0] = {bank[2:0], sub_bank, bucket[7:0]}
     - DATA_LO[11:0]
     - RDATA_EXT[11:0]
   * - valid
     - DATA_LO[16]
     - RDATA_EXT[16]

RDATA_HI[15:6] reads 0. An entry that is not valid reads 0 in every field.

VICTIM_WRITE changes no spill count. An entry written with an owner whose bank reset is
asserted is stored invalid, and an entry is cleared whenever its owner bank's reset is
asserted. The reset of banks 4 to 7 is asserted in OFF, UP_WAIT_GOOD, UP_RESET and
DOWN_WAIT_GOOD, so an entry written for them in UP_SWEEP or DOWN_MAP is kept.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - lookup against an INSERT or DELETE of the same bucket
     - The update reserves the sub-bank from at least one cycle before its read-modify-write
       until the answer returns. A probe granted before the reservation reads the old row. A
       probe to the reserved sub-bank is not granted and the lookup stalls, so it reads the new
       row. No lookup sees a half-written row.
   * - update against a lookup on the same sub-bank, other bucket
     - The same reservation applies, so the update always wins the sub-bank. Lookups keep
       their order and are delayed by the stall, about ten cycles per read-modify-write.
   * - expanded route seen half-updated
     - A destination probes one copy of a route per lookup, so it sees that copy either old or
       new. While the command runs, destinations of copies already handled see the new route
       and the others the old one. The order between copies is given in the command details.
   * - victim-table write against a lookup
     - A victim entry changed by a command or VICTIM_WRITE is seen by lookups compared in a
       later cycle. A lookup compared in the cycle of the write sees the old entry. A spilled
       route is absent until its victim entry is written, and a moved route is briefly in both
       the row and the table. Both give the route's own next hop.
   * - spill while a bank reset clears victim entries
     - The spill takes one of the free entries, not always the lowest.
   * - two updates in a row
     - Commands run one at a time in the order their CMD writes were accepted. The second CMD
       write must wait until STATUS.busy is low.
   * - CMD write while busy
     - ERROR response. The write is dropped and the running command is not affected.
   * - argument write while busy
     - Taken. It affects only the next command.
   * - command while the core is in reset (STATUS[8] high)
     - The CMD write gets ERROR. A command whose request was already up when ``rst_n`` was
       asserted is answered RESET after the reset ends and does not run.
   * - command after ``rst_n`` ends, before banks 0 to 3 are swept
     - Taken by the AHB side once STATUS[8] and busy are low. The core starts it when the
       sweep is done, and it runs once.
   * - ``rst_n`` during a command
     - The command stops. Its request is answered RESET once the reset ends. The table,
       victim table and counters are cleared anyway, and the map is four-bank.
   * - ``hresetn`` during a command
     - A command already taken by the core runs to its end, and its result is lost (STATUS
       result reads 0). A request cut before the core saw it runs once or not at all, with its
       own arguments. STATUS.busy stays high until the core has finished the command and
       dropped its acknowledge, and at least 4 hclk cycles after the slave's reset. Software
       reads the entry back when it needs to know.
   * - AHB access in the first cycles after ``hresetn``
     - An access while the slave is still in its own reset gets ERROR. A CMD write in the
       4 hclk cycles of the drain gets ERROR because the crossing is busy. Register reads and
       argument writes are served normally after the slave's reset.
   * - lookup offered in the first cycle after ``rst_n`` ends
     - Not taken. ``lkup_ready`` stays low until banks 0 to 3 have swept, and the first
       lookup taken after that sees an empty table.
   * - lookup offered in the first cycle after ``hresetn`` ends
     - Taken as usual. ``hresetn`` does not touch the lookup path.
   * - lookups during the sweep after ``rst_n``
     - None are taken, and none are in flight.
   * - lookups during the power-up sweep of banks 4 to 7
     - Taken and answered in the four-bank map. Banks 4 to 7 are probed only after
       MAP_EIGHT.
   * - lookups during a map change
     - A lookup uses the map in force in the cycle it enters the issue register (S2), for
       all six probes and all its issue cycles. POWER_DOWN changes the map first, waits until
       the lookup in S2 uses the four-bank map, and then until no probe or update to banks 4
       to 7 is in flight.

Losses of the switched rail
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loss count rises on the ``clk`` edge at which the sequencer enters OFF after an
unrequested loss.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - loss in the cycle in which COUNTERS with clear takes the counts
     - The value returned does not include the loss, and the count is 1 afterwards. The other
       counts keep an event of that cycle in the same way.
   * - loss at a count of 255
     - The count stays at 255.
   * - loss while ``rst_n`` is asserted
     - Not counted, because the core is in reset and the count is held at 0. The sequencer
       leaves the reset in OFF, so power good still low after it is not counted either.
   * - ``rst_n`` alone
     - The count is 0, and RDATA_EXT keeps the last answer until the next command, as RDATA
       does.
   * - ``rst_n`` during a requested power-down
     - The sequencer leaves the reset in OFF with the off request low and starts a power-up
       when power good is still high. A fall of power good after that, as the power manager
       completes the earlier request, counts once.
   * - ``hresetn`` alone
     - The count is kept. RDATA_EXT reads 0 until the next command's answer is captured, and
       the next COUNTERS returns the count. A COUNTERS with clear that the core had already
       taken still clears the counts, and its values are lost with its result.
   * - fall of power good that ends a POWER_DOWN (DOWN_WAIT_GOOD)
     - Not counted. A fall in DOWN_MAP, before the off request rises, counts.
   * - fall of power good in UP_WAIT_GOOD
     - Not counted. Banks 4 to 7 were never powered in that state, and the sequencer keeps
       waiting for power good instead of going to OFF. A fall in UP_RESET counts.
   * - power good falling or low in OFF
     - Not counted.
   * - loss while a COUNTERS command crosses
     - The core takes the count in one ``clk`` cycle and holds the answer until the AHB side
       has captured it. A loss that entered OFF before that cycle is in the value returned,
       and a later one is in the count that the next COUNTERS returns.
   * - POWER_DOWN or MAP_EIGHT reaching the sequencer in the cycle of a loss
     - REFUSED. The sequencer goes to OFF and the loss counts once.

Commands during the power steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A target in banks 4 to 7 is on only in ON. In every other state an INSERT, DELETE,
ENTRY_READ, ENTRY_WRITE or FLIP with such a target ends with BANK_OFF and writes nothing.
Commands whose targets are all in banks 0 to 3 run normally in every state.

.. list-table::
   :header-rows: 1

   * - state
     - POWER_DOWN
     - POWER_UP
     - MAP_EIGHT
     - MAP_FOUR
   * - OFF
     - REFUSED
     - OK
     - REFUSED
     - OK
   * - UP_WAIT_GOOD
     - REFUSED
     - REFUSED
     - REFUSED
     - OK
   * - UP_RESET
     - REFUSED
     - REFUSED
     - REFUSED
     - OK
   * - UP_SWEEP
     - REFUSED
     - REFUSED
     - REFUSED
     - OK
   * - ON
     - OK, or REFUSED while blocked
     - REFUSED
     - OK
     - OK
   * - DOWN_MAP
     - REFUSED
     - REFUSED
     - REFUSED
     - OK
   * - DOWN_WAIT_GOOD
     - REFUSED
     - REFUSED
     - REFUSED
     - OK

When power good falls while a command waits for an answer from banks 4 to 7, the command
ends with BANK_OFF. Because an eight-bank command handles its copies in banks 4 to 7 first,
no copy in banks 0 to 3 has been changed at that point, and the copies in banks 4 to 7 go
with their rail. The victim entries owned by those banks are cleared with their bank reset.
When power good falls after the last copy in banks 4 to 7 was handled, the command finishes
in banks 0 to 3. A route written without four_bank has no folded copies, so in the four-bank
map only its copies in banks 0 to 3 answer until software writes it with four_bank.
