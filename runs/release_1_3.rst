.. ---------------------------------------------------------------------------
.. release_1_3.rst  Release 1.3 at 1.2 GHz, runs 28 to 42
.. ---------------------------------------------------------------------------

==============================================
Run record: release 1.3, runs 28 to 42
==============================================

1. What changed
===============

Release 1.3 is the block of release 1.2.1 on a new base, signed off with
clk at 833 ps (1.2 GHz). The RTL changes are the tree port's output
stage (commit 1cf0250), the west port registers gated by the registered
``cin_ready`` and loaded at every edge that the gate passes (1cf0250,
cc4c6f4), and the ID 0x5350_3002. The constraints take 833 ps for clk
and for the one-period bounds (d4afd28). The flow holds the register
block in a region by its pins, delays the clock of the east port
registers by one buffer, places the spare groups anew, and ends with a
closing stage on the routed layout (f551616, a7610f9, a304983, e9ceb75).
The plan and what was built are set side by side in the Sarissa-PDE
Specification, section 10.

2. Timing by class
==================

Run 22 timed the routed layout of release 1.2.1 at 833 ps. Every worst
path was logic, and the east readies were the worst class, ``tree_ready``
through a hold buffer, an OA21 and four FAx1 into the writer's queue
count. The output stage moved ``tree_ready`` to the load enables of two
registers, and the east port clock buffer moved the registers that take
the readies toward the mean clock arrival, from which their input budget
counts.

Run 32, the first layout routed in detail at 833 ps, read +30.2 ps at SS
by sign-off against +28.3 ps by the flow's own final report. Its worst
path was ``chroma_ready`` into ``chroma_valid`` through four hold buffers
of 145 ps at SS, which the flow had put there for a hold check at FF that
kept 45.8 ps without them. The flow repairs hold at both corners against
its estimate of the placement, so buffers that were needed before the
clock tree was built stay on setup paths after it. The closing stage
finds, with the extraction that sign-off uses, the endpoints under
+55 ps at SS and the hold buffers on their worst paths, times each
buffer's hold path at FF in a session of its own, removes those that
leave 15 ps of hold, and routes the joined nets again. Its own estimate
agreed with sign-off within 0.6 ps by class on run 32.

The classes are given below at SS in func, by sign-off: the layout of
release 1.2.1 at 833 ps (run 22), the flow's layout before the closing
stage (run 32), and the delivered layout (run 41, which differs from
run 39 by one clock buffer).

====================================  ===========  ===========  ===========
Class                                 Run 22       Run 32       Run 41
====================================  ===========  ===========  ===========
West port                             +1.3 ps      +76.0 ps     +83.6 ps
East readies                          -74.4 ps     +30.2 ps     +44.9 ps
East outputs                          +35.6 ps     +63.8 ps     +79.6 ps
Register port and crossings           n/r          +131.7 ps    +112.2 ps
Macro writes                          -18.2 ps     +88.0 ps     +112.0 ps
Decision compare-select               -31.6 ps     +106.8 ps    +118.0 ps
Child-to-parent loop and stations     -40.5 ps     +69.4 ps     +92.7 ps
Walker and node table                 -58.8 ps     +73.1 ps     +96.8 ps
Ingress                               -16.3 ps     +111.6 ps    +122.0 ps
Output writer and rollback            +6.2 ps      +115.3 ps    +110.0 ps
====================================  ===========  ===========  ===========

The worst paths of run 41 are listed below.

::

   west port      cin_data[147] -> u_record_ingress.port_data[147]/D                            +83.6
   east readies   chroma_ready -> u_output_writer.accept_beat[1]/D                              +44.9
   east outputs   u_output_writer.chroma_data[125]/QN -> chroma_data[125]                       +79.6
   loop           u_decision_core.g_lane[0].u_cost_lane.write_bank[3]/QN -> ...g_lane[1]...     +92.7
   walker         u_decision_core.u_node_walker.mul1_rate[7]/QN -> ...mul2_parts[73]/D          +96.8

3. What failed on the way
=========================

Run 35 (commit e43294b) stopped at the memory hold check. Input
``wd_in[33]`` of staging macro 3 held 19.5 ps at FF in both modes, from
``port_data[225]`` through three inverters, under the 20 ps target. The
west port registers are now gated by ``cin_ready`` on a branch of their
own, so they launch earlier than the macros' clock. The flow repairs
macro inputs against 28 ps of hold uncertainty, but it judged this input
on its own extraction. The closing stage now also times every macro
input at SS and FF and puts one RVT BUFx2 in front of each input under
25 ps at FF whose setup at SS is at least 80 ps (commit a7610f9). On run
35's layout that took the input to 25.4 ps.

