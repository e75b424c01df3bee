.. ---------------------------------------------------------------------------
.. release_1_2.rst  ECO-ready base of Sarissa-PDE 1.2, runs 14 to 17
.. ---------------------------------------------------------------------------

==================================================
Run record: release 1.2, runs 14 to 17
==================================================

1. What changed
===============

Release 1.2 keeps the function of release 1.1 and makes the layout a base
for changes of metal alone. The outline, the macros and their placement,
the 607 signal pins at their release 1.0 places, the power grid, the
clocks and the modes are those of release 1.1. Four things are new.

* Spare-cell groups of 14 RVT cells are placed fixed after the power grid
  and before global placement (``flow/spares.tcl``), so that every placed
  cell has a full group within 25 um (Sarissa-PDE Specification, section
  7.7).
* The version byte of the ID register is a base revision of 2, set in the
  RTL, above a metal revision of four bits, each driven by a tie cell that
  synthesis keeps and the floorplan places fixed beside the register
  block with a spare tie of the other level next to it. Release 1.2 reads
  0x5350_2002 at two lanes (Sarissa-PDE Interface, section 5.1). This is
  the only RTL change, and RTL freeze was lifted for it alone (design
  review row Q1).
* A digest of the 43 layers up to and including M1 is committed, and
  ``make signoff`` checks that a clean build reproduces it.
* Paths into the SRAM macros are repaired against 20 ps more hold
  uncertainty than the registers get, and an own check holds their hold
  slack at FF to 20 ps in both modes.

Run 14 is the whole sign-off of release 1.2 with ``--record`` (commit
2484783). Run 15 is a clean build of release 1.1 under the present lock,
and runs 16 and 17 are release runs of release 1.2 from clean checkouts,
run 17 on the release commit.

2. Hold into the memories
=========================

2.1 Where the report and sign-off differed
------------------------------------------

In the run 12 record the project's clock report gave +22.2 ps as the
worst hold into any macro at FF, while sign-off gave +6.7 ps on the
write data of staging macro 3 (``port_data[195]`` through one inverter to
``wd_in[3]``). Two causes were found.

* The report's figures in that record were not taken from the signed-off
  database. The report was run at 17:11, and ``make signoff`` of run 12
  ran the flow again from 17:16 to 17:19 before it signed off. The same
  script on the signed-off database (run 13's DEF, which is run 12's byte
  for byte) gives a clk mean insertion of 143.6 ps at FF where the record
  has 154.6 ps, and 9.7 ps of hold into staging macro 3 where it has
  24.1 ps. The clock report was a separate target that nothing tied to
  the database that sign-off judged.
* On the same database the report still read 3.0 ps more than sign-off,
  9.7 against 6.7 ps. The report extracted with the layout tool, and
  sign-off extracts with OpenROAD. The layout tool's extraction splits
  long wires into more pieces and gives about 7% more wire capacitance (``chroma_data[0]``:
  2.55 fF against 2.38 fF). On this path the flop's output and the
  inverter each came out 1.6 ps slower, and the capture clock 1 ps
  earlier. With sign-off's own parasitics read in, the same script gives
  6.7 ps, and with OpenROAD's extraction it gives 6.7 ps too.

In mode ``shift`` the report found only 112 of the 8,535 clk registers,
because the clock arcs of the ASAP7 clock gates carry a condition on
enable and scan enable, and with scan enable held at 1 the timer stopped
the clock at every gate. The report now reads the sequential libraries
without that condition, as the timer needs in this mode.

The report now runs in OpenROAD on the routed DEF, with the kit's via
resistances set on the cut layers before extraction, and writes the
worst hold into every macro in each mode. ``make signoff`` runs it on
the database that it signs off (``memory-hold``), and the check fails
below 20 ps. At a bar of 100 ps it fails on all 20 macros in both modes
(``memory-hold-bad``).

2.2 Repair
----------

