.. ---------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

==============
Run table
==============

1. Runs
=======

Every run that decided something is listed below, in the order in which it
was made. Slacks are at the slow corner (SS, 0.63 V, 100 C) in functional
mode, and hold is at the fast corner once a clock tree exists. The commit
is the one whose files the run read. Figures marked (est.) come from the
synthesis tool's own layout estimate, not from a timer on a layout.

.. table:: Runs, stage reached and main figures

   =====  ==================  =========  ===============  =============  ==========  ======  ==========  =====  =========================
   No.    Run                 Commit     Stage            WNS (ps)       TNS (ns)    Hold    Overflow    DRC    Cells / area
   =====  ==================  =========  ===============  =============  ==========  ======  ==========  =====  =========================
   1      synth-4lanes        bee2f4d    synthesis        -120           -12.0       n/a     n/a         n/a    61,991 cells, 8,392 um2
   2      place-4lanes        998f65b    global place     -133.1         -126.8      -2.7    n/a         n/a    7,934 um2 of cells
   3      synth-2lanes        8fb6d1b    synthesis        -469 (est.)    n/a         n/a     n/a         n/a    48,240 cells
   4      synth-resetcut      e8098d9    synthesis        +11 (est.)     n/a         n/a     n/a         n/a    47,432 cells
   5      place-2lanes        56e7ef2    global place     +71.2          0           -1.9    n/a         n/a    old outline, 45.6 %
   6      route-oldoutline    781cdfc    sign-off part    +43.5          0           +5.1    0           0      56,983 placed cells
   7      route-final         6de47eb    full sign-off    +106.8         0           +7.8    0           0      56,166 placed cells
   8      route-enable        c686e08    sign-off part    +98.9          0           +5.1    0           n/r    n/r
   9      route-closure       2468efc    full sign-off    +98.0          0           +5.1    0           0      56,562 placed cells
   10     release-1.0         0408c9d    full sign-off    +98.0          0           +5.1    0           0      56,562 placed cells
   11     rebuild-1.0         207bdee    full sign-off    +98.0          0           +5.1    0           0      56,562 placed cells
   12     walk-1.1            7ba8299    full sign-off    +89.7          0           +6.7    0           0      58,090 placed cells
   13     release-1.1         5deb1f5    full sign-off    +89.7          0           +6.7    0           0      58,090 placed cells
   14     eco-base-1.2        2484783    full sign-off    +96.5          0           +5.7    0           0      59,499 placed cells
   15     rebuild-1.1         de0abf4    full sign-off    +89.7          0           +6.7    0           0      58,090 placed cells
   16     release-1.2         e016728    full sign-off    +96.5          0           +5.7    0           0      59,499 placed cells
   17     release-1.2b        3a9ed41    full sign-off    +96.5          0           +5.7    0           0      59,499 placed cells
   18     eco-1.2.1           37ff818    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   19     release-1.2.1       dd036dd    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   20     rebuild-1.2         3a9ed41    full sign-off    +96.5          0           +5.7    0           0      59,499 placed cells
   21     frozen-v-1.2.1      a3f6013    sign-off frozen  n/a            n/a         n/a     n/a         n/a    run 18's layout
   22     grade-833-timing    4040ce1    sign-off timing  -74.4          -5.397      +5.7    n/a         n/a    run 18's layout at 833 ps
   23     grade-800-timing    4040ce1    sign-off timing  -107.4         -25.38      +5.7    n/a         n/a    run 18's layout at 800 ps
   24     trial-833           7fd9b2d    global route     -23.4 (est.)   -0.176      +6.9    1 track     n/a    58,792 cells, 56 %
   25     trial-833-margin    7fd9b2d    global route     +2.7 (est.)    0           +7.6    1 track     n/a    60,236 cells, 57 %
   26     trial-800-margin    7fd9b2d    global route     -31.6 (est.)   -0.398      +8.3    1 track     n/a    60,331 cells, 57 %
   27     rebuild-1.2.1b      0ed542a    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   28     rebuild-1.2.1c      0e26562    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   29     flow-833-a          1cf0250    sign-off timing  n/r            n/r         n/r     n/r         n/r    west port +26.5 ps
   30     flow-833-b          cc4c6f4    sign-off timing  n/r            n/r         n/r     n/r         n/r    east readies +40.2 ps
   31     flow-833-region     cc4c6f4    spare check      n/a            n/a         n/a     n/a         n/a    reach 24.00 / 24.60 um
   32     flow-833-routed     f551616    sign-off timing  +30.2          0           +8.1    0           0      before the closing stage
   33     rebuild-1.2.1d      0e26562    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   34     signoff-1.3a        ded25ea    own checks       n/a            n/a         n/a     n/a         n/a    stopped at the bus plan
   35     signoff-1.3b        e43294b    own checks       n/a            n/a         n/a     0           0      memory hold 19.5 ps
   36     signoff-1.3c        f5c47c2    full sign-off    +46.9          0           +8.1    0           0      60,659 placed cells
   37     lock-releases       f5c47c2    sign-off lock    n/a            n/a         n/a     n/a         n/a    release commits
   38     signoff-1.3d        f6d328c    own checks       n/a            n/a         n/a     0           0      spare reach 30.89 um
   39     signoff-1.3         67afb37    full sign-off    +51.3          0           +6.9        0           0      60,806 placed cells
   40     rebuild-1.2.1e      0e26562    full sign-off    +92.6          0           +5.7    0           0      59,499 placed cells
   41     signoff-1.3e        74df3be    full sign-off    +44.9          0           +6.9    0           0      60,806 placed cells
   42     release-1.3         82d7d0e    full sign-off    +44.9          0           +6.9    0           0      60,806 placed cells
   43     rebuild-1.3a        82d7d0e    full sign-off    +44.9          0           +6.9    0           0      lock not applied
   44     trial-westgates     74df3be    clock tree       +60.1 (est.)   n/a         n/a     n/a         n/a    16 leaf gates, run 41's placement
   45     trial-vt            74df3be    sign-off part    +44.8          0           +6.9    0           n/r    SLVT 1.52 %, run 41's layout
   46     flow-1.4a           n/c        sign-off part    +31.5          0           +5.9    0           0      east port data gates
   47     flow-1.4b           119dc21    sign-off part    -1.0           -0.0014     n/r     0           0      50.1 % starting
   48     rebuild-1.3b        82d7d0e    full sign-off    +44.9          0           +6.9    0           0      60,806 placed cells
   49     flow-1.4c           5a0679a    sign-off part    +41.7          0           +6.9    0           0      closed layout, no Vt stage
   50     signoff-1.4         2ec2873    full sign-off    +50.2          0           +9.2    0           0      59,007 placed cells
   51     signoff-1.4b        2575ad7    full sign-off    +51.3          0           +6.8    0           0      58,907 placed cells
   52     release-1.4         b8fc4c3    full sign-off    +51.3          0           +6.8    0           0      58,907 placed cells
   53     rebuild-1.3c        82d7d0e    full sign-off    +44.9          0           +6.9    0           0      60,806 placed cells
   54     crossing-1.4        c1a7d03    full sign-off    +51.3          0           +6.8    0           0      58,907, record 22 of 23
   55     crossing-record     8be9934    sign-off record  +51.3          0           +6.8    0           0      58,907 placed cells
   56     release-1.4-xb      8be9934    full sign-off    +51.3          0           +6.8    0           0      58,907 placed cells
   =====  ==================  =========  ===============  =============  ==========  ======  ==========  =====  =========================

