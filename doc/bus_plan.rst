.. ==========================================================================
.. bus_plan.rst
.. Long buses of Sarissa-PDE, their stations and layers
.. ==========================================================================

=====================
Sarissa-PDE Bus Plan
=====================

Data enters Sarissa-PDE at the west edge and leaves at the east edge, and
the cost banks stand in a row in the middle of the north half, so several
buses run over a large part of the 251.64 um width of the die. Every bus
longer than 100 um is listed here with the pipeline registers (stations)
that the RTL puts on it. The stations agree with the two fixed latencies
of the Sarissa-PDE Specification, section 4. Spans, slacks and layers are
not typed into this document. The bus plan check measures them on the
routed database and writes the tables of section 4, and each table gives
the hash of the DEF and the checkout that measured it. The tables of
this release were measured on the routed database of run 41 (commit
74df3be), the sign-off run of release 1.3, with clk at 833 ps, where the
check passed on all 17 buses. The tree output now starts at the output stage's port
register (``u_output_writer.u_tree_stage.port_data``).


--------------------------------------------------------------------------
1  Buses
--------------------------------------------------------------------------

A bus runs from a driver register group to a load, which is a register
group, a macro or a port. Its stations are the registers between the
two. The widths count the bits that the bus carries, so the lane buses
are given per lane. Appendix A defines every bus by its stages, and the
bus plan check reads it from there.

Three buses start at a register that is not the obvious driver. The lane
read data leaves the macro through the read-data register next to it
(``bank_data``), which is where the bus starts, and the tree read data
starts at the same register. The configuration starts at the copy that
the crossing receives, and its station is the active copy, which is
loaded when a unit header is taken.

The configuration, level rates, job descriptors, descriptor look-up,
west input, chroma output, chroma read address and rate multiply can come
out shorter than 100 um on a layout. They stay in the plan because the
floorplan bounds none of them. In runs 14 and 18 the configuration,
level rates, descriptor look-up, chroma output and rate multiply came
out under 100 um. The chroma read address is the writer's beat address into the
chroma macros, and the rate multiply is a stage of the walker's rate
multiplier. Both first came out over 100 um in run 9, after the RTL
changes of the closure review moved the placement, and neither has a
station.


--------------------------------------------------------------------------
2  Stations against the latencies
--------------------------------------------------------------------------

2.1  Child-to-parent loop
=========================

The loop runs from the cycle in which a lane is granted the last child
read of a node (cycle 0) to the cycle in which the parent word can be
read again, at most 10 cycles later. The registers of ``cost_lane`` and
``cost_banks`` on that path are given below, one a cycle, with the bus
that each one drives.

=====  =============================================  ==========  ===================
Cycle  Register at the end of the cycle               Unit        Drives
=====  =============================================  ==========  ===================
0      ``rd_addr``, the address station               lane        lane read address
1      macro read, address captured                   cost bank
2      ``bank_data``, read data next to the macro     cost bank   lane read data
3      ``rd_data``, the read-data station             cost banks
4      ``read_cost0``, ``read_cost1``                 lane
5      ``acc0``, ``acc1``, accumulate                 lane
6      ``pair0_key`` to ``pair2_key``, first compare  lane
7      ``decided_word``, second compare               lane        lane write
8      ``wr_addr``, ``wr_data``, the write station    lane
9      macro write                                    cost bank
=====  =============================================  ==========  ===================

The ten register edges of the table make up the bound of 10 cycles of
the Sarissa-PDE Specification, section 4.3, with none to spare. A read
granted in cycle 9 reaches the macro at the end of cycle 10, after the
write, and returns the parent word. The lane assertion checks that the
decided word enters the write station 9 cycles after the last grant. The
lane read address, lane read data and lane write buses each hold one
station (appendix A), and a second station on any of them would break
the bound. The weighted rates are loaded into the accumulators when a
job starts, so the loop has no rate-add stage, and the lane takes its own
read-data register instead (cycle 4), which keeps the wire from the
banks off the adder path.

2.2  West record to bank
========================

A cost record accepted at the west port in cycle 0 passes the registers
below. The ingress assertion checks the bound of 5 cycles.

=====  ===========================================  ===============
Cycle  Register at the end of the cycle             Drives
=====  ===========================================  ===============
0      ``g_port[*].data``, the port register        beat queue
1      ``g_entry[*].data``, the beat queue          record bus
2      ``station_data``, the station                record bus
3      bank write
=====  ===========================================  ===============

A beat whose records take a second cycle at the head of the queue reaches
the station one cycle later, so the write lands at the end of cycle 3 or
4, within the 5 cycles. Records that wait in the staging FIFO or for a
bank conflict are not bound.

