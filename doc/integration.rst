.. ==========================================================================
.. integration.rst
.. Hand-off notes for integrating the Sarissa-PDE block
.. ==========================================================================

===============================
Sarissa-PDE Integration Notes
===============================

Sarissa-PDE is delivered as one flat hard block, ``sarissa``, in ASAP7.
The die is 251.64 by 125.82 um, with the long side east-west, and holds 20
SRAM macros and two cost lanes. It runs on two asynchronous clocks, the
core clock ``clk`` at 1.0 GHz and the register clock ``reg_clk`` at
100 MHz. Signals use M1 to M7, and M8 and M9 carry only power. Mode
decision drives the west edge, reconstruction takes the east edge, and the
host, scan, clocks and resets enter at the south edge. The function and
the ports are defined in the Sarissa-PDE Specification and the
Sarissa-PDE Interface. These notes give what the chip needs to place,
feed, clock, test and time the block.

Release 1.1 changes only the tree walk of the output writer, which now
issues its node reads ahead in pre-order (Sarissa-PDE Specification,
section 3.2). In the testbench of run 12, back-to-back trees of 511 nodes
take 7,655 cycles a unit at two lanes, under the 8,170 cycles that each
of two engines has for 7680x4320 at 30 fps, and the workload takes 6,354.
Release 1.0 took 8,675 and 6,558 (run 9).

Release 1.1 is pin-compatible with release 1.0 and takes its place at the
chip level unchanged. The outline, the macro placement, every signal and
supply pin, the power grid, the clocks and the modes are those of 1.0,
and the LEF abstract is the same file. The netlist, the Liberty models,
the SPEF, the written SDC and the scan chain map are new, and they must
be taken from release 1.1 together. The port protocols and the registers
are unchanged. Two things that the host can see have moved with the walk
(Sarissa-PDE Interface, sections 5.1 and 6): STATUS counts a unit once
its last tree word has been offered, and the next unit's header can be
taken while up to nine tree words of the current unit are still unsent.

Release 1.2 keeps the function, outline, macro placement, pins, power
grid, clocks and modes of release 1.1, and makes the layout a base for
late fixes by a change of metal alone (section 8). It replaces 1.1 at
the chip level like 1.1 replaced 1.0, with the same LEF abstract and new
netlist, Liberty models, SPEF, written SDC and scan chain map. The host
sees one change: the ID register reads 0x5350_2002 at two lanes, where
1.0 and 1.1 read 0x5350_0102 (Sarissa-PDE Interface, section 5.1).

Release 1.2.1 is a change of metal and vias alone on the layout of
release 1.2 (section 8). A write to STATUS clears the format-error count,
and the ID register reads 0x5350_2102, metal revision 1 (Sarissa-PDE
Interface, sections 5.1 and 5.4). The layers up to and including M1,
the outline, the pins and the LEF abstract are those of release 1.2. The
netlist, Liberty models, SPEF, written SDC and scan chain map are new,
and they must be taken from release 1.2.1 together.

The routed database of run 18 (commit 37ff818) gave SIGNOFF PASS in both
modes at the slow, typical and fast corners, and every figure below is
taken from that run, or from the project's own checks on its layout,
unless another is named. Release 1.2 was signed off by run 14 (commit
2484783), release 1.1 by run 12 (commit 7ba8299), and release 1.0 by run
9 (commit 2468efc).


--------------------------------------------------------------------------
1  Hand-off views
--------------------------------------------------------------------------

The views are written by ``make views`` from the routed database of the
change into ``build/views``. They are listed below with their sizes in
run 18. The LEF abstract is that of release 1.0 byte for byte (sha256
d1128575bc72).

=======================  ==========================================  ========  ==========================================
View                     File                                        Size      Note
=======================  ==========================================  ========  ==========================================
GDS                      ``sarissa.gds``                             87.2 MB   routed layout with the cells merged
LEF abstract             ``sarissa.lef``                             97.1 kB   pins, supply straps and obstructions
Netlist, routed          ``sarissa.v``                               7.6 MB    with scan chains, clock tree and buffers
Liberty model, SS        ``sarissa_SS.lib``                          1.5 MB    timing model of the block at SS
Liberty model, TT        ``sarissa_TT.lib``                          1.5 MB    timing model of the block at TT
Liberty model, FF        ``sarissa_FF.lib``                          1.5 MB    timing model of the block at FF
SPEF, SS, TT and FF      ``sarissa_SS.spef``, ``sarissa_TT.spef``,   73.8 MB   each, one extraction, see below
                         ``sarissa_FF.spef``
