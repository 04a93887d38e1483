Closure at 943 ps: run i
========================

The first full pass (``route_943_f``, sign-off ``route_943_f_signoff``)
ended in SIGNOFF OPEN with ``clocks`` and ``electrical`` open. Run ``i``
takes each class of miss to its cause. It was made on one machine at 8
threads from the frozen outline (the floorplan report of run ``i`` equals
run ``f``'s line for line) and the scripts of commit 69cef66. The causes
were read from probes of the final database of ``route_943_f`` with its
extraction (``build/probe_i``) and from the sign-off's own timing tables.

Port-register skew
------------------

Sign-off counts a register as a port register when it stands at the far end
of an endpoint's worst setup or hold path that starts at an input port or
ends at an output port. The reset pins are asynchronous and start none.
Read that way, the timing tables of ``route_943_f_signoff`` give exactly the
231 ``clk_core`` port registers of the check. The tree stage had searched
only from the DSI and PCS inputs and found 220. It missed the first flop of
each scan chain, which the tree stage itself picks when it orders a chain
by clock leaf, so that flop could land anywhere::

   slack  max setup  0.192481  u_frame/out_spare_full_reg/SI  scan_in[14]
   port_skew/func/SS/clk_core  0.10107 ns (at most 0.04715),
       u_frame/out_spare_full_reg/CLK at 0.4352, mean 0.3341

The tree stage now takes its port registers from every endpoint's worst
path in the same way. It counts 231 on ``clock_943_i``, the same number as
sign-off, and balances all of them toward the mean of every register, the
mean that sign-off uses. The balancing threshold stays at 30 ps at SS, so
that the registers stay inside the 909 ps bar of 45.45 ps after routing.

That margin was not enough. On the routed wires the DSI input registers of
link 1 came out early, 51.6 ps before the mean at SS, and 37 of the 231 are
over 47.15 ps (34.4 ps at TT and 24.3 ps at FF, both within)::

   port_skew/func/SS/clk_core  0.051608 ns (at most 0.04715),
       u_rx1/pin_data_reg[24]/CLK at 0.2799, mean 0.3315; 37 of 231 port registers over

The tree stage judged them at 37.2 ps on placement wires, so the routed
clock wires moved them about 15 ps. The class stays open at the base and in
the ECO revision, whose tree is frozen. The next tree run needs a tighter
balancing threshold at SS for early registers, or a balance judged on
global-route parasitics.

=============================  ============  ============  ===========
Figure                         clock_943_f   clock_943_i   sign-off i
=============================  ============  ============  ===========
port registers (clk_core)      220           231           231
port skew at SS, tree          39.2 ps       37.2 ps
port skew at FF, tree          28.4 ps       18.2 ps
port skew at SS, sign-off      101.1 ps                    51.6 ps
port skew at FF, sign-off      75.2 ps                     24.3 ps
=============================  ============  ============  ===========

Clock-pin slew
--------------

All five pins over 60 ps at TT in ``route_943_f_signoff`` hang on one leaf
below the ``u_rob0`` funnel clock gate. The probe found it spread over
95 um for 11 flops, with a BUFx12 at one end::

   74.7 u_rob0/word_reg[29]/CLK  net clknet_3_5__leaf_u_rob0/funnel_clk  fo=11  len=95.0

The tree builder clusters the flops of a gated branch coarsely. The tree
stage now cuts every leaf whose flops span more than 40 um (half-perimeter)
in halves along its longer side until each part is within 40 um. The leaf
buffer moves to the first part and each other part gets a sibling buffer
on the same input net. On ``clock_943_i`` 27 leaves were cut into 54 parts.
The cut did not reach the funnel leaf. Sign-off of ``route_943_i`` still
reads 64.0 ps at TT on ``u_rob0/word_reg[29]/CLK``, 5 pins over. A probe of
its final database shows why::

   70.7 u_rob0/word_reg[29]/CLK  net clknet_3_5__leaf_u_rob0/funnel_clk  fo=11  len=95.0

The ten flops themselves lie within 40 um, so the leaf was not cut, but
the leaf buffer stands about 60 um from them. The cause is the buffer's
place, not the cluster, and a fix must move the leaf buffer to its flops'
centroid whenever it stands far from them. This was found after the route
and the class stays open. The SRAM clock pins read 84 to 91 ps at SS on
sibling buffers that legalization carried 44 um from the pin, out of the
pin channel, which holds no rows; at TT they are within the limit.

Signal slew
-----------

The 76 pins over Liberty's 320 ps at SS in ``route_943_f_signoff`` fall in
five groups. The probe read the slew at the driver and at the loads::

   60 pins  u_merge/net2792   BUFx6f, 82 loads over 46 um, 159 ps at the driver, 429 ps at the loads
    5 pins  net2838           BUFx5 on core_reset, 6 loads over 191 um
    7 pins  u_rob0, u_rob1    BUFx2 and BUFx5 to SRAM input branches over 158 to 175 um
    3 pins  u_merge/_02978_   an SDFHx1 output over 88 um
    1 pin   u_rob0/_0078_     an SDFHx1 output over 74 um

The global stage's repair had passed all of them, because the guides'
estimate misses the resistance of such wires: the first group has a strong
driver and a fast input, and its slew grows on the wire alone. The tree and
global stages now hold fanout to 24 and wires to 60 um in their repair (in
the flow only; the constraints set no fanout limit). On ``route_943_i`` the
first repair found 151 fanout misses and 731 long wires and added 1,320
buffers on 881 nets. A second slew repair after the first hold repair
added 381 buffers on 354 long wires. The global stage then reads no slew or
load miss.

A first try of the new order repaired slew after the last hold repair,
with no setup repair behind it, and ended the global stage at -104.5 ps
(``route_943_i`` try 1, 49,656 instances). The second slew repair now runs
ahead of the second setup repair.

What is left after detailed routing goes to a new repair stage on the
routed database: slew and load repair on the extraction, with the test
case analysis lifted, legalizing only new and resized cells and routing
only their nets again. A trial of that stage on the routed database of
``route_943_f``, with fanout held to 24 as well, added 866 buffers on 399
nets, and its detailed route had not ended after an hour, so the stage
repairs slew and load alone. On ``route_943_i`` the repair stage found no slew or load miss on the
extracted wires and changed nothing (``7_repair.txt``: 0 cells added, 0
nets rerouted).

Hold buffers and the SRAM clock
-------------------------------

Each hold buffer of ``route_943_f`` was followed through buffers to the
pins it delays:

==============================  =======
Endpoint class                  Buffers
==============================  =======
scan inputs (SI)                2,259
scan inputs and logic           474
flop data inputs (D)            653
flop data inputs and logic      5
SRAM inputs                     447
SRAM inputs and logic           102
other logic                     7
all hold buffers                3,947
==============================  =======

The tree stage also gave each SRAM input that shares its net a branch
buffer of its own (1,048), so that hold delay lands on the SRAM's branch.
Most hold buffers serve the scan chains, not the SRAMs.

The SRAMs are clocked late against the registers that write them. At FF on
``route_943_f``:

========================  ==========  ================  ==================
SRAM                      clock pin   writers, median   sibling buffer
========================  ==========  ================  ==================
``u_rob0/u_bank_5``       286.8 ps    185.8 ps (90)     251.8 in, 278.7 out
``u_rob1/u_bank_1``       287.6 ps    211.2 ps (90)     244.2 in, 269.7 out
``u_fec/u_buffer_1``      285.1 ps    166.0 ps (147)    253.8 in, 283.0 out
``u_dsk0/u_ram``          249.6 ps    201.8 ps (75)     222.6 in, 245.0 out
========================  ==========  ================  ==================

The writers sit mostly on gated branches (``u_rob0/stage_clk``,
``u_fec/word_clk``, ``u_rx0/out_clk``), whose leaves arrive early. The SRAM
pin hangs on a sibling of the nearest ungated leaf buffer, which is a
level-3 net of the register tree, and that sibling is legalized out of the
pin channel, 20 to 45 um away (``u_rob0/u_bank_5``'s stands on the top row,
18 um east of the bank). About 50 ps of the gap is the wire into and out of
the sibling.

Runs ``clock_943_g`` (the pin hung on a net predicted to arrive at the
SRAMs' level) and ``clock_943_h`` (siblings climbing the tree) failed, on
setup of the write paths and on port skew from the load they put on the
upper nets. No third attempt was made in run ``i``, so the SRAM clock stays
open. Run ``i`` added fewer hold buffers at the global stage (960 against
3,005), because its fanout and wire buffers already delay many short paths.

On the final database of ``route_943_i`` the same count reads 3,846 hold
buffers: 2,213 on scan inputs alone and 400 with logic, 599 and 4 on flop
data inputs, 506 and 121 on SRAM inputs, 3 on logic. The SRAM clock pins
arrive between 224.6 and 277.6 ps at FF against a mean of 196.1 ps over all
registers (248.2 to 287.6 ps against 197.4 ps on ``route_943_f``). The
SRAM-input hold buffers did not fall (627 against 549), so the aim of
halving them is not met, and instances grew to 49,459 with the fanout and
wire buffers.

Detailed-routing time
---------------------

Detailed routing of ``route_943_i`` took 3 h 21 min at 8 threads (12,070
s), against 2 h 49 min for ``route_943_f``, with 2,328 more instances. The
iterations::

   iteration        0       1      2      3     4     5 to 29
   violations       19,161  3,675  2,965  198   17    5, then 1 for 20 iterations, then 0
   minutes          34.9    55.3   39.1   26.7  12.2  4 to 20, then under 1 each

The first three iterations hold 2 h 9 min of the run. The violations of
each iteration were to be kept by ``-drc_report_iter_step 1``, and this
record said that the router wrote no such report. That was wrong: the files
``7_route_drc.rpt-N.rpt`` were written and not read. Run ``j`` reads them
(``runs/closure_943_j.rst``).
The aim of 90 minutes is not met, and the cause stays open. Global routing
used 26.7% of the resources (41.5% on M2 and M3), the middle band 34.3% of
its guides, without overflow.

Setup and the ECO margin
------------------------

Sign-off of ``route_943_i`` reads setup +3.27 ps at SS in ``func`` and
hold +3.78 ps at FF, after the route stage's -6.1 ps and four threshold
swaps of the ECO stage (7_eco.txt). SLVT is 1.5% of the cells, under the
25% for the base. On the final database ``make eco-paths`` counts 75
endpoints under 34 ps at 943 ps with 592 cells on their paths (1.20% of
49,443 instances). The packer's fill-pointer loop has 276.8 ps of setup
slack at SS and the FEC remainder loop 3.9 ps (282.0 and 24.2 ps on
``route_943_f``).

Static IR drop
--------------

The grid stays as it is. The bump map moved 17 um west, so that each
deskew FIFO has a VDD and a VSS column within 13 um; the record is
``runs/ir_943.rst``. The sign-off's ``ir`` check on ``route_943_f`` with
the new map reads 1.34% on VDD and 1.38% on VSS (run ``ir_f_bumps``),
about 1.43% at 909 ps. Sign-off of ``route_943_i`` reads 1.34% on VDD and 1.39% on VSS, with
117.5 mW on the workload (estimates, since the SRAM views are typical only).

Results
-------

Sign-off of ``route_943_i`` (``build/signoff/run_i``): 26 checks passed,
``clocks`` open, ``electrical`` failed only because its pending row for slew
no longer had anything to cover, and ``record`` failed because the figures
moved from those recorded for ``route_943_f``. The pending list was brought
up to date and the whole sign-off run again with ``--record``
(``build/signoff/run_i_record``), which gave SIGNOFF OPEN: 27 checks passed
and ``clocks`` open. Both runs together are ``route_943_i_signoff``.

==============================  ===============  ===============
Figure                          route_943_f      route_943_i
==============================  ===============  ===============
setup at SS, func               +5.1 ps          +3.3 ps
hold at FF                      +3.1 ps          +3.8 ps
port skew at SS / FF            101.1 / 75.2 ps  51.6 / 24.3 ps
port registers over             5 of 231         37 of 231
clock-pin slew at TT            68.6 ps, 5 pins  64.0 ps, 5 pins
signal slew at SS               423.5 ps, 76     279.1 ps, 0
static drop VDD / VSS           1.29 / 1.90%     1.34 / 1.39%
power on the workload           117.0 mW         117.5 mW
instances after routing         47,131           49,459
hold buffers                    3,947            3,846
global route, minutes           17               29
detailed route, minutes         169              201
final utilization               62.6%            63.7%
==============================  ===============  ===============

Not closed, and why:

- port skew at SS, 51.6 ps against 47.15: the routed clock wires moved the
  early DSI input registers about 15 ps beyond the tree stage's estimate.
- clock-pin slew at TT, 64.0 ps: the funnel leaf buffer stands about 60 um
  from its flops.
- SRAM-input hold buffers: not halved (627 against 549).
- detailed-routing time: 3 h 21 min, the cause not located.

Each of the first two needs a new tree and a new route, about five hours
with global and detailed routing, which did not fit in this run.
