Placement at 943 ps
===================

The full RTL was taken from synthesis through the floorplan, the power grid,
scan insertion and global placement to a repaired detailed placement, with
``clk_core`` at 943 ps, 20 ps of setup margin, 30 ps of uncertainty and 5% OCV
(10% on the SRAM macros). Clocks are still ideal, so hold is not judged yet.

Synthesis
---------

The first synthesis of the whole design stopped in ``check -assert``::

   Not mapping memory \head in module \csm_merge$csm.u_merge (write clock 1 is incompatible with other clocks).
   Warning: Cell csm_merge$csm.u_merge.g_table[0].entry is an unmapped internal cell of type $mem_v2.
   ERROR: Found 3 problems in 'check -assert'.

Slang turns every unpacked array into a memory, and the descriptor tables of
the merge clock each entry through its own clock gate, which ``memory_map``
refuses. Every memory of the design is an SRAM macro behind a wrapper, so we
read the RTL with ``--no-implicit-memories`` and the arrays stay registers.
Synthesis then gave 31,625 cells with 4,888 um2 of standard cells by their
Liberty area, or 5,128 um2 by their LEF footprint, which the floorplan uses.
With the 11,798 um2 of macros at 56% that gives a core of 213.0 x 142.0 um
(die 215.1 x 144.2 um).

Repair before legalization
--------------------------

The first placement repaired timing on the global placement and then
legalized. Repair saw nothing to do, and legalization undid it::

   [INFO RSZ-0098] No setup violations found
   max displacement           43.8 u
   -38.12   slack (VIOLATED)   u_rob0/stopped_reg -> u_rob0/u_bank_3/u_macro/addr_in[4]

On that path a buffer from ``repair_design`` drove 16 loads at 223 ps of slew
once legalized. We now legalize first, repair slew and timing on the legal
places, and legalize again for the cells that repair added.

========================  ==============  ==============
Figure                    repair, legal   legal, repair
========================  ==============  ==============
setup slack at SS (ps)    -38.1           +29.9
setup TNS at SS (ps)      -157.8          0
setup slack at FF (ps)    +210.3          +210.3
hold slack at FF (ps)     -14.2           -14.2
instances                 35,168          35,218
cell area (um2)           5,861.5         5,873.7
utilization               58.4%           58.4%
LVT / RVT / SLVT          99.5 / 0.5 / 0  99.3 / 0.7 / 0
trial global route        0 overflow      0 overflow
========================  ==============  ==============

Worst paths
-----------

The worst paths at SS all start at ``u_rob0/stopped_reg``, which reaches the
address of all six banks of link 0 and the merge's read pointers in one
cycle. It has 29.9 ps of slack at 943 ps, so it misses 909 ps by about 4 ps
and is the first path for the timing ECO. The next are the deskew FIFO's read
data into the reorder writer (34.2 ps) and the receivers' header correction
(``check_syndrome`` to ``decode_near``, 60 ps and more).

Power grid
----------

A static drop estimate on this placement (``make ir-estimate``: inputs at a
fifth of the cycles, the SRAMs at the specification's power, bumps 50 um
apart, M8 and M9 at 0.4 ohm a square) showed the first grid too weak. With
M5 and M6 straps every 10.8 um and M7 every 21.6 um, most of the middle band
fell 6 to 9% at a uniform activity of 0.2. We made the straps denser, which
still leaves about 90% of the tracks of each layer to signals:

==========================  =========  =========
M5 / M6 / M7 pitch (um)     VDD drop   VSS drop
==========================  =========  =========
5.4 / 5.4 / 10.8            4.2%
2.7 / 5.4 / 10.8 (kept)     2.8%       1.5%
==========================  =========  =========

The worst VDD point (2.8%) is a group of cells in ``u_rx1``; under 2% at
typical voltage and with the workload's clock gating is likely but not shown.
The trial global route stayed at 0 overflow with 17.6% of the resources used.

What was not checked
--------------------

Hold (the FIFO write pins miss by 14 ps before the tree), routing, the
sign-off drop and the crossings are judged after the clock tree and routing. The early
sign-off run on this database gave SIGNOFF PARTIAL with no failure.
