.. ---------------------------------------------------------------------------
.. speed_grade_study.rst  Study of the 1.2 GHz grade, runs 22 to 26
.. ---------------------------------------------------------------------------

=====================================================
Run record: study of the 1.2 GHz grade, runs 22 to 26
=====================================================

1. Purpose
==========

The next speed grade of the block runs clk at 1.2 GHz (period 833 ps) at
SS, 0.63 V, 100 C, with every other limit of the specification as it is.
The port budgets stay absolute (400 ps west, 500 ps east), so the west
port keeps 433 ps of its cycle and the east port 333 ps. These runs time
the delivered layout of release 1.2.1 at 833 ps and at 800 ps, and lay
out the RTL of 1.2.1 at both periods through global routing, so that the
plan of release 1.3 (Sarissa-PDE Specification, section 10) rests on
measured paths. No design file of release 1.2.1 was changed. None of the
trial layouts is released.

``make grade-study-timing grade-study-paths`` (with ``GRADE_PERIOD``)
writes the constraints of both modes at the study period
(``scripts/period_sdc.py``: the clk period and the three bounds of one
clk period, with shift and reg_clk as they are), times run 18's layout
by sign-off's timing checks alone (``signoff/grade_study.toml``), puts
every setup endpoint at SS in func into a class
(``scripts/grade_classes.py``) and reports the worst path of each class
in OpenROAD on sign-off's parasitics (``scripts/grade_paths.tcl``).
``make study`` builds a trial (``STUDY_NAME``, ``STUDY_SETTINGS``).

2. Delivered layout at 833 and 800 ps
=====================================

Runs 22 and 23 time the routed layout of run 18 (final DEF sha256
035667569115) with scripts of commit 4040ce1. The figures of sign-off's
timing group are given below. Every other check of the group (corners,
parasitics, clocks, electrical, sdc, constrained, exceptions) passed in
both runs, and each run took 10.5 minutes.

==================================  ================  ================
Figure                              833 ps (run 22)   800 ps (run 23)
==================================  ================  ================
Setup, func, SS                     -74.4 ps          -107.4 ps
Total negative slack, func, SS      -5.397 ns         -25.38 ns
Failing endpoints of 19,929         307               947
Output ports, func, SS              +35.6 ps          +2.6 ps
Setup, func, TT / FF                +37.2 / +96.4 ps  +4.2 / +63.4 ps
Hold, func and shift, FF            +5.7 ps           +5.7 ps
Setup, shift, SS                    +616.4 ps         +616.4 ps
==================================  ================  ================

The slack check of run 22 reported as below.

::

   FAIL  slack        35 of 36 items passed, 286 s
           fail setup/func/SS: -0.07437 ns (at least 0), tree_ready to
           u_output_writer.queue_count[3]$_SDFF_PP0_/D; 307 of 19929
           endpoints miss, by 5.397 ns in all
   figures: period_ns=0.833 setup_slack_ns=-0.07437 hold_slack_ns=0.005676

The setup endpoints of run 22 at SS in func are given below by class,
with the worst path of each class. A path belongs to the first class
that it matches: ports by their names, the register block and crossing
by theirs, then a path from a macro, a path into a macro, and then the
unit of its endpoint. The counts take each endpoint once, output ports
included (20,189).

====================================  =========  =====  ========  =========  =====  ===========
Class                                 Endpoints  Fail   WNS ps    TNS ns     Fail   WNS ps
                                                 833    833       833        800    800
====================================  =========  =====  ========  =========  =====  ===========
West port                             259        0      +1.3      0          1      -31.7
East readies                          226        94     -74.4     -1.656     223    -107.4
East outputs                          194        0      +35.6     0          0      +2.6
Register port and crossings           4,780      0      +47.7     0          1      -2.6
Macro reads                           33         0      +335.9    0          0      +302.9
Macro writes                          1,184      11     -18.2     -0.086     81     -51.2
Decision compare-select               572        11     -31.6     -0.182     65     -64.6
Child-to-parent loop and stations     4,954      89     -40.5     -1.423     327    -73.5
Walker and node table                 2,008      93     -58.8     -1.949     184    -91.8
Ingress                               2,693      9      -16.3     -0.101     25     -49.3
Output writer and rollback            3,266      0      +6.2      0          40     -26.8
====================================  =========  =====  ========  =========  =====  ===========

The worst path of each class at 833 ps is broken down below. Cell delay
includes the launching register's clock-to-output, wire delay is the sum
of the net delays, route is the Manhattan length from cell to cell along
the path and span the distance from its start to its end.

====================================  ======  =====  ========  ========  ========  =======  ==============================================
Class                                 Slack   Cells  Cell ps   Wire ps   Route um  Span um  Path
====================================  ======  =====  ========  ========  ========  =======  ==============================================
West port                             +1.3    2      160.3     8.3       149.4     86.4     ``cin_valid`` to the port gate's enable
East readies                          -74.4   8      304.7     8.8       100.6     100.2    ``tree_ready``, hold buffer, input buffer, OA21,
                                                                                            four FAx1, AND2 into ``queue_count[3]``
Register port and crossings           +47.7   11     463.5     39.3      241.9     72.3     clk reset synchronizer to the rollback's gate
Macro writes                          -18.2   15     734.5     31.2      147.2     63.3     lane 1 ``wr_addr`` through the bank arbitration
                                                                                            and five hold buffers into bank 0 ``addr_in``
Decision compare-select               -31.6   13     774.1     15.2      87.6      23.3     ``done_meta`` into the first compare, ``pair2_key``
Child-to-parent loop and stations     -40.5   16     760.2     13.9      88.9      11.7     lane 1 ``write_bank`` into lane 0's read pick,
                                                                                            ``rd_addr``
