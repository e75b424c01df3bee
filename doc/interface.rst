.. ==========================================================================
.. interface.rst
.. Ports, formats and registers of Sarissa-PDE
.. ==========================================================================

======================
Sarissa-PDE Interface
======================

Sarissa-PDE has three neighbours. Mode decision sends cost and chroma
records on the west edge, reconstruction takes the decided tree and the
committed chroma on the east edge, and the host reaches the registers on
the south edge, where the scan ports also lie. This document gives what
each of them sees at the ports of ``sarissa``. The function behind the
ports is defined in the Sarissa-PDE Specification.


--------------------------------------------------------------------------
1  Ports
--------------------------------------------------------------------------

1.1  Port list
==============

Every port of the top module is listed below. The parameter ``LANES``
(2 to 6, default 2) changes no port. ``SCAN_CHAINS`` is fixed at 32.

=================  ====  =====  =========  =====  =================================================
Port               Dir   Width  Clock      Edge   Function
=================  ====  =====  =========  =====  =================================================
``clk``            in    1                 south  core clock
``rst_n``          in    1      clk        south  core reset, active low
``reg_clk``        in    1                 south  register clock, asynchronous to clk
``reg_rst_n``      in    1      reg_clk    south  register reset, active low
``cin_valid``      in    1      clk        west   input beat valid
``cin_data``       in    256    clk        west   four 64-bit records
``cin_ready``      out   1      clk        west   input beat accepted when valid is high
``tree_valid``     out   1      clk        east   tree word valid
``tree_data``      out   64     clk        east   tree word
``tree_ready``     in    1      clk        east   tree word taken when valid is high
``chroma_valid``   out   1      clk        east   chroma beat valid
``chroma_data``    out   128    clk        east   chroma beat
``chroma_ready``   in    1      clk        east   chroma beat taken when valid is high
``reg_req``        in    1      reg_clk    south  register request
``reg_write``      in    1      reg_clk    south  1 for a write, 0 for a read
``reg_addr``       in    16     reg_clk    south  byte address
``reg_wdata``      in    32     reg_clk    south  write data
``reg_ack``        out   1      reg_clk    south  register acknowledge
``reg_rdata``      out   32     reg_clk    south  read data, valid while ``reg_ack`` is high
``scan_en``        in    1      both       south  scan shift enable, 0 in mode ``func``
``scan_mode``      in    1      both       south  scan mode, 0 in mode ``func``
``scan_in``        in    32     both       south  scan chain inputs
``scan_out``       out   32     both       south  scan chain outputs
=================  ====  =====  =========  =====  =================================================

All data ports are registered at the boundary, with a flop right behind
each input pin and right before each output pin. No output depends
combinationally on an input. The port delays, drivers and loads are given
in the Sarissa-PDE Specification, section 7.4.

1.2  Valid and ready
====================

The west and east ports use the same handshake. A beat or word transfers
on a rising edge of clk at which valid and ready are both high. Once the
engine raises ``tree_valid`` or ``chroma_valid`` it keeps valid high and
the data unchanged until the transfer. The only exception is a reset of
clk, which withdraws the word (section 7.2). The engine may raise or lower
``cin_ready`` in any cycle, whether ``cin_valid`` is high or not. It
places no rule on ``cin_valid`` or ``cin_data`` between transfers, and it
takes ``tree_ready`` and ``chroma_ready`` as they come.


--------------------------------------------------------------------------
2  Cost input
--------------------------------------------------------------------------

2.1  Beats and records
======================

A beat on ``cin_data`` holds four 64-bit records. Record slot s (0 to 3)
is ``cin_data[64s+63:64s]``, and slot 0 comes first in record order. The
kind of a record is held in bits [63:60]. The record kinds and their
fields are listed below. Bits not named are ignored.

====  ====================  =========================================================
Kind  Name                  Fields
====  ====================  =========================================================
0     empty                 none, ignored
1     header                [47:40] ``ctu_x``, [39:32] ``ctu_y``, [15:0] lambda
2     cost                  [58:48] node word address, [25:0] cost
3     ancestor chroma cost  [58:48] chroma-cost word address, [25:0] cost
4     chroma                [59:0] six 10-bit samples, sample 0 in [9:0]
5     end                   none
6-15  reserved              counted as format errors, otherwise ignored
====  ====================  =========================================================

