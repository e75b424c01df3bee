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
core clock ``clk`` at 1.2 GHz (833 ps) and the register clock ``reg_clk``
at 100 MHz. Signals use M1 to M7, and M8 and M9 carry only power. Mode
decision drives the west edge, reconstruction takes the east edge, and the
host, scan, clocks and resets enter at the south edge. The function and
the ports are defined in the Sarissa-PDE Specification and the
Sarissa-PDE Interface. These notes give what the chip needs to place,
feed, clock, test and time the block.

Release 1.4 is the 1.2 GHz grade of release 1.3 with its standard-cell
power recovered (Sarissa-PDE Specification, section 11). Its function,
outline, macros, pins, clk period of 833 ps and LEF abstract are those
of release 1.3, and the abstract is still the file of release 1.0. It is
built as a new base, base revision 4 at metal revision 0, so the ID
register reads 0x5350_4002. Every mask is new, because the Vt recovery
changes the implant layers of thousands of cells and the clock gates
move cells on every layer, so the chip must take all masks from release
1.4, with its netlist, Liberty models at 1.2 GHz, SPEF, written SDC,
scan chain map and spare list together. The protocol at the pins is
unchanged, and the ports show the same transfers in the same cycles as
release 1.3 in all 12 bench runs, ID reads apart (Sarissa-PDE
Verification Plan, section 1.9). The figures below that name release
1.3 or an earlier run describe release 1.3 and are kept for comparison
where release 1.4 gives no figure of its own.

Release 1.4 was signed off by run 51 (commit 2575ad7): ``make signoff``
passed every own check and the sign-off command gave SIGNOFF PASS in
both modes at the slow, typical and fast corners. Its release run, run
52 on commit b8fc4c3, rebuilt the same routed layout byte for byte from
a clean checkout with an empty ``HOME`` and gave SIGNOFF PASS with the
lock check passed and the record check 23 of 23 against run 51. Setup at
SS in ``func`` is +51.3 ps, from ``chroma_ready`` into the chroma data
registers of the output writer, hold at FF is +6.8 ps in both modes, and
the worst hold into a macro input is 25.9 ps at FF. Its power is given
in the Sarissa-PDE Power Datasheet.

The constraints of both modes bound the synchronized reg_clk reset,
which crosses into the status reset synchronizer on clk, like every
other crossing path (section 4.1). The layout and masks are those of
release 1.4, signed off under these constraints. Run 54 (commit c1a7d03)
rebuilt them byte for byte and passed every own check, run 55 gave
SIGNOFF PASS with the same timing, power and layout figures, and the
release run, run 56
on commit 8be9934, gave SIGNOFF PASS with 29 checks from a clean
checkout, with the lock check passed, the record check 23 of 23 against
run 55 and the delivered DEF cd9e9437ef29. The written SDC of both
modes and the Liberty models are written from these constraints, so the
chip takes every view from a build of this checkout.

Release 1.3 is the 1.2 GHz grade of the block (Sarissa-PDE
Specification, section 10). Its function, outline, macros, pins and LEF
abstract are those of release 1.2.1, and the abstract is still the file
of release 1.0. It is built as a new base, base revision 3 at metal
revision 0, so the ID register reads 0x5350_3002 (Sarissa-PDE Interface,
section 5.1). Every mask is new and no layer is kept from release 1.2.1,
so the chip must take all of them from release 1.3. The netlist, the
Liberty models, the SPEF, the written SDC, the scan chain map and the
spare list are new as well, and they must be taken from release 1.3
together. Inside the block, the tree port now takes its word from an
output stage with a port register and a one-word skid, and the clock
gate of the west port registers opens on the registered ``cin_ready``.
The protocol at the pins is unchanged. In run 39 the port comparison
found the same transfers in the same cycles as release 1.2.1 in all 12
bench runs, ID reads apart (Sarissa-PDE Verification Plan, section 1.9).

