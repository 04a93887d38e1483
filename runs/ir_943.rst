Static IR drop at 943 ps: deskew FIFOs and the bump phase
=========================================================

The sign-off run ``route_943_f_signoff`` passed the static drop check on
both rails, but with little room: 1.29% on VDD and 1.90% on VSS, against
the specification's 2% per rail. The ECO revision drives a few percent more
current through the same grid, and the grid cannot change after the base.
So we looked for the cause, and for the smallest change that leaves margin
for both revisions. Every figure here rests on the SRAMs' typical-only
models and on the specification's allowance per macro, so all of them are
estimates.

The check's own lines (``ir/VSS.log`` and the report)::

   Net              : VSS
   Total power      : 1.17e-01 W
   Worstcase IR drop: 1.33e-02 V
   Percentage drop  : 1.90 %

   drop/VSS  1.9029 % (at most 2), 13.3 mV at u_dsk0/u_ram/u_macro (20.38, 91.92)

Where the drop is
-----------------

Both rails peak on the deskew FIFOs. These stand in the west band at x =
16.2 to 24.6 um, ``u_dsk0`` at y = 75.4 to 109.0 um and ``u_dsk1`` at
y = 35.3 to 68.9 um. VSS reaches 13.3 mV on ``u_dsk0`` and 13.1 mV on
``u_dsk1``. The worst standard cell reads 9.6 mV. It is a clock buffer between
the two FIFOs (``clkbuf_3_0__f_clk_core_regs``). Away from the FIFOs, VDD
peaks at 6.0 mV under the FEC buffers.

Two causes combine at the FIFOs:

- Current density. Each FIFO draws 7.85 mW (5.86 mW of typical Liberty
  power plus the 2 mW allowance) on 8.36 x 33.6 um, which is 28 uW/um2. A reorder
  bank draws 6.0 mW on 16.72 x 42 um (8.5 uW/um2), and an FEC buffer draws 8.0 mW
  on 16.72 x 84 um (5.7 uW/um2).
- Bump phase. The VDD column at x = 25 um stands over the FIFOs, and the M9
  straps at 21.98 and 27.38 um lie under its pad. The nearest VSS column is at
  x = 50 um, and there is none to the west. The FIFOs' VSS current therefore
  runs about 27 um east through M8 and M9 before it reaches a feed.

The grid is the same for both nets. Widths, pitches and layers match, VSS
is the first strap of each pair, and the final DEF holds the same via arrays
for each net (2,191 V5, 540 V6, 520 V7 and 1,014 full V8). Swapping the two bump
columns swaps the result (VDD 1.81%, VSS 1.16%). The excess on VSS comes from
the phase of the bump map alone.

With a bump right over it, a FIFO still drops 8.2 to 9.1 mV. Its current
leaves the M4 rails through four M5 straps per net and runs along M6 straps
every 5.4 um. It reaches M7 only every 10.8 um, and the VSS M7 straps (x = 13.9
and 24.7 um) lie on the FIFO's edges. The current file shows about 0.22 mA on
each M4 rail. The macro's current is therefore spread over its pins, and the peak is no
single-node artefact.

Trials
------

The trials ran ``analyze_power_grid`` on a copy of the sign-off's layout
in ``build/ir_dev``. They used the sign-off's power per instance, its layer
resistances and its 0.70 V supply. The feeds were built the way
``flow/csm/power_sources.tcl`` builds them, from a bump map given for each
trial. With the sign-off's map, the copy reproduces the check exactly
(``base``).
The grid trials rebuild the grid on the copy from the commands of
``flow/csm/pdn.tcl``. The routed signal wires are removed first, so that pdngen sees
the obstructions of the grid stage. The unchanged rebuild also reproduces the
check exactly (``g_same``). Each solve took about 50 s.

Bump maps (the x positions are the first VDD and VSS columns; rows at y = 25,
75 and 125 um in every map):

======================  =====================================  =======  =======
Trial                   Map                                    VDD      VSS
======================  =====================================  =======  =======
``base``                VDD 25, VSS 50 (sign-off)              1.29%    1.90%
``t_swap``              VDD 50, VSS 25                         1.81%    1.16%
``t_checker``           VDD and VSS alternate from row to row  1.55%    1.32%
``t_shift12w``          VDD 12.5, VSS 37.5                     1.27%    1.53%
``t_vdd3``              VDD 3, VSS 28                          1.38%    1.24%
``t_vdd5``              VDD 5, VSS 30                          1.30%    1.21%
``t_straddle``          VDD 8, VSS 33                          1.34%    1.38%
``t_phase10``           VDD 10, VSS 35                         1.24%    1.36%
``t_straddle_vss``      VSS 8, VDD 33                          1.34%    1.20%
``t_vss5``              VSS 5, VDD 30                          1.37%    1.31%
``t_vss12``             VSS 12, VDD 37                         1.47%    1.23%
``t_vss16``             VSS 16, VDD 41                         1.65%    1.21%
``t_points``            sign-off map, 8 feeds per strap        1.27%    1.83%
======================  =====================================  =======  =======