::

   FAIL func: u_record_ingress.u_staging_fifo.g_slot[3].u_sram.u_macro/wd_in[33] holds 19.5 ps, under 20.0
   closing_pick: ...g_slot[3].u_sram.u_macro/wd_in[33] holds 19.5 ps at FF and has 469.8 ps of setup at SS, one hold buffer to insert
   func   worst hold into a macro at FF: 25.4 ps, ...g_slot[3].u_sram.u_macro/wd_in[33]

Run 36 (commit f5c47c2) gave SIGNOFF FAIL with 27 checks passed: the
crossing check failed one item of ten. Chain 21 ended on the first stage
of the status reset synchronizer, whose D comes from the reg_clk reset
synchronizer through the AO22 of its scan bypass. The scan stitch
followed only single-input cells when it looked for first stages, so it
did not see this one. It now follows the bypass AO22 too (commit
a304983). Every other check of run 36 passed, with setup +46.9 ps at SS.

::

   FAIL  crossings    9 of 10 items passed
     fail reset/u_reg_reset_sync.second_stage: u_reg_reset_sync.second_stage to
     u_config_sync.u_status_reset_sync.first_stage: stage 1 of 2 must feed one flip-flop
     of its own clock and nothing else

Run 38 (commit f6d328c) stopped at the spare check. With the scan change
the placement moved, the STATUS decode's toggle landed at (190.2, 6.1)
um, and with the five groups nearest it taken out ``input736`` stood
30.89 um from a full group. The register block's lattice of groups at a
third of the pitch covered only some places of the toggle. A study on
run 38's layout, with the lattice rebuilt and the five nearest groups
taken for every point of the register block's region on a 3 um grid,
gave 36.4 um at worst at a third of the pitch and 24.9 um at a quarter
with the lattice from x = 175 um and y = 2 to 34 um. The quarter pitch
was taken (commit e9ceb75).

::

   FAIL coverage after a change: 324 cells lie farther than 25 um from every full group
   once the 5 groups nearest u_config_sync.clear_toggle$_SDFFE_PP0P_ are taken
   (58, 60, 31, 21, 59); worst input736, 30.89 um from group 62

4. Run 39
=========

Run 39 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit 67afb37 in
the working build folder. It built the layout and ran every own check.
All passed except the bad input of the spare reach check: with the
register port's band at a quarter of the pitch, taking the 12 groups
nearest the STATUS decode still left every cell within 24.00 um, so the
bad input passed and make did not start the sign-off command. The bad
input now takes 30 groups (commit 769ca02), which leaves 2,436 cells out
of reach. The sign-off command was then run on the same build with
``--record`` and gave the verdicts below (notes and times left out).

