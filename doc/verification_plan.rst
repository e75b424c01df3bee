.. ==========================================================================
.. verification_plan.rst
.. Testbench runs, assertions and checks of Sarissa-PDE
.. ==========================================================================

==============================
Sarissa-PDE Verification Plan
==============================

Sarissa-PDE is verified at its ports by one self-checking testbench,
written from the Sarissa-PDE Specification and the Sarissa-PDE Interface
by an engineer other than the RTL's authors. Expected tree words and
chroma beats come from the bit-exact reference model, which writes each
test case as hexadecimal files under ``tests/cases``. The paths that the
ports cannot show are covered by assertions in the RTL, and the targets
that the sign-off command does not measure are covered by the project's
own scripts.


--------------------------------------------------------------------------
1  Testbench
--------------------------------------------------------------------------

1.1  Checks in every run
========================

Every run starts by reading the ID register and fails unless all 32 bits
equal the expected ID that the run is given (section 1.2). The lane count
is taken from bits [7:0] of ID and must lie from 2 to 6, and the expected
ID must start with 0x5350 (Sarissa-PDE Interface, section 5.1). The run
then writes the case's registers and sets ENABLE in CONTROL before it
expects any unit to be decided. The testbench compares every tree word
and every chroma beat, in order, with the case's expected files,
including the first-of-unit and last-of-unit bits. Inputs change and
outputs are judged at the falling edge of their clock. In addition every
run checks the following:

- ``tree_valid`` and ``chroma_valid`` stay high with their data unchanged
  until the transfer, except through a clk reset
- a word or acknowledge offered when a reset starts stays offered through
  the first two edges, and every port of the domain is quiet from the
  third edge until the reset ends (Sarissa-PDE Interface, section 7.1)
- the first tree word of a unit comes only after the unit's cost phase
  has closed (its first chroma or end record taken) and after the last
  chroma beat of the unit ahead has been taken
- the first chroma beat of a unit comes only after the unit's end record
  has been taken
- every unit sent is answered by its whole tree and exactly 192 chroma
  beats, and nothing more is sent for a unit cut by a clk reset
- the register port keeps the four-phase order, ``reg_ack`` rises within
  the 16-cycle bound of the Sarissa-PDE Interface, section 5.2, and falls
  within 64 reg_clk cycles of the request's fall, and ``reg_ack`` is
  never high without a request
- STATUS counts the completed units and the format errors of the run
- ``tree_valid`` and ``chroma_valid`` are never unknown
- no unit whose header was offered while ENABLE was 0 sends a tree word
  before the request of the write that sets ENABLE again
- a watchdog ends the run with a failure if no transfer happens for
  50,000 clk cycles while traffic is due, or if the run passes 1,000,000
  cycles

The unit order checks count records at the edge at which the source sees
them taken, and they restart after every clk reset. A run passes when its
last line is ``BENCH PASS``. In the bench run of commit caf96d1
(2026-12-22) the sign-off bench check took 51 s, of which the twelve runs
took 5.1 s together (0.9 s for the regs run), against a budget of 40 s for
the runs.

1.2  Runs
=========

The runs are listed below by the plusargs that select them. Where a run
applies random back-pressure, ``tree_ready`` and ``chroma_ready`` fall
and ``cin_valid`` has gaps at the rates given, drawn from the run's seed,
which is 1 unless given.

+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| Run                                  | Stimulus                                             | Checks beyond section 1.1                            |
+======================================+======================================================+======================================================+
| ``+test=workload +case=workload``    | Six units of mixed trees with flagged splits, sent   | Prints ``FIGURE ctu_cycles N``, the mean spacing of  |
|                                      | back to back, every ready held high.                 | the first tree words of units 2 to 6, ``FIGURE lanes |
|                                      |                                                      | N`` from the ID register, and the steady window      |
|                                      |                                                      | (``steady_start_ns``, ``steady_end_ns``) that gives  |
|                                      |                                                      | the activity for power.                              |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=random +case=random1         | Five units each, random costs, split rules, rates    | Bit-exact output under back-pressure from three      |
| +seed=1``, ``random2 +seed=2``,      | and positions, edge units of 3840x2160 included.     | seeds, with headers in every record slot.            |
| ``random3 +seed=3``                  | The header of unit u stands in slot (u + seed) mod   |                                                      |
|                                      | 4, behind empty records, and the rest of its first   |                                                      |
|                                      | beat follows in a beat of its own. The source pauses |                                                      |
|                                      | before 30% of beats, ``tree_ready`` is high 55% of   |                                                      |
|                                      | cycles and ``chroma_ready`` 40%.                     |                                                      |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=edges +case=edges``          | Units on the bottom row (``ctu_y`` = 33), the right  | Outside nodes are never emitted, crossing nodes take |
|                                      | column of a 3832-wide picture, the corner, and a     | their forced split, and tiles outside the picture    |
|                                      | 16x16 picture. Then the edges pair of section 1.5,   | follow the output rule (R3). The case holds 17 such  |
|                                      | at the right edge of a 3784-wide picture.            | tiles that take the ancestor copy from a crossing    |
|                                      | ``tree_ready`` is high 80% of cycles.                | node with a flagged split. The last unit reads no    |
|                                      |                                                      | stale chroma-cost word.                              |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=shapes +case=shapes``        | A unit whose best tree would need QT under a binary  | QT below a binary split stays illegal (R1), chroma   |
|                                      | split, flagged splits at eight ancestor shapes from  | per tile at every ancestor shape (R2), 511 tree      |
|                                      | 8x8 to 8x64, the deepest tree of 511 nodes, and the  | words in order (R8), and no stale word is read.      |
|                                      | shapes pair of section 1.5, with ``chroma_ready``    | Prints ``DEEP_TREE_CYCLES N``, the mean spacing of   |
|                                      | high 70% of cycles. Then four more units of 511      | the first tree words of the last three deep units.   |
|                                      | nodes back to back, with both outputs always ready.  |                                                      |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=regs +case=regs``            | Both resets end together, and unit 0 is offered from | Unit 0 sends nothing before ENABLE and is then       |
|                                      | the first cycle after them. The registers are        | decided with the programmed configuration, which     |
|                                      | checked and programmed, and ENABLE is set about 29   | decides it differently from the defaults. Each unit  |
|                                      | us later. Register writes before units 1, 2 and 3    | is decided with its own configuration. Registers     |
|                                      | are made during the previous unit (section 1.3). The | read back, ID reads the lane count, unmapped         |
|                                      | source pauses before 5% of beats. Then the clear of  | addresses read 0, writes to ID are ignored, field    |
|                                      | the format-error count (section 1.7), with its own   | masks (CONTROL included) and address bits [1:0]      |
|                                      | clk and reg_clk resets.                              | hold. The clear follows section 1.7.                 |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=clk_reset +case=resets``     | A reset of clk alone, held 6 cycles, while unit 0's  | Held words stay through two edges and ports are      |
|                                      | tree is half out and unit 1 is being sent, with unit | quiet from the third, registers and ENABLE keep      |
|                                      | 2 offered in the first cycle after it. Then unit 1   | their values, and the units after each reset are     |
|                                      | with format errors (a second header, reserved kinds, | decided with the kept configuration and no register  |
|                                      | late cost records, chroma beyond the 768th), its     | write (R7). The malformed unit's output is unchanged |
|                                      | header in slot 1 behind an empty record. Then a      | and its errors count one each, and the headerless    |
|                                      | reset a third of the way into unit 3, the rest of    | tail (about 1,500 records) counts exactly one.       |
|                                      | unit 3 without its header, and unit 0.               |                                                      |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=reg_reset +case=reprogram``  | Unit 0, under the defaults, is being sent when a     | The held ``reg_ack`` stays through two edges, the    |
|                                      | reset of reg_clk alone, held 8 cycles, cuts writes   | request during the reset is not answered, the first  |
|                                      | that no unit may use. A read is acknowledged and     | read after it returns the PIC_SIZE default, and      |
|                                      | held when the reset starts, and a request is raised  | every register reads its default. Unit 0 is          |
|                                      | during the reset. A read and the header of unit 1    | unaffected, and unit 1 sends nothing until ENABLE is |
|                                      | come in the first cycle after it. 5,000 cycles after | set again. Units 1 to 3 follow the new               |
|                                      | unit 0 is out, the host programs a 7680x4320 picture | configuration, one at (70, 10), outside the default  |
|                                      | and other rates and sets ENABLE.                     | picture, and one at (59, 33), which crosses its      |
|                                      |                                                      | bottom edge. STATUS counts 4 units and no error.     |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=held_reset +case=resets``    | A reset of clk while ``tree_ready`` holds unit 0's   | Held words stay through two edges and are withdrawn  |
|                                      | last tree word and ``chroma_ready`` its chroma, a    | from the third, no valid is left high after the      |
|                                      | second while unit 2's first tree word is held, then  | reset (R4), at least one reset meets a held word,    |
|                                      | units 1 and 3 at full rate.                          | and the later units are complete.                    |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=chroma_hold +case=resets``   | Unit 0 in parts: its header and cost records, a      | Chroma of every unit is bit-exact, and the order     |
|                                      | pause of 8,000 cycles, its first chroma beat, and    | checks of section 1.1 hold across the pauses: no     |
|                                      | the rest, end record included, 200 cycles after its  | tree word before the unit's cost phase has closed,   |
|                                      | tree is out. Then units 1 to 3 at full rate, unit 2  | none of unit N+1 before the last chroma beat of unit |
|                                      | with a pause of 8,000 cycles before its chroma.      | N is taken, and no chroma beat before the unit's end |
|                                      | ``chroma_ready`` is high one cycle in eight, and     | record (S1). Each pause is longer than a two-lane    |
|                                      | held low for 3,000 cycles once unit 1 has sent 50    | decision, so a decision started early would show its |
|                                      | chroma beats.                                        | tree inside the pause.                               |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+
| ``+test=idle``                       | Reset, the default registers and ENABLE, then 20,000 | No valid rises during the idle window and STATUS     |
|                                      | cycles with both clocks running and no input.        | stays 0. Prints the window (``idle_start_ns``,       |
|                                      |                                                      | ``idle_end_ns``) for the idle power check.           |
+--------------------------------------+------------------------------------------------------+------------------------------------------------------+

