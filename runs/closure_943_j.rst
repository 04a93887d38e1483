Closure at 943 ps: run j
========================

Run ``i`` (``runs/closure_943.rst``) closed signal slew, the port-register
count and the static drop, and left two misses in the clock tree:
port-register skew at SS (51.6 ps against 47.15) and clock-pin slew at TT on
one leaf (64.0 ps against 60). Run ``j`` builds a new tree for both and
routes it again. Synthesis through detailed placement are run ``i``'s, taken
over by their fingerprints (the same netlist, outline and placement, since
no script of those stages changed). The tree and global stages ran at 8
threads, detailed routing and the post-route repair at 14, on the scripts of
commit 69000e1 (``make BUILD=build/run_j clock``, then ``global_route``,
``route`` and ``gds``).
The causes were read from probes of run ``i``'s tree, global-route and final
databases (``build/probe_j``), each at its own parasitics.

Port-register skew
------------------

The probe read every port register's arrival against the mean at the three
stages of run ``i``. The worst 37 are the DSI input registers of link 1 and
a few of link 0, all on the siblings ``port_clock_4`` to ``port_clock_6``::

   u_rx1/pin_data_reg[24]/CLK   SS: tree -37.1  global -44.8  sign-off -51.6 ps
                                FF: tree -13.6  global -19.1  sign-off -24.4 ps

They had been late at the tree stage and were hung one level up in one
step, which overshot to 37 ps early. The balance loop judged them while
they hung on the upper net itself, before the siblings that carry them were
made after the loop, and so never saw the overshoot. The drift from the
tree's placement wires to the routed ones was up to 14.5 ps at SS on these
registers and 6 to 13 ps on the others.

The balance now makes each pass's moves in full, the siblings included, and
judges again on the new tree. A port register more than 20 ps from the mean
at either corner moves one step toward it: an early one gets a BUFx2 ahead
of its clock pin (at most three), a late one that has such a buffer loses
it, a late one on a builder's leaf moves to a sibling of its leaf buffer
placed at it, and one already on such a sibling moves one level up, once.
Two first versions failed at the tree stage and were not routed:

- ``clock_943_j``: the late step could repeat without bound, and judged the
  fast corner at 20 ps divided by 0.6. Siblings climbed to the trunk
  (``clknet_0_clk_core_regs``, 19 loads over 172 um), whose load made 72
  port registers late at every pass of the second balance; setup read
  -111.4 ps at SS and port skew 66.2 ps at FF.
- ``clock_943_jb``: bounded steps, each corner judged at 20 ps, but a
  register that an earlier pass had delayed could not move back after
  repair and legalization made it late: nine DSI input registers of link 0
  ended 30 to 32.6 ps late on their delay buffers.

The third version, the one committed, is the tree of ``route_943_j``. Its
passes moved 64 port registers in the first balance (20 delayed, 20 and 21
moved up, then 11 and 2 delayed, 1 moved up) and 67 in the second, after
repair, which undid 10 delays. The figures at each stage, each on its own
parasitics:

===============================  ============  ============  ============
Figure                           route_943_i   clock_943_jb  route_943_j
===============================  ============  ============  ============
port skew at SS, tree            37.2 ps       32.6 ps       19.9 ps
port skew at FF, tree            18.2 ps       27.4 ps       15.9 ps
port skew at SS, global route    45.2 ps                     20.9 ps
port skew at FF, global route    19.5 ps                     21.9 ps
port skew at SS, routed (flow)   51.6 ps                     25.5 ps
port skew at SS / TT / FF,       51.6 / 34.4 /               25.5 / 21.3 /
sign-off                         24.3 ps                     23.1 ps
port registers over 47.15 ps     37 of 231                   0 of 231
===============================  ============  ============  ============

The sign-off figures are the ``clocks`` check of the final database
(``build/signoff/run_j_clocks``, ``--only clocks``)::

   port_skew/func/SS/clk_core  0.025471 ns (at most 0.04715),
       u_rx1/pin_data_reg[24]/CLK at 0.3089, mean 0.3344; 0 of 231 port registers over
   port_skew/func/FF/clk_core  0.023094 ns (at most 0.04715),
       u_regs/stat_error_reg/CLK at 0.2198, mean 0.1967; 0 of 231 port registers over

