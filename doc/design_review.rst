.. ==========================================================================
.. design_review.rst
.. Review findings on the Sarissa-PDE plan and their cover
.. ==========================================================================

=========================
Sarissa-PDE Design Review
=========================

The architecture plan was reviewed before design work by reviewers who
had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults that they
could show, each with its failing case. Rows R1 to R9 come from that
review. Rows S1 to S4 come from the four cases of a second review of the
plan. Rows D1 to D6 were found while the specification was written, by
working the area, the floorplan, the bank traffic, the ownership rules and
the resets through concrete cases. Rows D7 and D8 were found when the
documents were checked against the design as built, and row V1 during
verification. Rows L1 to L5 come from a review of the two-lane change and
of the design as built, by a reviewer who read the requirements, the
landed documents and the RTL, and rows C1 to C4 from the same reading of
the landed design. Both sets were taken up by the closure work before
release 1.0. Rows P1 to P4 come from a reading of release 1.0 as a block
handed to a chip team, and rows T1 to T3 from an independent review of
the walk change that answers row P1, by a reviewer who read the
requirements, the specification, the interface and the RTL change and
worked its cases in simulation. Rows Q1 to Q3 come from a reading of
release 1.1 as a block handed to a chip team, rows U1 to U4 from a
reading of release 1.2 as a base that a chip team would take late fixes
on, rows W1 and W2 from a reading of release 1.2.1 as a late fix
that a chip team would take on a mask set already made, and rows X1 to
X7 from a reading of the study of the 1.2 GHz grade and the plan of
release 1.3 for faults at limits, mode changes and budgets. Rows Y1 to
Y4 come from a reading of release 1.3 as a speed grade that a chip team
would take, rows Z1 to Z4 from a reading of the plan of power recovery
of release 1.4 for faults at limits, mode changes and budgets, and rows
F1 to F8 from a reading of that plan, as written in the Sarissa-PDE
Specification, section 11, by a reviewer given only the requirements
and that section.


--------------------------------------------------------------------------
1  Severity
--------------------------------------------------------------------------

The severity of each finding is graded as follows.

========  ================================================================
Severity  Meaning
========  ================================================================
high      wrong output, a hang, or a sign-off target missed
medium    wrong output or a missed target in a reset, idle or host case
low       lost margin, congestion, or a test that could fail for the
          wrong reason
========  ================================================================


--------------------------------------------------------------------------
2  Findings
--------------------------------------------------------------------------

Each finding is listed below with its fix and the run or check that
covers it. Run names are those of the Sarissa-PDE Verification Plan,
section 1.2, and check names those of its section 3.

