Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and who had only the requirements and the plan. Each finding below
comes with a concrete failing case. Findings R1 to R13 come from the first
review, and S1 to S6 from a second reading of the plan. C1 to C10 come from a
review of the changes made for placed timing (the buffer's bank arbitration,
the reset copies, the registered block 0 read and the key store claim), read
against the requirements and the specification only. The last column names
the bench run (``+test=NAME``), model or check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Strict alternation of TLPs between the pipelines: 256-byte writes alternating with one-beat reads put every write on pipeline 0, which then needs 119 cycles for every 80-cycle pair and holds the link to 67%.
     - high
     - Only TLPs with payload beyond block 0 take turns. Refills go to the pipeline with fewer blocks queued.
     - ``mix``
   * - R2
     - One start and one end marker per beat can't describe back-to-back 7 DW reads at DW 0, 7, 14, where one beat holds two starts or two ends.
     - high
     - Two start and two end markers. Steering lanes are the first and second TLP of a beat, and dispatch takes two headers a beat.
     - ``mix`` (every alignment)
   * - R3
     - A one-beat TLP closing an aggregated group needs keystream ``E(K, J0+1+n)``, which no prefetch entry holds, so it leaves 20 cycles after its MAC beat.
     - high
     - A member's block 0 is queued with priority once the previous member's header gives the counter.
     - ``latency``
   * - R4
     - With the split-round fallback a refill takes 28 cycles, so back-to-back reads on one sub-stream find no tag mask and fall further behind with each TLP. The extra flip-flops were not in the area.
     - high
     - Four prefetch entries per key slot if the round is split, about 1,700 um2 counted before the outline is fixed. The round is not split in this version.
     - ``latency``; applies only if the round is split
   * - R5
     - A key reload while a pipeline still owes blocks of that key set: counter blocks read a new or half-written key, and the TLP leaves with wrong plaintext and a passing MAC. A stale refill also overwrites the new key's entry.
     - high
     - A write to a key slot is held without acknowledge while any keystream block of that slot is owed, refills included, because the protocol model found a stale refill accepted when only TLPs were counted. Refills also carry a generation, and stale ones are dropped.
     - ``keys``; TLP flow model
   * - R6
     - A MAC failure on another sub-stream while a posted group is open: the closing member is dropped, the group never gets a verdict and the release head waits for ever. A ninth member or a missing M bit does the same.
     - high
     - The failed state, an eighth member without a MAC and a K change inside a group give the open group a fail verdict at once. The protocol model showed that waiting for a ninth member can hang at the minimum posted credits.
     - ``failures``; TLP flow model
   * - R7
     - A core reset alone: the engine forgets up to 60 TLPs whose credits the link layer still counts as consumed. Returning the full allotment would count them twice and overrun the buffer.
     - high
     - ``crd_ready`` output, low in reset and until the engine is empty. The link layer re-initialises flow control when it rises, and steering discards beats until the first start.
     - ``resets``
   * - R8
     - The credit rule allowed 160 header credits against 64 descriptors, so a fabric stall with 65 short TLPs loses one.
     - high
     - The header credits of all types add up to 64 or less. ``STATUS.CREDIT_CONFIG_ERROR`` flags a breach of the rules.
     - ``stall``, ``regport``
   * - R9
     - A core reset during a register read clears the read data after the acknowledge has been synchronised, so the requester takes 0 or changing bits.
     - high
     - Read data is captured in ``clk_reg`` before ``reg_ack`` rises. The core-side read register and acknowledge are cleared only by the handshake.
     - ``resets`` (core reset in each cycle of a read)
   * - R10
     - A 10 um channel between the SRAMs of a pair holds about 185 um2 of flip-flops, muxes and hold buffers in 252 um2 of rows (73%), where all 278 SRAM pins are reached.
     - medium
     - 16 um channels, with the skid and write-data registers placed below the pair.
     - placement run: channel density and congestion map
   * - R11
     - An M7 routing blockage one pitch wide, or an abstract obstruction spanning two tracks, triggers the wide-metal spacing of 0.072 um and closes every neighbouring track in the block, or every reserved track for the top.
     - high
     - Blockages exactly 0.032 um wide on reserved tracks, and the abstract's M7 as 0.032 um strips on the block's own tracks. Our own check covers the spacing.
     - floorplan check, on the placed and routed layout and the abstract
   * - R12
     - The platform's list of cells not to use bars ``SDF*`` and ``ICG*``, so no scan flip-flop can be swapped in and no chain is built.
     - high
     - The scan step and the clock-gate wrapper lift exactly those two patterns.
     - floorplan check (chain count and length), scan shift simulation
   * - R13
     - Counted from the link pins to the fabric pins, the latency table gives 12 cycles, so one cycle is spare and not two.
     - low
     - The interface specification defines the two edges between which latency is measured.
     - ``latency``
   * - S1
     - Engines X and Y serve drives that read from each other. Each head is a non-posted read whose target can't take it, so ``fab_ready`` stays low at both, and the completions that would free the targets wait behind the reads. PCIe ordering lets posted TLPs and completions pass a blocked non-posted request, but this engine releases strictly in order.
     - high
     - Fixed: ``fab_np_ready`` and two rings of descriptors and rows, one for non-posted TLPs and one for posted TLPs and completions, so that posted TLPs and completions pass a waiting non-posted TLP without limit, and a non-posted TLP never passes an earlier TLP (see D1 and D2 below).
     - ``stall`` (held ``fab_np_ready``), ``mix`` (start window), bypass model
   * - S2
     - Alternating 256-byte and 20-byte writes push pipeline 0 about 28 blocks behind, so every refill goes to pipeline 1. A burst of 7 DW reads then outruns the masks, three finished reads hold all three accumulators, and the next read has none.
     - high
     - Refills queue ahead of payload blocks in both pipelines. A TLP that finds no entry asks for its own blocks with priority. Finished hashes and MACs wait in the verdict unit for their mask, so the accumulators are freed at once.
     - ``mix`` (late-mask sequence)
   * - S3
     - The link pauses inside a 256-byte write after the keystream for row 1 is ready. A decrypt started on delivery reads the unwritten row, and the ciphertext that arrives later is forwarded as payload with a passing MAC.
     - high
     - A half row is decrypted only once its row has been written. The keystream waits in the buffer's queue until then.
     - ``pauses``; buffer and release model
   * - S4
     - With 16 posted header and 64 posted data credits, both first rules hold, but a group of eight 256-byte writes stops after four members: the verdict needs the eighth, whose credits come only from releasing the first.
     - high
     - With aggregation enabled, posted credits must be at least 8 header and 128 data. ``STATUS.CREDIT_CONFIG_ERROR`` flags a breach.
     - ``aggregation`` (full group at the minimum), ``regport``
   * - S5
     - Non-final group members of 5 DW packed back to back put the end of one member, all of the next and the prefix of a third in one beat, which two steering lanes can't take.
     - medium
     - The link layer never starts a third TLP in a beat, which the interface states and an assertion in steering checks.
     - ``aggregation`` (5 DW members)
   * - S6
     - A core reset after four of nine beats of a write leaves a truncated TLP at the fabric receiver, which may take the next TLP's beats as its payload.
     - medium
     - New output ``fab_abort``, 1 during a core reset. The receiver discards a TLP that it has not received whole.
     - ``resets`` (fabric side kept running)
   * - C1
     - A release read takes a bank in the cycle of a decrypt write-back to it. The specification gave a retry only for a cancelled decrypt read, so the decrypted half could be lost and the row left pending.
     - high
     - The design holds the write-back in its stage until it is granted, ahead of queued writes, and clears the pending bit from the registered grant. The specification now says so.
     - ``mix``, ``stall``; buffer assertions
   * - C2
     - A dropped descriptor between two passing TLPs could put two release reads of one bank in consecutive cycles, so a decrypt read retried once could be cancelled twice.
     - medium
     - A retried read waits until it is granted, however often the release takes the bank. An assertion in the buffer checks that release reads of one bank never come in consecutive cycles, and it has not fired in any run.
     - ``aggregation``, ``failures``; buffer assertions
   * - C3
     - Units behind clock gates would get no edge during a core reset, so keys and counters could survive it.
     - high
     - Every gate enable includes the unit's reset, and the reset copies sit on the free-running clock. The specification now says so.
     - ``regport`` reads every key slot register as 0 after the first reset. A core reset with keys loaded and the units idle is not read back by any run yet.
   * - C4
     - A reset asserted late in a cycle reaches some units at the first edge and others at the second, through the unit reset trees.
     - medium
     - The interface now states that outputs take their reset values by the second edge after assertion. The assertion path is bounded to one core period in the constraints.
     - zero-delay bench cannot show it; timed by the reset ``set_max_delay``
   * - C5
     - A reset release inside the first stage's recovery window leaves reset at the fourth edge, not the third.
     - medium
     - The interface now gives three or four edges. All copies still release on one edge.
     - ``resets``
   * - C6
     - A key set is reloaded while its last TLP is paused on the link, with its keystream already computed. The write lands before the TLP's remaining data arrives.
     - low
     - No fault: the TLP's keystream is already in the buffer queues and each GHASH accumulator holds its own copy of H from the TLP's first block. The interface now says that the write waits for the TLP's keystream, not for its data.
     - ``keys`` (reload with a backlog)
   * - C7
     - A write to a key slot that carries traffic is held for as long as TLPs keep taking the slot, which also blocks the register port.
     - medium
     - Fixed: a held key write is refused after 8,192 ``clk_core`` cycles with ``STATUS.KEY_WRITE_REFUSED``, so the register port never hangs. A refused write changes nothing (D8).
     - ``keys`` (refused and completed writes), register watchdog in every run
   * - C8
     - A register reset while a key store write is held could let the core perform the write with new address and data.
     - medium
     - No fault in the design: address and data are captured when the request is seen, and a held access is dropped when the synchronised request falls. The interface now states that such a write is not performed.
     - ``resets`` (register reset in every cycle of a write)
   * - C9
     - A write of 1 to ``KEY_READY`` meeting a TLP's ready check on that slot had no stated outcome.
     - low
     - The TLP sees the old value. Added to the table of requests on one resource.
     - ``keys``
   * - C10
     - A refill that lands after its entry was taken by a later TLP could fill the entry with a stale IV's keystream.
     - high
     - No fault in the design: each refill carries the low bits of its invocation and is stored only if they match the entry's target, and a mismatching result empties the entry, so the next take asks AES itself.
     - ``mix`` (back-to-back 7 DW reads), ``keys``

