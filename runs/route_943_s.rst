Layout of the mended RTL (route_943_s, eco909_s)
================================================

Four function faults at the ports were mended in the RTL after release 1.1:
the frame pairing now pairs a VSS in the abort cycle and comes back into
step by a skew bound, an abort drops only the frame it aborts, and chunks
are stored back to back with reads ahead of a write queue so that 17 to
40-byte chunks are carried at the rated input. The RTL change moved the
synthesized netlist from 31,609 to 32,866 cells, so the base was laid out
again from synthesis with release 1.1's flow settings, in the build folder
of this checkout, and the 909 ps revision rebuilt from the new base by its
scripted rounds.

First routed base
-----------------

The first pass through the flow (detailed route 24 iterations, 0 violations,
27.7 minutes at 14 threads) ended in sign-off with three failures::

   FAIL  slack   hold/func/FF: -0.003777 ns, u_merge/g_table[1].entry_reg[1729]/QN to
                 u_merge/g_table[1].entry_reg[986]/SI; 6 of 21795 endpoints miss
                 hold/func/SS: -0.003519 ns, u_rob0/desc_reg[7]/QN to u_merge/g_table[0].entry_reg[1899]/D
   FAIL  clocks  port_skew/func/SS/clk_core: 0.085152 ns (at most 0.04715),
                 u_merge/g_table[0].entry_reg[1927]/CLK at 0.4132, mean 0.328
   FAIL  record  cell_area_um2: 7387.6, recorded as 6945.2 ...

- Hold: the six misses at FF were scan hops from one flop straight into the
  next flop's scan input and one descriptor load. The threshold ECO may not
  swap a register, so it had no cell to slow on them, and no stage after
  the global route adds hold cells.
- Port skew: the register is the end of a scan chain in the descriptor
  table. The tree stage had moved it onto a sibling buffer below its entry's
  one-drive clock gate, judged on the placement's wire estimate. On the
  routed wires the gate drove 17.7 fF with a 222 ps slew, and the register
  lay 85 ps behind the mean arrival at SS.
- Record: the figures of the recorded release had moved with the new RTL,
  as expected. The sign-off of the mended base was run with ``--record``.

Fixes
-----

- The post-route repair adds hold cells (the kit's HB cells) where hold at
  FF or SS on the extracted wires is under 3 ps, and sizes the one-drive
  clock gate of a port register more than 38 ps late up to ICGx2. Only the
  touched nets lose their wires, the rest is kept, and the detailed route
  must end with 0 violations (it did: 28 hold cells, 1 gate, 60 nets).
- The ECO stage swaps the clock path of a port register that is still more
  than 38 ps late to a faster flavour, and for hold it may give a scan flop
  the slower flavour when the flop's own paths keep 10 ps of setup. The
  flop's clock pin then loads the tree with 0.52 fF at RVT against 0.54 fF
  at LVT.
- In the 909 ps rounds the setup swaps had taken hold at FF from +3.2 to
  -12.3 ps. Each round now slows one cell per short path while setup keeps
  its target. The cause of the misses is taken up under 909 ps revision
  below.
- The scan capture check could not shift its fixed write data into chain 0,
  where ``request_wdata[16]`` follows ``request_level``. That bit of the
  write data now takes the value ``request_level`` leaves there.

Results
-------

Sign-off of the base, ``route_943_s_signoff`` (``--record``): SIGNOFF PASS
csm, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record.

==========================================  ====================  ===================
Figure                                      First routed base     ``route_943_s``
==========================================  ====================  ===================
Setup at SS, func                           +3.0 ps               +3.3 ps
Hold at FF / SS                             -3.8 / -3.5 ps        +3.2 / +13.1 ps
Port-register skew at SS                    85.2 ps               30.4 ps
Clock-pin slew at TT                                              40.8 ps
Static IR drop (estimate)                                         1.37%
Power on the workload (estimate)            116.9 mW              116.9 mW, 103.6 in macros
Standard-cell area                          7,387.6 um2           7,390.5 um2
Instances                                   45,807                45,835
SLVT share                                  1.6%                  1.6%
Endpoints under 34 ps at 943 ps                                   194, 676 cells (1.48%)
Fill-pointer and FEC remainder loops, SS                          +282.7, +43.7 ps
Detailed route, 14 threads                  27.7 min              27.7 min
==========================================  ====================  ===================

Own checks on the base: scan shift of all 16 chains passes and fails with
chain 5 broken; scan capture passes and fails with the read-data gate
enabled on every access; the four-state reset check passes; the function
checks pass (bench 16 of 16 items, lines 100%, branches 99.6%, mutants
96.7%, 100% in control).

909 ps revision
---------------

The first build of the revision (rounds ``eco909_s1`` and ``eco909_s2``)
started from a copy of the base's final database. Round 1 (threshold
swaps) gave::

   figure                         before    after
   func_setup_slow_ps              -30.7      8.6
   func_hold_fast_ps                 3.2     -4.9
   func_hold_tns_fast_ps             0.0     -7.2