+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| ID  | Failing case                                   | Severity | Fix, or reason for none                      | Covered by                     |
+=====+================================================+==========+==============================================+================================+
| R1  | One record per geometry broke path rules. The  | high     | The node identity includes the QT-allowed    | node-table generator tests and |
|     | 32x32 block at (0,0) is reached by QT, with QT |          | bit, which gives 1,729 nodes in 2,041 of     | run test=shapes (QT under a    |
|     | still legal below it, and by BTH then BTV,     |          | 2,048 words. Every depth rule is stated by   | binary split)                  |
|     | with QT illegal below it, so one decided word  |          | size or by halvings of area, none by path.   |                                |
|     | cannot serve both. A split-depth limit counted |          |                                              |                                |
|     | by path gives the 16x16 block at (0,0) depths  |          |                                              |                                |
|     | 2 and 4.                                       |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R2  | A single ancestor copy per tile cannot hold    | high     | The interface carries exactly two            | run test=shapes (eight         |
|     | the reconstructions of the ten ancestor shapes |          | reconstructions per tile. The output rule is | ancestor shapes) and runs      |
|     | that can cover it, and the children copy has   |          | stated on the final tree, and each emitted   | test=workload and test=random  |
|     | the same gap.                                  |          | node commits its tiles by copy-select bits   |                                |
|     |                                                |          | as the walk reaches it.                      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R3  | On the bottom row of 3840x2160 (33.75 units    | high     | Nodes are marked inside, crossing or         | run test=edges and edge units  |
|     | high) some nodes lie wholly outside the        |          | outside. Outside nodes are not walked, count | in test=random                 |
|     | picture with every candidate masked. Their     |          | as 0 and are not emitted. The forced         |                                |
|     | word is undefined, or a saturated NS wins the  |          | boundary split stays legal, and a legal bit  |                                |
|     | tie, or the level barrier waits for them for   |          | above the cost in the compare key makes a    |                                |
|     | ever.                                          |          | masked candidate lose.                       |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R4  | A synchronous reset cannot reach registers     | high     | The synchronized reset is ORed into the      | four-state reset check and     |
|     | behind a closed clock gate, so tree_valid can  |          | enable of every clock gate in its wrapper. A | runs test=held_reset and       |
|     | stay 1 after reset, or unknown in a four-state |          | reset is held for 4 cycles, the synchronizer | test=clk_reset, which check    |
|     | simulation.                                    |          | depth plus two.                              | held words and quiet ports     |
|     |                                                |          |                                              | edge by edge                   |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R5  | Single feed points on an alternating 40 um     | high     | Each rail has its own 40 um bump grid, the   | sign-off IR check on the first |
|     | bump grid drop about 5 to 7% under the 34 mW   |          | two offset on the diagonal, and each bump    | floorplan and on every full    |
|     | of macros in the north half.                   |          | feeds the M9 strap segments under a 16 um    | run                            |
|     |                                                |          | pad. The drop is checked at SS on the first  |                                |
|     |                                                |          | floorplan.                                   |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R6  | Idle power taken at the typical corner hides   | medium   | Idle and full load are both taken at SS,     | idle power ratio script and    |
|     | leakage, which at SS reaches about 10% of full |          | with TT reported beside. Flops and clock     | SLVT share script              |
|     | load if SLVT is used freely.                   |          | buffers are LVT or RVT, SLVT is used only    |                                |
|     |                                                |          | where needed, and Vt is recovered by slack.  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R7  | A reset of clk alone in mid-unit lets the      | medium   | The ingress discards records until a header  | run test=clk_reset, with a     |
|     | engine decide a unit that has no header, and   |          | and counts a headerless end as an error. The | header in the first cycle      |
|     | leaves the east receiver with half a tree and  |          | first tree word and first chroma beat carry  | after the reset                |
|     | no unit boundary.                              |          | a first-of-unit bit. The cut unit is lost on |                                |
|     |                                                |          | both sides.                                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R8  | The period left out the 64-bit chroma path     | low      | Chroma records use the 4 x 64-bit record     | run test=workload (ctu_cycles) |
|     | (768 cycles), the 511-node tree walk, bank     |          | bus, the decision starts at the end of the   | and the deep-tree part of run  |
|     | conflicts (about 3.3 free banks a cycle at     |          | cost phase, lanes read in any order that     | test=shapes                    |
|     | four lanes) and the single-port staging FIFO.  |          | finds a free bank and the FIFO drains four   |                                |
|     |                                                |          | records a cycle. The tree walk was not       |                                |
|     |                                                |          | pipelined: it steps one node every five      |                                |
|     |                                                |          | cycles (row L1). The plan estimated about    |                                |
|     |                                                |          | 4,000 cycles at four lanes. The workload run |                                |
|     |                                                |          | measured 4,202 at four lanes and 6,558 at    |                                |
|     |                                                |          | the two lanes built.                         |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R9  | The two-by-two staging block is 84 um tall and | low      | The staging block is a west column, set back | floorplan check and tap rule   |
|     | did not fit the north half. Rows in the 10 um  |          | for the cin_* pin wires, with the ingress    | of the sign-off early check    |
|     | pin channels get no taps from the stock tap    |          | east of it. The floorplan script places taps |                                |
|     | step.                                          |          | in the channels.                             |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S1  | The chroma of the next unit overwrites chroma  | high     | Handled by the ownership rules of the        | run test=chroma_hold, with     |
|     | that is still being sent. Unit N's walk ends   |          | specification, built into the RTL from the   | pauses inside units 0 and 2    |
|     | at cycle 0 and reconstruction takes a beat     |          | start. The chroma store and the copy-select  | and chroma_ready held low for  |
|     | every four cycles, so its output runs to cycle |          | bits have their own ownership. The next      | 3,000 cycles, and the unit     |
|     | 768. Unit N+1 loads its costs by about cycle   |          | unit's chroma waits until the last beat is   | order checks of every run      |
|     | 490 and writes its ancestor copy at 1.5 cycles |          | accepted, the next walk waits for it too,    |                                |
|     | a tile, overwriting tile 60 near cycle 580,    |          | and output starts only after the unit's end  |                                |
|     | which unit N reads near cycle 720. Output      |          | record.                                      |                                |
|     | could also start before unit N's own chroma    |          |                                              |                                |
|     | had arrived if the west port paused.           |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D1  | The outline was sized from the synthesized     | low      | The outline is sized from the synthesized    | floorplan check and sign-off   |
|     | cells, but the flops are swapped for scan      |          | area alone, and the floorplan check reports  | goals die_aspect and           |
|     | flops after the floorplan. 9,000 flops at      |          | the figure with scan flops beside it, two    | die_area_um2                   |
|     | 0.073 um2 more each add about 660 um2, which   |          | points higher. The die was frozen at 251.64  |                                |
|     | raises the starting utilization of a 241 by    |          | by 125.82 um from the two-lane netlist (row  |                                |
|     | 120 um core from 50% to about 52%.             |          | D8).                                         |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D2  | Macro pins sit on one long side. In a block of | low      | The staging and chroma groups are mirrored   | floorplan check (orientation,  |
|     | two abutted columns, 33 um wide, the second    |          | pairs of columns (MY and R0) that share a    | keep-outs) and bus plan check  |
|     | column's pins face away from the logic, toward |          | 10.8 um pin channel opening to the south,    |                                |
|     | the die edge, and its signal pins (552 in a    |          | each 44.2 um wide.                           |                                |
|     | chroma column of four) need a detour around    |          |                                              |                                |
|     | the block.                                     |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D3  | The period estimate counted about 8,300 reads  | low      | None needed. Bank traffic grows by about 4%, | run test=workload (ctu_cycles) |
|     | and 1,473 writes a unit. The node table gives  |          | and the measured period at two lanes, 6,558  |                                |
|     | 8,617 reads (6,496 child, 1,729 own, 392       |          | cycles, is 41% of the bound.                 |                                |
|     | chroma-cost) and 1,729 writes, because level 0 |          |                                              |                                |
|     | is decided too, about 4% more bank traffic.    |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D4  | The two east ports were called independent,    | low      | The interface states the coupling by unit    | runs test=random and run       |
|     | yet unit order couples them. Holding           |          | order and leaves the order free only between | test=chroma_hold               |
|     | tree_ready low stalls the walk and so the      |          | the last tree words of a unit and its        |                                |
|     | chroma of the same unit, and holding           |          | chroma.                                      |                                |
|     | chroma_ready low delays the next walk. A       |          |                                              |                                |
|     | testbench that waits for chroma while it holds |          |                                              |                                |
|     | tree_ready would hang.                         |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D5  | A header waits in the staging FIFO while the   | medium   | The interface states when a write applies. A | run test=regs                  |
|     | previous unit owns the banks, so a register    |          | write meant for unit k starts after the      |                                |
|     | write made just after unit k-1 is sent can     |          | first tree word of unit k-1, and the header  |                                |
|     | still reach unit k-1 when unit k-2 is being    |          | of unit k is held until its acknowledge.     |                                |
|     | decided.                                       |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D6  | The clk side's copy of the configuration has   | medium   | First met by a rule on the host, which sent  | run test=regs and the four-    |
|     | no reset, so that it survives a clk reset. At  |          | the first header only after the register     | state reset check with a       |
|     | power-on a source that sends a header in the   |          | port had answered. Replaced by the design's  | header from the first cycle    |
|     | first cycles after the resets end, before the  |          | own enable (row L2), and the rule is gone    |                                |
|     | defaults have crossed (about eight reg_clk     |          | from the interface.                          |                                |
|     | cycles), gets a unit decided with an unknown   |          |                                              |                                |
|     | configuration. It is unknown in a four-state   |          |                                              |                                |
|     | simulation and random in the gate-level runs   |          |                                              |                                |
|     | from random starts.                            |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D7  | The chroma rule said that tiles outside the    | low      | The specification and the interface state    | run test=edges (17 such tiles) |
|     | picture always take the children copy, since   |          | the output rule for the whole rectangle of a | and run test=random with       |
|     | no tree node covers them. A crossing node may  |          | flagged node, outside tiles included, as the | random3 (6)                    |
|     | choose a flagged split, such as a 16x8 node    |          | model and the RTL already did.               |                                |
|     | crossing the right edge at rem_w = 8 that      |          |                                              |                                |
|     | chooses EQTV, and its rectangle then covers    |          |                                              |                                |
|     | tiles outside the picture.                     |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| D8  | The lane count was set to two after the        | low      | The outline was sized again from the two-    | floorplan check and sign-off   |
|     | outline had been frozen from the four-lane     |          | lane netlist and frozen at RTL freeze at     | goal die_area_um2              |
|     | netlist. The synthesized cells fell from 7,790 |          | 251.64 by 125.82 um, 49.7% starting          |                                |
|     | to 6,443 um2, so the starting utilization of   |          | utilization, and the locked limits now hold  |                                |
|     | the 32,755 um2 core was 45.6%, or 47.6% with   |          | it (die_area_um2 at most 31,662).            |                                |
|     | scan flops, against 50%.                       |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| V1  | The mutants check simulates the RTL as Yosys   | high     | Worked around in node_walker.v. The write is | sign-off mutants check, 29 of  |
|     | writes it. There the write of one 24-bit       |          | a generate loop of six fixed slices, each    | 30 caught, whose run with no   |
|     | weighted-rate slice (next_rates[24*mul3_cand   |          | enabled by its candidate. The registers and  | mutant switched on now passes  |
|     | +: 24]), a part-select with a variable start,  |          | timing are unchanged.                        |                                |
|     | became a shift by a negative amount, which     |          |                                              |                                |
|     | Verilator 5.046 computed wrongly. With no      |          |                                              |                                |
|     | mutant switched on, the workload run failed at |          |                                              |                                |
|     | its first tree word (expected                  |          |                                              |                                |
|     | a001b000003fe9a6, seen a001b000005029f2), so   |          |                                              |                                |
|     | the check could not pass.                      |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S2  | Case 2 of the second review of the plan. The   | low      | None needed in the design: the ingress       | run test=edges, units 6 and 7: |
|     | specification keeps flagged splits legal on    |          | writes every chroma-cost record that a unit  | eight 16x8 crossing nodes      |
|     | crossing nodes, and the interface asks for an  |          | sends, crossing geometries included. A test  | choose a flagged split, with   |
|     | ancestor chroma-cost record for every crossing |          | was added (commit 30be45b): the edges pair   | the stale word different       |
|     | geometry, but no test showed that such a node  |          | of the Sarissa-PDE Verification Plan,        |                                |
|     | reads its own unit's chroma-cost word and not  |          | section 1.5.                                 |                                |
|     | the word that the previous unit left.          |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S3  | Case 3 of the second review. The clk side's    | medium   | Already handled: the configuration and       | run test=clk_reset (units      |
|     | copy of the configuration has no reset, so     |          | ENABLE survive a clk reset alone, as the     | after each reset decided with  |
|     | that it survives a clk reset alone, and the    |          | specification states, so every later unit is | the kept configuration and no  |
|     | review asked what configuration decides the    |          | decided with the configuration that the host | register write), run           |
|     | units after such a reset.                      |          | set. Covered by the tests of rows L2 and L3. | test=held_reset                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S4  | Case 4 of the second review. The 84 squares    | low      | None needed in the design: the ingress       | run test=shapes, units 5 and 6 |
|     | with two node words (64 of 8x8, 16 of 16x16, 4 |          | writes both words of each such square. A     |                                |
|     | of 32x32, QT allowed and not) need one cost    |          | test was added (commit 30be45b): the shapes  |                                |
|     | record for each word. A square whose second    |          | pair of the Sarissa-PDE Verification Plan,   |                                |
|     | word was not written would be decided with the |          | section 1.5, which an RTL copy that dropped  |                                |
|     | previous unit's cost, and no test showed it.   |          | one node write failed at unit 6, tree word   |                                |
|     |                                                |          | 0.                                           |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| L1  | The writer issues the next tree read only when | medium   | The claim is corrected in the specification, | run test=shapes prints         |
|     | the current node steps, about 5 cycles a node. |          | section 4.2, and in the lane-count record:   | DEEP_TREE_CYCLES 8675 (bench   |
|     | The workload's trees have 31 to 133 nodes, but |          | it holds for trees like the workload's. The  | commit e9a106a)                |
|     | back-to-back 511-node units take about 8,700   |          | walk is not overlapped: the next node's      |                                |
|     | cycles at two lanes, so the claim that two     |          | address depends on the decided word just     |                                |
|     | engines of two lanes cover 7680x4320 at 30 fps |          | read, so an overlap needs speculative reads  |                                |
|     | (8,170 cycles a unit) fails for deep trees.    |          | of both children (about 60 to 80 lines),     |                                |
|     | The scaled bound of 16,000 cycles holds.       |          | which would save about 384 cycles a deep     |                                |
|     |                                                |          | unit and still leave it above 8,170. Still   |                                |
|     |                                                |          | open, and listed in the README.              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| L2  | Power-on. cin_ready rises about 3 clk edges    | medium   | Fixed at the cause (commit d1e6624): the     | run test=regs (unit 0 offered  |
|     | after the resets end, but the defaults reach   |          | CONTROL register (0x0010) holds ENABLE,      | from the first cycle after the |
|     | the clk side's unreset copy about 50 clk       |          | reset to 0 with reg_clk and set by the host  | resets) and the four-state     |
|     | cycles later, so a header in the first ready   |          | after programming. It crosses with the       | reset check with a whole unit  |
|     | cycle is decided with an unknown               |          | configuration, its clk-side copy is cleared  | offered from the first cycle   |
|     | configuration. Only a host rule prevented it.  |          | by the synchronized reg_clk reset, and the   |                                |
|     |                                                |          | ingress takes no header while it is 0. The   |                                |
|     |                                                |          | host rule is gone from the interface (commit |                                |
|     |                                                |          | 29ec4fc).                                    |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| L3  | A reg_clk reset alone in mid-stream. Headers   | medium   | Fixed by the enable of row L2: the reset     | run test=reg_reset (unit 1     |
|     | taken while the host rewrites the registers    |          | clears ENABLE and its clk-side copy, so      | waits for ENABLE, unit (70,    |
|     | are decided with the defaults or a mix of old  |          | later headers wait until the host has        | 10) is decided in a 7680x4320  |
|     | and new values. Unit (70, 10) gets rem_w = 0   |          | programmed the registers again and set       | picture, STATUS counts 4 units |
|     | and one no-split root word, with no error      |          | ENABLE.                                      | and no error)                  |
|     | counted.                                       |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| L4  | The integration notes, the specification and   | medium   | Fixed (commits 006eaa6, 867b655, 06aa7f1,    | bus plan check and make doc-   |
|     | the bus plan described the abandoned 262.44 by |          | 8eb8864): the outline, pin and bump tables   | layout and make doc-tables on  |
|     | 131.22 um outline (west pins above the die, a  |          | are written from the routed DEF, the LEF     | the final database             |
|     | bump grid that was never analysed, bus spans   |          | abstract and the power sources that sign-off |                                |
|     | and slacks of an old revision), so the bus     |          | uses, and the bus plan tables from the       |                                |
|     | plan did not match the routed database of the  |          | routed database, by committed scripts. The   |                                |
|     | signed-off run.                                |          | station gates that were not built are gone   |                                |
|     |                                                |          | from the specification.                      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| L5  | One clk reset in mid-unit saturated the        | low      | Fixed (commits ed70af8, 6d82b72): the        | run test=clk_reset (a          |
|     | format-error count at 255, because the ingress |          | ingress counts one format error for each     | headerless tail of about 1,500 |
|     | counted each discarded record of the cut unit. |          | headerless run that it discards, and the     | records counts exactly one)    |
|     | The specification (section 6.3) counted only   |          | specification and interface say so.          |                                |
|     | the headerless end record.                     |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C1  | Three mutants of the sign-off draw survived    | low      | No test at the ports can show them under the | make mutant-proofs (fails      |
|     | with no better test: legality_unit.v line 146, |          | record rules (Sarissa-PDE Verification Plan, | while a survivor is unproved); |
|     | cost_banks.v line 70 and node_walker.v line    |          | section 1.4), and the sign-off check allows  | sign-off mutants, 29 of 30 and |
|     | 162.                                           |          | the testbench no internal signal, so no      | 18 of 20 caught                |
|     |                                                |          | better test was found. Each was given to the |                                |
|     |                                                |          | equivalence checker against the unmutated    |                                |
|     |                                                |          | RTL (make mutant-proofs, commit bf85a98):    |                                |
|     |                                                |          | the unmutated copy was proved in 17 s, and   |                                |
|     |                                                |          | all three survivors ended with no answer     |                                |
|     |                                                |          | after the 900 s budget. None is proved, so   |                                |
|     |                                                |          | all three stay open and listed.              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C2  | In shift mode the reset ports were bounded by  | low      | Fixed (commits e50343e, b0a7fd6): in shift   | sign-off timing in shift mode  |
|     | 1,000 ps into about 5,500 registers through    |          | the tester drives rst_n and reg_rst_n like   | at both corners                |
|     | the scan bypass, while the comment gave one    |          | the south pins, an input delay of 0 to 5,000 |                                |
|     | clk period, the shift clock is 10 ns and the   |          | ps against their own clock with hold         |                                |
|     | clock tree stage bounded them by the period.   |          | checked, in the mode SDC, the clock tree     |                                |
|     |                                                |          | stage and the sign-off port budgets alike.   |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C3  | The Makefile read tools/checks.mk, power.mk    | low      | Fixed (commit d79660f): a plain include, so  | make on a copy without         |
|     | and views.mk with -include, so a missing file  |          | a missing file stops make. Seen to stop make | tools/power.mk (stops: No rule |
|     | was skipped without a word and make signoff    |          | signoff with tools/power.mk removed.         | to make target)                |
|     | could leave checks out.                        |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| C4  | The routed picture in the README showed wires  | low      | Fixed (commit 006eaa6):                      | make doc-layout on the final   |
|     | only, and the floorplan could not be read from |          | scripts/unit_picture.py draws the placed     | database                       |
|     | it.                                            |          | layout with the standard cells coloured by   |                                |
|     |                                                |          | unit over the macros and the pin sides,      |                                |
|     |                                                |          | committed as doc/images/units.png.           |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| P1  | Row L1 was still open in release 1.0:          | medium   | Fixed in release 1.1 (commit 4fa63ef), from  | shapes run of the locked       |
|     | back-to-back units whose best tree has all 511 |          | a cycle trace of the period (walk run        | bench, held to 7,760 by make   |
|     | nodes took 8,675 cycles at two lanes, above    |          | record): the writer issues a node read every | signoff and CI (deep-tree      |
|     | the 8,170 that each of the encoder's two       |          | cycle on the guess that each node is a leaf, | check), run 12; extra bench    |
|     | engines has for 7680x4320 at 30 fps, so        |          | and a node with children cancels the reads   |                                |
|     | pictures split down to 4x4 dropped real time.  |          | behind it. Leaves cost one cycle and nodes   |                                |
|     |                                                |          | with children five. Deep-tree period 7,655   |                                |
|     |                                                |          | cycles, workload 6,354, 219 more cells at    |                                |
|     |                                                |          | synthesis. Outline, macros, pins, grid and   |                                |
|     |                                                |          | clocks are those of 1.0.                     |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| P2  | The bank macros' clock arrival against their   | low      | Measured (commit 92b4ae1): the clock report  | make clock-report on the run   |
|     | registers was measured on run 7 (about 50 ps   |          | gives each macro against the registers that  | 12 database, at SS and FF      |
|     | late) and not on the released database.        |          | launch into it and capture from it. On run   | (walk run record, section 5)   |
|     |                                                |          | 12 the banks are clocked 42 to 49 ps after   |                                |
|     |                                                |          | their launch registers at SS and 25 to 32 ps |                                |
|     |                                                |          | at FF. That gives the paths into them more   |                                |
|     |                                                |          | setup time (worst 144.6 ps at SS) and less   |                                |
|     |                                                |          | hold (worst 27.1 ps at FF), and the paths    |                                |
|     |                                                |          | out of them the reverse. Every macro path    |                                |
|     |                                                |          | keeps at least 130 ps of setup at SS and 22  |                                |
|     |                                                |          | ps of hold at FF, so the skew was left as    |                                |
|     |                                                |          | the tree builds it.                          |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| P3  | The mutant proofs decided nothing: the control | low      | Fixed in setup, survivors still open         | make mutant-bounded (fails on  |
|     | mutant 3, which the bench catches, was also    |          | (commits e515006, ad0bf48): make             | 101), make mutant-proofs       |
|     | undecided after 900 s, so the proof setup as   |          | mutant-bounded unrolls the unmutated RTL and | (fails, 21 and 96 unproved);   |
|     | run could not show a sequential difference.    |          | each mutant copy together from both resets,  | verification plan, section 1.4 |
|     |                                                |          | every input free but scan, one clk cycle a   |                                |
|     |                                                |          | frame, as the equivalence checker has no     |                                |
|     |                                                |          | bounded mode. The new control, mutant 94     |                                |
|     |                                                |          | (idle run), is found different at cycle 14   |                                |
|     |                                                |          | (reg_rdata[0]) in 20 s. Mutant 3 needs a     |                                |
|     |                                                |          | decided unit, about 1,900 cycles, beyond     |                                |
|     |                                                |          | reach. Survivors 21 and 96 show no           |                                |
|     |                                                |          | difference up to 40 cycles after the resets, |                                |
|     |                                                |          | which proves nothing. Survivor 101 differs   |                                |
|     |                                                |          | at cycle 25 only in chroma_data while        |                                |
|     |                                                |          | chroma_valid is low, and the extra bench     |                                |
|     |                                                |          | catches it.                                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| P4  | The layout has no spare cells, so a later fix  | low      | Not in release 1.1, as the review asked.     | row Q3                         |
|     | would need a full base-layer change.           |          | Fixed in release 1.2 by row Q3.              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| T1  | The locked runs never use the writer's restart | medium   | Fixed (commits 9974efd, 0574d5a): the extra  | make extra-bench, make         |
|     | register or its queue accounting under         |          | bench holds the bench's own tree sink low in | extra-bench-faults             |
|     | back-pressure. Three faulty writers pass every |          | bursts during deep and edge trees and counts | (verification plan, section    |
|     | locked run: the restart address lost (random2  |          | the restarts (234 in its shapes run), and    | 1.6)                           |
|     | with tree_ready high 30% of cycles then gives  |          | make extra-bench-faults shows that all three |                                |
|     | wrong words), a held restart issued without a  |          | faulty writers fail it.                      |                                |
|     | free place, and a restart always issued at     |          |                                              |                                |
|     | once (both overflow the queue with tree_ready  |          |                                              |                                |
|     | high 5 cycles in 40).                          |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| T2  | The interface used the end of the tree walk    | low      | Fixed (commit 1ebb069): the interface gives  | documents; extra bench runs    |
|     | for three events that release 1.1 separates.   |          | the header, chroma-order and STATUS rules by | under stalls                   |
|     | With tree_ready high 10% of cycles the next    |          | what the ports show.                         |                                |
|     | unit's header is taken while up to nine tree   |          |                                              |                                |
|     | words of the unit before are unsent, and       |          |                                              |                                |
|     | chroma and the STATUS count follow only the    |          |                                              |                                |
|     | last word.                                     |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| T3  | The specification's opening paragraph kept the | low      | Fixed (commit 1ebb069 and the walk run       | documents                      |
|     | 1.0 workload period, section 4.2 cited run 12  |          | record).                                     |                                |
|     | before its record existed, and the queue's     |          |                                              |                                |
|     | place count included the port register.        |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Q1  | The ID register read 0x5350_0102 in both 1.0   | medium   | Fixed in release 1.2 (commit dedc385, the    | bench ID check at 0x5350_20 in |
|     | and 1.1, although 1.1 changed what the tree    |          | only RTL change): the version byte is a base | every run; make                |
|     | port shows (row T2), so driver software could  |          | revision of 2 set in the RTL above a metal   | revision-check,                |
|     | not tell which rules apply, and the version    |          | revision of four bits, each driven by a tie  | revision-check-bad and         |
|     | was a constant folded into the read logic that |          | cell that synthesis keeps and the floorplan  | revision-check-restrap; runs   |
|     | no change of metal could set.                  |          | fixes beside the register block, with a      | 14 and 17                      |
|     |                                                |          | spare tie of the other level next to it.     |                                |
|     |                                                |          | Release 1.2 reads 0x5350_2002. The interface |                                |
|     |                                                |          | gives the release table.                     |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Q2  | The worst hold at FF, +6.7 ps in both modes,   | medium   | Fixed in release 1.2: the report's figures   | make memory-hold and           |
|     | ran from a west port register through one      |          | had come from a database that run 12 rebuilt | memory-hold-bad, runs 14 and   |
|     | inverter into a staging macro, against a 50 ps |          | before it signed off, and the layout tool's  | 17                             |
|     | hold time of a typical-only model, while the   |          | extraction read 3 ps better than sign-off's  |                                |
|     | clock report gave +22.2 ps as the worst hold   |          | (release 1.2 run record, section 2). The     |                                |
|     | into any macro and row P2 rested on it.        |          | report now runs in OpenROAD on the routed    |                                |
|     |                                                |          | DEF in both modes under make signoff, and    |                                |
|     |                                                |          | the flow repairs paths into the macros       |                                |
|     |                                                |          | against 20 ps more hold uncertainty. Worst   |                                |
|     |                                                |          | hold into a macro 27.1 ps at FF in both      |                                |
|     |                                                |          | modes, by the report and by sign-off. The    |                                |
|     |                                                |          | figures of row P2 are corrected in the walk  |                                |
|     |                                                |          | run record.                                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Q3  | Row P4 stood: no spare cells, so a late fix    | medium   | Fixed in release 1.2: 70 groups of 14 RVT    | make spares-check,             |
|     | needed every mask again, and no record of the  |          | spares placed fixed before placement, every  | spares-check-bad, base-layers, |
|     | base layers could show that a later change     |          | cell within 25 um of a full group, 1.56% of  | base-layers-bad; runs 14 and   |
|     | touched metal alone.                           |          | the cell area; the digest of the 43 layers   | 17                             |
|     |                                                |          | up to M1 is committed and a clean build must |                                |
|     |                                                |          | reproduce it. Eleven groups stand in pin     |                                |
|     |                                                |          | channels that no group outside reaches.      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| U1  | make signoff from a shell that had not set     | low      | Fixed in release 1.2.1 (commit 623e16e): the | run 19, make signoff from a    |
|     | FLOW_HOME stopped at synthesis with a Tcl      |          | Makefile takes FLOW_HOME and PDK_ROOT from   | clean clone in a shell without |
|     | error (env(FLOW_HOME) unread in the synthesis  |          | the environment or defaults them to the      | FLOW_HOME; FLOW_HOME set to a  |
|     | script), and the README's build section did    |          | installed places, exports them, and stops    | folder without a Makefile      |
|     | not say that it was needed.                    |          | with a plain message when the flow folder    | stops with the message         |
|     |                                                |          | holds no Makefile. The README lists what the |                                |
|     |                                                |          | environment needs.                           |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| U2  | The spare check judged reach against full      | low      | Fixed in release 1.2.1: with the change's    | make spares-check on the       |
|     | groups only. A change that takes cells from    |          | list of taken spares, the check reports the  | change: 29.62 um in run 18     |
|     | the groups by the register block leaves them   |          | farthest placed cell from a group that is    |                                |
|     | no longer full, and nothing said how far a     |          | still full, as a figure for the next change. |                                |
|     | second change would have to reach.             |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| U3  | The procedure for a metal-only change kept an  | medium   | Fixed in release 1.2.1: rtl/ holds the       | make base-def, base-rtl-bad,   |
|     | RTL change as a patch applied to a copy, so    |          | function of the change; the base is built    | base-def-bad; sign-off equiv   |
|     | the delivered RTL would not be what the routed |          | from rtl/ and the constraints with the       | and rtl on the change; release |
|     | netlist of a change implements, and the claim  |          | change's patches taken out, each held to a   | run of 1.2.1, run 19           |
|     | that a rebuilt routed DEF equals run 14's      |          | committed digest of release 1.2's files, and |                                |
|     | rested on files outside the repository.        |          | its routed DEF to a committed digest of run  |                                |
|     |                                                |          | 14's.                                        |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| U4  | Spare flops were kept out of the scan chains   | medium   | Fixed in release 1.2.1: each flop that the   | scan shift and capture         |
|     | and the scan shift check left them out of its  |          | change takes joins a leaf net of its clock   | simulations of the change;     |
|     | full-scan rule by name, so a change that took  |          | and is spliced into a chain of that clock by | a scan shift check that fails  |
|     | a spare flop as a register would leave it      |          | metal; the full-scan rule leaves out only    | on a taken flop left out of    |
|     | unscanned, unseen by the rule.                 |          | the untaken spares.                          | its chain; run 18              |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| W1  | The frozen check of release 1.2.1 counts one   | low      | Run with -v (run 21): its three items pass   | frozen check of the change     |
|     | added cell on a change that adds none. The DEF |          | with 0 changes, it gives no note and names   | with -v, run 21; README        |
|     | component lists agree, and so do the two       |          | no cell. The README states the figure as the |                                |
|     | netlists that the check writes, so neither     |          | check's count beside both comparisons: its   |                                |
|     | comparison shows where the count comes from.   |          | own dumps of the 142,759 DEF components are  |                                |
|     |                                                |          | equal byte for byte, and its start and final |                                |
|     |                                                |          | netlists hold the same 133,258 instances by  |                                |
|     |                                                |          | name and master.                             |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| W2  | The bench compared the ID with a constant in   | medium   | Fixed (commit 0ed542a): every bench run      | bench passing at 0x5350_2102;  |
|     | its source (version 0x21), so every new base   |          | takes +expected_id from design.json and the  | make bench-id-bad: every run   |
|     | had to edit the bench, and a bench held fixed  |          | ID must equal it in all 32 bits; a run       | fails at 0x5350_2002, at       |
|     | for a faster grade would fail on a correct ID. |          | without it fails. The regs run also takes    | 0x5350_2103, without the       |
|     |                                                |          | the count lag that its clear checks assumed. | plusarg and on a three-lane    |
|     |                                                |          |                                              | RTL                            |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X1  | The plan's change 1 timed the tree queue by    | high     | Fixed in release 1.3: the tree port takes    | port comparison with 1.2.1, 12 |
|     | the registered ready. When a word reaches the  |          | its words from an output stage (port         | runs, failing on one inserted  |
|     | empty east port during a stall and the ready   |          | register and skid) that the queue refills    | bubble and one repeated word;  |
|     | then rises, the port sends that word on the    |          | from the stage's own registered occupancy;   | output stage bench, 7 faulty   |
|     | raw ready while the queue still sees a         |          | tree_ready drives only the stage's load      | copies failing; run 41         |
|     | registered 0: either a bubble that 1.2.1 does  |          | enables and the queue count follows the      |                                |
|     | not show, or the queue head loaded again and a |          | occupancy. The chroma port keeps the logic   |                                |
|     | word sent twice.                               |          | of 1.2.1, whose ready reaches no adder.      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X2  | The plan's change 2 clocks the east port       | medium   | Fixed in release 1.3: one BUFx2 of RVT       | sign-off timing and clock      |
|     | registers about 45 ps later. The same          |          | between their leaf nets and clock pins,      | checks of runs 39 and 41       |
|     | registers launch the east outputs, which keep  |          | chosen from both budgets and the FF hold; in |                                |
|     | their 333 ps budget (+35.6 ps at 833 ps on     |          | run 39 the 16 chroma accept counters behind  |                                |
|     | 1.2.1's layout, run 22, about -9 ps after the  |          | one buffer broke sign-off's port skew bound  |                                |
|     | move), and the short paths into them lose hold |          | (44.7 ps against 41.65 ps), so the closing   |                                |
|     | margin at FF (+5.7 ps at worst).               |          | stage gives the buffer of a leaf with 15 or  |                                |
|     |                                                |          | more clock pins a BUFx4. Run 41: east        |                                |
|     |                                                |          | readies +44.9 ps, east outputs +79.6 ps at   |                                |
|     |                                                |          | SS, port skew 41.3 ps, hold +6.9 ps at FF in |                                |
|     |                                                |          | both modes.                                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X3  | cin_valid into the west port's clock-gate      | medium   | Fixed in release 1.3: the gate opens on the  | sign-off timing of the west    |
|     | enable reads +1.3 ps at 833 ps (run 22) and    |          | registered cin_ready, the port registers     | class, run 41; idle power      |
|     | +16.2 ps in trial 25, because the gate's clock |          | take cin_data at every edge it passes, and   | check                          |
|     | pin sits early in the tree while the input     |          | only port_valid reads cin_valid. An enable   |                                |
|     | budget counts from the mean arrival.           |          | mux put cin_valid behind the hold buffers of |                                |
|     |                                                |          | cin_data (+26.5 ps, run 29), so it was taken |                                |
|     |                                                |          | out (+54.4 ps, run 30). Run 41: west class   |                                |
|     |                                                |          | +83.6 ps; idle 11.83 % of full load, with    |                                |
|     |                                                |          | the 264 port registers clocked while         |                                |
|     |                                                |          | cin_ready is high.                           |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X4  | Section 10.3 of the plan halved the room kept  | medium   | Bar set in the specification, section 10.3:  | whole sign-off of runs 39, 41, |
|     | for a metal change to +25 ps, which carries    |          | setup at least +45 ps at SS in func. Open in | 51 and release run 52          |
|     | one spare gate (16 to 18.5 ps at SS); a two-   |          | release 1.3: run 41 gave +44.9 ps, 0.1 ps    |                                |
|     | gate fix with its reroute and the wire to a    |          | short in the east readies after three        |                                |
|     | group 25 um away needs about 45 ps.            |          | attempts on the east clock buffer. Met in    |                                |
|     |                                                |          | release 1.4 at the cause (row Y1): run 51    |                                |
|     |                                                |          | gives +51.3 ps in the readies, the worst     |                                |
|     |                                                |          | class.                                       |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X5  | The repair margin rested on one calibration    | medium   | Fixed: run 32 was routed in detail at 833 ps | run 32 (sign-off timing        |
|     | point from release 1.2 at 1,000 ps (the        |          | and timed by sign-off's timing group: +30.2  | group), run 41                 |
|     | estimate 42 ps below sign-off), and no 833 ps  |          | ps against +28.3 ps by the flow's final      |                                |
|     | trial was routed in detail.                    |          | report, and the own estimate on sign-off's   |                                |
|     |                                                |          | extraction within 0.6 ps by class. The       |                                |
|     |                                                |          | margin stayed 35 ps, and the closing stage   |                                |
|     |                                                |          | takes the remaining classes to the bar.      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X6  | The bench runs clk at 1.0 ns unless a run      | medium   | Fixed: every bench run of release 1.3        | 12 bench runs at 0.833 ns,     |
|     | passes +period_ns, so the crossings would see  |          | carries +period_ns=0.833 and                 | power and idle from that       |
|     | a clk to reg_clk ratio of 10, not 12, and the  |          | +expected_id=53503002. The bench rounds the  | workload, run 41               |
|     | workload's activity for power would be read    |          | half period to 1 ps, so the runs run at      |                                |
|     | over a 1 ns clock.                             |          | 0.834 ns (listed in the verification plan,   |                                |
|     |                                                |          | section 6).                                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| X7  | While the bench is locked, the release commits | low      | Fixed in the README and the specification,   | lock check of each release     |
|     | of 1.2.1 (dd036dd), 1.2, 1.1 and 1.0 fail the  |          | section 10.6: release 1.2.1 is built from    | commit, run 37; clean build of |
|     | lock check on the bench file, since their      |          | commit 0e26562, and the README says how each | 0e26562, run 40                |
|     | bench holds the ID in its source; the plan     |          | earlier release is built and that its lock   |                                |
|     | named dd036dd as the way to build 1.2.1.       |          | check fails.                                 |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Y1  | The open setup row of release 1.3 (east        | medium   | Release 1.4 works at the cause. Gates on the | sign-off timing of the readies |
|     | readies +44.9 ps against +45 ps) rests on      |          | east port data registers (run 47) put the    | class, runs 49 and 51; port    |
|     | three attempts that are one idea, the size of  |          | ready into a gate enable whose clock pin     | comparison with release 1.3,   |
|     | the east clock buffer. The cause is untouched: |          | stood 146 ps before the mean arrival, and    | 12 runs                        |
|     | chroma_ready reaches about 145 register inputs |          | were dropped. The chroma counters and        |                                |
|     | through the load condition.                    |          | controls take the ready as the last select   |                                |
|     |                                                |          | of loads made from registers, the east clock |                                |
|     |                                                |          | delay is off so the ready paths need no hold |                                |
|     |                                                |          | buffers, and the ready ports take an SLVT    |                                |
|     |                                                |          | buffer. Run 51: the readies class at +50.2   |                                |
|     |                                                |          | ps at SS, the worst class of the block, and  |                                |
|     |                                                |          | row X4's +45 ps bar is met.                  |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Y2  | The east clock delay held the 16 chroma accept | medium   | The delay is taken off in release 1.4. Run   | sign-off clock check, port     |
|     | counters 41.3 ps after the mean arrival, 0.35  |          | 51: the worst port register of clk stands    | skew item, run 51              |
|     | ps inside sign-off's bound of 41.65 ps. Any    |          | 13.3 ps from the mean at SS (10.2 ps at TT,  |                                |
|     | later clock change can fail sign-off's clock   |          | 8.8 ps at FF), 28 ps inside the bound.       |                                |
|     | check, as run 39 did.                          |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Y3  | README and specification section 10.5 credit   | low      | Fixed: specification section 11.1 and the    | power tables of run 51         |
|     | the rise of idle power (0.599 to 1.590 mW at   |          | power datasheet split the rise by component  |                                |
|     | SS) to the west port registers alone; the      |          | (leakage +0.410 mW, 41 %). The Vt recovery   |                                |
|     | datasheet shows leakage rising from 0.22 to    |          | stage recovers the leakage. Run 50: leakage  |                                |
|     | 0.629 mW with SLVT from 2.37 % to 11.30 %,     |          | at SS 0.279 mW at idle and 0.245 mW at full  |                                |
|     | about 40 % of the rise.                        |          | load (0.629 and 0.570 mW in release 1.3),    |                                |
|     |                                                |          | SLVT 2.70 %.                                 |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Y4  | Power datasheet section 1 said that the clock  | low      | Fixed: section 1 states the clock of the     | reading of the datasheet       |
|     | runs at 1.0 GHz in both bench runs, while the  |          | bench runs, 0.833 ns.                        |                                |
|     | tables were measured at 833 ps.                |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Z1  | The floorplan check holds the starting         | high     | Fixed: specification section 11.5 counts     | floorplan check on the placed  |
|     | utilization to 51 %, and release 1.3 stood     |          | every change at the check's areas on the     | layout of runs 47 and 51       |
|     | about 11 um2 under it; leaf gates, counter     |          | synthesis. The station gates and port gates  |                                |
|     | registers or a skid, and station gates had to  |          | take the place of enable muxes, so synthesis |                                |
|     | fit.                                           |          | fell from 14,871.6 to 14,642.6 um2 with the  |                                |
|     |                                                |          | macros, and the spares grew to 104 groups.   |                                |
|     |                                                |          | The floorplan check of run 51 gives 50.3 %   |                                |
|     |                                                |          | with 191.2 um2 of spares, under the 51 %     |                                |
|     |                                                |          | ceiling.                                     |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Z2  | Leaf gates on the 256 west registers were      | high     | The trial of run 44 found that sign-off's    | run 44; sign-off timing of the |
|     | taken to move the mean arrival of the 477 port |          | mean counts all 8,603 registers of clk, so   | west, readies and east output  |
|     | registers 18 to 30 ps later, and the east      |          | the west registers move it by about 3 % of   | classes and the port skew      |
|     | readies with it; gates one level up put        |          | their shift; the 16 leaf gates moved it by   | item, run 51                   |
|     | cin_valid against an early enable.             |          | -4.6 ps through the tree builder's balance.  |                                |
|     |                                                |          | The gates stand at the leaves (specification |                                |
|     |                                                |          | section 11.4). Run 51: west port class +76.9 |                                |
|     |                                                |          | ps at SS, readies +51.3 ps, east outputs     |                                |
|     |                                                |          | +93.8 ps, port skew 13.3 ps.                 |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Z3  | A skid at the chroma port changes the port's   | medium   | Fixed: no skid. The drop and re-read stay,   | port comparison with release   |
|     | cycles under back-pressure, since release 1.3  |          | and the ready selects between loads prepared | 1.3, 12 runs, and its bubble   |
|     | drops a beat that meets a full port and reads  |          | from registers. The expected gain was set    | and repeat copies failing      |
|     | it again; runs random1 to random3 would fail   |          | from run 41's path.                          |                                |
|     | the port comparison.                           |          |                                              |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Z4  | Idle at most 0.76 mW and full load at most     | medium   | Targets of 0.90 and 12.8 mW at SS            | power tables of run 51; runs   |
|     | 12.4 mW could not be reached with +45 ps in    |          | (specification section 11.2), with 0.76 and  | 44 and 45                      |
|     | every class.                                   |          | 12.4 mW kept as the estimates the results    |                                |
|     |                                                |          | are set against. Run 50: 0.840 mW at idle    |                                |
|     |                                                |          | and 10.370 mW at full load at SS (8.10 %, TT |                                |
|     |                                                |          | 5.40 %), both targets met, and idle above    |                                |
|     |                                                |          | the 0.76 mW estimate.                        |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F1  | The recovery stage protected only hold paths   | high     | Fixed: the nets in the fan-in of every macro | the stage's FF hold check and  |
|     | under 15 ps at FF, while SRAM inputs need 20   |          | input under 40 ps keep their cells, and the  | the memory hold check, run 51  |
|     | ps: an input at +21.0 ps could lose 1.64 ps    |          | stage's hold check fails below 25 ps or on   |                                |
|     | through a swap.                                |          | any loss at a macro input.                   |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F2  | The stage kept only the cells on the worst     | medium   | Fixed: every cell with a pin on a net of the | sign-off timing by class, run  |
|     | setup path of an endpoint under the bar; a     |          | worst setup path of an endpoint under the    | 51                             |
|     | side input's slew took the readies from +44.9  |          | bar keeps its master, and sign-off times     |                                |
|     | to +44.8 ps in run 45.                         |          | every class.                                 |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F3  | The idle target had no margin by the plan's    | medium   | The plan was corrected (specification        | power tables of run 51         |
|     | own figures, and the cost of the new gates and |          | section 11.7), and idle power is read on the |                                |
|     | the smaller gain of a stage that keeps more    |          | release layout by change. Run 50: 0.840 mW   |                                |
|     | cells were not counted.                        |          | at idle, 0.06 mW under the target.           |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F4  | Without the east clock delay the ready paths   | medium   | Run 47 and run 49 needed no hold buffer on   | sign-off hold at FF in both    |
|     | were taken to need no hold buffers, which the  |          | any ready path at FF, and the closing stage  | modes, runs 49 and 51          |
|     | plan's figures did not show.                   |          | found none to take off. Hold at FF in run 51 |                                |
|     |                                                |          | is +9.2 ps in both modes.                    |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F5  | The station gate count was not tied to the     | low      | Fixed: two lanes, eight station gates;       | synthesis of the RTL with and  |
|     | lane count, and change c gave -210 um2 where   |          | -247.8 um2 is the synthesis figure and -210  | without the gates              |
|     | the area table gave -247.8 um2.                |          | um2 the activity estimate.                   |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F6  | The leaf gates leave the tree above them       | low      | Counted in the measured clock-network power  | power tables of run 51         |
|     | running in cycles of back-pressure, which the  |          | at full load. Run 51: clock network 2.606 mW |                                |
|     | full-load estimate left out.                   |          | at full load, against 3.123 mW in release    |                                |
|     |                                                |          | 1.3.                                         |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F7  | Release 1.3 was named by two commits, 74df3be  | low      | Fixed: 82d7d0e is 74df3be with the sign-off  | git diff of the two commits    |
|     | for the trials and 82d7d0e for the comparison  |          | figures of run 41 added, so their design     |                                |
|     | and the clean build.                           |          | inputs are equal (specification section      |                                |
|     |                                                |          | 11.7).                                       |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+
| F8  | A swap to RVT weakens a driver and can break a | low      | Judged by sign-off's electrical check on the | sign-off electrical, run 51    |
|     | slew or capacitance limit that the setup and   |          | release layout. Run 51: the electrical check |                                |
|     | hold checks of the stage do not see.           |          | passes.                                      |                                |
+-----+------------------------------------------------+----------+----------------------------------------------+--------------------------------+




Every fix is part of the Sarissa-PDE Specification and the Sarissa-PDE
Interface. Rows D1 and D2 change the floorplan of the plan, row D3
changes only the period estimate, and rows D4 and D5 add rules to the
interface without changing the design. Row D6 was first met by a rule on
the host and is now met by the design (row L2). Row D7 corrects the
documents alone, and row V1 changes how one register write is coded, not
what it does.

Rows L2, L3 and L5 are the only RTL changes after RTL freeze, and each
takes its reason from the review of the two-lane change. Rows S2 to S4
and C2 to C4 changed tests, constraints, the build or the documents.
Row L1 was left open in release 1.0 and is closed by row P1 in release
1.1, whose RTL change (the tree walk in ``output_writer.v`` alone) takes
its reason from that row. The review of the walk change found no
functional fault. It checked the read pipeline and the cancellation of
reads, the two copies of the walk stack, the queue accounting under
tree-port back-pressure of many patterns, nodes at the picture edges and
pictures smaller than a unit, a tree of one node, the early bank release
against the next header, clk resets during the walk with a header in the
first cycle after, the chroma start and the commit pulses, the stack
depth and the writer's clock gates, and found them sound. Rows C1 and P3
are open as given in their rows, and row P4 is closed by row Q3 in
release 1.2. Row Q1 is the only RTL change of release 1.2 and lifted RTL
freeze for the version field alone. The figures of row P2 came from the
database that row Q2 found stale, and the walk run record gives them
again from the signed-off database.
