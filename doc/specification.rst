.. ==========================================================================
.. specification.rst
.. Datasheet of the Sarissa-PDE partition decision engine
.. ==========================================================================

==========================
Sarissa-PDE Specification
==========================

Sarissa-PDE decides the partition of one 64x64 coding tree unit (CTU) for
the AVS3 broadcast encoder. The mode-decision lanes deliver a
rate-distortion cost for every candidate block of the unit and two chroma
reconstructions of the whole unit. The engine weighs six split candidates
at every node, bottom-up, and returns the best legal tree together with
the committed chroma reconstruction of each 4x4 chroma tile. It is one
flat block in ASAP7 with 20 SRAM macros and two cost lanes, clocked at
1.0 GHz at SS, 0.63 V, 100 C. The encoder carries two engines, for
7680x4320 at 30 frames a second.

The plan allowed 2 to 6 lanes and expected about 50,000 standard cells at
four. Trial synthesis gave 61,991 cells at four lanes and 48,240 at two,
and one lane synthesizes to about 6,700 cells, so two lanes come nearest to
the planned size. A later change of the reset constraints brought the
two-lane netlist to 47,432 cells. These counts are the synthesis tool's
own at SS, macros excluded, and are given in the run record "Run record:
lane count", section 1. The period measured on the workload at two lanes
is 6,354 cycles a unit in release 1.1 (6,558 in release 1.0, section
4.2), well inside the 16,000 that the requirement allows at that lane
count.

The ports, record formats and registers are given in the Sarissa-PDE
Interface document. The names below are used by every file of the
project.

=============================  ==========================================
Item                           Name
=============================  ==========================================
Top module (flat)              ``sarissa``
Core clock, port and SDC       ``clk``
Register clock, port and SDC   ``reg_clk``
Resets, active low             ``rst_n`` (clk), ``reg_rst_n`` (reg_clk)
Modes                          ``func``, ``shift``
Sizing parameter               ``LANES``, 2 to 6, set to 2
Scan chains                    ``SCAN_CHAINS`` = 32
=============================  ==========================================


--------------------------------------------------------------------------
1  Function
--------------------------------------------------------------------------

1.1  Candidate nodes
====================

A node is a rectangle (x, y, w, h) inside the unit, in luma samples, with
two state bits. The bit ``lo`` marks a luma-only node. The bit ``qa``
tells whether QT is still allowed, and it is kept only for squares of 8
and up. For every other shape ``qa`` is normalised to 1. Sides run from 4
to 64 and the aspect ratio is at most 8.

Six candidates are weighed at each node. Their index is also the split
code. The child rectangles are given relative to the node, in child order.

=====  ======  ==================  =========================================================================
Index  Name    Condition           Children (x, y, w, h)
=====  ======  ==================  =========================================================================
0      NS      always              none
1      QT      w = h, w >= 8, qa   (0,0,w/2,h/2) (w/2,0,w/2,h/2) (0,h/2,w/2,h/2) (w/2,h/2,w/2,h/2)
2      BTH     h >= 8              (0,0,w,h/2) (0,h/2,w,h/2)
3      BTV     w >= 8              (0,0,w/2,h) (w/2,0,w/2,h)
4      EQTH    h >= 16, w >= 8     (0,0,w,h/4) (0,h/4,w/2,h/2) (w/2,h/4,w/2,h/2) (0,3h/4,w,h/4)
5      EQTV    w >= 16, h >= 8     (0,0,w/4,h) (w/4,0,w/2,h/2) (w/4,h/2,w/2,h/2) (3w/4,0,w/4,h)
=====  ======  ==================  =========================================================================

A split candidate exists only if every child has both sides of at least 4
and an aspect ratio of at most 8. A candidate is *flagged* when its node
is not luma-only and one of its children has a side under 8, because the
child's 4:2:0 chroma would then fall under four samples. The chroma is
then coded once at the flagged node, which becomes an ancestor. The
children of a flagged candidate, and all children of a luma-only node,
are luma-only. Children of QT have ``qa`` = 1 and children of BTH, BTV,
EQTH and EQTV have ``qa`` = 0, so QT is never allowed below a binary or
extended split.

A node record is shared by every path that reaches it. For that reason
every depth rule is stated by size or by area and none depends on the
path. The area level of a node is L = log2(w h) - 4, from 0 (4x4) to 8
(64x64), and its depth is d = 8 - L, counted in halvings of area from
4,096. The children of one candidate always lie in a single level below
their parent, so the tree is decided level by level from 0 to 8.

1.2  Decision rule
==================

Each node is decided from its own cost record, the decided costs of its
children, the chroma cost of its geometry and the split-flag rates of its
level. Costs are 26-bit unsigned and every addition saturates. The
terms of the rule are defined below.

=================  ============================================================
Term               Definition
=================  ============================================================
sat(v)             min(v, 2^26 - 1)
t[L][c]            (lambda x rate[L][c]) >> 4, lambda 16 bits, rate 12 bits, t 24 bits
cost[NS]           sat(own cost + t[L][0])
cost[c], c = 1..5  sat(sum of child best costs + chroma cost if c is flagged + t[L][c])
key[c]             {not legal[c], cost[c]}, 27 bits
winner             least key, ties to the lower candidate index
=================  ============================================================

The child sum leaves out children that lie outside the picture. All terms
are non-negative, so the saturated sum does not depend on the order of the
additions and a lane may read the children in any order. The legal bit
above the cost makes a masked candidate lose even against a saturated
legal one.

The decided word replaces the node's input word in its bank. Its format
is given below.

=======  ==================================================
Bits     Field
=======  ==================================================
[25:0]   best cost (cost of the winner)
[28:26]  split code of the winner
[29]     chroma flag, set when the winner is flagged (0 for NS)
[31:30]  0
=======  ==================================================

1.3  Legality
=============

The legality unit gives a legal mask for each node from its descriptor,
the unit position (``ctu_x``, ``ctu_y``), the picture size and the split
rules. The split rules are held in log2 of the luma size. Inside nodes
follow the normal rules below.

==========  ====================================================================
Candidate   Legal when
==========  ====================================================================
NS          always
any split   it exists and d < max_depth
QT          log2 w >= min_qt_log2
BTH         max(log2 w, log2 h) <= max_bt_log2 and log2 h >= min_bt_log2
BTV         max(log2 w, log2 h) <= max_bt_log2 and log2 w >= min_bt_log2
EQTH        max(log2 w, log2 h) <= max_eqt_log2 and log2 h >= min_eqt_log2
EQTV        max(log2 w, log2 h) <= max_eqt_log2 and log2 w >= min_eqt_log2
==========  ====================================================================

The picture boundary is handled with the remaining width and height of
the unit, rem_w = min(pic_w - 64 ctu_x, 64) and rem_h = min(pic_h - 64
ctu_y, 64). The picture width and height are multiples of 8, and the
source must send only units with rem_w and rem_h of at least 8. Each node
is then marked as follows.

===============  ==============================  ==================================================
Mark             Condition                       Effect
===============  ==============================  ==================================================
outside          x >= rem_w or y >= rem_h        not walked, cost 0 in a parent's sum, not emitted
crossing right   not outside, x + w > rem_w      NS masked, forced candidate legal
crossing bottom  not outside, y + h > rem_h      NS masked, forced candidate legal
inside           neither                         normal rules
===============  ==============================  ==================================================

A crossing node keeps its normal rules for the splits and adds a forced
candidate, which is legal whatever the split rules say, provided that it
exists. A node crossing the bottom edge only is forced to BTH, one
crossing the right edge only to BTV, and one crossing both to QT, or to
both BTH and BTV where QT does not exist for the node. The generator
checks that every crossing node, for every rem_w and rem_h from 8 to 64
in steps of 8, has a forced candidate that exists, so every walked node
has at least one legal candidate. A picture smaller than one unit is
handled by the same rules.

1.4  Chroma
===========

A unit holds 64 chroma tiles of 4x4 chroma samples (8x8 luma), numbered
t = 8 ty + tx in raster order. For every tile the mode decision delivers
two reconstructions of Cb and Cr. Copy 0 is the ancestor reconstruction,
coded once for a flagged split. Copy 1 is the children reconstruction,
coded with the luma blocks. Chroma-coded nodes are aligned to the tile
grid, so an ancestor always covers whole tiles.

The output chroma of tile t is copy 0 if t lies inside a node of the final
tree whose chosen split is flagged, and copy 1 otherwise. The rule holds
for the whole rectangle of such a node, including any tiles of it that lie
outside the picture. A crossing node is not masked from flagged splits,
so it can choose one (a 16x8 node crossing the right edge at rem_w = 8
can choose the flagged EQTV), and its tiles outside the picture then take
copy 0. Every other tile outside the picture takes copy 1. A decision is
final only when the
node's parent in the final tree has chosen it, because nodes are shared.
The rollback unit therefore commits tiles as the tree walk reaches each
emitted node, by one copy-select bit a tile, and never moves sample data.
The reference model uses the same definition.


--------------------------------------------------------------------------
2  Node table and bank map
--------------------------------------------------------------------------

2.1  Counts
===========

The node set, the bank map and the descriptor ROM are produced by the
node-table generator of the model directory, which also checks them. Its
summary, with every split legal, reads as follows.

.. code-block:: text

   candidate nodes          1729
   luma-only nodes          1312
   ancestor geometries       312
   bank words used          2041 of 2048
   words per bank          256 255 255 255 255 255 255 255
   nodes with a split       1473
   reads, all splits legal  8617 (own 1729, chroma cost 392, children 6496)

The nodes are spread over the nine area levels as given below. Node
addresses are sorted by level, so each level occupies one address range.

=====  =====  =====  =========  ===========
Level  Area   Nodes  Luma-only  Addresses
=====  =====  =====  =========  ===========
0      16     256    256        0..255
1      32     480    480        256..735
2      64     528    400        736..1263
3      128    288    176        1264..1551
4      256    104    0          1552..1655
5      512    48     0          1656..1703
6      1024   20     0          1704..1723
7      2048   4      0          1724..1727
8      4096   1      0          1728
=====  =====  =====  =========  ===========

An ancestor geometry is a distinct (x, y, w, h) of a non-luma-only node
that has a flagged candidate. The two ``qa`` variants of a square share
one chroma-cost word, so 392 nodes read 312 chroma-cost words. Every node
that is not outside is decided and written back, the 256 nodes of level 0
included, so a unit with every split legal makes 8,617 bank reads and
1,729 decided-word writes.