SDC, ``func``            ``sarissa_func.sdc``                        0.9 MB    functional mode
SDC, ``shift``           ``sarissa_shift.sdc``                       0.9 MB    scan shift mode
Spare-cell list          ``sarissa_spares.tsv``                      72 kB     every spare, its group and place (section 8)
Taken spares             ``build/eco/spares_taken.tsv``              1.7 kB    the 28 spares of release 1.2.1 (section 8.1)
Scan chain map           ``build/eco/scan_chains.tsv``               0.6 MB    written by the change (``make change``)
Bus plan                 Sarissa-PDE Bus Plan                                  every bus over 100 um
Power                    Sarissa-PDE Power Datasheet                           full load and idle, by unit and corner
=======================  ==========================================  ========  ==========================================

ASAP7 has one set of extraction rules, so the three SPEF files are
written from the same extraction and carry the same wires. The corners
differ only in their cell libraries. Each Liberty model is written in its
own session from the functional SDC without its ``set_driving_cell``
lines, because the model would otherwise count the driving cell of the
clock port into every arc. The SDC files are written by the timer at SS
from the source constraints, which count the port budgets from the mean
clock arrival at the port registers. The written copies give those
budgets as numbers against the clock pins of the port registers, so they
must be read with the routed netlist. The chain map lists, for each chain,
the position, instance, clock and capture edge of every scan flop.

1.1  View read-back check
=========================

This check times a top level that holds the block once, from the LEF
abstract and the Liberty model of each corner, and compares every port's
setup, hold and clock-to-output figures with the routed block timed flat
with its SPEF, in mode ``func``. The tolerance of 2 ps covers the
interpolation of the model's tables between their load points against
the exact load of flat timing. The results on the views of run 18 are
given below.

======  =====  ================  ==================  ==========
Corner  Ports  Values compared   Largest difference  Result
======  =====  ================  ==================  ==========
SS      607    1,160             0.68 ps             pass
TT      607    1,160             0.46 ps             pass
FF      607    1,160             0.29 ps             pass
======  =====  ================  ==================  ==========

The same check compares the abstract with the routed DEF: all 609 pins
agree in name, side, layer and shape, every routed shape lies under an
obstruction or a pin, and no signal layer is left open. The routed
netlist, which is the hand-off netlist, was proved equivalent to the RTL
of release 1.2.1 in mode ``func`` (``scan_en`` at 0, scan outputs left
out) by the sign-off. The project's own check proves it in two steps,
the RTL against its own synthesis and that netlist against the routed
one, because the routed netlist descends from the synthesis of release
1.2. A copy with the buffer of ``cin_ready`` turned into an inverter was
found not equivalent.

The models hold no hold arcs from ``rst_n``, ``reg_rst_n`` or the scan
inputs, because in mode ``func`` those paths carry hold exceptions, and
there is no model of mode ``shift``. The model's clock-to-output arcs
carry no OCV derate, so the chip must apply its own to them.


--------------------------------------------------------------------------
2  Outline, pins and layers
--------------------------------------------------------------------------

The die and the core of the routed layout are given below.

.. include:: generated/outline_core.rst

The macros stand in the north half: the staging macros as two columns at
the west, the eight banks in a row in the middle and the chroma macros as
two columns at the east. Their places are listed in the Sarissa-PDE
Specification, section 7.2. No pin is placed on the north edge, and the
floorplan places every signal pin at its release 1.0 position. The signal
pins of the LEF abstract are given below by side, and then by port, with
the range of their centres along the edge.

.. include:: generated/pins_sides.rst

.. include:: generated/pins_ports.rst

Signals of the block use M1 to M7 over the whole die, and its power mesh
covers M8 and M9, so no chip signal can be routed across the block. Data
ports are registered right behind each input pin and right before each
output pin, so only the wire from a pin to its register and the buffers
on it lie between the chip and the first flop.


--------------------------------------------------------------------------
3  Supplies and power
--------------------------------------------------------------------------