The deep units of the shapes run measure the period of the deepest
tree, where the tree walk is longest. With two lanes the run printed
``DEEP_TREE_CYCLES 8675`` in release 1.0 and prints 7,655 in releases
1.1 (run 12) and 1.2 (run 14), against 6,354 cycles a unit for the
workload. The deep-tree
check (section 3) fails the build above 7,760.

The reset runs each make an access in the first cycle after the reset
ends. The ``resets`` case holds independent units decided with one
configuration other than the defaults, so any unit can follow any clk
reset, and a configuration lost in the reset would show. While a port is in
reset the testbench drives its inputs with random values, which the
engine must ignore.

Every run also takes release data from its plusargs. These values depend
on the implementation, not on the function, so they are set in the
plusargs of the runs in ``design.json`` and not in the testbench or its
cases, and a new base changes ``design.json`` alone. A run without
``+expected_id``, or a regs run without ``+error_count_cycles``, fails at
once. A run without ``+period_ns`` runs clk at 1.0 ns. The release data of
release 1.3 is given below.

=========================  ========  =====  ===========================================
Plusarg                    Value     Runs   Use
=========================  ========  =====  ===========================================
``+period_ns``             0.833     all    clk period in ns, that of the design's clk
``+expected_id``           53503002  all    exact value of ID, eight hexadecimal digits
``+error_count_cycles``    5         regs   lag of the format-error count behind the
                                            west port, in clk cycles (section 1.7)
=========================  ========  =====  ===========================================

The other fixed values of the testbench are the interface's and stay in
it: the ID prefix and the lane range, the register defaults and masks,
the 16-cycle acknowledge bound, the timing of the clear and the edges of
a reset. The pause of 8,000 cycles in the chroma_hold run and the
watchdogs were sized on release 1.2.1. A release with a longer decision
than 8,000 cycles would make the chroma_hold run weaker without failing
it, and the cycle trace of ``make period-trace`` names lanes 0 and 1, so
it counts correctly only at two lanes.

The make targets that run the testbench outside the sign-off command take
their runs from ``design.json`` too. ``make bench-id-bad`` passes only
when all twelve runs fail in each of four cases: an expected ID of
0x5350_3102 (bit 8 inverted), an expected lane count of 3, no expected
ID, and a copy of the RTL built with three lanes against 0x5350_3002.

1.3  Timing of register writes
==============================

The host cannot see when a header is taken, because a header waits in the
staging FIFO while the previous unit owns the banks. A write that must
apply to unit k and not to unit k-1 is therefore started only after the
first tree word of unit k-1 has appeared, and the header of unit k is
held back until the write is acknowledged. Writes listed for unit 0 are
made before anything is sent.


1.4  Coverage and mutants
=========================

The sign-off command measures line and branch coverage of the RTL over
the twelve runs, and runs the testbench on mutants of the synthesized
RTL, each with one net stuck or inverted. Its draw holds 30 mutants of
the whole design and 20 of the control logic. The figures below, with
every run of section 1.2 passing, come from the sign-off of run 14 for
release 1.2, of run 12 for release 1.1 and of run 9 for release 1.0.
Release 1.2 gave the figures and the surviving mutants of release 1.1.
Those of release 1.2.1 come from the bench run of commit caf96d1 on
2026-12-22, a sign-off run of the design, testbench, coverage and mutant
checks alone. Its draw holds the survivors of release 1.2 and no mutant
in the clear of the format-error count, whose faults section 1.7 covers.
The sign-off of run 18 (commit 37ff818) gave the same figures for
release 1.2.1, with the same survivors (21, 96 and 101).

=====================  ====================  ====================  ====================  ====================  =========
Figure                 Release 1.2.1         Release 1.2, run 14   Release 1.1, run 12   Release 1.0, run 9    Limit
=====================  ====================  ====================  ====================  ====================  =========
Line coverage          99.59% (2,924/2,936)  99.59% (2,915/2,927)  99.59% (2,915/2,927)  99.86% (2,895/2,899)  90%
Branch coverage        99.72% (2,161/2,167)  99.72% (2,157/2,163)  99.72% (2,157/2,163)  99.91% (2,147/2,149)  90%
Mutants caught         29 of 30 (96.7%)      29 of 30 (96.7%)      29 of 30 (96.7%)      29 of 30 (96.7%)      85%
Control mutants        18 of 20 (90.0%)      18 of 20 (90.0%)      18 of 20 (90.0%)      18 of 20 (90.0%)      70%
=====================  ====================  ====================  ====================  ====================  =========

The uncovered lines are lines 45, 46, 52 and 53 of ``legality_unit.v``,
the branches that clear the remaining width or height when a unit lies
beyond the picture edge. The source must never send such a unit, so no
case holds one. In release 1.1 the writer's restart register (lines 273,
328 to 331 and 363 of ``output_writer.v``) is also uncovered, because no
run of the locked bench holds ``tree_ready`` low while the queue fills.
The extra bench of section 1.6 covers it.

The surviving mutants change no output under the record rules of the
Sarissa-PDE Interface, for the reasons below. Mutant 21 survived in both
releases, mutant 96 of release 1.1 is mutant 95 of release 1.0
renumbered, and mutant 101 is new in release 1.1. Mutant 109 of release
1.0 was not drawn again. No legal stimulus at the ports can show them. The sign-off
command runs the testbench on a flattened netlist of each mutant and
allows it no reference to a signal inside the design, so an assertion on
a bank enable or on the rate table cannot stand in the testbench. The
survivors are numbered as the sign-off draw numbers them.