2.2  Addresses and banks
========================

A word address a has 11 bits. The bank is a[2:0] and the row is a[10:3].
Node words take addresses 0 to 1728 by ascending level, with the root
last. Within a level the generator orders the nodes so that the children
of any one candidate have distinct a[2:0] and therefore lie in distinct
banks. Chroma-cost words take addresses 1729 to 2040, and 2041 to 2047 are
unused. Bank 0 therefore holds 256 words and banks 1 to 7 hold 255.

2.3  Descriptor ROM
===================

The generator writes the descriptor ROM as a Verilog module
(``node_table``) with an 11-bit address and a registered 219-bit
descriptor, valid one cycle after the address. Addresses 1729 and up
return zero. The descriptor fields, from the least significant bit, are
listed below.

===================  ================================================================
Bits                 Field
===================  ================================================================
[3:0]                x / 4
[7:4]                y / 4
[10:8]               log2 w (2 to 6)
[13:11]              log2 h
[14]                 lo
[15]                 qa, as normalised
[20:16]              candidate exists, bit 16 for QT up to bit 20 for EQTV
[25:21]              candidate flagged, bit 21 for QT up to bit 25 for EQTV
[26]                 node has a chroma-cost word
[37:27]              chroma-cost word address, 0 if none
[41:38]              area level L
[42]                 last node of its level
[43+11k+10:43+11k]   child slot k address, k = 0 to 15
===================  ================================================================

Child slots 0 to 3 belong to QT, 4 and 5 to BTH, 6 and 7 to BTV, 8 to 11
to EQTH and 12 to 15 to EQTV, each in child order. Slots of a candidate
that does not exist hold 0.


--------------------------------------------------------------------------
3  Units and sequencing
--------------------------------------------------------------------------

3.1  Units
==========

The engine is built from the units below, one module per file. SRAMs,
clock gates and synchronizers sit behind wrappers.

=====================  =========  ==================================================================
Module                 Clock      Function
=====================  =========  ==================================================================
``record_ingress``     clk        west port, record decode, stations, bank and chroma write requests
``staging_fifo``       clk        1,024-record FIFO over the four 256x64 macros
``decision_core``      clk        holds the banks, the lanes and the walker
``cost_banks``         clk        eight 256x32 banks, arbitration of lane reads and writes
``node_walker``        clk        walks the node table level by level, issues nodes to free lanes
``legality_unit``      clk        size, depth and boundary rules, legal mask per node
``cost_lane``          clk        ``LANES`` copies, child reads, six saturating sums, compare-select
``chroma_rollback``    clk        eight 128x64 macros, copy-select bits, commit
``output_writer``      clk        walks the decided tree, emits tree words and chroma beats
``reg_block``          reg_clk    register port, configuration and status registers
``config_sync``        both       handshake transfer of configuration and status
=====================  =========  ==================================================================

3.2  Flow of a unit
===================

A unit arrives as a header, its cost and chroma-cost records, 768 chroma
records and an end record. Taking the header latches its fields and the
active configuration, and starts the weighted-rate table (54 products).
Cost records are written to their banks. The cost phase closes when the
first chroma record or the end record is taken, and the decision starts
once the cost phase is closed and the rate table is ready. Chroma records
go to the chroma store over the same 4 x 64-bit record bus while the unit
is decided.

The walker issues the nodes of each level to free lanes. A lane reads the
node's own word, its chroma-cost word where a flagged candidate is legal,
and the children of every legal candidate, one read a cycle, in any order
that finds a free bank. It then writes the decided word. A level starts
reading only once the last parent write of the previous level is
readable.

After the root is decided the writer walks the chosen tree from the root
in depth-first pre-order and emits one tree word a node. It issues one
node read a cycle on the guess that each node read is a leaf, so the
next address is the next child left on its stack. When a node returns
with a split, the reads issued after it are cancelled, its children are
pushed, and the walk goes on from its first child. Returned nodes wait in
an eight-place queue for the tree port, and a read is issued only while
the queue has a place for it. The rollback unit sets the copy-select bits
of each returned node whose chosen split is flagged. After the walk the
writer sends the 192 chroma beats of the unit from the selected copies.

3.3  Ownership
==============

Three resources are handed from unit to unit: the cost banks, the chroma
store (the eight 128x64 macros) and the 64 copy-select bits. The rules
below fix who owns each of them. Together they keep a unit from
overwriting data that an earlier unit has not finished with.

1. The banks are free at reset. A header is taken only while the banks
   are free and the clk side's copy of ENABLE is 1, and from then on the
   banks belong to that unit.
2. The chroma store belongs to a unit from the moment its end record is
   taken until its last chroma beat is accepted. Chroma records and end
   records are taken only while the store is free, so the next unit's
   chroma waits, in the staging FIFO, until the previous unit's last beat
   has been accepted.
3. The tree walk starts when the decision is done, the previous unit's
   last chroma beat has been accepted and its last tree word has left the
   queue. The walk clears the copy-select bits at its start. The banks
   are released when the last node of the tree has returned, which may be
   before its tree word has left the queue. The unit position of the tree
   words is latched at the start of the walk, so the next unit's header
   can be taken while they leave.
4. Chroma output starts when the last tree word has left the queue and
   the unit's end record has been taken. The chroma store is freed when the unit's last chroma
   beat is accepted.

Every wait in these rules is for an earlier unit, and no step of an
earlier unit waits for a later one, so the sequence cannot deadlock. A
unit's end record is always taken before the next header, because the
ingress takes records in order. The ingress writes the banks only while
no unit is being decided and the writer is not walking, and the writer
reads them only while no unit is being decided, so the ingress, the
lanes and the writer never meet on a bank port.

3.4  Staging FIFO
=================

Records that arrive while the banks or the chroma store are owned wait in
the staging FIFO, which holds 1,024 records in four single-port macros,
one for each record slot of the input beat. Beats also pass through the
FIFO while the three-place beat queue ahead of it is full. While the FIFO
holds records, new beats are written into it. It drains four records a
cycle, and the port waits while it drains because a single-port macro
cannot be written and read in the same cycle. An empty FIFO is bypassed.
The FIFO does not shorten the period. It lets the source run ahead by at
least 256 beats while a unit is decided or its chroma is held back.


--------------------------------------------------------------------------
4  Throughput and latency
--------------------------------------------------------------------------

4.1  Required period
====================

Each engine carries half of a 7680x4320 picture at 30 frames a second,
which is 120 x 68 x 30 / 2 = 122,400 units a second, the same as one
3840x2160 stream at 60 frames a second. At 1.0 GHz that allows 8,170
cycles a unit. The requirement is 8,000 cycles a unit at four lanes and
8,000 x 4 / ``LANES`` in general, held as a goal on the product of the
measured period and the lane count (32,000 at most). The testbench reads
the lane count from the ID register. The product bound is held on the
workload's period. Every tree, at every lane count, takes at most the
7,760 cycles of section 4.2.

4.2  Period
===========

The serial part of the period is the load of the header and the 2,041
cost records after the banks are released, the decision, and the tree
walk. The rate table and the 192 chroma beats of input overlap the
decision, and the 192 chroma beats of output overlap the next unit's
load. The table below splits the period of back-to-back units whose best
tree has all 511 nodes (binary splits down to 4x4 everywhere), as traced
in the shapes run of the testbench (``make period-trace``).

============================================  ===========  ===========
Part of the period (cycles)                   Release 1.0  Release 1.1
============================================  ===========  ===========
Banks released to header taken                2            2
Load, header to cost phase closed             513          513
Decision, cost phase closed to root decided   5,603        5,603
Root decided to first tree word               7            8
Walk, first tree word to banks released       2,550        1,529
Period                                        8,675        7,655
============================================  ===========  ===========

The load drains the 1,024 records that waited in the staging FIFO at four
a cycle while the port waits, and takes the rest from the port at four a
cycle. The decision is bounded by the lane reads of section 2.1. Each
lane makes at most one read a cycle, so at two lanes the 8,617 reads of a
unit with every split legal take at least 4,309 cycles. The rest is lost
mainly in levels 0 to 2, whose nodes need one to five reads. A lane has
two job slots, and a slot is held from the job's arrival until its last
read has returned, about seven cycles for a one-read job, so level 0
(256 nodes of one read) takes 459 cycles.

The next address of the walk depends on the chosen split of the node just
read, and a read takes five cycles from issue to use. The writer
therefore issues the next child left on its stack in every cycle, as if
each node read were a leaf. A leaf costs one cycle, and a node with
children costs five, because it cancels the reads behind it and the walk
restarts at its first child. The deepest tree has 255 nodes with children
and 256 leaves, so its walk takes about 255 x 5 + 256 = 1,531 cycles,
where release 1.0 stepped one node every five cycles (2,550). Each read in
flight and each returned node waiting for the port register holds one
of the queue's eight places. At full rate five reads are in flight and
one node waits, so six places are used and the walk is never held while
``tree_ready`` is high.

The periods measured by the workload run (six units of mixed trees sent
back to back, both outputs always ready, ``FIGURE ctu_cycles``) are given
below against the requirement.

=====  ===============  ==============  ==========  ===================================================
Lanes  Period (cycles)  Cycles x lanes  Required    Source
=====  ===============  ==============  ==========  ===================================================
2      6,354            12,708          16,000      measured, workload run of run 18, ``LANES`` = 2
4      4,202            16,808          8,000       measured in release 1.0's walk, during the lane choice
6      3,450            20,700          5,333       estimate of the plan, not built
=====  ===============  ==============  ==========  ===================================================

At two lanes the product is 40% of the bound of section 4.1. The
workload's trees are mixed, and the period grows with the number of
nodes in the final tree, by about one cycle a leaf and five a node with
children. The deep-tree run of the testbench sends four units of 511
nodes back to back and measures 7,655 cycles a unit at two lanes
(``DEEP_TREE_CYCLES``, runs 14 and 18), 6% under the 8,170 cycles that
one engine has for half of 7680x4320 at 30 frames a second, and under the release's
limit of 7,760 (5% under 8,170), which ``make signoff`` and CI hold. Two
engines of two lanes therefore cover 7680x4320 at 30 frames a second, and
one engine a 3840x2160 stream at 60 frames a second, for every tree of a
whole unit, since no tree has more than 255 nodes with children and 256
leaves and no unit more reads than one with every split legal. At the
workload's period the margin also covers a slow east receiver. The previous unit's
chroma output (192 cycles at full rate) runs while the next unit's costs
load (511 cycles), so at full rate it delays nothing. Output held back
by ``chroma_ready`` for longer than the load delays the next unit's
first chroma record, and with it the close of the cost phase and the
decision, by the excess (section 3.3, rule 2).

