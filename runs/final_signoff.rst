.. ---------------------------------------------------------------------------
.. final_signoff.rst  Whole sign-off of the routed two-lane block
.. ---------------------------------------------------------------------------

===================================
Run record: whole sign-off, run 7
===================================

1. What was run
===============

The two-lane netlist (47,412 synthesized cells) was taken from the frozen
251.64 by 125.82 um outline through placement, clock tree, routing and the
GDS merge at eight threads, then judged by the whole sign-off command with
``--record``. The files read were those of commit 6de47eb (RTL of commit
f008c71). The same flow was run twice, into two build folders, and gave identical
netlists and DEFs. The two GDS files differ in 1,524 bytes, starting with
the time stamps of the file header; the rest of the differences were not
examined.

The first whole run on this database ended SIGNOFF FAIL on three checks.
The structure check listed six register-port inputs that the register map
never reads, which are now allowed with their reason. The gate simulation
failed every run at cycle 3, because a new testbench check judged words
held through a clk reset at the power-up reset too, where the outputs still
hold their random start. The check now applies from the second reset on.
The record check had no row yet. The second whole run gave SIGNOFF PASS.

2. Report lines
===============

These are the verdict lines of the second run, as the command printed
them (notes shortened).

::

   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
         note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x64
         are estimates: the timing views are typical only
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals
   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The worst setup path at SS in functional mode runs from the walker's
descriptor fetch address into the descriptor ROM's output register
(``u_node_walker.fetch_addr`` to ``u_node_table.desc``), with 106.8 ps of
slack.

3. Figures
==========

The main figures of the run are given below, as the command measured
them.

.. table:: Sign-off figures of run 7

   ===================================  ==================
   Figure                               Value
   ===================================  ==================
   Setup slack, func, SS                +106.8 ps
   Hold slack, func, FF                 +7.8 ps
   Setup slack, shift, SS               +343.5 ps
   Clock latency, SS                    260.4 ps
   Clock skew                           23.9 ps
   Port skew                            9.4 ps
   Clock slew, TT                       32.0 ps
   Static IR drop, worst rail           1.22 % (7.7 mV)
   Power, workload                      71.1 mW
   Of which macros (estimate)           62.9 mW
   Leakage                              2.8 mW
   Router violations                    0
   DRC violations                       0
   Placed cells                         56,166
   Wire length                          455,295 um
   Coverage, lines and branches         99.86 % / 99.91 %
   Mutants, all and control             96.7 % / 90.0 %
   ===================================  ==================

4. What was not checked
=======================

The DRC deck ran on a sample of 68 of the 338 windows, as the command
chooses it, and 60,908 markers in rule classes that stock blocks also
break were not judged. The SRAM macros are black boxes in DRC and LVS, and
their timing and power come from typical-only views, so every figure that
rests on them is an estimate. Scan capture mode was not timed. The mutants
check left three survivors that change no output (see the verification
plan).
