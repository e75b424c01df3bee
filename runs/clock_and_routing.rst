.. ---------------------------------------------------------------------------
.. clock_and_routing.rst  Clock tree and routing experiments
.. ---------------------------------------------------------------------------

=====================================
Run record: clock tree and routing
=====================================

1. Runs
=======

The clock tree, routing and finish stages were brought up on the two-lane
netlist before the outline was frozen, on the 262.44 by 131.22 um outline.
Each row below changed one thing, for the reason given.

.. table:: Clock tree and routing runs

   =====================  ==============  ==============  ==========  ====  ==============================================
   Run                    Stage reached   WNS, hold ps    Overflow    DRC   Cause and fix
   =====================  ==============  ==============  ==========  ====  ==============================================
   stock tree             final           -25 after tree  53          8     Port budgets were not read again after the
                                                                            tree, so the constraints are now sourced in
                                                                            the post-tree hook. Eight M4 spacing faults
                                                                            between abutting stacked macros were cured
                                                                            by a 0.54 um gap.
   own tree 1             route           +38 / +10       75 (M6 63)  8     The upper-layer routing reserve was lowered
                                                                            to 0.10, which brought overflow to 47 and
                                                                            the DRC count to 0.
   macro leaves           tree            n/a             n/a         n/a   Plain macro leaves were 25 to 65 ps late and
                                                                            one tap per macro raised register skew to
                                                                            44 ps. One shared branch per unit brought
                                                                            the skew back to 27 ps.
   first sign-off         sign-off part   +27 / +2.0      4           0     Shift mode failed (reset bypass -44 ps,
                                                                            scan_in hold -101 ps). Shift mode is now
                                                                            repaired in the same pass as functional.
   second sign-off        sign-off part   +93 / +6.6      2           0     The electrical check failed because the
                                                                            cin_valid port buffer had been removed by
                                                                            placement repair. Port buffers are now kept.
   branch at the gate     tree            +33 / +10       n/a         n/a   Macros closer to the mean, but register skew
                                                                            rose from 15 to 33 ps. Rejected.
   last, old outline      sign-off part   +43.5 / +5.1    0           0     Placement, routing, electrical, slack,
                                                                            clocks, DRC and LVS pass.
   =====================  ==============  ==============  ==========  ====  ==============================================

2. Design of the tree
=====================

Clock wires are estimated on M5, because the platform's default wire
resistance overbuilds the tree. Trunk nets above the leaves take a
non-default rule of double width and spacing on M4 to M7. Leaf nets keep
the default rule, which leaves room for pin access. Buffers are LVT only,
BUFx4 to BUFx16f, with a BUFx24 root. The macro clock pins are taken off
the net before the tree is built, and each unit's macros then get one
branch buffer and a leaf buffer beside each pin, sized to bring the pins
nearest the mean register arrival at both corners.

The bank macros remain clocked about 50 ps after the mean of their
registers at SS, because their pins sit about 60 um from a unit tree of
only two levels. Timing passes with it, so no further change was made.
About 5,000 hold buffers were inserted, half of them on scan inputs.