4.3  Child-to-parent loop
=========================

From the cycle in which a lane is granted the last child read of a node
(cycle 0) to the cycle in which the parent's word is readable in its bank
(a read granted in that cycle returns it) takes at most 10 cycles, when
no write arbitration stalls it. The loop must reach the farthest bank and
come back. The registers on the path are listed below, one a cycle, each
named by the stage that it closes.

=====  ==================================================  ==============
Cycle  Register at the end of the cycle                    Module
=====  ==================================================  ==============
0      address station                                     ``cost_lane``
1      macro read (address captured)                       ``cost_banks``
2      read-data register next to the macro                ``cost_banks``
3      read-data station                                   ``cost_banks``
4      lane read-data register                             ``cost_lane``
5      accumulate                                          ``cost_lane``
6      compare, first stage                                ``cost_lane``
7      compare, second stage, decided word                 ``cost_lane``
8      write station                                       ``cost_lane``
9      macro write                                         ``cost_banks``
=====  ==================================================  ==============

The weighted rates are loaded into the accumulators when a lane takes a
node, so the loop has no rate-add stage. The lane takes its own read-data
register in its place, which keeps the wire from the banks off the adder
path. No stage has a spare cycle, so every bank must lie within one
station of every lane, and a second station on any of the three lane buses
would break the bound. The macro's access time is about 0.22 ns plus the
10% derate of section 5, which leaves most of cycle 2 for the read-data
register's setup and the wire to it. The Sarissa-PDE Bus Plan, section
2.1, names the registers and the bus that each one drives.

4.4  Ingress bound
==================

A cost record accepted at the west port is written into its bank at most
5 cycles later, when it does not wait in the FIFO or for a bank conflict.
The path has the port register (cycle 0), the beat queue (cycle 1), one
station (cycle 2) and the bank write (cycle 3). A beat whose records take
a second cycle at the head of the queue reaches the station one cycle
later, so the write lands in cycle 3 or 4.

Both bounds are checked by assertions in the RTL that owns the path,
because the testbench cannot see inside the design.


--------------------------------------------------------------------------
5  Memories
--------------------------------------------------------------------------

All macros come from the ASAP7 platform. Their Liberty views are
typical-only, so every timing or power figure that rests on them is an
estimate, and timing applies a 10% derate to them. The table below gives
their use and area.

=================  =====  ===============  ===========  ===============================================
Macro              Count  Size (um)        Area (um2)   Use
=================  =====  ===============  ===========  ===============================================
fakeram7_256x32    8      8.36 x 42.00     2,809.0      cost banks, one word a node or chroma-cost word
fakeram7_128x64    8      16.72 x 21.60    2,889.2      chroma store, four macros a copy
fakeram_256x64     4      16.72 x 42.00    2,809.0      staging FIFO, one macro a record slot
Total              20                      8,507.1
=================  =====  ===============  ===========  ===============================================

A chroma copy uses 384 words (64 tiles, six words a tile), spread over its
four macros by word index modulo 4, so one copy fills 96 of the 128 rows.
The 128x64 macro ships no simulation model. The project supplies its own
model with the pins of the LEF. Every macro has all signal pins on M4
along one long side, the west side in orientation R0.


--------------------------------------------------------------------------
6  Clocks, resets and modes
--------------------------------------------------------------------------

6.1  Clocks
===========

The two clocks are asynchronous to each other. Uncertainty is 30 ps for
setup and 8 ps for hold, with 5% OCV early and late. The clocks are
listed below.

===========  ==============  ===============  ====================================
Clock        func period     shift period     Domain
===========  ==============  ===============  ====================================
``clk``      1.0 ns          10 ns            everything but the register block
``reg_clk``  10 ns           10 ns            register block, its side of the crossing
===========  ==============  ===============  ====================================

6.2  Reset
==========

Each reset pin passes a two-flop synchronizer and is synchronous inside,
because the ASAP7 scan flop has no asynchronous reset. The synchronized
reset rises two clock edges after the pin is sampled low, so the
registers are cleared at the third edge, and it falls two edges after the
pin is sampled high. It is ORed into the enable of every clock gate,
inside the gate wrapper, so that registers behind a closed gate are reset
too. A reset must be held for at least 4 cycles of its clock, with the
clock running. What the ports show during a reset, edge by edge, is given
in the Sarissa-PDE Interface, section 7.1.

In mode ``shift`` the synchronizer is bypassed and the internal reset
follows the pin directly. The bypass is a kit multiplexer cell in the
synchronizer wrapper, so that synthesis cannot add a term that would leave
the pin a path to every register in mode ``func``.

The constraints follow the two paths. In mode ``func`` the bypass is off,
and ``rst_n`` and ``reg_rst_n`` are bounded by a maximum delay of 833 ps
only into the first stages of their synchronizers, with no hold check. In
mode ``shift`` the pins reach every register through the bypass and are
timed like the other south-edge inputs, within 5 ns of the 10 ns cycle,
with hold checked. The layout repairs both in one pass after the clock
tree.

6.3  Reset of clk alone
=======================

A reset of clk alone clears the engine: the ingress, the FIFO pointers,
bank and chroma-store ownership, the walker, the lanes, the writer and
the rollback state. Every ready and valid drops, including a valid held
by back-pressure, whose word is withdrawn. The unit in flight is lost on
both sides, together with any records held in the staging FIFO. After the
reset the ingress discards records until a header arrives, and the
discarded run counts as one format error, however long it is
(Sarissa-PDE Interface, section 2.3). The next complete unit is decided
normally, and its first tree word and first chroma beat carry the
first-of-unit flag.

The register block and both clk-side copies of the configuration, ENABLE
included, keep their values, so the next header is taken with no new
register write. The configuration handshake and the status counters take
no clk reset, so a register write in flight completes normally and STATUS
keeps its counts.

6.4  Reset of reg_clk alone
===========================

A reset of reg_clk alone returns the registers to their defaults and holds
the register port off (``reg_ack`` 0, requests ignored) until the defaults
have been transferred to the clk side. The transfer of defaults starts
only once the acknowledge of any interrupted transfer has returned to 0.
The clk side's copy of ENABLE is cleared through the synchronizer of the
status counters, and the ingress registers it once more before it gates
a header, so a header can still be taken for a few clk cycles after the
reg_clk reset has been synchronized. Such a header is decided with the
clk side's earlier copy, which may hold a write cut by the reset. After
that no header is taken until the host writes ENABLE = 1, and the unit
in progress is completed with the configuration taken at its header. The
Sarissa-PDE Interface, section 7.3, gives the edges. The status counters
on the clk side are cleared as well, so STATUS reads 0.

6.5  Configuration and status crossing
======================================

The register block holds the configuration (699 bits, ENABLE included)
as the data of a four-phase request and acknowledge handshake. The
request passes a two-flop synchronizer into clk and the acknowledge
passes one back into reg_clk. The clk side captures the configuration into its received copy
when it sees the request, and loads its active copy from the received copy
in the cycle a header is taken. The held data is stable for the whole
handshake and its path is bounded by a maximum delay of one clk period.
The status crosses the other way in the same manner. The clk side holds
a 32-bit snapshot and sends it whenever it changes and no transfer is in
flight. The synchronized reg_clk reset also crosses, into the status
reset synchronizer (``u_status_reset_sync``) on the clk side, and its
path is bounded in the same way. No other register path joins the two
clocks, and none has a hold check.

The received copy has no reset, so that it survives a clk reset, and after
power-on it is unknown until the first transfer of defaults. Its ENABLE
bit is the exception. It is cleared by the reg_clk reset through the
status synchronizer, loaded at every capture and not touched by the clk
reset. The ingress takes no header while it is 0, so no unit is decided
with an unknown configuration, and the host's write of ENABLE = 1 carries
every earlier write across in the same capture. The active copy is loaded
only when a header is taken, so it too is known before any unit uses it.

From release 1.2.1 a write to STATUS clears the format-error count
(Sarissa-PDE Interface, section 5.4). The register block decodes the
write in the cycle that it acknowledges it and flips a toggle register,
``clear_toggle``, on the reg_clk side of the crossing. The toggle passes
a two-flop synchronizer (``u_clear_sync``) into clk, and an edge
register, ``clear_seen``, follows the synchronizer's output one cycle
later. Their difference is the clear, one clk cycle long for each write,
which opens the counter's clock gate and zeroes the error count at that
edge. A toggle rather than a pulse is used so that writes at any spacing
arrive as separate clears, whatever the ratio of the two clocks. The
clk-side registers take no reset, like the configuration acknowledge, so
a clk reset never drops a clear in flight. The toggle is reset by the
reg_clk reset, and the clear that this can make on the clk side acts
while the status reset still holds the counts at 0. The toggle is
listed as a synchronized crossing for sign-off, and the SDC bounds its
path to the first stage like the other crossing paths.