2. Notes on each run
====================

Run 1 was the first synthesis of the full RTL at the planned four lanes.
Its worst paths were the cost-lane accumulators, about 30 full-adder cells
deep, because synthesis built ripple adders. The adders and compares were
rewritten as explicit prefix and binary trees before run 2.

Run 2 placed the four-lane netlist on a 262.44 by 131.22 um outline. The
lane adders still missed by 133 ps. Run 3 then moved to two lanes (see the
lane-count record), and showed a second problem: synthesis reported the
whole clock out of reach (-469 ps) on an ingress path and relaxed every
other path with it. The real cause was the reset constraint, which bounded
``rst_n`` and ``reg_rst_n`` into every register through the scan bypass of
the reset synchronizer. Synthesis does not apply the case analysis that
turns the bypass off in functional mode. Run 4 bounds the reset ports only
into the first synchronizer stages, and the estimate met 1 GHz.

Run 5 was the continuous-integration placement at two lanes, still on the
four-lane outline, which left the starting utilization at 45.6 %. Run 6
took that outline through the clock tree, routing and a partial sign-off
(placement, routing, electrical, slack, clocks, DRC and LVS all passed).
Its record of tree and routing experiments is in the clock and routing
record.

Run 7 froze the outline at 251.64 by 125.82 um, sized from the two-lane
synthesis at 50 % (49.7 % on the core), and ran the whole sign-off. Its
figures are in the final sign-off record.