+-----------------------------+----------------------------------------+----------------------------------------------------+
| Mutant                      | Change                                 | Reason it cannot be seen                           |
+=============================+========================================+====================================================+
| 21: ``legality_unit.v``     | EQTV exists, stuck at 1 in the         | The child-in bit of a candidate is used only with  |
| line 146                    | child-in bit of EQTV child 2           | that candidate's legal bit, by the walker, or for  |
|                             |                                        | the chosen split, by the writer. Both need EQTV to |
|                             |                                        | exist, and then the bit is unchanged.              |
+-----------------------------+----------------------------------------+----------------------------------------------------+
| 96: ``cost_banks.v`` line   | bank 0 takes every tree read as its    | Bank 0 then also reads during the writer's reads   |
| 70 (95 in release 1.0)      | own                                    | of other banks. No other source uses a bank while  |
|                             |                                        | the writer reads, because the banks are released   |
|                             |                                        | only when the last node has returned, and no read, |
|                             |                                        | cancelled or not, is then in flight. The read data |
|                             |                                        | is selected by the real bank, so the extra read is |
|                             |                                        | never used.                                        |
+-----------------------------+----------------------------------------+----------------------------------------------------+
| 101: ``node_walker.v`` line | the look-up response valid inverted    | In release 1.1 the writer takes the descriptor by  |
| 524                         |                                        | its own count of reads in flight, so the valid is  |
|                             |                                        | read only by the clock-gate enables of the walker  |
|                             |                                        | and the writer. Inverted, it turns those clocks on |
|                             |                                        | while idle, which no port shows. The extra bench's |
|                             |                                        | idle run checks the writer's gates and catches it  |
|                             |                                        | (section 1.6).                                     |
+-----------------------------+----------------------------------------+----------------------------------------------------+
| 109 of release 1.0:         | the rate table is always ready         | The six weighted rates of a level are ready 10     |
| ``node_walker.v`` line 162  |                                        | cycles after the header or the level start, and    |
|                             |                                        | the cost phase of the smallest legal unit closes   |
|                             |                                        | 14 cycles after the header at the earliest, so the |
|                             |                                        | wait never holds a level back. Not drawn in        |
|                             |                                        | release 1.1.                                       |
+-----------------------------+----------------------------------------+----------------------------------------------------+

Since the locked bench cannot show them, each survivor was given to the
equivalence checker (``make mutant-proofs``): the synthesized netlist of
a copy of the RTL with the mutant applied, against the unmutated RTL,
from both resets, with the scan inputs held off and registers matched
freely. In release 1.0 every proof, and that of the caught control
mutant 3, ended with no answer after 900 s, so that setup could not show
a sequential difference at all.

Release 1.1 adds a bounded check from reset (``make mutant-bounded``),
since the checker has no bounded mode. A model of the unmutated RTL and
one of each mutant copy are unrolled together from both resets, one clk
cycle a frame with ``reg_clk`` running with it, every input free except
``scan_en`` and ``scan_mode``, to 40 cycles after the resets. Every
output bit is compared in every cycle, data included while its valid is
low. The control is mutant 94 (the rate-page decode of the register
block stuck at 1), which the idle run catches. Mutant 3 needs a decided
unit, whose first tree word comes about 1,900 cycles after reset, beyond
any reachable depth. The results on the RTL of release 1.1 are given
below.

=============================  ==========  ===================================  ======
Copy                           Method      Result                               Time
=============================  ==========  ===================================  ======
unmutated                      proof       equivalent                           16 s
unmutated                      bounded     no difference up to 40 cycles        181 s
mutant 94 (caught, control)    bounded     different at cycle 14, reg_rdata[0]  15 s
mutant 21                      bounded     no difference up to 40 cycles        174 s
mutant 96                      bounded     no difference up to 40 cycles        143 s
mutant 101                     bounded     different at cycle 25 in             24 s
                                           chroma_data[63], valid low
=============================  ==========  ===================================  ======

The full proofs were run again on the same copies with the 900 s
budget: mutant 94 ended not equivalent in 86 s, so the proof setup now
has a working control too, and mutants 21, 96 and 101 ended with no
answer (848 s, 864 s and 887 s). The edit that release 1.0 used for
mutant 21 changed the child-in bit of the line before the one that the
sign-off report names, so the 1.0 attempts for 21 checked another
mutant. The copy script now stops when an edit does not start on the
named line. The bounded check finds the control's difference, so it can
tell a mutant apart. Mutants 21 and 96 show no difference up to 40 cycles, which
is not a proof, and they stay open. Mutant 101 differs only in
``chroma_data`` while ``chroma_valid`` is low, because it turns the
writer's clock gate on while idle, which no port rule reads. The extra
bench catches it (section 1.6). ``make mutant-bounded`` therefore fails
on mutant 101, and ``make mutant-proofs`` fails until every survivor is
proved. Neither was run for release 1.2.1. Its register block moved the
line of control mutant 94 from 82 to 86, and the copy script stops on
that edit as it stands.


1.5  Stale bank words
=====================

The banks keep their words from unit to unit, so a word that the ingress
failed to write would be read with the value that the previous unit left.
Two pairs of units make every such read in a chosen set of words show in
the tree output. They are described below.

+----------------+---------------------------------------+---------------------------------------+---------------------------------------+
| Pair           | Words                                 | First unit                            | Second unit                           |
+================+=======================================+=======================================+=======================================+
| edges, units 6 | Chroma-cost words of the eight 16x8   | Random costs, and 1,000,000 in each   | Luma-only nodes cost 1,000 a sample,  |
| and 7          | nodes at x = 0, which cross the right | of the eight words.                   | other nodes 4,000, and the eight      |
|                | edge at rem_w = 8.                    |                                       | words 5,000 to 5,999, while every     |
|                |                                       |                                       | other chroma-cost word costs 4,000 a  |
|                |                                       |                                       | sample. Each crossing node chooses a  |
|                |                                       |                                       | flagged split (BTH or EQTV), and the  |
|                |                                       |                                       | forced BTV with the stale cost.       |
+----------------+---------------------------------------+---------------------------------------+---------------------------------------+
| shapes, units  | Both words (``qa`` 0 and 1) of each   | Costs of 1 to 1.5 a sample, and       | Costs of 16 a sample (15 for          |
| 5 and 6        | of the 84 squares that have two (64   | chroma-cost words below the area of   | luma-only nodes) and chroma-cost      |
|                | of 8x8, 16 of 16x16, 4 of 32x32), and | their geometry, so every word is left | words equal to their area, so every   |
|                | the chroma-cost words of the 80 of    | lower than the second unit writes it. | legal tree costs 65,536. Nodes over   |
|                | them that have one.                   | All rates are 0.                      | 64 samples that are not luma-only     |
|                |                                       |                                       | cost 1 more. A stale word makes some  |
|                |                                       |                                       | tree cheaper and lowers the root.     |
+----------------+---------------------------------------+---------------------------------------+---------------------------------------+

The case generator decides each second unit with the model once for
every word of its set, with that word left at the first unit's value,
and stops with an error unless the tree output changes. A copy of the RTL
whose ingress dropped one write in each pair (chroma-cost word 1808 with
cost 5,577, node word 1136 with cost 1,024) failed the edges run at unit
7, tree word 0, and the shapes run at unit 6, tree word 0.


1.6  Extra bench of the tree walk
=================================

The testbench was locked as released in 1.0 until release 1.2, which
changed it for the exact ID value alone, and release 1.2.1 changed it for
its own ID and the clear of section 1.7. The expected ID has since moved
to the plusargs of ``design.json`` (section 1.2), so a new ID leaves the
testbench as it is. Release 1.1 changed the tree walk. The runs that the
change needs in addition form an extra bench (``make extra-bench``): the
locked testbench built two-state with ``tb/extra/walk_pressure.sv`` bound
into its top, which adds stimulus and checks but replaces no run. With
``+tree_stall`` it sets the bench's own tree sink to hold ``tree_ready``
low in bursts of 1 to 60 cycles, so the bench and the engine agree on
every word taken, and it counts the uses of the writer's restart
register. With ``+idle_gates`` it checks, in every cycle in which no unit
is held and no record is offered, that both clock gates of the writer are
off. A run passes when the bench prints BENCH PASS (tree and chroma
bit-exact against the model, every RTL assertion held) and the extra
checks print EXTRA PASS.