Walker and node table                 -58.8   21     827.3     14.8      61.9      27.8     ``fetch_addr`` through the descriptor ROM's
                                                                                            decode into ``desc``
Ingress                               -16.3   17     739.5     38.9      166.3     11.6     ``chroma_room`` into ``chroma_count``
Output writer and rollback            +6.2    12     707.7     23.1      111.2     47.9     tree read data into ``tree_rd_addr``
====================================  ======  =====  ========  ========  ========  =======  ==============================================

Every worst path is logic, not wire: at most 39 ps of wire delay, and no
path longer than 242 um. The layout was repaired for 1,000 ps, so the
logic was sized and chosen for that period and left with about 90 ps to
spare. The east readies are the exception that the port budget makes:
``tree_ready`` arrives 500 ps after the mean clock arrival, and the
queue count that it feeds is clocked 42 ps before that mean, so 291 ps
are left for an adder chain of four FAx1 behind a hold buffer.

The spare groups of run 18's layout were read in the same way, for the
new base of the grade (``make grade-study-spares``). With the ten full
groups in the pin channels left out, 6,971 of the 142,739 placed cells,
5,971 of them in the channels, would stand beyond 25 um of a full group,
the farthest 55.8 um. The channels hold 56 to 410 logic cells each,
mostly the hold buffers of the macro inputs.

3. Trials of the 1.2.1 RTL
==========================

Runs 24 to 26 synthesize ``rtl/`` of release 1.2.1 at the study period
and run the flow with every setting of ``flow/config.mk`` (outline,
pins, macros, spares, scan, clock gates, OCV and uncertainty as in the
release) through placement, clock tree and global route, at eight
threads, with the scripts of commit 7fd9b2d. Run 24 keeps the flow's
settings. Runs 25 and 26 set the repair's setup margin to 35 ps, chosen
from the gap of run 24 between the router's own timing (+11.1 ps) and
the OpenROAD estimate after global route (-23.4 ps). Slacks below are
OpenROAD's, on the stage's DEF, with wires estimated from placement
(clock nets on M5) or from a global route of the same layers. On the
global route of release 1.2 at 1,000 ps this estimate read +54.3 ps
against the router's +83.6 ps and sign-off's +96.5 ps, so it is a lower
bound. No trial was routed in detail or signed off.

=====================================  ===========  ============  ============
Figure                                 Run 24       Run 25        Run 26
=====================================  ===========  ============  ============
Period                                 833 ps       833 ps        800 ps
Repair setup margin                    0            35 ps         35 ps
Synthesized cells                      48,729       48,729        48,709 [#]_
Standard cells after global route      58,792       60,236        60,331
Utilization after global route         56%          57%           57%
SLVT share after global route          1.50%        4.29%         5.50%
Setup after clock tree, SS             +22.4 ps     +30.1 ps      -36.0 ps
Setup after global route, SS           -23.4 ps     +2.7 ps       -31.6 ps
Failing endpoints after global route   30           0             62
Hold after global route, FF            +6.9 ps      +7.6 ps       +8.3 ps
Global route overflow                  1 track      1 track       1 track
=====================================  ===========  ============  ============

.. [#] The count of the synthesis at 800 ps is the one that its log gives.

The delivered layout has 48,018 synthesized and 59,499 placed cells, so
synthesis at 833 ps costs 1.5% of the cells and the repair margin
another 2.5%. The SLVT share stays far under 28%.

After global route the classes stand as below (OpenROAD estimate, setup
at SS in func, worst slack in ps and failing endpoints).

====================================  ==============  ==============  ==============
Class                                 Run 24          Run 25          Run 26
====================================  ==============  ==============  ==============
West port                             +21.3           +16.2           -8.2 (1)
East readies                          +26.2           +2.7            -31.6 (58)
East outputs                          +64.1           +92.5           +66.3
Register port and crossings           +67.9           +118.6          +52.8
Macro reads                           +313.5          +121.6          +420.3
Macro writes                          -9.8 (7)        +37.1           -16.6 (3)
Decision compare-select               +11.8           +53.5           +60.4
Child-to-parent loop and stations     -10.6 (8)       +24.7           +21.2
Walker and node table                 -23.4 (15)      +37.9           +23.8
Ingress                               +32.6           +65.1           +32.4
Output writer and rollback            +6.5            +54.1           +65.2
====================================  ==============  ==============  ==============

Synthesis at the new period and the repair close every class at 833 ps
by this estimate once the repair keeps a margin. The global-route repair
of run 24 resized 5,932 cells, 4,659 of them by threshold voltage alone,
down to zero slack by the router's timer, which is why its paths stand
just below zero by the other estimate. The walker's worst path in run 24
is the weighted-rate multiplier (``mul2_parts`` to ``mul3_high``), and the
descriptor ROM reads -8.4 ps there, 50 ps better than in the delivered
layout. In run 25 the 20 worst endpoints are ``tree_ready`` into the
tree port's data register, whose clock arrives 45 ps before the mean
arrival that the port budget counts from. At 800 ps the logic of every
unit still closes, and only the port classes and the writes into the
banks miss, since their budgets do not scale with the period.

4. What was not run
===================

No trial was routed in detail, extracted by sign-off or judged by any
other sign-off check, so every trial slack is an estimate. The estimate
is calibrated on one layout only. The trials kept the spare groups and
revision straps of release 1.2 as the flow places them. Hold after the
clock tree read -4.6 ps on ``cin_data`` inputs in runs 25 and 26 and was
clean after global route; the cause was not traced. Power was not
measured on any trial.
