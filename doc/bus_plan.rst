.. ==========================================================================
.. bus_plan.rst
.. Long buses of Sarissa-PDE, their stations and layers
.. ==========================================================================

=====================
Sarissa-PDE Bus Plan
=====================

Data enters Sarissa-PDE at the west edge and leaves at the east edge, and
the cost banks stand in a row in the middle of the north half, so several
buses run over a large part of the 262 um outline. Every bus longer than
100 um is listed here with the pipeline registers (stations) that the RTL
puts on it. The stations are read from the RTL and agree with the two
fixed latencies of the Sarissa-PDE Specification, section 4. Lengths,
layers and slack are measured on the layout by the bus plan check, which
reads the table of appendix A.


--------------------------------------------------------------------------
1  Buses
--------------------------------------------------------------------------

A bus runs from a driver register group to a load, which is a register
group, a macro or a port. Its stations are the registers between the
two. The widths count the bits that the bus carries, so the lane buses
are given per lane. The layers are those of the routed database. The router
takes layers by congestion, with no range for single nets, so every bus
uses M2 to M7. The upper layers that the Sarissa-PDE Specification,
section 8, plans for some buses (M4 to M7, and M6, M7 for the chroma
records and the tree read) are not held, and section 4 gives the share
of each layer.

The buses are listed below.

======================  ===========  ==========================  ==========================  ========  ============================================  ==========
Bus                     Width        From                        To                          Stations  Station registers                             Layers
======================  ===========  ==========================  ==========================  ========  ============================================  ==========
Record bus              4 x 60       ingress beat queue          cost banks                  1         ``station_data`` in the ingress               M2 to M7
Chroma records          4 x 60       ingress beat queue          chroma macros               2         ``station_data`` in the ingress and rollback  M2 to M7
Lane read address       11 a lane    lane job slots              cost banks                  1         ``rd_addr`` in each lane                      M2 to M7
Lane read data          26 a lane    bank read registers         lane read-data registers    1         ``rd_data`` in the banks                      M2 to M7
Lane write              43 a lane    lane decided word           cost banks                  1         ``wr_addr``, ``wr_data`` in each lane         M2 to M7
Tree read address       11           writer                      cost banks                  1         ``tree_addr`` in the banks                    M2 to M7
Tree read data          30           bank read registers         writer                      1         ``tree_rd_data`` in the banks                 M2 to M7
Configuration           687          crossing, received copy     walker and legality unit    1         active copy in the crossing                   M2 to M7
Level rates             144          walker rate table           lane accumulators           0                                                       M2 to M7
Job descriptors         210 a lane   walker                      lane job slots              0                                                       M2 to M7
Descriptor look-up      11           walker fetch address        descriptor ROM register     0                                                       M2 to M7
West input              256          ``cin_data`` pins           ingress port register       0                                                       M2 to M7
Beat queue              256          ingress port register       beat queue, staging FIFO    0                                                       M2 to M7
Tree output             64           writer                      ``tree_data`` pins          0                                                       M2 to M7
Chroma output           128          writer                      ``chroma_data`` pins        0                                                       M2 to M7
======================  ===========  ==========================  ==========================  ========  ============================================  ==========

The lane read data leaves the macro through the read-data register next
to it (``bank_data``), which is where the bus starts. The tree read data
starts at the same register. The configuration starts at the copy that
the crossing receives, and its station is the active copy, which is
loaded when a unit header is taken.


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
lane read address, lane read data and lane write buses each hold the one
station of section 1, and a second station on any of them would break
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
0      ``port_data``, the port register             beat queue
1      ``queue_data``, the beat queue               record bus
2      ``station_data``, the station                record bus
3      bank write
=====  ===========================================  ===============

A beat whose records take a second cycle at the head of the queue reaches
the station one cycle later, so the write lands at the end of cycle 3 or
4, within the 5 cycles. Records that wait in the staging FIFO or for a
bank conflict are not bound.


--------------------------------------------------------------------------
3  Figures on the placed layout
--------------------------------------------------------------------------

