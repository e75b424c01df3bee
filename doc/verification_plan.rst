.. ==========================================================================
.. verification_plan.rst
.. Testbench runs, assertions and checks of Sarissa-PDE
.. ==========================================================================

==============================
Sarissa-PDE Verification Plan
==============================

Sarissa-PDE is verified at its ports by one self-checking testbench,
written from the Sarissa-PDE Specification and the Sarissa-PDE Interface
by an engineer other than the RTL's authors. Expected tree words and
chroma beats come from the bit-exact reference model, which writes each
test case as hexadecimal files under ``tests/cases``. The paths that the
ports cannot show are covered by assertions in the RTL, and the targets
that the sign-off command does not measure are covered by the project's
own scripts.


--------------------------------------------------------------------------
1  Testbench
--------------------------------------------------------------------------

1.1  Checks in every run
========================

Every run starts by reading the ID register, which also gives the lane
count, and sends no record before that read is answered, so the defaults
have crossed to the clk side. The testbench compares every tree word and
every chroma beat, in order, with the case's expected files, including
the first-of-unit and last-of-unit bits. In addition every run checks the
following:

- ``tree_valid`` and ``chroma_valid`` stay high with their data unchanged
  until the transfer, except through a clk reset
- no port offers or accepts a transfer while its reset is in effect
- every unit sent is answered by its whole tree and exactly 192 chroma
  beats, and nothing more is sent for a unit cut by a clk reset
- the register port keeps the four-phase order and answers within the
  bound of the Sarissa-PDE Interface, section 5.2
- STATUS counts the completed units and the format errors of the run
- a watchdog ends the run with a failure if no transfer happens for
  50,000 clk cycles while traffic is due

A run passes when its last line is ``BENCH PASS``. The twelve runs
together take less than 40 seconds in the sign-off simulator.

1.2  Runs
=========

The runs are listed below by their plusargs, which also name them. Where
a run applies random back-pressure, ``tree_ready`` and ``chroma_ready``
fall and ``cin_valid`` has gaps at rates drawn from the run's seed, which
is 1 unless given.

+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| Run                                  | Stimulus                                             | Checks beyond section 1.1                            |
+======================================+======================================================+======================================================+
| ``+test=workload +case=workload``    | Six units of mixed trees with flagged splits, sent   | Prints ``FIGURE ctu_cycles N``, the mean spacing of  |
|                                      | back to back, every ready held high.                 | the first tree words of units 2 to 6, ``FIGURE lanes |
|                                      |                                                      | N`` from the ID register, and the steady window      |
|                                      |                                                      | (``steady_start_ns``, ``steady_end_ns``) that gives  |
|                                      |                                                      | the activity for power.                              |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=random +case=random1         | Five units each, random costs, split rules, rates    | Bit-exact output under back-pressure from three      |
| +seed=1``, ``random2 +seed=2``,      | and positions, edge units of 3840x2160 included.     | seeds.                                               |
| ``random3 +seed=3``                  |                                                      |                                                      |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=edges +case=edges``          | Units on the bottom row (``ctu_y`` = 33), the right  | Outside nodes are never emitted, crossing nodes take |
|                                      | column of a 3832-wide picture, the corner, and a     | their forced split, outside tiles use the children   |
|                                      | 16x16 picture.                                       | copy (R3).                                           |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=shapes +case=shapes``        | A unit whose best tree would need QT under a binary  | QT below a binary split stays illegal (R1), chroma   |
|                                      | split, flagged splits at eight ancestor shapes from  | per tile at every ancestor shape (R2), 511 tree      |
|                                      | 8x8 to 8x64, and the deepest tree of 511 nodes.      | words in order (R8).                                 |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=regs +case=regs``            | Four units, with register writes before units 1, 2   | Each unit is decided with its own configuration.     |
|                                      | and 3 made during the previous unit (section 1.3).   | Registers read back, ID reads the lane count,        |
|                                      |                                                      | unmapped addresses read 0, writes to ID and STATUS   |
|                                      |                                                      | are ignored.                                         |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=clk_reset +case=resets``     | A reset of clk alone in mid-traffic while a unit is  | Ports quiet during the reset, registers keep their   |
|                                      | loading and another is being sent. The rest of the   | values, the records without a header are discarded   |
|                                      | cut unit is sent after the reset, then a header in   | and counted as format errors, the next unit is       |
|                                      | the first cycle that ``cin_ready`` is high.          | complete (R7).                                       |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=reg_reset +case=resets``     | A reset of reg_clk alone in mid-traffic, after       | Units in flight are unaffected, a request during the |
|                                      | writes that no unit may use, a request raised during | reset is not answered, registers read their          |
|                                      | the reset, then a request in the first reg_clk cycle | defaults, the request after the reset is answered,   |
|                                      | after the reset.                                     | the next header takes the defaults.                  |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=held_reset +case=resets``    | A reset of clk while ``tree_ready`` and then         | Valid falls during the reset and the held word is    |
|                                      | ``chroma_ready`` hold a word back, then a header in  | withdrawn, no valid is left high after the reset     |
|                                      | the first cycle that ``cin_ready`` is high.          | (R4), the next unit is complete.                     |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=chroma_hold +case=resets``   | ``chroma_ready`` high one cycle in eight, and held   | Chroma of every unit is bit-exact, no tree word of   |
|                                      | low for 3,000 cycles in mid-unit, while the next     | unit N+1 comes before the last chroma beat of unit N |
|                                      | units arrive at full rate. The source also pauses    | is accepted, and no chroma beat of a unit comes      |
|                                      | between the cost and the chroma records of one unit. | before its end record is sent (S1).                  |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=idle``                       | Reset and the default registers, then 20,000 cycles  | No valid rises during the idle window and STATUS     |
|                                      | with both clocks running and no input.               | stays 0. Prints the window (``idle_start_ns``,       |
|                                      |                                                      | ``idle_end_ns``) for the idle power check.           |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+