Release 1.1 changes only the tree walk of the output writer, which now
issues its node reads ahead in pre-order (Sarissa-PDE Specification,
section 3.2). In the testbench of run 12, back-to-back trees of 511 nodes
take 7,655 cycles a unit at two lanes, under the 8,170 cycles that each
of two engines has for 7680x4320 at 30 fps, and the workload takes 6,354.
Release 1.0 took 8,675 and 6,558 (run 9).

Release 1.1 is pin-compatible with release 1.0 and takes its place at the
chip level unchanged. The outline, the macro placement, every signal and
supply pin, the power grid, the clocks and the modes are those of 1.0,
and the LEF abstract is the same file. The port protocols and the
registers are unchanged. Two things that the host can see have moved with
the walk (Sarissa-PDE Interface, sections 5.1 and 6): STATUS counts a
unit once its last tree word has been offered, and the next unit's header
can be taken while up to nine tree words of the current unit are still
unsent.

Release 1.2 keeps the function, outline, macro placement, pins, power
grid, clocks and modes of release 1.1, and makes the layout a base for
late fixes by a change of metal alone. The host sees one change: the ID
register reads 0x5350_2002 at two lanes, where 1.0 and 1.1 read
0x5350_0102 (Sarissa-PDE Interface, section 5.1). Release 1.2.1 is a
change of metal and vias alone on the layout of release 1.2 (Run record:
release 1.2.1, runs 18 to 20). A write to STATUS clears the format-error
count, and the ID register reads 0x5350_2102, metal revision 1
(Sarissa-PDE Interface, sections 5.1 and 5.4). Release 1.3 keeps this
function.

Release 1.3 was signed off by run 41 (commit 74df3be): ``make signoff``
passed every own check and the sign-off command gave SIGNOFF PASS in
both modes at the slow, typical and fast corners. Its release run, run
42 on commit 82d7d0e, rebuilt the same routed layout from a clean
checkout and gave SIGNOFF PASS with the record check 23 of 23. Its layout is that of
run 39 (commit 67afb37) with one east port clock buffer, the BUFx2 of
the chroma accept counters' leaf, made a BUFx4 by the closing stage
(section 4.1). Every figure below is taken from run 39, or from the
project's own checks in that run, unless run 41 or another run is
named. Run 39 failed the sign-off clock check on that buffer's skew, and
in run 41 only the clock arrivals of those 16 registers, setup at SS
(+44.9 ps) and the wire length (496,993 um) changed among the figures
given here. Release 1.2.1 was
signed off by run 18 (commit 37ff818), release 1.2 by run 14 (commit
2484783), release 1.1 by run 12 (commit 7ba8299), and release 1.0 by run
9 (commit 2468efc).


--------------------------------------------------------------------------
1  Hand-off views
--------------------------------------------------------------------------

The views are written by ``make views`` into ``build/views`` from the
delivered layout in ``build/final``, which the closing and Vt recovery
stages make from the flow's routed layout (section 8.1). They are listed
below with their sizes in run 52. The LEF abstract is that of release
1.0 byte for byte (sha256 d1128575bc72).

=======================  ==========================================  ========  ==========================================
View                     File                                        Size      Note
=======================  ==========================================  ========  ==========================================
GDS                      ``sarissa.gds``                             85.9 MB   routed layout with the cells merged
LEF abstract             ``sarissa.lef``                             97.1 kB   pins, supply straps and obstructions
Netlist, routed          ``sarissa.v``                               7.4 MB    with scan chains, clock tree and buffers
Liberty model, SS        ``sarissa_SS.lib``                          1.5 MB    timing model of the block at SS
Liberty model, TT        ``sarissa_TT.lib``                          1.6 MB    timing model of the block at TT
Liberty model, FF        ``sarissa_FF.lib``                          1.6 MB    timing model of the block at FF
SPEF, SS, TT and FF      ``sarissa_SS.spef``, ``sarissa_TT.spef``,   73.8 MB   each, one extraction, see below
                         ``sarissa_FF.spef``