That is within the 909 ps bar of 45.45 ps too, with 20 ps to spare, so
the class is closed for both revisions.

Clock-pin slew
--------------

The probe measured, for every clock net, the distance from its driver to
its sinks' centroid. On run ``i``'s final database the ``u_rob0`` funnel
leaf buffer stood 35.6 um from the centroid of its ten flops and 81.4 um
from the farthest (95.0 um half-perimeter with the driver), and the same
figures held at its tree stage, so the builder placed it so and
legalization did not move it. Four east leaves (``u_rob0/stage_clk``,
``u_fec/word_clk``, ``u_frame/out_clk``) stood 41 to 49 um from theirs.

The tree stage of ``route_943_j`` moves every leaf buffer (a buffer whose
sinks are all register clock pins) that stands more than 12 um from its
sinks' centroid to it. It moved 14 leaf buffers, and after the last
legalization its report found no such leaf more than 12.3 um from its
centroid (``leaf_buffers_off_centroid_over_15_um 0``).

The class is not closed. Sign-off of ``route_943_j`` reads the same leaf::

   slew/func/TT  63.674 ps (at most 60), u_rob0/word_reg[27]/CLK; 5 of 9626 pins over

A probe of its final database lists the leaf's sinks: nine flops, four at
x = 83 to 99 um and five at x = 160 to 162 um, and ``clkload205``, an
INVx1 that the tree builder added as a dummy load for balance. The leaf cut
and the leaf-buffer move both required every sink to be a register clock
pin, so the dummy load kept this leaf out of both; the leaf report missed
it for the same reason. The leaf buffer stands among the west group, 35.6
um from the centroid and 81.4 um from the farthest flop, as in run ``i``.

The fix at the cause is for the tree stage to pass over the builder's
dummy loads in the cut and the move. It was written, and a tree run with it
(``clock_943_k``) was started and stopped before its report, since its
detailed route could not end in the same working session. It is not in
the committed scripts, which rebuild ``route_943_j`` as signed off.

A cut on the routed database was tried instead, in the post-route repair
stage on a copy of ``route_943_j`` (``route_943_j2``): every leaf that the
tree stage had left and whose flops span more than 40 um got sibling
buffers for its far parts, with only the new buffers legalized and only the
touched nets routed again. It found 33 such leaves, all carrying a dummy
load. Its detailed route stopped twice, five minutes into the first
iteration, on the same two pins of the descriptor table::

   [ERROR DRT-1231] Pin u_merge/g_table\[0\].entry_reg\[1395\]/D does not have access point
   [ERROR DRT-1231] Pin u_merge/g_table\[0\].entry_reg\[790\]/SE does not have access point

The second try also routed again the nets of the 779 cells within 1.5 um
of a new buffer, which did not help. Both flops stand in the densest tile
of the detailed route (x = 125 to 150 um, y = 75 to 100 um). The stage
was taken out of the scripts again. The class stays open in
``signoff/pending`` for both revisions, with the tree-stage fix as the next
step. Three attempts have now been made at it (the leaf cut of run ``i``,
the leaf-buffer move of run ``j``, the routed-database cut of
``route_943_j2``); the first two each had a cause that a probe found only
after the route, and the third failed in the router, not on the cause.

Detailed-routing time
---------------------

Detailed routing of ``route_943_j`` took 2 h 43 min at 14 threads (9,773 s),
against 3 h 21 min at 8 threads for ``route_943_i`` on a netlist 274
instances larger. The iterations::

   iteration        0       1      2      3     4     5     6    7     8 to 11
   violations       19,004  3,940  2,891  254   17    14    4    2     2, 1, 1, 0
   minutes          27.7    40.7   35.4   23.3  10.9  5.3   3.0  12.9  under 1 each