The figures below come from one run of the bus plan check (make target
``bus-plan``) on the layout after global and detailed placement, without
a clock tree. The netlist was synthesized from the RTL of revision
``d53ef4a``, with two lanes. Span is the largest distance, in Manhattan
measure, from a driver register to a load that it reaches through the
stations. The longest hop is the largest such distance between two
neighbouring stages, and it can exceed the span where a station lies off
the straight line. Slack is the worst setup slack at SS of the paths
between neighbouring stages, with ideal clocks and parasitics estimated
from the placement.

The placed figures are listed below.

======================  ========  ============  ==========  ============
Bus                     Span um   Longest hop   Slack ns    Layers
======================  ========  ============  ==========  ============
Record bus              169       183           0.096       not routed
Chroma records          248       235           0.096       not routed
Lane read address       168       153           0.125       not routed
Lane read data          124       78            0.446       not routed
Lane write              140       130           0.197       not routed
Tree read address       162       144           0.266       not routed
Tree read data          161       93            0.164       not routed
Configuration           73        72            0.351       not routed
Level rates             47        47            0.568       not routed
Job descriptors         109       109           0.190       not routed
Descriptor look-up      67        67            0.111       not routed
West input              100       100           0.401       not routed
Beat queue              129       129           0.271       not routed
Tree output             199       199           0.130       not routed
Chroma output           84        84            0.198       not routed
======================  ========  ============  ==========  ============

Every station count agrees with the netlist, and no register group of
the placed layout reaches more than 100 um outside the table. The
configuration, level rates, descriptor look-up and chroma output buses
are shorter than 100 um on this placement. They stay in the table
because the floorplan bounds none of them.

Two register groups are placed far from the loads that they drive. The
chroma station in the rollback unit spreads from x = 71 um to 200 um,
while the chroma macros stand at x = 222 um to 233 um, so its hop of
235 um is the longest of the design and leaves 0.096 ns. The
``tree_data`` output register spreads from x = 83 um to 191 um, up to
199 um from the east pins, although data ports are registered at the
boundary.


--------------------------------------------------------------------------
4  Figures on the routed layout
--------------------------------------------------------------------------

The same netlist was taken through the project's clock tree, routing and
finishing steps, and the bus plan check read the routed DEF. It extracted
the parasitics from the routed wires at the platform's RC rules and timed
every hop at SS with propagated clocks, 5% OCV and the port budgets of
the constraints. Spans and hops are those of section 3, because routing
moves no register.

The routed figures are listed below. The share is that of the bus's
routed wire length on each layer, in percent.

======================  ==========  ==================  ====  ====  ====  ====  ====  ====
Bus                     Slack ns    Layers used         M2    M3    M4    M5    M6    M7
======================  ==========  ==================  ====  ====  ====  ====  ====  ====
Record bus              0.158       M2 to M7            9     17    18    24    28    5
Chroma records          0.216       M2 to M7            9     14    20    16    35    6
Lane read address       0.147       M2 to M7            15    31    19    22    10    3
Lane read data          0.398       M2 to M7            15    15    30    16    23    2
Lane write              0.178       M2 to M7            6     16    12    32    27    6
Tree read address       0.289       M2 to M7            7     15    13    41    20    4
Tree read data          0.165       M2 to M7            15    21    32    8     19    5
Configuration           0.323       M2 to M7            25    39    21    13    2     1
Level rates             0.549       M3 to M7            12    21    46    9     11    1
Job descriptors         0.203       M3 to M7            13    31    25    22    7     3
Descriptor look-up      0.123       M4 to M7            19    36    18    17    6     4
West input              0.363       M3 to M6            40    22    33    4     1     0
Beat queue              0.188       M2 to M7            7     14    14    21    41    3
Tree output             0.141       M2 to M7            5     4     22    6     61    2
Chroma output           0.132       M5 to M7            37    34    11    3     12    2
======================  ==========  ==================  ====  ====  ====  ====  ====  ====

