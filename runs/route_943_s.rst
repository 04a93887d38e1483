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
  its target (-12.3 to -4.9 ps in round 1). The two misses left, SRAM
  write-data bits of ``u_rob0`` whose paths were all RVT, go to the last
  round, which may size and add hold buffers (``ECO_LAST_MOVES``).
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

``eco909_s`` starts from a copy of the base's final database. Round 1
(threshold swaps) gave::

   figure                         before    after
   func_setup_slow_ps              -30.7      8.6
   func_hold_fast_ps                 3.2     -4.9
   func_hold_tns_fast_ps             0.0     -7.2

The two misses left are ``u_rob0/u_bank_0`` write-data bits 63 and 27,
launched by the write queue's ``place_reg`` and passing an OR2, an OAI21, a
hold buffer and an SRAM branch buffer, all RVT already. Round 2, with
sizing (``ECO_LAST_MOVES``), added two hold buffers and reached +3.2 ps of
hold at FF on its estimate with setup at +8.6 ps. Its detailed route of the
touched nets then held 11 M2 spacing violations from iteration 1 to
iteration 6 and was stopped as not converging. The revision is therefore
not closed, and its own checks, views and sign-off were not run. The next
step is to place those hold cells where the M2 tracks are free, or to take
the hold on these bits from the base's write-data paths before the tree is
frozen.

Not run here: ``make cell-roles`` (hold buffers by role), ``make
route-iterations`` and ``make hold-margin``, so the per-role hold counts of
release 1.1 have no counterpart for this base. The layout was not rebuilt
from a clean clone, and ``make release`` was not run.