The change was built on release 1.2's layout from spare cells, by a
change of metal and vias alone (section 7.7). In the routed netlist the
four registers are the spare flops ``spare_21_flop0`` (``clear_toggle``),
``spare_58_flop0`` and ``spare_58_flop1`` (the synchronizer's stages) and
``spare_21_flop1`` (``clear_seen``).

6.6  Modes and scan
===================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. Mode ``shift``
holds both at 1 and runs both clocks at 100 MHz. Full scan is stitched
after placement, with chains of at most 400 flops, each chain in one clock
domain. ASAP7's scan flop has only an inverted output, so chains invert.

The chain map of release 1.2.1 (run 18, commit 37ff818) holds 9,350
scan flops in the chains listed below. It is the map of release 1.2 with
the four spare flops of the clear spliced in, ``spare_21_flop0`` into
chain 22 (reg_clk), the synchronizer's two into chain 23 and
``spare_21_flop1`` into chain 24. The 136 spare flops
that are left (section 7.7) are on no chain. A full load takes 297 shift
cycles, 2.97 us at 100 MHz.

=========  ======  ===========  ===============
Domain     Chains  Flops        Flops a chain
=========  ======  ===========  ===============
clk        29      8,538        294 to 297
reg_clk    3       812          270 or 271
Total      32      9,350        at most 297
=========  ======  ===========  ===============

6.7  Clock gating and idle power
================================

Each unit closes its clock at the root of its own subtree whenever it has
no work, and station gates nested below the unit gates close register
groups that the workload clocks without new data (section 11.3). The
gates that were built are listed below, each a kit clock gate behind the
``clock_gate`` wrapper. The register block and the crossing gate each
group of registers on its own load enable.

=====================  ==========  ==================================================
Module                 Gates       Instances
=====================  ==========  ==================================================
``record_ingress``     22          ``u_datapath_gate``; west port: 16 ``g_port[g]``
                                   ``.u_port_gate`` and ``u_stamp_gate`` on
                                   ``cin_valid & cin_ready``; stations: three
                                   ``g_entry[e].u_entry_gate`` on a push into
                                   entry e, ``u_header_gate`` on ``take_header``
``cost_lane``          3 a lane    ``u_clock_gate``; stations: ``u_slot0_gate``,
                                   ``u_slot1_gate`` on the slot's job load
``node_walker``        1           ``u_clock_gate``
``legality_unit``      1           ``u_clock_gate``
``cost_banks``         1           ``u_clock_gate``
``chroma_rollback``    1           ``u_store_gate``
``output_writer``      2           ``u_control_gate``, ``u_output_gate``
``reg_block``          56          ``u_pic_size_gate``, ``u_split_gate``, 54 ``u_rate_gate``
``config_sync``        5           received, active, counter, snapshot, status copy
Total                  89 + 3      95 at two lanes
                       a lane
=====================  ==========  ==================================================

Release 1.3 gated the west port registers on the registered
``cin_ready``, so the idle run clocked them in every cycle, and had no
station gates (section 10.2, change 3). The idle target of section 9
limits standard-cell power with the clock running and no input to 15% of
full load at SS. The figures of release 1.4 and of earlier releases are
given in section 11 and in the Sarissa-PDE Power Datasheet.

Leakage at SS, 100 C is six to fourteen times that at TT, so the leakage
budget is part of the idle target. Synthesis and repair choose the Vt of
each logic cell, the registers are RVT and the clock buffers LVT, and the
Vt recovery stage moves logic cells to a higher Vt after routing wherever
the setup slack allows (section 11.3). SLVT is held to 28% of cells at
most.


--------------------------------------------------------------------------
7  Floorplan
--------------------------------------------------------------------------

7.1  Outline
============

The outline is a 2:1 rectangle with the long side east-west, to fit the
encoder's column between mode decision and reconstruction. The starting
utilization is 50%, counted as the synthesized standard-cell area plus the
macro area over the core area. The outline was sized from the two-lane
synthesis and then frozen. Its derivation is given below.

==================================================  ====================
Item                                                Value
==================================================  ====================
Standard cells, two-lane synthesis                  6,420.6 um2
Macros (section 5)                                  8,507.1 um2
Core at 50% utilization                             29,855 um2
Die height for a 2:1 die, 2.16 um core margin       125.42 um
Core height, rounded up to 225 row pairs            121.50 um
Die                                                 251.64 x 125.82 um
Core                                                247.32 x 121.50 um
Core area                                           30,049 um2
Starting utilization                                49.7%
==================================================  ====================

The RTL of every release synthesizes to slightly more cell area than the
netlist that sized the outline. On the frozen core the floorplan check of
run 14 gives a starting utilization of 50.6% for release 1.2, the 128.8
um2 of spare cells of section 7.7 included (50.1% for release 1.1 in run
12, 49.9% for release 1.0 in run 9). The core height is a whole number of
0.54 um row pairs, and the die, not the core, is held to 2:1. The flops
are swapped for scan flops after the floorplan (SDFHx1, 0.3645 um2,
against 0.2916 um2 for DFFHQNx1), which adds area that the starting
utilization does not count. With the scan flops the same check gives 52.8%
in run 14 (52.4% in run 12). The die and core of the routed layout are
given below, as read from its DEF.

.. include:: generated/outline_core.rst

7.2  Macro placement
====================

Data flows from west to east. Every macro group is built of mirrored
pairs of columns. The west column of a pair, in MY, has its pins on its
east side, the east column, in R0, has its pins on its west side, and the
two share a 10.8 um pin channel that opens to the south. Only R0 and MY
are used. The groups of the routed layout are given below.

.. include:: generated/outline_groups.rst

The staging block stands at the north-west and the chroma store at the
north-east, each set back 10.8 um from its core edge to leave room for
the port registers of the west and east pins. The bank row, B0 to B7 from
west to east, is centred between them, which leaves 13.58 um on each side
of the 110.08 um row. The chroma store has the ancestor copy (macros 0 to
3) in its west column and the children copy in its east column. Macros
stacked in a column stand about 0.54 um apart, because the lowest pin wire
of the upper macro broke the M4 spacing rule to the macro below when they
abutted. The placer snaps each macro to a 0.048 um grid, so the gaps come
to 0.528 to 0.576 um. Every macro of the routed layout is listed below.

.. include:: generated/outline_macros.rst

Only the macros, the pins and the spare cells (section 7.7) are placed by
script, and global placement places the other standard cells. Where it
placed each unit is given below, as the range that holds the middle 80%
of the unit's cells. Release 1.2.1 moves no cell, so the table read from
the DEF of run 18 is that of run 14.
Repair and clock buffers are not counted. Cells that synthesis left
without a unit name take the unit of the cells they share signal nets
with.

.. include:: generated/outline_units.rst

The ingress lies east of the staging block, beside bank B0 and under the
west half of the bank row, with its port registers at the west pins. The
bank logic lies directly south of the banks, and the two lanes under the
bank row. The walker and its node table run along the south edge in the
west and the middle, with the legality unit at their east end. The
writer has its tree-read and descriptor logic beside the walker and east
of the lanes, and its output registers at the east edge. The rollback
logic lies around the chroma store. The lane buses meet 1.0 GHz with the
one station of section 4.3 on this placement. The plan put the register
block and the crossing at the middle of the south edge. Placement put
them in the south-east corner, up to about 175 um from the register port
pins, which stay in the middle of the edge (x = 66 to 186 um), and the
register port meets its 5 ns budget with that wire.
The picture below is drawn from the DEF of run 18 (commit 37ff818) by
``scripts/unit_picture.py``.

.. image:: images/units.png

Rows narrowed by the pin channels get no taps from the stock tap step,
so the floorplan script places taps in the channels. Each channel leaves
room for about five hold buffers on each macro input.

7.3  Pins
=========

Data ports are registered at the boundary, with a flop right behind each
input pin and right before each output pin. The pins are placed by edge
as given below. No pin is placed on the north edge. In release 1.1 the
floorplan places every signal pin at its release 1.0 position, so the
LEF abstract of the block is unchanged.

=====  ====================================================  ====  =====
Edge   Ports                                                 Pins  Layer
=====  ====================================================  ====  =====
West   ``cin_valid``, ``cin_data``, ``cin_ready``            258   M4
East   ``tree_*`` (66), ``chroma_*`` (130)                   196   M4
South  ``reg_*`` (83), ``scan_*`` (66), clocks and resets    153   M5
=====  ====================================================  ====  =====

At the M4 pitch of 0.048 um the 258 west pins need 12.4 um of edge
packed, against the 125.82 um of the west edge, so they are spread over the
edge.

7.4  Port timing budgets
========================

Port delays count from the mean clock arrival at the port registers. The
budgets left inside the block follow from the period, the port delay and
the setup uncertainty, before the 5% OCV derate.

=====================================  ===========  ==========  ==========================
Interface                              Period (ps)  Delay (ps)  Left in the block (ps)
=====================================  ===========  ==========  ==========================
West input ``cin_*``                   1,000        400         570, pin to port register
East output ``tree_*``, ``chroma_*``   1,000        500         470, port register to pin
South ``reg_*``                        10,000       5,000       4,970
South ``scan_*``, mode ``shift``       10,000       5,000       4,970
=====================================  ===========  ==========  ==========================

Each input is driven by a BUFx2 and each output drives 5 fF. The east
budget is the tightest, and it holds only if the port registers sit next
to the east pins and their clock arrives close to the mean.

7.5  Power grid and IR drop
===========================

Signals route on M1 to M7, and M8 and M9 carry only power. The grid is
built from the layers below. Both supply nets leave the block on M9.

=====  =============  ==========  ==========  ==================================
Layer  Use            Width (um)  Pitch (um)  Note
=====  =============  ==========  ==========  ==================================
M1     rails          0.018       0.54        along the rows
M2     rails          0.018       0.54        along the rows
M5     straps         0.120       2.70        over the standard cells
M5     macro straps   0.120       2.16        over each macro, to its M4 pins
M6     straps         0.288       5.40
M7     mesh           0.544       10.80
M8     mesh           1.600       8.00        power only
M9     mesh, pins     1.600       8.00        power only, block supply pins
=====  =============  ==========  ==========  ==================================

The M5 pitch was halved from 5.4 um to put more rail vias under the busy
clock gates. It lowered the flow's estimate of the static drop at SS on
the first full-size floorplan from 3.5% (VDD) and 4.3% (VSS) to 2.5% on
both rails.

The flow's estimate charges the macros 34 mW (1.5 mW for each 256x32 or
128x64 macro and 2.5 mW for each 256x64), almost all in the north half.
Single feed points on an alternating 40 um pitch would drop about 5 to 7%.
Each rail therefore has its own 40 um bump grid, the VDD grid aligned 10
um south-west of the die centre and the VSS grid 10 um north-east of it,
so the two are offset by half a pitch on the diagonal. Each bump feeds its
rail at points every 4 um along the M9 straps of that rail under a 16 um
pad, and all of them are the power sources of the IR check. On the 251.64
by 125.82 um die the feed points come out as given below, so the 54 mA of
macro current comes to about 3.0 mA a bump before the standard cells are
added.

.. include:: generated/bumps_rails.rst