Review of the closure changes
-----------------------------

The changes made before the last closure runs (the non-posted bypass, the
bound on a held key write, ``HASH_KEY_READY`` and the prefetch head-entry
select) were read by one reviewer who had no part in them, with the
requirements, the plan and the changed interface and specification only. The
non-posted bypass under review was the first version, which let posted TLPs
and completions pass only within the buffer room that the credits left. Its
findings are D1 to D13.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A read waits for ``fab_np_ready`` at 32/16/16 header credits. Nothing can pass it, because a TLP that passes keeps its descriptor and rows until the read leaves, and the credits leave no room. At 24/8/16 sixteen writes pass and the seventeenth waits for good.
     - high
     - Two rings of fixed size, each allocated and freed in its own order: 16 descriptors and 64 rows for non-posted TLPs, 48 descriptors and 448 rows for posted TLPs and completions, with credit rules per ring. Posted TLPs and completions now pass a waiting non-posted TLP without limit.
     - ``stall`` (``fab_np_ready`` held at 0), bypass model (posted liveness with ``fab_np_ready`` held at 0)
   * - D2
     - The engine committed the next non-posted TLP on the edge at which the previous one was first offered, before the receiver could have seen it, so a receiver with room for one could get two.
     - high
     - A non-posted TLP commits only on a ``fab_np_ready`` sample taken after the previous one's first beat was transferred.
     - ``mix`` (non-posted start window), bypass model
   * - D3
     - A key write could land while an earlier TLP of its slot is still being hashed, so that the new H fails a correct TLP.
     - high
     - No fault: each accumulator loads its own copy of H with the first block of its TLP or group, and a slot stays busy until the TLP's last item has reached the dispatch. The Key slots section lists what a write waits for.
     - ``keys`` (reload with a backlog)
   * - D4
     - A late refill could fill a prefetch entry that a later IV has already taken, since the head entry is now chosen from registers a cycle ahead.
     - high
     - No fault: a take in the cycle a refill returns sees the entry unfilled and claims the result, and a stale result can match its tag bits only after eight takes of the entry. Assertions now compare the whole low counter byte on every store and forward.
     - ``mix``, ``keys``, prefetch assertions
   * - D5
     - Drops behind a waiting non-posted TLP were not counted in the room, so descriptors ran out and credits leaked.
     - medium
     - Removed by D1's rings.
     - ``stall``
   * - D6
     - The room was computed from the ``ADVERTISED_*`` registers, which read 0 after a core reset.
     - medium
     - Removed by D1's rings, whose split is fixed.
     - ``resets``
   * - D7
     - The text made a non-posted TLP wait for group members that arrive after it, which contradicts arrival order and deadlocks with no room.
     - medium
     - A non-posted TLP waits only for the group members that arrived before it.
     - ``aggregation``, bypass model
   * - D8
     - A key write that claimed its slot and was then refused had already cleared ``KEY_READY``, so TLPs checked meanwhile were malformed.
     - medium
     - The claim is gone. A write takes effect in one cycle in which nothing is owed and no TLP of the slot is checked, so a refused write changes nothing.
     - ``keys`` (refused write)
   * - D9
     - ``HASH_KEY_READY`` could read 1 for the H of stale contents if two H computations finished out of order.
     - medium
     - No fault: results carry the slot generation and are stored only when current, and the H of a slot always runs on the same pipeline. A result must now also be current to be forwarded to a claim.
     - ``keys``
   * - D10
     - A register reset during a held key write was described in two ways.
     - medium
     - One rule: the write is performed or refused only while the core still sees the request.
     - ``resets``
   * - D11
     - The interface and the specification described two different designs on two branches.
     - medium
     - Merged, and the specification's release, budgets and protocol models follow the two rings.
     - none (documents)
   * - D12
     - A credit return had two different events, and no tie rule.
     - low
     - A return is due when the last beat has been transferred, or when the TLP is dropped, and returns leave in release order through an order queue.
     - ``stall``, bypass model
   * - D13
     - Edges of the 8,192-cycle bound were open: the last cycle, a core reset during a held write, deferred refills counted as owed, the failed state.
     - low
     - Stated in the interface. Deferred block 0 refills no longer count as owed, and a core reset restarts the count.
     - ``keys``, ``regport``

