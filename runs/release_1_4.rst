.. ---------------------------------------------------------------------------
.. release_1_4.rst  Release 1.4, power recovery at 1.2 GHz, runs 43 to 53
.. ---------------------------------------------------------------------------

==============================================
Run record: release 1.4, runs 43 to 53
==============================================

1. What changed
===============

Release 1.4 is the block of release 1.3 on a new base, with the
standard-cell power recovered at idle and at full load. The RTL clocks
the 256 west port registers only in a cycle that accepts a record, by 16
leaf gates and one for the stamp (commit 119dc21), adds eight station
gates under the unit gates (three queue entries, two job slots of each
lane, the header registers), gives the chroma ready the last select of
the chroma counters and controls (119dc21, 5a0679a), and reads the ID
0x5350_4002. The flow takes the east port clock delay off (91a7844),
puts an SLVT buffer at the east ready ports (9866c7c), places the spare
groups at a quarter of the lattice pitch over the register block's
region (a0b173c), and ends with a Vt recovery stage after the closing
stage (07f181f, 02c6eae). The plan and what was built are set side by
side in the Sarissa-PDE Specification, section 11.

2. Trials on release 1.3
========================

Run 44 ran the flow's clock tree step on run 41's placement with the
port gate replaced by leaf gates, by an odb script, in five variants,
and timed each with placement parasitics in OpenROAD (estimates). The
trial found that sign-off's mean arrival counts all 8,603 rising-edge
registers of clk, not the 477 port registers, so the 256 west registers
move it by about 3 % of their own shift.

=============================  ==========  ==========  ==========  ==========
Figure, SS (estimate)          Root gate   16 leaf     10 leaf     16 gates
                               (run 41)    gates       gates       one level up
=============================  ==========  ==========  ==========  ==========
``cin_valid`` into the gates   n/a         +60.1 ps    +66.0 ps    +49.8 ps
Mean arrival shift             0           -4.6 ps     -12.5 ps    -4.9 ps
West registers from the mean   +0.8 ps     +9.4 ps     +7.9 ps     -0.3 ps
East readies                   +40.2 ps    +34.0 ps    +43.4 ps    +36.3 ps
=============================  ==========  ==========  ==========  ==========

The readies moved by up to 6 ps between variants with the tree builder's
new balance, more than through the gates themselves. The gates were
built at the leaves, where the tree builder puts them.

Run 45 ran the Vt recovery stage on run 41's closed layout and timed the
result with sign-off's timing group: 12,234 cells swapped (1,473 SLVT to
LVT, 4,479 SLVT to RVT, 6,282 LVT to RVT), SLVT from 11.30 % to 1.52 %,
leakage at SS from 0.552 to 0.211 mW by OpenROAD's report, every class
at +55.1 ps or more but the east readies (+44.9 to +44.8 ps), hold at
FF +6.9 ps in both modes, port skew unchanged at 41.27 ps. Its own FF
hold check failed: 42 scan inputs under the 15 ps guard lost up to
1.64 ps, because an RVT load makes the driver of a hold path faster. The
stage now keeps the cells on the nets in the fan-in of such endpoints.

3. The east readies
===================

Run 46 was the first flow of the new RTL, with the chroma and tree port
data registers on gates that opened on the port load and the east clock
delay still in. Sign-off read the readies at +31.5 ps, ``chroma_ready``
into ``chroma_last`` through 83 ps of hold buffers:

::

   0.9631 v _083600_/Y (AO32x1_ASAP7_75t_R)
   1.0053 v hold10857/Y (BUFx4_ASAP7_75t_R)
   1.0460 v hold10858/Y (BUFx4_ASAP7_75t_R)
   0.0315   slack (MET)

The east delay held the ready registers late, so the ready inputs,
whose minimum delay is 0, needed hold buffers at FF that cost twice
their FF delay at SS. Run 47 took the delay off: no ready path needed a
hold buffer, and every ready register read +55 ps or more by the
closing stage's estimate, but the port data gates failed. Sign-off read
``tree_ready`` into the enable of a tree port gate at -1.0 ps, and a
chroma gate at +37.2 ps:

::

   0.9182 ^ ...u_tree_stage.g_port[0].u_port_gate.u_icg/ENA
   1.0116 ^ ...u_tree_stage.g_port[0].u_port_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -0.0644   library setup time
  -0.0010   slack (VIOLATED)

The ready path itself was 94 ps, but the gate's clock pin stood 146 ps
before the mean arrival and its enable setup is 64 ps at SS. At full
load the chroma gates were open in nearly every cycle, and at idle their
unit gate is closed, so they saved no power, and the port data registers
went back to enable selects (commit 5a0679a). Run 49, with them, read
the readies at +41.7 ps by sign-off on the closed layout, ``tree_ready``
into the tree port register, 33.8 ps of it in the LVT BUFx4 that the
clock tree step puts at the port. The SLVT buffer of commit 9866c7c
takes its place.

4. Runs 50 and 51
=================

Run 50 is ``make signoff SIGNOFF_ARGS=--record`` on commit 2ec2873 (its
first start on 5c16817 stopped at the bus plan check, whose table still
named the west port register ``port_data``). Every own check passed, and
so did every sign-off check but one. Setup at SS was +50.2 ps, the east
readies the worst class, hold at FF +9.2 ps, idle 0.840 mW and full load
10.370 mW at SS. The sign-off RTL check failed:

::

   ERROR rtl          0 of 1 items passed, 679 s
         read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   SIGNOFF FAIL sarissa (not signed off): 27 passed; failed: rtl

The station gates of the beat queue wrote each entry of ``queue_data``
and ``queue_kinds`` from its own gated clock, and the check's reading
of the RTL kept the array as a memory with three write clocks, which its
mapping leaves as a memory cell. Each entry now has registers of its own
(commit 2575ad7), and a reading of the RTL with the check's steps up to
the memory mapping leaves no memory cell.

Run 51 is ``make signoff SIGNOFF_ARGS=--record`` on commit 2575ad7, from
synthesis on. The recovery stage read the closed layout with 2,663 SLVT
cells (4.52 %), kept 9,419 cells on 4,196 nets in the fan-in of 2,129
hold endpoints and 65 macro inputs, and moved 3,697 cells (553 SLVT to
LVT, 520 SLVT to RVT, 2,624 LVT to RVT). Its log:

::

   recovery: round 5 threshold 125 ps, tried 2120, kept 1510, reverted 610, WNS 57.7 ps
   recovery: round 6 threshold 95 ps, tried 1909, kept 598, reverted 1311, WNS 57.7 ps
   recovery: after WNS 57.7 ps, SLVT 1590 (2.70 %), LVT 3898, RVT 53419, leakage 0.2389 mW
   recovery: 428 endpoints under 15 ps, 0 of them new or worse, least pin slack of a swapped cell 24.7 ps
   recovery: hold at FF passes

The sign-off command gave the line below, with every own check passing
and the deep-tree check at 7,655 cycles a unit. Setup at SS by class is
set against run 41 below. Hold at FF is +6.8 ps in both modes, hold into
the memories 25.9 ps, and the port registers of clk stand within
17.5 ps of the mean arrival at SS.

::

   SIGNOFF PASS sarissa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============  ==============
Class, setup at SS                     Run 41 (1.3)    Run 51 (1.4)
=====================================  ==============  ==============
West port                              +83.6 ps        +79.0 ps      
East readies                           +44.9 ps        +51.3 ps      
East outputs                           +79.6 ps        +104.2 ps     
Register port and crossings            +112.2 ps       +122.9 ps     
Macro reads                            +469.5 ps       +458.3 ps     
Macro writes                           +112.0 ps       +70.5 ps      
Decision compare-select                +118.0 ps       +58.3 ps      
Child-to-parent loop and stations      +92.7 ps        +57.7 ps      
Walker and node table                  +96.8 ps        +58.5 ps      
Ingress                                +122.0 ps       +62.1 ps      
Output writer and rollback             +110.0 ps       +59.5 ps      
=====================================  ==============  ==============