::

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF FAIL sarissa (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
     fail port_skew/func/SS/clk: 0.044711 ns (at most 0.04165), u_output_writer.accept_tile[1]$_DFFE_PP_/CLK at 0.2934, mean 0.2487; 16 of 477 port registers over

The own checks gave the lines below, and each of their bad inputs failed
as it must.

::

   scan shift PASS: 32 chains (29 on clk, 3 on reg_clk), lengths 270 to 297, 9415 flops
   scan capture PASS: functional pattern, 9415 flops on 32 chains, 0 failed
   capture setup SS: worst slack 543.04 ps; capture hold FF: worst slack 6.22 ps
   SLVT share PASS: 11.30% of 60806 standard cells
   idle / full load, standard cells: SS 11.83%, TT 7.80% (limit 15% at SS)
   func   worst hold into a macro at FF: 30.6 ps, ...g_slot[3].u_sram.u_macro/wd_in[63]
   spare cells     1348 (1344 in groups, 4 straps), 96 of 96 groups full
   after a change  5 groups nearest u_config_sync.clear_toggle at (213.60, 4.19) um taken: 24.00 um
   base layers PASS: 44 layers, 7056318 shapes of sarissa, 0 differ, 0 emptied
   pin check PASS: 607 LEF pins against 607 listed, 0 differences
   PASS 1.2.1 and 1.3 show the same transfers in the same cycles, ID reads apart, in all 12 runs
   deep tree PASS: 7655 cycles a unit, limit 7760

The main figures of run 41 (section 4.1) are set against those of
release 1.2.1 below.

.. table:: Release 1.2.1 against release 1.3

   ====================================  ===================  ===================
   Figure                                Run 18 (1.2.1)       Run 41 (1.3)
   ====================================  ===================  ===================
   clk period                            1,000 ps             833 ps
   Synthesized cells of the RTL          48,018               48,761
   Placed standard cells                 59,499               60,806
   Setup WNS, func, SS                   +92.6 ps             +44.9 ps
   Hold WNS, FF, both modes              +5.7 ps              +6.9 ps
   Worst hold into a memory, FF          +27.1 ps             +30.6 ps
   Power charged by the IR check, SS     71.21 mW             78.43 mW
   Cell power, full load and idle, SS    10.21, 0.60 mW       13.45, 1.59 mW
   Idle over full load, SS (TT)          5.87 % (3.61 %)      11.83 % (7.80 %)
   Static IR drop, VDD                   1.22 % (7.65 mV)     1.33 % (8.40 mV)
   SLVT share of cells                   2.37 %               11.30 %
   Routed wire length                    468,751 um           496,993 um
   Spare groups                          70                   96
   Reach of the full groups              29.62 um             24.00 um
   ID register                           0x5350_2102          0x5350_3002
   ====================================  ===================  ===================

4.1 Run 41
----------

The closing stage now gives the east port clock buffer of a leaf with 15
or more clock pins a BUFx4 (commit 74df3be). Only ``east_clock_delay_0``
qualifies, and the rest of the closing stage repeats run 39's edits, so
the layout differs from run 39's by that cell and its two nets. A trial
on run 39's layout, timed by sign-off's parasitics and slack groups, had
shown the effect first: the accept counters 3.9 ps earlier and the
readies at +44.9 ps. The LVT twin of the BUFx2 had taken 11.3 ps from
the readies by the OpenROAD estimate, too much for the +45 ps bar.

``make -k signoff SIGNOFF_ARGS=--record`` on commit 74df3be passed every
own check and gave SIGNOFF PASS in 44.5 minutes, with the deep-tree check
at 7,655 cycles. The clock check now reads the lines below.

::

   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   port_skew/func/SS/clk 0.041268 ns (at most 0.04165), ...u_tree_stage.port_data[16]$_DFFE_PP_/CLK at 0.29,
     mean 0.2487; 0 of 477 port registers over
   deep tree PASS: 7655 cycles a unit, limit 7760

Every other figure of run 39 stands in run 41 but setup, which is now
+44.9 ps at SS (``chroma_ready`` into ``accept_beat[1]``), 0.1 ps under
the +45 ps bar, and the routed wire length, 496,993 um. The shortfall is
listed in the README as open, with the three attempts.

5. Release run and earlier releases
===================================

Run 42 is the release run of release 1.3 on commit 82d7d0e: a clean
checkout with an empty build folder and an empty HOME, in a shell
without ``FLOW_HOME`` or ``PDK_ROOT``, ``make signoff
SIGNOFF_ARGS=--release``. Its flow and closing stage reproduced run 41's
routed DEF byte for byte (sha256 28e03e447e6f), the base-layer check
passed on all 44 layers against the committed digest, every own check
passed, and the sign-off command gave the line below, with the
deep-tree check at 7,655 cycles, in 51.7 minutes.

::

   SIGNOFF PASS sarissa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2.1 was rebuilt in run 40, in the same session, from a clean
checkout of commit 0e26562 with an empty build folder and an empty HOME,
in a shell without ``FLOW_HOME``: SIGNOFF PASS with 30 checks, the record
check 23 of 23 against run 18, the deep-tree check at 7,655 cycles, every
own check passing, its routed DEF hash 035667569115.
Run 37 checked the lock on a checkout of each earlier release commit:
0e26562 passes, and dd036dd, 3a9ed41, 5deb1f5 and 0408c9d fail on
``tb/sarissa_tb.sv`` alone, since their testbench holds the ID in its
source.

6. Not checked
==============

* Setup at SS is +44.9 ps, 0.1 ps under the +45 ps bar kept for a metal
  change (README, still open).
* The logs of runs 28 to 31 were lost with the machine that ran them,
  and their figures are those of the commit messages.
* The reach after a change by the STATUS decode was studied on run 38's
  layout with the lattice rebuilt by a script of the study, not by the
  flow. For a decode in the north-east corner of the register block's
  region the study gives up to 31.2 um.
* The bench's runs at 0.833 ns run at 0.834 ns (Sarissa-PDE Verification
  Plan, section 6).