The static drop limit is 3% of 0.63 V, 18.9 mV on each rail at SS. The
block is the only level of the hierarchy here and the sources stand on
its own M9, so the block is signed off against the whole limit, and the
chip's share is what the block leaves. The sign-off IR check of run 18
(commit 37ff818), on the layout of release 1.2.1, gave 7.65 mV (1.22%) on
VDD and 6.30 mV (1.00%) on VSS with the workload power of that run,
71.2 mW, as in run 14 of release 1.2. The macro part of that power
comes from typical-only views, so both figures are estimates. The feed
point of every bump and the chip's share are given in the Sarissa-PDE
Integration Notes, section 3.

7.6  Clock tree
===============

Both clocks enter at the middle of the south edge. The clk tree is built
below the unit clock gates of section 6.7, with no gates nested below
them. The macro clock pins are taken off the net before the tree is built.
The macros of each unit then get a branch of their own, one buffer at the
centre of their clock pins and a leaf buffer beside each pin, hung on the
unit's tree and sized to bring the pins nearest the mean register arrival
at SS and FF. In the clock report of run 14 the clk registers have a mean
insertion of 252.5 ps at SS (skew 27.8 ps) and 149.0 ps at FF (skew
27.5 ps). Release 1.2.1 hangs its four flops on two existing leaf nets
and leaves the tree as it is. Its layout gives the same mean and skew at
FF and the same sign-off latency at SS (run 18). The bank macros are
16.7 to 25.4 ps later than the registers that launch into them at SS, and 11.4 to 20.3 ps at FF, because their
pins lie about 60 um from a unit tree of only two levels. Timing passes
with it, and the lateness helps the paths into the banks, which are the
tighter ones at SS (worst 148.8 ps of setup). The tree builder's skew
bound keeps the port registers close to the mean arrival that the port
budgets count from. The reg_clk tree serves only the register block and
its side of the crossing.

The SRAM models give hold times of up to 50 ps from typical-only views,
so the clock tree stage repairs every path into a macro against a hold
uncertainty of 28 ps, 20 ps above that of the registers. Every macro
input then keeps at least 20 ps of hold slack at FF in both modes, with
the 8 ps of the constraints: 27.1 ps at worst in runs 14 and 18, into
the write data of a staging macro.


7.7  Spare cells and revision straps
====================================

From release 1.2 on, the layout is a base for changes of metal alone.
Spare cells are placed in groups of a fixed mix, so that a later fix
can take gates and flops from the group next to the logic it changes,
and connect them with M2 and above. Every group holds the 14 cells
below, all of the design's default threshold voltage (RVT). The kit has
no mux cell, so the AO22 with one of the group's inverters on the select
is the group's 2:1 mux. The flops are the scan flop that every register
of the design uses.

=====================  ======  ================  ===================
Cell                   Count   Width (um)        Inputs tied to
=====================  ======  ================  ===================
NAND2x1, NOR2x1        1 each  0.324             tie-low
AOI21x1, OAI21x1       1 each  0.432             tie-low
XOR2x1                 1       0.648             tie-low
AO22x1 (2:1 mux)       1       0.486             tie-low
INVx1, INVx4           1 each  0.162, 0.324      tie-high
BUFx2, BUFx4           1 each  0.270, 0.378      tie-high
SDFHx1                 2       1.350             tie-low (CLK, D, SE, SI)
TIEHIx1, TIELOx1       1 each  0.162             output to the group
=====================  ======  ================  ===================

A group stands in two rows, 3.78 um wide and 0.54 um high, and covers
1.837 um2. Its outputs are left open, and its inputs are tied to its own
tie cells, so no spare sits on a clock net or in a scan chain, and the
scan stitching leaves the spare flops out.

Every placed standard cell, fill and tap cells included, must have a
full group within 25 um (Manhattan distance from the cell's centre to
the centre of the group). The groups are placed fixed after the power
grid and before global placement, by ``flow/spares.tcl``, and they and
their tie nets are marked so that repair, buffering, clock tree and
detailed placement leave them in place. The placement is derived as
follows.

* A lattice of every other point of a 19 um square grid puts every point
  of the core within 19 um of a lattice point. The 6 um kept from the
  reach allows for the move of a point to the nearest free spot, for
  the size of a cell and for the 1.5 um grid of sample points by which
  the script checks the reach.
* Each sample point of a row that no group reaches gets a group at the
  free spot that reaches the most such points.
* The buses of the bus plan meet the macros in the 10.8 um pin channels,
  where the repair also puts its hold buffers, so the groups are kept
  out of them. A bank channel is 42 um deep and the staging and chroma
  channels are about 85 um deep, while a group outside reaches only
  about 20 um into a channel from its mouth. Where no group outside
  reaches, a group is placed in the channel.
* The register block, the configuration crossing and the output writer
  hold the logic that a host sees, so their places in the release 1.1
  layout (x = 183 to 247 um, y = 4 to 32 um, and x = 150 to 186 um,
  y = 22 to 56 um) take a second lattice at half the pitch.

The groups of the routed layout of run 14 are counted below.

==========================================  ============
Item                                        Run 14
==========================================  ============
Groups on the lattice                       27
Groups in lattice gaps                      21
Groups in pin channels                      11
Groups by host-visible logic                12
Groups in all                               70
Spare cells, with the 4 strap ties          984
Spare area                                  128.8 um2
Share of the placed standard-cell area      1.56%
Farthest cell from a full group             24.0 um
Starting utilization with the spares        50.5%
==========================================  ============

Of the 11 groups in pin channels, the script placed 10 as channel groups
and one at a lattice point that fell in the 0.58 um gap between two
stacked chroma macros, which it does not count as channel. Each channel
group takes 3.78 um of the 6.48 um of row between the macro halos in two
of the channel's 155 (bank) to 326 (chroma) rows, so the rule that keeps
spares out of the bus channels is broken in these 11 places for the
25 um reach.

The metal revision of the ID register (Sarissa-PDE Interface, section
5.1) is set by four tie cells, one for each bit, which synthesis keeps as
instantiated. The same script places them fixed in one row at x = 199.4
to 200.7 um, y = 11.88 um, beside the register block, each with a spare
tie cell of the other level beside it (``spare_strap0_tiehi`` and so
on). A metal-only change moves a bit by cutting the wire from its tie
cell and wiring the neighbour instead.

The layers up to and including M1 of release 1.2 are recorded as a
digest of each layer merged, which is what its mask prints, written by
``scripts/base_layers.py`` into ``flow/base_layers_release_1_2.tsv`` (43
layers, 7,026,098 merged shapes). The layers are merged before they are
hashed because a V1 via that the router lands on an M1 pin brings an M1
enclosure that lies inside the pin. It changes the list of shapes but not
the mask. Every clean build of the base must reproduce the digest, and a
metal-only change must leave it as it is. The GDS of release 1.2.1
matches it on all 43 layers.

Release 1.2.1 takes 28 spare cells for the clear of the format-error
count (section 6.5): 27 from groups 18, 21, 31, 58 and 67, and the strap
tie ``spare_strap0_tiehi``, which sets metal revision 1. Each group was
taken as the one nearest to the logic that it serves. The register
block's write decode lies at x = 187 to 196 um, y = 4 to 12 um, the
synchronizers of the crossing at x = 187 to 190 um, y = 5 to 10 um, the
eight format-error flops at x = 181.7 to 184.9 um, y = 10.8 to 16.5 um,
and the counter's clock gate at x = 180.8 um, y = 13.0 um. The groups and
their use are given below.

=====  ==============  =====  ==================================================================
Group  Centre x, y um  Taken  Use
=====  ==============  =====  ==================================================================
21     199.9, 11.6     7      STATUS write decode (NOR2), clear toggle (XOR2, AOI21, flop0,
                              INVx1), edge register ``clear_seen`` (flop1, INVx4)
58     187.8, 8.6      7      two-flop synchronizer (flop0, INVx1, flop1, INVx4), active-low
                              clear pulse (XOR2, BUFx4), count bit 5 (AO22)
31     179.9, 3.2      5      reset input of the counter's clock-gate enable (AO22), count
                              bits 6 and 7 (AOI21 and INVx4, NAND2 and INVx1)
18     182.7, 30.8     5      count bits 0 to 2 (AO22, AOI21 and INVx4, NAND2 and INVx1)
67     173.8, 26.7     3      count bits 3 and 4 (AO22, NAND2 and INVx1)
strap  199.5, 11.9     1      metal revision bit 0 (TIEHIx1)
=====  ==============  =====  ==================================================================

Nine AND gates take the active-low clear, one on the next value of each
count bit and one on the reset input of the counter's clock-gate enable,
so that the gate opens for the clear. A group holds no AND cell, so an AO22 with B1 and B2 left on the group's tie-low serves as
one, and so does a NAND2, or an AOI21 with B on tie-low, followed by an
inverter. The change lists the pins that stay on a tie, and the spare
check accepts a tied input of a taken spare only where it is listed. The
toggle flop hangs on ``clknet_leaf_28_reg_clk`` and the other three
flops on ``clknet_leaf_24_clk``, so no clock buffer is added, and the
four flops join scan chains as given in section 6.6. The 58 nets that
the change touches are routed again with M2 as the lowest layer. No cell
is added, removed, moved or resized.

After the change 65 of the 70 groups are full. The farthest placed cell
from a full group is ``FILLER_65_3385``, 29.62 um from group 16, against
24.0 um in release 1.2, so a second change may have to reach beyond the
25 um of the base plan. The groups that 1.2.1 took keep their other
cells, which a second change can use where they suffice. Every spare and
its group are given in the spare list of the views (Sarissa-PDE
Integration Notes, section 1), and the spares that 1.2.1 took in the
change's own list, ``spares_taken.tsv``.


--------------------------------------------------------------------------
8  Bus plan
--------------------------------------------------------------------------

The plan listed six long buses: the record bus to the banks (one
station), the chroma records (two), the lane read address and data (one
each way), the lane write (one), the tree read (one each way) and the
configuration (one). The Sarissa-PDE Bus Plan now lists every bus that
has come out longer than 100 um on a layout, 17 in all, with the stations
read from the RTL, and a check holds that table to the routed layout of
run 18 (release 1.2.1). The station counts agree with the latencies of section 4. In
release 1.1 the tree read buses carry up to one read a cycle during the
walk (Sarissa-PDE Bus Plan, section 2.3).

