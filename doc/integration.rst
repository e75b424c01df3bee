.. ==========================================================================
.. integration.rst
.. Hand-off notes for integrating the Sarissa-PDE block
.. ==========================================================================

===============================
Sarissa-PDE Integration Notes
===============================

Sarissa-PDE is delivered as one flat hard block, ``sarissa``, in ASAP7.
The die is 262.44 by 131.22 um, with the long side east-west, and holds 20
SRAM macros and two cost lanes. It runs on two asynchronous clocks, the
core clock ``clk`` at 1.0 GHz and the register clock ``reg_clk`` at
100 MHz. Signals use M1 to M7, and M8 and M9 carry only power. Mode
decision drives the west edge, reconstruction takes the east edge, and the
host, scan, clocks and resets enter at the south edge. The function and
the ports are defined in the Sarissa-PDE Specification and the
Sarissa-PDE Interface. These notes give what the chip needs to place,
feed, clock, test and time the block.


--------------------------------------------------------------------------
1  Hand-off views
--------------------------------------------------------------------------

The views are built by the project's Makefile from a clean checkout. Their
state at this revision is given below. The routed database is being
rebuilt at two lanes and signed off as run 7.

=========================  ==================================  ========================================
View                       Source                              State
=========================  ==================================  ========================================
GDS                        ``build/views/sarissa.gds``         ``make views``, signed off (run 7)
Netlist, routed            ``build/views/sarissa.v``           ``make views``, signed off (run 7)
Netlist, synthesized       ``build/synth/sarissa.v``           ``make synth``
LEF abstract               ``build/views/sarissa.lef``         ``make views``, from the routed database
Liberty model per corner   ``build/views/sarissa_SS.lib``,     ``make views``, one session per corner
                           ``_TT.lib``, ``_FF.lib``
SPEF per corner            ``build/views/sarissa_SS.spef``,    ``make views``, one RC rule set, so the
                           ``_TT.spef``, ``_FF.spef``          three files carry the same wires
SDC, ``func`` and          ``build/views/sarissa_func.sdc``,   ``make views``, written by the timer at
``shift``                  ``sarissa_shift.sdc``               SS with the port budgets as numbers
Scan chain map             ``build/flow/scan_chains.tsv``      ``make place``
Bus plan                   Sarissa-PDE Bus Plan                routed figures at two lanes
Power figures              Sarissa-PDE README, targets table   run 7, SS, routed parasitics
=========================  ==================================  ========================================

The source SDC files count the port budgets from the mean clock arrival at
the port registers, which they take from a procedure of the sign-off
command. The written copies give those budgets as numbers against the
clock pins of the port registers, so they must be read with the routed
netlist. The timing models leave out exceptions given with -through or
-to, which can make them tighter than the block. The chain map lists, for
each chain, the position,
instance, clock and capture edge of every scan flop.


--------------------------------------------------------------------------
2  Outline, pins and layers
--------------------------------------------------------------------------

The core is inset 2.16 um from the die on every side. The macros stand in
the north half: the staging macros as a column at the west, the eight
banks in a row in the middle and the chroma macros as two columns at the
east. No pin is placed on the north edge. The pins are placed by edge as
given below. The ranges are those of the current placed layout, and the
LEF abstract will be the reference.

=====  ==========================================  ====  =====  =======================================
Edge   Ports                                       Pins  Layer  Place along the edge
=====  ==========================================  ====  =====  =======================================
West   ``cin_valid``, ``cin_data``, ``cin_ready``  258   M4     y = 42.9 to 128.9 um, beside staging
East   ``tree_*`` (66), ``chroma_*`` (130)         196   M4     y = 2.1 to 116.9 um
South  ``clk``, ``reg_clk``, ``rst_n``,            4     M5     within 4 um of the centre (x = 131.22)
       ``reg_rst_n``
South  ``reg_*`` port (83)                         83    M5     within 60 um of the centre
South  ``scan_en``, ``scan_mode``, ``scan_in``,    66    M5     the rest of the edge
       ``scan_out``
=====  ==========================================  ====  =====  =======================================

Signals of the block use M1 to M7 over the whole die, and its power mesh
covers M8 and M9, so no chip signal can be routed across the block. Data
ports are registered right behind each input pin and right before each
output pin, so only the wire from a pin to its register and the buffers
on it lie between the chip and the first flop.


--------------------------------------------------------------------------
3  Supplies
--------------------------------------------------------------------------

3.1  Nets and straps
====================

The block has one supply net, ``VDD`` (0.63 V at SS), and one ground net,
``VSS``. Both leave the block as M9 straps running north-south, 1.6 um
wide, each net on an 8.0 um pitch with 2.4 um between a ``VDD`` and a
``VSS`` strap. The grid below M9 is described in the Sarissa-PDE
Specification, section 7.5.

3.2  Bump plan
==============

The block was analysed with each rail fed from its own 40 um bump grid.
The ``VDD`` grid is aligned 10 um south-west of the die centre and the
``VSS`` grid 10 um north-east of it, so the two are offset by half a
pitch on the diagonal. Each bump feeds the M9 straps of its rail under a 16 um pad,
at points every 4 um along each strap. The bump centres are listed below.
The chip's bumps must stand on these grids, or the block's IR drop must
be checked again with the chip's bump plan.

