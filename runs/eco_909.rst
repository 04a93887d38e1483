ECO revision at 909 ps
======================

The 1.10 GHz stepping is closed by timing-ECO rounds on a copy of the
base's final database. ``make eco-revision`` copies ``8_final.odb`` and its
extraction to ``$(BUILD)/eco909/round_0``, and each round reads the previous
round's extraction at 909 ps, repairs, and writes the next database with a
report of both modes at SS and FF, its edits and its touch check. The
rounds run threshold swaps only (``ECO_MOVES=vt_swap``): a swap leaves every
pin and wire in place, so no net is routed again. Registers, clock gates and
clock nets are held.

Development run (``eco_dev``)
-----------------------------

The scripts were first run on a copy of ``route_943_f``. One round of 69
LVT to SLVT swaps took setup at SS from -28.9 to +8.4 ps on the flow's
extraction. Its sign-off passed timing, ``frozen``, ``equiv`` and ``rtl``,
and failed only on the clock and slew misses of that base. The resizing
path of the round script (``ECO_MOVES=vt_swap,sizeup,swap``) reached +8.0 ps
on the estimate with 10 resizes and 37 swaps, but its detailed route of the
touched nets visited the whole die and stopped with DRT-1231 on a net it had
not touched, at 16.8 GB. That path has never finished a run and is not used.

Run ``eco909_i`` on ``route_943_i``
-----------------------------------

Figures of the flow's extraction (``reports/round_N.txt``), in ps:

==================================  ========  ========  ========
Figure                              round 0   round 1   round 2
==================================  ========  ========  ========
func setup at SS (TNS)              -30.7     +6.8      +6.8
                                    (-780.9)  (0)       (0)
func hold at FF                     +3.8      +3.8      +3.8
shift setup at SS                   +7366.6   same      same
shift hold at FF                    +3.8      +3.8      +3.8
packer fill pointer, setup at SS    +204.7    +204.7    +204.7
FEC remainder, setup at SS          -30.1     +13.0     +13.0
cells swapped, round / total                  118 / 118 0 / 118
instances touched                             0.24%     0.24%
SLVT share of cells                 1.5%      1.72%     1.72%
==================================  ========  ========  ========

The touch check counts against the base's 49,459 instances without
fillers, so 4% allows 1,978. No cell was added, moved or resized and no net
was routed again. Round 2 found nothing left to repair.

The sign-off of the ECO database (``eco909_i_signoff``, run with
``--record``, ``build/signoff/run_i_eco_record``) gave SIGNOFF OPEN: 28
checks passed and ``clocks`` open. Setup at SS is +6.8 ps at 909 ps, hold
at FF +3.8 ps, ``frozen`` finds 0 changes to ports, logic, pins, outline and
tree, ``equiv`` and ``rtl`` prove the netlist, and the goal ``period_ns``
reads 0.909. Static drop is 1.37% on VDD and 1.42% on VSS with 119.8 mW on
the workload at 0.909 ns (estimates). The own checks passed on the ECO
database: touch (118 instances, 0.24%, and its bad case), scan shift
through 16 chains, final utilization and SLVT share, and the path count
(0 endpoints under 34 ps at 943 ps, against 75 on the base, which its bad
case must find). The FEC remainder loop has +47.0 ps at 943 ps after the
swaps and +13.0 ps at 909 ps.

``clocks`` stays open for the frozen tree of the base: port-register skew
at SS is 51.6 ps against 45.45 ps (37 of 231 over), and clock-pin slew at
TT is 64.0 ps on the ``u_rob0`` funnel leaf. Neither can move without a
new tree, which the ECO may not build.

Run ``eco909_j`` on ``route_943_j``
-----------------------------------

