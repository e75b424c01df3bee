.. ---------------------------------------------------------------------------
.. release.rst  Release run of Sarissa-PDE 1.0
.. ---------------------------------------------------------------------------

=================================
Run record: release 1.0, run 10
=================================

1. What was run
===============

Run 10 is the release run of release 1.0. Commit 0408c9d was cloned into a
new folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` built the block from the RTL to GDS at eight
threads, wrote the hand-off views, ran the project's own checks and then
the whole sign-off command with its release bars, under which nothing may
be open. The record check held the figures to those of run 9 in
``runs/signoff.csv``. The whole run took 22.7 minutes on 15 cores and
ended with exit status 0.

The design inputs of commit 0408c9d are those of run 9 (commit 2468efc),
and the later commits changed only documents, records, the mutant proofs
and the read-back checks. The routed DEF of run 10 is byte for byte that
of run 9, the routed netlists are equal, and of the 108 figures of the
sign-off report only the simulation time differs (7.1 s against 6.4 s).

2. Report lines
===============

The sign-off command printed the verdicts below (notes left out).

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS sarissa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed these verdict lines in the same run.

::

   port timing PASS at SS: 607 ports, 1160 values, largest difference 0.57 ps, tolerance 2 ps, 0 faults
   port timing PASS at TT: 607 ports, 1160 values, largest difference 0.42 ps, tolerance 2 ps, 0 faults
   port timing PASS at FF: 607 ports, 1160 values, largest difference 0.37 ps, tolerance 2 ps, 0 faults
   abstract check PASS: sarissa, 609 LEF pins, 609 DEF pins, 0 pin faults, 0 obstruction faults
   Verdict: EQUIVALENT (exit 0)        routed netlist against the RTL
   Verdict: NOT-EQUIVALENT (exit 1)    the copy with cin_ready inverted, as required
   PASS utilization: 49.9% as synthesized, 52.1% with scan flops, of 30049 um2 (target 50%)
   scan shift PASS: 32 chains (29 on clk, 3 on reg_clk), lengths 270 to 288, 9139 flops
   scan capture PASS: functional pattern, 9139 flops on 32 chains, 0 failed
   scan capture PASS: reset pattern, 9139 flops on 32 chains, 0 failed
   SLVT share PASS: 1.73% of 56562 standard cells (978 SLVT), limit 28%
   capture setup SS: worst slack 786.92 ps, total negative slack 0.00 ps, 0 failing endpoints
   capture hold FF: worst slack 4.69 ps, total negative slack 0.00 ps, 0 failing endpoints
   BUS PLAN PASS
   idle / full load, standard cells: SS 5.86%, TT 3.81% (limit 15% at SS)

The faulty inputs of the checks (a raised model arc, a moved pin, the
inverted output, crossed and shortened chains, a tied scan enable, a
swapped chain map, an SLVT copy of the netlist) each failed as required
in the same run.

3. What was not checked
=======================

As in run 9, the DRC deck ran on 68 of the 338 windows, the SRAM figures
are estimates from typical-only views, and capture is covered only by the
project's own checks. The mutant proofs are not part of ``make signoff``
and were not run again.