The two misses were ``u_rob0/u_bank_0`` write-data bits 63 and 27. Round 2,
with sizing, added two hold buffers, and its detailed route of the touched
nets held 11 M2 spacing violations from iteration 1 to iteration 6 and was
stopped.

The paths behind the misses run from the write queue's ``place_reg``
through an OR2, an OAI21, a hold cell and an SRAM branch buffer, and keep
236 to 253 ps of setup at SS at 909 ps, so no setup repair had reason to
touch them. The round's plan showed that it had: the threshold swap of
the repair counts BUFx4 as another flavour of the HB4xp67 hold cell, and
it had made three of the base's hold cells on these inputs plain buffers
(``hold6058``, ``hold6081``, ``hold6230``, HB4xp67 RVT to BUFx4 RVT), which
took about 20 ps of hold from each path::

   round_0  hold6058/Y (HB4xp67_ASAP7_75t_R)   41.84 ps at FF   hold slack +16.0 ps
   round_1  hold6058/Y (BUFx4_ASAP7_75t_R)     16.71 ps at FF   hold slack  -4.9 ps

The rounds now hold every HB cell of the base, as they hold registers,
clock gates and clock nets, and the last round makes threshold swaps
only (``ECO_LAST_MOVES=vt_swap``); sizing with hold buffers stays
selectable. ``eco909_s3`` was built by ``make eco-revision`` on a copy of
``route_943_s``'s final database, outside the base's stage chain:

==========================================  ====================  ===================
Figure (flow's extraction)                  ``eco909_s1``         ``eco909_s3``
==========================================  ====================  ===================
Setup at SS, func                           +8.6 ps               +8.0 ps
Hold at FF                                  -4.9 ps               +3.2 ps
Cells swapped (round 1, round 2)            73 and 3 resized      67, 0
Nets rerouted                               6                     0
==========================================  ====================  ===================

Round 2 found no endpoint under its target and changed nothing. Touch check:
67 of 45,835 instances (0.15%) remastered, no cell moved or added, SLVT
share 1.8% (750 of 42,238 cells).

Sign-off, ``eco909_s3_signoff`` (``--record``): SIGNOFF PASS csm_eco, 29
passed; not applicable: antenna, rebuilt, levels, faults, record. Setup
+8.0 ps at SS, hold +3.2 ps at FF, +8.9 ps at TT and +13.1 ps at SS,
port-register skew 30.4 ps at SS, clock-pin slew 40.8 ps, IR drop 1.41% and
power 119.2 mW (both estimates). The one surviving mutant is the known
``request_write`` term of ``csm_regs``.

Own checks on ``eco909_s3``, each with its bad case failing as it must:
touch check, final utilization (63.8%) and SLVT share, scan shift of all
16 chains, scan capture, no endpoint under the 34 ps step at 943 ps (194
on the base), and ``make views`` (view check PASS).

Analysis of the base
--------------------

``make cell-roles``, ``route-iterations`` and ``hold-margin`` were run on
``route_943_s``, each with its bad input refused:

- 2,894 hold cells (295.0 um2), 785 of them on SRAM inputs, against 718 in
  release 1.1. 1,229 are scan hops between two tree leaves.
- Detailed route: 14,913 violations after iteration 0, 68 after iteration
  3, then 1 to 3 near the north edge (tiles at y = 125 um) until iteration
  28 cleared them; 24.8 minutes in the iterations.
- Hold estimate against the sign-off's FF extraction, over 12,905 endpoints
  within 40 ps of a miss: median 0.0 ps, 90th percentile 2.8 ps optimistic,
  worst 29.6 ps optimistic (``u_rob0/u_bank_2`` write data).

The hold-margin target first found no extraction, because the sign-off
folder names it ``FF.spef``; the target now looks for that name as well.

A clean clone rebuilt the flow as release 1.2 (``route_943_t``,
``eco909_t``, ``runs/release_1.2.rst``). It is not this layout, because the
tree stage does not repeat exactly, and it is signed off in its own right.