3.1  Nets and straps
====================

The block has one supply net, ``VDD`` (0.63 V at SS), and one ground net,
``VSS``. Both leave the block as M9 straps running north-south, as given
below. A ``VDD`` strap and the ``VSS`` strap beside it are 2.4 um apart.
The grid below M9 is described in the Sarissa-PDE Specification, section
7.5.

.. include:: generated/pins_supply.rst

3.2  Bump plan
==============

The block was analysed with each rail fed from its own 40 um bump grid.
The ``VDD`` grid is aligned 10 um south-west of the die centre, with bump
centres at x = 35.82 + 40 i and y = 12.91 + 40 j um. The ``VSS`` grid is
aligned 10 um north-east of it, at x = 15.82 + 40 i and y = 32.91 + 40 j
um. Each bump feeds the M9 straps of its rail that pass under its 16 um
pad, at points every 4 um along each strap. These feed points are the
power sources of the sign-off IR check. They are counted below by rail.

.. include:: generated/bumps_rails.rst

The feed points of each bump are given below. The chip's bumps must stand
on these grids, or the block's IR drop must be checked again with the
chip's bump plan.

.. include:: generated/bumps_points.rst

3.3  IR drop budget
===================

The static drop limit of the specification is 3% of 0.63 V, 18.9 mV on
each rail at SS. The block's drop is measured from ideal sources at its
feed points, so it leaves out the bumps, the package and any chip metal
above M9, whose drop adds to it. The block is signed off against the
whole 3%, and the chip's share is what the block leaves. The split on the
sign-off figures is given below.

==============================================  ========  ========
Part of the path                                VDD       VSS
==============================================  ========  ========
Block, feed points to cells (estimate)          7.65 mV   6.30 mV
Chip, supply to feed points, at most            11.25 mV  12.60 mV
Limit                                           18.90 mV  18.90 mV
==============================================  ========  ========

The block figures were taken in run 18 with the workload power of that
run, whose macro part comes from typical-only views, so they are
estimates. The chip's share shrinks or grows with them. Release 1.2 gave
7.66 mV and 6.30 mV (run 14), and release 1.0 left the chip 11.22 mV on
VDD and 12.58 mV on VSS (run 9), so a chip that meets the share of 1.0
also meets that of 1.2.1.

3.4  Power
==========

The sign-off of run 18 measured 71.2 mW at SS on the workload run, of
which 62.7 mW is macro power (an estimate) and 2.8 mW is leakage, the
leakage of the spare cells included. Idle standard-cell power is 5.87% of
full load at SS and 3.61% at TT, against the specification's limit of 15%
at SS (release 1.2, run 14: 71.2 mW, 5.83% and 3.57%). Power by unit, by
corner and at idle is given in the Sarissa-PDE Power Datasheet.


--------------------------------------------------------------------------
4  Clocks, resets and bring-up
--------------------------------------------------------------------------

4.1  Clocks
===========

The two clocks are asynchronous to each other, and the block crosses
between them only through its own synchronizers. The clocks are listed
below.

===========  ===========  ============  =========================================
Clock        ``func``     ``shift``     Uncertainty, setup and hold
===========  ===========  ============  =========================================
``clk``      1.0 ns       10 ns         30 ps and 8 ps, with 5% OCV
``reg_clk``  10 ns        10 ns         30 ps and 8 ps, with 5% OCV
===========  ===========  ============  =========================================

Each clock has its own tree inside the block, from its pin at the middle
of the south edge. The trees are rebuilt on every layout, so the
arrivals of each release differ slightly from those before it. Release
1.2.1 keeps the trees of release 1.2 and hangs its four new flops on
existing leaf nets. The sign-off of run 18 measured the figures below at
SS, with those of runs 12 and 14 beside them.

==================================  ================  ================  ================
Figure at SS                        Run 12 (1.1)      Run 14 (1.2)      Run 18 (1.2.1)
==================================  ================  ================  ================
``clk`` latency                     243.4 ps          252.5 ps          252.5 ps
``reg_clk`` latency                 188.1 ps          190.1 ps          190.1 ps
Clock skew                          24.2 ps           28.0 ps           28.0 ps
Skew among the port registers       14.6 ps           14.1 ps           14.1 ps
==================================  ================  ================  ================

