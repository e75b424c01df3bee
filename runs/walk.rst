.. ---------------------------------------------------------------------------
.. walk.rst  Deep-tree period and the tree walk of release 1.1
.. ---------------------------------------------------------------------------

=======================================================
Run record: deep-tree period and the walk, release 1.1
=======================================================

1. The period of a deep unit
============================

Row L1 of the design review left release 1.0 at 8,675 cycles a unit for
back-to-back units whose best tree has all 511 nodes, at two lanes,
against the 8,170 cycles that one engine has for half of 7680x4320 at 30
frames a second. The period was split into its parts with ``make
period-trace``, which builds the locked testbench with
``scripts/period_trace.sv`` bound into its top and runs the shapes case.
It prints a line for each unit event and for each decision level. The
run on the RTL of release 1.0 (commit 207bdee) printed, for the third of
the four deep units:

::

   TRACE 80368 bank_release reads 511
   TRACE 80370 header
   TRACE 80883 costs_done
   LEVEL 81343 level 0 cycles 459 jobs 256 reads 256 writes 256
   LEVEL 82477 level 1 cycles 1134 jobs 480 reads 1440 writes 480
   LEVEL 84071 level 2 cycles 1594 jobs 528 reads 2576 writes 528
   LEVEL 85274 level 3 cycles 1203 jobs 288 reads 2128 writes 288
   LEVEL 85965 level 4 cycles 691 jobs 104 reads 1328 writes 104
   LEVEL 86272 level 5 cycles 307 jobs 48 reads 576 writes 48
   LEVEL 86413 level 6 cycles 141 jobs 20 reads 244 writes 20
   LEVEL 86454 level 7 cycles 41 jobs 4 reads 52 writes 4
   TRACE 86486 decision_done
   TRACE 86493 tree_first
   TRACE 89043 bank_release reads 511
   DEEP_TREE_CYCLES 8675

The 8,675 cycles from one bank release to the next are made of the parts
below. Nothing else runs in series with them: the rate table and the 768
chroma records of input overlap the decision, and the previous unit's
192 chroma beats of output overlap the load.

.. table:: Parts of the deep-tree period, release 1.0 RTL

   =========================================  =======  ================================================
   Part                                       Cycles   What it waits on
   =========================================  =======  ================================================
   Banks released to header taken             2        the header waiting at the head of the FIFO
   Load, header to cost phase closed          513      1,024 staged records drained at four a cycle
                                                       while the port waits, then 1,018 from the port
   Decision, cost phase closed to root        5,603    8,617 lane reads at one a cycle a lane
                                                       (4,309 cycles at least), lane slots, level ends
   Root decided to first tree word            7        the root's read and descriptor
   Walk, first tree word to banks released    2,550    510 steps of five cycles, each read issued only
                                                       once the previous node had returned
   Period                                     8,675
   =========================================  =======  ================================================

The decision loses 1,294 cycles on its 4,309-cycle bound, 1,051 of them
in levels 0 to 2, whose jobs need one, three and about five reads. A lane
has two job slots, and a slot is held from a job's arrival until its last
read has returned, so a one-read job holds it for about seven cycles and
level 0 (256 jobs) takes 459 cycles for 128 cycles of reads. Levels 3 and
up lose 243 cycles to bank conflicts and level ends. The walk loses the
most, because all 511 nodes wait a full read, although the 256 leaves
have no children to look up.

2. Choice
=========

The parts that can overlap or shrink were weighed from this trace. The
cells are those of synthesis, against 47,951 for release 1.0 at the same
step (the sign-off size check counts 47,931).

.. table:: Ways to shorten the deep-tree period

   ==============================================  =============  ============  ===============================
   Change                                          Cycles saved   Cells added   Taken
   ==============================================  =============  ============  ===============================
   Walk reads issued ahead in pre-order, a node    1,021 deep,    +219          yes
   with children cancels the reads behind it       204 workload
   Walker's own table of chosen splits, a node a   about 2,000    over 5,000    no, about 5,200 flops
   cycle                                                                        (1,729 nodes of three bits),
                                                                                beyond the 5% cell budget,
                                                                                and the cost words still come
                                                                                from the banks
   Walk overlapped with the next unit's load       up to 513      over 15,000   no, the load writes every bank
                                                                                word, so the walk would need
                                                                                its own copy of 511 words
   Level 0 decided at the bank write of the        about 459      about 400     no, a multiply and a saturating
   ingress (own cost plus lambda times rate)                      (est.)        add in the west record path,
                                                                                and a change of the level
                                                                                sequence and the loop units
   A third job slot in each lane                   up to 700      about 1,500   no, a third set of six 26-bit
                                                   (est.)         (est.)        sums and compares a lane, in
                                                                                the ten-cycle loop
   ==============================================  =============  ============  ===============================

