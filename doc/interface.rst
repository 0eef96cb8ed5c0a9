Interface of ide_rx
===================

``ide_rx`` terminates PCIe link IDE on one x1 downstream port of a storage
switch. It takes 256-bit beats from the data link layer, decrypts every TLP
with AES-256 in counter mode, checks its 96-bit MAC with GHASH, holds the
plaintext in its own buffer until the MAC has passed, and then forwards the
TLP on a 256-bit valid/ready fabric port. A TLP whose MAC fails is dropped and
an interrupt is raised. This page gives everything that is seen at the ports
and registers, so that the block can be verified from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0 GHz. Every port except the register port is timed on it.
   * - ``clk_reg``
     - in
     - Register port clock, 250 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously. Minimum length 16 cycles of ``clk_core``.
   * - ``rst_reg_n``
     - in
     - Register port reset, active low, asserted asynchronously. Minimum length 8 cycles of ``clk_reg``.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode. Under test it changes
       only while both clocks run at the shift period (10 ns) and stays at one
       value for at least one whole shift period.

Each reset may be asserted alone or together with the other, at any time.
The outputs of a domain take their reset values by the second edge of that
domain's clock after its reset is asserted, and hold them until the domain has
left reset. A domain leaves reset three or four edges of its clock after the
reset input is released, depending on the phase of the release.

Core reset alone
  Every TLP held in the engine is discarded, and the key store, IV counters,
  control and status registers return to their reset values. ``fab_valid``,
  ``crd_valid`` and ``crd_ready`` are 0 and ``fab_abort`` is 1 during the
  reset. A TLP that was partly transferred on the fabric port is aborted, and
  the receiver must discard it (see Fabric port). Beats on the link port are
  ignored. A register access in progress is completed normally once the core
  has left reset. A read that was acknowledged inside the core before the reset
  returns the value from before the reset, and no new request is acknowledged
  while the core is in reset.

Register port reset alone
  ``reg_ack``, ``reg_rdata`` and ``reg_irq`` are 0 during the reset. The
  request input is ignored, so the core sees no new request, and an access in
  progress is abandoned (see Register port). Core state, TLPs and credits are
  not affected.

Link port
---------

The data link layer delivers one 256-bit beat in a cycle in which
``link_valid`` is 1, at most one beat in any eight consecutive cycles, without
backpressure. A beat holds eight DWs. Byte ``k`` of a beat, counted in wire
order from 0, is ``link_data[8k+7:8k]``, so DW ``i`` is
``link_data[32i+31:32i]`` and its first byte on the wire is in bits
``32i+7:32i``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``link_valid``
     - in
     - 1
     - A beat is present.
   * - ``link_data``
     - in
     - 256
     - The beat.
   * - ``link_start``
     - in
     - 2
     - ``link_start[0]``: a TLP starts at DW ``link_start_dw0``. ``link_start[1]``: a second TLP starts at DW ``link_start_dw1``.
   * - ``link_start_dw0``, ``link_start_dw1``
     - in
     - 3 each
     - DW index of the first DW of the TLP.
   * - ``link_end``
     - in
     - 2
     - ``link_end[0]``: a TLP ends at DW ``link_end_dw0``. ``link_end[1]``: a second TLP ends at DW ``link_end_dw1``.
   * - ``link_end_dw0``, ``link_end_dw1``
     - in
     - 3 each
     - DW index of the last DW of the TLP.

The markers follow these rules, and a beat that breaks them has undefined
effect:

* ``link_start[1]`` is 1 only with ``link_start[0]``, and then
  ``link_start_dw0 < link_start_dw1``. The same holds for the end markers.
* A beat touches at most two TLPs. A TLP that continues from the previous beat
  counts as one. The link layer leaves the rest of a beat idle rather than
  start a third TLP in it. Note that short aggregated members without a MAC
  (5 DW) could otherwise put three TLPs in a beat.