The thin paths run from the west port registers through one inverter
into the staging macros, whose hold time is 50 ps in a typical-only
model, against about 80 ps of clock-to-output and inverter delay at FF.
The flow repaired every hold path to the same 10 ps margin, so the
macros, whose models are the least certain, got no more than a flop. The
clock tree stage now sets a hold uncertainty of 28 ps (8 + 20) on the 20
macro clock pins before its repair, which the later repairs read from
the saved constraints. Every path into a macro is then repaired to 30 ps
at placement, and routing takes a few picoseconds of that.

.. table:: Worst hold into a macro at FF, report and sign-off

   ==========================  ==============  ==============  ==============
   Database                    Report, before  Report, now     Sign-off
   ==========================  ==============  ==============  ==============
   Release 1.1 (run 12)        9.7             6.7             6.7
   Release 1.2 (run 14)        n/r             27.1            27.1
   ==========================  ==============  ==============  ==============

The hold buffers of the whole flow rose from 4,991 in run 12 to 5,639 in
run 14.

3. Run 14
=========

Run 14 is ``make signoff SIGNOFF_ARGS=--record`` on commit 2484783 in the
working build folder. Its flow, from synthesis to the routed GDS, built
the same DEF byte for byte as the first layout of the release, which was
built in a folder of its own and from which the base-layer digest was
written, so the digest check of run 14 is a first test that a rebuild
reproduces the base. The first attempt of run 14 (commit e5d7bec)
stopped in the project's scan shift check, whose full-scan rule found
the 140 spare flops on no chain. The check now leaves the spare flops
out by name, and the spare-cell check holds their ties. The second
attempt ran the views, every own check and the whole sign-off command,
which printed the verdicts below (notes and times left out).

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   deep tree PASS: 7655 cycles a unit, limit 7760

The own checks of the release gave the lines below, and each of their
bad inputs failed as it must.

::

   spare check: full groups 70 of 70, spare cells 984 (980 in groups, 4 straps),
                spare area 128.771 um2, spare share 1.56 %, worst distance 24.00 um
   PASS bit 0 (reg_rdata[8] = 0): ... through 6 cells, FIXED at (199.368, 11.880) um
   PASS bit 3 (reg_rdata[11] = 0): ... through 2 cells, FIXED at (200.340, 11.880) um
   func   worst hold into a macro at FF: 27.1 ps, ...g_slot[3].u_sram.u_macro/wd_in[50]
   shift  worst hold into a macro at FF: 27.1 ps, ...g_slot[3].u_sram.u_macro/wd_in[50]
   base layers PASS: 43 layers, 12732605 shapes of sarissa, 0 differ, 0 emptied
   pin check PASS: 607 LEF pins against 607 listed, 0 differences
   PASS utilization: 50.6% as synthesized with 128.8 um2 of spare cells

The main figures are set against those of release 1.1 below.

.. table:: Release 1.1 against release 1.2

   ====================================  ===================  ===================
   Figure                                Run 12 (1.1)         Run 14 (1.2)
   ====================================  ===================  ===================
   Synthesized cells                     48,150               48,301
   Placed cells                          58,090               59,499
   Spare groups, cells, area             none                 70, 984, 128.8 um2
   Starting utilization                  50.1 %               50.6 %
   Setup WNS, func, SS                   +89.7 ps             +96.5 ps
   Hold WNS, FF                          +6.7 ps              +5.7 ps
   Worst hold into a memory, FF          +6.7 ps              +27.1 ps
   Hold buffers inserted by the flow     4,991                5,639
   Full-load power, SS                   71.16 mW             71.21 mW
   Idle over full load, SS (TT)          6.42 % (4.07 %)      5.83 % (3.57 %)
   Static IR drop, VDD                   7.66 mV              7.66 mV
   SLVT share of cells                   2.81 %               2.37 %
   Routed wire length                    481,865 um           468,320 um
   clk insertion at SS (skew)            243.4 ps (24.2)      252.5 ps (28.0)
   ====================================  ===================  ===================

