Protocol and reference models
=============================

Three Murphi models check the parts of ``ide_rx`` where requests meet: the
flow of TLPs through the engine, the buffer and release pipeline cycle by
cycle, and the release order over the two descriptor rings. They are checked with rumur. A Python reference model gives the
expected link and fabric traffic for the testbench and the GCM test vectors.

TLP flow model
--------------

The flow model (``model/murphi/tlp_flow.m``) works at the level of messages.
The link partner sends posted and non-posted TLPs within its header and row
credits, and picks the K bit, the M bit, the size (one or two rows) and a
good or bad MAC freely. Dispatch allocates a descriptor and rows, takes a
prefetch entry or queues its own mask request, and queues refills. The two AES
pipelines are a pool of owed blocks that finish in any order, which covers
every schedule of the two pipelines and their priorities. Verdicts, release
at the head, drops, the failed state, aggregated groups, software key writes
(held while the slot is busy), ``KEY_READY`` writes, the clearing of ``FAIL``
and a core reset are separate rules, so every interleaving is explored.

The model size is three descriptors, four rows, two posted and one non-posted
header credit, one extra data row for posted TLPs, groups of up to two TLPs,
two posted key sets and one non-posted key set, and one prefetch entry per
key slot. This is the smallest size at which a group, a TLP of another type
and a reload of the idle key set can all be in flight together.

The checks are:

* a row is never allocated while owned and never freed twice, rows are freed
  in order, and the rows held always match the descriptors,
* no beat leaves before a passing verdict and the keystream of its row, no
  member of a failed group leaves, and a dropped TLP has sent no beat,
* a pipeline never encrypts a TLP block with a key other than the TLP's own,
  and no refill queued before a key write is taken as a prefetch entry,
* credits are returned once per TLP, and all of them are back when the engine
  is empty,
* TLPs leave in arrival order (the descriptor queue and the row order are
  checked against each other),
* from every state the engine can drain, and a held key write can complete.

The last two are liveness properties, so the main run has no core reset, which
would meet them by itself. A second run (the reset run) allows a core reset at
any time and checks the safety properties only.

Release pipeline model
----------------------

The release model (``model/murphi/release_pipeline.m``) fires one rule per
``clk_core`` cycle. The inputs of a cycle are a ciphertext row from the link
(at most one every two cycles, which is four times the real rate), a keystream
block for one of the held TLPs, a verdict for the oldest TLP received whole,
and ``fab_ready``. The engine side holds the TLP table, the row status table
(owned, written, and the two plaintext halves), the ciphertext write queue
(two entries), the keystream FIFO (two entries), a decrypt read stage and a
write-back stage, two banks with one access a cycle, the two-entry skid buffer
with registered ``fab_ready``, and the credit return.

Bank priority in a cycle is: release read, decrypt write-back, ciphertext
write, decrypt read. A release read is issued when the skid buffer, less the
beat taken at the last edge, has a free entry. This uses only registered
values and allows one beat a cycle. Two TLPs of one or two rows are held at a
time in four rows.

Besides the checks of the flow model at cycle level, the release model checks
that the skid buffer never overflows, that the beat shown on the fabric port
does not change or vanish before it is taken, that no fabric beat is lost,
duplicated or out of order, that a decrypt read only touches a written row
that holds ciphertext in that half, and that a released row holds plaintext
in both halves.

Non-posted bypass model
-----------------------

The bypass model (``model/murphi/np_bypass.m``) fires one rule per
``clk_core`` cycle and follows the release order over the two descriptor
rings at the level of descriptors. The inputs of a cycle are a TLP from the
link (a posted write, a posted group member without MAC, a non-posted request
or a completion, of one or two rows, always within the link partner's
credits), a verdict for any TLP received whole, ``fab_ready`` and
``fab_np_ready``. ``fab_np_ready`` is a free input, so it may stay 0 for any
number of cycles. A closing member decides its whole group, and a member
without MAC that fills the group fails it, as in the flow model.