* DWs outside any TLP are idle and are ignored.
* The link layer sends nothing while ``crd_ready`` is 0. When ``crd_ready``
  rises, it advertises its initial credits afresh and starts with a new TLP.
  Beats before the first start after ``crd_ready`` rises are discarded.

TLP format on the link
~~~~~~~~~~~~~~~~~~~~~~

Every TLP carries, in this order: the IDE prefix (1 DW), the header (3 or 4
DW), the payload (``Length`` DWs if the header has data, else none), and the
MAC (3 DW, only when the prefix's M bit is 1). ECRC is not supported.

.. list-table:: IDE prefix
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Rule
   * - 0
     - 7:0
     - Prefix type
     - Must be ``0x92``.
   * - 1
     - 7
     - M
     - 1: the MAC follows the payload. 0: the TLP is a non-final member of an aggregated group.
   * - 1
     - 6
     - K
     - Key set (0 or 1) of the TLP's sub-stream.
   * - 1
     - 5, 4
     - T, P
     - Not checked.
   * - 2
     - 2:0
     - Sub-stream
     - 0 posted, 1 non-posted, 2 completion. Other values are malformed.
   * - 3
     - 7:0
     - Stream ID
     - Must equal the ``STREAM_ID`` register.

Bytes and bits not listed are reserved and ignored. The header fields that the
engine reads are the usual PCIe ones: ``Fmt`` in byte 0 bits 7:5 (bit 5 set
for a 4 DW header, bit 6 set when the TLP has data), ``Type`` in byte 0 bits
4:0, ``TD`` in byte 2 bit 7, and ``Length`` in byte 2 bits 1:0 and byte 3.

The header's type class decides the TLP's credit type, and it must match the
prefix's sub-stream:

.. list-table::
   :header-rows: 1

   * - Class
     - Headers
   * - posted
     - memory write (``Type`` 0 with data), messages (``Type`` 1_0xxx)
   * - completion
     - ``Type`` 0_1010 and 0_1011
   * - non-posted
     - every other type

A TLP is malformed when any of these holds: the prefix type, sub-stream or
stream ID is wrong; the sub-stream does not match the header's class; ``TD``
is 1; the TLP has data and ``Length`` is 0 or above 64 (256 bytes); M is 0 on a
non-posted or completion TLP, or on a posted TLP while aggregation is disabled;
the TLP's key set is not ready; or the number of DWs between its start and end
markers differs from 1 + header + payload + (3 if M). A malformed TLP fails
(see Failures).

Fabric port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``fab_valid``
     - out
     - 1
     - A beat is offered.
   * - ``fab_data``
     - out
     - 256
     - The beat.
   * - ``fab_sop``, ``fab_eop``
     - out
     - 1 each
     - First and last beat of a TLP.
   * - ``fab_ready``
     - in
     - 1
     - The receiver can take a beat.
   * - ``fab_np_ready``
     - in
     - 1
     - The receiver has room for at least one more whole non-posted TLP.
   * - ``fab_abort``
     - out
     - 1
     - The core is in reset. The receiver discards any TLP that it has not received whole.

A beat is transferred at a rising edge of ``clk_core`` at which both
``fab_valid`` and ``fab_ready`` are 1, whatever the TLP's class. Once
``fab_valid`` is 1, the beat and its flags stay unchanged until it is
transferred. Between two beats of one TLP, ``fab_valid`` may be 0 for any
number of cycles, because a long TLP can be released before its last blocks
are decrypted. ``fab_ready`` and ``fab_np_ready`` may change in any cycle.
Both are registered inside the block before use, and have the same input
budget.

Each TLP is carried block-aligned, without its prefix and MAC. Beat 0 holds
the header in bits 127:0 (header byte ``k`` in bits ``8k+7:8k``, and a 3 DW
header is followed by four zero bytes) and payload block 0 in bits 255:128.
Every later beat ``r`` holds payload blocks ``2r-1`` (bits 127:0) and ``2r``
(bits 255:128). Payload byte ``j`` is byte ``j mod 16`` of payload block
``j / 16``. A TLP with ``P`` payload bytes takes ``1 + ceil(max(0, ceil(P/16) - 1) / 2)``
beats, so a 256-byte write takes nine beats and a read request takes one.
Bytes after the end of the payload, and bits 255:128 of beat 0 of a TLP
without payload, have no defined value. The receiver takes the length from the
header.

Non-posted handshake
~~~~~~~~~~~~~~~~~~~~

The engine commits to a non-posted TLP when it reads the TLP's first row from
the buffer. It does so only in a cycle that follows an edge at which
``fab_np_ready`` was 1, and only if that edge is later than the edge at which
the first beat of the previous non-posted TLP was transferred. The committed
TLP offers its first beat two or more cycles later, later still when
``fab_ready`` holds earlier beats back, and it is then carried to its end
whatever ``fab_np_ready`` does. The receiver can therefore rely on this
property, which the testbench checks:

   After the last edge at which ``fab_np_ready`` is sampled at 1, at most one
   non-posted TLP starts, that is has its first beat transferred.

So when the receiver lowers ``fab_np_ready``, it must still take one more
non-posted TLP, which may start any number of cycles later.
``fab_np_ready`` may then stay 0 for any time, and posted TLPs and
completions keep leaving meanwhile (see Order).

For example, with ``fab_ready`` at 1 and two one-beat reads waiting, the
first is read in cycle ``c`` and offered in cycle ``c+2``, and it is
transferred at the edge that ends that cycle. The second is read in cycle
``c+4`` at the earliest, if ``fab_np_ready`` was 1 at the edge that starts
that cycle, and is offered in cycle ``c+6``.

A core reset aborts a non-posted TLP that has started and whose last beat has
not been transferred, as it does every other TLP (``fab_abort`` is 1). The
receiver discards it and may count its room as free again, because the engine
has discarded it too and never sends it again. After the reset the engine
commits no non-posted TLP before it has sampled ``fab_np_ready`` at 1.

Order
~~~~~

The order follows the Ordering Rules Summary table of the PCIe Base
Specification, section "Transaction Ordering Rules":

* A posted request or a completion may pass a non-posted request. It must be
  able to, to avoid deadlock.
* A non-posted request never passes an earlier posted request, and in this
  engine never passes any earlier TLP.
* Non-posted requests keep their arrival order among themselves.
* Posted requests and completions keep their arrival order among themselves.

While ``fab_np_ready`` was 1 at the previous edge, the engine releases TLPs
in arrival order. While it was 0, a non-posted TLP that has not started
waits, and the posted TLPs and completions that arrived after it are released
past it in their own arrival order, each as soon as its verdict has passed.
There is no limit on how many pass or for how long, within the credit rules
(see Credit port). A TLP that has started is always carried to its end before
the next one starts, so TLPs never interleave on the port. A dropped TLP is
simply missing from the sequence, and a non-posted TLP that fails is dropped
in its turn without waiting for ``fab_np_ready``.

For example, a read R arrives, then writes W1 and W2, while ``fab_np_ready``
is 0. W1 and W2 leave as soon as their verdicts have passed, and R leaves
once ``fab_np_ready`` has been seen at 1. Had ``fab_np_ready`` been 1 all
along, R would have left first.

Members of aggregated groups are posted TLPs. A non-posted TLP waits for every
member that arrived before it, so it can wait for the closing member of an
open group even when that member arrives after it. Members that arrive after
the non-posted TLP follow the rules above, and pass it only while
``fab_np_ready`` is 0 and once their group's verdict has passed.

Release latency
~~~~~~~~~~~~~~~

The MAC beat of a TLP is the beat that holds its last DW. Its release latency
is counted from the ``clk_core`` edge at which the MAC beat is sampled at the
link pins (``link_valid`` is 1) to the first edge at which ``fab_valid`` is 1
with that TLP's ``fab_sop``. With ``fab_ready`` and ``fab_np_ready`` held at
1, no other TLP waiting ahead of it (every earlier TLP has had its last beat
transferred, or has been dropped, by the eighth edge after the MAC beat), and
its key set ready for at least 200 cycles, the latency is at most 13 cycles. For a member of an aggregated group
the MAC beat is that of the group's closing member.

No member leaves before its group's verdict, so besides the first member only
the second one can find every earlier TLP gone, and only when the first member
is one beat long and has itself left by the eighth edge after the closing MAC
beat. The first member leaves 8 cycles after that beat when the beat holds
nothing of the closing member but its MAC, and 10 or 12 cycles after it
otherwise, so only in the first case does this rule cover the second member.
The second member needs the keystream of the group's payload block 1 at once
(block 0 when the first member has no payload), and the engine can compute it
ahead only where the AES has time to spare. The second member is therefore
released within 13 cycles in the cases below, where a pause means at least 100
cycles without a link beat, later than the key set was made ready:

* The group's first member is the first TLP after a pause.
* Every invocation of the key set since the last pause was a group whose
  first member had 1 to 16 bytes of payload.

In other cases no bound is given, because the second member's keystream may
only be asked for once the first member arrives. For example, when a pair of
short writes follows a run of one-beat posted writes at line rate, a second
member that the rule covers leaves up to 21 cycles after the closing MAC
beat, since those writes leave the AES no time to spare. One that the rule
does not cover leaves up to 28 cycles after that beat. In a stream of pairs
that follows such writes a covered second member leaves up to 30 cycles
after its closing MAC beat, and among long writes up to 36 (Specification of ide_rx,
Latency).

Throughput
~~~~~~~~~~

With ``fab_ready`` and ``fab_np_ready`` held at 1, the engine takes a beat
every eight cycles for as long as the link layer sends them, for TLPs of any
size up to 256 bytes of payload, and for any mix of posted writes and one-beat
requests. It never needs the link layer to hold back more than the credits do.

Credit port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``crd_valid``
     - out
     - 1
     - One TLP's credits are returned in this cycle.
   * - ``crd_type``
     - out
     - 2
     - 0 posted, 1 non-posted, 2 completion (the header's class).
   * - ``crd_data``
     - out
     - 5
     - Data credits returned with the header credit: ``min(16, ceil(Length/4))`` for a TLP with data (``Length`` 0 read as 1024), else 0.
   * - ``crd_ready``
     - out
     - 1
     - The engine is empty after a core reset and takes traffic.

Each TLP returns exactly one header credit and its data credits, in one cycle
with ``crd_valid`` = 1. The return of a forwarded TLP is due once its last
beat has been transferred on the fabric port, and that of a dropped TLP once
it has been dropped. ``crd_ready`` is 0 during a core reset and rises once
the engine has left reset, at most 8 cycles after ``rst_core_n`` is released.
The credits that the link layer counted as consumed before the reset are never
returned, which is why it advertises its initial credits afresh.

The engine holds TLPs in two rings of fixed size, one for non-posted TLPs and
one shared by posted TLPs and completions. The split does not depend on any
register, so it is the same after a core reset.

.. list-table::
   :header-rows: 1

   * - Ring
     - Credit types
     - Descriptors
     - Buffer rows
   * - non-posted
     - non-posted
     - 16
     - 64
   * - posted and completion
     - posted, completion
     - 48
     - 448

A TLP takes one descriptor of its ring, and a TLP with ``D`` data credits
takes at most ``1 + floor(D/2)`` rows of it. The link layer advertises
credits that must satisfy these rules, which the engine checks against the
``ADVERTISED_*`` registers:

* the non-posted header credits are 16 or less, and the non-posted header
  credits plus half the non-posted data credits, rounded down, are 64 or
  less,
* the posted and completion header credits add up to 48 or less, and the
  same sum plus half the sum of the posted and completion data credits,
  rounded down, is 448 or less,
* when aggregation is enabled, posted TLPs have at least 8 header credits and
  128 data credits, so that a whole group of eight 256-byte writes fits before
  its verdict.

For example, 32, 16 and 16 header credits with 512, 16 and 256 data credits
(posted, non-posted, completion) take 24 of the 64 non-posted rows and 432 of
the 448 other rows, and are allowed. Because each ring has room for all the
credits of its own types, a non-posted TLP that waits for ``fab_np_ready``
never holds space that a posted TLP or completion needs.

A TLP that arrives with no descriptor or rows left in its ring is dropped
without a credit return, and ``STATUS.OVERFLOW`` is set. This only happens
when the link layer exceeds its credits. It takes no invocation, so the
invocation counters are not meaningful until software reloads them.

Credit order
~~~~~~~~~~~~

Returns come in release order, one TLP a cycle at most. A TLP is released when
its last beat is read for the fabric or when it is dropped, and its return
follows the returns of every TLP released before it, even when its own return
became due earlier. When a return and the return of a TLP released before it
become due in the same cycle, the earlier TLP returns in that cycle and the
other one in a later cycle. Release order is arrival order, except where a
posted TLP or completion has passed a waiting non-posted TLP (see Order). A
non-posted TLP that waits for ``fab_np_ready`` keeps its descriptor, its
buffer rows and its credits until it leaves.

For example, a read R arrives, then writes W1 and W2, while ``fab_np_ready``
is 0. W1 and W2 pass R and return their credits in that order. When
``fab_np_ready`` is seen at 1 again, R leaves and returns its credit last.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Four-phase request.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write.
   * - ``reg_addr``
     - in
     - 8
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is 1.
   * - ``reg_irq``
     - out
     - 1
     - Interrupt, level: ``CONTROL.IRQ_ENABLE`` and (``STATUS.FAIL`` or ``STATUS.OVERFLOW``).

All are timed on ``clk_reg``. The requester sets ``reg_write``, ``reg_addr``
and ``reg_wdata``, then raises ``reg_req`` and holds all four until it sees
``reg_ack`` at 1. It then lowers ``reg_req``, the engine lowers ``reg_ack``,
and the next request may start once ``reg_ack`` is 0. A write has taken effect
inside the core when ``reg_ack`` rises. An access to an address that is not
listed is acknowledged, writes nothing and reads 0.

A register port reset abandons an access in progress. The core goes on with
the access only until it sees the request fall, which is at most 12
``clk_core`` cycles after ``rst_reg_n`` is asserted. A write that has taken
effect by then stays written. Any other write, a held key slot write
included, is dropped and changes nothing, except that a held write whose
bound runs out in that time is refused as usual (see Key slots). The
requester can't tell which of these happened, so software repeats the
interrupted write after the reset. A request that is still at 1 when the
register port leaves reset starts a new access.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x1DE00001
     - Block identifier.
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``AGGREGATION_ENABLE``, bit 1 ``IRQ_ENABLE``.
   * - 0x02
     - ``STATUS``
     - RO, W1C
     - 0x18 after reset
     - bit 0 ``FAIL`` (W1C), bit 1 ``OVERFLOW`` (W1C), bit 2 ``CREDIT_CONFIG_ERROR``, bit 3 ``EMPTY``, bit 4 ``CREDIT_READY``, bit 5 ``KEY_WRITE_REFUSED`` (W1C).
   * - 0x03
     - ``STREAM_ID``
     - RW
     - 0
     - bits 7:0.
   * - 0x04
     - ``KEY_READY``
     - RW
     - 0
     - bit ``n`` for key slot ``n`` (below). Writing 1 marks the slot ready, writing 0 leaves it unchanged.
   * - 0x05
     - ``ADVERTISED_HEADER``
     - RW
     - 0
     - bits 7:0 posted, 15:8 non-posted, 23:16 completion header credits.
   * - 0x06, 0x07, 0x08
     - ``ADVERTISED_DATA_P``, ``_NP``, ``_CPL``
     - RW
     - 0
     - bits 11:0, data credits.
   * - 0x10
     - ``HASH_KEY_READY``
     - RO
     - 0
     - bit ``n`` for key slot ``n``: the hash key of the slot's present contents has been computed.
   * - 0x40 + 16n + j, j = 0..7
     - ``KEY[n][j]``
     - WO
     - 0
     - Key bytes ``4j`` to ``4j+3`` of slot ``n``, byte ``4j`` in bits 7:0. Reads return 0.
   * - 0x40 + 16n + 8
     - ``IV_FIXED[n]``
     - RW
     - 0
     - IV bytes 0 to 3, byte 0 in bits 31:24.
   * - 0x40 + 16n + 9, + 10
     - ``INVOCATION_LOW[n]``, ``INVOCATION_HIGH[n]``
     - RW
     - 0
     - 64-bit invocation counter, bits 31:0 and 63:32. IV bytes 4 to 11 are the counter, most significant byte first.

Bits not listed read 0, and writes to them are ignored.

Key slot ``n = 2s + k`` belongs to sub-stream ``s`` (0 posted, 1 non-posted,
2 completion) and key set ``k``, so slots 0 to 5 span addresses 0x40 to 0x9A.
``STATUS.CREDIT_CONFIG_ERROR`` is 1 while the ``ADVERTISED_*`` registers break
a credit rule. ``STATUS.EMPTY`` is 1 when no TLP is held. ``STATUS.CREDIT_READY``
reads ``crd_ready``. ``STATUS.KEY_WRITE_REFUSED`` is set when a key slot write
is refused (see Key slots) and stays set until software writes 1 to it. It
does not raise ``reg_irq``.

Key slots
~~~~~~~~~

Software loads a slot's key, fixed IV and invocation counter, and then writes
1 to its ``KEY_READY`` bit. A write to any ``KEY``, ``IV_FIXED`` or
``INVOCATION`` register of a slot clears its ready bit and its
``HASH_KEY_READY`` bit. The engine then computes the slot's hash key ``H =
E(K, 0)`` again and sets the ``HASH_KEY_READY`` bit when it is done. A hash
key is computed after the keystream that the slots carrying traffic need. It
goes ahead of other AES requests, except that a block which a TLP needs can
still take its pipeline in the cycle before the hash key request reaches it.
On an idle engine it takes about 20 cycles, but the time grows with the load
on the pipelines, so only the ``HASH_KEY_READY`` bit shows that it is done.
The bits are 0 after a core reset and rise as the engine computes the hash
keys of the cleared slots, so a 1 does not show that a key has been loaded.
Once the slot is marked ready, the engine also computes the keystream that the
first TLPs will need, so the release latency holds for a TLP that arrives at
least 200 cycles later. A TLP that arrives earlier is only delayed. A TLP
whose slot is not ready is malformed.

A newly loaded slot may carry traffic only once both its ``KEY_READY`` bit and
its ``HASH_KEY_READY`` bit read 1. A TLP that arrives before the hash key is
computed is authenticated with the hash key of the slot's previous contents.
It then fails its MAC and is dropped like any other failure, unless the write
left the key itself unchanged (for example a write to ``INVOCATION_LOW``
alone), in which case the hash key is the same and the TLP is checked
normally. Such a TLP is not held back.

A write to a key slot register takes effect in a single ``clk_core`` cycle in
which the engine owes the slot nothing and checks no TLP header. Until then it
is held without ``reg_ack``. The slot is owed something in these cases:

* from the ready check of a TLP on the slot until the TLP's last beat has been
  received and AES has started on every keystream block and the tag mask of
  the TLP,
* while an aggregated group on the slot is open,
* while a prefetch entry or the hash key of the slot is being computed.

A block 0 refill that follows a TLP without payload, and a refill of the
block 1 keystream of a posted slot, do not count while they wait to be
issued. The write drops such a refill, or its result if it was issued in the
cycle of the write. The write
does not wait for the GHASH, verdict or release of a TLP. Each GHASH
accumulator keeps its own copy of ``H`` from the first block of its TLP or
group, and the tag mask is held with the TLP's verdict, so the new contents
never reach a TLP that was checked before the write. A TLP whose ready check
falls in a cycle in which the write could otherwise take effect is taken
first, and the write then waits for that TLP. The engine knows only some
cycles in advance to be free of header checks, so a write is also held while
the link pauses inside a TLP of any slot.

A held write is refused when it has found no such cycle in 8,192 consecutive
``clk_core`` cycles, counted from the second cycle after the core takes the
request, which is the cycle that begins at the fourth ``clk_core`` edge after
the ``clk_reg`` edge that samples ``reg_req`` at 1 (the fifth when the request
synchroniser's first stage misses it). It can still take effect in the last of these cycles. A refused write
is acknowledged, sets ``STATUS.KEY_WRITE_REFUSED`` and changes nothing else.
The slot's registers, its ``KEY_READY`` and ``HASH_KEY_READY`` bits and its
TLPs are left as they were. The register port therefore never waits longer
than the bound plus the handshake. The bound is far longer than a slot needs
to drain once the link partner has stopped using it, so a refused write means
that the slot still carries traffic or that the link paused inside a TLP for
that long.

A write that takes effect clears the slot's ready bit at once, so a key set
that the link partner still uses fails its next TLP. A
``KEY_WRITE_REFUSED`` bit of 0 therefore shows only that no write was
refused, and not that the slot was idle. Software clears the bit, writes the
whole set, and reads ``STATUS`` before it writes ``KEY_READY``. If the bit is
set, some words of the set may have been written and others not, so software
writes the whole set again, or uses the other key set.

In the failed state every TLP is dropped at its ready check. It takes no
prefetch entry and is owed no keystream, so a link partner that keeps sending
does not hold a reload. A core reset ends the count of a held write. Once the
core has left reset it takes the write again with a new count, as if it had
just been requested. A register port reset during a held write is described
under Register port.

The normal way to change keys is to load the idle key set of a sub-stream,
mark it ready, wait for its ``HASH_KEY_READY`` bit, and let the link partner
switch the K bit. The old set can then be reloaded. Its writes take effect
once the last TLP on it has been received and AES has started on its last
keystream block.

Cryptography
------------

Each GCM invocation uses the slot's key ``K`` and the 96-bit IV formed from
``IV_FIXED`` (bytes 0 to 3) and the invocation counter (bytes 4 to 11). As in
AES-GCM with a 96-bit IV, ``J0 = IV || 0x00000001`` and the counter block of
payload block ``j`` of the invocation is ``J0`` with its last 32 bits
increased by ``j + 1`` (modulo 2^32). The invocation counter of a slot
increases by one when an invocation starts, that is when the engine takes a
single TLP or the first member of a group on that slot. A read of
``INVOCATION_LOW`` or ``INVOCATION_HIGH`` therefore gives the IV of the next
invocation. After a failure the counters are not meaningful until software
reloads them. The two words are read separately, so software that reads a
slot carrying traffic reads ``INVOCATION_HIGH``, ``INVOCATION_LOW`` and
``INVOCATION_HIGH`` again, and repeats if the high word changed.

GHASH with ``H = E(K, 0)`` runs over these 16-byte blocks, in order: for each
TLP of the invocation, its header padded with zeros to 16 bytes, then its
payload in 16-byte blocks, the last one padded with zeros; then one length
block that holds the total header bytes and the total payload bytes of the
invocation, each in bits as a 64-bit number, most significant byte first. The
tag is ``E(K, J0)`` XOR that GHASH value, and the MAC is its first 12 bytes.
The received MAC, in wire order, must equal it. The payload is decrypted by
XOR with the keystream, truncated at its last byte. For a single TLP this is
exactly AES-GCM with the header as additional data and a 96-bit tag. The IDE
prefix is neither authenticated nor forwarded.

Aggregation
~~~~~~~~~~~

With ``CONTROL.AGGREGATION_ENABLE`` set, posted TLPs with M = 0 open or extend
an aggregated group, and the next posted TLP with M = 1 closes it. The whole
group is one invocation, and its payload counter runs on across the members.
Non-posted and completion TLPs may arrive between members and are not part of
the group. Non-posted TLPs and completions that arrive between members keep
their credits until the group's verdict, so the link partner must let the
group's members pass completions and non-posted TLPs that wait for credits. A group holds at most eight TLPs including the closing one, so the
eighth member must carry the MAC. The group's verdict applies to every
member, and no member leaves before it. Clearing ``AGGREGATION_ENABLE``
leaves an open group open. Its next posted TLP with M = 1 closes it, and a
posted TLP with M = 0 is malformed.

Failures
--------

A TLP fails when its MAC does not match or when it is malformed. An aggregated
group fails when its closing MAC does not match, when one of its members is
malformed, when its eighth member has M = 0, when a member's K bit differs
from the group's, or when any TLP fails while the group is open. A group whose
eighth member has no MAC fails as soon as that member arrives, and does not
wait for a ninth, which the credits may never let the link layer send.
On a failure the
engine sets ``STATUS.FAIL`` and enters the failed state, in which every TLP
that is held or arrives later is dropped, for every sub-stream. A dropped TLP
is removed from the buffer without a fabric beat, and its credits are returned
in order. TLPs that had already passed their MAC before the failure are still
forwarded, but an open group is dropped whole. Software leaves the failed
state by reloading the keys and invocation counters and then writing 1 to
``STATUS.FAIL``. A link partner that has failed must re-key as well.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Key slot write that could take effect in the cycle of a TLP's ready check on that slot
     - The TLP is taken first, and the write waits until the slot owes nothing again.
   * - Write of 1 to ``KEY_READY`` in the cycle of a TLP's ready check on that slot
     - The TLP sees the value from before the write.
   * - A held key slot write whose slot becomes free in the last cycle of its bound of 8,192 cycles
     - The write takes effect.
   * - Register port reset during a held key slot write
     - The write is dropped and changes nothing, unless it takes effect before the core sees the request fall (see Register port).
   * - Core reset during a held key slot write
     - The count ends. The write is taken again with a new count once the core has left reset.
   * - A TLP's ready check on a slot whose ``KEY_READY`` bit is 1 and whose ``HASH_KEY_READY`` bit is 0
     - The TLP is taken and checked with the previous hash key (see Key slots).
   * - Two TLPs in one beat
     - They keep the order of their start markers.
   * - A failure and a passing verdict in the same cycle
     - The failure wins for every TLP not yet released.
   * - Write of 1 to ``STATUS.FAIL`` in the cycle in which a new failure occurs
     - The new failure wins and ``FAIL`` stays set.
   * - ``fab_np_ready`` sampled at 1 at the edge at which the first beat of a non-posted TLP is transferred
     - That sample does not let the next non-posted TLP start. The engine waits for a later one.
   * - The returns of two TLPs due in the same cycle
     - The TLP released first returns first, and the other one in a later cycle.
   * - Core reset during a fabric transfer
     - The transfer is aborted and ``fab_abort`` is 1.
   * - Register port reset during any other access
     - The access is abandoned on the register side. A write stays written if it took effect before the core saw the request fall, and is dropped otherwise.