The Liberty models carry the arrivals of each corner, so the chip must
time the block with the models of release 1.2.1. The chip clocks the
block's neighbours so that their registers meet the port budgets of
section 7 against these arrivals.

4.2  Resets
===========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous to their clocks, and each
passes a two-flop synchronizer inside the block. A reset must be held low
for at least 4 cycles of its own clock with the clock running, because
the scan flops have no asynchronous reset. In mode ``func`` the wire from
each pin to its synchronizer is held within 1 ns inside the block, and
the chip's reset needs no timing to either clock. In mode ``shift`` the
synchronizers are bypassed, and each reset pin is timed like the other
south pins. The edge-by-edge behaviour at the ports is given in the
Sarissa-PDE Interface, section 7. What a reset of each domain does is
summarized below.

===========================  ===========================================================
Reset                        Effect
===========================  ===========================================================
``rst_n`` alone              clears the engine and drops every ready and valid. The
                             unit in flight is lost on both sides. The registers and
                             the configuration, ENABLE included, are kept, and the
                             next complete unit is decided with no register write.
``reg_rst_n`` alone          returns the registers to their defaults, with ENABLE at
                             0, and holds the register port off until the defaults
                             have crossed to the clk side. A unit whose header was
                             taken is completed. No later header is taken until the
                             host writes ENABLE = 1 again.
Both                         the state after power-on, brought up as in section 4.3
===========================  ===========================================================

4.3  Bring-up
=============

After power-on, or after a reset of both domains, the block is brought up
in the order below (Sarissa-PDE Interface, sections 5.3 and 7.1).

1. Hold ``scan_en`` and ``scan_mode`` at 0 and run both clocks.
2. Pull ``rst_n`` and ``reg_rst_n`` low together. Hold each low for at
   least 4 cycles of its own clock, and hold ``rst_n`` low until the
   ``reg_clk`` reset is in effect (the third ``reg_clk`` edge after
   ``reg_rst_n`` fell), because the clk side's copy of ENABLE is cleared
   only by the ``reg_clk`` reset. Then release both.
3. Program PIC_SIZE, SPLIT_RULES and the rate registers. Every access is
   acknowledged, and the port answers the first one only after the
   defaults have crossed to the clk side.
4. Write CONTROL with ENABLE = 1 and wait for its acknowledge. No header
   is taken before that acknowledge, and every header taken after it sees
   the whole configuration. Units may be sent earlier, and they wait in
   the staging FIFO and then at the port.

To change the configuration between units without a unit seeing part of
it, the host writes ENABLE = 0, waits for its acknowledge, programs the
registers and writes ENABLE = 1 again.


--------------------------------------------------------------------------
5  Scan
--------------------------------------------------------------------------

The block has full scan in 32 chains, each in one clock domain, stitched
by location after placement. ``scan_in[n]`` feeds chain n and
``scan_out[n]`` returns it. In release 1.2.1, 29 chains of 294 to 297
flops hold the clk domain and 3 chains of 270 or 271 the reg_clk domain
(Sarissa-PDE Specification, section 6.6), so a full load takes 297 shift
cycles, 2.97 us at 100 MHz. The chains are those of release 1.2 with the
four spare flops of the change spliced into chains 22, 23 and 24, which
gives 9,350 scan flops, and the other 136 spare flops are on no chain.
The test program must be generated again from the chain map of release
1.2.1.

The scan flop of the kit has only an inverted output, and each flop feeds
the next from it, so the chains invert. The polarity at ``scan_out``
follows from the chain length and the cells on the chain, and the test
program must take it from the netlist. The scan ports are used as
follows.

==============  ===========  =============  ===================================================
Port            ``func``     ``shift``      Function
==============  ===========  =============  ===================================================
``scan_en``     0            1              selects the chain at every scan flop and opens
                                            every clock gate
``scan_mode``   0            1              bypasses both reset synchronizers, so each reset
                                            pin acts directly on its domain
``scan_in``     don't care   chain inputs   timed at 5 ns against both clocks in ``shift``
``scan_out``    don't care   chain outputs  timed at 5 ns against both clocks in ``shift``
==============  ===========  =============  ===================================================