``ctu_x`` and ``ctu_y`` are the unit's column and row, so the unit starts
at luma sample (64 ``ctu_x``, 64 ``ctu_y``). Node and chroma-cost word
addresses are those of the node table (Sarissa-PDE Specification,
section 2).

2.2  Unit
=========

A unit is sent as the following records, in order:

1. one header
2. a cost record for every node that is inside or crossing the picture,
   and an ancestor chroma cost record for every chroma-cost word whose
   geometry is inside or crossing, in any order
3. 768 chroma records
4. one end record

Words that the source does not write are never read by the engine. If a
word is written twice the last record wins, and within one beat the
higher slot is the later record. The cost phase closes when the first
chroma record or the end record is taken. Empty records may stand
anywhere. A beat must not hold records of two units, so the source pads
the last beat of a unit with empty records.

Chroma record j (0 to 767) of a unit is word j mod 384 of copy j / 384,
so the ancestor copy (0) comes first and the children copy (1) second.
Copy word i holds word k = i mod 6 of tile t = i / 6, where words 0 to 2
are Cb and words 3 to 5 are Cr. Word k of a component holds its samples
6k to 6k+5 in raster order within the 4x4 tile. Samples 16 and 17 of a
component, the last two slots of its third word, are padding and are
carried to the output unchanged.

2.3  Format errors
==================

The records below are format errors. Records around them are unaffected.
The table gives what each adds to the error count in STATUS, which stops
at 255 and which the host clears by a write to STATUS (section 5.4). A
cost record here is a record of kind 2 or 3.

=============================================  ================================  ============================
Record                                         Outcome                           Count
=============================================  ================================  ============================
reserved kind (6 to 15)                        ignored                           1 each
cost, chroma or end record with no open unit   dropped                           1 for the whole run
header inside an open unit                     ignored, the open unit goes on    1 each
cost record after the cost phase has closed    dropped                           1 each
chroma record beyond the 768th                 dropped                           1 each
=============================================  ================================  ============================

A run is every cost, chroma and end record taken while no unit is open,
from the first such record to the next header taken, however many
records it holds. Reserved records within a run count apart and do not
end it. A clk reset ends a run, so records of the cut unit after the reset
start a new one. For example, a clk reset in the middle of a unit whose
tail the source then sends adds exactly 1.

An end record after fewer than 768 chroma records is not an error. It
closes the unit, and the chroma words that were not sent keep whatever
the chroma store held.

2.4  Acceptance rate
====================

At full rate the engine takes one beat a cycle. ``cin_ready`` is low only
in the following cases:

- while records of the accepted beat that share a bank are written in
  turn, in slot order
- while the staging FIFO drains, four records a cycle
- while the staging FIFO drains after the beat queue has filled. The
  queue holds three beats, and its head executes one header, end record
  or record in error, or one run of cost or of chroma records, a cycle.
- while the staging FIFO is full
- while the clk reset is in effect

Records behind a header, chroma record or end record that must wait
(section 6) wait with it, first in the staging FIFO and then at the port.

A source that sends cost records in ascending address order hits four
distinct banks in each beat and is not slowed by bank sharing.


--------------------------------------------------------------------------
3  Tree output
--------------------------------------------------------------------------

The engine sends one 64-bit word for each node of the final tree, in
depth-first pre-order, with the children of a node in the child order of
its chosen candidate. Nodes outside the picture are never sent. The word
format is given below.

=======  ========================================================
Bits     Field
=======  ========================================================
[63]     first word of the unit
[62]     last word of the unit
[61:59]  split code (0 NS, 1 QT, 2 BTH, 3 BTV, 4 EQTH, 5 EQTV)
[58]     chroma flag, set when the chosen split is flagged
[57]     luma-only node
[56:53]  x / 4
[52:49]  y / 4
[48:46]  log2 w
[45:43]  log2 h
[42]     0
[41:34]  ``ctu_x``
[33:26]  ``ctu_y``
[25:0]   decided cost of the node
=======  ========================================================

A unit whose tree is the root alone sends one word with both bits 63 and
62 set. A leaf has split code 0 and chroma flag 0.


--------------------------------------------------------------------------
4  Chroma output
--------------------------------------------------------------------------