The worst hold of 1.2, +5.7 ps, is a path between two ingress registers
(``port_data`` to ``queue_data``), not into a macro. The hold margin
into the macros cost 648 more hold buffers, and the placement moved with
the spare groups, which gave 6.8 ps more setup slack and 13,545 um less
wire.

Run 15 built release 1.1 again from a clean checkout of its last commit,
de0abf4, with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release`` under the present lock, which holds the limits
alone. It gave SIGNOFF PASS with 29 checks, the record check 23 of 23
against 1.1's record and the deep-tree check at 7,655 cycles, in 16.8
minutes, and its routed DEF is that of runs 12 and 13 byte for byte.

Run 16 is the release run of release 1.2. Commit e016728 was cloned
into a new folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` built the block from the RTL to GDS at eight
threads, wrote the views with the spare list, ran every own check and the
whole sign-off command with its release bars, under which nothing may
be open. It gave SIGNOFF PASS with 29 checks, the record check 23 of 23
against run 14, the deep-tree check at 7,655 cycles, and every own check
passing, the base-layer digest among them (43 layers, 12,732,605 shapes,
0 differ), in 18.8 minutes on 15 cores. The design inputs of e016728 are
those of run 14, and its routed DEF is that of run 14 byte for byte.
The continuous-integration run of ``.ci/run`` on a clean clone of the
same commit with an empty home folder passed 9 of 9 steps.

After run 16 the revision check was changed to take as a bit's tie
whichever of its strap and the spare tie beside it reaches the read data
register (section 4), and ``make signoff`` gained the restrapped copy of
``revision-check-restrap``. Run 17 built the commit with that change,
3a9ed41, from a clean checkout in the same way: SIGNOFF PASS with 29
checks, the record check 23 of 23 against run 14, every own check
passing, the digest reproduced and the routed DEF of run 14 byte for
byte, in 20.6 minutes. It is the release run of release 1.2.

4. Building a metal-only change
===============================

A metal-only change on release 1.2 is built from committed files alone,
starting with the base. The base is rebuilt from the inputs of release
1.2 at its commit, with the thread count pinned to eight, because the
flow repeats exactly only at a fixed count, and the rebuilt routed DEF
must equal that of release 1.2 byte for byte. The change is a scripted
stage on that database. Its ECO script reads the routed database,
disconnects the inputs of the spare cells that it takes from their tie
nets, wires them into the changed logic, and routes the changed nets
with M2 as the lowest routing layer. A bit of the metal revision is
moved by wiring its read input to the spare tie beside its strap. Any RTL
or test change is a patch in ``eco/`` that make applies to a copy. The
change has its own sign-off configuration with the limits of release
1.2 and a ``[frozen]`` table that starts from the rebuilt database, keeps
``base_layers``, and names the taken spares as changed. Make then checks
its GDS against ``flow/base_layers_release_1_2.tsv``, which holds the
sha256 of the flattened, sorted shapes of each of the 43 layers up to
and including M1. The GDS file itself cannot be compared byte for byte,
because the stream writer stamps it with the time of writing, while the
digest depends only on the shapes.

The revision check takes as a bit's tie whichever of its strap and the
spare tie beside it reaches the read data register, so it follows a bit
that the change moves. ``make revision-check-restrap`` shows it on a copy
of the routed netlist of run 14 in which bit 1 is wired to its
neighbour, as a change to metal revision 0x2 would wire it: the copy
passes at 0x2 and fails at 0x0. The change must set the testbench's ID
version and the make variable of the metal revision to its own value
(0x21 and 0x1 for a first change that moves bit 0).

5. Not checked
==============

No metal-only change was built on this base, so the procedure of section
4 rests on the checks that it names, each run here on release 1.2
itself. The spare groups were checked for reach, ties and placement, not
used in a change. The 2:1 mux of a group needs one of the group's
inverters on its select. Eleven groups stand in pin channels, against
the plan's rule for the bus channels. The hold times of the SRAMs come
from typical-only models, so the 20 ps margin into them is held against
an estimate. The DRC deck of the sign-off ran on 68 of the die's 338
windows, as in every release.
