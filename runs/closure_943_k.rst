Closure at 943 ps: run k
========================

Run ``j`` (``runs/closure_943_j.rst``) closed port-register skew and left
one miss, clock-pin slew at TT on the ``u_rob0`` funnel leaf (63.7 ps
against 60). Run ``k`` fixes that leaf in the tree stage and is the first
run rebuilt by ``make signoff`` from a clean checkout with an empty build
folder. Synthesis, floorplan and placement came out bit for bit equal to
run ``j``'s (the same ``1_synth.v`` and ``5_place.def``), so every change
from run ``j`` starts at the tree.

Clock-pin slew
--------------

The miss of run ``j`` sat on a leaf of nine flops in two groups 60 um
apart that also carried ``clkload205``, an INVx1 that the tree builder adds
as a dummy load for balance. The tree stage's leaf cut and leaf-buffer move
both required every sink to be a register clock pin, so the dummy load kept
the leaf out of both. They now pass over the builder's dummy loads, and a
leaf buffer that moves takes its dummy loads along to stand beside it, so
that their load stays where the builder balanced it and adds no wire.

The tree stage's report (``6_clock.txt``) and log::

   CLOCK 62 long leaves cut into 71 more parts
   CLOCK 44 leaf buffers moved to their sinks' centroid
   CLOCK 65 dummy loads moved beside their leaf buffers
   leaf_buffers_off_centroid_over_15_um 1 worst 17.5 clknet_leaf_3_clk_core_regs

Run ``j``'s tree cut 27 leaves and moved 14 buffers. A probe of the new
tree found every ``u_rob0`` funnel leaf within 27.8 um half-perimeter,
driver included (95.0 um on run ``j``). The one leaf over 15 um from its
centroid drives port registers and SRAM clock pins, which the balance moves
after the centring.

Sign-off reads the clock pins at TT with 12 ps to spare, which the ECO
revision's frozen tree keeps::

   slew/func/TT  47.719 ps (at most 60), u_merge/g_table[1].entry_reg[821]/CLK; 0 of 9626 pins over

The tree change did not cost port-register skew, which moved from 25.5,
21.3 and 23.1 ps at SS, TT and FF on run ``j`` to 29.4, 19.4 and 16.8 ps,
0 of 231 over, within the 909 ps bar of 45.45 ps.

Routing and repair
------------------

Global routing took 17 minutes (27 on run ``j``) and ended with setup at
-2.3 ps at SS and hold at +10.0 ps at FF on its guides, no overflow, and
port skew at 20.4 ps at SS. Detailed routing took 2 h 38 min at 14 threads,
28 iterations, with 18,934 violations after the first and 3,899 after the
second, and a memory peak of 29.2 GB::

   iteration   0       1      2      3     4    5     6    7     8 to 27
   violations  18,934  3,899  3,011  205   68   12    12   2     2 to 0
   minutes     19.6    29.5   25.3   20.6  12.1 18.2  5.0  21.8  under 1 each

The router ended with 0 violations. The post-route repair found no slew or
load miss. The ECO stage of the base made 11 threshold swaps in two rounds
and left setup at +3.1 ps at SS and hold at +3.1 ps at FF on the flow's
extraction::

   round 0 -16.3 -20.5 -0.4 -0.4 0 0
   round 1 -11.2 -11.2 1.5 0.0 1 7
   round 2 3.1 0.0 3.1 0.0 1 2

The worst setup path before the swaps was ``u_merge/g_table[0].head_q_reg[30]/D``
(-16.3 ps), and the worst hold endpoint an SRAM address input,
``u_rob1/u_bank_3/u_macro/addr_in[0]`` (-0.4 ps).

Hold buffers by endpoint class, from the same probe as run ``j`` on the
final database: 3,819 in all, 2,231 on scan inputs alone and 311 with
logic, 637 and 3 on flop data inputs, 518 and 117 on SRAM inputs, 2 on
logic. Nothing was changed for the SRAM clock, and the SRAM-input hold
buffers stay at 635.

Results
-------

``make signoff`` from a clean clone of commit 525d596 with an empty build
folder ran synthesis to the GDS, the picture, the own checks and the views,
and then stopped at the sign-off command, which refused ``--record`` and
``--release`` in one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The checkout was then moved to commit 46ca4e0, which adds only the scan
capture check, and ``make signoff SIGNOFF_ARGS=--record`` was run in it. No
stage fingerprint changed, so make rebuilt nothing. It ran the own checks
again, the capture check among them, and the sign-off with ``--record``
(``route_943_k_signoff``)::

   SIGNOFF PASS csm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone has no copy of the locked limits beside it, so ``lock`` was not
applicable there. The release run (``route_943_k_release``,
``runs/release_1.0.rst``) ran from the working repository, where the locked
limits are, and passed them: SIGNOFF PASS, 29 passed.

==============================  ===============  ===============
Figure                          route_943_j      route_943_k
==============================  ===============  ===============
verdict                         OPEN (clocks)    PASS
setup at SS, func               +3.7 ps          +3.1 ps
hold at FF, func and shift      +0.2 ps          +3.1 ps
port skew at SS / TT / FF       25.5 / 21.3 /    29.4 / 19.4 /
                                23.1 ps          16.8 ps
clock-pin slew at TT            63.7 ps, 5 pins  47.7 ps, 0 pins
signal slew at SS               283.8 ps, 0      273.4 ps, 0
static drop VDD / VSS           1.34 / 1.39%     1.34 / 1.39%
power on the workload           117.5 mW         117.5 mW
instances after routing         49,185           48,980
hold buffers                    3,861            3,819
endpoints under 34 ps, cells    155, 668 (1.36%) 156, 690 (1.41%)
fill-pointer / FEC loop setup   +274.0 / +35.9   +272.8 / +61.8 ps
global route, minutes           27               17
detailed route, minutes         163 (14 thr.)    158 (14 thr.)
final utilization               63.6%            63.6%
SLVT share                      1.4%             1.4%
==============================  ===============  ===============

Drop and power are estimates, since the SRAM views are typical only. The
worst setup path at SS runs from ``u_merge/g_table[0].read_next_reg[4]`` to
``head_q_reg[15]``, the worst hold at FF ends on
``u_rob1/u_bank_3/u_macro/addr_in[0]``.

Stage times of the rebuild, in seconds: synthesis 24, floorplan 12, grid 12,
global placement 109, placement 90, tree 377, global route 1,000, detailed
route 9,451, post-route repair 146, ECO 189, finish 105, GDS 10. The own
checks and views took 8 minutes after the GDS and the sign-off 12 minutes
at 8 cores. From the clean checkout to the GDS took 3 h 12 min.

Not closed, and why:

- SRAM-input hold buffers: not halved (635 against 549 on ``route_943_f``);
  no attempt in this run.
- detailed-routing time: 2 h 38 min at 14 threads against the aim of 90
  minutes. Nothing was changed for it. The same two tiles of the
  descriptor table as on run ``j`` hold 37% of the 3,899 violations left
  after the second iteration (744 and 693), with the double-spaced
  ``clknet_0_u_merge`` root a source of 575 of them.
