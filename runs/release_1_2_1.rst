.. ---------------------------------------------------------------------------
.. release_1_2_1.rst  Metal-only change of release 1.2.1, runs 18 to 20
.. ---------------------------------------------------------------------------

==================================================
Run record: release 1.2.1, runs 18 to 20
==================================================

1. What changed
===============

Release 1.2.1 adds one function to release 1.2: a write to STATUS clears
the format-error count (Sarissa-PDE Interface, section 5.4). The
register block decodes the write, a toggle carries it to a two-flop
synchronizer and an edge register on clk, and the clear pulse zeroes the
count behind the counter's clock gate (Sarissa-PDE Specification,
section 6.5). The metal revision becomes 1, so ID reads 0x5350_2102.
RTL freeze was lifted for this change alone, in commit 91bc590, and
``rtl/`` holds the function of 1.2.1.

The layout is a change of metal and vias on the base layers of release
1.2. ``make`` builds the base first: ``rtl/`` and ``constraints/`` with
the change's patches (``eco/status_clear.patch`` and
``eco/status_clear_constraints.patch``) taken out, each file held to a
committed digest of release 1.2's, then synthesis and the flow at eight
threads, and the routed DEF held to the committed digest of run 14's
(``flow/base_def_release_1_2.sha256``). The change,
``eco/status_clear.tcl``, then edits that routed database.

2. The change
=============

The script takes spare cells only. It disconnects their inputs from the
group's tie nets, wires them and existing nets into the changed logic,
names every net that it makes ``eco_<function>``, routes the 58 nets
whose pins changed again on M2 to M7, and writes the chain map and the
list of taken spares beside the database. The flow's final report and
GDS merge then finish the database as a variant of its own. No cell is
added, removed, moved or resized, and no fill or tap cell is touched.

The cells taken are listed below by function. Groups 21 and 58 are the
half-pitch groups by the register block and the crossing (section 7.7
of the specification), and groups 18, 31 and 67 are the nearest full
groups to the format-error flops (x = 181.7 to 184.9 um, y = 10.8 to
16.5 um) with AND functions left. The kit has no AND2 in a group, so an
AND is an AO22 whose second pair stays on the group's tie-low net, or a
NAND2 or an AOI21 (third input on tie-low) followed by one of the
group's inverters.

===============================  ========================================  ===========
Function                         Cells                                     Group
===============================  ========================================  ===========
STATUS write decode              NOR2 of the STATUS read select and the    21
                                 write register
Clear toggle                     XOR2, AOI21 (reset), SDFHx1, INVx1        21
Synchronizer, first stage        SDFHx1, INVx1 to the second stage         58
Synchronizer, second stage       SDFHx1, INVx4                             58
Edge register                    SDFHx1, INVx4                             21
Clear pulse, active low          XOR2, BUFx4                               58
Counter clock-gate enable        AO22 as AND on the gate's reset input     31
Format-error count, bits 0 to 2  AO22; AOI21 and INVx4; NAND2 and INVx1    18
Format-error count, bits 3, 4    AO22; NAND2 and INVx1                     67
Format-error count, bit 5        AO22                                      58
Format-error count, bits 6, 7    AOI21 and INVx4; NAND2 and INVx1          31
Metal revision bit 0             ``spare_strap0_tiehi``                    strap
===============================  ========================================  ===========