Changes of the closure batch
----------------------------

The last RTL changes before the closure runs, and the placement change,
each with its reason and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Change
     - Reason
     - Covered by
   * - Non-posted bypass: ``fab_np_ready``, two rings, order rules of the PCIe Base Specification (Transaction Ordering Rules)
     - S1: a non-posted head that its receiver can't take held every TLP behind it.
     - ``stall`` and ``mix`` (held ``fab_np_ready``, start window), order scoreboard in every run, bypass model
   * - Head entry of each prefetch slot chosen from registers
     - The path from ``u_dispatch/take_slot`` to ``u_prefetch/take_block0`` missed setup by 31.9 ps after routing on every run since placement 5 (11 logic levels, now 5).
     - ``latency`` (12 cycles), ``workload``, synthesis timing of the path (815 ps arrival before, 521 ps after); not yet placed
   * - Held key write refused after 8,192 cycles with ``STATUS.KEY_WRITE_REFUSED``
     - C7: a key write to a slot with traffic could hold the register port for ever.
     - ``keys`` (refused and completed writes), register watchdog in every run
   * - Generation check of reused descriptor indices
     - A verdict for a retired and reused index could have applied to the new TLP.
     - assertion in ``ide_rx`` (seen to fire on a mutated copy), ``stall`` (index reuse at the earliest cycle)
   * - ``HASH_KEY_READY``
     - A TLP that arrives before its slot's hash key is computed fails its MAC, and software had no way to see when a new set may carry traffic.
     - ``keys`` (first TLPs once the bit reads 1), ``regport``
   * - Registers of unpacked arrays as packed arrays or one per generate instance
     - Synthesis merged the words of such arrays into one memory, so 1,183 RTL registers had no name in the netlist for the RTL comparison.
     - sign-off ``rtl`` check, which still left 222 RTL registers unpaired on placement 8 and passes on placement 9
   * - Six redundant registers removed, register arrays mapped to flip-flops before synthesis
     - On placement 8 synthesis had merged duplicate registers and removed constant ones, and memory mapping added index copies beside named registers, so 222 RTL and 36 netlist registers had no partner.
     - sign-off ``rtl`` check on placement 9 (passes), ``equiv``, gate-level bench, ``make xcheck``
   * - Placement density from the utilisation
     - A fixed 0.60 packed the logic into a central blob with long wires to the SRAM and fabric pins.
     - run record "Placement 7"

