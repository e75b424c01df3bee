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
``a77c8dd``, with two lanes. Span is the largest distance, in Manhattan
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
Record bus              177       152           0.158       not routed
Chroma records          246       188           0.343       not routed
Lane read address       169       145           0.131       not routed
Lane read data          118       93            0.529       not routed
Lane write              125       111           0.236       not routed
Tree read address       168       153           0.239       not routed
Tree read data          173       101           0.133       not routed
Configuration           81        73            0.140       not routed
Level rates             57        57            0.549       not routed
Job descriptors         91        91            0.236       not routed
Descriptor look-up      69        69            0.083       not routed
West input              114       114           0.387       not routed
Beat queue              130       130           0.220       not routed
Tree output             180       180           0.039       not routed
Chroma output           115       115           0.179       not routed
======================  ========  ============  ==========  ============

Every station count agrees with the netlist, and no register group of
the placed layout reaches more than 100 um outside the table. The
configuration, level rates, job descriptors and descriptor look-up are
shorter than 100 um on this placement. They stay in the table because
the floorplan bounds none of them.

Two register groups are placed far from the loads that they drive. The
chroma station in the rollback unit spreads from x = 93 um to 190 um,
while the chroma macros stand at x = 222 um and beyond, so its hop is
up to 188 um long. The ``tree_data`` output register spreads from
x = 87 um to 177 um, up to 180 um from the east pins, although data
ports are registered at the boundary, and its slack is the smallest of
the table.


--------------------------------------------------------------------------
4  Figures on the routed layout
--------------------------------------------------------------------------

The same netlist was taken through the project's clock tree, routing and
finishing steps, with no routing violation left, and the bus plan check
read the routed DEF. It extracted the parasitics from the routed wires
at the platform's RC rules and timed every hop at SS with propagated
clocks, 5% OCV and the port budgets of the constraints. Timing repair
moves some registers after placement, so the spans differ slightly from
section 3.

The routed figures are listed below. The share is that of the bus's
routed wire length on each layer, in percent.

======================  ========  ========  ========  ==========  ====  ====  ====  ====  ====  ====
Bus                     Span um   Hop um    Slack ns  Layers      M2    M3    M4    M5    M6    M7
======================  ========  ========  ========  ==========  ====  ====  ====  ====  ====  ====
Record bus              171       143       0.175     M2 to M7    10    13    22    23    26    6
Chroma records          246       181       0.244     M2 to M7    11    13    27    14    31    4
Lane read address       167       144       0.136     M2 to M7    15    32    19    18    11    5
Lane read data          126       104       0.478     M2 to M7    13    17    33    15    21    0
Lane write              167       133       0.185     M2 to M7    6     16    10    35    26    7
Tree read address       166       149       0.230     M3 to M7    5     18    10    35    21    11
Tree read data          166       110       0.134     M2 to M7    15    24    32    13    15    1
Configuration           85        86        0.244     M2 to M7    24    37    22    13    3     0
Level rates             49        49        0.564     M3 to M7    9     34    13    43    0     1
Job descriptors         94        94        0.194     M3 to M7    15    35    26    17    5     1
Descriptor look-up      73        73        0.090     M3 to M7    19    35    18    17    7     5
West input              117       117       0.156     M4 to M7    33    27    29    3     5     2
Beat queue              138       138       0.245     M2 to M7    7     12    15    22    40    5
Tree output             182       182       0.137     M2 to M7    3     2     12    7     69    7
Chroma output           78        78        0.148     M2 to M6    46    30    19    1     4     0
======================  ========  ========  ========  ==========  ====  ====  ====  ====  ====  ====

Every bus meets setup with at least 0.090 ns. The layers column gives
the lowest and highest layer that carries a segment of 10 um or more, so
short M2 and M3 pieces near the pins count in the share but may be
missing from the range. M2 and M3 carry between 5% and 76% of the length
of a bus, so the planned upper layers would hold only if the routing
steps gave these nets a layer range. On the routed layout of revision
``d53ef4a``, with the planned layers in the table, the check failed on
13 of the 15 buses, with segments on M2 or M3, and on M4 and M5 for the
buses planned on M6 and M7.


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