The plan put the long buses on M4 to M7, and the chroma records and the
tree read on M6 and M7. The router takes layers by congestion and has no
layer range for single nets, so the routed buses use M2 to M7, with a
large share on M2 and M3. The routed spans, slacks and layer shares are
given in the Sarissa-PDE Bus Plan, section 4.


--------------------------------------------------------------------------
9  Targets
--------------------------------------------------------------------------

The targets of the requirements are listed below with their values. The
Sarissa-PDE Verification Plan gives the check that measures each one.

==========================================  ================================================
Target                                      Value
==========================================  ================================================
Core clock                                  1.0 GHz, setup and hold, SS and FF, 5% OCV
Modes                                       ``func`` and ``shift`` (100 MHz)
Scan                                        full scan, chains of at most 400 flops
Throughput                                  8,000 x 4 / ``LANES`` cycles a unit, 16,000 at two lanes
Child-to-parent loop                        10 cycles at most
West record to bank                         5 cycles at most
Outline                                     2:1, long side east-west, 50% starting utilization
Routing layers                              signals M1 to M7, power M8 and M9
Static IR drop                              3% per rail at SS
SLVT share                                  28% of cells at most
Idle standard-cell power                    15% of full load at most, SS, routed parasitics
Bus plan                                    agrees with the RTL latencies and the routed database
==========================================  ================================================


--------------------------------------------------------------------------
10  Speed grade of 1.2 GHz, release 1.3
--------------------------------------------------------------------------

Release 1.3 is the same block as release 1.2.1 on a new base, signed off
with clk at 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, with 5% OCV and the
uncertainty of section 6.1. The function, outline, pins, LEF abstract
and macros are those of release 1.2.1, and the port delays stay absolute
(400 ps at the west edge, 500 ps at the east edge, 5 ns at the south
edge), so the west port keeps 433 ps of its cycle and the east port
333 ps. The locked limits give the longest period allowed, so 833 ps
needs no change of them. This section gives the plan as it was read
from the study of the 1.2 GHz grade (runs 22 to 26), the corrections
that its review called for (Sarissa-PDE Design Review, rows X1 to X7),
and what was built. The figures of the built layout are those of run 41
(commit 67afb37), given in the run record of release 1.3.

10.1  Starting point
====================

Timed at 833 ps by sign-off, the routed layout of release 1.2.1 misses
setup at SS in func by 74.4 ps, on 307 endpoints (run 22). Every worst
path is logic, with at most 39 ps of wire delay, because the layout was
sized for 1,000 ps. The trials synthesized the RTL of release 1.2.1 at
833 ps and ran the flow through global route on the frozen floorplan
(runs 24 to 26). The classes are given below with their slack in run
22, in trial 25 by the OpenROAD estimate, and in run 41 by sign-off.

====================================  ===========  ===========  ===========
Class                                 Run 22       Run 25       Run 41
                                      (1.2.1)      (trial)      (1.3)
====================================  ===========  ===========  ===========
East readies                          -74.4 ps     +2.7 ps      +44.9 ps
East outputs                          +35.6 ps     n/r          +79.6 ps
Walker and node table                 -58.8 ps     +37.9 ps     +96.8 ps
Child-to-parent loop and stations     -40.5 ps     +24.7 ps     +92.7 ps
Decision compare-select               -31.6 ps     +53.5 ps     +118.0 ps
Macro writes                          -18.2 ps     +37.1 ps     +112.0 ps
Ingress                               -16.3 ps     +65.1 ps     +122.0 ps
West port                             +1.3 ps      +16.2 ps     +83.6 ps
Output writer and rollback            +6.2 ps      +54.1 ps     +110.0 ps
====================================  ===========  ===========  ===========

10.2  Changes
=============

The plan and what was built are set side by side below. None of the
changes adds a cycle to the child-to-parent loop (9 of 10 cycles,
section 4.3), to the west record (3, or 4 behind a header, of 5,
section 4.4), to the deepest-tree period (7,655 of 7,760 cycles a unit,
run 41) or to the workload (6,354 cycles a unit, run 41).

=====  ===================================  ===========================================  =====================================
No.    Planned                              Built                                        Path and run
=====  ===================================  ===========================================  =====================================
1      Registered readies at both east      The tree port takes its word from an         ``tree_ready`` through the queue
       ports, with a one-word skid that     output stage (``output_stage.v``): the       count's adder, -74.4 ps (run 22).
       takes the word sent in the cycle in  port register and a one-word skid, refilled  Run 41: +44.9 ps for the class.
       which the ready falls.               from the stage's own registered occupancy.
                                            ``tree_ready`` drives only the stage's load
                                            enables, and the queue count follows the
                                            occupancy (row X1). The chroma port keeps
                                            the logic of release 1.2.1, where the ready
                                            drives the port register, the accept
                                            counters and the sequencing flags through
                                            one or two gates and no adder.
2      The east port registers clocked at   One BUFx2 (RVT) between their leaf nets      Ready budget against the east
       the mean arrival by a delay buffer   and the clock pins of every register that    outputs' budget and FF hold
       on their leaf nets after the tree.   takes ``tree_ready`` or ``chroma_ready``     (row X2). Run 41: east outputs
                                            (``EAST_CLOCK_DELAY_CELL``), chosen from     +79.6 ps, hold at FF +6.9 ps.
                                            both 333 ps budgets and the FF hold.
3      No change at the west port.          The port's clock gate opens on the           ``cin_valid`` into the old gate's
                                            registered ``cin_ready``, and the port       enable, +1.3 ps (run 22), then
                                            registers take ``cin_data`` at every edge    behind the hold buffers of
                                            that it lets through. Only ``port_valid``    ``cin_data`` through an enable mux,
                                            reads ``cin_valid`` (row X3).                +26.5 ps (run 29), +54.4 ps (run 30).
                                                                                         Idle cost in section 10.5.
4      Synthesis at 833 ps, repair with a   Synthesis at 833 ps and a repair margin of   Run 32, routed in detail: sign-off
       setup margin of 35 ps, SLVT within   35 ps, set after run 32 was routed in        +30.2 ps, the flow's final report
       the 28% share.                       detail and timed by sign-off (row X5).       +28.3 ps, the own estimate on
                                            A closing stage then takes off the hold      sign-off's extraction within 0.6 ps
                                            buffers that repair left on setup paths      by class. Run 41: 3 buffers taken
                                            under +55 ps at SS, where FF hold keeps      off, SLVT 11.30 %.
                                            15 ps without them.
5      Spare groups placed anew.            The register block and its reg_clk           Reach of the full groups, run 41:
                                            registers are held in a region beside        24.00 um, also with the five
                                            their south pins, and the groups by the      groups nearest the STATUS write
                                            host-visible logic stand at a quarter to     decode taken out.
                                            a half of the lattice pitch.
=====  ===================================  ===========================================  =====================================

With change 1 the word that waits in the skid holds its place in the
writer's queue, so at full rate seven of the queue's eight places are in
use and the walk is still never held while ``tree_ready`` is high. The
port register loads in the cycle in which the ready allows it, from the
skid first, so the ports show the same transfers in the same cycles as
in release 1.2.1. The port comparison of the Sarissa-PDE Verification
Plan, section 1.9, shows this on all 12 bench runs, and the output stage
has a bench of its own (section 1.8 of that plan).

The plan had only the readies in view for change 2. The same registers
launch the east outputs, which keep their 333 ps, and the short paths
into them lose hold margin at FF as the clock moves later. In run 29
these registers were clocked about 48 ps before the mean arrival at SS,
while the east outputs had 91 ps to spare and the ready paths 24 ps of
hold at FF. One RVT BUFx2 moves them later by its own delay, which
left both budgets at the setup bar in run 39, with hold at FF at
+6.9 ps. The same move takes these registers away from the mean arrival
of the port registers, which sign-off holds within 5 % of the period
(41.65 ps). In run 39 the 16 chroma accept counters behind one buffer
stood 44.7 ps after the mean, and the clock check failed. The closing
stage now gives the buffer of a leaf with 15 or more clock pins a BUFx4,
which in run 41 leaves the skew at 41.3 ps and the readies at +44.9 ps,
0.1 ps under the bar of section 10.3. This shortfall is open.

Floorplan, macros, pins and power grid stay as they are. The standby
changes below were kept ready in case a class missed the setup bar of
section 10.3. None was taken, so none was built.

====================================  ================================================  ==========================
Class                                 Change                                            Cycles
====================================  ================================================  ==========================
Walker and node table                 address of the descriptor ROM predecoded into     0
                                      the fetch register
Walker and node table                 a fourth stage in the weighted-rate multiplier    0, a level's rates are
                                                                                        made during the level
                                                                                        before
Child-to-parent loop and stations     the write-bank mask that the read pick takes      0
                                      registered one cycle ahead
Macro writes                          the bank arbitration select registered one cycle  0
                                      ahead
====================================  ================================================  ==========================

A station on any lane bus stays ruled out. It would add a cycle to every
read, and a lane slot would be held about eight cycles in place of
seven, which at the 1,051 cycles lost in levels 0 to 2 (section 4.2)
adds about 150 cycles to the deepest-tree period, past its limit.

10.3  Constraints and setup room
================================

The functional clk period is 833 ps, and so are the bounds of one clk
period on the reset wires and on the configuration and status crossing
(section 6.5). The port budgets stay those of section 7.4, counted as in
release 1.2.1. Mode ``shift`` and ``reg_clk`` keep their 10 ns.
Uncertainty and OCV stay as they are.

Release 1.3 keeps at least +45 ps of setup slack at SS in func, for a
later change of metal of two spare gates with their rerouted wire (row
X4). The change of release 1.2.1 moved the worst endpoint by 3.9 ps
through the 58 nets that it routed again, and one spare RVT gate takes
16 to 18.5 ps at SS (NAND2x1 17.8 ps, INVx1 15.6 to 18.5 ps in the paths
of run 22). A NAND2 and an INV with the reroute and the wire to a group
25 um away need about 45 ps. The plan's +25 ps carried one gate.

10.4  New base
==============

Release 1.3 is a new base: base revision 3 and metal revision 0, so the
ID register reads 0x5350_3002 (Sarissa-PDE Interface, section 5.1). The
revision straps stand at metal revision 0, and the digest of the base
layers, ``flow/base_layers_release_1_3.tsv`` in commit 82d7d0e (44 layers, 7,047,610
merged shapes), was written from the layout of commit 3fc32c1's flow and
closing stage and is reproduced by every clean build.