==========================================  ==============  ==========================================
Run                                         Stalls          Seen on commit 0574d5a
==========================================  ==============  ==========================================
``+test=shapes +case=shapes``               20% of cycles   234 restarts held and issued
``+test=edges +case=edges``                 30% of cycles   60 restarts held and issued
``+test=random +case=random1 +seed=1``      10% of cycles   4 restarts held and issued
``+test=idle``                              none            20,578 idle cycles with both gates off
==========================================  ==============  ==========================================

``make extra-bench-faults`` builds four faulty copies that every run of
the locked bench passes, and passes only when each fails its extra run:
the restart address lost (tree words wrong in random1), a held restart
issued without a free place, and a restart always issued at once (both
stopped by the queue-overflow assertion in shapes and edges), which the
independent review of the walk change found (Sarissa-PDE Design Review,
row T1), and the sign-off's surviving mutant 101 (section 1.4), which
turns the writer's clock gates on at cycle 43 of the idle run.


1.7  Clearing the format-error count
====================================

Release 1.2.1 clears the format-error count by a write to STATUS
(Sarissa-PDE Interface, section 5.4). The design check allows twelve
testbench runs, and all twelve were already in use, so the clear is
tested at the end of the regs run, after that run's own checks, with the
configuration of the case's last unit and ENABLE at 1. Format errors are
made by reserved records (kinds 7, 8, 10, 11 and 13), sent while no unit
is open, which count 1 each.

The testbench notes the time at which the request of each STATUS write
rises and the rising reg_clk edge at which its acknowledge rose, half a
cycle before the testbench sees it high. It also notes the clk edge at
which each reserved record is taken. A count read after a clear is held
to two limits:

- it is at most the number of errors taken after the write's request
  rose, or after an earlier time where the count of an error taken then
  could lag past the earliest edge at which the clear acts
- once settled, it is at least the number taken more than 4 clk periods
  after the acknowledge rose, the latest edge at which the clear can act

The clear acts more than 2 clk periods after the acknowledge rose, and an
error sent before the write's request is counted at most
``+error_count_cycles`` clk cycles after it was taken (section 1.2), a
latency that the interface does not give. The upper limit therefore moves
before the request only where the acknowledge follows the request by less
than that count minus 2 clk periods. The acknowledge comes at least half
a reg_clk cycle (5 ns) after the request, so at 5 cycles the limit stays
at the request. In the regs run of release 1.2.1 an error sent alone with
the staging FIFO empty was counted 3 to 5 clk cycles after it was taken,
and 8 to 10 in the reset steps at the end of the sequence, where every
error is sent after the write's request. The edge at which the clear acts
cannot be seen at the ports either, so the rule that an error counted at
that edge is cleared is not checked there. A settled count is one on
which two reads in a row agree. A clear is read back by a request that
rises at the first falling edge 12 reg_clk cycles or more after the
acknowledge rose, and that read must show the clear. Only the first of
two writes back to back and the writes around a reg_clk reset are not
read this way. The count before a clear is kept above the upper limit, so
that an old count cannot pass for a cleared one.

The steps of the sequence are listed below. The write data vary and must
make no difference, and the address bits [1:0] of the writes are random.

+------------------------+------------------------------------------------+------------------------------------------------+
| Step                   | Stimulus                                       | Checks beyond the limits                       |
+========================+================================================+================================================+
| Clear at 0 and at 255  | A write at a count of 0, then 280 reserved     | 0, then 255, then 0 at the 12-cycle read, then |
|                        | records, a write, and 3 more records.          | exactly 3. The units count stays as it was.    |
+------------------------+------------------------------------------------+------------------------------------------------+
| Other addresses        | Writes to ID, to 0x0014, 0x100C and 0x800F,    | The count is unchanged.                        |
|                        | and SPLIT_RULES and the last rate register     |                                                |
|                        | written with the values that they hold.        |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+
| Streams                | 40 records, one a cycle with the write 0 to 9  | Both limits, at the 12-cycle read and settled. |
|                        | cycles into the stream, or with gaps before    |                                                |
|                        | half of the beats, with the write 0 to 15      |                                                |
|                        | cycles in.                                     |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+
| Single error           | One record from 20 clk cycles before the       | Both limits. The 11-cycle reads are only       |
|                        | write's request to 20 after, in steps of one   | counted.                                       |
|                        | cycle, each offset once with the read at 12    |                                                |
|                        | cycles and once at 11.                         |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+
| After a unit           | The case's last unit sent again, and the write | 0 errors, and one more unit, which the         |
|                        | 0 to 3 reg_clk cycles after its last tree word | 12-cycle read may still miss. The unit is      |
|                        | is taken, four times.                          | bit-exact under the configuration it had.      |
+------------------------+------------------------------------------------+------------------------------------------------+
| Back to back           | Two writes, the second raised as the first's   | Both limits, from the second write, with       |
|                        | acknowledge falls, in a stream of 80 records,  | errors sent between the two clears.            |
|                        | four times.                                    |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+
| ENABLE at 0            | ENABLE written 0, a clear, then the last unit  | Cleared both times, no tree word while ENABLE  |
|                        | sent, its header waiting 5,000 cycles, and a   | is 0, CONTROL reads 0, and the unit is decided |
|                        | second clear.                                  | once ENABLE is set.                            |
+------------------------+------------------------------------------------+------------------------------------------------+
| clk reset              | The pin falls 0 to 9 clk cycles after the      | Both limits, exactly 3 after the long reset,   |
|                        | write's request and is held 6 cycles, with 2   | and the count kept through a reset without a   |
|                        | records offered in the first cycle after it.   | write.                                         |
|                        | A write 4 cycles into a reset of 60 cycles,    |                                                |
|                        | with 3 records after it. Two resets without a  |                                                |
|                        | write, the toggle at 0 and at 1.               |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+
| reg_clk reset          | A write raised as the pin falls, and a write   | Both counts 0, every register at its reset     |
|                        | in the first cycle after the reset. Then a     | value, 5 records count 5. The first read       |
|                        | reset with the toggle at 1, a read of STATUS   | returns 0, and 4 records count 4.              |
|                        | in the first cycle after it, and 4 records.    |                                                |
+------------------------+------------------------------------------------+------------------------------------------------+

In the bench run of commit caf96d1 every step passed. One of the 16
stream counts lay at the lower limit and none at the upper, and none of
the 40 reads 11 cycles after a clear returned the old count. The write
raised with the falling reg_rst_n was acknowledged before the reset took
effect. The testbench cannot show whether a snapshot was crossing when a
clear acted, because it may not reach inside the design. A probe bound
into the crossing for one run of the regs test, which is not part of the
project, counted 130 clears, of which 73 acted while a snapshot request
was up, and the snapshot with the cleared count was captured at most 9
reg_clk edges after the acknowledge.

The sign-off draw of release 1.2.1 holds no mutant in the clear, so
``make clear-faults`` runs the twelve runs on seventeen copies of the RTL
with one fault each, built by the simulator, until a run fails. It fails
unless every fault listed as visible fails a run and the unmutated copy
passes them all. The results on commit caf96d1 are given below. Every
fault that failed, failed the regs run.

=====  ================================================  ============================================
Copy   Fault                                             First failure
=====  ================================================  ============================================
none   no fault                                          passes all twelve runs
T1     the toggle never flips                            255 at the 12-cycle read
T2     the toggle resets to 1                            passes all twelve runs
S0     the edge register stuck at 0                      3 errors after the clear at 255 read 0
S1     the edge register stuck at 1                      280 records counted 0
K      the edge register cleared by the clk reset        count lost in a clk reset without a write
E0     the clear pulse stuck at 0                        255 at the 12-cycle read
E1     the clear pulse stuck at 1                        280 records counted 0
EN     the clear acts only while ENABLE is 1             clear with ENABLE at 0 left 26 errors
G      the counter's clock gate closed on a clear alone  255 at the 12-cycle read
P      an error at the clearing edge added to the count  99 errors at the 12-cycle read of a stream
A      an error at the clearing edge counted from 0      passes all twelve runs
U      the clear also zeroes the units count             units count 0 after a clear at 0
R      reads of STATUS clear                             280 records counted 0
W      every write clears                                writes to other addresses cleared the count
N      a write to STATUS never clears                    255 at the 12-cycle read
H      a clear for each cycle of the write's request     settled stream count below the lower limit
D      STATUS decoded from word bits [1:0] alone         writes to other addresses cleared the count
=====  ================================================  ============================================