The engine side holds the descriptors of both rings in one array in arrival
order, the registered ``fab_np_ready``, ``np_pending``, the row read in
flight, the two-entry skid buffer and the credit return. Each ring frees its
rows when a TLP retires and its descriptor with the credit return, in ring
order. Between TLPs the release picks a ring as the RTL does: the older head
while ``fab_np_ready`` was 1 at the last edge, and otherwise the posted and
completion head, unless the non-posted head is older and failed. Credits go
back one a cycle in release order, a forwarded TLP's once its end beat has
been transferred. The link partner's credits are the largest that the
per-ring rules allow at model size.

The checks are:

* a non-posted TLP never starts before every earlier TLP has been released,
  posted TLPs and completions start in arrival order, and a TLP passes a
  non-posted TLP only while ``fab_np_ready`` was 0 at the last edge,
* after the last edge at which ``fab_np_ready`` was 1, at most one
  non-posted TLP has its first beat transferred,
* credits are returned once per TLP, in release order, and the header
  credits held by the link partner and the engine add up to the advertised
  ones,
* rows and descriptors are freed in ring order, and neither ring overruns
  while the link partner keeps to its credits,
* from every state the engine can drain (the drain run),
* with ``fab_np_ready`` held at 0, from every state a state can be reached in
  which every posted TLP and completion has been released (the low run).

Rumur checks a liveness property as reachability from every state, so the
low run shows that nothing can trap a posted TLP or completion behind a
waiting non-posted TLP. It does not show that a particular schedule of
verdicts and ``fab_ready`` lets them leave.

The main run has one non-posted descriptor and row, and three posted and
completion descriptors with four rows, which the link partner fills with two
posted, one non-posted and one completion header credit and three, one and
one rows of data credit. The handshake check needs two non-posted TLPs, so
the handshake run has two non-posted descriptors and rows and leaves out
completions, with two posted and completion descriptors and three rows. The
liveness runs use that posted ring with one non-posted descriptor. A first
run with two non-posted credits at the main size had explored 18 million
states after 25 minutes without an end, so the sizes were split this way.

Results
-------

The runs use four threads unless noted. The bypass figures are from runs of
the model as committed.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - flow
     - 7,008,816
     - 36,979,472
     - 177 s
     - no error
   * - flow with core reset
     - 7,539,024
     - 47,319,560
     - 62 s
     - no error
   * - release pipeline
     - 268,000
     - 2,196,864
     - 26 s
     - no error
   * - non-posted bypass (two threads)
     - 1,839,282
     - 25,128,672
     - 307 s
     - no error
   * - bypass handshake (two non-posted credits, two threads)
     - 3,803,556
     - 51,731,952
     - 628 s
     - no error
   * - bypass drain (smaller size, liveness, two threads)
     - 154,974
     - 1,639,440
     - 41 s
     - no error
   * - bypass with ``fab_np_ready`` low (smaller size, liveness, two threads)
     - 31,968
     - 187,260
     - 6 s
     - no error

Each model has decision switches, set to the behaviour that the RTL must
have. With a switch set to false the model finds the counterexample below.
``make -f model/model.mk model-switches`` checks that it still does (about 6
minutes with two threads).

What the models found
---------------------

**Stale refill after two reloads** (flow, ``HOLD_WRITE_ON_REFILLS``). The
first design held a key write only while the slot had unfinished TLPs, and
tagged refills with a generation. Refills were not counted, so two writes can
complete while a refill still waits in a pipeline queue, and with a one-bit
generation it matches again:

1. A posted TLP on key set 1 takes the prefetch entry, and a refill is queued.
2. Software writes a key word of set 1. No TLP owes blocks, so the write
   completes and the generation changes.
3. Software writes set 1 again and sets its ``KEY_READY`` bit. The generation
   is back to its first value.
4. The refill from step 1 completes, matches the generation and becomes a
   prefetch entry made from the old key and IV.

We decided that a key write is held while the slot has any block in the
pipelines, refills included, and the interface specification (Key slots) now
says so. The generation tag stays as a second guard.