That is 28 cells, 27 from five groups and the strap tie. The four flops
take the clock-tree leaf nets ``clknet_leaf_28_reg_clk`` (toggle) and
``clknet_leaf_24_clk`` (the rest, the leaf of the configuration
crossing's synchronizers) and are spliced into scan chains 22 (reg_clk),
23 and 24 (clk) between two neighbouring flops of their own clock, with
the scan enable of the flop after them. The synchronizer's stages follow
each other in chain 23, first stage before second, as the design's own
do, so no chain ends on a first stage.

The router took about a second for the 58 nets and left no violation.
No setup or hold repair was needed. ``make change-paths`` gives the
worst path through each net that the change made, on the parasitics of
run 18's sign-off, as below.

=====================================  ================  ================
Path through the change                Setup, SS         Hold, FF
=====================================  ================  ================
Toggle into the first stage            +805.2 ps (1 ns   not timed across
                                       bound)            the clocks
Write decode into the toggle           +9,233.4 ps       +54.1 ps
First stage into second stage          +818.8 ps         +32.2 ps
Clear into the format-error count      +342.8 ps         +75.6 ps
Clear into the counter's gate enable   +428.9 ps         +166.1 ps
Taken flops into their chain           n/a (shift)       +16.3 ps
=====================================  ================  ================

3. Run 18
=========

Run 18 is the first whole sign-off of the change, with ``--record``, on
commit 37ff818 in the working build folder. ``make -k signoff`` ran the
base, the change, the views and every own check, and stopped only at the
own equivalence check of the routed netlist, which then still proved it
against the RTL in one step (section 3.1). The sign-off command was run
on the same build with ``--record`` and printed the verdicts below
(notes and times left out).

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    10 of 10 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sarissa: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check reports 0 changes of base layers, pins and outline,
and the figures cells_added 1, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 58. The component lists of the base's
and the change's DEF (142,759 each) are equal in name, master, place
and orientation, so the one added cell is the check's own count. Run 21
ran the frozen check alone with ``-v`` on the same layout: its three
items passed with 0 changes, it gave no note and named no cell. Its own
dumps of the two DEFs list the same 142,759 components byte for byte,
and the start and final netlists that it writes hold the same 133,258
instances by name and master, so the figure stands as the check's count
beside both comparisons. The own checks gave the lines below, and each
of their bad inputs failed as it must.

::

   full groups     65 of 70, 5 with taken cells
   taken spares    28 named by the change (27 in groups 18, 21, 31, 58 and 67, 1 strap tie)
   reach left      farthest placed cell 29.62 um from a full group (FILLER_65_3385, group 16)
   PASS bit 0 (reg_rdata[8] = 1): TIEHIx1_ASAP7_75t_R spare_strap0_tiehi drives the D pin ...
   FAIL bit 0 (reg_rdata[8] = 0): spare_strap0_tiehi is TIEHIx1_ASAP7_75t_R, a tie to 1, ...
   scan shift PASS: 32 chains (29 on clk, 3 on reg_clk), lengths 270 to 297, 9350 flops
   scan capture PASS: functional pattern, 9350 flops on 32 chains, 0 failed
   base layers PASS: 43 layers, 7026098 shapes of sarissa, 0 differ, 0 emptied
   func   worst hold into a macro at FF: 27.1 ps, ...g_slot[3].u_sram.u_macro/wd_in[50]
   shift  worst hold into a macro at FF: 27.1 ps, ...g_slot[3].u_sram.u_macro/wd_in[50]
   idle / full load, standard cells: SS 5.87%, TT 3.61% (limit 15% at SS)
   pin check PASS: 607 LEF pins against 607 listed, 0 differences

The main figures are set against those of release 1.2 below.

.. table:: Release 1.2 against release 1.2.1

   ====================================  ===================  ===================
   Figure                                Run 14 (1.2)         Run 18 (1.2.1)
   ====================================  ===================  ===================
   Synthesized cells of the RTL          48,301               48,018
   Placed cells                          59,499               59,499
   Spare groups full, cells taken        70, none             65, 28
   Setup WNS, func, SS                   +96.5 ps             +92.6 ps
   Hold WNS, FF, both modes              +5.7 ps              +5.7 ps
   Worst hold into a memory, FF          +27.1 ps             +27.1 ps
   Full-load power, SS                   71.21 mW             71.21 mW
   Idle over full load, SS (TT)          5.83 % (3.57 %)      5.87 % (3.61 %)
   Static IR drop, VDD                   1.22 % (7.66 mV)     1.22 % (7.65 mV)
   SLVT share of cells                   2.37 %               2.37 %
   Routed wire length                    468,320 um           468,751 um
   Scan chain lengths                    270 to 295           270 to 297
   Reach of the full groups              24.0 um              29.62 um
   ID register                           0x5350_2002          0x5350_2102
   ====================================  ===================  ===================

The synthesized count is that of the changed RTL, which the layout does
not use: the routed netlist is release 1.2's with the change. The worst
setup path is that of release 1.2, ``tree_ready`` into
``queue_count[3]`` of the writer, with the same cells and wires. Its
input budget counts from the mean clock arrival of the registers, which
starts 3.7 ps later than in run 14 (input delay 775.1 against 771.4 ps)
once the change has put three more flops on a clk leaf net and routed it
again. The worst hold path is also that of release 1.2, between two
ingress registers.

3.1 What failed on the way
--------------------------

The first check of the change's GDS against the base-layer digest of
release 1.2 failed on M1 alone: 1,091,153 shapes against 1,091,122. The
74 shapes gone and 105 new were the 72 by 88 nm M1 enclosures of V1
vias, which the router placed again on existing M1 pins, and the merged
M1 of the two layouts differed by no area. The digest had hashed each
shape apart, which no change that lands a via on a pin can keep, so it
now hashes each layer merged, as the mask prints it. The digest of
release 1.2 was written again from the rebuilt base, whose routed DEF is
run 14's, and a cell moved by one site still fails it, on 13 layers.

The first whole run stopped in the spare check, which found ten input
pins of taken AO22 and AOI21 cells on their group's tie-low net. These
pins are the constants that make the cells ANDs. The change now lists
them in a column of its own, ``tied``, and the check accepts a listed pin
only on its own group's tie nets.

A first run of the sign-off equivalence check compared the change with
release 1.2's synthesized netlist, which the build folder still held,
and failed on the count and on ID bit 8. With 1.2.1's synthesis it
passed, pairing the four taken flops with the RTL's registers by
behaviour.

The own equivalence check proved the routed netlist against the RTL in
one job, with synthesis stages as hints. The routed netlist of 1.2.1
comes from release 1.2's synthesis and the change, so no stages lead
from 1.2.1's RTL to it, and the job ended without an answer after 30
minutes with the stages of either release (278 registers without a
partner). It now proves the RTL against its own synthesized netlist, as
in continuous integration, and that netlist against the routed one at
gate level with registers free, which took 33 s. A copy with the
``cin_ready`` buffer made an inverter is found different.

Before the crossing bounds of the SDC took the spare flops, the flow's
report of the change timed the toggle into the first synchronizer stage
as a path within one clock, with a hold slack of -1.6 ps. The bounds now
take them, and the base keeps release 1.2's constraints.

4. Runs 19 and 20
=================

Run 19 is the release run of release 1.2.1, on commit dd036dd. The
commit was cloned into a new folder with an empty build folder, and
``make signoff SIGNOFF_ARGS=--release`` ran in a shell without
``FLOW_HOME``, which the Makefile now defaults (row U1). It built the
base RTL and constraints from the patches and their digests, synthesized
and laid out the base at eight threads, showed its routed DEF equal to
run 14's, applied the change, wrote the views, ran every own check and
the whole sign-off command with its release bars. It gave SIGNOFF PASS
with 30 checks passed, the record check 23 of 23 against run 18, the
deep-tree check at 7,655 cycles, and every own check passing, the
base-layer digest (43 of 43), the revision bits at metal revision 1 and
the two-step equivalence among them, in 28.5 minutes on 15 cores. The
change's routed DEF is run 18's byte for byte. A first attempt, on
commit 37ff818, stopped before the base was built, because
the change's rule named the base's DEF check by a variable that the
Makefile set after the include, and ran the change on a missing
database. The rule now names the check's file.

Run 20 built release 1.2 again from a clean checkout of its release
commit, 3a9ed41, with an empty build folder and ``FLOW_HOME`` set, since
release 1.2's Makefile does not default it. ``make signoff
SIGNOFF_ARGS=--release`` under the present lock, which holds the limits
alone, gave SIGNOFF PASS with 29 checks, the record check 23 of 23
against run 14 and the deep-tree check at 7,655 cycles, every own check
of release 1.2 passing with its raw base-layer digest, in 25.7 minutes.
Its routed DEF is run 14's byte for byte, so the base that make rebuilds
for 1.2.1 and the release that it stands for are one layout.

5. Not checked
==============

The clear's outcome at the exact edge where it acts, and the latency
from the west port to the count, are not visible at the ports, so the
bench bounds them as the interface's table allows rather than checking
one edge. Two faulty copies of the clear survive the bench, each
invisible at the ports (Sarissa-PDE Verification Plan, section 1.7).
The frozen check names no cell for its count of one added cell, even
with ``-v`` (run 21). The reach of the full
groups rose from 24.0 to 29.62 um, so a second change by the register
block must reach further than the spare plan's 25 um, or take cells
from the groups that this change left partly used. The SRAM figures
rest on typical-only models, and the DRC deck ran on 68 of the die's
338 windows, as in every release.