SDC, ``func``            ``sarissa_func.sdc``                        0.9 MB    functional mode, ``clk`` at 833 ps
SDC, ``shift``           ``sarissa_shift.sdc``                       0.9 MB    scan shift mode
Spare-cell list          ``sarissa_spares.tsv``                      108.1 kB  every spare, its group and place (section 8)
Scan chain map           ``build/final/scan_chains.tsv``             0.6 MB    written by the flow's scan stitching
Bus plan                 Sarissa-PDE Bus Plan                                  every bus over 100 um
Power                    Sarissa-PDE Power Datasheet                           full load and idle, by unit and corner
=======================  ==========================================  ========  ==========================================

ASAP7 has one set of extraction rules, so the three SPEF files are
written from the same extraction and carry the same wires. The corners
differ only in their cell libraries. Each Liberty model is written in its
own session from the functional SDC, with ``clk`` at 833 ps, without its
``set_driving_cell`` lines, because the model would otherwise count the
driving cell of the clock port into every arc. The SDC files are written
by the timer at SS from the source constraints, which count the port
budgets from the mean clock arrival at the port registers. The written
copies give those budgets as numbers against the clock pins of the port
registers, so they must be read with the routed netlist. The chain map
lists, for each chain, the position, instance, clock and capture edge of
every scan flop.

1.1  View read-back check
=========================

This check times a top level that holds the block once, from the LEF
abstract and the Liberty model of each corner, and compares every port's
setup, hold and clock-to-output figures with the routed block timed flat
with its SPEF, in mode ``func``. The tolerance of 2 ps covers the
interpolation of the model's tables between their load points against
the exact load of flat timing. The results on the views of run 39 are
given below.

======  =====  ================  ==================  ==========
Corner  Ports  Values compared   Largest difference  Result
======  =====  ================  ==================  ==========
SS      607    1,160             0.53 ps             pass
TT      607    1,160             0.46 ps             pass
FF      607    1,160             0.31 ps             pass
======  =====  ================  ==================  ==========

The same check compares the abstract with the routed DEF: all 609 pins
agree in name, side, layer and shape, every routed shape lies under an
obstruction or a pin, and no signal layer is left open. The routed
netlist, which is the hand-off netlist, was proved equivalent to the RTL
of release 1.3 in mode ``func`` (``scan_en`` at 0, scan outputs left
out) by the sign-off, on all 228 compared outputs and the next states of
all 9,418 registers. The project's own checks prove it equivalent to the
netlist of synthesis, and the placed netlist equivalent to the RTL. A
copy with the buffer of ``cin_ready`` turned into an inverter was found
not equivalent.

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
Block, feed points to cells (estimate)          8.40 mV   6.91 mV
Chip, supply to feed points, at most            10.50 mV  11.99 mV
Limit                                           18.90 mV  18.90 mV
==============================================  ========  ========

The block figures were taken in run 39 with the workload power of that
run, whose macro part comes from typical-only views, so they are
estimates. The chip's share shrinks or grows with them. Release 1.2.1
gave 7.65 mV and 6.30 mV (run 18), so the chip's share of release 1.3 is
0.75 mV smaller on VDD and 0.61 mV smaller on VSS. A chip that was
checked against the share of release 1.2.1, or of release 1.0, must be
checked again against these figures.

3.4  Power
==========

The sign-off of run 39 measured 78.4 mW at SS on the workload run, of
which 67.2 mW is macro power (an estimate) and 3.2 mW is leakage, the
leakage of the spare cells included. The project's own idle check, with
routed parasitics, puts idle standard-cell power at 11.83% of full load
at SS and 7.80% at TT, against the specification's limit of 15% at SS
(release 1.2.1, run 18: 71.2 mW, 5.87% and 3.61%). The tables of the
Sarissa-PDE Power Datasheet, by unit, by corner and at idle, are still
those of release 1.2.1 (run 18).