Every unit sends exactly 192 chroma beats, three for each tile, with the
tiles in raster order. Beat b carries words 6t + 2(b mod 3) and
6t + 2(b mod 3) + 1 of the selected copy of tile t = b / 3, so the three
beats of a tile carry Cb0 and Cb1, then Cb2 and Cr0, then Cr1 and Cr2.
The selected copy is the ancestor copy if the tile lies inside a node of
the final tree whose chosen split is flagged, and the children copy
otherwise. The rule covers the whole rectangle of the node, so a tile
outside the picture is sent from the ancestor copy when it lies in a
crossing node whose chosen split is flagged, and from the children copy
in every other case. The beat format is given below.

=========  ==========================================
Bits       Field
=========  ==========================================
[59:0]     samples of the first word
[60]       0
[61]       ancestor copy used for this tile
[62]       last beat of the unit
[63]       first beat of the unit
[123:64]   samples of the second word
[127:124]  0
=========  ==========================================


--------------------------------------------------------------------------
5  Registers
--------------------------------------------------------------------------

5.1  Register map
=================

Addresses are byte addresses, and bits [1:0] of ``reg_addr`` are ignored.
The registers are listed below with their reset values after
``reg_rst_n``.

========================  ===========  ======  ===============  ===============================================
Address                   Name         Access  Reset            Fields
========================  ===========  ======  ===============  ===============================================
0x0000                    ID           RO      0x5350_40nn      [31:16] 0x5350, [15:8] version, [7:0] ``LANES``
0x0004                    PIC_SIZE     RW      0x0870_0F00      [28:16] height, [12:0] width
0x0008                    SPLIT_RULES  RW      0x0084_6363      see below
0x000C                    STATUS       RC      0x0000_0000      [31:24] format errors, [23:0] units completed
0x0010                    CONTROL      RW      0x0000_0000      [0] ENABLE
0x0100 + 4 (6 L + c)      RATE_L_c     RW      0x0000_0000      [11:0] split-flag rate of candidate c at level L
========================  ===========  ======  ===============  ===============================================

The reset of PIC_SIZE is a 3840x2160 picture. Bits [2:0] of the width and
[18:16] of the height are held at 0, so the picture size is a multiple of
8. The 54 rate registers run from 0x0100 (L = 0, c = 0) to 0x01D4 (L = 8,
c = 5), with c in the candidate order NS, QT, BTH, BTV, EQTH, EQTV.
Addresses that are not mapped read 0 and ignore writes. Writes to ID are
ignored. STATUS (access RC) is read normally, and a write to it of any
value clears the format-error count alone (section 5.4). Bits without a
field read 0.

The SPLIT_RULES fields hold sizes as log2 of the luma side. Their reset
values allow every split.

=======  ===============  =====  =======================================================
Bits     Field            Reset  Meaning
=======  ===============  =====  =======================================================
[2:0]    min_qt_log2      3      smallest node side that may take QT
[6:4]    max_bt_log2      6      largest node side that may take BTH or BTV
[10:8]   min_bt_log2      3      smallest split side for BTH or BTV
[14:12]  max_eqt_log2     6      largest node side that may take EQTH or EQTV
[18:16]  min_eqt_log2     4      smallest split side for EQTH or EQTV
[23:20]  max_depth        8      splits need depth below this, 8 and up restrict nothing
=======  ===============  =====  =======================================================

ENABLE lets the engine take unit headers (section 5.3). The other bits of
CONTROL read 0.

The version field of ID tells the releases apart from release 1.2 on. Its
upper half is the base-layer revision, which is set in the RTL and changes
only with a release that makes new masks below M2. Its lower half is the
metal revision. Each of its four bits is driven by a tie cell of its own
(``u_reg_block.g_metal_revision[i].u_strap``), so that a change of metal
and vias alone can move any bit to the other level. The field bits are
given below.

=======  =================  =====================================================
Bits     Field              Set by
=======  =================  =====================================================
[15:12]  base revision      RTL constant, new base layers
[11:8]   metal revision     one tie cell a bit, restrapped by a metal-only change
=======  =================  =====================================================

Each release reads the ID value below with two lanes. Releases 1.0 and
1.1 had one version byte of 0x01, which no later release reads, because
every release from 1.2 on has a base revision of 2 or more.

