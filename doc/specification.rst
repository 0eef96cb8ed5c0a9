Specification of ide_rx
=======================

``ide_rx`` is the receive engine for PCIe link IDE on one x1 downstream port
of a 128-lane Gen5 storage switch. The switch holds 64 copies, one per drive
port, placed side by side, so the engine is one hardened block with its own
abstract. It decrypts every TLP that the data link layer delivers with
AES-256 in counter mode, checks its 96-bit MAC with GHASH, keeps the plaintext
in eight 256x64 SRAMs until the MAC has passed, and then forwards the TLP on a
256-bit fabric port, or drops it and raises an interrupt. Everything that is
seen at the ports and registers is in the Interface of ide_rx. This page gives the architecture, the floorplan, the
clocks and the budgets behind it.

The block is built flat on ASAP7 at 1.0 GHz. The RTL hierarchy is kept through
synthesis so that the floorplan scripts can find each unit by name, but no
unit is hardened on its own, because the two AES pipelines share the key store
and the keystream prefetch cycle by cycle.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Block (top module, sign-off configuration)
     - ``ide_rx``; the late kit update is the level ``ide_rx_eco``
   * - Clocks
     - ``clk_core`` 1.0 GHz, ``clk_reg`` 250 MHz, asynchronous to each other
   * - Resets
     - ``rst_core_n``, ``rst_reg_n``, active low, asserted asynchronously
   * - Modes
     - ``func``, and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` = 1)
   * - Port prefixes
     - ``link_`` beats in, ``crd_`` credit return, ``fab_`` fabric port, ``reg_`` register port, ``scan_`` scan

Data flow
---------

A beat is registered at the south edge and steered in the next cycle. The
steering unit splits it into a lane for the first and a lane for the second
TLP of the beat, strips the IDE prefix, passes the header on as the AAD block
and rotates the payload onto 16-byte block boundaries. From there the header
and ciphertext blocks go two ways at once. GHASH absorbs them in arrival
order, so the MAC check never waits for AES. The same blocks are written as
ciphertext rows into the TLP's rows of the buffer.

A buffer row is 256 bits, two blocks, and exactly one fabric beat. Row 0 of a
TLP holds its header block and payload block 0, and row ``r`` holds payload
blocks ``2r-1`` and ``2r``. A TLP owns whole rows, and the SRAMs are only ever
written a full row at a time. When an AES pipeline delivers the keystream for
a half row, the buffer reads the row back, XORs that half and writes the
plaintext in place. The ciphertext therefore waits in the SRAMs, whose space
the credits cover, and never in flip-flops. A decrypt starts only once its row
has been written, because the keystream can be ready before the ciphertext
when the link pauses inside a TLP. The keystream waits in a queue of four
entries per pipeline, and a block enters a pipeline only with an entry
reserved for its result, so the queue can't overflow when the link pauses.
Two decrypts of one row are never in flight together, because each writes the
whole row back.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - steering
     - ``ide_steer``
     - input register, two TLP lanes, prefix strip, header and payload alignment, MAC extraction
   * - dispatch
     - ``ide_dispatch``
     - prefix and header checks, row and descriptor allocation in two rings, pipeline assignment, counter blocks, GHASH sequencing, aggregated groups
   * - AES pipelines (two)
     - ``ide_aes_pipe``
     - AES-256 of counter blocks with on-the-fly key expansion, ``ROUND_UNITS`` round units each
   * - keystream prefetch
     - ``ide_prefetch``
     - tag mask ``E(K, J0)`` and payload block 0 keystream for the next four invocations of each key slot, payload block 1 for those of the posted slots, and the hash keys
   * - GHASH
     - ``ide_ghash``
     - one two-stage carry-less multiplier shared by three accumulators
   * - verdict
     - ``ide_verdict``
     - tag formation and compare, holding finished hashes until their mask is there
   * - buffer
     - ``ide_buffer``
     - eight SRAMs as two row-interleaved banks, ciphertext write queue, keystream queues, in-place decrypt
   * - release
     - ``ide_release``
     - two descriptor rings, head choice and the non-posted handshake, fabric skid buffer, credit return in release order
   * - registers
     - ``ide_regs``, ``ide_reg_port``
     - key store, IV counters, control and status in ``clk_core``; request and acknowledge front end in ``clk_reg``
   * - wrappers
     - ``ide_sram``, ``ide_clock_gate``, ``ide_sync``, ``ide_reset_sync``
     - SRAM macro, ICG cell, two-flop synchroniser, reset synchroniser

AES
~~~

A round unit does one full round (SubBytes, ShiftRows, MixColumns and
AddRoundKey) and one step of the AES-256 key expansion, which takes four
S-boxes, in one cycle. The round key travels with its block as 256 bits of
state, so blocks of different keys can be in flight together. Two units form a
ring in each pipeline. A block goes round the ring seven times for its 14
rounds with two blocks in flight, so a pipeline gives one block every seven
cycles and the engine two blocks every seven cycles.

The S-box is computed in the composite field GF((2^4)^2), with the affine map
folded into its output forms. A 256-entry table mapped to about 570 cells and
there are 80 S-boxes in the two pipelines, so the table form cost about
24,000 cells more for about 110 ps of speed that the round did not need.

The S-box is the timing and routing risk. If placed timing at the slow corner
misses by more than 5%, we split the round after SubBytes and keep four blocks
in flight. That keeps the rate, doubles the latency and costs about 1,600 more
flip-flops in the rings. A refill would then take about 35 cycles, so the
prefetch would need eight entries per slot, with a three-bit entry number and
about 5,400 more stored bits.

Keystream prefetch
~~~~~~~~~~~~~~~~~~

A one-beat TLP (prefix, 3 DW header, up to 4 bytes of payload and the MAC)
needs its tag mask and its first payload block within a few cycles of arrival,
and AES takes 14 cycles or more. Because the invocation counter only counts
up, the IV of each key slot's next invocation is known in advance. For each of
the six key slots (three sub-streams and two key sets) the prefetch holds four
entries, for the next four IVs, each with a tag mask and payload block 0
keystream. A TLP takes its entry, and the refills go ahead of payload blocks,
the mask to one pipeline and block 0 to the other, so every TLP puts exactly
one refill on each pipeline. Entries 0 and 1 of a slot send their masks to
one pipeline and entries 2 and 3 to the other, which keeps a stream that
alternates long writes and reads from tying the refills of each kind to one
pipeline. A TLP that finds its entry not yet filled asks AES for the two
blocks itself, with the same priority, so it is delayed and never failed.

The prefetch offers the dispatch one request at a time, the most urgent one.
Claimed masks and block 0s come first, because a TLP waits for them. Next
come the refills of slots that have carried a TLP since their last key
write, then the hash keys, and then the fill of slots that were loaded and
have carried no TLP yet. Within a rank, the entry that its slot will take
soonest goes first, and at one distance from the head the mask goes before
block 0. A request that waits in the register gives way to one of a higher
rank. For example, when software loads slot 2 while packed reads run on
slot 3, the hash keys of slot 2 and its fill take only the AES time that the
mask refills of slot 3 leave, and the nearest of slot 3's entries is always
refilled first. Before this order, hash keys went first and slots went in
number order, so the load delayed the masks of slot 3 and its reads left up
to 31 cycles after their MAC beat.

A block 0 refill after a TLP without payload is lazy, and lazy refills come
last. The fill of a slot after a write to it is not lazy, because the slot's
first TLPs may carry payload. Among lazy refills the entry after the head goes
first and the head entry last, since at line rate the head entry's block can't
be ready before its TLP, while on an idle link it is filled too. Lazy, hash
key and fill requests are chosen only for a pipeline whose issue stages are
free. Waiting in the register, one would hold back the refills for the other
pipeline, and the traffic refills would replace a hash key every time before
its pipeline freed. A lazy refill then stays in the register while its
pipeline is busy and blocks that a TLP needs are waiting (urgent blocks, a
group block 0, payload jobs, or a mask that a TLP has claimed in the
prefetch). Otherwise it is issued like any other refill. It takes no holding
register and no keystream place while it waits, and any request of a higher
rank replaces it. It must not wait for an idle pipeline, because at line rate
the pipelines are never idle, and the slot's next TLP may carry a payload.
Bursts of TLPs without payload then only use AES time that no TLP is waiting
for, and long writes keep their rate. A short write that follows messages
while a long write's jobs keep its pipeline busy can still find its block 0
unfilled, because the lazy refill of its entry waited (bench test
``latency_long_writes``, seeds 1 to 8 on d29652e: 16 of 14,658 single TLPs
over 13 cycles, up to 38).

A lazy request whose entry is taken while it waits in the register is
dropped, and the register is loaded again. The take moves the slot's
counter on in the next cycle, so the request's counter is then behind the
slot's, and a TLP with payload has claimed the block with a request of its
own. A lazy request is therefore never issued after a take of its entry.

From a take to a filled block 0 entry is at least 21 cycles (two in the
request register, three in the issue stages, 14 in AES, one for the result and
one to store it), and a mask refill takes as long. A TLP meets the release
latency when the TLP four places ahead of it on its slot was taken at least 21
cycles earlier. The shortest TLPs that take an entry are one-beat TLPs of 7 DW
(reads, completions without data). Packed back to back on one slot, with
one-DW non-posted writes among them, the TLP three places ahead can be taken
18 cycles earlier, less than a refill, which is why a slot has four entries.
Four take at least 26 cycles in that stream, so every TLP finds its mask and
block 0 filled, and the bench measures release latencies of at most 12 cycles.

Packed 7 DW reads on one slot need a mask refill every 7 cycles and bring a
lazy block 0 refill with each, which together use the whole AES rate. The
masks alone need half of it. A load of another slot adds eleven hash keys,
one for each register write, and a fill of eight blocks. These take the time
of lazy refills, which the reads don't need, so the masks keep theirs. A hash
key can still take the place in the ring that the next mask refill needed,
and that read then leaves 14 cycles after its MAC beat (bench test
``latency_idle_load``, seed 1: 44 of 24,921 reads across 64 loads).

With a one-DW configuration write as every fifth TLP, the stream keeps AES
97% busy, and the 19 blocks of a load can only take the place of lazy
refills. About one in five of those belongs to a write, which then claims its
block 0 at its take and leaves 31 to 41 cycles after its MAC beat, with the
reads behind it (``latency_key_load``, seeds 1 to 8: 3 to 13 TLPs over 13
cycles per load). No order of the refills avoids this, because the engine
can't tell which TLP will carry a payload.

Entry m of a slot always stands for the first counter at or after the
slot's invocation counter whose low two bits are m. The entry at the head is
therefore the one that the low two bits of the invocation counter name, and
it is chosen from registers ahead of the take, so the take slot, which comes
late from the dispatch, only selects one of six heads. The block 0 keystream
of a take goes into a register and reaches the dispatch one cycle later,
which is no later than the TLP's first data item needs it. Selecting among
all entries behind an index adder was the worst setup path of placement 6
(-31.9 ps at SS). With four entries a result's slot and entry number form
its entry index directly, without an adder.

An entry's target counter changes only when that entry is taken, and then
by four. A refill request carries the low byte of its target. The 13-bit tag
of its result holds the slot, whether it is a mask or block 0, the low five
bits of the counter and the slot's generation. The two lowest counter bits
are the entry number, so the tag names the entry and the counter at once.
In the pipelines the dispatch adds a three-bit kind above these 13 bits,
which decides where a result goes:

.. list-table::
   :header-rows: 1

   * - Kind
     - Result
   * - 0
     - hash key
   * - 1
     - mask or block 0 entry, told apart by the part bit of the tag
   * - 2
     - keystream for a buffer row (payload jobs and the block 0 that a TLP
       asks for itself)
   * - 3
     - mask that a TLP asks for itself
   * - 4
     - group block
   * - 5
     - block 1 entry

A block 1 refill carries the tag of its entry's mask, part bit included, so
only the kind tells it from a mask. A result is stored only in an unclaimed
entry that is in flight, whose target has the same low five bits, and only if
its generation is current. It is forwarded to a TLP only if the claim has the
same low five bits. A take in the cycle in which a refill returns still finds
the entry not filled, because the head is read from registers, so it claims
the entry and the result goes to the TLP. A block 0 result that returns in the
take cycle of a TLP without payload is dropped, because the entry then stands
for the counter four ahead.

A result is used only for the counter it was computed for. It is stored or
forwarded only where its five counter bits equal those of the counter that
the entry or the claim stands for. Every counter that one entry stands for
has the entry number as its low two bits, and the entry's counter moves on
by four with each take, so a result that has outlived k takes of its entry
misses by 4k. A wrong match therefore needs eight takes of the entry while
the result is on its way, which is 32 TLPs on the slot and at least 16 link
beats. That is far longer than a refill lives. Once it has been issued, AES
returns it in a few tens of cycles, and a lazy request that waits is
replaced by the mask refill that the next take of the slot leaves behind. A
mask is claimed whenever it is taken unfilled, so its result meets the
claim. Only a block 0 entry can be passed by a TLP without payload while its
request waits or is in flight, and the result then misses by a multiple of
four and empties the entry. Each mask and block 0 entry asserts that a stored
or forwarded result was requested for the entry's target counter, comparing
the whole low byte, and that every take of the entry is for a counter with
the entry's low bits. The request register asserts that every lazy request
it issues is for its entry's target counter.

Only TLPs with payload beyond block 0 take turns between the two pipelines,
and a turn is skipped when that pipeline's queue is full or more than 16
blocks behind the other.
Reads, completions without data and short writes need nothing else from AES,
and if they took turns one pipeline could get every long write of a mixed
stream. A TLP that ends before its last payload block takes the blocks it
did not deliver off its job. One that is longer than its Length has delivered
every block, and its job is left alone, because it may already have left
the queue.

A member of an aggregated group after the first needs the keystream of its
first payload block ``j`` as soon as it is taken, and ``j`` is known only once
the previous member has been taken. From that take the block needs 19 cycles
to leave AES and 11 more to be decrypted into its row and reach the fabric
port, while a short closing member's MAC beat can follow the take by 5 cycles,
which gives 25 cycles from that beat (Latency). No member leaves before the
group's verdict, so the only member after the first that the release latency
covers is the second one, when the first member is one beat long. Its ``j`` is
then 1, or 0 when the first member has no payload. The four entries of posted
slots 0 and 1 therefore also hold block 1, ``E(K, J0 + 2)``, for the same
counter as their block 0. When a group's first member with at most one payload
block is taken, the prefetch hands its entry's block 1, or its block 0 when it
has no payload, to the dispatch's group block register, provided the entry is
filled, and claims a block 1 that is still in AES (below). The next member
with payload takes that block at its own take and writes its row 0 as
plaintext, and no group request is made. The hand-over has a flag of its own
beside the request state, because the first member can be taken while the
previous group's closing member still waits for a claimed block, which goes to
the buffer and never into the register. A hand-over sets the group request's
state to empty unless it holds such a claim. The claim, the request that a
member deferred behind it and the counts of group blocks on each pipeline
(below) are left as they are, so a group block still in AES is counted and
dropped when it returns.

A take always moves a block 1 entry on. A result that misses the entry's
counter or returns in the cycle of its take empties it. An entry that is
taken while its block is in AES is stale until that block returns, and the
block is then dropped, unless the take was that of a group's first member
with one payload block. Such a take claims the block, and when it returns
the prefetch passes it to the dispatch (``forward_next_valid``), which puts
it into the group block register as if it had been handed over. If the next
member with payload is taken before the block is back, that member claims it
in the dispatch, writes its row 0 as ciphertext and gets the block decrypted
in place, like a claimed group block. The prefetch holds one such claim, for
the slot and the five low counter bits of the take. A first member taken
while it is held, or in the cycle in which its entry's block returns, falls
back on the group request below. A claimed block is the only block 1 in
flight for its entry, because a refill is asked for only while its entry is
empty, so the claim matches the first result of that entry. Because a
claimed block can go to the buffer, block 1 refills hold a place in their
pipeline's keystream queue, as block 0 refills do.

The refills have their own request register. A request that was loaded in the
cycle in which its entry was taken is behind the slot's counter and is not
issued, and a waiting request is dropped when its entry is taken. A block 1
request therefore never waits across a take of its entry, and once issued it
returns within a few tens of cycles, so its five counter bits can't meet a
later counter of the entry, which needs 32 takes of the slot. A refill is
wanted as soon as possible after a take that opened a group with one payload
block, if that take handed its block 1 on, which saved the group request, or
if the slot's take before also opened a group. A claim does not count, because
after single writes the refill would take the place that the next group's
request needs. Every other block 1 refill is lazy and waits until no other
request has been seen for 16 cycles. The register takes wanted refills before
lazy ones, then the entry that its slot will take soonest, and slot 0 before
slot 1 at the same distance. A waiting lazy request gives way to a wanted one,
so a lazy refill of one posted slot never holds back a wanted refill of the
other. Packed one-DW posted writes keep the AES 87.5% busy with their masks
and block 0s, and a third block for each of them overloads it. A version that
gave every block 1 refill any free place in the rings delayed such writes by
up to 64 cycles (group probe, after_singles, commit 99f3d44). So a stream of
groups keeps its entries filled with three blocks per group, as many as with a
group request, and an idle link fills them with time that nothing else needs.
Wanted and lazy refills go to the pipelines after every other request.

A group's first member is also seen before its take. The steering flags a TLP
of the posted sub-stream with M = 0 in the cycle after the beat that holds its
prefix, when its header DW0 is in that beat and shows a memory write with one
payload block. It also flags one whose prefix is the beat's last DW, so that
DW0 is not in the beat, whatever its type and Length. It flags neither a
header that is the beat's first cut, which is taken before the refill can be
chosen, nor a TLP in lane 1 while lane 0 still holds a header of the posted
sub-stream with M = 0. The flag names the key slot and whether lane 0 still
holds a header of the same slot, which is counted as taking the entry first,
even when it is a group's closing member, which takes none. No take falls in
the cycle after a beat is taken, so the slot's counter then counts every
earlier TLP but that one, and the prefetch loads the block 1 refill of the
entry that the opener will take into the request register at once, in place of
whatever waits there. At the pipelines this refill comes right after the
prefetch's own requests and ahead of every other kind. Like every block 1 of
its entry it goes to pipeline (slot + entry) mod 2, and it waits for that
pipeline's holding register and a place in its keystream queue even when the
other pipeline is free. It replaces the group request that the first member
would otherwise make, so a right guess costs no more AES work per group. When
the guess is wrong, for example for a member with M = 0 of a longer group, a
TLP that is dropped or a closing member in lane 0, the block is still stored
for its own counter, unless its entry is taken first, and only its AES time is
lost. A first member can still be taken before its refill is issued, when its
header is cut two cycles after the flag or the refill waits at its pipeline,
and it then falls back on the group request below. So does a pair that follows
a run of single writes at line rate when its first member's header is the
first cut of its beat. A stream of pairs that starts that way needs a few
groups until the hand-overs take over, because the group requests and the
wanted refills then compete for the pipelines (up to the eighth pair in the
group probe).

The AES also does more work per group in two other cases. The prefetch holds
one claim, so when groups follow each other closely, a first member taken
while the claim is held makes its own group request, and the block 1 of its
entry that is in AES is dropped when it returns. And every block 1 whose
entry is taken while it is in AES without a claim, or that returns in the
cycle of its entry's take, is dropped.

Any other member's block is queued with priority as soon as the previous
member's header gives its counter. A member without payload leaves that
request as it stands. A request that is no longer wanted, because its group
closed or failed or a later member asked for another block, still goes
through AES, so the blocks of earlier requests can come back after a new
one has been issued. Their tags carry nothing that tells them apart. Each
pipeline returns its blocks in the order in which they were chosen, so the
dispatch counts the group blocks on each pipeline and notes the pipeline of
the current request, which is always the newest. Its block is the one that
returns on that pipeline while no other group block is left there, and every
other group block is dropped. A request that a member deferred while an
earlier block was claimed is dropped when its group ends, even in the cycle
in which the claimed block returns. A block that is taken is therefore
computed for the member's own invocation and block counter.

The slot's hash key ``H = E(K, 0)`` is computed again after every write to
the slot, and its entries once software marks it ready, so the first TLP after
a key-set switch also meets the latency. ``HASH_KEY_READY`` reads the prefetch's
valid bit of each hash key, so software can see when a reloaded set may carry
traffic. A TLP that comes earlier still gets the old ``H`` and fails its MAC.
Such TLPs are not held back, because one register read is all that software
needs to avoid them, and holding would add a wait state to the dispatch.

The hash key of slot ``s`` is always computed on pipeline ``s mod 2``, whose
blocks leave in order, and it is stored only if the generation in its tag is
still the slot's own. A write also waits while the slot's hash key is being
computed. So at most one hash key of a slot is ever in flight, and
``HASH_KEY_READY`` can't show the hash key of earlier contents. A hash key
request comes after the refills of slots with traffic and before the fill of a
freshly loaded slot, and the prefetch comes first at the pipelines, so on an
idle engine ``H`` is ready about 20 cycles after the write. Under load the
request also waits for the refills of the slots with traffic, its pipeline's
holding register and a free place in the ring. It is chosen only while that
holding register is free and reaches the issue a cycle later, so a request of
another kind chosen in that cycle, such as a payload job or a group block, can
take the register first. In the bench tests of key loads under packed reads it
took 44 cycles. We give no bound for that case, and the ``HASH_KEY_READY`` bit
is the only guarantee.

Key store writes
~~~~~~~~~~~~~~~~

A register write to a key slot takes effect in one cycle in which the slot
owes nothing and no header is checked. Until then it is held without an
acknowledge, so a write that is refused in the end has changed nothing. The
slot's busy bit is a register in the dispatch. It is set for a TLP from its
take until its last item has been presented, for an open group, for payload
jobs, urgent and group block 0 requests of the slot, for blocks between the
choice and the AES ring, and for the prefetch's claimed and in-flight entries,
its in-flight hash key and its request register. Because the bit lags by a
cycle, the dispatch also flags the slot of a TLP that is taken in the current
cycle.

The header check itself is decided too late in its cycle to reach the write
strobes. An earlier version held writes with it combinationally and missed
placed timing on 2,080 key store endpoints by up to 237 ps (run record
"Placement 4"). A write therefore
lands only in a cycle that the dispatch knows a cycle ahead to be free of
header checks. Steering cuts items only on odd phases of a beat, so no cut
follows a cut, and none follows a cycle in which steering held no beat and
ran no phase. An assertion in the dispatch checks that no item is cut in such
a cycle. The cost is that a write also waits while the link pauses inside a
TLP of any slot.

Once a block is in an AES ring it carries its own round key, and GHASH and
the verdict need nothing more from the key store. Each accumulator loads its
own copy of ``H`` with the first block of its TLP or group, the group's
counter is kept in the dispatch, and the tag mask is stored with the verdict
context. A write therefore does not wait for the last data blocks and the
length block, which are folded 2 to 7 cycles after the MAC beat.

A lazy block 0 refill in the prefetch's request register is left out of the
busy bit, and so is the block 1 request register. Such a request waits as long
as the other slots keep the pipelines busy with blocks that their TLPs need,
which under sustained load may never end, and an idle slot would then be
refused. A lazy refill counts only from its issue. In the next cycle its entry
is in flight and the request is in the issue stages, and the bit, a register,
shows it a cycle after that. A write drops a waiting request through the
generation change. If the request is issued in the cycle of the write or in
the cycle before, its block is computed from the new contents but tagged with
the old generation, and its result is ignored, both for storing and for
forwarding. A further write needs its own register handshake of some tens of
cycles and then waits for the new hash key, so the 4-bit generation can't come
round to the old value while that block is in flight. In the failed state TLPs
are dropped at the header check and take nothing from the slot, so a reload is
not held by a link partner that keeps sending.

The register file counts the cycles of a held write from the first cycle in
which it could land. If it has found no cycle in 8,192, it acknowledges the
write without performing it and sets ``STATUS.KEY_WRITE_REFUSED``. A core
reset clears the count, and the write is taken again once the core has left
reset, because its acknowledge was never raised. The bound comes from the
worst backlog we can construct: 64 descriptors of one slot
filling all 512 buffer rows owe at most 1,024 payload blocks, 64 tag masks and
six refills, which one pipeline alone computes in 7,658 cycles. In practice the
four jobs per pipeline keep the backlog far smaller.

GHASH and verdict
~~~~~~~~~~~~~~~~~

The multiplier has two stages: Karatsuba partial products of ``X xor B`` and
``H``, then reduction and accumulation. Each accumulator therefore folds a
block every two cycles, and two accumulators interleave on the shared
multiplier. Three accumulators cover the worst case, in which a posted group
is left open while another TLP ends and the next one starts in the same beat.
A group's accumulator is carried across the non-posted and completion TLPs
that arrive between its members.

When the length block has been folded, the finished hash and the received MAC
move to the verdict unit, which frees the accumulator at once. The verdict
unit forms the tag when the tag mask is there. A mask can be late when a
pipeline has fallen behind, and holding the accumulator for it could run the
three accumulators out on a burst of short reads.

Release
~~~~~~~

Descriptors and buffer rows are split into two rings of fixed size. The
non-posted ring has descriptor indices 48 to 63 and rows 448 to 511, and the
posted and completion ring has indices 0 to 47 and rows 0 to 447. A TLP goes
to the ring of its credit type. The dispatch allocates indices and rows in
each ring in that ring's arrival order, and the release frees them in the same
order, so each ring is a plain circular buffer and never waits for the other.
The sizes are derived under Buffer and credits.

Each ring has its own head, which is released once its verdict (its own, or
its group's) has passed and row 0 is plaintext. Later rows follow as they are
decrypted, so ``fab_valid`` may fall between beats of a long TLP. Once a TLP
has had its first row read, or its first row stepped over for a drop, its
ring keeps the port until the TLP has retired. Between TLPs the release
chooses a ring from registers alone:

* when ``fab_np_ready`` was 1 at the last edge, the ring whose head is older,
* when it was 0, the posted and completion ring, unless the non-posted head
  is older and is being dropped.

Age cannot be compared with a push count of fixed width, because the number
of TLPs that pass a waiting non-posted TLP has no limit, and so neither has
the distance between the counts of two held descriptors. Instead every
non-posted entry keeps a flag (``np_passed``) that is set once every posted
TLP and completion that arrived before it has retired. The non-posted head
is older than the other head exactly when its flag is set.

At its push a non-posted entry stores the 7-bit count of posted pushes as its
mark (``np_mark``). Its flag starts at 1 when no posted descriptor is left
unretired after that edge. Otherwise it is set by the posted retire that
brings the 7-bit retire count to the mark. Until then the mark is between 1
and 48 ahead of the retire count, because at most 48 posted descriptors are
unretired, so the counts meet only at that retire, and the flag stays set
however many TLPs retire after it. For example, with 100 posted TLPs arriving
behind a waiting read, the read's mark is reached at the retire of the last
posted TLP before it, and the 100 later ones neither clear nor re-set the
flag. The head's flag is chosen by a copy of the non-posted head index, and
together with the heads' drop flags and decisions in head registers the
choice is ready early in the cycle. Both rings check the verdict port in
parallel. The path from the verdict port to the read request gains an OR of
the two rings' read requests, and for group verdicts an OR of their waiting
bits.

A failed TLP or group is dropped: its rows are freed, its credits are returned
and ``reg_irq`` is raised. The engine then enters the failed state, in which
every TLP still waiting for a verdict, and every TLP that arrives later, is
dropped the same way until software re-keys. An open group gets a fail verdict
at once when the stream fails, when its eighth member has no MAC, or when the K bit
changes inside the group, so the release head never waits for a verdict that
cannot come. A group verdict settles every undecided member between the head
of the posted and completion ring and its target. When the target is a
malformed TLP that went to the non-posted ring, it settles every waiting
member of the other ring, since no later group can have opened.

The SRAM read for a beat goes through the bank mux into the fabric output
register in one cycle. ``fab_ready`` is registered at the boundary, and a
two-entry skid buffer takes the reads that are in flight when it falls.

Credits go back in release order. At every retire the release pushes the
TLP's ring into a 64-entry order queue, and the credit return pops it, takes
the oldest retired descriptor of that ring and returns its credits, for a
forwarded TLP once its end beat has been transferred. A drop whose return is
due in the same cycle as that end beat waits behind it, because it was
released later. The descriptor is freed with its credit return.

Non-posted TLPs
~~~~~~~~~~~~~~~

``fab_np_ready`` is registered at the boundary like ``fab_ready``
(``np_ready_q``). A non-posted head reads its first row only when
``np_ready_q`` is 1 and ``np_pending`` is 0. ``np_pending`` is set by that
read and cleared one edge after the TLP's first beat has been transferred, so
the sample taken at the edge of the transfer is never used for the next
non-posted TLP. That gives the property of the Interface of ide_rx
(Non-posted handshake): after the last edge at which ``fab_np_ready`` is 1,
at most one non-posted TLP starts. The check uses registers only and is one
more term in the read request. With ``fab_np_ready`` at 1 its only cost is
that the second of two non-posted TLPs that are ready together is read four
cycles after the first instead of one.

A posted TLP or completion passes a waiting non-posted TLP simply because
the head choice takes the other ring. It frees its descriptor and rows in the
order of its own ring, so nothing it holds waits for the non-posted TLP, and
the per-ring credit rules give each ring room for every credit of its types.
Passing therefore has no limit, however long ``fab_np_ready`` stays 0, which
rules out the deadlock of design review S1. A non-posted TLP never passes an
earlier TLP, because its ring is chosen only when its head is the older one,
and that also makes it wait for every group member that arrived before it.

Descriptor indices
~~~~~~~~~~~~~~~~~~

Within a ring, indices are allocated and freed in ring order, the free coming
with the credit return. An index therefore comes back only after every other
index of its ring has been allocated, 15 of them in the non-posted ring and
47 in the other. Across the rings indices are freed out of arrival order. A
verdict is applied only to a descriptor that is still waiting, and it names
its descriptor by index alone. A verdict computed for a TLP that has already
left could therefore land on a later TLP of the same index only if that index
had been freed and allocated again in the meantime. In the non-posted ring
that takes 16 allocations, which is at least 64 cycles at two TLPs per link
beat, and in the other ring 48 allocations, at least 192 cycles. The
non-posted window is a quarter of the window with one ring of 64.

In simulation the top level checks this directly. Every free starts a new
generation of the freed index, which the release reports with the free, so
the check does not depend on the order of frees across the rings. Each
verdict context keeps the generation that its descriptor had when the MAC
reached it (a forced failure takes the generation at the time it is raised),
and an assertion fires if the release applies a verdict to a descriptor whose
generation has changed since. The check does not cover a TLP whose descriptor
is freed before its MAC reaches the verdict unit, because its context would
then take the new generation.

Latency
~~~~~~~

The bound of 13 cycles from the MAC beat to the first fabric beat is met as
follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - MAC beat in the input register
   * - 1
     - steering
   * - 2 to 7
     - GHASH folds the last two data blocks and the length block, two cycles each
   * - 8
     - tag = hash xor tag mask, compared with the received MAC
   * - 9
     - verdict at the head descriptor, read request for row 0
   * - 10
     - SRAM read of row 0 and bank mux
   * - 11
     - first beat in the fabric output register

Counted between the edges that the interface specification defines (from the
edge that samples the MAC beat at the link pins to the first edge at which
``fab_valid`` is 1 at the fabric pins), this is 12 cycles, so one cycle is
spare.

The table assumes that row 0 was written as plaintext, because the TLP found
its block 0 keystream in the prefetch. For a group's second member that means
the block handed on by the first member (Keystream prefetch). The first member
then leaves 8 cycles after the closing MAC beat when that beat holds nothing
of the closing member but its MAC, and 10 or 12 cycles after it when GHASH
still has one or two of that member's blocks to fold after the beat. The
second member follows a cycle later. Only at 8 cycles has the first member
left by the eighth edge, so only then does the release latency cover the
second member, which leaves 9 cycles after the MAC beat. In the group probe's
``pairs`` case (below) on seed 1, 165, 95 and 140 of the 400 first members
left at 8, 10 and 12 cycles (commit d29652e, the bench that
``tb/probe/run_group_probe.sh 1`` builds, run as ``bench +test=groups +seed=1
+period_ns=1 +probe_list``). Without the hand-over, the request for the second
member's block is made at the first member's take, in cycle ``t``. It is
chosen in ``t + 1`` and enters AES in ``t + 4``, the block is forwarded to the
buffer in ``t + 20``, and the decrypted row 0 reaches the fabric port in ``t +
30``. The closing MAC beat comes in ``t + 5`` at the earliest, which gives 25
cycles. The request also waits while the previous group's claimed block is in
flight and while both holding registers are taken, so the second member can
leave later still.

The early refill and the claim of a block 1 in flight (Keystream prefetch)
move the request ahead of the take where the steering sees the first member
a beat early. After a run of one-DW writes at line rate that is still not
enough for 13 cycles. The refill is chosen at the earliest in the second
cycle after the beat that holds the first member's prefix, in ``p + 2``. The
block leaves AES in ``p + 20``, and as the member has been taken by then, it
goes through the keystream queue, the read-modify-write of row 0, the row's
pending bit and the release read, and reaches the fabric port in ``p + 31``.
The closing MAC beat comes in ``p + 8`` when the pair spans two beats and in
``p + 16`` when it spans three, so the second member leaves at least 23 or
15 cycles after it. The 11 cycles from AES to the fabric port are the
keystream register at the dispatch, the queue's head register, the decrypt's
read, XOR and write-back, the row's pending bit, and the release read with
the fabric register. Each serves the distance to the buffer or the SRAM
paths, so we keep them. Meeting 13 cycles there needs block 1 ready in the
entry before the first member arrives, and keeping it ready in every entry
needs a third block for every one-DW write, 131% of the AES rate.

The bench tests ``latency_group_pairs`` (pairs after single writes) and
``latency_long_writes`` (groups among long writes) measure second members
as follows, for seeds 1 to 4, before these changes on commit 340c5ce and
with them on commit d29652e (the bench built as ``make latency-misses``
builds it, run as ``bench +test=NAME +seed=N +keep_going``).

.. list-table::
   :header-rows: 1

   * - Test, seed
     - Second members over 13 cycles, before
     - Worst before
     - Second members over 13 cycles, now
     - Worst now
   * - ``latency_group_pairs``, 1
     - 133 of 133
     - 25
     - 119 of 133
     - 21
   * - ``latency_group_pairs``, 2
     - 124 of 124
     - 25
     - 112 of 124
     - 21
   * - ``latency_group_pairs``, 3
     - 118 of 118
     - 25
     - 105 of 118
     - 21
   * - ``latency_group_pairs``, 4
     - 98 of 98
     - 25
     - 89 of 98
     - 21
   * - ``latency_long_writes``, 1
     - 14 of 107
     - 33
     - 10 of 104
     - 19
   * - ``latency_long_writes``, 2
     - 22 of 108
     - 30
     - 14 of 108
     - 30
   * - ``latency_long_writes``, 3
     - 18 of 81
     - 24
     - 10 of 80
     - 25
   * - ``latency_long_writes``, 4
     - 20 of 96
     - 24
     - 15 of 95
     - 21

First members stay at 12 cycles or less. Single TLPs keep their figures,
except that in ``latency_long_writes`` with seed 4 four of them miss 13
cycles instead of two, with the same worst of 19. Among long writes, a lazy
block 1 refill in flight at the first member's take, the cause of the 36
cycles seen there, now goes to the second member, but without the early
refill only 3 to 7 of about 500 first members per run meet one. With it, 159
to 187 of them claim a block in flight. Most second members that still miss
13 cycles there find their block 1 empty and their early refill or group
request waiting at the issue, where the long writes' payload blocks keep the
holding registers and keystream queues taken. After single writes, about 200
of the 300 first members claim their early refill, and the worst second
member leaves 21 cycles after the closing MAC beat instead of 25.

Over seeds 1 to 8 on d29652e, ``latency_group_pairs`` has 866 of 985 second
members over 13 cycles, with 21 cycles as the worst on every seed, and
``latency_long_writes`` has 102 of 778, with 30 cycles as the worst, on seed
2. These tests count only the second members that the release latency
covers. Those that it does not cover, because their first member had not
left by the eighth edge, take up to 28 cycles after single writes in the
group probe's ``after_singles`` case (below). The Interface of ide_rx gives
no bound for any of these second members and quotes these figures as
examples.

The group probe (``tb/probe/run_group_probe.sh``, outside the bench runs)
sends these cases with aggregation on, every key slot ready for over 1,000
cycles, a link beat every 8 cycles and ``fab_ready`` and ``fab_np_ready`` at
1. It counts the members after the first that the release latency covers,
and shows the worst of those that it does not cover. The figures are for
seeds 1 to 32 on commit d29652e
(``tb/probe/run_group_probe.sh "$(seq -s ' ' 1 32)"``), and every seed
passed its checks. Before the hand-over, on commit 570b3f4, the covered
members of every case reached 16 to 34 cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Traffic on key slot 0, packed unless stated
     - Covered members over 13 cycles
     - Worst covered
     - Worst not covered
   * - ``pairs``
     - 400 groups of two writes of 1 to 3 DW
     - 0 of 5,735
     - 9
     - 13
   * - ``messages``
     - pairs, and groups of a write, two messages and a write
     - 0 of 4,088
     - 9
     - 16
   * - ``opened_by_message``
     - pairs, and groups of one or two messages and a write
     - 0 of 4,445
     - 9
     - 15
   * - ``message_pairs``
     - groups of a message and a write
     - 0 of 3,858
     - 9
     - 13
   * - ``threes``
     - groups of three short writes
     - 0 of 2,097
     - 9
     - 33
   * - ``among_others``
     - pairs among reads and completions of other slots
     - 0 of 2,010
     - 9
     - 13
   * - ``idle``
     - a group of two 3 DW writes on an idle link
     - 0 of 96
     - 9
     - none
   * - ``link_pause_40``
     - a pair after single writes and a link pause of 40 cycles
     - 0 of 111
     - 9
     - 13
   * - ``link_pause_70``, ``link_pause_100``
     - a pair after single writes and a link pause of 70 or 100 cycles
     - 0 of 203
     - 9
     - 13
   * - ``pause_after_singles``
     - a pair after single writes, once they have left, and 40 to 300 idle cycles
     - 0 of 226
     - 9
     - 13
   * - ``pause_after_long``
     - a pair after 256-byte writes and completions and a link pause of 100 cycles
     - 0 of 115
     - 9
     - 13
   * - ``pairs_after_singles``
     - 200 pairs right after 30 one-DW writes
     - 68 of 2,953
     - 30
     - 39
   * - ``after_singles``
     - 1 to 12 one-DW writes, then a pair, 100 times
     - 1,372 of 1,425
     - 21
     - 28
   * - ``mixed``
     - single writes, messages, long writes, reads, completions and groups
     - 1,016 of 1,696
     - 36
     - 190

Only second members are covered, and only when their first member left 8
cycles after the closing MAC beat (Latency, above). In every case that holds
only groups or begins after a pause they then leave at 9 cycles. First
members and single TLPs stay at 12 cycles or less in every case but
``mixed``, whose long writes among short TLPs overload the posted slot.
There the first members of one seed reach 14 cycles and three single TLPs
take 14, so that case is outside the release latency for single TLPs as
well.

Throughput
~~~~~~~~~~

A 256-byte TLP takes 288 bytes on the link (1 DW prefix, 4 DW header, 64 DW
payload and 3 DW MAC), which is nine beats or 72 cycles at one beat per eight
cycles. It needs 17 AES blocks, its 16 payload blocks and the tag mask. Each
pipeline takes every other long TLP, so it must do 17 blocks in 144 cycles and
can do 20.5. For a payload of ``P`` bytes over more than one block a pipeline
needs ``P/16 + 1`` blocks every ``(P + 32)/2`` cycles, which is below one
block in eight cycles. A TLP with at most one payload block puts one block on
each pipeline, and one-DW writes with 3 DW headers, packed one to a beat, need
exactly one block in eight cycles on each. Both stay below a pipeline's rate
of one in seven. A mix of 256-byte writes and one-beat reads also runs at line
rate, because the reads skip the alternation: each pair of writes with their
two reads takes 160 cycles and gives each pipeline 15 payload blocks and about
4 refill blocks, 133 cycles of work. A mix that still overloads one pipeline
makes it fall behind, and the credits then throttle the link.

Buffer and credits
~~~~~~~~~~~~~~~~~~

The 512 rows (16 KB) form the two rings of the release. A TLP with ``D``
data credits of 16 bytes takes at most ``1 + D/2`` rows, and every TLP in the
buffer holds one descriptor of its ring, which gives the per-ring credit
rules in the interface specification.

The split follows what each class carries. Non-posted TLPs are mostly reads,
one row each, and those with data carry little: I/O and configuration writes
1 DW, AtomicOps at most 32 bytes (two rows). The non-posted ring's 16
descriptors and 64 rows hold 16 header credits with up to 96 data credits,
and at line rate a one-beat read holds its descriptor for only about 16
cycles of the 128 that 16 reads take on the link. Posted writes and completions carry
the bulk of the data. Their ring's 48 descriptors and 448 rows hold 32 posted
and 16 completion headers with 512 and 256 data credits (432 rows), which is
what the testbench advertises, and also the aggregation minimum of 8 headers
and 128 data credits (72 rows). Moving rows from the posted ring to the
non-posted one would only lower the data credits that writes and completions
can be given.

448 is not a power of two, so ring positions are kept as a row number and a
lap bit. A row has been written when its position lies behind the write
position of its ring, which is a compare of the row numbers, inverted when
the lap bits differ. Both ring sizes are even, so rows alternate between the
banks within a ring, across its wrap too.

Each bank of four SRAMs does one access per cycle. Per row the
buffer needs a ciphertext write, a decrypt read and write for each ciphertext
half, and a release read. At line rate that is well under one access per cycle
against a capacity of two. The release read has priority, and the ciphertext
write goes through a short queue because the link can't be stalled.

A change of ring can put two rows of one bank next to each other. A release
read that would hit the bank read in the previous cycle waits a cycle, so
release reads of one bank stay at least two cycles apart. Row writes are not
held back. At most two rows are written per link beat, so two writes into one
bank in consecutive cycles still fit the two-entry write queue, and the
queue's overflow assertion covers it in simulation.

The release read is decided late in its cycle, because a pass verdict at the
head of the order starts it at once to keep the latency at 12 cycles. The
other accesses of a bank are therefore chosen from registers alone, and the
release read only cancels them. A decrypt takes its keystream entry and pops
its queue whether or not the release wins the bank, and its read is retried
from the read stage when the release had the bank, for as long as it takes. A
write-back that the release displaces stays in its stage and is retried ahead
of queued writes. Release reads of one bank are never in consecutive cycles,
so a retry normally gets through in the next cycle. A write-back clears its
half's pending bit one cycle after it is granted, so the late release request reaches
neither the 1,024 pending bits nor the keystream queues. The release sees such
a row as plain one cycle later, which costs nothing in the latency run because
decryption ends well before the verdict.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

The register file lives in ``clk_core``. ``reg_req`` is a four-phase request
that is synchronised into ``clk_core``, where the address and write data, held
stable by the requester, are taken as qualified data. The acknowledge comes
back through a synchroniser, and the read data is qualified by it. The read
data is captured in ``clk_reg`` before ``reg_ack`` rises, and the core-side read
register and acknowledge are cleared only by the handshake, so a read taken
before a core reset completes with its value from before the reset.

Every functional register has a synchronous reset from its domain's reset
synchroniser, because the ASAP7 scan flip-flop has no asynchronous reset. A
core reset discards every TLP held, so the credits that the link layer counts
as consumed can never come back. ``crd_ready`` is therefore low during a core
reset and until the engine is empty again, and the link layer advertises its
initial credits afresh when it rises. ``fab_abort`` tells the fabric receiver
to drop a TLP that the reset cut short.

The enables of the unit clock gates (key store, both AES pipelines and GHASH)
include the unit's reset, so their registers get clock edges during a core
reset. The prefetch's own gates, one for each stored hash key, mask, block 0
and block 1, open only to store a result and have no reset term, because no
flip-flop behind them has a reset. Whether an entry holds a valid block is
kept in flip-flops on the free-running clock, which the reset clears. The
flip-flops without reset behind any gate hold only data that a core reset
discards.

The third reset stage is cleared asynchronously, so a unit reset can fall at
any point of a cycle. A flip-flop with a reset is forced by the next edges
whatever it takes at the first, but a flip-flop without reset keeps what it
took, and a reset that reaches its enable or data input within the setup
window can leave a mix of old and new bits. No flip-flop without reset has a
reset in its enable or data cone, except ``fab_abort``, which takes the
inverted reset, holds no data and is set again at the following edges. The
register file takes the core reset for its acknowledge and write strobes from
``reset_released``, a plain copy of the reset that changes only at an edge,
so an access that completes at the first edge of a reset is acknowledged and
one that does not runs again after the reset. The read data register is
loaded whenever an access completes, without the reset term, so a read that
is acknowledged returns the value from before the reset and one that is not
loads it anew when it runs again. In ``clk_reg`` the request fields are
frozen by ``fields_open``, a register that is 0 from the first edge of a
register reset and 1 from the first edge after it, and the request waits for
it too, so the first request after the reset carries fields loaded with it.
In the steering unit only the lanes' active bits take the reset.

The core reset synchroniser has a third stage with one copy for each of ten
units (register file, steering, dispatch, prefetch, each AES pipeline, GHASH,
verdict, buffer and release). Every copy is cleared asynchronously with the
first two stages, so all units enter reset at once, and all copies release on
the same edge, the third after the reset input rises. Each copy is placed with
its unit, so no synchronous reset net has to cross the block within one cycle
(in the run record "Placement 3" one such net of about 20,000 flip-flops
missed by 116 ps).

The minimum reset lengths cover every stage that must clear. A core reset of
16 cycles covers the three-flop reset synchroniser, one cycle of synchronous
reset in every pipeline, and the three-flop round trip of the register
handshake. A register reset of 8 ``clk_reg`` cycles (32 ns) lets the request
that the core sees fall, the core acknowledge fall, and that fall come back
through the two-flop acknowledge synchroniser before the register side leaves
reset.

Size and area
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops (plan)
     - Other cells (plan)
   * - steering and dispatch
     - 1,200
     - 4,500
   * - AES pipelines (two, two round units each)
     - 1,800
     - 20,000
   * - prefetch
     - 3,100
     - 1,500
   * - GHASH
     - 1,900
     - 18,000
   * - buffer control
     - 800
     - 2,000
   * - release (two rings, 64 descriptors)
     - 3,000
     - 2,500
   * - registers, key store, crossings
     - 2,400
     - 2,000
   * - total
     - about 14,000
     - about 50,000

The plan's estimate of about 65,000 cells was already above the 50,000 placed
cells of the specification's estimate, and the first synthesis counted
204,293 cells. Two round units per pipeline is the least that keeps the line
rate, so ``ROUND_UNITS`` stays at 2. After the composite-field S-box and the
four-entry keystream queues, synthesis gives 170,916 cells (152,927 without
buffers and ties), 21,164 flip-flops and 21,264 um2 of cells besides the
SRAMs. The corrected planned size is therefore about 170,000 cells. The
difference from the plan lies mostly in storage that the plan counted as
flip-flops alone: every ASAP7 flip-flop with an enable or a synchronous reset
needs one or two more cells, and the prefetch entries, the key store and the
descriptor queue hold about 9,000 bits. No function was cut to reach a size.
That synthesis had three prefetch entries per key slot. The fourth adds
1,534 flip-flops, 1,344 of them in stored blocks, and 12 clock gates. Block 1
of the posted slots adds 1,071 flip-flops, 1,024 of them in its eight stored
blocks, and 8 clock gates (Yosys after ``proc`` and ``opt_dff``, commit
3e042a7 against 570b3f4). It has not been through the flow's synthesis.

With scan flip-flops counted at their SDFH size the cells take about
22,900 um2 and the SRAMs 5,620 um2 (16.72 x 42 um each). At 48% utilisation,
counted as cells and macros over the core, the core is about 59,400 um2, and
the die is 311.040 x 194.400 um at 1.6:1 with a 1.08 um core margin. The
floorplan script derives the outline from the synthesised area in this way,
and the netlist of the first freeze (fbf483e) gave a die of 312.384 x
195.210 um (60,980.5 um2) and a core of 310.176 x 193.050 um (59,879.5 um2).
That outline is now fixed in the flow configuration, so that no later
netlist moves it. It stays within the 61,000 um2 that the limits allow. The
netlist of the second freeze, with the two descriptor rings, fills 48.99% of
that core at the floorplan (cells and macros over the core area, as
scripts/check_floorplan.tcl counts them). The die width is a multiple of
0.192 um, so that the reserved M7 tracks repeat in every copy, and the
height is a multiple of the 0.27 um row.

Floorplan
---------

Data flows from south to north, and the long side lies east to west, so that
the link pins and the fabric pins each get the full width of the edge.

* North band: the eight SRAMs in four facing pairs. Pair ``i`` is bank 0 and
  bank 1 of bits ``64i+63:64i``, one mirrored (MY) and one not (R0), so that
  both pin edges face a channel of about 16 um between them. The channel holds
  that slice's bank mux, fabric output register and the hold buffers of the
  SRAM inputs (the fakeram inputs need about 50 ps of hold at every corner),
  about 180 um2 in 500 um2 of rows. The skid registers and the write-data
  registers sit just below the pair. The ``fab_data`` bits of slice ``i`` leave
  the north edge right above it. The SRAMs sit at the north core edge with a
  halo, since a row strip under 14 um beside a macro gets no taps.
* Middle band: the timing-driven placer arranges the units itself, at a
  target density of its lower bound plus 5% of the remaining space, so that
  the logic fills the whole band and the SRAM channels. Placement 7 put
  pipeline 1 in the east, pipeline 0 north of the centre, GHASH in the
  south-west, and the prefetch entries and the verdict unit in the west.
  Region guides that held the pipelines to the west and east edges could not
  be legalised (run record "Placement 7"), so the flow has none.
* South band: input registers along the pins, the steering lanes in the
  centre, and the credit return near its pins.
* East edge: the register port, the key store just inside it, the scan ports,
  and the clock and reset pins near the middle of the edge.

Pins are on M5 on the north and south edges and on M4 on the east edge.
Macro placement, pin placement and the power grid are Tcl hooks that find
objects by query.

Metal and power
---------------

Signals use M1 to M7. The switch routes fabric wires on every third M7 track
over the block. Counting tracks from the block's west edge on the kit's M7
grid (offset 0.016 um, pitch 0.064 um), tracks ``3k+2`` belong to the top
level. The block removes them from its own M7 track pattern and puts a routing
blockage exactly one wire wide (0.032 um) on each. M7 spacing grows to
0.072 um beside shapes wider than 0.032 um, and obstructions are not treated as
minimum width, so a wider blockage, or an abstract obstruction that spans two
tracks, would close the neighbouring tracks too. The abstract therefore
describes M7 as one 0.032 um obstruction strip on each of the block's own
tracks, leaving every reserved track routable for the top. No block shape is
placed on a reserved track or within spacing of it, including power straps
and the M7 landing pads of the via stacks from M6 to M8. A script of our own
checks the shapes and their spacing on the routed layout and on the abstract.

The grid has M1 and M2 rails, M5 and M6 straps at the stock pitch, narrow M7
straps on the block's own tracks, and M8 and M9 straps. The block's supply
pins are the M9 straps, where the switch feeds the block. The SRAMs' M4 supply
pins are crossed by M5 straps in a macro grid, which join the core's M6 above
the SRAMs. The table gives the straps of one net, and each strap of the other
net lies beside one of them at the given spacing.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Spacing (um)
     - Joined to the layer below
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - row height
     - one V1 cut every 0.54 um
   * - M5
     - vertical
     - 0.12
     - 5.4 (3.0 over the SRAMs)
     - 0.072
     - stacked vias to M2, arrays on the SRAM pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 0.096
     - via arrays
   * - M7
     - vertical, tracks ``3k`` and ``3k+1``
     - 0.032
     - 5.376 (28 track groups)
     - 0.032
     - arrays at 0.078 um cut pitch
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - 1.6
     - via arrays
   * - M9
     - vertical, supply pins
     - 1.6
     - 21.6
     - 1.6
     - arrays at 0.114 um cut pitch

The static IR drop limit is 3% of the supply per rail, counting 4 mW per SRAM.
The switch's own grid adds its drop on top, so this share is the block's part
of the chip's budget.

Current comes in on the M9 pins and spreads along M8. Between two M8 straps
it runs north and south only on the vertical M7 and M5 straps, on its way
down to the M6 mesh and the rails. A one-track M7 strap has 12.5 ohm/um and
an M5 strap 3.9 ohm/um, so the distance from a row to the nearest M8 strap
of its net sets most of the drop. We therefore run M8 at half
the M9 pitch. No row is then more than 5.4 um from an M8 strap of each net
inside the core, or 7.5 um at the north edge. That edge matters most, because
the SRAM band draws about half of the block's current (the eight SRAMs take
55 of the 113 mW of the workload). With M8 at the M9 pitch the last M8 pair
lay 14 to 18 um below the north edge, and VSS dropped 3.05% there on
placement 8.

The M1 and M2 rails are joined by one V1 cut every 0.54 um instead of the
platform's full arrays. The full arrays had a cut every 36 nm, 5.5 million
in all, and caused about 40% of the detailed router's memory growth (run
record "Placement 5"). The sparse cuts cost drop mostly where a large cell
draws its current from a short piece of rail. On placement 8 the worst point
of both rails is a pair of BUFx24 clock buffers at a row end beside an SRAM
halo, about 2.5 um from the nearest M5 stack of each rail. Measured on
placement 8's cells and workload power, the two changes bring the worst drop
from 3.05% to 1.79% on VSS and from 2.69% to 2.20% on VDD (run record "Power
grid trial on placement 8").

Clocks
------

``clk_core`` has about 21,000 registers and the eight SRAMs. Its tree is
estimated with M5 wires and routed on M5 to M7, so that the estimate and the
routed tree agree, and the SRAM clock pins are hung on the register tree
after the tree is built, each behind a leaf buffer of its own placed at the
pin, so that the SRAMs are clocked with their flops and not on a separate
macro tree. Clock gates (the ICG wrapper) idle each AES
pipeline, the GHASH multiplier, each stored block of the prefetch and the key
store. Their test enable is ``scan_en``. The prefetch's control registers run
on the free clock. A gate for the whole unit needed the refill choice in its
enable, and that gate, near the root, sees the clock about 340 ps before the
registers that launch the choice, which left -277 ps after the tree (run
record "Flow of main's RTL with the ranked refills"). ``clk_reg`` drives only the register front end.

The tree is held to 60 ps of skew over all sinks and 400 ps of insertion
delay at SS. The 30 ps setup uncertainty covers jitter and the skew between
the two flops of one path, so the spread over the whole tree is not a setup
budget, but a larger spread makes hold repair grow. The port budgets count
from the mean register arrival, and a short insertion delay keeps the
registers on port paths near that mean at both corners. Sign-off holds each
of those registers within 50 ps of the mean. The tree stage keeps them within
30 ps on estimated wires: an early register gets a BUFx2 in front of its
clock pin, and a late one a leaf buffer of its own, fed from the earliest
leaf input within 50 um. The repair after routing changes only Vt, so it
reports the port registers of the routed tree and can't move them.

Three more steps follow the builder. A register that it hangs on a net that
also drives tree buffers moves to the nearest leaf of the same clock or gate,
because such a pin sees the slow edge of a long upper net (61.6 ps of slew at
TT against 60 ps on placement 8). A leaf whose latest register comes more
than 25 ps after the mean takes its input from the input net of a leaf of
the same clock or gate within 50 um that is reached at least 10 ps earlier.
On placement 8 the first two took the tree from 72.8 to 56.5 ps of skew
and from 438.9 to 422.5 ps of insertion before routing (run record "Clock
tree leaves on placement 8"). The flip-flops of a prefetch entry sit next to
their data, so each gated branch covers most of the prefetch and its leaves
are wide, and routed wires doubled the estimated slew of the far pins (91.8
ps at TT). The registers of a leaf more than 24 um from its buffer therefore
move, by quadrant, to a twin of the buffer at their centre (205 twins on the
mended RTL's placement, run record "Clock tree: far registers and SRAM
clock buffers"). Insertion is still set by the builder's padding of
every branch to the slowest one.

Scan uses 16 chains in ``clk_core`` and one in ``clk_reg``. They are stitched
by placement for global placement and stitched again after the clock tree,
each chain visiting the clock leaves of its band from the latest arrival to
the earliest, so that no QN to SI hop is a hold risk. The chain head takes
``scan_in`` and is therefore a port register, which must lie within 50 ps
of the mean clock arrival, so one flop of the band's leaf nearest the mean
goes first, and its hop into the latest leaf is left to the hold repair
(run record "Flow of main's RTL, fourth run"). The restitch changes
only SI pins and the pin that takes each chain's last QN; that pin is the
``scan_out`` port or the input of a buffer that feeds nothing but the path to
the port, never a buffer that also feeds functional loads. The restitch
records the driver of every other input pin before it rewires and stops if
one has changed. The platform's list of
cells not to use bars ``SDF*`` and ``ICG*``, so the scan step and the
clock-gate wrapper lift exactly those two patterns.
Synchroniser and reset-synchroniser flip-flops stay off the chains.

Corners, modes and margins
--------------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates, 30 ps setup and 8 ps hold uncertainty on ``clk_core``, and 120 ps
setup uncertainty on ``clk_reg``. In shift mode both clocks run at 100 MHz,
and every path is timed there, functional ones included, since the 10 ns
period leaves them a wide margin. SLVT cells may be at most 35% of the
cells. Slew is limited to 320 ps, the library's default maximum transition,
which sign-off reads, and the flow's electrical repair aims 15% below that and below the capacitance limits, because routed slews
came out up to 9% over the estimate of the same nets (run record "Sign-off
of placement 6"). The SRAM has only a typical view, so it is derated by 10%, and any
figure that rests on it is an estimate.

After detailed routing the flow repairs with extracted wires at SS, FF and
TT, by Vt swaps only, since a swap between LVT, RVT and SLVT keeps the
footprint and every wire. The incremental router could not serve a repair
with buffers on this block (run record "Repair after routing on placement
8"). Hold is read once, ahead of the first swap. Cells on paths with less
than 10 ps of hold stay out of the setup swaps, and data cells on paths
with less than 5 ps move one Vt slower where their setup slack allows.
Then drivers of nets over 288 ps of slew and every cell on a setup path
under 10 ps go to SLVT. The margins cover the difference between the flow's
extraction and sign-off's.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Budget
   * - link beats (``link_*``)
     - 400 ps input delay
   * - credit return (``crd_*``)
     - 400 ps output delay
   * - fabric port (``fab_*``)
     - 500 ps on data out and on ``fab_ready`` and ``fab_np_ready`` in
   * - register port (``reg_*``)
     - 1.6 ns both ways, on ``clk_reg``

Late kit update
---------------

The kit update bans inverters below x1 drive in all three threshold voltages,
and the SLVT ``XOR2xp5`` and ``XNOR2xp5``. It raises wire capacitance by 10% on
M1 to M4 and by 6% on M5 to M7, in the layer RC values and in the extraction
rules. A script makes a patched copy of the platform from the installed kit.
The ECO is a scripted stage on the signed-off routed database that swaps the
banned masters, repairs timing with cell changes only and routes
incrementally. It may change at most 12% of the instances and moves no macro,
pin or grid shape.

Verification
------------

The Python reference model implements the Interface of ide_rx and is checked
against standard AES-GCM. Two Murphi models check the TLP flow and the buffer
and release pipeline (see Protocol models). The self-checking top-level
testbench is written from the interface specification by an author other
than the RTL's. Its workload run sends back-to-back 256-byte TLPs for as long
as the credits allow and prints the link rate, and its latency run prints the
largest release latency.

The latency run starts with eleven fixed traffic cases whose summed release
latencies and spans must equal a table in the testbench to the cycle, so that
a change that only costs time is seen too. The table has to be renewed
whenever the scheduling changes on purpose. With the two rings four entries
moved, each by what the Interface of ide_rx now allows, and the block 1
hand-over moved one more.

.. list-table::
   :header-rows: 1

   * - Case
     - Latency sum before
     - Latency sum now
     - Span before
     - Span now
     - Cause
   * - ``long_short``
     - 2,142
     - 2,170
     - 653
     - 660
     - eight reads that wait together are read four cycles apart instead of three
   * - ``paused``
     - 844
     - 850
     - 532
     - 535
     - the same for four reads
   * - ``slow_beats``
     - 528
     - 531
     - 2,282
     - 2,282
     - the same for the second of two reads, in three of six rounds
   * - ``write_read``
     - 4,521
     - 4,616
     - 3,863
     - 3,864
     - each read that follows a write starts two cycles after the write's last beat instead of one
   * - ``groups``
     - 1,223
     - 1,161
     - 232
     - 232
     - the second member of each group takes its block 1 from the first member instead of a request made at that member's take

The other six cases are unchanged, and the largest release latency is still
12 cycles.

The run ends with cases in which every TLP that the release latency rule of
the Interface of ide_rx covers must leave within 13 cycles (a group member
counts from the MAC beat of its closing member), with every key slot ready for
well over 200 cycles. They send a group of two 3 DW writes alone on the link
from each start DW, and at one beat every eight cycles 400 aggregated groups of
two short writes packed back to back, and 100 such groups each followed by a
group with two messages without payload inside.

The bench test ``latency_idle_load`` loads key slot 4 during packed 7 DW
reads on slot 3, 64 times, stops the reads 0 to 40 cycles after the
``KEY_READY`` write, leaves the link idle for 625 cycles and then sends one
3 DW atomic request on slot 3, which must leave within 13 cycles. The reads
across each load are shown and judged by ``latency_key_load``. The sign-off
command takes at most 12 bench runs, so ``make latency-misses`` runs this
test with the four below.

Four more tests hold every TLP of their streams to 13 cycles and still miss
it, so they run outside the bench runs of the design, and ``make
latency-misses`` reads each miss as open only while ``signoff/pending`` lists
it:

.. list-table::
   :header-rows: 1

   * - Test
     - Stream
     - Pending row
   * - ``key_load``, ``latency_key_load``
     - packed 7 DW reads on one slot, alone and with a one-DW configuration
       write as every fifth TLP, across a load of another, idle key slot
       1,500 to 2,500 cycles in
     - ``latency_key_load``
   * - ``latency_long_writes``
     - long writes among short posted writes, messages and groups of two to
       four members on the posted slots, with reads and completions
     - ``latency_long_writes``
   * - ``latency_group_pairs``
     - 1 to 12 one-DW posted writes, then a pair of a 1 to 4 DW first member
       and a 1 to 3 DW closing member, 300 times
     - ``release_latency_group_members``

Two last cases on posted slot 0 apply the group rule of the Interface of
ide_rx (Release latency). The first sends 1 to 12 one-beat writes and then a
pair opened by 1 to 16 payload bytes, 300 times, and every 25th round begins
after a link pause of 120 cycles with one to three pairs. The second mixes
long writes with short writes, messages and groups at line rate. A covered
second member is held to 13 cycles when its group is the first TLP after a
pause, or when every invocation of the slot since the pause was a group opened
by 1 to 16 payload bytes. Otherwise the Interface of ide_rx gives no bound,
and the bench holds the member to 34 cycles, a bound of its own that catches a
change which slows such members. Every other covered TLP is held to 13. On
seed 1 (commit 0e2f35e) the second members after single writes reached 21
cycles and those in the mix 31. With the prefetch's ranked refills, over seeds
1 to 40, they reached 31 cycles after single writes and 36 in the mix, over
the bench's 34 cycles on seeds 14 and 35, and four single TLPs or first
members of the mix, on seeds 29, 33 and 40, took up to 26 cycles, where the
RTL of b28c38b had 25 such TLPs over 13 cycles on these seeds. On commit
d29652e the bench run, seed 1, passes with second members at up to 19 cycles
after single writes and 25 in the mix. Seed 14 reaches 36 cycles in the mix
and seed 35 23 (``bench +test=latency +seed=N``), and both also miss the table
of the fixed cases, which is kept for seed 1.

Scoreboard
~~~~~~~~~~

The scoreboard matches each fabric TLP by an identifier that the bench puts in
header bytes 4 to 7. It checks the order rules against ``fab_np_ready`` as the
engine registers it. Non-posted TLPs keep their order, and so do posted TLPs
and completions together. One of those may leave ahead of an earlier
non-posted TLP only if ``fab_np_ready`` was 0 at some edge between its MAC
beat and three edges before its first beat is offered. Passing has no limit,
and every random run and the hold case report a posted TLP or completion that
is still waiting 1,000 cycles after its MAC beat while ``fab_np_ready`` is 0
and ``fab_ready`` is 1.

For the start of a non-posted TLP, the bench counts edges as the engine does.
If the first beat is offered in the cycle after edge ``o`` and the previous
non-posted first beat was transferred at edge ``t``, then ``fab_np_ready``
must have been 1 at some edge from ``t + 1`` to ``o - 3``. After a core reset
``t`` is the last edge of the reset. This is the commit rule of the Interface
of ide_rx (Non-posted handshake), and it implies the property stated there.

Credits must come back in release order. A posted TLP or completion may
return ahead of an earlier non-posted TLP only if it passed it, or was
dropped while ``fab_np_ready`` was 0. Forwarded TLPs return in the order in
which they left the fabric port, each after its last beat.

The register model follows the Key slots section of the interface. A key slot
write clears the slot's ``KEY_READY`` bit only when it is acknowledged within
the bound, so a held write leaves the bit set while it waits. A refused write
is expected to change nothing, ``HASH_KEY_READY`` included. The credit rules
behind ``STATUS.CREDIT_CONFIG_ERROR`` are those of the two rings.

Runs
~~~~

The bypass cases are folded into two sign-off runs. The stall run ends with
``fab_np_ready`` held at 0 for 6,000 cycles behind sixteen non-posted TLPs,
which take every descriptor of their ring, while posted TLPs, completions and
groups pass them. Near its end the mix run checks the start rule. While two
reads wait, it raises ``fab_np_ready`` for one to ten cycles. With four reads
waiting, it raises ``fab_np_ready`` for one edge and afterwards only at the
edges that transfer a non-posted first beat, which must let exactly one read
start. It also checks that no read starts after a core reset before
``fab_np_ready`` is seen at 1. After the start rule come eight bursts that hold
all six verdict contexts at once (Mutants). The random runs switch
``fab_np_ready`` between always 1, random, bursty, held at 0 and the
first-transfer pattern, and seeds ``3k+1`` advertise every row of both rings
(32, 16 and 16 header credits with 544, 96 and 256 data credits).

The resets and pauses runs end with a sweep of core resets over the posted
ring, which checks that a reset clears the pending state of every buffer row.
A stale pending bit only shows when the first use of its row after the reset
gets its keystream before its ciphertext, so a reset case has to arrange
both. Before each reset a 256-byte write X follows a 256-byte write and two
20-byte writes at line rate, which leave X on a pipeline that runs behind,
and the reset comes 80 cycles after X's first beat, while all eight payload
rows of X wait for AES. After the reset, ordinary writes fill the ring up to
X's rows, and an aggregated group of eight one-row members takes them. Every
other member has its block 0 keystream before its row, because its link
pauses for 40 cycles after its header. A row whose pending state survived
the reset takes that keystream too early and is never released, so the
traffic does not drain within 5,000 cycles and the run fails. The resets run
checks rows X+1, X+3, X+5 and X+7, and the pauses run rows X+2, X+4, X+6 and
X+8. X starts at row ``8k + 28j`` (``k`` from 0 to 3, ``j`` from 1 to 16, the
last ones on the second lap), so every row of the posted ring is checked once
in each of the two runs. The non-posted ring is not swept, because its TLPs
carry at most two blocks and never leave eight rows waiting at once.

Results of ``make bench`` on the testbench of commit a3b2807, whose twelve
runs are those of a15adcd. The run times are wall times of the RTL simulation
on a shared host, 18.7 seconds for all twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
     - Figures
   * - ``workload``
     - pass
     - 0.6
     - 125 link beats per 1,000 cycles
   * - ``latency``
     - pass
     - 0.5
     - largest release latency 12 cycles, timing table as above
   * - ``mix``
     - pass
     - 0.8
     - 799 TLPs forwarded, start rule cases included
   * - ``stall``, seed 20
     - pass
     - 0.7
     - 413 TLPs passed 16 waiting non-posted TLPs in 6,000 cycles
   * - ``random``, seeds 1 and 9
     - pass
     - 0.5, 0.5
     - 70 and 68 TLPs passed a waiting non-posted TLP
   * - ``regport``
     - pass
     - 0.4
     - credit rules of both rings, at and one past each bound
   * - ``resets``
     - pass
     - 8.2
     - reset sweep, rows X+1, X+3, X+5 and X+7
   * - ``pauses``
     - pass
     - 4.6
     - reset sweep, rows X+2, X+4, X+6 and X+8
   * - ``aggregation``, ``failures``, ``keys``
     - pass
     - 0.4, 1.2, 0.4
     -

The coverage and mutant checks of the sign-off command, run on commit
d24ed77 (``make ci-function``), give the figures below. The last column
before the bar gives those of a3b2807, which were those of a15adcd. In the
draw of a3b2807, mutant 13 is caught because the random run with seed 1
hangs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on d24ed77
     - Result on a3b2807
     - Bar
   * - line coverage
     - 99.26% (2,278 of 2,295)
     - 99.76% (2,064 of 2,069)
     - 90%
   * - branch coverage
     - 99.28% (959 of 966)
     - 99.31% (864 of 870)
     - 90%
   * - mutants, all
     - 28 of 30 caught (93.3%), one more proved equivalent; survivors 9, 21
     - 28 of 30 caught (93.3%), one more proved equivalent
     - 85%
   * - mutants, control logic
     - 18 of 20 caught (90%); survivors 98, 101
     - 17 of 20 caught (85%)
     - 70%

Mutants
~~~~~~~

The sign-off draw on the current RTL (82a927c, ``--only
lock,design,bench,mutants,coverage``) leaves five survivors: 9 and 21 of
the draw over all modules and 95, 98 and 101 of the control draw, with
28 of 30 and 17 of 20 caught, 99.77% of lines and 99.46% of branches. 98
is the mutant numbered 97 in the draw before the block 1 entries, whose
lines it moved. 95 holds the prefetch's rule for lazy refills, that one
goes only to a pipeline whose issue stages are free and never for the head
entry, at 1. No bench run reaches a case in which that rule decides, and
it has no test or argument yet. Before that draw, the mix run came to catch
mutant 8, and the others stand as argued below. For 8, 9, 97 (now 98) and 101 we
ran the twelve bench runs with a probe bound into the RTL
(``tb/probe/run_probe.sh``, which is not part of the sign-off bench), which
counts the cycles in which the mutant's term differs from the RTL's. Only
the counts of 8 and 97 are non-zero, so for 9 and 101 the probe shows that
the bench never reaches the term, and nothing more.

The draw on bbd4561 left 8 and 93 among its survivors. The mix run
catches 8 again and the aggregation run catches 93 (table below), checked
on that draw's mutated design.

A mutant's description names a line of the source, not the cell, so a copy
changed by hand can miss the mutant. The sign-off writes the design as Yosys
reads it, with every drawn mutant behind a select, to ``mutants/mutated.v``
in its output folder, and builds the bench on it in ``mutants/bench0``. That
bench run with ``+signoff_mutant=N`` carries mutant N alone, and with
``+signoff_mutant=150`` none, which is how the results below were checked.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 8
     - In the compare multiplexer of the verdict unit, the select of verdict
       context 4 is stuck at 0 (the ``3'(index)`` of the description is the
       cast of the loop index). The one select drives the partial sum, the
       descriptor and the group flag, so a verdict of context 4 names
       descriptor 0 as a plain TLP and compares a zero partial sum. It
       fails when the hash arrives last and passes when the mask does.
     - Caught by the mix run. Contexts are taken lowest first, so the
       select matters only while four others are in use. Since the
       prefetch ranks its fills, the four bursts that once filled all six
       held at most four, and 8 survived the draw on bbd4561. The mix run
       now ends with eight bursts. Each reloads every key slot, makes all
       six ready with one write and sends, at line rate, a group's first
       member on slot 0, five completions on slot 5, a read on slot 3 and
       the group's closing write. The fill of six fresh slots delays the
       masks that the completions claim, so they wait for their verdicts
       while the next TLPs arrive, and the open group holds one more
       context. The first completion starts at DW 0 to 7 in turn. Over the
       mix run the probe counts 7 verdicts of context 4 and 4 of context 5
       for descriptors other than 0, with all six contexts in use at once.
       With the mutant the fifth completion of the first burst (TLP 805)
       never gets its verdict, and the run fails with "traffic does not
       drain".
   * - 9
     - the head copy of the non-posted ring ignores a verdict that arrives in
       the cycle in which its descriptor is pushed into the empty ring
     - We believe no reachable input does this. A descriptor is pushed one
       cycle after its TLP's end item. A MAC verdict names it only after the
       MAC has passed the hold register into its verdict context, three cycles
       after the end item at the earliest, and a forced group verdict names
       the last member that has ended, at least two cycles after that end. A
       forced verdict that reaches the non-posted ring names a malformed
       member, which is pushed as dropped, and a dropped head does not read
       its verdict. Any other verdict in the push cycle would belong to an
       earlier TLP of the same index, which the generation assertion of the
       top level rules out for a MAC verdict. It does not rule it out for a
       forced verdict, whose generation it reads when the force is raised, so
       that case rests on the timing alone. The probe saw no verdict in a push
       cycle, in either ring. The ``ring_verdict`` check (Proofs) finds no
       such verdict in the first 28 cycles after reset and reaches a forced
       verdict one cycle after its member's push, but the property is not
       proved for all time.
   * - 21
     - the verdict unit's copy of the core reset has no asynchronous clear,
       so that unit enters reset one edge after the others
     - Equivalent at the ports, argued. The copy loads the second stage,
       which the reset clears at once, so the verdict unit runs one more
       cycle after the others have entered reset and is itself in reset
       from the second edge. Its outputs in that cycle reach only the
       release and the dispatch, which are in reset then. Neither acts on
       them: the release takes a verdict only for a waiting or pushed
       descriptor, and both are cleared, and the dispatch reads the free
       contexts and the MAC failure only for an item, and steering presents
       none in reset. The verdict unit's own registers without a reset
       (partial sums, descriptors, the hold and late mask queues) are
       written again before their next use, since a context is cleared when
       it is opened and every queue starts empty. Every copy still releases
       on the same edge after at least 16 cycles of reset (Interface,
       Clocks and resets). No check can catch it.
   * - 93
     - In the prefetch, the test for a block 1 in AES at the head entry is
       inverted for entry 2 of posted slot 1 (``4*slot+number`` is 6 in
       the mutated cell). A group's first member with one payload block
       taken there claims a block 1 that is filled, empty or stale, and
       does not claim one that is in AES.
     - Caught by the aggregation run, which now ends with 16 rounds of groups
       on posted key set 1. No other run takes a first member with one
       payload block on slot 1. Each round waits until the slot's block 1
       entries are filled and sends a group whose first member hands its
       filled block 1 on, four single writes and a second group. The first
       member of the second group takes the entry that the first single
       emptied, is flagged ahead of its take (the last single is 9 DW long
       and starts a beat) and claims the block 1 that the flag asked for. The
       first group opens on each entry in turn, and in every second lap over
       the entries the link pauses for 40 cycles after the second group's
       first member, so its block is back before the closing member. The
       probe finds the block 1 filled at 16 of these takes and in AES at 16,
       and counts 8 takes at which the mutant changes the claim. With the
       mutant, the first member on entry 2 also claims, and its closing
       member leaves a claim in the dispatch for its own row. The block of
       the second group then goes to that row instead of the group block
       register, and the second closing member is decrypted with the block of
       the first group. The run fails with "fabric beat 0 ... differs" (round
       6, TLP 1958). Without the pause (round 2) the closing member takes the
       claim over and its data are right.
   * - 97
     - a block 0 request of the prefetch, a refill or one that a TLP has
       claimed, may enter its pipeline while the keystream FIFO of that
       pipeline has no entry to spare
     - The request is held only while the blocks in the pipeline and those in
       the FIFO already take its four entries. An unclaimed refill is stored
       in the prefetch when its result returns, so it only comes earlier. A
       claimed one goes to the FIFO, and would overflow it only if the FIFO
       still held four blocks when it arrived. The FIFO is decrypted in
       order, so it stays full only while its oldest block waits for its row,
       that is while the link is still sending that block's TLP. In the
       bench this lasts long enough only while the link pauses inside a TLP,
       and no TLP is taken during such a pause that could claim the refill.
       We compared the RTL with a copy that carries the change
       (``tb/probe/compare_mutant.sh``, with the RTL's own assertions
       counted instead of stopping the run) over the twelve runs and the 150
       sequences of ``tb/probe/keystream_sequences.py``, each sent by the
       bench's sequence test. The RTL held a block 0 request 111 times in
       the twelve runs and 27 times in 18 of the sequences, and its FIFO
       held four blocks only in the resets and pauses runs, where group
       members wait for their rows. The copy issued 95 requests without
       space, yet passed every run and sequence with the same timing lines
       and release latencies, and its FIFO overflow assertion never fired.
       We believe that the change can't be seen at the ports, but have not
       proved it.
   * - 101
     - data and end items of dispatch context 0 are taken as live after its
       TLP has ended
     - Steering cuts the head of a TLP first and stops after its end, and
       only between a start and an end marker, so a data or end item never
       reaches a context whose TLP has ended while the link keeps its rules.
       Beats that break them have undefined effect, so no check can ask for
       one outcome. The probe saw no such item.

The sign-off's equivalence proof of each of the five gave up within its
time. The argument for 101 is proved on a smaller scope (below), that for
9 is checked to a bound but not proved, and those for 21 and 97 (now 98)
are argued.

Proofs
^^^^^^

``make formal`` runs the SymbiYosys proofs in ``tests/formal``. Each works
on a few units of the RTL with their own assertions removed, and every
input from outside that scope is free in each cycle unless an assumption
limits it. A task that fails, times out (600 s) or is left undecided fails
the target. Each proof also has a task that must fail, to show that the
property can be broken. Tasks that are not marked as default in their file
are not run by ``make formal``, and none of them counts as a result.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Property
     - Scope and assumptions
     - Result
   * - 101
     - A data item, or an end item that is not also a header, is presented
       only to a dispatch context whose ``tlp_live`` bit is set. Together
       with the check below, ``tlp_live[0]`` stuck at 1 can't change
       ``item_kept`` where it is read.
     - ``ide_steer`` and ``ide_dispatch``, reset through ``ide_reset_sync``.
       From the Interface of ide_rx (Link port): at most one beat in eight
       cycles, second markers only with the first and above it, markers
       that delimit TLPs with at most two in a beat, and no beat while
       ``crd_ready`` is 0. From Credit port: ``crd_ready`` is 0 during a
       core reset and falls only then (it may rise before the engine has
       left reset, which only widens the proof).
     - proved, ``abc pdr``, 6 to 10 s (``steer_live``). With the marker
       rules dropped, PDR finds a trace of 24 to 39 steps (it varies from
       run to run) whose beats end a TLP after the next one has started,
       or carry ``link_end`` = 2'b10.
   * - 101, header rows
     - A header item never finds a row pending in the dispatch, so a header
       that also ends its TLP can't flush a row through ``item_kept``.
     - as above (``HEADER_ROW_CHECK``)
     - proved once by ``abc pdr`` together with the first property, in 19
       minutes, so it is not part of ``make formal``.
   * - none
     - A hash key result with its slot's current generation finds the
       slot's hash key in flight.
     - ``ide_regs``, ``ide_dispatch``, ``ide_prefetch`` and both
       ``ide_aes_pipe``, with the AES rounds free and the clock gates
       left open. The register request holds each value for at least three
       ``clk_core`` edges (Clocks and resets, ``clk_reg`` at 250 MHz).
       Key slot writes land at least six cycles apart, which is proved
       from that hold alone (``spacing``) and assumed in ``prove``.
     - proved, ``smtbmc yices`` by induction in one step with 105 lemma
       assertions, 28 s (``prefetch_hash``, task ``prove``). The write
       spacing is proved by ``abc pdr`` in 18 s (``spacing``). Without the
       hold, PDR finds two writes four cycles apart (``hold_dropped``,
       24 s). With the check's generation compare removed, BMC finds a
       stale hash key result at step 25 (``generation_ignored``, 75 s).
       Wall-clock times with the model build, ``make formal`` on 6dd12f3
       (1 min 37 s for both proofs).

   * - 9
     - No verdict names a descriptor of the non-posted ring in the cycle in
       which that descriptor is pushed (``verdict_on_push`` of that ring is
       never 1 with ``verdict_valid``). This covers the head copy of an
       empty ring, which is what the mutant changes.
     - ``ide_steer``, ``ide_dispatch``, ``ide_ghash``, ``ide_verdict`` and
       ``ide_release``, reset through ``ide_reset_sync``, with the link
       rules of 101. The GHASH multiplier keeps its timing and its product
       is free. The MAC compare is cut, so ``mac_fail`` at the dispatch and
       ``verdict_pass`` at the release are free. The register, prefetch, AES
       and buffer sides are free, and ``crd_ready`` comes from the release.
     - bounded only: ``smtbmc yices`` finds no failure to depth 28
       (``ring_verdict``, task ``bmc``). Both covers are reached, a forced
       verdict one cycle after the push of its dropped member (step 12) and
       a MAC verdict two cycles after the push of a kept read (step 13).
       With the pushes held back two cycles in the harness, BMC fails at
       step 13 (``early_verdict``). Not proved: the unbounded tasks
       (``induction``, ``items``) time out and are not run by ``make
       formal`` (below).

With 101's two properties, the mutant's ``item_kept`` equals the RTL's on
every reachable item, given the link rules, so 101 is equivalent on this
scope. The second property rests on the one 19-minute run. The proof
covers the units as they are connected in ``ide_rx``, where their reset
copies assert together and release on the same edge.

The hash key proof covers stale blocks too. A key slot write can land in
the cycle in which a hash key request of that slot is first loaded, because
``key_slot_busy`` follows ``slot_pending`` a cycle late. The request can
then reach AES with the old generation, and its result comes back stale.
The trace of ``generation_ignored`` shows this. The hash key requests of
slots 0 and 1 are loaded and taken at steps 5 and 7, just after the core
has left reset, and a write to slot 1 lands in the cycle of its take. The
block of slot 0 returns current and is stored at step 23. The block of
slot 1 returns at step 25 with generation 0, while the slot is at
generation 1 and has no hash key in flight, and the prefetch ignores it. A
stale result could only look current after 16 more writes to the slot
while the block is still in AES.

The lemmas in the harness carry the argument of Key store writes for that.
A hash key block holds its slot busy from the request register until it
enters a ring, so it is at most one write behind when it gets there. Its 14
rounds then leave room for at most three more writes six cycles apart,
so it leaves the ring one to four generations behind. Ghost counters in
the harness count the writes to each ring block's slot and the cycles since
each slot's last write, and the lemmas bound the first by the ring round and
the second. The other lemmas give at most one current hash key block for
each slot, anywhere from the issue stages to the output registers, and
only while the prefetch marks the slot's hash key in flight. Together with
the property they are inductive in one step, so the proof does not depend
on a bound.

The spacing task leaves the busy and take inputs of ``ide_regs`` free,
since they can only hold a write back. The six-cycle spacing comes from the
three-edge hold, which is weaker than the four-phase handshake of Register
port, so the proof allows writes closer together than the register port can
deliver. The steering side and the verdict, buffer and GHASH inputs of the
dispatch are free, which only widens the proof.

Some things are not covered. The clock gates of the prefetch and the
pipelines are taken to drop only edges at which their registers would not
change, and that is not checked. The property says nothing about a hash key
in flight coming back at all, so a lost block would not fail it.

Mutant 9 is checked, not proved. The ``ring_verdict`` harness joins the
units that name a descriptor (the dispatch pushes it one cycle after its
TLP's end item and raises forced verdicts, the verdict unit and GHASH time
the MAC verdicts) with the release, whose credit return frees an index for
reuse. Its BMC task runs to 28 cycles after reset, which hold at most three
beats, so no index is used twice within the bound. The two covers show how
close the verdicts come. A group's malformed member on the non-posted ring
is pushed as dropped, and its forced verdict arrives in the next cycle, so
the margin in that case is one cycle. A read's MAC verdict arrives two
cycles after its push at the earliest. The ``early_verdict`` task delays the
pushes to the release by two cycles in the harness only (the same as
verdicts two cycles early), and BMC then finds a read whose MAC verdict
meets its own push into the empty ring at step 13. The wall-clock times with
the model build are 2 min 15 s for ``bmc``, 18 s for ``cover`` and 10 s for
``early_verdict`` (``make formal`` on 9f698cd, which took 3 min 48 s for all
three proofs).

An unbounded proof was attempted on the same scope and is not decided, so
its two tasks are not default. ``induction`` states the argument as 98 lemma
lines, gathered into one assertion: the non-posted descriptors held by the
dispatch, the ring and the credit path add up to 16, and the ring's tail,
the dispatch's next index and the pushed index agree. Waiting entries lie
between the head and the tail, and the order queue holds one mark for each
retired entry whose credit has not left. Every source of a verdict for a
non-posted descriptor (the verdict register, the hold register, a verdict
context with its MAC, and the group's last member while a forced verdict is
due) names an entry that waits undecided and is not dropped, or is being
pushed, and no descriptor has two sources. A hash reaches only a context in
use that has no hash yet. It assumes the item rules of steering, which
``items`` should prove by PDR, and that a kept header finds a free verdict
context, which rests on how soon the tag masks return from the keystream
prefetch (outside the scope) and which only the bench checks, as an
assertion of ``ide_verdict``. In 600 s PDR proves three of the five item
rules (data and end items reach a live context, no item is cut in the cycle
after an item, and a MAC item belongs to a TLP with the MAC bit), but not
the two that say no context is live at a header. Yices did not answer the
induction step within 600 s, with the lemmas as one assertion or as separate
ones, and neither did z3 within seven minutes. PDR on the lemmas and the
property as 172 separate outputs had proved 101 of them when we last read
its log, two minutes before its time-out. We can't say whether the lemmas
are complete, so the induction may also fail once it answers.

Writing the lemmas brought up two points that do not show at the ports. A
header item that also ends its TLP reads ``tlp_verdict`` and
``tlp_accumulator`` of the previous TLP in its steering context for the
context abandon and the accumulator release. This is harmless, because such
an item, when it is kept, always belongs to a group and has no MAC (steering
never ends a TLP with a MAC at its header item, and a mismatch found at the
header drops the TLP). The generation assertion of ``ide_rx`` does not cover
forced verdicts, as noted under Mutants.

Mutants 21 and 97 were not attempted.

The credit rule cases of ``regport`` failed until ``CREDIT_CONFIG_ERROR``
applied the ring rules. On the RTL before the rings, the start rule failed
in eight of the twelve runs, because that RTL read the second of two
non-posted TLPs on the sample taken at the first one's transfer.

RTL freeze
----------

The RTL was first frozen at commit fbf483e, and placement 6 was routed and
signed off on it. One batch of changes followed, each with its reason in
design review (Changes of the closure batch, and D1 to D13): the non-posted
bypass with two rings, the registered slot choice of the prefetch, the bound
on a held key write, ``HASH_KEY_READY``, the generation check of reused
descriptor indices and register names that survive synthesis. The RTL is now
frozen at commit 97e62b5, the last RTL change being 8add22b. Its bench
passes all twelve runs, reaches 99.76% of lines and 99.31% of branches, and
catches 28 of 30 drawn mutants (one more proved equivalent) and 14 of 20 in
control logic at the freeze. The reset sweep added to the bench after the
freeze (Verification) catches three more control mutants, 17 of 20. From here on an RTL change needs a reason from a report, a
review or a failing test, and its commit states that reason. The late kit
update is applied by ECO on the routed database and leaves the RTL as it
is.

The rtl comparison of placement 8 left 222 RTL registers and 36 netlist
registers without a partner. Six RTL registers only copied another register
or held a constant, and synthesis had merged or removed each of them, so
they were taken out with the function unchanged (9f81685). ``late_mask`` is
now the low 96 bits of ``keystream_block``, bit 0 of ``keystream_free`` is
bit 0 of ``keystream_count``, one ``head_four_dwords`` bit selects
``head_header_bytes``, ``group_key_set`` is ``group_slot[0]`` and
``release_descriptor_free`` is ``crd_valid``. ``urgent_tag`` keeps bits 13
to 0, because both urgent kinds have the same top two bits. The other
losses came from synthesis, which drew the index register of some array
reads into the read port and then built an unnamed copy of it (the job
queues' ``head``, the read index of each release ring and the verdict's
``late_turn``). The arrays are therefore mapped to flip-flops before the
synthesis passes run (d07230c). The synthesis of d07230c gives 177,618
cells and 22,025 flip-flops, against 178,416 and 22,041 for placement 8.
On its floorplan database the rtl check pairs every register and passes. It
proves 21,776 of 22,015 next states, and the other 239, all GHASH partial
products, rest on 64 random runs of 20,000 cycles without a difference.

These two changes and the generate loop that Icarus needed for the free
count (ce3e22c) make the third freeze. The RTL is frozen at commit 8f23440,
the last RTL change being ce3e22c, and placement 9 is built on it. Its
sign-off run passes the bench, coverage, mutants, gate-level bench,
equivalence and the rtl comparison (run record "Placement 9").