--------------------------------------------------------------------------
4  Clocks, resets and bring-up
--------------------------------------------------------------------------

4.1  Clocks
===========

The two clocks are asynchronous to each other, and the block crosses
between them only through its own synchronizers. Every register path
between them (the configuration and status data, the handshakes, the
clear toggle and the synchronized reg_clk reset into the status reset
synchronizer) is bounded in the block's SDC by a maximum delay of one
clk period, 833 ps, without clock latency, and has no hold check. The
written SDC carries these bounds. Asynchronous clock groups in the chip's
SDC would remove them, so the chip keeps the bounds in their place. The
clocks are listed below.

===========  ===========  ============  =========================================
Clock        ``func``     ``shift``     Uncertainty, setup and hold
===========  ===========  ============  =========================================
``clk``      833 ps       10 ns         30 ps and 8 ps, with 5% OCV
``reg_clk``  10 ns        10 ns         30 ps and 8 ps, with 5% OCV
===========  ===========  ============  =========================================

Each clock has its own tree inside the block, from its pin at the middle
of the south edge. The trees are built anew on every base, so the
arrivals of release 1.3 differ from those of release 1.2.1. The registers
that take ``tree_ready`` or ``chroma_ready`` (the tree port register and
its skid, the chroma port register and the chroma accept counters) are
clocked through one BUFx2 (RVT) after their leaf net. The buffer moves
them later than the rest of the tree, because the budget of the readies
counts from the mean arrival and these registers would otherwise be
clocked well before it. The sign-off of run 39 measured the figures below
at SS, with those of runs 12, 14 and 18 beside them.

==================================  ================  ================  ================  ================
Figure at SS                        Run 12 (1.1)      Run 14 (1.2)      Run 18 (1.2.1)    Run 39 (1.3)
==================================  ================  ================  ================  ================
``clk`` latency                     243.4 ps          252.5 ps          252.5 ps          248.7 ps
``reg_clk`` latency                 188.1 ps          190.1 ps          190.1 ps          194.6 ps
Clock skew                          24.2 ps           28.0 ps           28.0 ps           57.1 ps
Skew among the port registers       14.6 ps           14.1 ps           14.1 ps           44.7 ps
==================================  ================  ================  ================  ================

The sign-off bounds the skew among the ``clk`` port registers at 5% of
the period, 41.65 ps. At every corner the latest of them is
``u_output_writer.accept_tile[1]``, one of the chroma accept counters.
At SS it is clocked at 293.4 ps against a mean of 248.7 ps. The skew is
therefore 44.7 ps, and 16 of the 477 port registers stand beyond the
bound. This is the item that failed the sign-off of run 39. At TT and FF
the skew is 29.7 ps and 21.5 ps, within the bound. In run 41 the closing
stage gives the clock buffer of that leaf a BUFx4, and the skew at SS is
41.3 ps, with ``u_output_writer.u_tree_stage.port_data[16]`` at 290.0 ps
the latest and none of the 477 beyond the bound (28.6 ps at TT, 21.3 ps
at FF). The Liberty models
carry the arrivals of each corner, so the chip must time the block with
the models of release 1.3. The chip clocks the block's neighbours so
that their registers meet the port budgets of section 7 against these
arrivals.

4.2  Resets
===========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous to their clocks, and each
passes a two-flop synchronizer inside the block. A reset must be held low
for at least 4 cycles of its own clock with the clock running, because
the scan flops have no asynchronous reset. In mode ``func`` the wire from
each pin to its synchronizer is held within one ``clk`` period (833 ps)
inside the block, and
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
``scan_out[n]`` returns it. In release 1.3, 29 chains of 296 or 297
flops hold the clk domain and 3 chains of 270 or 271 the reg_clk domain
(Sarissa-PDE Specification, section 6.6), so a full load takes 297 shift
cycles, 2.97 us at 100 MHz. The chains are stitched anew on the layout of
release 1.3 and hold 9,415 scan flops, and the shift simulation of run
39 passed through all 32 of them. The spare flops are on no chain. The
test program must be generated again from the chain map of release 1.3.

