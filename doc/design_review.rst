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
review. Row S1 comes from a second review of the plan. Rows D1 to D6
were found while the specification was written, by working the area, the
floorplan, the bank traffic, the ownership rules and the resets through
concrete cases. Rows D7 and D8 were found when the documents were checked
against the design as built, and row V1 during verification.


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
|     | (768 cycles), the 511-node tree walk, bank     |          | bus, the decision starts at the end of the   | and run test=shapes (511-node  |
|     | conflicts (about 3.3 free banks a cycle at     |          | cost phase, lanes read in any order that     | tree)                          |
|     | four lanes) and the single-port staging FIFO.  |          | finds a free bank, the walk is pipelined and |                                |
|     |                                                |          | the FIFO drains four records a cycle. The    |                                |
|     |                                                |          | plan estimated about 4,000 cycles at four    |                                |
|     |                                                |          | lanes. The workload run measured 4,202 at    |                                |
|     |                                                |          | four lanes and 6,558 at the two lanes built. |                                |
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
|     | cells, but the flops are swapped for scan      |          | area alone, and the floorplan check reports  | goal die_aspect                |
|     | flops after the floorplan. 9,000 flops at      |          | the figure with scan flops beside it, two    |                                |
|     | 0.073 um2 more each add about 660 um2, which   |          | points higher. The die was frozen at 262.44  |                                |
|     | raises the starting utilization of a 241 by    |          | by 131.22 um from the four-lane netlist.     |                                |
|     | 120 um core from 50% to about 52%.             |          |                                              |                                |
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
| D6  | The clk side's copy of the configuration has   | medium   | The interface requires the host to send the  | every testbench run, which     |
|     | no reset, so that it survives a clk reset. At  |          | first header only after the register port    | reads ID before it sends a     |
|     | power-on a source that sends a header in the   |          | has answered a request, which it does only   | record, on RTL and on netlists |
|     | first cycles after the resets end, before the  |          | once the defaults have crossed. Holding      | from random starts             |
|     | defaults have crossed (about eight reg_clk     |          | cin_ready low until the first capture would  |                                |
|     | cycles), gets a unit decided with an unknown   |          | remove the rule from the host.               |                                |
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
| D8  | The lane count was set to two after the        | low      | None so far. The outline stays as frozen,    | floorplan check                |
|     | outline had been frozen from the four-lane     |          | and the floorplan check accepts the figure   |                                |
|     | netlist. The synthesized cells fell from 7,790 |          | within its five points.                      |                                |
|     | to 6,443 um2, so the starting utilization of   |          |                                              |                                |
|     | the 32,755 um2 core is 45.6%, or 47.6% with    |          |                                              |                                |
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


Every fix is part of the Sarissa-PDE Specification and the Sarissa-PDE
Interface. Rows D1 and D2 change the floorplan of the plan, row D3
changes only the period estimate, and rows D4, D5 and D6 add rules to the
interface without changing the design. Row D6 is met by a rule on the
host, because the design keeps the configuration through a clk reset.
Row D7 corrects the documents alone, row D8 is left open with its
figure, and row V1 changes how one register write is coded, not what it
does.