Copies T2 and A cannot be seen at the ports. A toggle that resets to 1
differs only in its level, and its change at a register reset acts while
the reset holds the counts. Counting an error at the clearing edge from 0
gives what a clear one clk cycle earlier would give, which the limits
allow, since neither that edge nor the ingress latency can be seen.


1.8  Output stage bench
=======================

Release 1.3 registers ``tree_ready`` at the port (Sarissa-PDE
Specification, section 10.2, change 1). The tree port register and a
one-word skid form the output stage (``output_stage.v``) between the
writer's queue and the port. The queue offers its head whenever the skid
is empty, and the ready only decides where a taken word goes. The word is
loaded into the port register when that register is empty or its word
transfers, and into the skid otherwise. While the skid is full the queue
is not read, and the skid's word is the next to load.

The stage has a testbench of its own, ``tb/output_stage_tb.sv``, which
``make output-stage-bench`` runs in a four-state simulation. One
free-running clock drives both clock inputs of the stage. The bench
offers words from a source queue of up to four, each word marked with its
phase and a serial number. It keeps a cycle model of the port register,
which loads whenever a word waits in the skid or at the source and the
register is empty or its word transfers. At each rising edge the bench
checks the following:

- ``port_valid`` and ``port_data`` equal the model's, so a cycle in which
  a word waits and the register does not load fails as a bubble
- a transferred word is the next word sent, so a word sent twice, lost or
  out of order fails
- the number of words behind the port register, in the skid and the
  source queue, equals the model's, and a loaded word is the model's next
- ``source_take`` follows ``source_valid`` while the skid is empty and is
  low while it is full, and the skid is full only behind a full port
  register
- no control output is unknown, and a word offered in the first cycle
  after a reset is loaded in that cycle

At the end of each phase the words transferred must equal the words sent
less those that a reset dropped, and the stage must be empty within 1,000
cycles of the last word. A watchdog fails the bench at 40,000 cycles.

The phases are listed below with the words, cycles and loads from the
skid counted in the CI run of commit 3fc32c1. The source is kept full
except in stall-arrival and the two gaps phases.

=============  ===================================================  =====  ======  ==========
Phase          Ready and source                                     Words  Cycles  Skid loads
=============  ===================================================  =====  ======  ==========
wait-one       ready low for one cycle in front of each word        400    802     399
toggle         ready toggling every cycle                           400    802     399
random-25      ready high in 25% of cycles, at random               300    1,179   214
random-50      ready high in 50% of cycles                          300    667     163
random-85      ready high in 85% of cycles                          300    353     49
stall-arrival  one word reaching the empty port register while      1      9       0
               ready is low, where it must wait alone, then ready
               high
gaps-40        a word arriving in 40% of cycles, ready low in       400    1,075   64
               bursts of 1 to 8 cycles, a burst starting in 15% of
               the cycles outside one
gaps-75        arrivals in 75% of cycles, bursts starting in 25%    400    1,065   112
reset          ready high in 60% of cycles, five resets             199    341     67
=============  ===================================================  =====  ======  ==========

The reset phase resets the stage five times: for one cycle with the skid
full and ready low, for two cycles with one word alone in the port
register, the source empty and ready low, for three cycles at a random
point, for one cycle from the first cycle after that reset, and for two
cycles with the stage empty. Each phase except stall-arrival and gaps-40
must take words into the skid and load from it. Stall-arrival must load
the empty register once while ready is low, gaps-40 five times and
gaps-75 once. The reset phase must meet a full skid, a word alone in the
port register and an empty stage.

In the CI run of commit 3fc32c1 the bench ended with ``BENCH PASS 2700
words in 6293 cycles``. The reset phase sent 199 words, of which 183 were
transferred and 16 were dropped by the resets. Its resets met a full skid
twice, a word alone in the port register twice and an empty stage once.

``make output-stage-bench-bad`` builds the faulty copies of
``output_stage.v`` below by text edits, and passes only when each copy
ends with BENCH FAIL, copy S1 at the watchdog. The bench empties its
source when a reset starts, so R2 shows only in a reset of one cycle with
the skid full, which is the first reset of the reset phase. The first
failure of each copy in the CI run of commit 3fc32c1 is given.

====  =============================================  =========  ======  ===============================
Copy  Fault                                          Phase      Cycle   First failure
====  =============================================  =========  ======  ===============================
B1    the port register waits one cycle before it    wait-one   7       no load with the skid full and
      loads from a full skid (a bubble)                                 ready high
D1    a full skid stays full when its word leaves    wait-one   804     one word more behind the port
      during a source gap, so the word is sent                          register than in the model
      twice
D2    the skid's data follows the source while the   random-25  1,614   the loaded word is not the
      skid is full                                                      model's next
D3    a word taken during a stall goes into both     wait-one   6       5 words behind the port
      the port register and the skid                                    register, 4 in the model
R1    the skid flag has no reset                     first      2       ``skid_full`` unknown
                                                     reset
R2    the reset clears the skid flag only while the  reset      5,991   the skid full behind an empty
      source is empty                                                   port register
S1    the port register never loads                  wait-one   5       no load with a word offered to
                                                                        the empty register, then no
                                                                        word transferred and the
                                                                        watchdog at cycle 40,001
====  =============================================  =========  ======  ===============================


1.9  Port comparison with release 1.3
=====================================

The clock gates and the late ready select of release 1.4 must leave the
ports as they were, so the ports show the same transfers in the same
cycles as in release 1.3 (Sarissa-PDE Specification, section 11.3).
Release 1.3 was itself compared in this way with release 1.2.1. The testbench checks the data and order of
the output but not the cycle of each transfer, so ``make port-compare``
runs both versions of the RTL through the twelve runs and compares their
ports cycle by cycle.

The RTL of release 1.3 is taken from git at its release commit,
82d7d0e. The files that the ``design.json`` of that commit lists are read
with ``git show`` into a folder of the build. Both versions are built
two-state with the present testbench and memory models, and with
``scripts/port_trace.sv`` bound into ``sarissa``, so neither the
testbench nor the RTL is changed. The simulator also looks for missing
modules in the working tree's ``rtl/``, so the build of release 1.3
fails when it has read a file from there. Both versions make the twelve
runs of ``design.json``, with ``+period_ns=0.833``, seed 1 and a limit of
300 s a run, and the runs of release 1.3 expect the ID 0x5350_3002.
Those runs are made again only when the base commit, its ID, the
testbench, the trace, the memory models, ``design.json`` or the make
rules change.

The trace counts the rising edges of each clock from time 0, the first
being edge 1, and records the events below.

======  ========================================================  ========================================
Stream  Event                                                     Recorded
======  ========================================================  ========================================
west    ``cin_valid`` and ``cin_ready`` high at a clk edge        edge, 256-bit beat
tree    ``tree_valid`` and ``tree_ready`` high at a clk edge      edge, 64-bit word
chroma  ``chroma_valid`` and ``chroma_ready`` high at a clk edge  edge, 128-bit beat
reg     ``reg_ack`` rising at a reg_clk edge                      edge, request, write, address, write
                                                                  data and read data
reset   ``rst_n`` or ``reg_rst_n`` changed at an edge of its      clock, edge, level
        clock
end     end of the simulation                                     edge count of each clock
======  ========================================================  ========================================

