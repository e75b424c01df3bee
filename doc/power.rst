.. ==========================================================================
.. power.rst
.. Power datasheet of the Sarissa-PDE block
.. ==========================================================================

=============================
Sarissa-PDE Power Datasheet
=============================

Sarissa-PDE draws its power in three parts: the standard cells, the clock
network that feeds them, and the 20 SRAM macros. The engines of the
encoder wait between frames in a fanless box, so the power with the clock
running and no input matters as much as the power at full load. Every
figure below is measured on the routed netlist with the parasitics
extracted from the routed layout, and every table is written by the power
report from one routed database. The tables of this release were measured
on the routed database of run 51 (commit 2575ad7), the sign-off run of
release 1.4, with clk at 833 ps and the activity of the bench runs at
0.833 ns, and each gives the hash of its DEF and the checkout that
measured it.


--------------------------------------------------------------------------
1  Conditions
--------------------------------------------------------------------------

The figures are taken at the two corners below. The targets of the
Sarissa-PDE Specification, section 9, are stated at SS, and TT is given
beside them.

======  ======  ===========  ==================================
Corner  Supply  Temperature  Liberty views
======  ======  ===========  ==================================
SS      0.63 V  100 C        cells at SS, macros typical only
TT      0.70 V  25 C         cells at TT, macros typical only
======  ======  ===========  ==================================

The activity comes from two runs of the testbench on the routed netlist,
each dumped over the window that the run itself prints. Full load is the
steady part of the workload run, in which six units of mixed trees are
sent back to back with both outputs always ready. Idle is the idle run,
in which both clocks run for 20,000 cycles after reset and the default
registers, with no input. Both runs carry ``+period_ns=0.833``, the
1.2 GHz clock, which the testbench runs at 834 ps because it rounds the
half period to 1 ps (Sarissa-PDE Verification Plan, section 6). The netlist
is simulated without cell delays, so glitch power is not counted. The
windows of the run are given below.

.. include:: generated/power_windows.rst

The macros have typical-only Liberty views, so their power is the same at
both corners, and every macro figure in this document is an estimate.


--------------------------------------------------------------------------
2  Power by component
--------------------------------------------------------------------------

The power is split below into the internal, switching and leakage power
of the standard cells, the clock network and the macros. The clock
network holds the clock buffers and the clock gates, whose outputs are
clocks. The internal power of the register clock pins counts with the
standard cells. The standard cells with the clock network are the figure
that the idle target is taken on.

.. include:: generated/power_components.rst

At idle most unit clock gates are closed (Sarissa-PDE Specification,
section 6.7), so the clock network and leakage make up most of the idle
figure. Leakage counts far more at SS than at TT.


--------------------------------------------------------------------------
3  Targets
--------------------------------------------------------------------------

The requirement limits idle standard-cell power, clock network included
and macros excluded, to 15% of full load at SS, and the SLVT share to 28%
of the standard cells. The SLVT share is counted on the routed netlist
without fill, decap and tap cells, by the SLVT share script. The results
are given below.

.. include:: generated/power_targets.rst

Release 1.4 recovers the power that release 1.3 spent at 1.2 GHz
(Sarissa-PDE Specification, section 11). Of the rise of idle power from
release 1.2.1 to 1.3 (0.599 to 1.590 mW), 0.410 mW was leakage, with
SLVT from 2.37 % to 11.30 % of cells, 0.335 mW the internal power of the
west port registers, which release 1.3 clocked while ``cin_ready`` was
high, and 0.246 mW the clock network. The figures of each release are
set side by side below, at SS unless TT is named.

========================================  ==============  ==============  ==============  ==============
Figure                                    1.2 (run 14)    1.2.1 (run 18)  1.3 (run 41)    1.4 (run 51)
========================================  ==============  ==============  ==============  ==============
Sign-off power on the workload            71.21 mW        71.21 mW        78.43 mW        75.51 mW
Standard cells with clock, full load      10.202 mW       10.206 mW       13.445 mW       10.264 mW
Standard cells with clock, idle           0.595 mW        0.599 mW        1.590 mW        0.717 mW
Idle over full load                       5.83%           5.87%           11.83%          6.98%
Idle over full load, TT                   3.57%           3.61%           7.80%           4.36%
SLVT share of standard cells              2.37%           2.37%           11.30%          2.70%
========================================  ==============  ==============  ==============  ==============