2.3  Tree read
==============

The tree read address and tree read data buses serve the writer's walk,
which runs only while no unit is decided, so they never meet the lanes
at a bank. In release 1.1 the writer issues the next node read in every
cycle in which its queue has a place, ahead in pre-order on the guess
that the node just issued is a leaf (Sarissa-PDE Specification, section
3.2). A node that returns with children cancels the reads issued after
it, and the walk goes on from its first child. The two buses therefore
carry up to one read a cycle during the walk, where release 1.0 carried
one read every five cycles.

Each of the two buses holds one station (``tree_addr`` and
``tree_rd_data``), and a node read takes five cycles from issue to use.
Each node with children costs those five cycles, so a second station on
either bus would add about 255 cycles to the walk of the deepest tree. Its
period of 7,655 cycles a unit in runs 14 and 18 leaves only 105 cycles
to the release's limit of 7,760 (Sarissa-PDE Specification, section 4.2).


--------------------------------------------------------------------------
3  Layers
--------------------------------------------------------------------------

The plan put the long buses on M4 to M7, and the chroma records and the
tree read on M6 and M7. The router takes layers by congestion and has no
layer range for single nets, so these layers are not held, and every row
of appendix A allows M2 to M7. A bus that the router takes above M7 or
onto M1 for a segment of 10 um or more fails the check. The planned
upper layers would hold only if the routing steps gave these nets a
layer range.


--------------------------------------------------------------------------
4  Figures on the routed layout
--------------------------------------------------------------------------

The bus plan check reads the routed DEF, extracts its parasitics at the
platform's RC rules, and times every hop at SS with propagated clocks,
5% OCV and the port budgets of the constraints. The columns of the bus
table are defined as follows:

* Stations: register stages that the netlist has between driver and
  load, with the count of appendix A beside it where the two differ.
* Span: the largest Manhattan distance from a driver register to a load
  that it reaches through the stations.
* Hop: the largest such distance between two neighbouring stages. It can
  exceed the span where a station lies off the straight line.
* Slack: the worst setup slack at SS of the paths between neighbouring
  stages.
* Layers: the lowest and highest layer that carries a segment of 10 um
  or more of the bus. Short M2 and M3 pieces near the pins count in the
  layer shares but may be missing from this range.

The buses of the routed layout are given below.

.. include:: generated/bus_plan_buses.rst

The share of each bus's routed length on each metal layer is given below.

.. include:: generated/bus_plan_layers.rst

The check also searches the layout for register groups that reach loads
more than 100 um away (section 5). Every group that it found is listed
below with the bus that covers it.

.. include:: generated/bus_plan_groups.rst


--------------------------------------------------------------------------
5  Bus plan check
--------------------------------------------------------------------------

The check reads appendix A of this document and a placed or routed DEF,
and optionally the extracted parasitics. It traces the netlist of the DEF
through combinational cells, stopping at registers, clock gates, macros
and ports, and ignores clock and scan pins. Stage names are instance
names without bit indices, with ``*`` matching any text. For each bus it
counts the register stages from the driver to the load and names the
registers on the way, measures span and hops from the cell locations
(macro pins for macros), collects the layers of the routed wires between
the stages, and times the paths between neighbouring stages at SS. The
make target ``bus-plan`` runs the check, and ``bus-plan-report`` runs it
and writes the tables of section 4 into ``doc/generated``.

A register group is taken for a bus when at least 8 of its bits reach
loads more than 100 um away, and those bits travel as at least 8 distinct
signals on wires of 40 um or more. The signal count keeps out control
groups whose bits are reduced to one enable before they travel.

The check fails in the cases below.

=================================================  ==================================
Case                                               Fault line
=================================================  ==================================
A stage matches no register, macro or port         ``stage ... matches nothing``
Register stages differ from the table              ``the table gives N stations``
A named station is not on the path                 ``station ... is not on the path``
A register group over 100 um belongs to no row     ``untabled bus over 100 um``
A routed segment of 10 um or more leaves the row   ``routed on ...``
No timed path between neighbouring stages          ``no timed path``
=================================================  ==================================

A missing file, an unreadable DEF, or a timing run that does not finish
ends the check with exit code 2 and no verdict. The make target
``bus-plan-bad`` runs the check on a plan that gives the record bus no
station and leaves out the chroma records. It passes only when the check
fails with the station fault of the record bus and an untabled bus for
the chroma station.


--------------------------------------------------------------------------
Appendix A  Bus stages
--------------------------------------------------------------------------

