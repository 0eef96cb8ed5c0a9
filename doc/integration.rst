Integration notes
=================

``ide_rx`` is delivered as one hardened block for the storage switch, which
places 64 copies side by side, one per x1 drive port. These notes give what
the chip level needs to place, feed, clock and connect a copy. The ports and
their behaviour are in the Interface of ide_rx, and the block's floorplan and
budgets in the Specification of ide_rx.

Placement and abstract
----------------------

The block is a rectangle of 1.6:1, long side east to west. Its width is a
multiple of 0.192 um, three M7 tracks, so the M7 tracks that the top level
reserves line up in every copy when the copies abut. The pins are on these
edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - south
     - ``link_*``, ``crd_*``
     - M5
   * - north
     - ``fab_*``
     - M5
   * - east
     - ``reg_*``, ``scan_*``, clocks and resets
     - M4

``fab_data`` bits ``64i+63:64i`` leave the north edge above SRAM pair ``i``,
slice 0 in the west, and ``link_data`` is in the same bit order along the south
edge, so the switch's wiring to a slice does not cross the block.

Signals of the block use M1 to M7. The top level owns M7 tracks ``3k+2``,
counted from the block's west edge on the kit's M7 grid (offset 0.016 um,
pitch 0.064 um), and may route over the block on them. The abstract describes
M7 as one obstruction strip, 0.032 um wide, on each of the block's own tracks,
so that the reserved tracks stay routable and the wide-metal spacing rule is
not triggered. Every other occupied layer is one obstruction over the whole
block. M8 and M9 hold only the block's power grid.

``scripts/check_abstract.tcl`` reads the abstract against the track grid of
the database it came from. It fails when an M7 shape comes closer to a wire
on a reserved track than the M7 spacing, when one of the block's own tracks
has no full-height obstruction, or when it meets a line it does not parse.
On placement 9's layout the abstracts of both levels that ``make views``
writes pass (1,627 reserved tracks open, 3,254 own tracks closed). On
placement 7 the abstract as drawn and the one with M7 as a single
obstruction both failed.

Power
-----

VDD and VSS are block pins on M9, where the switch's grid feeds the block. The
static IR drop limit of the specification is 3% of the supply per rail inside
the block, counting 4 mW for each SRAM. The switch's own grid drop adds to it,
so the chip budget must leave the block this share.

Clocks and resets
-----------------

``clk_core`` (1.0 GHz) and ``clk_reg`` (250 MHz) are asynchronous to each
other, and the block constrains every crossing between them itself. The
block's port budgets count from the mean clock arrival at its registers, so
the top level balances its clock tree to that arrival. The figure for the
signed-off layout is in the run records.

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through the block's own three-stage reset synchronisers. They must stay low for
at least 16 ``clk_core`` cycles and 8 ``clk_reg`` cycles.

Scan
----

The block has 17 scan chains of mux-scan flops. Chains 0 to 15 hold the
``clk_core`` registers (1,342 to 1,393 flops each on placement 9) and run from
``scan_in[k]`` to ``scan_out[k]``. Chain 16 holds the ``clk_reg`` registers
(76 flops). The reset synchronisers' flops are on no chain. ``scan_en`` selects
the shift path, opens every clock gate and holds both reset synchronisers
released, so the test controller drives the resets directly while it is 1.
Shift runs with both clocks at the shift period of 10 ns, and the tester
drives and strobes the scan pins within 2 ns of the clock edge. The flops
have only an inverted output, so the data is inverted at every flop and at
every inverter along a chain. The chains are stitched by placement after the
clock tree, so their order and inversion count change with each layout.
``make scan-shift`` traces every chain in the final netlist, prints its
length and inversion count, and shifts a random pattern through each chain
in simulation.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside the block
     - Driver and load assumed
   * - ``link_*`` in
     - 400 ps input delay
     - BUFx4
   * - ``crd_*`` out
     - 400 ps output delay
     - 4 fF
   * - ``fab_ready``, ``fab_np_ready`` in
     - 500 ps input delay
     - BUFx8
   * - ``fab_*`` out
     - 500 ps output delay
     - 10 fF (about 50 um of wire and a repeater)
   * - ``reg_*``
     - 1.6 ns both ways on ``clk_reg``
     - BUFx2, 8 fF
   * - clocks
     -
     - BUFx8

Link layer and fabric
---------------------