Shift runs at 100 MHz on both clocks. Capture (``scan_mode`` at 1 and
``scan_en`` at 0) is not a mode of the specification's limits, so the
sign-off command does not time it. The project times it with the shift
constraints and ``scan_en`` at 0 (both clocks at 10 ns, the reset
synchronizers bypassed, the clock gates on their functional enables) on
the routed netlist: run 18 gave +779.4 ps of setup slack at SS and +6.2
ps of hold slack at FF. The chip's own test timing, its tester skews and
any capture at a faster clock are not covered.

5.1  Scan capture check
=======================

This check loads seeded values through every chain of the routed netlist,
pulses one capture edge of each clock with ``scan_en`` at 0, unloads the
chains and compares every flop with the value at its data input before
the edge. It runs twice, with the resets released (functional pattern)
and with both held low through the scan bypass (reset pattern). The
results on the routed netlist of run 18 are given below.

==========  =======  ======  =====  =======  =====  ======
Pattern     Clock    Chains  Flops  Clocked  Held   Failed
==========  =======  ======  =====  =======  =====  ======
functional  clk      29      8,538  7,851    687    0
functional  reg_clk  3       812    93       719    0
reset       clk      29      8,538  7,164    1,374  0
reset       reg_clk  3       812    812      0      0
==========  =======  ======  =====  =======  =====  ======

A held flop gets no capture edge, because the functional enable of its
clock gate is off in the loaded state, and it must keep its value.


--------------------------------------------------------------------------
6  Register port
--------------------------------------------------------------------------