The same scripts on a copy of ``route_943_j``'s final database
(``make BUILD=build/run_j ECO_BASE=build/run_j_base/8_final.odb
eco-revision`` and the own checks, the base given through a folder of links
so that no rule reached the base's stage chain). Figures of the flow's
extraction (``reports/round_N.txt``), in ps:

==================================  ========  ========  ========
Figure                              round 0   round 1   round 2
==================================  ========  ========  ========
func setup at SS (TNS)              -30.3     +8.3      +8.3
                                    (-1452.3) (0)       (0)
func hold at FF                     +0.2      +0.2      +0.2
shift setup at SS                   +7357.2   same      same
shift hold at FF                    +0.2      +0.2      +0.2
packer fill pointer, setup at SS    +198.6    +198.6    +198.6
FEC remainder, setup at SS          +1.9      +8.5      +8.5
cells swapped, round / total                  105 / 105 0 / 105
instances touched                             0.21%     0.21%
SLVT share of cells                 1.4%      1.67%     1.67%
==================================  ========  ========  ========

The touch check counts against the base's 49,185 instances, so 4% allows
1,967. No cell was added, moved or resized and no net was routed again;
its bad case (2,000 cells moved by one site) failed, as it must. The final
check (utilization 63.6%, SLVT 1.7%, and its bad case), the scan shift
through 16 chains and the path count (0 endpoints under 34 ps at 943 ps;
fill-pointer loop +274.0 ps and FEC remainder loop +42.5 ps at 943 ps)
passed on the ECO database, and ``make views`` built and checked its views
at 909 ps.

The sign-off of the ECO database (``eco909_j_signoff``, run with
``--record``, ``build/signoff/run_j_eco_record``) gave SIGNOFF OPEN: 28
checks passed and ``clocks`` open on clock-pin slew alone. Setup at SS is
+8.3 ps at 909 ps and hold at FF +0.2 ps in both modes; ``frozen`` finds 0
changes to ports, logic, pins, pin order, outline and tree; ``equiv`` and
``rtl`` prove the netlist; the goal ``period_ns`` reads 0.909. Port-register
skew is 25.5 ps at SS against the 45.45 ps bar, 0 of 231 over. Static drop
is 1.37% on VDD and 1.42% on VSS with 119.8 mW on the workload at 0.909 ns
(estimates). Clock-pin slew at TT stays at 63.7 ps on the ``u_rob0``
funnel leaf of the frozen tree, which the ECO may not rebuild.


Run ``eco909_k`` on ``route_943_k``
-----------------------------------

The same scripts on a copy of the signed-off ``route_943_k``, run by
``make signoff`` in the clean checkout after the base's sign-off (commit
46ca4e0, whose ECO scripts equal those of ``eco909_j``). Figures of the
flow's extraction (``reports/round_N_func.txt``, ``round_N_shift.txt``), in
ps:

==================================  ========  ========  ========
Figure                              round 0   round 1   round 2
==================================  ========  ========  ========
func setup at SS (TNS)              -30.9     +8.2      +8.2
                                    (-1428.9) (0)       (0)
func hold at FF                     +3.1      +3.1      +3.1
shift setup at SS                   +7372.2   same      same
shift hold at FF                    +3.1      +3.1      +3.1
packer fill pointer, setup at SS    +201.5    +201.5    +201.5
FEC remainder, setup at SS          +27.8     +27.8     +27.8
cells swapped, round / total                  94 / 94   0 / 94
instances touched                             0.19%     0.19%
SLVT share of cells                 1.4%      1.65%     1.65%
==================================  ========  ========  ========

The touch check counts against the base's 48,980 instances, so 4% allows
1,959. No cell was added, moved or resized and no net was routed again; its
bad case (2,000 cells moved by one site, 2,089 touched) failed, as it must.
The base's tree left the two loops more slack at 909 ps than on
``route_943_j`` (FEC remainder +27.8 against +1.9 ps before the swaps), and
no swap was needed on either loop.

The final check (utilization 63.6%, SLVT 1.65%, and its bad case), the
scan shift through 16 chains, the scan capture check and the path count (0
endpoints under 34 ps at 943 ps), each with its bad case, passed on the ECO
database, and ``make views`` built and checked its views at 909 ps.

The sign-off of the ECO database (``eco909_k_signoff``, with ``--record``,
in ``build/signoff/csm_eco`` of the clean checkout) gave::

   SIGNOFF PASS csm_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at SS is +8.2 ps at 909 ps and hold at FF +3.1 ps in both modes.
``frozen`` finds 0 changes to ports, logic, pins, pin order, outline and
tree, ``equiv`` and ``rtl`` prove the netlist, and the goal ``period_ns``
reads 0.909. The frozen tree meets its 909 ps bars: port-register skew 29.4
ps at SS against 45.45, 0 of 231 over, and clock-pin slew 47.7 ps at TT
against 60. Static drop is 1.37% on VDD and 1.42% on VSS with 119.8 mW on
the workload at 0.909 ns (estimates). The release run of the same database
is recorded in ``runs/release_1.0.rst``.