The link layer must hold flow control in initialisation while ``crd_ready``
is 0 and advertise its initial credits afresh when it rises, because a core
reset discards the TLPs whose credits it counted as consumed. The engine keeps
non-posted TLPs in a ring of 16 descriptors and 64 buffer rows and posted TLPs
and completions in a ring of 48 descriptors and 448 rows, so the advertised
credits must fit each ring as the interface states (Credit port). Software
writes the same values into the ``ADVERTISED_*`` registers so that the block
can flag a mistake in ``STATUS.CREDIT_CONFIG_ERROR``.

Non-posted TLPs and completions that arrive between the members of an
aggregated group keep their credits until the group's verdict, so the link
layer must let the group's members pass completions and non-posted TLPs that
wait for credits.

The fabric receiver raises ``fab_np_ready`` while it has room for a whole
non-posted TLP. After the last edge at which the engine samples it at 1, at
most one more non-posted TLP starts. While it is 0, posted TLPs and
completions keep leaving past the waiting non-posted TLPs, as the PCIe
ordering rules require, and a non-posted TLP never passes an earlier TLP.
With ``fab_np_ready`` held at 1 the TLPs leave in arrival order. Credits come
back in release order.

The fabric receiver must discard a TLP that it has not received whole when
``fab_abort`` is 1.

Hand-off views
--------------

``make views`` builds the views of both levels under ``build/views/ide_rx``
and ``build/views/ide_rx_eco`` from the final databases. They are built and
never committed.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - layout
     - ``ide_rx.gds``
     - the signed-off GDS
   * - netlist
     - ``ide_rx.v``
     - the final Verilog, without fill, taps and decaps
   * - constraints
     - ``ide_rx_func.sdc``, ``ide_rx_shift.sdc``
     - each mode as sign-off reads it, clocks propagated
   * - parasitics
     - ``ide_rx_slow.spef``, ``ide_rx_fast.spef``
     - OpenROAD's extraction with the level's rules
   * - timing models
     - ``ide_rx_slow.lib``, ``ide_rx_fast.lib``
     - one corner per session
   * - abstract
     - ``ide_rx.lef``, ``abstract_check.log``
     - reserved M7 tracks open, checked

The timing models are written from the functional SDC with the clock ports'
driving cell taken out, because ``write_timing_model`` would otherwise count
that cell into every arc and the top level would read hold about 25 ps too
optimistic. Each corner is written in a session of its own: with both
corners loaded, the fast model would carry the slow clock-to-output and hide
hold misses at the top. Every arc of a model includes the block's own clock
insertion from the clock pin.

Late kit update
---------------

The late kit update bans every inverter below x1 drive in all three Vts and
the smallest SLVT two-input XOR and XNOR, and raises wire capacitance by 10%
on M1 to M4 and by 6% on M5 to M7. The block takes it as an ECO on its
signed-off layout (ECO of the late kit update), and the ECO level
``ide_rx_eco`` is handed off with the same views. The ECO changes only
standard cells and the signal wires that connect them. The outline, the
pins, the SRAMs, the power grid and the reserved M7 tracks stay as they are,
and ``scripts/check_eco.tcl`` checks that they did not move. The flow never
used the banned masters, so the ECO swaps nothing for the ban and repairs
the timing and slew that the new capacitance takes. In release 1.1 it added
7 buffers (in ``u_buffer``, ``u_dispatch`` and at the top level, one of them
on the slew net of 46 loads), swapped 1,380 cells of the start to SLVT and
resized none: 1,387 of 178,601 instances changed (0.78%), and no cell of
the start moved. The 13 nets of the added buffers were routed again by an
incremental route. Release 1.1's route kept the shapes of every other net,
but wrote the wires of 137 clock nets again without the records of their
non-default rule; with release 1.2's scripts every clock wire keeps its
shapes and its encoding, and no other kept net changes (run record "ECO
route that keeps the clock wires"). New wires keep the tree's rule spacing
from ruled clock segments (run record "Release 1.2 build"). So
``ide_rx_eco`` keeps the placement of every cell of ``ide_rx``, and differs
in 7 cells, in Vt, and in the wires of the 13 routed nets; its clock tree
reads 3.1 ps more skew and 7.3 ps more insertion at SS than the block's,
all from the new capacitance;
its timing models differ in delay, and its slew meets 320 ps at every
corner.