=========================  =========  ===========  =============
Release                    Version    ID           Base layers
=========================  =========  ===========  =============
1.0                        0x01       0x5350_0102  new
1.1                        0x01       0x5350_0102  new
1.2                        0x20       0x5350_2002  new
1.2.1                      0x21       0x5350_2102  those of 1.2
metal-only change of 1.2   0x2m       0x5350_2m02  those of 1.2
1.3                        0x30       0x5350_3002  new
1.4                        0x40       0x5350_4002  new
=========================  =========  ===========  =============

A metal-only change of release 1.2 sets m to its own metal revision.
Release 1.2.1, the first, has m = 1 and adds the clear of section 5.4.
Driver software that reads a version of 0x21 or above may clear the
format-error count, and one that reads 0x20 must not rely on it.

STATUS is the reg_clk copy of a snapshot that the clk side sends whenever
it changes. Units completed counts units whose last tree word has been
offered on ``tree_data``, modulo 2^24. The format error count stops at
255. Both counts and the copy are cleared by a reset of reg_clk and kept
through a reset of clk. A write to STATUS clears the format error count
alone (section 5.4). A read whose ``reg_req`` rises 12 reg_clk cycles or
more after a count changes returns the new count or a later one.

5.2  Register port protocol
===========================

The port uses a four-phase request and acknowledge, synchronous to
reg_clk:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The engine raises ``reg_ack``. For a read, ``reg_rdata`` is valid, and
   holds its value, while ``reg_ack`` is high.
3. The host lowers ``reg_req``, and may change the other inputs from then.
4. The engine lowers ``reg_ack`` within two reg_clk cycles of ``reg_req``
   falling.

A new request may start only once ``reg_ack`` is low. Every access is
acknowledged, mapped or not. A write to PIC_SIZE, SPLIT_RULES, CONTROL or
a rate register is acknowledged only after the clk side has captured the
new configuration. While clk runs, in a clk reset or not, every access is
acknowledged within 16 reg_clk cycles of ``reg_req`` rising, or of edge 3
after ``reg_rst_n`` rises for a request raised before that edge.

clk may be stopped between units, once the last chroma beat has been
accepted. Reads and writes to STATUS are then acknowledged as usual, and a
write to PIC_SIZE, SPLIT_RULES, CONTROL or a rate register within 16
reg_clk cycles of clk running again.

5.3  When a configuration write takes effect
============================================

The clk side holds a copy of the whole configuration, ENABLE included.
Every write to PIC_SIZE, SPLIT_RULES, CONTROL or a rate register replaces
that copy in one piece with the current values of all these registers.
The engine takes the configuration at each unit header that it takes from
the record stream, and it takes a header only while its copy of ENABLE is
1. An idle engine with the banks free and ENABLE 1 takes a header at the
second clk edge after the west port accepts it, one edge later for each
non-empty record ahead of it in its beat. While ENABLE is 0 a header waits at the head of the staging FIFO, as it
does while the banks are owned, and the records behind it fill the FIFO
and then wait at the port. A unit whose header has been taken is completed
with the configuration taken at its header, whatever ENABLE or the other
registers become.

A write applies to every unit whose header is taken after the write's
``reg_ack`` has risen, and to no unit whose header was taken before
``reg_req`` rose. A header taken between those two points may see the
write or not. Because a header waits in the staging FIFO while the
previous unit owns the banks, the host cannot see when it is taken. A
write that must apply to unit k and not to unit k-1 is therefore made
after the first tree word of unit k-1 has appeared, and the header of
unit k is sent only after its acknowledge.

After ``reg_rst_n``, at power-on or alone, ENABLE is 0. The host programs
PIC_SIZE, SPLIT_RULES and the rates first and then writes CONTROL with
ENABLE = 1. No header is taken before ``reg_req`` of that write rises.
The clk side captures the write before ``reg_ack`` rises, so a waiting
header may be taken before the acknowledge, and every header taken sees
the whole programming. Headers may be sent at any time before, and they
wait.

While ENABLE is 1, each write takes effect on its own, so a unit whose
header is taken between two writes of a sequence sees the first and not
the second. A host that must keep units from seeing a mixed configuration
writes ENABLE = 0 first and waits for its acknowledge. Headers taken
before that acknowledge follow the rule above, and no later header is
taken. The host then programs the registers and writes ENABLE = 1.

