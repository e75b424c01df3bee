.. ---------------------------------------------------------------------------
.. crossing_bound.rst  Crossing bound of the reg_clk reset, runs 54 and 55
.. ---------------------------------------------------------------------------

=================================================================
Run record: crossing bound of the reg_clk reset, runs 54 and 55
=================================================================

1. Fault
========

The crossing section of both mode files collected its reg_clk side from
the register block and the configuration crossing. The synchronized
reg_clk reset, launched by ``u_reg_reset_sync.second_stage``, passes the
bypass AO22 of its synchronizer wrapper into
``u_config_sync.u_status_reset_sync.first_stage`` on clk. Its launching
flop matched neither pattern, so this one path got neither the maximum
delay of one clk period nor the hold false path, and the timer related
the two clocks by their edges. The new crossing check (commit c45fc6f)
on the placed layout of release 1.4 read, in mode ``func``:

.. code-block:: text

   unbounded crossing, mode func, setup reg_clk to clk, timed as a clock relation of 830428.2 ps:
     u_reg_reset_sync.second_stage$_DFF_P_/QN to u_config_sync.u_status_reset_sync.first_stage$_DFF_P_/D
   unbounded crossing, mode func, hold reg_clk to clk, checked:
     u_reg_reset_sync.second_stage$_DFF_P_/QN to u_config_sync.u_status_reset_sync.first_stage$_DFF_P_/D
   crossing check func: 726 register paths between clk and reg_clk, 2 without a crossing bound

OpenSTA found no common period of the two clocks (STA-1010) and set the
capture 501 ps after a launch at 830 ns. Mode ``shift`` and capture mode
block the path at the bypass, since ``scan_mode`` is 1, and every other
register path between the clocks, in both directions and in all three
modes, was bounded.

2. Fix
======

Both mode files add ``u_reg_reset_sync[./]*`` to the reg_clk patterns of
the crossing section, with the reason in the comment. The crossing check
(``make crossing-check``) times the layout at SS in ``func``, ``shift``
and capture mode and lists every path launched by a register of one clock
and captured by the other that is not under a maximum delay of at most
one clk period, or that has a hold check. CI runs it on the placed layout
(step ``crossing``) and ``make signoff`` on the delivered one, each with a
bad input that drops the synchronizer from the patterns of ``func`` and
must fail on exactly this path.

The table below gives the check before and after the fix, on the placed
layout of release 1.4 in CI and on its delivered layout in run 54.

===================  ==========================  ==========================
Mode                 Old constraints             Mended constraints
===================  ==========================  ==========================
``func``             726 paths, 2 unbounded      726 paths, 0 unbounded
``shift``            6 paths, 0 unbounded        6 paths, 0 unbounded
capture              725 paths, 0 unbounded      725 paths, 0 unbounded
===================  ==========================  ==========================

3. Synthesis and the delivered layout
=====================================

Synthesis had taken the path as its worst. With the old constraints it
reported 46,447 cells and the clock missed by 193 ps by its estimate, on
the path from ``u_reg_reset_sync.second_stage`` to the status reset
synchronizer. With the mended ones it reported 46,410 cells and a miss of
22 ps, and the netlist and the placement changed (a new base).
The delivered layout of release 1.4 meets the mended bound as it stands,
so it is kept: synthesis, the flow and its closing and Vt recovery stages
read ``constraints/func_release_1_4.sdc``, the functional constraints of
release 1.4 with a banner and a comment that say what they leave out, and
sign-off, the hand-off views and the own timing checks read the mended
``func.sdc`` and ``shift.sdc`` (commit a1021ac). The rebuild gave the
synthesized netlist of release 1.4 (sha256 42b0b7f9ccac), the closed DEF
of runs 51 and 52 (7e305a5d48a9) and the delivered DEF (cd9e9437ef29),
so the base layers, the ID and the chip's masks are those of release 1.4.

The old hold check had been repaired in the flow. The path on the
delivered layout, timed at SS with the routed SPEF under the mended
constraints, is given below. Its four hold buffers (``hold9045`` to
``hold9047``, ``hold13036``) were put in for the check between the two
trees, and they stay, because removing them would change the layout.