The reset runs each make an access in the first cycle after the reset
ends. The ``resets`` case holds independent units decided with the
default registers, so any unit can follow any reset.

1.3  Timing of register writes
==============================

The host cannot see when a header is taken, because a header waits in the
staging FIFO while the previous unit owns the banks. A write that must
apply to unit k and not to unit k-1 is therefore started only after the
first tree word of unit k-1 has appeared, and the header of unit k is
held back until the write is acknowledged. Writes listed for unit 0 are
made before anything is sent.


--------------------------------------------------------------------------
2  RTL assertions
--------------------------------------------------------------------------

Two bounds cannot be seen at the ports, so the RTL that owns each path
checks it with an assertion, and every testbench run fails when one
fires.

+------------------------+---------------------+-------------------------------------------------------+
| Bound                  | Owner               | Assertion                                             |
+========================+=====================+=======================================================+
| Child-to-parent loop,  | cost lane           | From the cycle a lane issues the last child read of a |
| 10 cycles              |                     | node to the cycle in which the parent word is         |
|                        |                     | readable, at most 10 cycles, unless write arbitration |
|                        |                     | stalled it.                                           |
+------------------------+---------------------+-------------------------------------------------------+
| West record to bank, 5 | record ingress      | A cost record accepted at the port is written into    |
| cycles                 |                     | its bank at most 5 cycles later, unless it waited in  |
|                        |                     | the FIFO or for a bank conflict.                      |
+------------------------+---------------------+-------------------------------------------------------+

Each assertion is shown to fire once, in a copy of the RTL with its bound
lowered by one cycle.


--------------------------------------------------------------------------
3  Project scripts
--------------------------------------------------------------------------

The targets that the sign-off command does not measure are checked by
short scripts of the project. Each one fails when it cannot run, and each
has been seen to fail once on the bad input given in the table.

