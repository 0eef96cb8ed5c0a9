Clock tree leaves on placement 8
================================

Placement 8 missed both tree targets after routing (79.7 ps of skew and
450.2 ps of insertion at SS against 60 and 400 ps). Right after the tree
stage, ``scripts/clock_tree_report.tcl`` read 72.8 ps and 438.9 ps on
estimated wires. Its latest sinks were the ``pending`` flags of the buffer
rows in the north-east corner, behind a leaf 80 um from the buffer that
drives it (86 ps for that one stage), and the prefetch's ``take_block0``
port registers behind the prefetch gate, behind a leaf 54 to 88 um from its
parent. One register, ``u_prefetch/block0_wanted[3]``, hung on a level-2 net
that also drives tree buffers, and its clock pin read 61.6 ps of slew at TT
against 60 ps after routing.

Both trials rebuild the tree stage alone on placement 8's placed database
(flow of 4c2b1e2, tree hooks of this change) with 4 threads.

Changes
-------

``flow/scripts/cts_post.tcl`` gained two steps ahead of the port-register
balancing.

* Registers on branch nets. A register whose clock net also drives tree
  cells moves to the nearest leaf of the same clock or gate within 50 um.
* Late leaves. A leaf whose latest register is more than 25 ps
  (``IDE_RX_LEAF_SKEW_PS``) after the mean takes its input from the input
  net of the leaf within 50 um that is reached earliest, with 0.5 ps added
  for every micron. The move must gain 10 ps, and a net takes at most three
  moved leaves. Two rounds at most.

Trial 1 had only the late leaves, and only for leaves of ungated branches.
Trial 2 added the branch-net step, counts a clock gate as the source of the
leaves behind it, so that gated leaves take part, and no longer counts a
net that drives tree cells as a leaf.

Results
-------

``scripts/clock_tree_report.tcl`` on each stage's database (placement
parasitics, clock wires at M5)::

  trial 1: clk_core slow: 21863 registers 366.0/391.7/435.8 ps, ... skew 69.8 ps, insertion 435.8 ps
  trial 2: clk_core slow: 21863 registers 366.0/391.7/422.5 ps, 8 SRAMs 387.6/394.8/405.1 ps (min/mean/max), skew 56.5 ps, insertion 422.5 ps
  trial 2: clk_core fast: 21863 registers 256.4/277.0/304.7 ps, 8 SRAMs 274.9/283.9/293.4 ps (min/mean/max), skew 48.2 ps, insertion 304.7 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Moves
     - Skew / insertion SS (ps)
     - Skew / insertion FF (ps)
   * - placement 8 as built
     - none
     - 72.8 / 438.9
     - 74.0 / 330.4
   * - trial 1
     - 14 late ungated leaves
     - 69.8 / 435.8
     - 56.1 / 312.6
   * - trial 2
     - 14 late leaves, 1 register off a branch net
     - 56.5 / 422.5
     - 48.2 / 304.7

Both trials moved the same 14 leaves of the north-east corner, each 26 to
46 ps late, to nets 12 to 36 ps earlier, and the latest ungated register
came to 414.6 ps. In trial 2 the port registers came within 25 ps of the
mean, so the port balancing added nothing, where before it gave two late
``take_block0`` registers leaves of their own.

The latest sinks of trial 2 are still ``take_block0`` registers (422.5 ps).
Their leaf stands 88 um from its parent, and no leaf of the prefetch gate
within 50 um is reached earlier. Insertion comes from the padding: the
builder pads every branch to the slowest, the prefetch entries behind the
prefetch gate and a store gate, and the ungated registers pass through
three delay buffers on the trunk and the prefetch gate's own registers
through five. These steps don't touch that, so insertion stays about 20 ps
over the limit before routing, which on placement 7 and 8 added 10 to 30 ps.

Trial 3 on placement 9
----------------------

Placement 9's tree stage (trial 2's hooks) moved no late leaf and read
77.2 ps of skew and 440.4 ps of insertion, with the AES pipeline 0
registers behind ``u_gate_aes_0`` latest (leaf 60 um from its parent) and a
store gate's registers earliest (363.2 ps). No leaf of the same gate within
50 um was reached 10 ps earlier. Trial 3 let a late leaf take any net of its
clock or gate that reaches a tree buffer within 50 um, choosing the gain
closest to its lateness. It moved 35 leaves in the first round, many of them
onto the gates' root nets, and the added loads delayed everything below
those nets: the second round found leaves 61 to 70 ps late, and the port
registers spread from -28.2 to +86.7 ps about the mean (+39.6 ps with
trial 2). We stopped the trial before its repair, and the hooks stay as in
trial 2. A leaf input is about as heavy as a register's clock pin, so such a
move needs a buffer of its own in front of the moved leaf or a limit on the
loads of the upper nets.

Not checked
-----------

Neither trial was routed, and neither database was timed beyond the stage's
own repair. The branch-net step moved one register here. Whether its clock
pin slew is within 60 ps at TT is read only after routing.