The bus plan check reads the table below. Stages are separated by ``>``,
and each stage lists one or more instance names.

.. csv-table:: Bus stages
   :header: "Bus", "Width", "From", "To", "Stations", "Layers", "Stages"
   :widths: 12, 6, 12, 12, 5, 6, 47

   "Record bus", "4 x 60", "ingress beat queue", "cost banks", 1, "M2-M7", "u_record_ingress.g_entry[*].data u_record_ingress.g_entry[*].kinds u_record_ingress.queue_pending u_record_ingress.head_kinds > u_record_ingress.station_data u_record_ingress.station_chroma_index > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Chroma records", "4 x 60", "ingress beat queue", "chroma macros", 2, "M2-M7", "u_record_ingress.g_entry[*].data u_record_ingress.g_entry[*].kinds u_record_ingress.queue_pending u_record_ingress.head_kinds > u_record_ingress.station_data u_record_ingress.station_chroma_index > u_chroma_rollback.station_data > u_chroma_rollback.g_macro[*].u_sram.u_macro"
   "Lane read address", "11 a lane", "lane job slots", "cost banks", 1, "M2-M7", "u_decision_core.g_lane[*].u_cost_lane.addr0 u_decision_core.g_lane[*].u_cost_lane.addr1 > u_decision_core.g_lane[*].u_cost_lane.rd_addr > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Lane read data", "26 a lane", "bank read registers", "lane read-data registers", 1, "M2-M7", "u_decision_core.u_cost_banks.bank_data > u_decision_core.u_cost_banks.rd_data > u_decision_core.g_lane[*].u_cost_lane.read_cost0 u_decision_core.g_lane[*].u_cost_lane.read_cost1"
   "Lane write", "43 a lane", "lane decided word", "cost banks", 1, "M2-M7", "u_decision_core.g_lane[*].u_cost_lane.decided_addr u_decision_core.g_lane[*].u_cost_lane.decided_word > u_decision_core.g_lane[*].u_cost_lane.wr_addr u_decision_core.g_lane[*].u_cost_lane.wr_data > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Tree read address", "11", "writer", "cost banks", 1, "M2-M7", "u_output_writer.tree_rd_addr > u_decision_core.u_cost_banks.tree_addr > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Tree read data", "30", "bank read registers", "writer", 1, "M2-M7", "u_decision_core.u_cost_banks.bank_data > u_decision_core.u_cost_banks.tree_rd_data > u_output_writer.*"
   "Configuration", "687", "crossing, received copy", "walker and legality unit", 1, "M2-M7", "u_config_sync.received_* > u_config_sync.active_* > u_decision_core.u_node_walker.*"
   "Level rates", "144", "walker rate table", "lane accumulators", 0, "M2-M7", "u_decision_core.u_node_walker.level_rates > u_decision_core.g_lane[*].u_cost_lane.acc0 u_decision_core.g_lane[*].u_cost_lane.acc1"
   "Job descriptors", "210 a lane", "walker", "lane job slots", 0, "M2-M7", "u_decision_core.u_node_walker.held_* > u_decision_core.g_lane[*].u_cost_lane.*"
   "Descriptor look-up", "11", "walker fetch address", "descriptor ROM register", 0, "M2-M7", "u_decision_core.u_node_walker.fetch_addr u_decision_core.u_node_walker.look_addr > u_decision_core.u_node_walker.u_node_table.desc"
   "West input", "256", "``cin_data`` pins", "ingress port register", 0, "M2-M7", "port:cin_data > u_record_ingress.g_port[*].data"
   "Beat queue", "256", "ingress port register", "beat queue, staging FIFO", 0, "M2-M7", "u_record_ingress.g_port[*].data > u_record_ingress.g_entry[*].data u_record_ingress.g_entry[*].kinds u_record_ingress.queue_pending u_record_ingress.u_staging_fifo.g_slot[*].u_sram.u_macro"
   "Tree output", "64", "writer", "``tree_data`` pins", 0, "M2-M7", "u_output_writer.u_tree_stage.port_data > port:tree_data"
   "Chroma output", "128", "writer", "``chroma_data`` pins", 0, "M2-M7", "u_output_writer.chroma_data > port:chroma_data"
   "Chroma read address", "8", "writer", "chroma macros", 0, "M2-M7", "u_output_writer.chroma_read_beat > u_chroma_rollback.g_macro[*].u_sram.u_macro"
   "Rate multiply", "12", "walker rate word", "walker partial products", 0, "M2-M7", "u_decision_core.u_node_walker.mul1_rate > u_decision_core.u_node_walker.mul2_parts"