+-------------------------+-----------------------------------------------+------------------------------------+
| Script                  | Check                                         | Bad input that makes it fail       |
+=========================+===============================================+====================================+
| Four-state reset check  | A short four-state simulation of the RTL from | The top with the pin of the core   |
|                         | unknown state. After each reset no control    | reset synchronizer tied inactive.  |
|                         | output (``cin_ready``, ``tree_valid``,        |                                    |
|                         | ``chroma_valid``, ``reg_ack``) is unknown.    |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Scan shift              | Netlist simulation in mode ``shift``. A       | A netlist with one chain broken.   |
|                         | pattern shifted into each of the 32 chains    |                                    |
|                         | comes out inverted where the chain inverts,   |                                    |
|                         | after the chain length, which is at most 400. |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Floorplan check         | On the placed design and the flow settings:   | A macro turned to R180.            |
|                         | utilization, keep-outs, pin sides, macro      |                                    |
|                         | orientation (R0 and MY only), chain lengths   |                                    |
|                         | and domains, routing layers up to M7.         |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Starting utilization    | Standard-cell plus macro area over core area  | An outline 10% smaller.            |
|                         | at the floorplan, 50% within one point.       |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Bus plan check          | Each bus of the Sarissa-PDE Specification,    | A bus table with one station       |
|                         | section 8, against the routed database:       | fewer than the RTL.                |
|                         | width, stations, layers and routed slack.     |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Idle power ratio        | Standard-cell power of the idle run over that | A limit set below the measured     |
|                         | of the workload run, at SS with routed        | ratio.                             |
|                         | parasitics, 15% at most.                      |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| SLVT share              | SLVT cells over all cells of the final        | A netlist mapped to SLVT alone.    |
|                         | netlist, 28% at most.                         |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+

The generator of the node table has its own tests, run in CI: the counts
and the bank map of the Sarissa-PDE Specification, section 2, and the
forced candidate of every crossing node.


--------------------------------------------------------------------------
4  Sign-off command
--------------------------------------------------------------------------

The sign-off command makes the checks below. The project writes no copy,
wrapper or test of them.

====================  ==========================================================================
Group                 Checks
====================  ==========================================================================
function              design description, testbench on the RTL, coverage, mutants, testbench
                      on the synthesized and final netlists
logic                 cell count, equivalence of final and synthesized netlists, netlist
                      against the RTL, structure, clock-domain crossings
timing                corners, parasitics, setup and hold in both modes at SS and FF with 5%
                      OCV, clock tree, slew and capacitance, SDC against the limits, nothing
                      unconstrained, written reasons for exceptions
layout                placement and taps, macros, power grid, routing, antennas, power on the
                      workload, static IR drop at 3% per rail
decks                 DRC and LVS
project               locked limits, goals (2:1 die, throughput as the product of the measured
                      period and the lane count), run record
====================  ==========================================================================

CI runs the design and testbench checks on every landing, with mutants
from the first landing whose testbench passes and coverage from RTL
freeze. It also runs the early check on the placed design. ``make
signoff`` runs the whole command and the project's scripts from a clean
checkout.


--------------------------------------------------------------------------
5  Targets and their checks
--------------------------------------------------------------------------

Each target of the Sarissa-PDE Specification, section 9, is measured as
given below.

==================================  ==================================================
Target                              Measured by
==================================  ==================================================
Core clock, both modes, SS and FF   sign-off timing
Port budgets and uncertainty        sign-off SDC check against the locked limits
Scan chains of 400 flops at most    floorplan check and scan shift script
Throughput                          workload run, sign-off goal ``ctu_lane_cycles``
Child-to-parent loop                RTL assertion in every run
West record to bank                 RTL assertion in every run
Outline 2:1                         sign-off goal ``die_aspect``
Starting utilization 50%            starting utilization script
Routing layers                      sign-off routing, floorplan check
Static IR drop                      sign-off IR check
SLVT share                          SLVT share script
Idle power                          idle power ratio script
Bus plan                            bus plan check
No unknown control output           four-state reset check
==================================  ==================================================


--------------------------------------------------------------------------
6  Limits of the plan
--------------------------------------------------------------------------

The sign-off simulator runs in two states, so unknown values after reset
are seen only by the four-state script. The SRAM models are typical-only,
so the timing and power figures that rest on them are estimates. The
testbench sees only the ports, and it does not measure the 10-cycle and
5-cycle bounds itself.