5.4  Clearing the format-error count
====================================

A write to STATUS clears the format-error count, STATUS[31:24]. The
written data is ignored. The units-completed count, the configuration and
the rest of the engine are not touched, and ENABLE makes no difference.
The write is acknowledged at once, like a read, and does not wait for the
clear to reach the clk side.

The clear crosses to clk as a toggle. Each write flips a register at the
reg_clk edge that raises ``reg_ack``. The toggle passes a two-flop
synchronizer, and the clear acts at the third rising edge of clk counted
from the first edge that samples the new toggle value. That first edge is
the first clk edge after the reg_clk edge, or the next one where the
synchronizer's first stage misses the change, so the clear acts 2 to 3
clk periods after ``reg_ack`` rises, or 3 to 4 after a miss. The count
after that edge is 0.

The outcome for format errors around the clear is given below. An error
is counted at the clk edge at which the ingress takes the record that
makes it.

==============================================  ==============================================
Error counted                                   Outcome
==============================================  ==============================================
before ``reg_ack`` of the write rises           cleared
while the clear crosses, up to the edge before  cleared
the clear acts
at the edge at which the clear acts             cleared, as if counted before the clear
after that edge                                 counted from 0, and seen in STATUS
==============================================  ==============================================

A clear at a count of 0 leaves 0. A clear at 255 gives 0, and counting
starts again. Two writes to STATUS back to back are two clears, since
each flips the toggle and accesses are at least three reg_clk cycles
apart, and the second clears the errors counted since the first.

The cleared count reaches the reg_clk copy of STATUS by the status
snapshot of section 5.1. A snapshot already crossing when the clear acts
completes first and carries the old count, and the next one carries the
cleared count. A read of STATUS whose ``reg_req`` rises 12 reg_clk
cycles or more after ``reg_ack`` of the write rose returns the cleared
count, with any errors counted after the clear. A read before that may
return the old count. The bound allows for a snapshot that starts just
before the clear acts. Its request, the fall of its acknowledge and the
next snapshot's request each cross in two or three reg_clk edges, and
each capture or acknowledge takes one more.

A reset of clk alone does not touch the clear. Its register on the clk
side takes no reset, like the counts, so a clear in flight when the reset
starts still acts at its edge, and a write during the reset clears as
usual. A reset of reg_clk clears both counts in any case. It also returns
the toggle to 0, which the clk side can take as one more clear, and that
clear acts while the reset still holds the counts at 0. A write cut by
the reset is not acknowledged and must be repeated.

--------------------------------------------------------------------------
6  Requests that meet
--------------------------------------------------------------------------

The table below gives the outcome wherever two requests can meet on one
address or resource.

