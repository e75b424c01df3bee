.. ---------------------------------------------------------------------------
.. lanes.rst  Choice of the lane count from trial synthesis
.. ---------------------------------------------------------------------------

==============================
Run record: lane count
==============================

1. Trial synthesis
==================

The engine was first synthesized with four lanes, the planned count, and
then with two. Both runs used the project's synthesis script at the slow
corner with registers kept and the same constraints (functional mode). The
cell counts are the synthesis tool's own, macros excluded.

.. table:: Synthesis at two and four lanes

   ======  =========  =========  ==============  ==========================
   lanes   cells      registers  area (um2)      source
   ======  =========  =========  ==============  ==========================
   4       61,991     11,694     8,392 + macros  synthesis of the full RTL
   2       48,240     9,082      6,443 + macros  same RTL, LANES = 2
   ======  =========  =========  ==============  ==========================

One cost lane synthesizes to 6,731 cells and 1,217 registers. Three lanes
would therefore give about 55,000 cells, so two lanes come nearest to the
planned 50,000 standard cells.

2. Throughput at two lanes
==========================

The workload run of the testbench (six units back to back, both outputs
always ready) was repeated at two lanes in the simulator.

.. table:: Steady-state period

   ======  ==============  ==================  ==================
   lanes   cycles a unit   cycles x lanes      bound
   ======  ==============  ==================  ==================
   4       4,202           16,808              32,000
   2       6,558           13,116              32,000
   ======  ==============  ==================  ==================

At two lanes a unit of the workload took 6,558 cycles in release 1.0,
inside the 8,170 cycles that one engine has for 3840x2160 at 60 fps.
Units whose best tree has all 511 nodes took 8,675 cycles each (deep-tree
part of the shapes run, measured later at commit e9a106a), because the
tree walk stepped one node every five cycles, so the claim held only for
trees like the workload's. Release 1.1 reads the walk ahead and cancels
the reads behind each node with children (run record of the walk), and
the same runs give 6,354 cycles for the workload and 7,655 for the
deepest trees (run 12), so two engines of two lanes cover 7680x4320 at
30 fps for every tree.

.. table:: Period at two lanes, by release

   =======  ==================  ==================  ==================
   Release  Workload (cycles)   Deepest tree        Run
   =======  ==================  ==================  ==================
   1.0      6,558               8,675               runs 9 and 10
   1.1      6,354               7,655               run 12
   =======  ==================  ==================  ==================

The lanes read in any order that finds a free bank, which is why the
decision is shorter than the plan's estimate.

3. Decision
===========

``LANES`` is set to 2 in the top. The deepest-tree and random runs of the
testbench passed at two lanes in the same build. Timing was not part of
this choice: both counts miss 1 GHz in the synthesis estimate on the same
ingress path, which is being restructured separately.