``flow/spares.tcl`` places the spare groups anew: 96 groups of 14
cells, 27 on the lattice, 21 in gaps, 10 in pin channels and 38 by the
host-visible logic, 1,348 cells and 176.5 um2 in all (run 41). The
register block and the reg_clk registers of the crossing are held in a
region beside the register port's pins. Its south band, where the port
and the crossing sit, takes groups at a quarter of the lattice pitch
from 8 um west of the region to the core's edge, and the rest of the
region a third, so that the five groups nearest the STATUS write decode
can be taken and every cell still has a full group within 25 um. A
quarter over the whole region would have put the spares past the
51% ceiling that the floorplan check holds the starting utilization to (section 7.1), at 202.3 um2 and 51.05%, and a third alone
held only for some places of the decode (30.89 um in run 38). In run 41
the farthest placed cell stands 24.00 um from a full group, and 24.00 um
once the five groups nearest the STATUS write decode are taken out
(release 1.2.1 left 29.62 um).

The ten groups in the pin channels stay there for the reason of section
7.7. The channels are closed at one end, 42 um deep at the banks, 85 um
at the staging macros and 88 um at the chroma macros, and a group
outside reaches about 20 um into a channel. Without them 6,971 placed
cells of run 18's layout would stand beyond 25 um of a full group, up
to 55.8 um, and taking them out would need rows without cells in the
inner part of each channel, where the hold buffers of the macro inputs
stand. No metal change is made on release 1.3.

10.5  Power at 1.2 GHz
======================

The power of release 1.3 was measured on the routed layout of run 41
with the activity of the bench runs at 0.833 ns. The plan's estimates,
scaled from run 18, are given beside the measured figures. Idle is well
above the plan's estimate because the 264 west port registers are now
clocked in every cycle in which ``cin_ready`` is high, which the idle
run holds, where release 1.2.1 clocked them only with ``cin_valid``
(change 3).

==========================================  ==============  ================  ================
Figure, SS                                  Run 18, 1 GHz   1.2 GHz, est.     Run 41, 1.2 GHz
==========================================  ==============  ================  ================
Standard cells with clock, full load        10.21 mW        12.4 mW           13.45 mW
Standard cells with clock, idle             0.60 mW         0.76 mW at most   1.59 mW
Idle over full load                         5.87%           6.1% at most      11.83%
Power charged by the IR check               71.2 mW         78.8 mW           78.43
Static IR drop, VDD                         1.22%           1.35%             1.33 %
==========================================  ==============  ================  ================

10.6  What stays
================

The function and the interface stay those of release 1.2.1. The
testbench and its cases stay as they are, and only the plusargs of the
bench runs change: every run carries ``+period_ns=0.833`` and
``+expected_id=53503002``, so that the crossings see the grade's ratio
of clk to reg_clk and the workload gives the grade's activity for power
(row X6). The pins and the LEF stay release 1.0's, and the macros, their
places, the power grid and the clock structure stay as they are.

Release 1.2.1 is built from commit 0e26562, whose testbench equals the
present one, by ``make signoff SIGNOFF_ARGS=--release`` in a clean
checkout. The release commits of 1.2.1 (dd036dd), 1.2, 1.1 and 1.0 hold
the expected ID in their testbench source, so their lock check fails on
that file while the testbench is held fixed (row X7).

10.7  Runs that close the plan
==============================

Each part of the plan is shown closed by the runs below.

===================================  ====================================================================
Part                                 Run that shows it closed
===================================  ====================================================================
Changes 1 and 2                      the 12 bench runs at 0.833 ns with ``+expected_id=53503002``, the
                                     port comparison and the output stage bench, the deep-tree check at
                                     7,655 cycles, sign-off timing of the east readies and outputs at
                                     +45 ps at least and hold at FF in both modes (run 41)
Change 3                             sign-off timing of the west port class (run 41), idle power
Changes 4 and 5                      the whole sign-off of release 1.3 (run 41), with setup at least
                                     +45 ps at SS in func, hold at least 0 at every corner in both modes,
                                     hold into every SRAM input at least 20 ps at FF, SLVT under 28%
Loop and west record                 the RTL assertions: 10 and 5 cycles at most
New base                             the revision check at metal revision 0, the base-layer digest
                                     reproduced by the release run's clean build, the spare check with
                                     the reach after a register-block change
Release 1.2.1                        a clean build of commit 0e26562 under the present lock
===================================  ====================================================================


--------------------------------------------------------------------------
11  Power recovery, release 1.4
--------------------------------------------------------------------------

Release 1.4 is the block of release 1.3 on a new base, with the
standard-cell power recovered at idle and at full load. Function,
outline, pins, LEF abstract, macros, power grid and the clk period of
833 ps stay those of release 1.3, and the testbench and its cases stay
as they are. This section gives the plan with the gain expected from
each change, derived from trials on the routed layout of run 41 (commit
74df3be) before the RTL and the flow were changed, and then what was
built, with the measured gain beside the expected one.

11.1  Starting point
====================

Idle power of release 1.3 is 1.590 mW at SS, against 0.599 mW in
release 1.2.1 (run 18). The rise of 0.991 mW is split below by
component. Part of it is the clock itself, since 1.2 GHz alone scales
the dynamic part of 0.380 mW to 0.456 mW.

==========================  =============  =============  ========  ==============================================
Idle at SS                  Run 18, 1 GHz  Run 41, 1.2    Rise      Cause
                                           GHz
==========================  =============  =============  ========  ==============================================
Standard cells, internal    0.117 mW       0.452 mW       +0.335    264 west port registers clocked while
                                                                    ``cin_ready`` is high (section 10.2, change 3)
Clock network               0.263 mW       0.509 mW       +0.246    the port gate's subtree running with it, and
                                                                    the clock
Standard cells, leakage     0.219 mW       0.629 mW       +0.410    SLVT from 2.37 % to 11.30 % of cells
Standard cells with clock   0.599 mW       1.590 mW       +0.991
==========================  =============  =============  ========  ==============================================

Leakage is 41 % of the rise. In run 41, 70 % of the standard-cell
leakage at SS lies in the 6,874 SLVT cells, 16 % in the 8,111 LVT cells
and 14 % in the RVT cells, and an SLVT cell leaks about five times as
much as an LVT cell and about 35 times as much as an RVT cell. At full
load the standard cells with clock take 13.445 mW, of which 3.123 mW is
the clock network.

11.2  Targets
=============

The figures of release 1.4 are measured as those of release 1.3: the
same bench runs at ``+period_ns=0.833`` for activity, routed parasitics
and the same power script, at SS, 0.63 V, 100 C. The estimates of
section 10.5 (0.76 mW at idle and 12.4 mW at full load) stay the
figures that the results are set against. The targets below are set
where the changes of section 11.3 can reach.

==========================================  ======================================================
Target                                      Value
==========================================  ======================================================
Standard cells with clock, idle, SS         0.90 mW at most (release 1.3: 1.590 mW)
Standard cells with clock, full load, SS    12.8 mW at most (release 1.3: 13.445 mW)
Idle over full load                         15 % at most at SS, stated at TT too
Setup in func at SS                         +45 ps at least in every class, east readies included
Hold                                        0 at least at every corner in both modes, and 20 ps at
                                            least into every SRAM input at FF in both modes
Port register skew                          5 ps at least inside sign-off's bound (41.65 ps) at
                                            every corner
Deepest-tree period                         7,760 cycles a unit at most (7,655 in release 1.3)
Workload                                    6,354 cycles a unit
Loop and west record                        10 and 5 cycles at most, by the RTL assertions
Port transfers                              those of release 1.3 (commit 82d7d0e) in the same
                                            cycles on all 12 bench runs, ID reads apart
Scan                                        full scan, chains of 400 flops at most, every new gate
                                            transparent in shift
SLVT share                                  28 % of cells at most
Static IR drop                              3 % per rail
==========================================  ======================================================

11.3  Changes
=============

Four changes recover the power. Each is set below with the trial that
gives its expected gain.

=====  =============================================  ===============================================
No.    Change                                         Expected gain and its source
=====  =============================================  ===============================================
a      Vt recovery: a stage after the closing stage   Leakage at SS from 0.552 to 0.211 mW
                                                      by report_power on run 41's closed layout
                                                      (-62 %), so about -0.35 mW of sign-off's
                                                      0.629 mW at idle and 0.570 mW at full load.
                                                      SLVT from 11.30 % to 1.52 % (12,234 cells
                                                      swapped, run 45).
       moves each logic cell one Vt step up (SLVT to
       LVT to RVT) wherever every path through it
       keeps +55 ps of setup at SS by the estimate
       on sign-off's extraction, the closing stage's
       target. Registers stay RVT and the clock tree
       LVT. A master swap keeps footprint, pins and
       wires, so no net is routed again.
b      West port: the 256 data registers are clocked  Idle: the 256 data registers take 0.306 mW at
       only in a cycle that accepts a record, by 16   idle in run 41, so about -0.31 mW. Full load:
       gates of 16 registers and one of the 8 stamp   about -0.07 mW (the registers load in 22 % of
       registers, at the leaves of the tree. Each     the cycles in which they are clocked now).
       gate's enable is ``cin_valid & cin_ready``.    Trial of run 41's placement with 16 gates:
                                                      ``cin_valid`` into the gate enables +60.1 ps
                                                      (estimate), the gated registers within 15.0 ps
                                                      of the mean arrival.
c      Station gates under the unit gates, where the  Full load: about -1.4 mW, from the activity of
       workload clocks register groups without new    the workload run of run 41 (each entry of the
       data: one gate for each of the three entries   queue loads in 4.3 % of its clocked cycles, a
       of the ingress beat queue (on ``push`` into    slot in 7.8 %). Idle: -0.03 mW, from the header
       the entry), one for each of the two job slots  registers, which run 41 clocks in every cycle.
       of each of the two lanes (on the slot's        Cell area -247.8 um2 by synthesis (about -210
       load) and one for the header registers of the  um2 by the activity estimate), since each gate
       ingress (on ``take_header``), eight in all.    takes the place of an enable mux on every bit.