.. code-block:: text

   Startpoint: u_reg_reset_sync.second_stage$_DFF_P_ (rising edge-triggered flip-flop clocked by reg_clk)
   Endpoint: u_config_sync.u_status_reset_sync.first_stage$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
    133.6  133.6 ^ u_reg_reset_sync.second_stage$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     49.5  214.6 v u_reg_reset_sync.u_bypass/Y (AO22x1_ASAP7_75t_R)
     30.3  370.2 v hold13036/Y (BUFx2_ASAP7_75t_R)
           370.2   data arrival time
    833.0  833.0   max_delay
           812.7   data required time
           442.5   slack (MET)

4. Sign-off, runs 54 and 55
===========================

Run 54 was ``make signoff`` at commit c1a7d03 on the rebuilt layout.
Every own check passed and each failed on its bad input, the crossing
check among them on the delivered DEF, with the figures of run 51: scan
shift through 32 chains of 270 to 297 flops, capture +543.86 ps setup
at SS and +8.11 ps hold at FF, SLVT 2.70 %, idle over full load 6.98 %
at SS (4.36 % at TT), hold into the memories 25.9 ps at FF in both
modes, the bus plan, 104 of 104 spare groups full, and the base-layer
digest with 0 of 7,017,298 shapes differing. The sign-off command failed
one item:

.. code-block:: text

   FAIL  record       22 of 23 items passed, 0 s
         excepted_endpoints 3034, recorded as 3032 (within 0.02)
   SIGNOFF FAIL sarissa (not signed off): 28 passed; failed: record

The two new excepted endpoints are the ends of the bounded path in the
two modes' tables. Run 55 ran the sign-off command with ``--record`` on
the same build (commit 8be9934 holds its file) and gave SIGNOFF PASS
with 28 checks. Every other figure equals run 51's.

===================================  ==============  ==============
Figure                               Run 51          Run 55
===================================  ==============  ==============
Setup WNS, func, SS                  +51.3 ps        +51.3 ps
Hold WNS, FF, both modes             +6.8 ps         +6.8 ps
Setup, shift, SS                     +555.0 ps       +555.0 ps
Exceptions                           18              18
Excepted endpoints                   3,032           3,034
Static IR drop                       1.33 %          1.33 %
Wire length                          484,841 um      484,841 um
===================================  ==============  ==============

The sign-off's ``constrained`` check had passed on the old constraints
too ("every path between clocks is timed or bounded"), because the path
was timed by the clock relation, and its ``crossings`` check lists the
reg_clk reset synchronizer as a reset crossing in run 55.

The written SDC of run 54 (``build/views/sarissa_func.sdc`` and
``sarissa_shift.sdc``) names the reg_clk reset synchronizer in the
crossing bounds. The crossing check, run by hand on the delivered DEF
with the written SDC in place of the source constraints, gave 726
register paths in ``func`` and 6 in ``shift``, none without a bound.
That read is not part of ``make signoff``.

5. Release run
==============

Run 56 built commit 8be9934 from a clean checkout beside the lock, with
an empty build folder and an empty HOME, in a shell without
``FLOW_HOME`` or ``PDK_ROOT``, by ``make signoff SIGNOFF_ARGS=--release``.
It took 52.3 minutes on 15 cores. Its last lines were:

.. code-block:: text

   crossing check func: 726 register paths between clk and reg_clk, 0 without a crossing bound
   crossing check shift: 6 register paths between clk and reg_clk, 0 without a crossing bound
   crossing check capture: 725 register paths between clk and reg_clk, 0 without a crossing bound
   crossing check bad: 726 register paths between clk and reg_clk, 2 without a crossing bound
   base layers PASS: 44 layers, 7017298 shapes of sarissa, 0 differ, 0 emptied, against flow/base_layers_release_1_4.tsv
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS sarissa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   deep tree PASS: 7655 cycles a unit, limit 7760

The closed DEF (sha256 7e305a5d48a9) and the delivered DEF
(cd9e9437ef29) are those of runs 51 and 52.

6. Not checked
==============

The Liberty models of run 54 were not compared with those of run 52,
whose build was not kept, so whether the mended constraints changed them
was not read. The crossing check on the written SDC was run by hand once,
on the views of run 54, and is not part of ``make signoff``. Ports are
left out of the crossing check. Among them, ``reg_rst_n`` in ``shift``
passes the bypass into the status reset synchronizer on clk, timed from
its input delay on reg_clk with both clocks at 10 ns. Every other check
that release 1.4 left open stays as its run record gives it.