Findings of the ECO with buffers
--------------------------------

Faults found while taking the ECO from Vt swaps to buffers and an
incremental route, each with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Cause and fix
     - Covered by
   * - The router's first pass read about 2.46 million violations against kept wires on placement 8.
     - The database had been saved after an OpenRCX extraction, which writes every wire anew (on placement 9: 179,001 of 179,007 nets changed, half the wire length and nine in ten wire-end extensions gone). The ECO start, written before the final stage's extraction, read 193 at the same point. No stage saves a database after an extraction, and ``scripts/check_eco.tcl`` fails wires that name their pins.
     - run record "ECO on placement 9 with buffers" (route test; the check failing on the database saved after extraction)
   * - Vt swaps in a session with an open incremental global route took the wires off every net of a swapped cell (3,303 nets).
     - The global router reroutes the nets that an edit marks and drops their wires. Vt swaps now run only while no incremental route is open.
     - run record "ECO on placement 9 with buffers" (repair rounds, ``scripts/check_eco.tcl`` wire count)
   * - ``repair_design`` with SS and FF loaded left a net of 74 loads 10.7 ps over the 288 ps aim at FF.
     - Not fixed; the net stays under the 320 ps limit.
     - run record "ECO on placement 9 with buffers"; listed among the ECO's weaknesses
   * - The router read the kept wires of the clock tree's nets as 425 spacing violations against the rails and did not converge in twelve iterations.
     - The nets carry the tree builder's non-default rule (doubled spacing), which the router applies to wires it did not lay. The route step lifts the rule from nets that keep their wires and restores it after; the route then ended at 0 violations in four iterations, and sign-off's DRC, LVS and frozen clock tree passed on the result.
     - run record "ECO on placement 9 with buffers" (route, final stage and sign-off)
   * - The routed ECO missed setup at SS by 1.2 ps, through a buffer added by the first round, where the placement estimate had read +10.3 ps.
     - The first three rounds time a changed net by its placement estimate. A fourth round extracts the routed database and swaps Vt on that extraction (19 cells to SLVT, +10.3 ps), with every wire kept.
     - run record "ECO on placement 9 with buffers" (fourth round); the sign-off runs of release 1.1

Findings of the ECO hand-off review
-----------------------------------