The host reaches the registers through a four-phase request and
acknowledge on ``reg_clk``, with a 16-bit byte address and 32-bit data.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` with ``reg_rdata``
valid for a read, the host lowers ``reg_req``, and the block lowers
``reg_ack``. While ``clk`` runs, every access is acknowledged within 16
``reg_clk`` cycles. A write to PIC_SIZE, SPLIT_RULES, CONTROL or a rate
register is acknowledged only once the clk side has captured it, so it
applies to every unit whose header is taken after the acknowledge. The
register map and the full protocol are in the Sarissa-PDE Interface,
section 5.


--------------------------------------------------------------------------
7  Port timing budgets
--------------------------------------------------------------------------

The port delays of the constraints are the chip's share of each period,
counted from the mean clock arrival at the block's port registers. The
budgets, drivers and loads, and the part of each period left inside the
block, are given in the Sarissa-PDE Specification, section 7.4.

Every minimum delay is 0. An input may change from the clock edge at the
port registers on, but not before it, and an output may change from that
edge on. The functional ports keep the same budgets in mode ``shift``. In
mode ``func`` the scan ports are bounded by 5 ns from pin to register and
register to pin, without a clock. The reset pins are covered in section
4.2.


--------------------------------------------------------------------------
8  Spare cells and metal-only changes
--------------------------------------------------------------------------

From release 1.2 on, a late fix of the block can be made by a change of
metal and vias alone, so the chip keeps its base masks. The layout holds
70 groups of 14 spare cells, placed by the plan of the Sarissa-PDE
Specification, section 7.7, so that every placed cell has a full group
within 25 um. A group holds a NAND2, a NOR2, an AOI21, an OAI21, an XOR2,
an AO22 that serves as the 2:1 mux with one of the group's inverters on
its select, INVx1 and INVx4, BUFx2 and BUFx4, two SDFHx1 scan flops of
the kind that the design's registers use, and a tie-high and a tie-low
cell, all RVT. The register block, the configuration crossing and the
output writer, which hold the logic that a host sees, have groups at
half the spacing. The spares take 128.8 um2, 1.56% of the placed
standard-cell area, and every spare is fixed.

The inputs of every spare are tied to its group's tie cells and its
outputs are open. The spare flops have clock, data, scan enable and scan
input tied low, so they are on no clock net and in no scan chain, and
the chain map and the test program do not change when only spare gates
are taken.
``make views`` writes the list of spares, ``sarissa_spares.tsv``, with
the instance, kind, cell, group, place and orientation of each, and the
centre of its group. A change that takes a spare flop must add it to a
chain, or the chip's scan test will not reach it.

The ID register's metal revision (Sarissa-PDE Interface, section 5.1)
is set by four tie cells fixed in one row at x = 199.4 to 200.7 um, y =
11.88 um, each with a spare tie cell of the other level beside it. A
metal-only release moves the bits that it needs, so that software can
tell it apart. The layers up to and including M1 of release 1.2 are
recorded as a digest of each layer merged, as its mask prints it, and a
change that keeps them reproduces the digest. The way a metal-only change
is built and checked is given in the run record of release 1.2, section
4.

8.1  Release 1.2.1
==================

Release 1.2.1 is the first metal-only change of release 1.2. It takes 28
spares: 27 in groups 18, 21, 31, 58 and 67, which stand beside the
register block and the crossing, and the spare tie beside the strap of
metal revision bit 0. They make the STATUS write decode, the clear
toggle and its two-flop synchronizer into clk, the edge register, the
clear pulse, and nine AND gates on the format-error count and its clock
gate. No cell is added, removed, moved or resized, and the 58 nets that
the change touches are routed again on M2 to M7. The taken spares are
listed by group in the Sarissa-PDE Specification, section 7.7, and the
behaviour that the host sees is given in the Sarissa-PDE Interface,
section 5.4.

The masks of release 1.2.1 are given below. The GDS matches the digest
of release 1.2, taken on each layer merged, on all 43 layers up to and
including M1 (7,026,098 merged shapes).

==============================================  ==========================
Layers                                          Masks of release 1.2.1
==============================================  ==========================
The 43 layers up to and including M1            those of release 1.2
V1 and every metal and via layer above it       new
==============================================  ==========================

The LEF abstract is unchanged, and the pin check finds all 607 signal
pins at their release 1.0 places. After the change 65 of the 70 groups
are full, and the farthest placed cell lies 29.62 um from a full group
(``FILLER_65_3385``, from group 16), where release 1.2 had 24.0 um. A
second change can still use the cells left in the five groups that 1.2.1
took. The revision check passes on the routed netlist at metal revision
1 and fails at metal revision 0, that of release 1.2 (ID 0x5350_2002).

8.2  Building releases 1.2 and 1.2.1
====================================

Make builds release 1.2.1 from its own checkout in two stages. It first
builds the base, which is the layout of release 1.2. Release 1.2's RTL
and constraints are recovered by taking the change's patches
(``eco/status_clear.patch`` and ``eco/status_clear_constraints.patch``)
out of copies of ``rtl/`` and ``constraints/``. Each copy is held to a
committed digest of release 1.2's files, and the base's routed DEF is
held to that of run 14 (``flow/base_def_release_1_2.sha256``). The
change, ``eco/status_clear.tcl``, then edits the base's routed database,
and the flow's final report and GDS merge finish it in ``build/eco``,
from which the views are written. Release 1.2 itself is built from its
release commit, 3a9ed41.


--------------------------------------------------------------------------
9  Estimates and known limits
--------------------------------------------------------------------------

The SRAM macros have typical-only Liberty views, so the figures below are
estimates, at every corner:

- the timing of every path into or out of a macro, which carries the 10%
  derate that the sign-off applies to the macros in both modes
- the macro arcs of the Liberty models
- the macro power (62.7 of the 71.2 mW of section 3.4)
- the static IR drop of section 3.3, which rests on that power

The other limits of this hand-off are listed below.

- The DRC deck of the sign-off ran on a sample of 68 of the die's 338
  windows. The SRAM macros are black boxes in DRC and LVS.
- Capture is timed and simulated by the project's own checks only, for
  one edge at 10 ns (section 5).
- The long buses are routed on M2 to M7, not only on the upper layers
  that the plan named (Sarissa-PDE Bus Plan, section 3).
- Lane counts other than two were simulated but not laid out.
- The periods of releases 1.1 to 1.2.1 were measured at two lanes only.
- Eleven spare groups stand in macro pin channels (section 8), and after
  release 1.2.1 a cell can lie up to 29.62 um from a full group, beyond
  the 25 um of the spare plan (section 8.1).
- The sign-off's frozen check counts one added cell in release 1.2.1 and
  names none, even with ``-v`` (run 21), although the 142,759 components
  of its DEF equal those of release 1.2 in name, cell and place, and the
  netlists that the check writes hold the same 133,258 instances.
- ``tree_ready`` is held low during a deep walk only in three runs of the
  walk's extra bench (Run record: deep-tree period and the walk, section
  3).