The first change alone reaches the target with the least risk, because it
stays inside the writer and leaves the banks, the lanes and the loop as
they are. Its saving follows from the tree: 255 nodes with children cost
five cycles each and 256 leaves one, 1,531 cycles against 2,555.

3. The change
=============

Commit 4fa63ef changes ``rtl/output_writer.v`` alone, with row L1 as its
reason. The writer keeps two copies of the walk stack's remaining bits: a
resolved copy that follows the nodes that have returned and an ahead
copy that follows the reads issued. Every cycle it issues the next child
left on the ahead copy, on the guess that the node just issued is a leaf.
A node that returns with a split cancels the four reads behind it, loads
the ahead copy from the resolved one and issues its first child. The
descriptor look-up follows its read by one cycle, so both return
together. Returned nodes wait in an eight-place queue for the tree port,
and a read is issued only while a place is free for it. The banks are
released when the last node returns, and the unit position of the tree
words is latched at the walk start.

The locked testbench passes all its runs on the new RTL, and the trace of
the same shapes run gives:

::

   TRACE 82217 decision_done
   TRACE 82225 tree_first
   TRACE 83754 bank_release reads 1233
   TRACE 83755 tree_last words 511
   DEEP_TREE_CYCLES 7655

.. table:: Deep-tree and workload periods, before and after

   ===========================================  ===========  ===========
   Figure                                       Release 1.0  Release 1.1
   ===========================================  ===========  ===========
   Deep-tree period (cycles a unit)             8,675        7,655
   Walk of a 511-node tree (cycles)             2,550        1,529
   Reads issued in that walk                    511          1,233
   Workload period, ``FIGURE ctu_cycles``       6,558        6,354
   Cells at synthesis                           47,951       48,170
   ===========================================  ===========  ===========

The restart register, which holds a first child's read while the queue is
full, is never used by the locked runs, because they never hold
``tree_ready`` low while a deep tree is walked. The extra bench (``make
extra-bench``, ``tb/extra/walk_pressure.sv`` bound into the locked
bench) holds the bench's own tree sink low in bursts of up to 60 cycles
in three runs, and checks in a fourth that the writer's clock gates stay
off while idle:

::

   pass shapes: EXTRA stall cycles 85092, restarts held 234, restarts issued 234, full-queue cycles 15395
   pass edges: EXTRA stall cycles 38138, restarts held 60, restarts issued 60, full-queue cycles 3876
   pass random: EXTRA stall cycles 26424, restarts held 4, restarts issued 4, full-queue cycles 342
   pass idle: EXTRA ... idle cycles checked 20578

4. What failed on the way
=========================

The first version of the change took the unit position of the tree words
from the header registers when a word left the queue. With the banks
released at the last node's return, the next header could be taken while
words of the unit were still queued, and two runs of the locked bench
failed:

::

   fail run/test=random,case=random3,seed=3: unit 1 tree word 21: expected 191560645c02da2a, seen 1915603c0802da2a
   fail run/test=edges,case=edges: unit 4 tree word 7: expected 422290ec84006751, seen 4222900000006751

The position is now latched at the start of the walk. The first version
of the extra bench forced ``tree_valid`` and ``tree_ready`` by
hierarchical force, which the simulator applied to the writer's port
register itself, so the bench lost words. It now sets the bench's own
tree sink mode for the length of a burst.

The first layout of the new RTL (the first attempt at run 12) stopped in
the pin check against release 1.0:

::

   DIFF chroma_data[0]: at (251.598, 83.916), listed (251.598, 62.796)
   pin check FAIL: 607 LEF pins against 607 listed, 578 differences

The pin placer had kept every pin on its side and layer but placed it by
the new placement. The floorplan now places each signal pin at its
position in the release 1.0 list (commit 7ba8299), which leaves the pin
placer nothing to place.

5. Layout and sign-off, run 12
==============================

Run 12 built commit 7ba8299 in the working folder with ``make signoff
SIGNOFF_ARGS=--record``: synthesis, the flow to GDS at eight threads, the
hand-off views, the project's checks and the whole sign-off command, in
27.4 minutes on 15 cores. The outline, the macro placement, the power
grid and the clock structure are those of release 1.0, set by the same
scripts. The sign-off command passed in both modes at the three corners:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   deep tree PASS: 7655 cycles a unit, limit 7760

The worst paths at the sign-off corners are these:

::

   setup/func/SS  +89.7 ps  u_decision_core.g_lane[0].u_cost_lane.read_cost1[2] to ...acc1[74]
   hold/func/FF   +6.7 ps   u_record_ingress.port_data[195] to u_staging_fifo.g_slot[3] macro wd_in[3]
   hold/shift/FF  +6.7 ps   the same path
   setup/shift/SS +751.7 ps u_reg_block.enable to u_config_sync.received_enable