The change of release 1.2.1 added 0.004 mW at SS, at full load and at
idle alike.


Release 1.1 measured 6.42% at SS, 4.07% at TT and an SLVT share of 2.81%
in run 12, and release 1.0 5.86%, 3.81% and 1.73% in run 9. From release
1.1 to 1.2 the idle figure at SS fell from 0.652 to 0.595 mW, mostly in
the clock network (0.307 to 0.262 mW) and in leakage (0.231 to 0.219
mW), while full load rose from 10.148 to 10.202 mW.

The spare cells are counted in every figure. No spare is taken in
release 1.4, and the power by unit lists them, with their ties, as logic
that reaches no unit.


--------------------------------------------------------------------------
4  Power by unit
--------------------------------------------------------------------------

Synthesis keeps the unit prefix (``u_record_ingress``,
``u_decision_core`` and so on) in the names of registers, clock gates and
macros, but not in the names of combinational cells. Each unnamed cell is
therefore charged to the units whose registers or macros it feeds,
through other unnamed cells and repair buffers, in equal parts where it
feeds several. Logic that feeds only ports is charged to the units that
feed it. The clock tree and the buffers that the layout flow adds for
repair, hold and the ports have rows of their own, while the clock gates
stay with their units. The standard-cell power of each unit is given
below, with the macros of the unit at full load beside it.

.. include:: generated/power_units.rst

A unit whose logic feeds the registers of another unit appears smaller
than it is. The legality unit has few registers of its own, and most of
its rule logic is charged to the node walker, whose registers take the
legal mask. The count of instances by the way that their unit was found
is given below.

.. include:: generated/power_attribution.rst


--------------------------------------------------------------------------
5  Supply current and static IR drop
--------------------------------------------------------------------------

The static IR drop is judged by the sign-off IR check, which charges
every instance with the power of the sign-off power check at SS. That
check simulates the whole workload run, not the steady window of
section 1, with the parasitics that sign-off extracts. The typical-only
macro views do not give the real consumption of the SRAMs, so sign-off
adds the charge that the specification gives to each macro (1.5 mW for
each 256x32 or 128x64 macro and 2.5 mW for each 256x64) to its Liberty
power. The power and the current that the IR check charged are given
below. The current is the power over the supply, and the same current
returns through VSS.

.. include:: generated/power_ir.rst

The worst static drop of each rail at sign-off is given below against
the specification's limit of 3% of the supply.

.. include:: generated/power_rails.rst

The macro charges are most of the current, and the block is the only
level of the hierarchy here, so the whole limit is its own. The macro
charge and the drop that it causes are estimates.


--------------------------------------------------------------------------
6  Power report
--------------------------------------------------------------------------

The make target ``power-report`` runs the idle power check on the routed
netlist of the layout folder with the parasitics that the bus plan check
extracts from the routed DEF, and the power report script then writes the
tables of this document into ``doc/generated`` from the check's results,
the sign-off output folder and the specification's limits file. The run
name is given to make as ``RUN_NAME``. The script stops with no table
written in the cases below.

============================================================  =============================
Case                                                          Exit
============================================================  =============================
An instance report is missing, unreadable or lacks instances  2, ``cannot run``
The instances do not add up to the report's total within 1%   2, ``cannot run``
The sign-off output was made on another DEF                   2, ``cannot run``
A sign-off IR script or log gives no power or drop            2, ``cannot run``
============================================================  =============================

The make target ``power-report-bad`` cuts one instance report short and
passes only when the script stops on it. The idle power check fails with
exit code 1 when the ratio is over its limit, and ``idle-power-bad`` holds
it to a limit of 1%, under the measured ratio.


--------------------------------------------------------------------------
7  Estimates and what was not measured
--------------------------------------------------------------------------

The limits of these figures are listed below.

* Macro power rests on typical-only views at both corners, and the
  macro charges of section 5 are the specification's, not measured.
* Glitch power is not counted, because the simulation has no cell
  delays.
* The unit rows of section 4 rest on the connectivity rule given there,
  not on names.
* Power was not measured at FF, in scan shift mode, or for a source or
  receiver that stalls.
* Dynamic IR drop and current density were not analyzed.