``scripts/port_compare.py`` compares the two traces of each run. A run
passes when both bench runs end with BENCH PASS, both traces are whole
and hold a transfer, each stream holds the same entries (edge and data)
in the same order and number on both versions, and both runs end at the
same edges. Two differences are allowed. A read of ID (address 0x0000,
bits [1:0] ignored) must return 0x5350_3002 on release 1.3 and
0x5350_4002 on release 1.4. The read data during a write is not compared,
and the script prints it as a note. The script ends with status 1 when a
run differs, and with status 2 when it cannot run, for example when the
two lists of runs differ in more than their release data.

On commit 5a0679a all twelve runs passed, on release 1.3 and on
release 1.4. The transfers compared are given below, the same as in the
comparison of release 1.3 with 1.2.1.

=================  ===================
Stream             Compared
=================  ===================
west beats         44,490
tree words         5,437
chroma beats       11,905
register accesses  2,410 (22 ID reads)
reset changes      88
=================  ===================

The regs run printed two notes, for the writes to 0x0000 at reg_clk edges
371 and 5,792, whose read data was the ID of each release.

``make port-compare-bad`` builds two copies of the present RTL,
each with a fault in the output stage that acts once a run, at its first
chance. It passes only when the comparison ends each copy with status 1
and a tree transfer that differs. In the bubble copy, the first time a
queued word would follow a leaving word back to back, its load and the
queue read wait one cycle. The skid is empty then, so the copy still
keeps the handshake of the port. In the repeat copy, the first word
loaded into an empty port register stays in the queue and is sent twice.
The results on commit 5a0679a are given below.

======  ===========  ==============  ===============================================
Copy    Runs failed  Testbench runs  First difference, in the workload run
                     failed
======  ===========  ==============  ===============================================
bubble  10 of 12     0 of 12         tree word 3 at clk edge 12,948 instead of
                                     12,947
repeat  11 of 12     11 of 12        tree word 1 again at clk edge 12,942, where
                                     release 1.3 sent word 2 at 12,946
======  ===========  ==============  ===============================================

The testbench passed all twelve runs of the bubble copy, so a bubble at
the tree port is seen by the comparison alone (section 6). The idle run
sends no tree word, and in the random3 run the delayed word moved no
transfer, so both passed on that copy. On the repeat copy only the idle
run passed.


--------------------------------------------------------------------------
2  RTL assertions
--------------------------------------------------------------------------

Two bounds cannot be seen at the ports, so the RTL that owns each path
checks it with an assertion, and every testbench run fails when one
fires.

+------------------------+---------------------+-------------------------------------------------------+
| Bound                  | Owner               | Assertion                                             |
+========================+=====================+=======================================================+
| Child-to-parent loop,  | cost lane           | The decided word of a node enters the write station   |
| 10 cycles              |                     | exactly 9 cycles after the lane was granted its last  |
|                        |                     | child read, so a read granted in cycle 10 returns it. |
+------------------------+---------------------+-------------------------------------------------------+
| West record to bank, 5 | record ingress      | A cost record accepted at the port is written into    |
| cycles                 |                     | its bank at most 5 cycles later, unless it waited in  |
|                        |                     | the FIFO or for a bank conflict.                      |
+------------------------+---------------------+-------------------------------------------------------+

Each assertion was seen to fire in a copy of the RTL with its figure
lowered. The lane assertion, with the write expected one cycle early,
failed the shapes run. The ingress assertion passed the random1 and
workload runs with its bound lowered to 4 and to 3 cycles, and failed
random1 at 2 (``cost record reached its bank 3 cycles after the port``),
so the path as built keeps two cycles of its bound in hand.


--------------------------------------------------------------------------
3  Project scripts
--------------------------------------------------------------------------

The targets that the sign-off command does not measure are checked by
short scripts of the project. Each one fails when it cannot run, and each
has been seen to fail on the bad input given in the table.