=====  ==================================  ======================  =====
Rail   Bump x (um)                         Bump y (um)             Bumps
=====  ==================================  ======================  =====
VDD    1.22 + 40 k, k = 0 to 6             15.61, 55.61, 95.61     21
VSS    21.22 + 40 k, k = 0 to 6            35.61, 75.61, 115.61    21
=====  ==================================  ======================  =====

The feed points of both rails are written at placement as the power
sources of the sign-off IR check (156 points a rail).

3.3  IR drop budget
===================

The static drop limit is 3% of 0.63 V, 18.9 mV on each rail at SS. The
block's drop is measured from ideal sources at its feed points, so it
leaves out the bumps, the package and any chip metal above M9, whose drop
adds to it. The block is signed off against the whole 3%, and the chip's
share is what the block leaves. The split on the current figures is
given below.

==============================================  ========  ========
Part of the path                                VDD       VSS
==============================================  ========  ========
Block, feed points to cells (estimate)          12.9 mV   13.3 mV
Chip, supply to feed points, at most            6.0 mV    5.6 mV
Limit                                           18.9 mV   18.9 mV
==============================================  ========  ========

The block figures are the flow's estimate on the placed two-lane layout,
with the macros charged 34 mW in all and every net toggling once in ten
cycles. They will be replaced by the sign-off IR figures of the routed
layout, and the chip's share shrinks or grows with them.


--------------------------------------------------------------------------
4  Clocks and resets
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
of the south edge. On the current routed layout the clock report gives a
mean insertion delay of 264 ps for ``clk`` (skew 20 ps) and 184 ps for
``reg_clk`` (skew 10 ps) at SS, and 156 ps and 113 ps at FF. These
figures are preliminary, and the Liberty models will carry the signed-off
ones. The chip clocks the block's neighbours so that their registers meet
the port budgets of section 7 against these arrivals.

4.2  Resets
===========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and asynchronous to their clocks, and each
passes a two-flop synchronizer inside the block. A reset must be held low
for at least 4 cycles of its own clock with the clock running, because
the scan flops have no asynchronous reset. In mode ``func`` the wire from
each pin to its synchronizer is held within 1 ns inside the block, and
the chip's reset needs no timing to either clock. The edge-by-edge
behaviour at the ports is given in the Sarissa-PDE Interface, section
7.1. What a reset of each domain does is summarized below.

===========================  ===========================================================
Reset                        Effect
===========================  ===========================================================
``rst_n`` alone              clears the engine and drops every ready and valid. The
                             unit in flight is lost on both sides. The registers and
                             the configuration are kept, and the next complete unit is
                             decided normally.
``reg_rst_n`` alone          returns the registers to their defaults and holds the
                             register port off until the defaults have crossed to the
                             clk side. Units in flight are decided with the
                             configuration that they took.
Both                         the state after power-on
===========================  ===========================================================

After power-on, or after a reset of both domains, the host must read any
register and wait for its acknowledge before the first header is sent,
because the clk side's copy of the configuration has no reset and holds
the defaults only once they have crossed (Sarissa-PDE Interface, section
5.3).


--------------------------------------------------------------------------
5  Scan
--------------------------------------------------------------------------

The block has full scan in 32 chains, each in one clock domain, stitched
by location after placement. ``scan_in[n]`` feeds chain n and
``scan_out[n]`` returns it. On the current placed layout 29 chains of 287
or 288 flops hold the clk domain and 3 chains of 270 the reg_clk domain
(Sarissa-PDE Specification, section 6.6).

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

Only the two modes are constrained. A capture with ``scan_mode`` at 1 and
``scan_en`` at 0 has not been timed or simulated, and a test program that
needs it must have it added.


--------------------------------------------------------------------------
6  Register port
--------------------------------------------------------------------------

The host reaches the registers through a four-phase request and
acknowledge on ``reg_clk``, with a 16-bit byte address and 32-bit data.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` with ``reg_rdata``
valid for a read, the host lowers ``reg_req``, and the block lowers
``reg_ack``. While ``clk`` runs, every access is acknowledged within 16
``reg_clk`` cycles. A configuration write is acknowledged only once the
clk side has captured it, so it applies to every unit whose header is
taken after the acknowledge. The register map and the full protocol are
in the Sarissa-PDE Interface, section 5.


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
8  Known limits
--------------------------------------------------------------------------

The limits below apply to this hand-off.

- The SRAM macros have typical-only Liberty views. Their timing carries a
  10% derate in both modes, and every SRAM timing and power figure is an
  estimate.
- The routed database is being rebuilt at two lanes. The sign-off run,
  the IR drop and the idle power ratio of that layout are still to be
  recorded, and the GDS, netlist and clock figures given here are
  preliminary.
- The LEF abstract, the Liberty models, the SPEF files and the stand-alone
  SDC copies have no hand-off target yet.
- The outline was sized from the four-lane netlist. At two lanes the
  starting utilization is 45.6%, against the 50% target (Sarissa-PDE
  Specification, section 7.1).
- The long buses are routed on M2 to M7, not on the upper layers that the
  plan named (Sarissa-PDE Bus Plan, section 4).