.. table:: Before and after the outline change

   ==========================  ================  ================
   Figure                      Run 6             Run 7
   ==========================  ================  ================
   Die (um)                    262.44 x 131.22   251.64 x 125.82
   Starting utilization        45.6 %            49.7 %
   Setup WNS, SS (ps)          +43.5             +106.8
   Hold WNS, FF (ps)           +5.1              +7.8
   Router violations           0                 0
   ==========================  ================  ================

Run 8 was the first layout of the RTL after the closure review (the
ENABLE bit of CONTROL and one format error for each discarded run). Only
the timing and electrical groups of the sign-off were run on it. Both
passed except the SDC check, which found no shift-mode budget for
``rst_n`` in the sign-off configuration, after the shift constraints had
begun to time the reset pins like the other south pins. The budget was
added before run 9. The router and DRC figures of run 8 were not
recorded (n/r).

Run 9 is the closure run: the whole flow from a clean checkout with an
empty build folder, the project's checks and the whole sign-off with
``--record``, which gave SIGNOFF PASS. Two earlier attempts on the same
design stopped in the project's checks, ahead of the sign-off command.
Its record is the closure record.

A check run of commit 55e2955 from an empty build folder, without
``--record``, then passed the whole sign-off with the record check (23
of 23 figures within 2% of run 9), and the sign-off command's release
bars passed on the run 9 database. Neither changed the design.

Run 10 is the release run of release 1.0: commit 0408c9d from a clean
checkout with an empty build folder, ``make signoff`` with the release
bars, SIGNOFF PASS with 29 checks passed. Its routed DEF is that of run 9
byte for byte. Its record is the release record.

Run 11 is a clean rebuild of release 1.0 (commit 207bdee, a clean
checkout and an empty build folder) by ``make signoff`` with the release
bars, under the lock that now also holds the testbench as released in
1.0: SIGNOFF PASS with 29 checks passed, the record check 23 of 23, in
26.7 minutes. Its LEF abstract, byte for byte that of run 10, gave the
release 1.0 pin list, and its routed database the release 1.0 figures of
the clock report.

Run 12 is the closure run of release 1.1, with the tree walk that reads
ahead (row P1 of the design review). Its first attempt stopped in the
project's pin check, because the pin placer had moved 578 of the 607
signal pins within their sides. The pins are now placed at their release
1.0 positions. The second attempt gave SIGNOFF PASS with 28 checks and
renewed the record. Its record is the walk run record.

Run 13 is the release run of release 1.1: commit 5deb1f5 from a clean
checkout with an empty build folder, ``make signoff`` with the release
bars, SIGNOFF PASS with 29 checks passed and the deep-tree check at
7,655 cycles. Its routed DEF is that of run 12 byte for byte. Its record
is the release 1.1 record.

Run 14 is the sign-off run of release 1.2, with 70 spare-cell groups,
the revision straps of the ID register and 20 ps of hold margin into the
macros. Its first attempt stopped in the project's scan shift check,
whose full-scan rule counted the 140 spare flops as flops on no chain.
The second gave SIGNOFF PASS with 28 checks, every own check passing,
and renewed the record. Its routed DEF equals that of the first 1.2
layout, from which the base-layer digest was written. Its record is the
release 1.2 record.

Run 15 is a clean rebuild of release 1.1 (commit de0abf4, whose design
inputs are those of 5deb1f5) under the present lock, which holds the
limits alone: ``make signoff`` with the release bars, SIGNOFF PASS with
29 checks and the record check 23 of 23. Its routed DEF is that of runs
12 and 13 byte for byte.

Run 16 is the release run of release 1.2: commit e016728 from a clean
checkout with an empty build folder, ``make signoff`` with the release
bars, SIGNOFF PASS with 29 checks passed, the record check 23 of 23
against run 14, every own check passing and the base-layer digest
reproduced. Its routed DEF is that of run 14 byte for byte. Its record
is the release 1.2 record.

Run 17 is the release run of release 1.2 on commit 3a9ed41, whose
revision check also follows a bit moved to the spare tie beside its
strap: a clean checkout with an empty build folder, ``make signoff`` with
the release bars, SIGNOFF PASS with 29 checks, the record check 23 of 23
against run 14, every own check passing. Its routed DEF is that of run
14 byte for byte.

Run 18 is the sign-off run of release 1.2.1, the clear of the
format-error count built as a change of metal on release 1.2's routed
database from 28 spare cells. The own checks ran by ``make -k signoff``
and the sign-off command with ``--record`` on the same build: SIGNOFF
PASS with 29 checks, ``frozen`` among them, the record renewed. The own
equivalence check of the routed netlist ended without an answer in its
one-step form and passed in two steps on the same layout. Its record is
the release 1.2.1 record.