**Keystream for a dropped TLP** (flow, ``DROP_WAITS_FOR_PIPELINES``):

1. A posted TLP with a bad MAC arrives and takes the prefetch entry.
2. A posted TLP with M = 0 opens a group, finds no entry and queues its own
   mask and block 0 request.
3. The first TLP's verdict fails and both TLPs fail.
4. Both are dropped at the head, and their rows and descriptors are freed.
5. The pipeline delivers block 0 of the second TLP into a row that now belongs
   to nobody, or to the next TLP.

We decided that a failed TLP leaves the buffer only once the pipelines owe it
nothing.

**Group full without a closing member** (flow, ``FULL_GROUP_FAILS``). The
first rule failed a group when a ninth member arrived. With exactly as many posted
header credits as the group limit, a link partner that sends only M = 0
members has no credit left for that ninth TLP. The group never gets a verdict
and the engine never drains:

1. A posted TLP with M = 0 opens a group.
2. A non-posted read arrives behind it.
3. A second posted TLP with M = 0 fills the group (the limit is two at model
   size) and takes the last posted header credit.
4. Nothing can leave: the head waits for a verdict, and the link cannot send.

We decided that a member with M = 0 that fills the group to eight fails the
group at once, as the interface specification (Aggregation, Failures) now
states. Every TLP meets the same fate as with the ninth-member rule, only
earlier. A smaller experiment with one posted header credit and a group limit
of two deadlocked in the same way, which confirms the credit rule for
aggregation in the specification.

**Keystream FIFO overflow** (release, ``RESERVE_KEYSTREAM_SPACE``). The link
may pause inside a TLP while the pipelines run ahead:

1. A one-row TLP arrives and passes.
2. The first row of a two-row TLP arrives, and the link pauses.
3. The keystream for both halves of the second row arrives, and waits because
   that row is not written.
4. The keystream of the one-row TLP arrives behind it, and the next block
   overflows the FIFO.

We decided that a pipeline takes a block into its ring only with an entry of
the keystream FIFO reserved for it. Keystream can still wait in the FIFO for
a row that the link has not sent yet, and the FIFO depth then sets how far
the pipelines may run ahead.

**Lost decrypt of a half row** (release, ``DECRYPT_INTERLOCK``). The
write-back of a decrypt writes the whole row:

1. The decrypt of half 0 of a row reads the row.
2. Its write-back waits, because a release read has the bank.
3. The decrypt of half 1 of the same row reads the row, still with half 0 as
   ciphertext.
4. Both write-backs complete. The second puts back the ciphertext of half 0,
   while the status table marks both halves plaintext.
5. The row is released with ciphertext in it.

We decided that no decrypt read of a row is issued while another decrypt of
that row is between its read and its write-back.

**Decrypt before the row is written** (release, ``DECRYPT_WAITS_FOR_WRITE``).
The keystream of payload block 0 comes from the prefetch and is there before
row 0 has left the ciphertext write queue. The decrypt must wait for the row's
written bit, as the Specification of ide_rx (Data flow) states, and the model
confirms that this is enough.

**Passed TLPs overrun one ring** (bypass, ``RING_SPLIT``). An earlier
version of the engine kept one ring and freed descriptors and rows in
arrival order, so a TLP that passed a waiting read kept its space until the
read left, although its credits went back at once. The model of that version
needed a room gate and an ordering rule for the credits, and still found
that nothing could pass a TLP larger than the room. With one shared ring and
no room gate:

1. A write W0 arrives, then a read R while ``fab_np_ready`` is 0, then a
   write W1 and a completion.
2. W0 fails and leaves. W1 fails and is dropped ahead of R. Its credits go
   back, but its descriptor stays behind R.
3. The link partner sends two more writes on the returned credits, and the
   descriptors in use exceed the ring.

We decided to split the descriptors and rows into a fixed non-posted ring
and a posted and completion ring, each freed in its own order and each large
enough for the credits of its own types, as the Specification of ide_rx
(Release) describes. The passing needs no room then.