5. Power
========

The power at SS is set against release 1.3 below, from the power
tables of each run (Sarissa-PDE Power Datasheet).

========================================  ==============  ==============
Figure, SS                                Run 41 (1.3)    Run 51 (1.4)
========================================  ==============  ==============
Standard cells with clock, idle           1.590 mW        0.717 mW
  internal                                0.452 mW        0.109 mW
  clock network                           0.509 mW        0.346 mW
  leakage                                 0.629 mW        0.261 mW
Standard cells with clock, full load      13.445 mW       10.264 mW
Idle over full load, SS and TT            11.83, 7.80 %   6.98, 4.36 %
SLVT share                                11.30 %         2.70 %
========================================  ==============  ==============

The west port gates and the header gate took most of the internal power
at idle, the Vt recovery most of the leakage, and the station gates most
of the internal and clock power at full load, where their gated
branches of the clock tree stop too.

6. Release run
==============

Run 52 is the release run of release 1.4. Commit b8fc4c3 holds the RTL,
constraints and layout scripts of commit 2575ad7 (run 51), the
base-layer digest and ``runs/signoff.csv`` of run 51, the gate bench and
documents. It was cloned into a checkout beside the lock and built with
an empty build folder and an empty HOME, in a shell without
``FLOW_HOME`` or ``PDK_ROOT``, by ``make signoff SIGNOFF_ARGS=--release``.
It took 90.0 minutes. Every own check passed, the gate bench among them,
and the sign-off command gave the line below, with the lock check
passed and the record check 23 of 23 against run 51.

::

   base layers PASS: 44 layers, 7017298 shapes of sarissa, 0 differ, 0 emptied, against flow/base_layers_release_1_4.tsv in 54 s
   pass workload: GATES PASS 17 west port gates, 4260 clock edges each, all on accepts and reset cycles
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sarissa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   deep tree PASS: 7655 cycles a unit, limit 7760

The closed layout and the routed DEF of run 52 equal those of run 51
byte for byte (sha256 7e305a5d48a9 and cd9e9437ef29), so every figure
of run 51 stands for the release.

7. Release 1.3 rebuilt
======================

Run 43 built commit 82d7d0e from a clean checkout with an empty build
folder and an empty HOME in a folder without the lock beside it, and
gave SIGNOFF PASS with 28 checks, its lock check not applicable. Run 48
built the same commit in a checkout beside the lock, in a shell without
``FLOW_HOME`` or ``PDK_ROOT``: SIGNOFF PASS with 29 checks, the lock
check passed, the record check 23 of 23 against run 41, the deep-tree
check at 7,655 cycles a unit, and the routed DEF equal to run 41's
(sha256 28e03e447e6f), in 61.8 minutes beside other runs. Run 53 built
it again in the same way in the session of the release run of 1.4, after
run 52, with the same results (29 checks, the lock check passed, record
23 of 23, deep tree 7,655 cycles, DEF 28e03e447e6f), in 62.4 minutes
beside a CI run.

8. Not checked
==============

* The recovery stage's incremental timing read the worst slack well
  under the bar after rounds 4 to 6 of runs 50 and 51, and a fresh read
  of the parasitics gave the same figures, so those rounds undid swaps
  on real misses. In run 45 such a reading was false (-430 ps, +48.7 ps
  afresh), and how many swaps that cost was not measured.
* The leakage of the recovery log is OpenROAD's report without
  activity. The power tables take leakage from the power check with the
  bench activity.
* The trials of runs 44 and 45 were timed with placement parasitics or
  on release 1.3's layout, so their figures are estimates for release
  1.4.
* The gate bench of the west port gates was run on commit 05f89e7,
  whose RTL is that of run 51, and not within run 51. It ran within the
  release run, run 52.