Run 19 is the release run of release 1.2.1 on commit dd036dd: a clean
checkout with an empty build folder, in a shell without ``FLOW_HOME``,
``make signoff`` with the release bars, SIGNOFF PASS with 30 checks, the
record check 23 of 23 against run 18, every own check passing. Its base
DEF is run 14's and its change's DEF run 18's, byte for byte.

Run 20 is a clean rebuild of release 1.2 (commit 3a9ed41) under the
present lock, with ``FLOW_HOME`` set: ``make signoff`` with the release
bars, SIGNOFF PASS with 29 checks and the record check 23 of 23 against
run 14. Its routed DEF is that of run 14 byte for byte.

Run 21 is the frozen check of release 1.2.1 alone, with ``-v``, on run
18's layout in an output folder of its own. Its three items (base
layers, pins, outline) passed with 0 changes, it gave no note, and its
figures were those of run 18 (cells added 1, removed, resized and moved
0, nets rerouted 58). It names no cell. Its own dumps of the start and
final DEFs list the same 142,759 components byte for byte, and the
start and final netlists that it writes hold the same 133,258 instances
by name and master.

Runs 22 and 23 time run 18's layout by sign-off's timing checks alone at
833 and 800 ps, and runs 24 to 26 lay out the RTL of release 1.2.1 at
those periods through global route. They plan the 1.2 GHz grade and
are given in the run record of the study of the 1.2 GHz grade. The
trial slacks are estimates by OpenROAD after global route, which read
42 ps below sign-off on release 1.2, and hold is at FF.

Run 27 is a clean rebuild of release 1.2.1 on commit 0ed542a, whose only
design-side change is the testbench's release data (row W2): a clean
checkout with an empty build folder and an empty HOME, in a shell
without ``FLOW_HOME``, ``make signoff`` with the release bars. It gave
SIGNOFF PASS with 30 checks, the record check 23 of 23 against run 18,
the deep-tree check at 7,655 cycles, every own check passing (the
expected-ID cases of ``make bench-id-bad`` failing all 12 runs each),
in 25.1 minutes. Its base DEF is run 14's and its change's DEF run 18's,
byte for byte.

Run 28 is a clean rebuild of release 1.2.1 on commit 0e26562, the
commit whose testbench equals the locked one, made before release 1.3
was built: SIGNOFF PASS with 30 checks and the record check 23 of 23
against run 18. Its log was lost with the machine that ran it, so only
its verdict is recorded here.

Runs 29 to 31 are flow runs of the RTL of release 1.3 at 833 ps, timed
by sign-off's timing group alone. Run 29 read the west port class at
+26.5 ps at SS, with ``cin_valid`` behind the hold buffers of
``cin_data`` through an enable mux, and run 30, with only
``port_valid`` reading ``cin_valid``, at +54.4 ps (commit cc4c6f4). Run
30 read the east readies at +40.2 ps and placed the register block
140 um west of its pins, and run 31, with the register block's region,
left the full spare groups within 24.00 um of every placed cell, and
within 24.60 um with the five groups nearest the STATUS write decode
taken out. Their logs were lost with the machine that ran them, and
their figures are those noted in the commit messages and the run record
of release 1.3.

Run 32 is the flow of commit f551616 at 833 ps through detailed routing
(0 violations, flow estimate +28.3 ps), timed by sign-off's timing and
parasitics groups: +30.2 ps at SS and +8.1 ps of hold at FF in func.
Every class stood at +45 ps or more except the east readies, whose
worst path carried four hold buffers (145 ps at SS) with 45.8 ps of hold
left at FF. The closing stage was built from it.

Run 33 is a clean rebuild of release 1.2.1 on commit 0e26562 with an
empty build folder and an empty HOME, in a shell without ``FLOW_HOME``:
SIGNOFF PASS with 30 checks, the record check 23 of 23, the deep-tree
check at 7,655 cycles, its DEF hash 035667569115, in 24.0 minutes.

Run 34 was the first ``make signoff`` of release 1.3 and stopped at the
bus plan check, whose list still named the tree port register by its
1.2.1 name (fixed in commit 3fc32c1).

Run 35 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit e43294b.
Every own check passed except the memory hold check: one input of
staging macro 3 held 19.5 ps at FF in both modes, under the 20 ps
target, so the sign-off command did not run. The closing stage then
learned to put a hold buffer in front of such an input (commit a7610f9).