Faults found when release 1.1's ECO was read as an integrator reads an ECO
hand-off, each with the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Cause and fix
     - Covered by
   * - With the tree's rules kept, the router read 425 spacing violations at the clock buffers' input pins and never mended them.
     - The router tapers a net with a non-default rule to the default rule at its pins and records the taper as wire paths without the rule, but ignores those records when it reads the wire back, so it judged the tapered pin-access shapes at double spacing. The shapes are the block's own route, unchanged by any later stage. The taper lies on M1 to M3 only, and for the route the rules read the default spacing on those layers and their own above.
     - run record "ECO route that keeps the clock wires" (ten markers read against the block's route)
   * - Release 1.1 said that its route laid 143 kept nets again, clock nets among them, at default spacing.
     - Only the 6 nets with changed pins have other shapes. The 137 others are nets with a rule whose shapes stayed, but whose encoding lost its rule records, because the router writes back every wire it reads and the rule had been lifted. The route step now sets the wire of every clock net and net with a rule aside and puts the original back after the route, once the router's copy is found to have the same shapes. ``scripts/check_eco.tcl`` fails a clock net or a net with a rule whose encoding changed, unless its pins changed.
     - the check failing on release 1.1's ECO database (137 nets); run record "ECO route that keeps the clock wires"
   * - With the kept clock nets read without their rule, the router kept new wires only at the default spacing from them.
     - ``scripts/check_eco.tcl`` checks the rule's spacing between every box of a routed net and every clock segment laid under the rule; it found one new wire 24 nm from a ruled segment on M5 (48 nm asked), which release 1.1 had too. A route of the new nets under the tree's rule did not converge in 30 iterations. The taper lies on M1 to M3 only, so the route now keeps the rule on the kept nets and lowers its spacing to the default on those layers alone, for the route; the wire moved to M2 to M4 and the check passes.
     - ``tests/eco/rule_spacing_probe.tcl`` (the check fails on a probe wire 16 nm from a ruled segment); the check on the routed ECO (failed on the working build of 4309c4d, passes in the release 1.2 build; run records "ECO route that keeps the clock wires" and "Release 1.2 build")
   * - The ECO had no hold guard and no hold step; its hold at FF rested on the start's margin.
     - Every round keeps cells on paths under 10 ps of hold, at its corners and at the earlier rounds', out of its setup swaps, and moves data cells on failing paths one Vt slower. A hold round at FF on the routed database lists the cells for the fourth round. The first round can add delay cells before ``repair_design``, with the start's cells locked.
     - ``make eco-time-routed`` (hold by mode at SS, TT and FF before and after, and every endpoint whose hold fell by more than 1 ps, with the changes on its path)
   * - The first round's hold repair, called with no miss to mend, left the timer estimating changed nets from global routes, and the next timing update stopped with RSZ-0074.
     - The resizer's hold repair runs only when the round's own reading finds a hold miss after the slew swaps.
     - the first round of the working build (``FLW-0965``: 0 misses)
   * - Exercised on a probe, the first round's delay-cell step mended its misses and then stopped ``repair_design`` with RSZ-0074 on a net that had only its detailed wire.
     - The resizer's hold repair leaves the timer estimating changed nets from global routes. The round now reads the parasitics again (placement estimate, then the start's extraction) after the hold repair, as after its slew swaps.
     - ``tests/eco/hold_probe.tcl`` (hold uncertainty raised to 13 ps: 2 misses at FF, 2 delay cells, +0.6 ps, 0 cells of the start moved; run record "ECO hold step on a probe")
   * - The clock tree's skew and insertion were not measured on the ECO.
     - ``make eco-check-layout`` runs our clock tree check on the ECO with the patched Liberty and the routed extraction, and ``make signoff`` runs it.
     - the ECO's figures in signoff/pending
   * - Our clock tree check timed the routed block on the global-route estimate (98.6 ps of skew and 458.0 ps of insertion at SS), not on its extraction.
     - ``make check-layout`` now reads the final stage's extraction: 77.0 and 415.6 ps on the same database.
     - ``make check-layout``
   * - The README's picture showed mostly the power grid.
     - ``make image`` draws the cells by unit from the routed database, with the SRAMs, the pins and the M7 reservation, and no grid.
     - ``runs/block_units.png``

Findings of the prefetch review
-------------------------------

The prefetch with four entries per key slot, and the lazy block 0 refill that
waits only while its pipeline is busy and blocks that a TLP needs wait, were
read against the requirements and the Interface only, with failing cases
driven through the bench.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Finding
     - Cause and fix
     - Covered by
   * - Packed 7 DW reads on one slot at one beat every 8 cycles meet 12 cycles, but after software loads another, idle key slot during the stream, every TLP from about 95 later takes 14 to 27 cycles while the stream lasts (with a one-DW write every fifth TLP, up to 38 cycles; a random mix of reads, completions and one-DW TLPs on two slots, up to 70).
     - A read's refill is a tag mask and a lazy block 0, which together use the whole AES rate of two blocks per 7 cycles. Once the key load has made a backlog, lazy block 0 refills keep taking AES slots from mask refills and are dropped when their entry is taken first (395 of 1,189 blocks), so the backlog never drains. Fixed in 016cdf2: a lazy refill is chosen only for a pipeline whose issue stages are free and never for the head entry, is withheld once its entry reaches the head, and waits at busy pipelines while a TLP waits for a claimed mask. The fill of a loaded slot is no longer lazy. The backlog drains, but a few TLPs during the load itself still miss 13 cycles (README, open items).
     - bench test ``key_load`` (``make key-load-latency``, a listed miss), and ``tb/probe/run_backlog.sh``
   * - The unit table still gave the prefetch two invocations per slot.
     - Now four.
     - the Specification's unit table
   * - The cost of a split AES round still counted the old prefetch depth.
     - A refill would then take about 35 cycles, and the shortest span of six takes in a packed stream is 40 cycles, so the prefetch would need eight entries per slot with a three-bit entry number.
     - the Specification, Data flow
   * - The text said that three TLPs can be taken within 18 cycles, where it meant the TLP three places ahead.
     - Reworded.
     - the Specification, Keystream prefetch