The worst setup path is a lane's read-data register into its sums, as in
release 1.0 (lane 1's write bank to lane 0's slot end, +98.0 ps), and the
worst hold path is a west port register into a staging macro's write
data. The writer's new paths are not near the limit: ``tree_ready``
to the queue count, which the independent review had estimated at +47.9
ps after synthesis, has +268.4 ps at FF and is not among the worst at SS.

.. table:: Release 1.0 against release 1.1, sign-off figures

   ===================================  ==================  ==================
   Figure                               Run 9 (1.0)         Run 12 (1.1)
   ===================================  ==================  ==================
   Setup WNS, func, SS (ps)             +98.0               +89.7
   Hold WNS, FF (ps)                    +5.1 (shift)        +6.7
   Shift setup, SS (ps)                 +788.6              +751.7
   Synthesized cells                    47,931              48,150
   Placed cells                         56,562              58,090
   Registers                            9,139               9,346
   Starting utilization                 49.9%               50.1%
   Wire length (um)                     464,259             481,865
   Workload power, SS (mW)              71.07               71.16
   Idle over full load, SS / TT         5.86% / 3.81%       6.42% / 4.07%
   SLVT share of cells                  1.73%               2.81%
   IR drop, worst rail                  1.22% (7.68 mV)     1.22% (7.66 mV)
   Router and DRC violations            0 and 0             0 and 0
   ===================================  ==================  ==================

The own checks passed in the same run: the views read back within 0.64
ps at SS, 0.44 at TT and 0.30 at FF over 607 ports, the abstract's 609
pins agree with the routed DEF, the routed netlist is equivalent to the
RTL in ``func``, scan shift and capture pass on all 9,346 flops of 32
chains (270 to 295 flops), capture timing has +746.6 ps of setup at SS
and +6.5 ps of hold at FF, the bus plan agrees with the layout, and the
signal pins equal the release 1.0 list. The LEF abstract is byte for byte
that of release 1.0 (sha256 d1128575bc72).

6. Clock arrival at the macros
==============================

The clock report (``make clock-report``) was extended to give each
macro's clock pin against the mean of the registers that launch into it
and of those that capture from it (finding P2 of the design review). On
the routed database of run 12 it gives, in ps:

.. table:: Clock insertion and macro offsets, run 12

   ====================================  ==================  ==================
   Figure                                SS                  FF
   ====================================  ==================  ==================
   clk insertion, mean (skew)            262.5 (18.0)        154.6 (15.9)
   reg_clk insertion, mean (skew)        191.9 (14.8)        114.3 (9.8)
   Banks against launch registers        +42.3 to +48.9      +25.4 to +32.1
   Banks against capture registers       +40.3 to +46.1      +25.6 to +31.8
   Chroma macros against launch          -13.9 to -11.9      -6.8 to -4.7
   Staging macros against launch         +8.3 to +9.1        +11.0 to +11.5
   Worst setup into a bank               144.6               559.8
   Worst hold into a bank                137.2               27.1
   Worst setup, hold into any macro      130.5, 124.7        525.5, 22.2
   ====================================  ==================  ==================

The banks are clocked later than the registers around them. That helps the paths into the banks, which are the
tighter ones at SS (worst 144.6 ps of setup), costs them hold (worst
27.1 ps at FF), and takes setup from the paths out of them, which keep
at least 591 ps at SS. No macro path needs a change, so the skew was
left as it is. On the release 1.0 rebuild the same report gives +46.7 to
+52.9 ps for the banks at SS and +30.9 to +37.0 at FF.

Correction, made with release 1.2. The figures above were taken from a
database that ``make signoff`` of run 12 replaced before it signed off,
and with the layout tool's extraction (release 1.2 run record, section
2.1). The report as it now stands, with OpenROAD's extraction on the
signed-off DEF of run 12 (run 13's, the same byte for byte), gives the
figures below. Its worst hold into a macro is the 6.7 ps that sign-off
gave.

.. table:: Clock insertion and macro offsets, run 12, signed-off database

   ====================================  ==================  ==================
   Figure                                SS                  FF
   ====================================  ==================  ==================
   clk insertion, mean (skew)            243.4 (24.2)        143.8 (22.1)
   reg_clk insertion, mean (skew)        188.1 (10.6)        112.2 (8.0)
   Banks against launch registers        +13.7 to +22.2      +8.2 to +16.9
   Banks against capture registers       +11.9 to +22.5      +10.3 to +20.1
   Chroma macros against launch          +7.0 to +9.9        +6.8 to +9.6
   Staging macros against launch         +4.1 to +5.0        +2.9 to +3.8
   Worst setup into a bank               158.0               557.6
   Worst hold into a bank                115.6               20.8
   Worst setup, hold into any macro      156.8, 85.4         547.7, 6.7
   ====================================  ==================  ==================

7. Not checked
==============

The period figures come from the testbench at two lanes only. The
extra bench stalls the tree port in three of the twelve cases. The
SRAM timing and power are estimates from typical-only views, as in
release 1.0.
