Palila-LPM design review
========================

The design was reviewed twice against concrete failing cases. The first review covered
ordinary operation (O), limits, errors and mode changes (L), and the budgets (B). The second
review (S) covered the refinements that followed. After RTL freeze, the changes for capacity,
the broadcast registers and the isolation cells were reviewed (F), and the new hash was
reviewed again on its own (H). The count of unrequested rail losses of release 1.2 was reviewed
on its own against the specification and the patched RTL (E). The bump array of release 1.3 was
reviewed against release 1.2's grid and the locked drop limits (G). The repairs of the AHB slave's reset and
status crossings and of the merge were reviewed twice against the specification, the interface and the
repaired RTL (R). Each row gives the case, its severity, the fix or the reason for none, and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - O1
     - The kit's macro model ORs new data into the row. The sweep cannot clear an unknown row,
       a delete leaves the valid bit set, and a spill count of 1 raised to 2 reads 3.
     - serious
     - Every simulation uses the project's plain-write macro model with the kit's pins and
       timing.
     - model: test_delete_and_reuse, test_spill_count_twice. unit: lpm_bank_tb.sv (fill,
       spill, replace, delete with move-back). bench: updates, buckets. sign-off: the
       partition's netlist simulation from random and all-ones starts. flow: four-state
       power-down run on the routed netlists (make netlist-power-x).
   * - O2
     - A bucket fills, a ninth route spills, then a bucket route is deleted. The victim stays
       in the table, and under churn at full load the first insert is refused after 1,700 to
       9,900 changes.
     - serious
     - A delete moves one of the bucket's victims into the freed entry and lowers the spill
       count in the same write.
     - model: test_spill_and_move_back, test_crowded_buckets. unit: lpm_bank_tb.sv (delete
       with move-back). bench: updates (churn at full load, every delete leaving one place
       free).
   * - O3
     - Inserting 10.1.2.0/24 with next hop 9 over the same route with next hop 5 writes a
       second entry, and lookups keep returning 5.
     - serious
     - Insert looks for the same prefix and length in the row and the victim table first and
       replaces the next hop in place.
     - model: test_replace_in_place, test_replace_in_victim. unit: lpm_bank_tb.sv (replace).
       bench: updates (replace in a row and in a victim entry).
   * - O4
     - Host routes 10.20.0.0/32 to 10.20.0.47/32 hashed on 28 bits put 16 routes in one bucket,
       and the victim table is full after 40 routes.
     - serious
     - Each group is hashed on a fixed number of leading bits, and insert and delete expand
       shorter routes into copies. Capacity is stated for the ``ENTRIES`` chosen.
     - model: capacity.py (dense /32 host pools). bench: updates (dense host pool and whole
       /22 subtree without a spill).
   * - O5
     - With banks 4 to 7 off, 10,000 routes fold into 2,048 buckets and about 220 spill. A
       four-bank copy left after power-up matches again once its route is deleted and the map
       returns to four banks.
     - serious
     - Capacity in ``banks_off`` is stated. Power-down is refused after a refused four-bank
       insert. Software removes the four-bank copies after the eight-bank map returns.
     - model: test_stale_four_bank_copy, test_down_blocked_by_refused_four_bank_insert.
       bench: banks_off (loaded within its capacity), updates (a refused four-bank insert
       blocks power-down, a deleted route does not come back through a four-bank copy).
   * - L1
     - After ``rst_n`` no request is in flight, so every partition clock gate closes and the
       256-cycle sweep stops. ``lkup_ready`` never rises.
     - serious
     - The gate is also enabled during bank reset, until the sweep is done, during an update
       and in ``scan_mode``.
     - bench: resets (``rst_n`` alone mid-traffic, lookup offered in the first cycle after).
       unit: lpm_bank_tb.sv (reset mid-traffic, first access after the sweep).
   * - L2
     - A toggle handshake with separate resets replays the last command after ``rst_n``
       alone after an odd number of commands, and runs cleared arguments after ``hresetn``
       alone.
     - serious
     - Four-phase request and acknowledge. The core acts only on a rising request, each
       reset idles its own half, and a command cut by ``rst_n`` is answered RESET.
     - bench: resets (each reset alone after odd and even command counts, command in the
       first cycle after each reset), ahb. unit: lpm_ahb_tb.sv (each reset alone at every
       phase of a command).
   * - L3
     - In ``shift`` the off request comes from a scan flop, so pattern bits can switch the
       rail. A test started in ``banks_off`` opens the clamps onto floating outputs.
     - serious
     - ``scan_mode`` forces ``pm_sw_off_req`` low after its flop. A clamp opens only while power
       good is high.
     - unit: lpm_power_ctrl_tb.sv (scan shift, bank reset released, clamps follow power
       good). flow: scan shift simulation of the routed partition through both chains, no
       unknown after the flush (make lpm_bank-scan-sim). The top's 20 chains through the clamps
       of banks 4 to 7, with ``pm_sw_off_req`` checked low on every change (make
       palila_lpm-scan-sim).
   * - L4
     - ``rst_n`` alone in ``banks_off`` resets the sequencer. A reset state of all banks on
       opens the clamps onto the unpowered rail.
     - serious
     - The sequencer resets to OFF with the four-bank map and powers up by itself only when
       power good is high.
     - model: test_reset_comes_up_in_four_bank_map. unit: lpm_power_ctrl_tb.sv (cold start
       with power good late, ``rst_n`` during a power-down). bench: power (``rst_n`` with banks
       4 to 7 off, cold start with power good late). flow: the four-state power-down run on the
       routed netlists, whose three rail-off periods include both (make netlist-power-x).
   * - L5
     - ``rst_n`` falls mid-cycle while ``lkup_ready`` is high from a synchronously reset flop.
       The lookup is taken and lost.
     - minor
     - ``lkup_ready`` is also gated by the asynchronously asserted core reset.
     - bench: resets (``rst_n`` asserted while ``lkup_valid`` is high).
   * - L6
     - An insert into a bucket with an uncorrectable word re-encodes it, so detected bad data
       becomes a clean wrong next hop.
     - minor
     - A read-modify-write stops with UNCORRECTABLE and writes nothing when any word of the row
       is uncorrectable.
     - model: test_uncorrectable_row_stops_write, test_victim_delete_on_bad_row. unit:
       lpm_bank_tb.sv (two-bit flip, every read-modify-write refused). bench: ecc.
   * - B1
     - A 40 um spine between the rows is a channel above the 12 um limit, and a 12 um spine
       offers about 770 tracks for 700 to 1,000 wires.
     - serious
     - The top's logic moves to a strip along the south edge. Channels are 10 um. Each
       partition merges its two sub-banks and read data runs on an AND-OR chain, which brings
       the strip to about 480 wires on each side of its centre.
     - flow: scripts/check_floorplan.py on the placed partition in CI, and on the placed top
       in make signoff (channels of 10.26 to 10.42 um, aspect, pin sides, routing layers,
       chains; run T3). Top global route by flow/palila_lpm/global_route.tcl with its count of wires across the
       strip's centre.
   * - B2
     - The 470 ps and 380 ps output budgets seemed to leave no time for 300 to 550 ps of clock
       insertion.
     - minor
     - Not a fault. Port budgets count from the mean clock arrival, so only the port
       registers' skew to that mean is spent.
     - sign-off: timing with port budgets and port skew of the routed partition and of the routed
       top.
   * - B3
     - S0 to S1 held a 330 um crossing plus the hash and conflict matrix, about 1,165 ps
       against 943 ps, and the stall loop reached the west skid buffer.
     - serious
     - A plain hop stage to the centre, the hash and a four-entry queue there, and
       ``lkup_ready`` from credits at a west flop. Macro data feeds correction directly, so the
       latency stays 11 cycles.
     - model: test_latency_without_conflict. bench: every run checks latency exactly. flow:
       timing of the placed top at the slow corner (flow/palila_lpm/place.tcl).
   * - B4
     - The macro's hold was taken as 50 ps without the 10% derate of its typical-only view.
     - minor
     - 240 ps clock to output and 55 ps setup and hold, marked as estimates.
     - sign-off: hold at the fast corner of the routed partition. flow: flat timing of the
       hierarchy, where hold into the macros' write data reads +16.8 ps (make flat-timing).
   * - S1
     - After power-up, a four-bank delete that removes the ``banks_off`` copies also removes a
       live copy wherever the eight-bank target is in banks 0 to 3, because both maps give the
       same bucket there. Of two /21 routes, one in bank 1 and one in bank 6, the first
       misses after the cleanup.
     - serious
     - DELETE with copy_removal removes only the four-bank copies of copies in banks 4 to 7,
       and skips any four-bank target that is an eight-bank target of the same route. Under
       the substitution-permutation hash a route's copies spread over banks, so copies in
       banks 1 and 6 occur, and a copy whose eight-bank bank is 0 to 3 keeps its row.
     - model: test_copy_removal_mixed_banks, test_copy_removal_skips_live_target,
       test_copy_removal_single_copy. bench: updates (copies in banks 1 and 6 across a power
       cycle, then their removal), power (reload, eight-bank map, copy removal).
   * - S2
     - An update whose target bank is off sends a read-modify-write into a clamped partition
       that never answers, and the engine hangs.
     - serious
     - Every copy's target is checked before any row is touched, and the command ends with
       BANK_OFF. A command waiting on a bank that loses power also ends with BANK_OFF.
     - model: test_bank_off. bench: updates (commands to banks that are off), power
       (commands during power-down and power-up, an insert cut by the loss of power good).
   * - S3
     - Victim entries matched on prefix and length alone. A four-bank and an eight-bank copy of
       one route could not be told apart, a move could take another bucket's victim, and the
       entries of a powered-down bank outlived their spill counts.
     - serious
     - Every victim entry carries its owner bucket. Insert, delete and move match on it, and
       an entry is cleared with its owner bank's reset.
     - model: test_power_down_clears_high_victims, test_crowded_buckets. bench: power (victim
       entries owned by banks 4 to 7 go with their rail), banks_off.
   * - S4
     - ``hresetn`` cleared the crossing's payload while the core could still see the request,
       so the core ran a different command (an ENTRY_WRITE of zero to bank 0, for example).
     - serious
     - The payload registers have no reset and load only when the crossing is idle and has
       drained for 4 hclk cycles.
     - bench: resets (``hresetn`` with the request in flight, the command runs at most once
       with its own arguments; busy holds while a command taken before ``hresetn`` runs).
       unit: lpm_ahb_tb.sv.
   * - S5
     - A clamp opened while the rail was down, in ``shift`` or after power good fell in ON,
       passes unknowns into the merge and the scan chains.
     - serious
     - The clamp enable is ANDed with the synchronized power good in every mode, and a fall
       of power good returns the sequencer to OFF at once.
     - model: test_power_good_lost. unit: lpm_power_ctrl_tb.sv (loss of power good in ON and
       in the bank reset of a power-up). bench: power (loss of power good in ON). flow: scan
       shift simulation of the top with power good low, where chains 8 to 15 read the clamp
       value (make palila_lpm-scan-sim).
   * - S6
     - With /21 to /24 hashed on 22 bits, the four /24s of every /22 share one bucket. A table
       of whole /22s overflows the victim table at about 2,000 routes.
     - serious
     - Every group is hashed on its longest length (12, 16, 20, 24, 28 and 32 bits) and
       shorter routes are expanded into copies.
     - model: capacity.py (clustered /24 with both hashes), test_known_values. bench:
       updates (whole /22 subtree without a spill), buckets.
   * - F1
     - Each switched bank's one clamp-enable flop drove its 94 return clamps, about 72 fF with
       the wire. Once the clamps are kept, repair can neither buffer that net nor resize the
       flop (a DFFHQNx1 allows 46 fF), so the slow-corner slew reaches 360 to 520 ps against
       320 ps, and the clock tree cannot reconnect a kept flop's clock pin.
     - serious
     - Six registered enable copies per bank, 16 clamps each (the last 14). The clamps are kept
       from placement and the enable flops after the clock tree, the clamps stand beside the
       partition pins and the flops at the column's foot in the strip.
     - sign-off: electrical and slack on the routed top. flow: make floorplan-check-routed
       finds all 384 clamps by name and traces each to its pin and enable flop, and
       make floorplan-check-clamp-fault fails on one renamed clamp.
   * - F2
     - With copies spread over banks, an insert of a /21 (eight copies) writes copies in
       banks 1 and 3, then power good falls while a copy in bank 6 waits. The command ends
       with BANK_OFF, banks 0 to 3 keep half the route, and a next-hop change answers two
       next hops.
     - serious
     - An eight-bank command handles its copies in banks 4 to 7 first, so a loss stops it
       before any row in banks 0 to 3 has changed.
     - model: test_copy_order, test_insert, test_next_hop_change, test_delete,
       test_bank_off_before_any_copy. bench: power (a /21 across both halves, power good
       falling at three points of an insert, a delete and a next-hop change; a copy of the
       update engine in plain copy order fails it).
   * - H1
     - Both maps are loaded for ``banks_off``. An eight-bank next-hop change of 10.8.0.0/21
       runs to the end, which changes the copies in banks 0 to 3 (their four-bank copy is the
       same row) but not the four-bank copies of those in banks 4 to 7. Power good then falls,
       and the eight /24s answer two next hops. A delete leaves five of eight still hitting.
     - serious
     - While a ``banks_off`` table is held, software issues every INSERT and DELETE first
       with four_bank, then without it, and stops at a loss. Without such a table a lost rail
       leaves a route with copies answering only on its copies in banks 0 to 3; the
       specification and interface say so.
     - model: test_one_answer_after_any_loss (a loss before, at every copy of and after each
       command), test_eight_bank_first_leaves_two_answers (the other order fails),
       test_loss_without_a_banks_off_table, test_loss_after_the_last_high_copy.
   * - H2
     - Three substitution layers with one fixed bit permutation do not spread blocks that vary
       a middle nibble pair. One /32 host per /24 over whole /16s held 8,205 routes at 8
       entries, against 9,500.
     - serious
     - The permutation between layers takes per-group offsets and lane maps, chosen by a
       screen of 256-route blocks over every adjacent nibble pair. The strided table then
       holds 10,375 routes and every one-entry table at least 10,231.
     - model: test_blocks_over_nibble_pairs (fails on the fixed permutation), capacity.py
       (strided hosts and second-octet /24 rows).
   * - H3
     - The bench's directed tests and the interface document still described the linear hash
       and the increasing copy order.
     - serious
     - The bench takes the new hash with a search-based inverse, and the interface states the
       copy order.
     - bench: every run checks its hash against the specification's vectors and finds its
       addresses by search.
   * - H4
     - A four-bank copy spilled to a lower victim entry than its eight-bank copy answers in the
       eight-bank map, so a next-hop change in the eight-bank map alone is not seen and a
       delete leaves the route hitting. The same held under the linear hash.
     - minor
     - The update order of H1 changes the four-bank copy first.
     - model: test_four_bank_copy_in_a_victim_entry.
   * - E1
     - A POWER_DOWN is cut by ``rst_n`` after ``pm_sw_off_req`` rose. The sequencer leaves the
       reset in OFF with power good still high and powers up by itself, and the power manager's
       late fall then comes in UP_SWEEP or ON and counts one loss that software did not expect.
     - minor
     - None in the RTL, because banks 4 to 7 were powered when the rail fell. The interface
       (rail losses that meet other events) and the integration notes say so.
     - bench: power (rst_n during a power-down, count 1 after the late fall in ON).
   * - E2
     - Software reads the count without clear, reloads banks 4 to 7, and clears later. A
       second loss between the two reads is cleared unseen, so banks 4 to 7 stay empty in the
       four-bank map.
     - serious
     - The integration notes tell software to read with COUNTERS with clear and act on the
       value that this command returns.
     - integration notes (line-card software). bench: power (256 losses, the clear returns
       the count reached since the last clear).
   * - E3
     - ``hresetn`` arrives after the core has taken a COUNTERS with clear. The counts are
       cleared and the answer is lost with the AHB side's reset.
     - minor
     - The interface says so, and the integration notes tell software to treat banks 4 to 7
       as lost after such a reset, or to compare POWER[1] with the map that it set.
     - Reasoned, and shown in a scratch simulation outside the bench. No bench test: the
       bench's hresetn case cuts no clearing COUNTERS.
   * - E4
     - Release 1.1's flop counts and chain lengths stand in the documents, and the hand-off's
       chain check compares the traced chains with the placement's stitch log, which the ECO's
       32 flops are not in.
     - note
     - The top is now laid out with the count in its RTL, so the placement's stitch log holds every
       flop of the top's chains, and the hand-off reads that log.
     - make handoff (chain check). make palila_lpm-scan-sim on the routed netlist.
   * - E5
     - After ``rst_n`` alone, RDATA_EXT still shows the count of the last answer while the
       count is 0.
     - note
     - As RDATA does, RDATA_EXT keeps the last answer until the next command. The interface
       says so.
     - bench: power (rst_n clears a count of 3, and the next COUNTERS returns 0).
   * - G1
     - The 104 sites of one 50 um array on release 1.2's M8 and M9 mesh. Each bump feeds twice
       the current through the same mesh: about 2.30% ``VDD``, 2.42% ``VSS`` under the south row
       and 2.12% ``VDD_SW`` at the top, 2.96 to 3.10% in sum.
     - serious
     - M8 and M9 carry twice the metal of each rail (2 um straps every 6.25 um a rail), the pads
       are five fingers of the site's rail, and V8 arrays stand at every full crossing
       (specification, bump array and supply layers).
     - sign-off's drop check of the release 1.3 top within 1.8%, and make ir-total (at most
       3% summed), both in make signoff.
   * - G2
     - Raising the top's 1.8% share to cover G1 would relax a locked limit.
     - serious
     - The shares stay: 0.6% for the partition and 1.8% for the top. The mesh meets them.
     - sign-off's drop check under the locked limits, in make signoff.
   * - G3
     - ``VDD`` carries more current in ``banks_off``, where banks 0 to 3 take about 0.34
       probes a sub-bank against 0.22.
     - minor
     - ``VDD``'s sites are sized from the ``banks_off`` load, and its drop there is stated,
       scaled from the measured drop by the rail's power (specification, bump array and supply layers).
     - the specification's derivation, and make ir-total on the release 1.3 top.
   * - R1
     - A CMD write whose address phase is on the first or second ``hclk`` edge after ``rst_n`` is
       asserted gets OKAY, and the command is answered RESET after the reset (the refusal used the
       core reset through a plain two-flop synchronizer).
     - serious
     - The AHB side takes the core reset through its own ``lpm_reset_sync`` on ``hclk``, asserted at
       once, and drives the refusal and STATUS[8] from it.
     - bench: resets (a CMD write swept over the first ``hclk`` edges after ``rst_n``, both seeds).
   * - R2
     - A lookup whose only match is an entry of length 0, in a bank row or in the victim table,
       answers a miss: the merge ranked a miss and a /0 hit equal at length 0.
     - serious
     - The merge ranks each candidate by its hit and length together.
     - bench: buckets (a /0 word in each probe's bank, then a /0 victim entry, four destinations).
   * - R3
     - STATUS and POWER levels cross bit by bit, so one ``hclk`` sample can mix two sequencer states
       (DOWN_WAIT_GOOD to OFF read as ON with POWER[0] low).
     - serious
     - The levels cross as one group in ``lpm_group_sync``, whose ``hclk`` copy takes a sample only
       when the next one agrees, with each path held to 500 ps.
     - unit: lpm_ahb_tb.sv (POWER read in every ``hclk`` cycle through six steps, bits changing one
       per ``clk`` cycle, at eight phases).
   * - R4
     - With R3's fix alone, an idle POWER_DOWN holds DOWN_MAP for two ``clk`` cycles, a bit changes
       and changes back within 1.9 ns, and with an arrival spread over 114 ps two successive samples
       both mix ON and DOWN_MAP the same way and are passed on.
     - serious
     - The ``clk`` side copies the POWER levels only when they have held for two cycles and at most
       once in three, so the crossing's source changes at most once in 2.83 ns.
     - unit: lpm_ahb_tb.sv (two-cycle DOWN_MAP 20 times; the copy must never change twice within
       three ``clk`` cycles, which fails when it is loaded in every stable cycle).
   * - R5
     - After an ``rst_n`` pulse of up to about 4 ns, STATUS[9] reads 1 for up to two ``hclk`` cycles
       after STATUS[8] falls, while banks 0 to 3 sweep. The original crossing has the same fault.
     - minor
     - After a core reset STATUS[9] stays low until the group's copy has shown the core not ready.
     - unit: lpm_ahb_tb.sv (16 short pulses with STATUS read in every ``hclk`` cycle).
   * - R6
     - The core reset level is asserted at any time and reached the D pins of ``error_first`` and
       ``data_valid`` by paths 8.5 ps apart, so a CMD write in that window got OKAY and was dropped.
     - minor
     - Only ``error_first`` takes the level, and the data phase of a CMD write is dropped by
       ``error_first``, so the response and the start agree. One flop can still go metastable on it,
       as at any asynchronous input.
     - reasoned from the RTL; a zero-delay simulation cannot show the window.
   * - R7
     - With R4's fix as first made, the ``clk`` copy of POWER had no reset and was not loaded in a
       core reset, so after a cold start the first reads returned unknown or, from a random start,
       a value never held (0x93, ON with the rail off).
     - serious
     - In a core reset the copy takes the reset's levels in every cycle from the reset's third
       cycle on, with its enable from registered copies of the reset.
     - unit: lpm_ahb_tb.sv (six POWER reads from the first served read after both resets, none
       unknown, each the levels held).
   * - R8
     - The core reset, asserted at any time, reached the eight enables of the POWER copy directly,
       so a reset just before a load could split it into a value never held.
     - minor
     - Closed by R7's fix: the copy's enable takes only registered copies of the reset.
     - reasoned from the RTL; a zero-delay simulation cannot show the window.
   * - R9
     - The documents claimed more than the RTL does: POWER's values after a core reset, changes of
       the group spaced when only POWER's are, and STATUS[9:8] reading 11 in no read, although the
       one read that the assertion of ``rst_n`` meets can.
     - note
     - The interface and the specification say what the RTL does, the exception included.
     - the interface (Registers) and the specification (Clocks).