The 14 threads gave 1.24 times the speed of 8: the router's CPU time rose
from 4 h 33 min to 5 h 23 min in the first iteration, so the cores beyond
eight add little on this machine. Memory peaked at 29.9 GB. The violations
of the first iteration lie mostly on M2 and M3, as in run ``i``
(end-of-line keep-out and spacing at the cells' pins); This build of the router
does write a report per iteration (``7_route_drc.rpt-N.rpt``; the record of
run ``i`` said it wrote none, which was wrong: its files were there and
were not read). The 3,940 violations left after the second iteration, read
from ``7_route_drc.rpt-1.rpt`` in 25 um tiles:

- two tiles of the ``u_merge`` descriptor table, x = 75 to 100 um, y = 50
  to 75 um (803) and x = 125 to 150 um, y = 75 to 100 um (677), hold 38% of
  them; the net ``clknet_0_u_merge/...``, the root of a gated branch of the
  table, which the tree builder routes with double spacing, is a source of
  442 of the violations in those two tiles;
- 1,105 (28%) involve VSS or VDD, 846 of them on M3 and 231 on M4: the via
  stacks of the M2-to-M5 grid connection, one every 2.7 um along each rail.

The same two tiles lead after the third iteration (622 and 546 of 2,891).
So the router's time goes to the dense descriptor table with a
double-spaced clock root through it, and to the grid's via stacks. Neither
was changed in this run. The aim of 90 minutes is not met.

Hold buffers, setup and the drop
--------------------------------

The hold-buffer count of run ``i``'s probe on the final database of
``route_943_j``: 3,861 in all, 2,194 on scan inputs alone and 367 with
logic, 658 and 4 on flop data inputs, 518 and 117 on SRAM inputs, 3 on
logic. The SRAM clock pins arrive between 220.4 and 280.4 ps at FF against
a mean of 196.7 ps. Nothing was changed for the SRAM clock in this run, and
its SRAM-input hold buffers stay at 635 (627 on ``route_943_i``).

The ECO stage of the base made 36 threshold swaps in three rounds, from
-11.9 ps to +3.7 ps at SS; hold at FF stayed at +0.2 ps, on
``u_merge/frame_done_reg/SI``, a scan hop that no swap on its path could
mend. ``make eco-paths`` on the final database counts 155 endpoints under
34 ps at 943 ps with 668 cells on their paths (1.36% of 49,169); the
packer's fill-pointer loop has +274.0 ps and the FEC remainder loop +35.9
ps at SS. The grid and bump map are run ``i``'s.

Results
-------

Sign-off of ``route_943_j`` with ``--record``
(``build/signoff/run_j_record``, ``route_943_j_signoff``): SIGNOFF OPEN, 27
checks passed, ``clocks`` open on clock-pin slew alone.

==============================  ===============  ===============
Figure                          route_943_i      route_943_j
==============================  ===============  ===============
setup at SS, func               +3.3 ps          +3.7 ps
hold at FF, func and shift      +3.8 ps          +0.2 ps
port skew at SS / TT / FF       51.6 / 34.4 /    25.5 / 21.3 /
                                24.3 ps          23.1 ps
port registers over 47.15 ps    37 of 231        0 of 231
clock-pin slew at TT            64.0 ps, 5 pins  63.7 ps, 5 pins
signal slew at SS               279.1 ps, 0      283.8 ps, 0
static drop VDD / VSS           1.34 / 1.39%     1.34 / 1.39%
power on the workload           117.5 mW         117.5 mW
instances after routing         49,459           49,185
hold buffers                    3,846            3,861
global route, minutes           29               27
detailed route, minutes         201 (8 threads)  163 (14 threads)
final utilization               63.7%            63.6%
==============================  ===============  ===============

Drop and power are estimates, since the SRAM views are typical only.

Not closed, and why:

- clock-pin slew at TT, 63.7 ps on five flops of the ``u_rob0`` funnel
  leaf: a dummy load of the tree builder kept the leaf out of the cut and
  the move, and the routed-database cut stopped in the router.
- hold at FF: +0.2 ps in both modes, met but with no margin.
- SRAM-input hold buffers: not halved (635 against 549); no attempt in this
  run.
- detailed-routing time: 2 h 43 min at 14 threads against the aim of 90
  minutes; the violations lie in two tiles of the descriptor table and at
  the grid's via stacks, and neither was changed.