d      East readies at their cause: the 128-bit       Run 41's worst ready path spends 179 ps from
       chroma port register and the 64-bit tree port  the port to the last gate, through a buffer
       register are clocked in groups of 16 bits by   tree to about 145 loads, and 57 ps in two hold
       gates that open on the port register's load,   buffers. With the loads cut to the gate enables
       so each ready reaches a few gate enables and   and about 25 control registers, and the east
       the control registers. The chroma port keeps   clock delay taken off so that the ready paths
       its drop and re-read, and the ready selects    need no hold buffers, the readies are expected
       between loads prepared from registers. The     at about +70 ps (run 46, the first flow of
       east clock delay of section 10.2, change 2,    the new RTL: the capture 40.5 ps earlier,
       is taken off.                                  83 ps of hold buffers gone).
=====  =============================================  ===============================================

Change a was tried on the closed layout of run 41, and the trial was
timed by sign-off's timing group (run 45). Every class but the east
readies came to +55.1 ps or more, the readies lost 0.1 ps (+44.8 ps)
through the slew of a side input, and hold at FF stayed +6.9 ps in both
modes. The stage's own hold check failed, because an RVT input loads its
net less than an SLVT one, so the driver of a hold path gets faster: 42
scan inputs already under the 15 ps guard lost up to 1.64 ps. The stage
therefore keeps the master of every cell on a net in the fan-in of an FF
hold endpoint within 5 ps of the guard, or of a macro input under 40 ps,
back to its registers, and of every cell on the worst setup path to an
endpoint under the bar. Its rounds try cells at 300, 200, 140, 100, 70
and 40 ps above the bar, because the rounds under 70 ps of the trial
undid nearly all that they tried.

Synthesis keeps reading all three Vts and the flow's repair keeps using
them, with a setup margin of 35 ps, because the recovery stage takes
back the cells that the repair did not need. A synthesis that left SLVT to repair alone would
change every path of the release and was not tried.

Changes b, c and d add no cycle to any path, and the station gates and
port gates open in exactly the cycles in which their registers load,
so every register holds the values of release 1.3 wherever they are
used. Every new gate is a kit clock gate behind the ``clock_gate``
wrapper, with the synchronized reset ORed into its enable and
``scan_en`` on its test enable, so it is transparent in shift.

11.4  Clock arrangement and port budgets
========================================

Sign-off counts the port budgets from the mean clock arrival of all
8,603 rising-edge registers of clk, not of the port registers alone.
The 256 west registers therefore move the mean by about 3 % of their
own shift, and the trial of run 41's placement with the 16 leaf gates
moved it by -4.6 ps at SS, through the tree builder's new balance rather
than the gates. The gates stand where the tree builder puts them, at
the leaves, so the registers come one gate later (+9.4 ps on the mean of
the 256 registers at SS in the trial) and each gate's clock pin stands
at the arrival of the other leaves, which leaves ``cin_valid`` its
budget. Gates moved one level up, so that the registers keep their
arrival, left the enable 10 ps less and gained nothing.

The east clock delay held the registers that take the readies about
41 ps after the mean, 0.35 ps inside sign-off's bound, and the input
hold of the readies then needed hold buffers of about 57 to 83 ps at SS
on the ready paths. Without it, those registers stand near the mean, the
readies need no hold buffers, and the east outputs gain the 41 ps that
the registers launched late.

11.5  Area
==========

The floorplan check holds the starting utilization to 51 % of the
30,049 um2 core. Release 1.3 stood at 50.96 % with 176.5 um2 of spare
cells. Each change is counted below at the check's areas, on the
synthesis of the RTL.

=============================================  ==============  ==================================
Change                                         Area (um2)      Source
=============================================  ==============  ==================================
17 west port gates for one root gate           +4.2            ICGx1, 0.262 um2 each
Chroma and tree port gates (12), enable muxes  -35.5           synthesis of the RTL with and
removed                                                        without them
Station gates (8), enable muxes removed        -247.8          synthesis of the RTL with and
                                                               without them
Spare cells (section 11.6)                     +14.7           104 groups, 191.2 um2
Total                                          -264.4          50.1 % with the spares, floorplan
                                                               check on the placed layout of
                                                               run 47
=============================================  ==============  ==================================

Synthesis of release 1.3 took 14,871.6 um2 with the macros, and of the
new RTL 14,592.5 um2 (45,516 cells against 48,781). The gates that take
the place of enable muxes save far more than all the new cells cost, so
the ceiling leaves room for the denser spare lattice of section 11.6.
The starting utilization stays within the 5 % tolerance of the 50 %
target.

11.6  New base
==============

Release 1.4 is base revision 4 at metal revision 0, so the ID register
reads 0x5350_4002, and every bench run carries ``+period_ns=0.833`` and
``+expected_id=53504002``. The revision straps stand at metal revision
0, and a new base-layer digest is written from the release layout.

A change of the STATUS write decode takes the five full spare groups
nearest it, and the decode can land anywhere in the register block's
region. The spare check therefore takes the five groups nearest every
point of that region in turn, at a step of 1 um, and every placed cell
must still have a full group within 25 um. On run 41's layout that
sweep finds 31.02 um, with the decode in the north-east corner of the
region. The region's whole area takes groups at a quarter of the
lattice pitch, 104 groups and 191.2 um2, which gives 24.00 um on run
41's placed cells for every place of the decode, the reach of the
lattice itself. The ten groups in the macro pin channels stay, for the
reason of section 10.4. No metal change is made on release 1.4.

11.7  Review of the plan
========================

The plan was read once for faults at limits, mode changes and budgets
by a reviewer given only the requirements and this section. The
findings are rows F1 to F8 of the Sarissa-PDE Design Review, and the
plan was corrected as follows before the release was built.

* Every macro input under 40 ps of hold at FF is in the fan-in list of
  change a, and the stage's hold check fails below 25 ps or on any loss
  there (row F1). Its setup freeze covers the drivers and loads on the
  worst path of each endpoint under the bar (row F2), and sign-off's
  electrical check judges the slews after the swaps (row F8).
* The idle target has no margin by the estimates: 1.590 mW less 0.35 mW
  of leakage, 0.29 mW of west port registers net of the 17 gates' own
  clock power (about 0.02 mW) and 0.03 mW of header registers leaves
  about 0.92 mW, and trial a had fewer cells kept than the stage now
  keeps. The idle figure is therefore read on the release layout, by
  change, before the target is judged (row F3).
* Change d rests on the ready paths needing no hold buffers once the
  east clock delay is off. That is checked on the routed layout at FF
  (row F4).
* The block has two lanes, so change c builds eight station gates (row
  F5). The 17 west gates leave the tree above them running in cycles of
  back-pressure, which the full-load figure counts (row F6). Release 1.3
  is commit 82d7d0e, whose design inputs are those of 74df3be, run 41's
  commit (row F7).
* The minimum input and output delays of the ports stay 0 (section 7.4),
  the new gates are RVT kit gates that the recovery stage does not
  touch, and every reset reaches them through the synchronous OR of the
  wrapper.

11.8  As built
==============

Changes a to c were built as planned. Change d was built in part. Gates
on the east port data registers, the first form of change d, were
routed in runs 46 and 47. Sign-off timed ``tree_ready`` into the enable
of a tree port gate at -1.0 ps and a chroma gate at +37.2 ps, because a
gate's clock pin stood about 146 ps before the mean arrival and its
enable setup is 64 ps at SS, while the ready path itself was 94 ps. At
full load the chroma gates were open in nearly every cycle and at idle
their unit gate is closed, so they saved nothing, and the port data
registers went back to enable selects. The chroma counters and controls
keep the late ready select, the east clock delay is off, and the clock
tree step puts an SLVT buffer at each east ready port, where run 49 had
33.8 ps in an LVT BUFx4. The measured figures of run 51 (commit
2575ad7) are set beside the expected ones below. The changes overlap in
the components that they save, so the power is given by component.

=====================================  ==================  ==================  ==================
Figure, SS                             Release 1.3         Expected            Run 51
                                       (run 41)
=====================================  ==================  ==================  ==================
Standard cells with clock, idle        1.590 mW            about 0.92 mW       0.717 mW
  internal                             0.452 mW            about 0.12 mW       0.109 mW
  clock network                        0.509 mW            about 0.49 mW       0.346 mW
  leakage                              0.629 mW            about 0.28 mW       0.261 mW
Standard cells with clock, full load   13.445 mW           about 11.6 mW       10.264 mW
  internal                             7.394 mW                                5.428 mW
  switching                            2.358 mW                                1.998 mW
  leakage                              0.570 mW            about 0.22 mW       0.234 mW
  clock network                        3.123 mW                                2.606 mW
Idle over full load                    11.83 %             about 8 %           6.98 % (TT 4.36 %)
SLVT share                             11.30 %             about 1.5 %         2.70 %
Cells moved to a higher Vt             none                12,234 (run 45)     3,697
Setup at SS in func                    +44.9 ps            +45 ps at least     +51.3 ps (readies)
Hold at FF, both modes                 +6.9 ps             0 at least          +6.8 ps
Port register skew of clk, SS          41.3 ps             36.65 ps at most    17.5 ps
=====================================  ==================  ==================  ==================

The Vt recovery moved fewer cells than trial a, because it now keeps
9,419 cells on the nets of hold paths near the guard, and because the
new RTL left fewer SLVT cells to move (2,663, 4.52 %, on the closed
layout of run 51). Its rounds from 125 ps down undid up
to 62 % of what they tried. The station gates gave more than their
estimate at full load, since the gated branches of the clock tree also
stopped.

11.9  Runs that close the plan
==============================

Each part of the plan is shown closed by the runs below.

===================================  ====================================================================
Part                                 Run that shows it closed
===================================  ====================================================================
Changes a to d, power                power tables of the release layout at SS and TT, idle and full load
Change a                             the recovery stage's own hold check at FF, SLVT share, sign-off
                                     timing of every class
Changes b to d                       the 12 bench runs, the port comparison with release 1.3, the output
                                     stage bench, scan shift and capture of the routed netlist, sign-off
                                     timing of the west, readies and east output classes, the clocks
                                     check's port skew
New base                             the revision check at metal revision 0, the base-layer digest
                                     reproduced by the release run, the spare check's region sweep
Release 1.3                          a clean build of commit 82d7d0e under the present lock
===================================  ====================================================================