The first stage of a synchronizer is kept inside its chain, because the
sign-off's crossing check requires such a stage to feed one flop of its
own clock and nothing else. Run 36 ended chain 21 on the first stage of
the status reset synchronizer and failed that item, and the stitching
was changed for it (commit a304983). The crossing check of run 39 passed
all ten of its items.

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
the routed netlist: run 39 gave +543.0 ps of setup slack at SS and +6.2
ps of hold slack at FF. The chip's own test timing, its tester skews and
any capture at a faster clock are not covered.

5.1  Scan capture check
=======================

This check loads seeded values through every chain of the routed netlist,
pulses one capture edge of each clock with ``scan_en`` at 0, unloads the
chains and compares every flop with the value at its data input before
the edge. It runs twice, with the resets released (functional pattern)
and with both held low through the scan bypass (reset pattern). The
results on the routed netlist of run 39 are given below.

==========  =======  ======  =====  =======  =====  ======
Pattern     Clock    Chains  Flops  Clocked  Held   Failed
==========  =======  ======  =====  =======  =====  ======
functional  clk      29      8,603  8,570    33     0
functional  reg_clk  3       812    93       719    0
reset       clk      29      8,603  7,916    687    0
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

Release 1.3 is a new base, and every layer of its layout is new. A late
fix of it can be made by a change of metal and vias alone, so that the
chip keeps the base masks of release 1.3. The layout holds 96 groups of
14 spare cells, placed anew by the plan of the Sarissa-PDE
Specification, sections 7.7 and 10.4, so that every placed cell has a
full group within 25 um. A group holds a NAND2, a NOR2, an AOI21, an
OAI21, an XOR2, an AO22 that serves as the 2:1 mux with one of the
group's inverters on its select, INVx1 and INVx4, BUFx2 and BUFx4, two
SDFHx1 scan flops of the kind that the design's registers use, and a
tie-high and a tie-low cell, all RVT. The groups are counted below by
the rule that placed them.

==========================================  =====
Groups                                      Count
==========================================  =====
On the lattice                              27
In lattice gaps                             21
In macro pin channels                       10
By the logic that the host sees             38
In all                                      96
==========================================  =====

The register block and the reg_clk registers of the crossing are held in
a placement region beside their south pins. In the south band of that
region, from y = 2 to 22 um and from x = 175 um to the edge of the core,
where the register port and the crossing sit, the groups stand at a
quarter of the lattice pitch. They stand at a third of the pitch in the
rest of the region, and at half the pitch in the region of the output
writer. The spares are 1,348 cells with the four strap ties, 176.5 um2
or 2.10% of the standard-cell area without fill and tap cells, and every
spare is fixed.

The spare check of run 39 finds all 96 groups full and the farthest
placed cell 24.00 um from a full group. With the five groups nearest the
clear toggle of the STATUS write taken out (groups 32, 68, 70, 72 and
75), as a change of the host-visible logic like that of release 1.2.1
would take them, the farthest placed cell still lies 24.00 um from a
full group, within the 25 um of the plan. The quarter-pitch band was
added for this case (commits e9ceb75 and 4752b3e), because run 38 (commit
f6d328c), with the whole region at a third of the pitch, left a cell
30.89 um from a full group once those five groups were taken.

The spare check also runs a fault case, which takes the 12 groups
nearest the toggle and must then find cells beyond 25 um. In run 39 the
farthest placed cell stayed 24.00 um from a full group with those 12
groups taken, so the fault case found nothing and failed. This is the
own check that stopped ``make signoff`` in run 39. The fault case now
takes 30 groups (commit 769ca02), which leave 2,436 cells out of reach,
and it failed as it must in run 41.