Findings of the block 1 and lazy refill review
----------------------------------------------

The block 1 entries of the posted key slots with their hand-over to a group's
second member, and the rules that send a lazy refill only to a pipeline with
free issue stages and never for the head entry, were read against the
requirements, the Specification (Keystream prefetch, Latency) and the
Interface (Release latency) only, with cases worked by hand and none driven
through the bench. F1, F2, F3, F5, F8, F9 and F10 are mended in the text, F6
in part, and F4 and F7 are open. Only F2 was read against the RTL at the
review: a block 1 request is dropped when its entry is taken
(``block1_request_passed`` in ``ide_prefetch``), so its counter can't wrap
while it waits, but the Specification did not say so.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Finding
     - Case and suggested fix
     - Status
   * - F1. A lazy block 0 refill that reaches the head entry unissued is never issued, even on an idle link (defect).
     - After a key load during packed reads the link goes idle. The next TLP on the slot, a one-DW non-posted write, finds no block 0 and asks AES itself, about 30 cycles. Fix: let a withheld head refill go at idle priority.
     - mended: the head entry is the last choice among lazy refills, and a lazy request whose entry is taken is dropped (Specification, Keystream prefetch); bench test ``latency_idle_load`` went from 63 of 64 such writes over 13 cycles to none
   * - F2. A waiting block 1 refill could outlive 32 takes of its slot and match a later counter by its five bits (defect as written).
     - Fix: state that the request is dropped at its entry's take.
     - mended in the Specification (Keystream prefetch): a waiting block 1 request is dropped at its entry's take (``block1_request_passed``), so it can't meet a counter 32 takes later
   * - F3. The result tag does not say how a block 1 result is told from block 0 (wording).
     - Fix: state the kind encoding of the tag.
     - mended in the Specification (Keystream prefetch): a table of the six kinds that the dispatch adds above the 13-bit tag, with block 1 as kind 5 and the part bit of a mask
   * - F4. A lazy refill that waits at a busy pipeline can hold the place that the claimed mask it waits for needs (deadlock unless the place of the wait is stated).
     - Fix: a lazy refill never waits in a shared place; it is issued at once or goes back to its entry.
     - open, as a design matter; checked in the RTL of d29652e: a lazy block 0 request waits in the prefetch's own request register, takes no holding register or keystream place, and a claimed mask, of a higher rank, replaces it there, so no deadlock was found
   * - F5. A second member is covered by the rule only when its first member has left by the eighth edge after the closing MAC beat, which the Latency section says it usually has not (contradiction).
     - Fix: count only TLPs before the group in that condition.
     - mended in the Interface (Release latency) and the Specification (Latency): the second member is covered only when its first member left by the eighth edge, which it does (at 8 cycles) only when the closing MAC beat holds nothing of that member but its MAC, and at 10 or 12 cycles otherwise (group probe, seed 1, d29652e); the condition itself is not changed, because the bench counts the first member and a wider rule is a design matter
   * - F6. The 13 cycles carry no load condition, yet TLPs during a key load and single TLPs among long writes miss it, and the Interface's example says 27 cycles where the group probe's table reads 33; the 34-cycle bound is a measured figure (defect).
     - Fix: state a load condition that verification can check, or meet 13 under it; derive the bound; correct the example.
     - in part: the Interface gives no bound for second members outside its two cases, and its examples name their condition (F3 of the ranked refill review); the misses of single TLPs during key loads are open (README, open items)
   * - F7. The 100-cycle pause before a group is not derived; with refills of other slots owed, the head entry's block 1 may be filled only near cycle 135 (weakness).
     - Fix: derive the pause from the worst refill backlog.
     - open: the pause is still not derived; the group probe's ``link_pause_100`` and ``pause_after_long`` cases meet 13 cycles on seeds 1 to 32 at d29652e, but neither builds the worst backlog
   * - F8. The order in the shared block 1 request register is not stated, and a waiting lazy refill of one posted slot could starve the wanted refills of the other (wording).
     - Fix: state that a wanted refill replaces a waiting lazy one.
     - mended in the Specification (Keystream prefetch): wanted before lazy, then the nearest entry, slot 0 before slot 1, and a waiting lazy request gives way to a wanted one, as the RTL does
   * - F9. "A hand-over empties any request state" must not clear the per-pipeline counts of group blocks (wording).
     - Fix: name the fields that a hand-over clears.
     - mended in the Specification (Keystream prefetch): a hand-over empties the group request's state unless it holds a claim, and leaves the claim, a deferred request and the per-pipeline counts of group blocks
   * - F10. Whether a chosen lazy refill that waits at a pipeline holds a key write is not stated (wording).
     - Fix: state from which cycle a lazy refill counts in the slot's busy bit.
     - mended in the Specification (Keystream prefetch, Key store writes): a lazy refill waits in the request register outside the busy bit and counts from the cycle after its issue, seen in the bit a cycle later; a write in the issue cycle or the one after it leaves the block with the old generation, so it is ignored