+-------------------------+-----------------------------------------------+------------------------------------+
| Script                  | Check                                         | Bad input that makes it fail       |
+=========================+===============================================+====================================+
| Four-state reset check  | A four-state simulation of the RTL and of the | The top with the pin of the core   |
|                         | synthesized netlist from unknown state. Both  | reset synchronizer tied inactive.  |
|                         | resets end together, a whole unit is offered  |                                    |
|                         | from the first cycle after them, and ENABLE   |                                    |
|                         | is set 1,000 reg_clk cycles later. No control |                                    |
|                         | output (``cin_ready``, ``tree_valid``,        |                                    |
|                         | ``chroma_valid``, ``reg_ack``) is unknown     |                                    |
|                         | after each reset, no tree word comes before   |                                    |
|                         | the ENABLE write, tree and chroma data and    |                                    |
|                         | read data are known while their valid or      |                                    |
|                         | acknowledge is high, and the unit comes out   |                                    |
|                         | whole.                                        |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Scan shift              | On the delivered netlist and its chain map:   | Two chains crossed at one          |
|                         | every flop on a chain, the spare flops that a | position, one stage taken out of a |
|                         | change takes included, but the untaken spare  | chain, and the taken spare flop    |
|                         | flops, whose ties the spare-cell check holds, | spare_21_flop0 left out of chain   |
|                         | at most 400 flops and one clock a chain, SI   | 22. Each must fail in the          |
|                         | from the stage before and SE from             | simulation itself.                 |
|                         | ``scan_en``. Then a simulation in mode        |                                    |
|                         | ``shift`` in which a pattern shifted into     |                                    |
|                         | each of the 32 chains comes out, inverted     |                                    |
|                         | where the chain inverts, after the chain      |                                    |
|                         | length.                                       |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Placed layout check     | Every supply pin joined to a supply net,      | A bank macro left unfixed in a     |
|                         | every macro fixed inside the die, no macro    | copy of the placed DEF.            |
|                         | overlap and no cell on a macro.               |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Floorplan check         | On the placed design and the flow settings:   | A bank macro turned to R180 in a   |
|                         | starting utilization (50% within five points, | copy of the placed DEF.            |
|                         | at the synthesized flop area), macro          |                                    |
|                         | orientation (R0 and MY only), macros inside   |                                    |
|                         | the die, 2.16 um halos, pin sides, routing    |                                    |
|                         | layers up to M7, chain lengths and domains.   |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Bus plan check          | Each bus of the Sarissa-PDE Bus Plan against  | A bus table that gives the record  |
|                         | the placed or routed layout: stations, span,  | bus no station and leaves out the  |
|                         | routed layers and slack, and no untabled      | chroma records.                    |
|                         | register group over 100 um.                   |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Idle power ratio        | Standard-cell power of the idle run over that | A limit of 1%, below the measured  |
|                         | of the workload run, at SS with routed        | ratio.                             |
|                         | parasitics, 15% at most.                      |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| SLVT share              | SLVT cells over all cells of the placed       | A copy of the netlist with every   |
|                         | netlist, 28% at most.                         | RVT cell made SLVT.                |
+-------------------------+-----------------------------------------------+------------------------------------+
| Scan capture            | On the routed netlist: seeded values loaded   | A copy with one flop's scan enable |
|                         | through every chain, one capture edge of each | tied high, and a chain map with    |
|                         | clock with scan_en at 0, and the chains       | two flops swapped.                 |
|                         | unloaded. Every flop is compared with its     |                                    |
|                         | next state computed from the netlist, once    |                                    |
|                         | with the resets released (functional pattern) |                                    |
|                         | and once with both asserted through the scan  |                                    |
|                         | bypass (reset pattern).                       |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Capture timing          | Capture mode (the shift SDC with scan_en at   | The routed layout of the first     |
|                         | 0) on the routed netlist with the parasitics  | closure run (commit e170772),      |
|                         | of the views: setup at SS and hold at FF,     | whose flow did not repair hold     |
|                         | with no failing endpoint.                     | into the scan outputs: -8.86 ps at |
|                         |                                               | FF into scan_out[23].              |
+-------------------------+-----------------------------------------------+------------------------------------+
| Port timing of the      | At SS, TT and FF, a small top that            | A model whose setup arc of         |
| views                   | instantiates the LEF abstract and the         | cin_data[0] is raised by 10 ps.    |
|                         | corner's Liberty model is timed with the      |                                    |
|                         | functional SDC, and each port's setup, hold   |                                    |
|                         | and clock-to-output figures are compared with |                                    |
|                         | flat timing of the routed netlist on the same |                                    |
|                         | SPEF. Tolerance 2 ps.                         |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Abstract against the    | Pins of the LEF abstract (name, side, layer   | An abstract with the pin           |
| layout                  | and shape) against the routed DEF, every      | cin_data[0] moved by 1 um.         |
|                         | routed shape of the layout under an           |                                    |
|                         | obstruction or pin of the abstract, and no    |                                    |
|                         | signal layer left open to the chip's wires.   |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Hand-off netlist        | The routed netlist against the RTL in         | A copy whose cin_ready output      |
| equivalence             | functional mode (scan_en at 0, scan outputs   | buffer is an inverter, which must  |
|                         | taken off both), in two steps: the RTL        | be found not equivalent.           |
|                         | against its own synthesis, with that          |                                    |
|                         | synthesis's hints, and the synthesized        |                                    |
|                         | netlist against the routed one at gate level  |                                    |
|                         | with registers free. The routed netlist of    |                                    |
|                         | 1.2.1 comes from the synthesis of release 1.2 |                                    |
|                         | and the change, so no synthesis of 1.2.1      |                                    |
|                         | leads to it.                                  |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Mutant proofs           | Each surviving mutant of section 1.4,         | Mutant 3 (a crossing-bottom        |
|                         | synthesized from a copy of the RTL, against   | compare stuck at 1), which the     |
|                         | the unmutated RTL from reset, with scan held  | random3 run catches, must end not  |
|                         | off. A survivor passes only when it is proved | equivalent. It ended with no       |
|                         | equivalent.                                   | answer (section 1.4), so this      |
|                         |                                               | check has not yet been seen to     |
|                         |                                               | tell a mutant apart.               |
+-------------------------+-----------------------------------------------+------------------------------------+
| Pins against release    | Every signal pin of the LEF abstract against  | A copy of the abstract with        |
| 1.0                     | the release 1.0 list                          | cin_data[12] moved by one M4 track |
|                         | (flow/pins_release_1_0.tsv, written by        | (0.048 um).                        |
|                         | scripts/pin_list.py from a clean rebuild of   |                                    |
|                         | commit 207bdee): same name, side, layer and   |                                    |
|                         | centre within 1 nm, and no pin more or less.  |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Deep-tree period        | The DEEP_TREE_CYCLES line of the shapes run   | A log with the figure of release   |
|                         | in the sign-off's bench log, at most 7,760    | 1.0, 8,675.                        |
|                         | cycles a unit. Run by make signoff after the  |                                    |
|                         | sign-off command and by the CI bench step.    |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Utilization ceiling     | Part of the floorplan check: the starting     | A copy of the check with the       |
|                         | utilization at the synthesized flop area, at  | ceiling at 40%.                    |
|                         | most 51% in the frozen outline.               |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Extra bench of the tree | Section 1.6: the locked bench with tree-port  | Three faulty writers that pass     |
| walk                    | stall bursts in the shapes, edges and random1 | every locked run (restart address  |
|                         | runs, bit-exact as in the locked runs, with   | lost, held restart issued without  |
|                         | the restart register used; and the writer's   | a place, restart always taken),    |
|                         | clock gates off in the idle run.              | and the sign-off's surviving       |
|                         |                                               | mutant 101.                        |
+-------------------------+-----------------------------------------------+------------------------------------+
| Faults in the clear     | Section 1.7: the twelve runs on seventeen     | Copy T2, which no port shows,      |
|                         | copies of the RTL with one fault each in the  | listed among the faults that must  |
|                         | clear of the format-error count. Each fault   | fail.                              |
|                         | listed as visible must fail a run, and the    |                                    |
|                         | unmutated copy must pass them all.            |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Output stage bench      | Section 1.8: the tree output stage alone in a | Seven faulty copies of the stage:  |
|                         | four-state simulation, with ready low for one | a bubble (B1), a word sent twice   |
|                         | cycle before each word, ready toggling every  | (D1, D3), wrong skid data (D2), a  |
|                         | cycle, random ready, source gaps under stall  | skid flag without a full reset     |
|                         | bursts and five resets. Each cycle is held to | (R1, R2) and a port register that  |
|                         | a model of the port register: no bubble, no   | never loads (S1), which must end   |
|                         | word sent twice or lost, and words in order.  | at the watchdog.                   |
+-------------------------+-----------------------------------------------+------------------------------------+
| Port comparison with    | Section 1.9: each transfer at the west, tree, | Two copies of the present RTL, one |
| release 1.3             | chroma and register ports in the twelve runs, | with a one-cycle bubble and one    |
|                         | by edge and data, between the RTL of release  | with a word sent twice at the tree |
|                         | 1.3 (commit 82d7d0e) and the present RTL.     | port, each of which must fail on a |
|                         | Only the read data of ID and that during a    | tree transfer.                     |
|                         | write may differ.                             |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Clock report            | Each clock's insertion delay and skew at SS   | The routed database of release 1.0 |
|                         | and FF, each macro's clock pin against the    | with bank 3's inputs cut in        |
|                         | registers that launch into it and capture     | memory.                            |
|                         | from it, with the worst setup and hold in and |                                    |
|                         | out, and the worst hold into each macro. Run  |                                    |
|                         | in OpenROAD on the routed DEF, whose          |                                    |
|                         | extraction sign-off also uses. Fails on a     |                                    |
|                         | clock without a tree or a macro without       |                                    |
|                         | either group.                                 |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Spare cells             | On the routed DEF: every spare input on its   | A copy with one spare input taken  |
|                         | group's own tie net, every other output open, | off its tie net, and a list of     |
|                         | no spare on a clock net or in a scan chain,   | taken spares without               |
|                         | every spare fixed and RVT. The spares that    | spare_21_nor2. On the base, a copy |
|                         | the change lists as taken must instead drive  | with the group that alone covers   |
|                         | and load nets, and may keep only their listed | most cells removed (5,535 cells    |
|                         | pins on their own group's ties. On the base   | out of reach on the first test     |
|                         | every placed cell, fill and taps included,    | layout).                           |
|                         | must have a full group of the 14 kinds within |                                    |
|                         | 25 um (cell centre to group centre), and      |                                    |
|                         | after a change the reach left is reported.    |                                    |
|                         | Writes the spare list of the views.           |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Revision straps         | In the routed netlist, each of the four metal | A copy of the netlist with the tie |
|                         | revision bits has one tie cell of the         | cell of bit 1 moved onto a net of  |
|                         | release's level (metal revision 1 in release  | its own, and the netlist judged at |
|                         | 1.2.1), its strap or the spare tie beside it, | metal revision 0. A copy with bit  |
|                         | whose net reaches the D pin of the read data  | 1 also wired to its neighbour must |
|                         | register of ID bit 8 + i through logic only,  | pass at 0x3 and fail at 0x1.       |
|                         | and in the routed DEF both are fixed.         |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Base-layer digest       | The sha256 of each of the 43 layers up to and | A copy of the GDS with one clock   |
|                         | including M1 of the final GDS, merged as the  | gate moved by one site (0.054 um), |
|                         | mask prints it and sorted, equals the         | which differs on 13 layers.        |
|                         | committed digest of release 1.2, and no layer |                                    |
|                         | of the GDS is unknown.                        |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Hold into the memories  | The clock report of the routed DEF at FF in   | The same reports held to 100 ps,   |
|                         | modes func and shift (OpenROAD extraction):   | which every macro fails.           |
|                         | the worst hold slack into the inputs of every |                                    |
|                         | macro, 8 ps uncertainty and derates           |                                    |
|                         | included, at least 20 ps.                     |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Crossing bounds         | The layout timed at SS in modes func and      | The functional constraints with    |
|                         | shift and in capture mode (OpenROAD): every   | the reg_clk reset synchronizer     |
|                         | path that a register of one clock launches    | left out of the crossing patterns, |
|                         | and the other captures lies under a maximum   | which fails on its one path into   |
|                         | delay of at most one clk period, and none has | the status reset synchronizer.     |
|                         | a hold check. Paths to output ports are left  |                                    |
|                         | out, since in shift the scan outputs are      |                                    |
|                         | timed against both clocks. CI runs it on the  |                                    |
|                         | placed layout and ``make signoff`` on the     |                                    |
|                         | delivered one.                                |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+
| Power and layout tables | The power, bus plan, outline, pin and bump    | An instance power report cut       |
|                         | tables of the documents are written from the  | short, and power sources with VDD  |
|                         | routed database, the sign-off reports and the | and VSS swapped.                   |
|                         | power sources. A missing or unparsed report   |                                    |
|                         | stops them.                                   |                                    |
+-------------------------+-----------------------------------------------+------------------------------------+