**Strict arrival order deadlocks** (bypass low run, ``PASS_WHEN_LOW``). With
posted TLPs and completions held behind the non-posted head whatever
``fab_np_ready`` is, which is the RTL before the split:

1. Writes W0 and W1 arrive and fail, a read R arrives, and a write W2 and a
   group member follow it.
2. R passes its verdict, and ``fab_np_ready`` stays 0.
3. R waits for ``fab_np_ready``, W2 and the member wait behind R, and the
   link partner has no posted credit left, so nothing can change. Rumur
   reports the deadlock of design review S1.

**Non-posted TLP ahead of an earlier drop** (bypass, ``OLDER_HEAD``). A
first choice of ring took the non-posted head whenever ``fab_np_ready`` was 1
or the head had failed, without comparing ages:

1. A two-row write W arrives, then a read R, while ``fab_np_ready`` is 1.
2. W fails, and then R fails.
3. R is dropped before W, so a non-posted TLP leaves the order ahead of an
   earlier posted TLP, and its credit would go back first.

We decided that every descriptor carries a sequence tag and that the
non-posted ring is chosen only when its head is the older one. This is also
what makes a non-posted TLP wait for the group members that arrived before
it.

**Passing while fab_np_ready is 1** (bypass, ``PASS_ONLY_WHEN_LOW``). A rule
that let posted TLPs and completions pass a non-posted TLP whose verdict had
not come yet, whatever ``fab_np_ready`` was:

1. A read R and a write W arrive.
2. ``fab_np_ready`` rises, and W fails.
3. W is dropped ahead of R, whose verdict is still pending, although
   ``fab_np_ready`` was 1.

We decided that a TLP passes only while ``fab_np_ready`` was 0 at the last
edge, which keeps arrival order whenever the receiver can take non-posted
TLPs.

**Two non-posted TLPs after fab_np_ready fell** (bypass handshake run,
``NP_AFTER_TRANSFER``). The handshake before this version cleared
``np_pending`` when the previous non-posted TLP first offered its first beat:

1. A read R1 arrives and passes, ``fab_np_ready`` is 1 at one edge, and R1 is
   read.
2. A read R2 arrives. R1 is offered while ``fab_ready`` is 0, which clears
   ``np_pending``. R2 passes, and ``fab_np_ready`` is 1 at the edge that ends
   that cycle.
3. R2 is read on that sample, and ``fab_np_ready`` stays 0 from then on.
4. ``fab_ready`` rises, and R1 and then R2 are transferred, both after the
   last edge at which ``fab_np_ready`` was 1.

We decided that ``np_pending`` clears one edge after the first beat has been
transferred, so that only a sample taken after the transfer can commit the
next non-posted TLP. With ``fab_ready`` at 1 the second of two reads that are
ready together is then read four cycles after the first.

**Credits of a drop ahead of an earlier TLP** (bypass,
``CREDIT_ORDER_QUEUE``). Returning from whichever ring head is due first:

1. A write W and then a read R arrive, W passes and R fails.
2. W is read out, but ``fab_ready`` is 0, so its end beat and its return wait.
3. R is dropped after W. Its return is due at once and goes back before W's,
   against release order.

We decided that every retire queues its ring and the returns follow that
queue, so a drop waits behind the end beat of a TLP released before it, as
the Interface of ide_rx (Credit order) states.

Two variants showed nothing. A skid buffer that issues a read whenever the
registered ``fab_ready`` is 1 or the buffer is empty is also safe with two
entries. A link that sends a row every cycle does not overflow the two-entry
ciphertext write queue. Note that the release model writes rows in one ring,
so the second result assumes that rows alternate between the banks, which a
change of ring can break. The RTL relies on the link rate there instead (see
Buffer and credits in the Specification of ide_rx).