Every bus meets setup with at least 0.123 ns. A layer is listed as used
when it carries a segment of 10 um or more, so short M2 and M3 pieces
near the pins count in the share but not in the list. M2 and M3 carry
between 9% and 71% of the length of a bus, so the planned upper layers
would hold only if the routing steps gave these nets a layer range. With the
planned layers in the table, the same check failed on 13 of the 15
buses, all but the descriptor look-up and the chroma output, with
segments on M2 or M3, and on M4 and M5 for the buses planned on M6 and
M7.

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
the stages, and times the paths between neighbouring stages at SS.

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
ends the check with exit code 2 and no verdict. The check was run on a
table with the record bus given no station, and failed with the station
fault of that bus and an untabled bus for the missing chroma records.


--------------------------------------------------------------------------
Appendix A  Bus stages
--------------------------------------------------------------------------

The bus plan check reads the table below. Stages are separated by ``>``,
and each stage lists one or more instance names.

.. csv-table:: Bus stages
   :header: "Bus", "Width", "Stations", "Layers", "Stages"
   :widths: 14, 8, 6, 8, 64

   "Record bus", "4 x 60", 1, "M2-M7", "u_record_ingress.queue_data u_record_ingress.queue_kinds u_record_ingress.queue_pending u_record_ingress.head_kinds > u_record_ingress.station_data u_record_ingress.station_chroma_index > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Chroma records", "4 x 60", 2, "M2-M7", "u_record_ingress.queue_data u_record_ingress.queue_kinds u_record_ingress.queue_pending u_record_ingress.head_kinds > u_record_ingress.station_data u_record_ingress.station_chroma_index > u_chroma_rollback.station_data > u_chroma_rollback.g_macro[*].u_sram.u_macro"
   "Lane read address", "11 a lane", 1, "M2-M7", "u_decision_core.g_lane[*].u_cost_lane.addr0 u_decision_core.g_lane[*].u_cost_lane.addr1 > u_decision_core.g_lane[*].u_cost_lane.rd_addr > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Lane read data", "26 a lane", 1, "M2-M7", "u_decision_core.u_cost_banks.bank_data > u_decision_core.u_cost_banks.rd_data > u_decision_core.g_lane[*].u_cost_lane.read_cost0 u_decision_core.g_lane[*].u_cost_lane.read_cost1"
   "Lane write", "43 a lane", 1, "M2-M7", "u_decision_core.g_lane[*].u_cost_lane.decided_addr u_decision_core.g_lane[*].u_cost_lane.decided_word > u_decision_core.g_lane[*].u_cost_lane.wr_addr u_decision_core.g_lane[*].u_cost_lane.wr_data > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Tree read address", "11", 1, "M2-M7", "u_output_writer.tree_rd_addr > u_decision_core.u_cost_banks.tree_addr > u_decision_core.u_cost_banks.g_bank[*].u_sram.u_macro"
   "Tree read data", "30", 1, "M2-M7", "u_decision_core.u_cost_banks.bank_data > u_decision_core.u_cost_banks.tree_rd_data > u_output_writer.*"
   "Configuration", "687", 1, "M2-M7", "u_config_sync.received_* > u_config_sync.active_* > u_decision_core.u_node_walker.*"
   "Level rates", "144", 0, "M2-M7", "u_decision_core.u_node_walker.level_rates > u_decision_core.g_lane[*].u_cost_lane.acc0 u_decision_core.g_lane[*].u_cost_lane.acc1"
   "Job descriptors", "210 a lane", 0, "M2-M7", "u_decision_core.u_node_walker.held_* > u_decision_core.g_lane[*].u_cost_lane.*"
   "Descriptor look-up", "11", 0, "M2-M7", "u_decision_core.u_node_walker.fetch_addr u_decision_core.u_node_walker.look_addr > u_decision_core.u_node_walker.u_node_table.desc"
   "West input", "256", 0, "M2-M7", "port:cin_data > u_record_ingress.port_data"
   "Beat queue", "256", 0, "M2-M7", "u_record_ingress.port_data > u_record_ingress.queue_data u_record_ingress.queue_kinds u_record_ingress.queue_pending u_record_ingress.u_staging_fifo.g_slot[*].u_sram.u_macro"
   "Tree output", "64", 0, "M2-M7", "u_output_writer.tree_data > port:tree_data"
   "Chroma output", "128", 0, "M2-M7", "u_output_writer.chroma_data > port:chroma_data"