Ten groups stand in macro pin channels, where the buses meet the macros
and the repair puts the hold buffers of the macro inputs. The plan keeps
spares out of these channels, but a channel is closed at one end and
deeper than a group outside it can reach. Without these groups the inner
cells of each channel would lie beyond 25 um of a full group
(Sarissa-PDE Specification, section 10.4).

The inputs of every spare are tied to its group's tie cells and its
outputs are open. The spare flops have clock, data, scan enable and scan
input tied low, so they are on no clock net and in no scan chain, and
the chain map and the test program do not change when only spare gates
are taken. ``make views`` writes the list of spares,
``sarissa_spares.tsv``, with the instance, kind, cell, group, place and
orientation of each, and the centre of its group. A change that takes a
spare flop must add it to a chain, or the chip's scan test will not
reach it.

The ID register's metal revision (Sarissa-PDE Interface, section 5.1) is
set by four tie-low cells fixed in one row at y = 11.88 um, from x =
199.37 to 200.34 um, each with a spare tie-high cell beside it
(``spare_strap0_tiehi`` and so on). Release 1.3 stands at metal revision
0, and the revision check of run 39 finds each bit tied to 0 and
reaching the D pin of its read data register. A metal-only change of
release 1.3 moves the bits that it needs, so that software can tell it
apart.

The 44 base layers of release 1.4, every layer up to and including M1
with the marker layers that the GDS carries, are recorded as a digest of
each layer merged, as its mask prints it, in
``flow/base_layers_release_1_4.tsv`` (7,017,298 merged shapes). A clean
build of the release and every metal-only change of it must reproduce
the digest. It was written from the layout of run 51, and the digest of
release 1.3 stays in that release's commit.

8.1  Building the releases
==========================

Release 1.4 is built from this checkout by ``make signoff``. Synthesis
at 833 ps feeds the flow, which routes the layout in ``build/flow``.
Synthesis, the flow and its two stages below read the functional
constraints that built release 1.4 (``constraints/func_release_1_4.sdc``),
so the delivered layout is rebuilt byte for byte, and the views, the
own timing checks and the sign-off read ``func.sdc`` and
``shift.sdc`` (section 4.1). The
closing stage (``eco/closing.tcl``) then edits that routed layout into
the closed one in ``build/closed``, and the Vt recovery stage
(``eco/vt_recovery.tcl``) edits the closed layout into the delivered one
in ``build/final``. The closing stage removes the hold buffers that
the flow's repair left on setup paths under +55 ps at SS where FF hold
keeps at least 15 ps without them, puts one hold buffer in front of each
macro input under 25 ps of hold at FF whose setup at SS allows it, and
routes the changed nets again. In run 39 it removed 3 hold buffers,
inserted none, and routed the 3 changed nets again with no violation.
The worst hold into a macro input was then 30.6 ps at FF in both modes
(``wd_in[63]`` of staging macro 3). In runs 51 and 52 it found no setup
endpoint under +55 ps and no macro input under 25 ps, so the flow's
layout is the closed one. The Vt recovery stage moves logic cells to a
higher Vt in rounds of falling slack while setup at SS stays at +55 ps
or more. It keeps the Vt of every cell in the fan-in of an FF hold
endpoint within 5 ps of its 15 ps guard or of a macro input under 40 ps
of hold, and checks hold at FF afterwards (Sarissa-PDE Specification,
section 11.3). In run 52 it moved 3,697 cells and took SLVT from 4.52 % to
2.70 % of cells. The views, the project's own checks and the sign-off
all read ``build/final``.

