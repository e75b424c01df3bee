.. ---------------------------------------------------------------------------
.. release_1_1.rst  Release run of Sarissa-PDE 1.1
.. ---------------------------------------------------------------------------

=================================
Run record: release 1.1, run 13
=================================

1. What was run
===============

Run 13 is the release run of release 1.1. Commit 5deb1f5 was cloned into
a new folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` built the block from the RTL to GDS at eight
threads, wrote the hand-off views, ran the project's own checks (the
pins against release 1.0, the extra bench and its faulty copies among
them) and then the whole sign-off command with its release bars, under
which nothing may be open. The record check held the figures to those of
run 12 in ``runs/signoff.csv``, and the deep-tree check read the bench
log of the same sign-off. The whole run took 26.0 minutes on 15 cores
and ended with exit status 0.

The design inputs of commit 5deb1f5 are those of run 12 (commit 7ba8299).
The later commits changed documents, records and the checks that ``make
signoff`` and CI run (the extra bench in both, and its fourth faulty
copy). The routed DEF of run 13 is that of run 12 byte
for byte, its LEF abstract is that of release 1.0 byte for byte, and of
the 108 figures of the sign-off report only the simulation time differs
(6.0 s against 5.1 s).

2. Report lines
===============

The sign-off command printed the verdicts below (notes and times left
out), and the deep-tree check followed it.

::

   PASS  lock         3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS sarissa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   deep tree PASS: 7655 cycles a unit, limit 7760

The own checks that ``make signoff`` runs before the sign-off command
gave the results of run 12: pins against release 1.0 607 of 607 equal,
view read-back within 0.64 ps, the routed netlist equivalent to the RTL,
scan shift and capture on 9,346 flops, capture timing +746.6 ps and
+6.5 ps, SLVT share 2.81%, idle ratio 6.42% at SS, the bus plan, and the
extra bench with its four faulty copies caught. Each of their bad inputs
failed as it must.

3. Not checked
==============

The release run repeats run 12 and adds nothing to what it checked. The
figures and what stays open are those of the walk run record and the
README.