Run 36 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit f5c47c2.
Every own check passed, and the sign-off command gave SIGNOFF FAIL with
27 checks passed: the crossing check failed on a scan chain that ended
on a synchronizer's first stage (fixed in commit a304983). Setup was
+46.9 ps at SS.

Run 37 is the lock check of each earlier release commit under the lock
of release 1.3: 0e26562 passes, and dd036dd, 3a9ed41, 5deb1f5 and
0408c9d fail on ``tb/sarissa_tb.sv`` alone.

Run 38 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit f6d328c.
It stopped at the spare check: with the five groups nearest the STATUS
decode taken out, a cell stood 30.89 um from a full group (fixed in
commits e9ceb75 and 4752b3e).

Run 39 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit 67afb37,
and the sign-off command run on the same build with ``--record``: every
own check passed but the bad input of the spare reach check, and the
sign-off command gave SIGNOFF FAIL with 27 checks passed, the clock
check failing on the skew of the east port registers (44.7 ps against
41.65 ps). It is given in the run record of release 1.3.

Run 40 is a clean rebuild of release 1.2.1 on commit 0e26562 in the
session of the release run of 1.3, with an empty build folder and an
empty HOME, in a shell without ``FLOW_HOME``: SIGNOFF PASS with 30
checks, the record check 23 of 23 against run 18, the deep-tree check at
7,655 cycles, its DEF hash 035667569115, every own check passing. It
took 51.6 minutes, beside a flow run of release 1.3 on the same cores.

Run 41 is ``make -k signoff SIGNOFF_ARGS=--record`` on commit 74df3be, in
which the closing stage gives the east port clock buffer with 16 clock
pins a BUFx4: SIGNOFF PASS with 28 checks, every own check passing, the
port skew at 41.3 ps against 41.65 ps and setup at +44.9 ps. It is given
in the run record of release 1.3, with run 42, the release run.

Run 42 is the release run of release 1.3 on commit 82d7d0e, from a
clean checkout with an empty build folder and an empty HOME, in a shell
without ``FLOW_HOME`` or ``PDK_ROOT``: SIGNOFF PASS with 29 checks, the
record check 23 of 23 against run 41, every own check passing, its
routed DEF run 41's byte for byte, in 51.7 minutes.

Runs 43 to 51 are given in the run record of release 1.4. Run 52 is the
release run of release 1.4 on commit b8fc4c3, whose RTL, constraints
and layout scripts are those of commit 2575ad7 and whose
``runs/signoff.csv`` is that of run 51,
from a clean checkout beside the lock with an empty build folder and an
empty HOME, in a shell without ``FLOW_HOME`` or ``PDK_ROOT``: SIGNOFF
PASS with 29 checks, the lock check passed, the record check 23 of 23
against run 51, every own check passing, the base-layer digest
reproduced (7,017,298 shapes, none different), its routed DEF run 51's
byte for byte (sha256 cd9e9437ef29), in 90.0 minutes.

Run 53 is a clean rebuild of release 1.3 on commit 82d7d0e in the
session of the release run of 1.4, from a checkout beside the lock with
an empty build folder and an empty HOME, in a shell without
``FLOW_HOME`` or ``PDK_ROOT``: SIGNOFF PASS with 29 checks, the lock
check passed, the record check 23 of 23 against run 41, the deep-tree
check at 7,655 cycles, its routed DEF run 41's byte for byte (sha256
28e03e447e6f), in 62.4 minutes beside a CI run.

Runs 54 to 56 are given in the run record of the crossing bound. Run 54
is ``make signoff`` on commit c1a7d03, whose synthesis and flow read the
functional constraints of release 1.4 and whose sign-off reads the
mended ones: the layout of run 51 rebuilt byte for byte, every own check
passing, the crossing check among them, and SIGNOFF FAIL on the record
check alone (3,034 excepted endpoints against 3,032), in 28.0 minutes.
Run 55 is the sign-off command with ``--record`` on the same build:
SIGNOFF PASS with 28 checks, in 11.3 minutes. Run 56 is the release
run on commit 8be9934, from a clean checkout beside the lock with an
empty build folder and an empty HOME, in a shell without ``FLOW_HOME``
or ``PDK_ROOT``: SIGNOFF PASS with 29 checks, the lock check passed, the
record check 23 of 23 against run 55, every own check passing, the
base-layer digest reproduced, its closed and delivered DEF those of run
51 (sha256 7e305a5d48a9 and cd9e9437ef29), in 52.3 minutes.