The four-state check passed on the RTL of commit ed70af8 (495 tree words
and 192 chroma beats) and on a synthesized netlist that holds the ENABLE
register. On the RTL of commit f008c71, before the ENABLE bit, it failed
with a tree word at 6.2 us, before the ENABLE write. The tree and chroma
data registers have no reset, so their outputs are judged only while
their valid is high.

The floorplan check on the placed layout of run 14, which is also the
base of release 1.2.1, gives 50.6% utilization at the synthesized flop
area, with the 128.8 um2 of spare cells at their own area, and 52.8%
with scan flops, of the 30,049 um2 core of the frozen outline (run 12,
release 1.1: 50.1% and 52.4%).

The layout checks gave the results below on the layout of release 1.2.1
(run 18, commit 37ff818). ``make signoff`` also ran the bad input of
each of them, except those of capture timing, the bus plan check and the
idle power ratio, which it does not run. The hand-off netlist was first
checked in one step, from the RTL to the routed netlist, which ended
inconclusive after 30 minutes. It was then proved in the two steps of
the table above on the same layout.

==========================  ================================================================
Check                       Result on the layout of run 18
==========================  ================================================================
Scan shift                  pass, 32 chains of 270 to 297 flops, 9,350 flops
Scan capture                pass, functional and reset patterns, 0 flops failed
Capture timing              +779.4 ps setup at SS, +6.2 ps hold at FF
Port timing of the views    pass, largest difference 0.68, 0.46 and 0.29 ps at SS, TT, FF
Abstract against layout     pass, 609 pins
Pins against release 1.0    pass, 607 of 607
Hand-off netlist            equivalent in both steps
Spare cells                 pass, 65 of 70 groups full, 28 taken spares named, reach left
                            29.62 um (``FILLER_65_3385``, group 16)
Revision straps             pass at metal revision 1, fail at 0 (ID 0x5350_2002)
Base-layer digest           43 of 43 layers equal, 7,026,098 merged shapes
Hold into the memories      27.1 ps at worst at FF, modes func and shift
Bus plan check              pass, 17 buses
Idle power ratio            5.87% at SS, 3.61% at TT
SLVT share                  2.37%
==========================  ================================================================

The generator of the node table has its own tests, run in CI: the counts
and the bank map of the Sarissa-PDE Specification, section 2, and the
forced candidate of every crossing node. The scan and SLVT scripts also
have unit tests on small netlists, run in CI.


--------------------------------------------------------------------------
4  Sign-off command
--------------------------------------------------------------------------

The sign-off command makes the checks below. The project writes no copy,
wrapper or test of them.

====================  ==========================================================================
Group                 Checks
====================  ==========================================================================
function              design description, testbench on the RTL, coverage, mutants, testbench
                      on the synthesized and final netlists
logic                 cell count, equivalence of final and synthesized netlists, netlist
                      against the RTL, structure, clock-domain crossings
timing                corners, parasitics, setup and hold in both modes at SS and FF with 5%
                      OCV, clock tree, slew and capacitance, SDC against the limits, nothing
                      unconstrained, written reasons for exceptions
layout                placement and taps, macros, power grid, routing, antennas, power on the
                      workload, static IR drop at 3% per rail
decks                 DRC and LVS
project               locked limits, goals (2:1 die, throughput as the product of the measured
                      period and the lane count), run record
====================  ==========================================================================

CI runs the design and testbench checks on every landing, with mutants
from the first landing whose testbench passes and coverage from RTL
freeze. It also runs the early check on the placed design. ``make
signoff`` runs the whole command and the project's scripts from a clean
checkout.


--------------------------------------------------------------------------
5  Targets and their checks
--------------------------------------------------------------------------

Each target of the Sarissa-PDE Specification, section 9, is measured as
given below.

==================================  ==================================================
Target                              Measured by
==================================  ==================================================
Core clock, both modes, SS and FF   sign-off timing
Port budgets and uncertainty        sign-off SDC check against the locked limits
Scan chains of 400 flops at most    floorplan check and scan shift script
Throughput                          workload run, sign-off goal ``ctu_lane_cycles``
Child-to-parent loop                RTL assertion in every run
West record to bank                 RTL assertion in every run
Outline 2:1                         sign-off goal ``die_aspect``
Starting utilization 50%            floorplan check
Routing layers                      sign-off routing, floorplan check
Static IR drop                      sign-off IR check
SLVT share                          SLVT share script
Idle power                          idle power ratio script
Bus plan                            bus plan check
No unknown control output           four-state reset check
==================================  ==================================================


--------------------------------------------------------------------------
6  Limits of the plan
--------------------------------------------------------------------------

The sign-off simulator runs in two states, so unknown values after reset
are seen only by the four-state script and, in the output stage alone, by
its bench (section 1.8). The SRAM models are typical-only, so the timing
and power figures that rest on them are estimates. The testbench sees
only the ports, and it does not measure the 10-cycle and 5-cycle bounds
itself.

Every check of sections 3 and 4 was last run on the routed layout of
release 1.3 in run 41 (commit 74df3be), which gave SIGNOFF PASS, and all
of the project's checks passed there except the mutant proofs of section
1.4, which are not part of ``make signoff``. The equivalence of the
routed netlist passed on that layout in its two-proof form. The sign-off
of run 41 gave the coverage and mutant figures of release 1.2.1 in
section 1.4 again (99.59 % of lines, 99.72 % of branches, 29 of 30 and
18 of 20 mutants caught), with the survivors 21 and 101 of release 1.2.1
drawn as 22 and 102 from the changed RTL, and 96 as before. The faults in the clear of section 1.7 need
the RTL alone and were run on commit caf96d1. Capture mode is simulated for one edge of
each clock and timed by the project's own check only, because it is not
a mode of the specification's limits. The four-state check judges the
tree and chroma data only while their valid is high, because those
registers have no reset. The testbench sends no unit that breaks the
record rules of the Sarissa-PDE Interface, section 2.2, other than the
format errors of the clk_reset run, so mutant 109 stays unseen.

The testbench does not see a one-cycle bubble at the tree port. In the CI
run of commit 3fc32c1 it passed all twelve runs of the bubble copy of section
1.9, which only the port comparison failed. The comparison holds the
cycles of the ports to those of release 1.2.1 in the twelve runs alone.

The port comparison sees transfers only. A valid or ready that changes
without a transfer, data while its valid is low, the fall of ``reg_ack``
and the read data during a write are not compared, except where they
move a later transfer.

The output stage bench drives both clock inputs of the stage from one
free-running clock. In the design they come from the writer's two clock
gates, so the gate enables that keep the stage clocked are left to the
testbench and the port comparison. The stage is used at the tree port
only, and the chroma port has no bench of its own.

The testbench makes clk from half periods of ``+period_ns`` rounded to the
1 ps precision of its timescale, so the runs at 0.833 ns run at 0.834 ns.
In the CI run of commit 3fc32c1 the workload run of the repeat copy
(section 1.9) failed at cycle 12,941 and 10,793,000 ps. Cycle counts and
the port comparison are not affected. The steady window of the workload
run is printed as its cycle numbers times 0.833 ns, so the activity
window for power lies earlier than the cycles that it names, by 1 ps for
each cycle from time 0. A run without ``+period_ns`` runs at 1.0 ns and
does not fail.