+------------------------------------+----------------------------------------------------------+
| Case                               | Outcome                                                  |
+====================================+==========================================================+
| Register write during a unit       | The unit in progress keeps the configuration taken at    |
|                                    | its header. The write takes effect at the next header    |
|                                    | taken (section 5.3).                                     |
+------------------------------------+----------------------------------------------------------+
| Header taken in the cycle that the | The header uses the configuration held before the        |
| clk side captures a write          | capture. The write's acknowledge comes later, so the     |
|                                    | host cannot tell the two orders apart.                   |
+------------------------------------+----------------------------------------------------------+
| Read of STATUS while a snapshot is | The read returns either the old or the new snapshot,     |
| crossing                           | never a mixture.                                         |
+------------------------------------+----------------------------------------------------------+
| Format error counted at the clk    | The error is cleared with the count (section 5.4).       |
| edge at which a clear acts         |                                                          |
+------------------------------------+----------------------------------------------------------+
| Write to STATUS while a snapshot   | The snapshot in flight carries the old count, and a read |
| is crossing                        | 12 reg_clk cycles after the write's acknowledge returns  |
|                                    | the cleared one (section 5.4).                           |
+------------------------------------+----------------------------------------------------------+
| Back-pressure on one east output   | Independent. Each port's valid and data follow its own   |
| while the other runs               | ready alone, and a stall on one port never holds a word  |
|                                    | offered on the other. The two ports are coupled only by  |
|                                    | unit order: the chroma of unit N starts after the last   |
|                                    | tree word of unit N has been offered, and the tree of    |
|                                    | unit N+1 starts after the last chroma beat of unit N has |
|                                    | been accepted. Between the last tree words of a unit and |
|                                    | its chroma beats the order is free.                      |
+------------------------------------+----------------------------------------------------------+
| Record for a bank that a lane is   | Cannot happen. The banks are written only while no unit  |
| reading                            | is being decided, so the record waits in the staging     |
|                                    | FIFO.                                                    |
+------------------------------------+----------------------------------------------------------+
| Next unit's header while the       | Waits in the staging FIFO until the last node of the     |
| current unit owns the banks        | current unit's tree has been read from the banks. Up to  |
|                                    | nine tree words of the current unit (eight queued and    |
|                                    | one offered) may then still be unsent, and they carry    |
|                                    | the current unit's position.                             |
+------------------------------------+----------------------------------------------------------+
| Word written twice by the source   | The last record wins. Within one beat the higher slot is |
|                                    | the later record.                                        |
+------------------------------------+----------------------------------------------------------+
| Two cost records of one beat in    | Written in turn, in slot order, while ``cin_ready`` is   |
| one bank                           | low.                                                     |
+------------------------------------+----------------------------------------------------------+
| Next unit's chroma or end record   | Waits in the staging FIFO, then at the port, until the   |
| while the current unit's chroma is | last chroma beat of the current unit is accepted. The    |
| being sent                         | next unit's cost phase closes, and its decision starts,  |
|                                    | only when its first chroma record is taken.              |
+------------------------------------+----------------------------------------------------------+
| Tree read by the writer and a bank | Cannot happen. The writer reads only after the decision, |
| write by the ingress               | and the ingress writes only after the last node of the   |
|                                    | tree has returned, when no tree read is in flight.       |
+------------------------------------+----------------------------------------------------------+
| Copy-select bits set by the walk   | Cannot happen. The next walk starts only after the last  |
| and read by chroma output          | chroma beat of the previous unit has been accepted.      |
+------------------------------------+----------------------------------------------------------+


--------------------------------------------------------------------------
7  Resets
--------------------------------------------------------------------------

7.1  Reset timing
=================

Each reset pin is synchronized to its own clock by two flops. The edges
below are the rising edges of that clock, counted from the first at which
the pin is low (edge 1).

- At edges 1 and 2 the ports of the domain work as usual. A tree word,
  chroma beat or acknowledge that is offered when the pin falls stays
  offered through both edges.
- From edge 3 the reset is in effect. No port of the domain takes a
  transfer at edge 3 or later, and after edge 3 ``cin_ready``,
  ``tree_valid`` and ``chroma_valid`` (clk) or ``reg_ack`` (reg_clk) are
  0. A tree word or chroma beat that the receiver takes at edge 3 belongs
  to the unit that the reset cuts.
- Counting again from the first edge at which the pin is high (edge 1),
  the reset is still in effect at edges 1 and 2, and the ports may raise
  ready and valid again after edge 3.

The pin must be held low for at least 4 cycles of its clock, with the
clock running. After either reset every control output is known (0 or 1)
from edge 3 on. At power-on both pins are low together, and ``rst_n``
must stay low until the reg_clk reset is in effect (edge 3 of
``reg_rst_n``), because the clk side's copy of ENABLE is cleared only by
the reg_clk reset.

The reset pins are asynchronous to their clocks. In mode ``func`` each
pin must reach the first flop of its synchronizer within 833 ps, with no
hold requirement, and its effect then follows the edges above. In mode
``shift`` the synchronizers are bypassed, so each pin acts directly on
every register of its domain. The tester then drives it like the other
south-edge pins, changing it between 0 and 5 ns after a rising edge of its
own clock.

7.2  Reset of clk alone
=======================

The effect of a clk reset on each interface is given below.