The earlier releases are built from the commits below, each from a clean
checkout with an empty build folder by ``make signoff
SIGNOFF_ARGS=--release``. The lock check compares the checkout with the
locked limits and testbench of the lock. The lock now also holds the
limits of the four-lane derivative, whose copy came in with commit
64b34f0, so the check fails on every earlier commit on the missing
``signoff/sarissa4.limits.toml`` (82d7d0e and b8fc4c3 were read in the
session of run 56). The results below are those of run 37, of runs 48
and 53 for release 1.3 and of run 52 for release 1.4, under the lock of
their time.

=======  =======  ==================================================
Release  Commit   Lock check under the lock of its last build
=======  =======  ==================================================
1.4      b8fc4c3  passes (release commit, constraints before the
                  crossing bound), SIGNOFF PASS, record 23 of 23
                  against run 51, routed DEF cd9e9437ef29
1.3      82d7d0e  passes (release commit), SIGNOFF PASS, record 23 of
                  23 against run 41, routed DEF equal to run 41's
1.2.1    0e26562  passes
1.2.1    dd036dd  fails on the testbench (release commit)
1.2      3a9ed41  fails on the testbench (release commit)
1.1      5deb1f5  fails on the testbench (release commit)
1.0      0408c9d  fails on the testbench (release commit)
=======  =======  ==================================================

Commit 0e26562 holds the RTL, constraints and layout scripts of release
1.2.1's release commit, dd036dd, with the testbench that takes the
expected ID from the design's settings, which is the locked one. Run 40
rebuilt release 1.2.1 from a clean checkout of commit 0e26562, with an
empty ``HOME`` and no ``FLOW_HOME``. It gave SIGNOFF PASS with 30 checks
and the record check 23 of 23 against run 18, the deep tree took 7,655
cycles a unit, the routed DEF hash was 035667569115, and every own check
passed. The release commits hold the expected ID in their
testbench source, so their testbench differs from the locked one and
their lock check fails while the testbench is held fixed. Each passed
its own sign-off under the lock of its time (runs 19, 17, 13 and 10).
This checkout holds no base build of release 1.2 and no change script
of release 1.2.1.


--------------------------------------------------------------------------
9  Estimates and known limits
--------------------------------------------------------------------------

The SRAM macros have typical-only Liberty views, so the figures below are
estimates, at every corner:

- the timing of every path into or out of a macro, which carries the 10%
  derate that the sign-off applies to the macros in both modes
- the macro arcs of the Liberty models
- the macro power (67.2 of the 78.4 mW of section 3.4)
- the static IR drop of section 3.3, which rests on that power

The other limits of this hand-off are listed below.

- Setup slack at SS in func is +51.3 ps in run 51 (``chroma_ready`` into
  ``chroma_data[28]`` of the output writer), 6.3 ps over the +45 ps kept
  for a later metal change (Sarissa-PDE Specification, section 10.3).
- Hold slack at FF is +6.8 ps in run 51 in both modes, into the scan
  input of a node table register of the walker.
- The bench runs ``clk`` at 0.834 ns where the sign-off times 0.833 ns,
  so the workload's activity for power is that of 0.834 ns. The activity
  comes from a simulation without cell delays, which leaves glitch power
  out.
- The DRC deck of the sign-off ran on a sample of 68 of the die's 338
  windows. ASAP7 has no LVS deck, so the sign-off traced the metal and
  vias of the GDS to the cells' pins and extracted no device. The SRAM
  macros are black boxes in DRC and LVS.
- Capture is timed and simulated by the project's own checks only, for
  one edge at 10 ns (section 5).
- The long buses are routed on M2 to M7, not only on the upper layers
  that the plan named (Sarissa-PDE Bus Plan, section 3).
- Lane counts other than two were simulated but not laid out.
- The periods of releases 1.1 to 1.3 were measured at two lanes only.
- Ten spare groups stand in macro pin channels (section 8).
- ``tree_ready`` is held low during a deep walk only in three runs of the
  walk's extra bench (Run record: deep-tree period and the walk, section
  3).
