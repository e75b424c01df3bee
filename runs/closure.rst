.. ---------------------------------------------------------------------------
.. closure.rst  Closure run after the review of the design as built
.. ---------------------------------------------------------------------------

===================================
Run record: closure sign-off, run 9
===================================

1. What was run
===============

The closure review of the design as built changed the RTL in two places,
each for a finding of that review: the ENABLE bit of the CONTROL register,
which the ingress needs before it takes a header (rows L2 and L3 of the
Sarissa-PDE Design Review), and one format error for each discarded run
after a clk reset (row L5). It also changed the shift constraints of the
reset pins (row C2). Run 9 took this design from a clean checkout with an
empty build folder through synthesis, placement, clock tree, routing and
the GDS merge at eight threads, then through the project's checks and the
whole sign-off command with ``--record``. The files read were those of
commit 2468efc. The sign-off gave SIGNOFF PASS, with 28 checks passed and
none open.

2. What failed on the way
=========================

Run 8, on the first layout of the new RTL (commit c686e08), ran only the
timing and electrical groups of the sign-off. The SDC check failed,
because the sign-off configuration gave ``rst_n`` no budget in mode
``shift`` once the shift constraints timed it like the other south pins.
The budget of 0 to 5 ns was added (commit b0a7fd6).

The first attempt at run 9 (commit e170772) stopped in the capture timing
check, with one hold failure at FF::

   capture hold FF: worst slack -8.86 ps, total negative slack -8.86 ps, 1 failing endpoints

   Startpoint: u_reg_block.address[12]$_DFF_P_ (clocked by reg_clk)
   Endpoint: scan_out[23] (output port clocked by clk)
      96.13 ^ u_reg_block.address[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     153.80 v scan_out[23] (out)
     162.65   data required time (clk at the register, 8 ps uncertainty)

The flop is the last stage of a reg_clk chain, and the shift constraints
time every scan output against both clocks, because the tester drives
both from one edge. The clock tree stage repaired hold from the chain
inputs only, so no stage of the flow saw this path. It now repairs hold
into the scan outputs against both clocks too (commit ec96606), and the
check then passed with +4.69 ps.

The second attempt (commit ec96606) stopped in the bus plan check. The
new placement left two register groups that no row of the bus plan held
over 100 um::

   FAULT untabled bus over 100 um: u_decision_core.u_node_walker.mul1_rate -> u_decision_core.u_node_walker.mul2_parts, 9 bits as 9 signals, 128 um
   FAULT untabled bus over 100 um: u_output_writer.chroma_read_beat -> u_chroma_rollback.g_macro[4].u_sram.u_macro, 8 bits as 8 signals, 108 um

Both were added to the Sarissa-PDE Bus Plan without a station (commit
2468efc), and the third attempt passed every check. Before that, the
read-back check of the views had found open signal layers in the LEF
abstract of run 7. The abstract is now written with every used layer
blocked (commit f481dd6).

3. Report lines
===============

These are the verdict lines of the sign-off, as the command printed them
(notes shortened).

::

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
         note: the design has 47765 of the 100000 cells planned
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 68 of the die's 338 windows; --seed draws others
         note: 60217 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4. Worst paths
==============

The worst setup path at SS in mode ``func`` has 98.0 ps of slack. It
runs from the write-bank register of lane 1 into a slot-end flag of
lane 0, across the logic that the two lanes share::

   Startpoint: u_decision_core.g_lane[1].u_cost_lane.write_bank[6]$_SDFF_PP0_
   Endpoint: u_decision_core.g_lane[0].u_cost_lane.slot_ending[0]$_SDFF_PP0_
     0.2663 ^ .../write_bank[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
     0.3587 v .../write_bank[6]$_SDFF_PP0_/QN
     0.5041 v rebuffer4380/Y (BUFx3_ASAP7_75t_L), fanout 33
     0.7107 ^ _072111_/Y (INVx2_ASAP7_75t_SL), fanout 14
                0.0980 slack (MET)

The worst hold path at FF is in mode ``shift``, with 5.1 ps of slack,
from ``reg_rst_n`` into the first stage of its synchronizer, which the
bypass makes a data input timed against reg_clk. The worst in mode
``func`` has 7.4 ps, from a header register of the ingress into the scan
input of an ancestor-select flop of the rollback logic::

   Startpoint: reg_rst_n (input port clocked by reg_clk)
   Endpoint: u_reg_reset_sync.first_stage$_DFF_P_
     0.1298 v u_reg_reset_sync.first_stage$_DFF_P_/D, after hold8166 (BUFx2_ASAP7_75t_R)
                0.0051 slack (MET)

   Startpoint: u_record_ingress.hdr_ctu_y[6]$_DFFE_PP_
   Endpoint: u_chroma_rollback.ancestor_select[20]$_SDFF_PP0_ (SI)
                0.0074 slack (MET)

5. Figures before and after
===========================

The figures of run 7, the last sign-off before the closure review, and of
run 9 are given below, as the sign-off command and the project's checks
measured them.

.. table:: Run 7 against run 9

   ===================================  ==================  ==================
   Figure                               Run 7 (6de47eb)     Run 9 (2468efc)
   ===================================  ==================  ==================
   Synthesized cells                    47,412              47,931
   Placed cells                         56,166              56,562
   Starting utilization, synthesized    49.7 %              49.9 %
   Setup slack, func, SS                +106.8 ps           +98.0 ps
   Hold slack, func, FF                 +7.8 ps             +7.4 ps
   Hold slack, shift, FF                +7.8 ps             +5.1 ps
   Setup slack, shift, SS               +343.5 ps           +788.6 ps
   Clock latency, SS                    260.4 ps            245.7 ps
   Clock skew                           23.9 ps             24.9 ps
   Port skew                            9.4 ps              13.3 ps
   Static IR drop, worst rail           1.22 % (7.7 mV)     1.22 % (7.7 mV)
   Power, workload                      71.1 mW             71.1 mW
   Of which macros (estimate)           62.9 mW             62.8 mW
   Idle ratio, SS                       6.09 %              5.86 %
   SLVT share                           2.05 %              1.73 %
   Wire length                          455,295 um          464,259 um
   Router and DRC violations            0 and 0             0 and 0
   Workload period, two lanes           6,558 cycles        6,558 cycles
   Capture timing, SS setup / FF hold   not run             +786.9 / +4.7 ps
   View read-back, largest difference   not run             0.57 ps (SS)
   ===================================  ==================  ==================

The shift setup slack grew because the reset pins are now timed like the
other south pins, against a 5 ns budget, where they were bounded by 1 ns
before. The shift hold slack fell to the margin that the hold repair
leaves on the reset pins, which are now checked for hold in that mode.

6. What was not checked
=======================

The DRC deck ran on a sample of 68 of the 338 windows, as the command
chooses it, and 60,217 markers in rule classes that stock blocks also
break were not judged. The SRAM macros are black boxes in DRC and LVS,
and their timing and power come from typical-only views, so every figure
that rests on them is an estimate. Capture mode was timed and simulated
by the project's own checks, not by the sign-off command. The three
surviving mutants were not proved equivalent (Sarissa-PDE Verification
Plan, section 1.4). The deep-tree period (8,675 cycles a unit) is
measured by the testbench and is not among the sign-off figures.