Grid changes, with the sign-off's map:

=======================  ==========================================  =======  =======
Trial                    Grid                                        VDD      VSS
=======================  ==========================================  =======  =======
``g_same``               as built                                    1.29%    1.90%
``g_m7x2``               M7 every 5.4 um over the whole core         0.89%    1.55%
``g_deskew_m7``          M7 every 5.4 um over the FIFOs              0.92%    1.58%
``g_deskew_m5``          M5 every 1.08 um over the FIFOs             1.13%    1.72%
``g_deskew_m6m7``        M6 every 2.7 um, M7 every 5.4 um, FIFOs     0.85%    1.41%
``g_deskew_m6m7_swap``   the same, bump columns swapped              1.38%    0.77%
=======================  ==========================================  =======  =======

The trial with M6 alone over the FIFOs left their VDD pins unconnected
(``PSM-0069``). Its M6 straps ended short of the core's M7, and the trial was
dropped. M8 and M9 are already at their widest, 2.0 um every 5.4 um.

Drop at 909 ps
--------------

Dynamic power scales with the clock (943/909 = 1.037). Leakage (2.13 mW,
2.06 mW of it in the SRAMs) does not, and we took the SRAM allowances as
dynamic. That gives 121.3 mW in place of 117.0 mW. The drop is linear in
current, so ECO growth scales it directly:

====================================  =======  =======  ============  ============
Worst rail                            943 ps   909 ps   909 ps, +3%   909 ps, +5%
====================================  =======  =======  ============  ============
sign-off map (VSS)                    1.90%    1.97%    2.03%         2.07%
new map, VDD 8 and VSS 33 (VSS)       1.38%    1.43%    1.47%         1.50%
deskew grid, sign-off map (VSS)       1.41%    1.46%    1.50%         1.53%
====================================  =======  =======  ============  ============

The 909 ps figures come from ``base909``, ``straddle909`` and
``g_deskew_m6m7_909``. The growth columns are scaled from those. The sign-off map
fails the ECO revision at about 1.5% of growth.

Change
------

The bump map moves 17 um west, and everything else in it stays: a 50 um
pitch, VDD and VSS 25 um apart, and rows at y = 25, 75 and 125 um. VDD columns
now stand at x = 8, 58, 108, 158 and 208 um and VSS columns at 33, 83, 133 and
183 um. Each FIFO has a column of each net within 13 um. ``flow/csm/power_sources.tcl`` takes the
offsets 8.0 and 33.0 um, and ``make power-sources`` gives the new
``[power]`` list of ``signoff/csm.toml`` (108 VDD and 90 VSS points, the
list of ``t_straddle``). The grid and the routed database do not change, so
run ``route_943_f`` stands. The check alone was run again on it with the new
list (``signoff run signoff/csm.toml --only ir -D build=build/run_f``, output
in ``build/signoff/ir_dev``). It ran the workload and the power again and read
the same as the trial::

   PASS  ir           2 of 2 items passed, 367 s
   drop/VDD  1.3367 % (at most 2), 9.36 mV at u_dsk1/u_ram/u_macro (20.38, 52.224)
   drop/VSS  1.3833 % (at most 2), 9.68 mV at u_dsk0/u_ram/u_macro (20.38, 91.92)

The chip must place the block on this phase. With the first VDD column at
x = 3 to 10 um, the worst rail stays between 1.30% and 1.38%. At 12.5 um it reads
1.53%. The phase must therefore hold to a few microns, and the old phase was
close to the worst one. The mirror map (VSS at 8 um, VDD at 33 um) reads 1.34%
on its worst rail, too little better to matter.

If the chip cannot take this phase, the block can carry the fix itself. It
needs a macro grid of its own for ``fakeregfile_128x64``, with M6 every 2.7 um
and M7 every 5.4 um over each FIFO and its halo (``g_deskew_m6m7``).
That grid holds the drop at 1.41% or below at both extreme phases. It costs
a new run from the grid stage, and it doubles the M6 straps over the FIFOs
(13 pairs in place of 7). M6 is the only free horizontal layer there, and the
receivers' buses to the FIFO pins cross it. With both changes, the drop at 909 ps reads 0.88%
on VDD and 0.82% on VSS (``g_deskew_m6m7_vss8_909``, mirror map).

What was not checked
--------------------

- The trials use the sign-off's power at TT and a 0.70 V supply, as the check
  does. The slow corner at 0.63 V was not analysed.
- Current density was not judged. The largest segment current is 4.3 mA, on
  M9 next to a feed.
- The ECO revision's sign-off configuration must carry the same ``[power]``
  list. Its drop at 909 ps is an estimate from scaled power, not from an ECO
  database.
- The deskew grid was solved on the routed placement only. Its cost in
  routing and timing was not measured.