Bench runs from the counterexamples
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Pass criteria
   * - key reload with queued refills
     - Aggregation off. A backlog of 256-byte writes on posted key set 0 keeps
       both pipelines busy. One TLP is sent on set 1, then set 1 is written
       twice in full and marked ready while the backlog lasts, and the link
       partner sends TLPs on set 1 with the new key.
     - Every TLP passes with the expected plaintext. The key writes are
       acknowledged only after the pipelines have no block of set 1.
   * - drop with owed blocks
     - A TLP with a bad MAC, directly followed by a 256-byte write and by a
       group member with M = 0, then a re-key and clearing of ``FAIL``, then
       traffic that reuses the same rows.
     - The later traffic matches the model byte for byte, and every credit
       comes back once, in order.
   * - full group without a closing member
     - Aggregation on with exactly 8 posted header credits. Eight posted TLPs
       with M = 0, then a read request.
     - ``STATUS.FAIL`` is set, all nine TLPs are dropped, and all their
       credits come back.
   * - link pause inside a TLP
     - 256-byte writes whose later beats come 100 to 300 cycles after the
       first, with other TLPs on both pipelines.
     - All plaintext matches the model, and no FIFO assertion fires.
   * - half rows decrypted back to back
     - 256-byte writes at line rate with ``fab_ready`` toggled at random, so
       release reads meet decrypt write-backs on both banks.
     - Every fabric beat matches the model.
   * - keystream before ciphertext
     - One-beat writes on a key set that has been ready for over 200 cycles,
       sent while release reads and ciphertext writes keep the banks busy.
     - Every fabric beat matches the model, and the release latency bound
       holds.
   * - passing without limit
     - The largest credits that the rules allow, for example 32, 16 and 16
       headers with 512, 96 and 288 data credits (64 and 448 rows). ``fab_np_ready`` at
       0 with a read waiting, then failing and passing writes and completions
       that reuse every posted and completion credit several times.
     - No ``STATUS.OVERFLOW``, every posted TLP and completion leaves while
       the read waits, and every credit comes back once.
   * - credits behind a stalled write
     - A write, then a read, with ``fab_ready`` at 0 when the write is read
       out and ``fab_np_ready`` at 0, then a failing write.
     - Credits of the first write come back before those of the failing one.
   * - failure while fab_np_ready is 1
     - A read and a write whose MAC fails, with ``fab_np_ready`` at 1 and
       the read's verdict late (its key set's mask still being computed).
     - The write's drop and credit return follow the read.
   * - two reads across a fall of fab_np_ready
     - Two one-beat reads that become ready together, with ``fab_np_ready``
       lowered in each of the ten cycles after their verdict in turn, and
       with ``fab_ready`` at 0 when the first read is offered.
     - After the last edge at which ``fab_np_ready`` is 1, at most one read
       has its first beat transferred.

Reference model
---------------

``model/ide_model.py`` implements the engine from the interface specification
without timing. It covers the GCM invocation with the block order of the
Cryptography section, the TLP fields and the malformed rules, aggregated
groups, the failed state and its recovery, credit returns, the fabric beat
format, the register map, and the packing of TLPs into link beats with start
and end markers (never three TLPs in a beat). ``run_traffic`` turns a list of
TLPs and register writes into link beats, the expected fabric beats and the
credit returns. It assumes that every TLP's own verdict is known before a
later TLP fails. A bench that sends a failing TLP right behind others must
also accept the drop of those still without a verdict.

``model/test_model.py`` checks single TLPs against the AES-GCM of the
``cryptography`` package, with the header as AAD and the tag cut to 12 bytes,
and the AES-256 test cases 13 to 16 of "The Galois/Counter Mode of Operation
(GCM)" (McGrew and Viega, revised submission to NIST), Appendix B. It also
checks the aggregated counter against AES-CTR, the GHASH block order, the
failure rules, the beat formats and the test vector file. All 23 tests pass.

Running
-------

.. code-block:: sh

   make -f model/model.mk model            # all three models and the extra runs, about 21 minutes
   make -f model/model.mk model-switches   # each decision switch brings back its counterexample
   python3 model/test_model.py
   python3 model/make_cases.py             # writes tests/cases/gcm_vectors.hex

The Murphi runs need the Debian package ``rumur`` and are not part of CI.