Findings of the ranked refill review
------------------------------------

The prefetch's ranked refills (claimed blocks, then refills of slots with
traffic, then hash keys and the fill of freshly loaded slots, lazy refills
last with the head entry last among them), the drop of a lazy request whose
entry was taken, the prefetch clock gate's enable on the issue's quiet flag,
and the withdrawal of the Interface's 34-cycle bound for second members were
read against the requirements, the Specification and the Interface, and each
case was driven through the bench in a scratch copy of the RTL of 340c5ce
with monitors of its own. The clock gate's enable was checked register by
register, the hash keys came within 44 to 88 cycles under five streams, and
the AES budgets of the Specification were recomputed and agree. F3 and F5
are mended in the text, and F1, F2 and F4 are open.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Finding
     - Case and suggested fix
     - Status
   * - F1. A freshly loaded slot is not ready 200 cycles after its ``KEY_READY`` write at the heaviest traffic (defect against the Interface, Key slots and Release latency).
     - Packed one-DW posted writes on slot 0 send one refill to each pipeline every 8 cycles, which leaves 1/56 of a block per cycle per pipeline. The fill of slot 2 needs four blocks on each pipeline, so at least 224 cycles plus the 21-cycle refill latency. Six one-DW configuration writes on slot 2 about 200 cycles after the write left 7 and 5 TLPs at 15 to 16 cycles (seeds 1 and 2), 230 cycles left up to 5, and 300 none. The RTL before the ranking had 28 and 35 such misses, up to 47 cycles. Fix: derive the wait from the spare AES rate (at least 245 cycles) and test it.
     - open: needs a design change or a new figure in the Interface; not run again here
   * - F2. The Interface holds every single TLP to 13 cycles, while the Specification records misses across key loads and among long writes (defect against the requirements' 13 cycles and the Interface, Release latency).
     - ``latency_key_load``, seed 1: 5 of 634 reads and configuration writes over 13 cycles, the worst 37 cycles, 451 cycles after the loaded slot's ``KEY_READY`` and after its hash keys and fill were issued; seed 2 reaches 41. The stream keeps the AES about 97% busy, so the load's 19 blocks take about 2,400 cycles to drain. Fix: a third round unit per pipeline, which the requirements allow, or exceptions with bounds in the Interface and listed misses.
     - open: listed in ``signoff/pending`` (``latency_key_load``, ``latency_long_writes``); a third round unit does not fit the utilisation band
   * - F3. The second-member rule differs between the Interface (no bound), the Specification's Latency section (34 cycles) and the bench's latency run (34 cycles), which reaches 36 on seeds 14 and 35 (contradiction).
     - Fix: one rule or one listed best figure in the Interface, with the Specification and the bench brought into line.
     - mended in the text: the Interface (Release latency) gives no bound and quotes measured figures (21, 28, 30 and 36 cycles), the Specification (Latency) drops its 34 cycles and names the runs, and its Testbench section calls the bench's 34 cycles a bound of the bench alone, which seed 14 misses at 36 on d29652e (seed 35 now reaches 23); the bench itself is not changed
   * - F4. A non-lazy block 0 refill can be issued after its entry was taken by a TLP without payload, so the block is wasted (weakness).
     - ``latency_key_load``, seed 1: entry 0x69 taken at cycle 12795 by a read, its refill issued at 12796 for the old counter, the result dropped, and the write that takes 0x6D at 12823 claims its block 0 itself. Four times on seed 1 and once on seed 2; no block reaches a wrong TLP. Fix: drop every unclaimed request whose counter is behind its slot's, as for lazy ones.
     - open; checked in the RTL of d29652e: only a lazy request is held back once its counter is behind the slot's (``request_late``), so a non-lazy one is still issued
   * - F5. The Interface says a hash key goes ahead of every other AES request, and the Specification's Throughput section says one-DW writes need below one block in eight cycles (wording).
     - The hash request reaches the issue a cycle after it is chosen, so a payload job or a group block can take that cycle; one-DW writes with 3 DW headers need exactly one block in eight. Fix: correct both sentences.
     - mended in the Interface (Key slots) and the Specification (Keystream prefetch, Throughput): the hash key can lose its holding register to a request chosen in the cycle before it reaches the issue, and packed one-DW writes with 3 DW headers need exactly one block in eight cycles on each pipeline

Findings of the block 1 claim and group opener review
-----------------------------------------------------

The claim of a block 1 still in AES by a group's first member, the steering's
flag for a group opener with the early block 1 refill that it loads, and the
prefetch without a unit clock gate were read against the requirements, the
Specification and the Interface, confirmed in the RTL of ec66dea, and driven
through the bench in a scratch copy with read-only counters. No case put a
keystream block on the wrong invocation or member, and none deadlocked: the
claim is matched by slot, entry, five counter bits and generation, a claimed
entry gets no second refill, a returning block is dropped once its group has
closed or failed, and block 1 keystream places are released at the AES
output. The AES budgets of the Specification were recomputed and agree. F1,
F2, F4, F5, F7 and F8 are mended in the text, and F3 and F6 are open.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Finding
     - Case and suggested fix
     - Status
   * - F1. The Interface's example of 21 cycles for a pair after single writes holds only for the second members that the bench's eighth-edge condition keeps (defect).
     - ``latency_group_pairs``, seed 1, every second member counted: 20 of 300 over 21 cycles, worst 27 (seeds 2 to 4: 19, 30 and 34 over 21, worst 27), where the first member's header is the first cut of its beat and is never flagged. The Specification's own derivation gives at least 23 for a pair over two beats. Fix: give the figure with its condition, or the derived numbers.
     - mended in the Interface (Release latency) and the Specification (Latency): 21 cycles is for second members that the rule covers (``latency_group_pairs``, seeds 1 to 8 on d29652e, 866 of 985 over 13), and those it does not cover reach 28 (group probe, ``after_singles``, seeds 1 to 32)
   * - F2. The group probe patched the bench at a text that no longer exists, stopped on an unknown test and printed "0 pass" (a check that can't run).
     - Fix: anchor the patch on the list of test names and fail when it matches nothing; run the probe again and renew its table in the Specification.
     - mended: the probe scripts fail when the patch matches nothing, and the probe ran unchanged on d29652e for seeds 1 to 32, all passing; its table in the Specification (Latency) is renewed from that run
   * - F3. A block 1 refill issued in the cycle of its entry's take is wasted, and the group still makes its own request (weakness).
     - ``latency_group_pairs``: 78, 71, 66 and 56 of about 300 openers (seeds 1 to 4) go this way, so a group costs four blocks in a stream that keeps the AES 87.5% busy. Fix, tried in the scratch copy: claim also when the head entry's request is issued in the take cycle (stale drops 86 to 14 on seed 1, other runs unchanged).
     - open; checked in the RTL of d29652e: a take in the cycle of its entry's block 1 request turns the entry stale, and ``take_next_later`` needs the entry in flight already
   * - F4. The Specification blames a missing keystream place for an opener's late refill, while the refill waits for its own pipeline's holding register, often with the other pipeline free (wording, and a possible gain).
     - ``latency_group_pairs``, seed 1: 240 of 262 waiting cycles on the own pipeline's register, 197 of them with the other pipeline free; 105 of 300 openers taken with their refill still waiting. Each block 1 entry has a fixed pipeline, (slot + entry) mod 2, which the Specification does not state. Fix: correct the text, or let a block 1 entry store its result from either pipeline.
     - mended in the Specification (Keystream prefetch, Latency): the refill goes to pipeline (slot + entry) mod 2 and waits for its holding register and a keystream place even with the other pipeline free; the possible gain is a design change and stays open
   * - F5. "The AES does no more work per group" is false in three more ways (wording).
     - One claim at a time: back-to-back groups drop the next block in flight (``latency``, seed 1: 9 times). Wrong guesses are issued at top priority (``latency_long_writes``: 64 to 77 of about 300 flags). ``latency``, seed 1, drops 187 block 1 results. Fix: state the cases; a second claim register removes the first.
     - mended in the Specification (Keystream prefetch): wrong guesses issued ahead of the TLPs' blocks, first members taken while the one claim is held, and block 1 results dropped after a take without a claim; a second claim register is a design change
   * - F6. Priority inversions at the issue (weakness).
     - A lazy block 0 refill can go ahead of the opener's refill on its pipeline, because the opener's refill is not counted in ``blocks_waiting`` (2 to 8 times a run of ``latency_long_writes``); the opener's refill goes ahead of payload jobs of TLPs already taken (97 to 106 times a run). Fix: count it in ``blocks_waiting`` and put it after urgent blocks and group requests, with ``latency_long_writes`` seeds 1 to 8 as the test.
     - open; checked in the RTL of d29652e: ``blocks_waiting`` leaves out the opener's refill, which the issue takes right after the prefetch's requests
   * - F7. The steering flags a posted TLP with M = 0 whose header DW0 is not in the beat whatever its Length, and counts a closing member in lane 0 as taking an entry (wording).
     - Only AES time is lost on a wrong guess. Fix: state both rules.
     - mended in the Specification (Keystream prefetch): the flag's rules as ``opens_group`` in ``ide_steer`` has them, with the memory write type, the prefix in the beat's last DW, the lane 1 exclusion and a closing member in lane 0 counted as a take
   * - F8. Two small errors in the Specification (wording).
     - Keystream prefetch adds to 24 cycles where Latency gives 25; "every clock-gate enable includes its unit's reset" is false for the prefetch's block gates, behind which no flip-flop has a reset. Fix: correct both.
     - mended in the Specification: Keystream prefetch now gives 19 + 11 - 5 = 25 cycles as Latency does (the block leaves AES 19 cycles after the take and the Latency section counts 11 from AES to the fabric port), and Register port and resets says that the prefetch's block gates have no reset term