+------------------------------+----------------------------------------------------------+
| Interface                    | Effect                                                   |
+==============================+==========================================================+
| West input                   | ``cin_ready`` is 0 while the reset is in effect. Records |
|                              | already accepted, including those in the staging FIFO,   |
|                              | are lost. After the reset the ingress discards records   |
|                              | until a header, and counts them as one format error      |
|                              | (section 2.3). A header offered in the first cycle that  |
|                              | ``cin_ready`` is high is taken.                          |
+------------------------------+----------------------------------------------------------+
| East outputs                 | ``tree_valid`` and ``chroma_valid`` fall, even when a    |
|                              | word is held by back-pressure. That word is withdrawn    |
|                              | and the rest of the unit is not sent. The next unit      |
|                              | starts with its first-of-unit bits set.                  |
+------------------------------+----------------------------------------------------------+
| Register port                | Served as usual. The configuration handshake takes no    |
|                              | clk reset, so a write in flight is captured and          |
|                              | acknowledged as usual.                                   |
+------------------------------+----------------------------------------------------------+
| Configuration                | Kept, ENABLE included. The next header is taken with no  |
|                              | register write, and takes the configuration held before  |
|                              | the reset, or a later write.                             |
+------------------------------+----------------------------------------------------------+
| STATUS                       | Kept. Both counts go on through the reset, and the run   |
|                              | of records discarded after it adds 1 to the format error |
|                              | count. A clear in flight acts as usual (section 5.4).    |
+------------------------------+----------------------------------------------------------+

7.3  Reset of reg_clk alone
===========================

The effect of a reg_clk reset on each interface is given below.

+------------------------------+----------------------------------------------------------+
| Interface                    | Effect                                                   |
+==============================+==========================================================+
| Register port                | ``reg_ack`` is 0 and requests are not served while the   |
|                              | reset is in effect and until the defaults have been      |
|                              | transferred to the clk side. The transfer of defaults    |
|                              | starts only once the acknowledge of any interrupted      |
|                              | transfer has returned to 0. A request that is high when  |
|                              | this hold-off ends is then served as a new request, so a |
|                              | request raised in the first cycle after the reset is     |
|                              | answered after the hold-off.                             |
+------------------------------+----------------------------------------------------------+
| Registers                    | Return to their reset values. An access interrupted by   |
|                              | the reset has no effect and must be repeated.            |
+------------------------------+----------------------------------------------------------+
| Configuration                | The clk side's ENABLE returns to 0 within the bound      |
|                              | given below the table, and no header is taken after that |
|                              | until the host writes ENABLE = 1 again.                  |
|                              | The rest of the clk side's copy takes the defaults when  |
|                              | they cross. A unit whose header was taken before is      |
|                              | completed with the configuration taken at its header.    |
+------------------------------+----------------------------------------------------------+
| West and east ports          | Unaffected. A unit in progress is decided and sent with  |
|                              | the configuration taken at its header.                   |
+------------------------------+----------------------------------------------------------+
| STATUS                       | Both counts restart from 0 and STATUS reads 0. A clear   |
|                              | in flight has no further effect (section 5.4).           |
+------------------------------+----------------------------------------------------------+

The bound is counted in rising edges of clk, where edge 1 is the first
after edge 2 of ``reg_rst_n`` (section 7.1), at which the synchronized
reg_clk reset rises. A header can be taken up to edge 4, and no header is
taken from edge 5 on. Where the first synchronizer stage misses the rise,
each of these edges comes one later (5 and 6). A header accepted at the
west port is taken two edges later at the earliest, so a header accepted
at edge 2 (3) or earlier may be taken, and one accepted later waits for
ENABLE. A header taken within the bound is decided with the clk side's
copy held before the reset, which may include a write cut by the reset.
With the clock periods of the Sarissa-PDE Specification, section 6.1,
edge 6 comes before edge 3 of ``reg_rst_n``, so no header is taken once
the reg_clk reset is in effect at the register port.

A reset of both clocks returns the engine to its state after power-on,
except that the clk side keeps its copy of the configuration until the
defaults cross. No header is taken until the host has written ENABLE = 1
(section 5.3).


--------------------------------------------------------------------------
8  Scan
--------------------------------------------------------------------------

In mode ``func`` the host holds ``scan_en`` and ``scan_mode`` at 0. In
mode ``shift`` both are held at 1, both clocks run at 100 MHz, and
``scan_in[n]`` shifts chain n to ``scan_out[n]``. Each chain holds at most
400 flops of one clock domain and inverts, because the ASAP7 scan flop has
only an inverted output. With ``scan_mode`` at 1 the reset synchronizers
are bypassed, so each internal reset follows its pin (section 7.1). The
chains are stitched after placement, and ``scan_out`` is 0 in the RTL.
The chain lengths and domains of the placed layout are given in the
Sarissa-PDE Specification, section 6.6.
