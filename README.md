# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_t.png)

Routed block at 943 ps (run `route_943_t`, release 1.2, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Release 1.2: both revisions of the mended RTL sign off from a clean
build.** Four function faults at the ports were mended in the RTL after
release 1.1. The frame pairing now pairs a VSS in the abort cycle and comes
back into step by a skew bound of two lines. An abort drops only the frame
its cause belongs to. Chunks are stored back to back with reads ahead of a
write queue, so 17 to 40-byte chunks are carried at the rated input. The
release was built by `make signoff` and `make release-bars` in a clean
clone beside the locked limits (flow files of commit 5c3a02a,
`runs/release_1.2.rst`): the base `route_943_t` at 943 ps and the ECO
revision `eco909_t` at 909 ps, two rounds of threshold swaps on a copy of
the base. All four sign-off runs, two with `--record` and two with
`--release`, end in SIGNOFF PASS, and `runs/signoff.csv` holds the
figures they recorded. The same flow, run stage by stage in a working
build, gave `route_943_s` and `eco909_s3`, which sign off as well; their
runs, the flow fixes they needed and the analysis of the base are in
`runs/route_943_s.rst`. `signoff/pending` is empty.

Release 1.1 (design and scripts at commit 3dd930e, records at 4e85691;
`runs/release_1.1.rst`) signed off both revisions of the RTL before the
mend (`route_943_r`, `eco909_r`), as did release 1.0 (commit 46ca4e0,
`runs/release_1.0.rst`). The closure runs are recorded in
`runs/closure_943.rst`, `runs/closure_943_j.rst`, `runs/closure_943_k.rst`
and `runs/recovery_1.1.rst`, the ECO revision in `runs/eco_909.rst`, the
first pass in `runs/first_pass_943.rst` and the supply study in
`runs/ir_943.rst`. The core is 212.976 x 142.020 um and the die 215.136 x
144.180 um (`runs/rtl_freeze.rst`).

## Targets and results

Figures of release 1.2 come from its sign-off runs (`route_943_t_signoff`,
`eco909_t_signoff` and the two release runs) and from the flow's own
reports of `route_943_t` and `eco909_t`; the last column gives release
1.1's base (`route_943_r`, commit 3dd930e, the RTL before the mend).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Base, 943 ps (`route_943_t`) | ECO, 909 ps (`eco909_t`) | Release 1.1 base (`route_943_r`) |
| --- | --- | --- | --- | --- |
| Input throughput, both links | at least 67.5 Gbps | 67.85 Gbps | 67.85 Gbps | 67.85 Gbps |
| Output throughput | at least 135.0 Gbps | 135.74 Gbps | 135.74 Gbps | 135.74 Gbps |
| Short chunks (17 to 40 bytes) at the rated input | no abort, every picture merged | pass, 48 and 16 entries | same RTL | 1 to 6 aborts a run |
| Bench runs, RTL and netlist | all pass | 16 of 16 items | 16 of 16 items | all pass |
| Coverage, lines and branches | 90% | 100%, 99.6% | 100%, 99.6% | 99.8%, 98.9% |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Final netlist equal to synthesis and RTL | proved | pass | pass | pass |
| `clk_core` setup at SS | slack at least 0 | +3.4 ps | +7.4 ps at the `stat_link_sync` output, +8.1 ps between registers | +3.6 ps |
| Hold, both modes | slack at least 0 | +3.1 ps at FF, +9.4 at TT, +14.7 at SS | +3.1 ps at FF, +9.4 at TT, +14.7 at SS | +1.3 ps at FF |
| Port-register skew | within 5% of the period of the mean | 27.7 ps at SS against 47.15 | 27.7 ps at SS against 45.45 | 42.2 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 33.6 ps | 33.6 ps | 48.9 ps |
| Routing, DRC, LVS, antenna | clean | 0 violations | 0 violations | 0 violations |
| Static IR drop per rail, with the bump map and phase of the integration notes (Power) | 2% | 1.37% (estimate) | 1.41% (estimate) | 1.33% VDD, 1.38% VSS (estimate) |
| Power, workload at TT | reported | 116.9 mW, 103.6 mW of it in macros (estimate) | 119.1 mW, 105.5 mW in macros (estimate) | 116.9 mW (estimate) |
| SLVT share | at most 32% (25% at the base) | 1.7% | 1.8% | 1.6% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 192 endpoints, 644 cells, 1.41% | none | 211, 582 cells, 1.35% |
| Cells touched by the ECO | at most 4% | | 61 threshold swaps, 0.13% | |
| Fill-pointer and FEC remainder loops, setup at SS | reported | +282.8 ps, +51.9 ps | +248.8 ps, +17.9 ps | +274.7 ps, +39.2 ps |
| Macro area | 11,797 um2 or more | 11,798 um2 | 11,798 um2 | 11,798 um2 |
| Die area | at most 31,020 um2 | 31,018 um2 | 31,018 um2 | 31,018 um2 |
| Final utilization | reported | 63.4% (63.8% by `make check-final`) | 63.8% by `make eco-check-final` | 62.3% |
| Instances | about 50,000 (estimate) | 45,770 routed | 45,770 | 43,255 |
| Standard-cell area | reported | 7,383.6 um2 | 7,383.6 um2 | 6,945.2 um2 |
| Detailed route, 14 threads | under 90 minutes | 28.4 min | no new route | 44.8 min |
| `DESC_ENTRIES` | 16 to 48 | 48 (16 checked by `make bench-entries16`) | 48 | 48 |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Scan chains | 16, no domain crossing | 16, shift and capture simulations pass | same | same |
| Reset, four-state | no control output unknown | pass | same RTL | pass |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views` | built by `make views` | built |

The ECO revision's loop figures are those of `make eco-check-paths` at
943 ps less the 34 ps step (+282.8 and +51.9 ps on its database).

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the function
checks of the sign-off command (`--only lock,design,bench,coverage,mutants`),
the new bench cases on a 16-entry descriptor table (`make bench-entries16`),
the flow from synthesis through global placement with its checks, the early
sign-off on the placed database and the four-state reset check, in about
fifteen minutes.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each writing `build/csm/N_STAGE.odb` |
| `make ci-flow` | synthesis through global placement and the flow checks, with their bad-input cases |
| `make early` | early sign-off on the globally placed database |
| `make check-scan-shift` | gate-level shift through all 16 chains of the final netlist, and once with a broken chain |
| `make check-scan-capture` | gate-level capture of a held register-port write on the final netlist, and once with the read-data clock gate enabled on every access; `CAPTURE_BUILD` selects the revision |
| `make bench-entries16` | the overflow run and the rate and frame-control runs of the bench on a copy of the RTL with `DESC_ENTRIES = 16`, outside the sign-off command |
| `make clock`, `global_route`, `route`, `repair`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, slew, load and hold repair and the sizing of late port registers' clock gates on the routed database (only touched nets rerouted), the threshold-swap ECO (with the clock paths of late port registers), fill and the GDS |
| `make eco-paths` | endpoints of the final database under 34 ps at 943 ps, the cells on their paths, and the slack of the packer fill-pointer and FEC remainder loops |
| `make check-final` | final utilization and SLVT share of the final database, and once with every LVT cell made SLVT, which must fail |
| `make views` | hand-off views of a final database (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode) with their check; `VIEW_DB`, `VIEW_GDS`, `VIEW_OUT` and `VIEW_PERIOD` select the revision |
| `make eco-revision` | the 909 ps revision: ECO rounds on a copy of the base's final database in `$(BUILD)/eco909`, each with its touch check; the last round may size cells and add hold buffers (`ECO_LAST_MOVES`) |
| `make eco-touch-bad`, `eco-check-final`, `eco-check-scan-shift`, `eco-check-paths` | the own checks on the ECO database, each with its bad case |
| `make signoff` | the base to the GDS with its views, own checks and sign-off, then the ECO revision with its views, own checks and sign-off (hours, outside CI) |
| `make release` | both revisions built and signed off with `--record` (`make signoff SIGNOFF_ARGS=--record`), then the sign-off command's release bars on each in runs of their own (`make release-bars`, which builds nothing); run it in a clean checkout beside the locked limits, so that the lock is compared |
| `make cell-roles` | cells, area and hold buffers by role, endpoint and cause, the SRAM clock pins against their writers at FF, and the sign-off's power by role, on the final database; `make cell-roles-bad` feeds it the placed database, which it must refuse |
| `make route-iterations` | violations, minutes and memory of each detailed-routing iteration, with the densest tiles of its violation report; `make route-iterations-bad` feeds it the global route's log, which it must refuse |
| `make hold-margin` | each near-miss endpoint's hold slack at FF on the flow's estimate against the sign-off's extraction, on the final database; `make hold-margin-bad` runs it without an extraction, which it must refuse |
| `make model` | the Murphi models of the merge protocol (outside CI) |

The design has one level, `csm`, so there is no flat-timing script across a
hierarchy. A stage reruns when the contents of its inputs change. Every stage runs at
8 threads but detailed routing and the post-route repair, which run at 14,
since runs repeat exactly only at a fixed count. `make signoff` builds
the base, its ECO revision, their views, own checks and sign-offs from a
clean checkout. Release 1.1 took 1 h 41 min to the base's GDS and then
about three hours on this machine; release 1.2 took about 1 h 22 min to
the base's GDS and 1 h 27 min after it. The tree stage does not repeat
exactly at a fixed thread count (`runs/release_1.2.rst`), so each rebuild
is a layout of its own and is signed off as such.
`SIGNOFF_ARGS=--record` passes words to both sign-off runs. A release run
compares its figures with the record, so it must be a run of its own after
the recording one; `make release` makes the recording runs and then both
release runs (`make release-bars`). `build/` may be a link to a cache
folder.

Flow settings of release 1.1, each the default since `route_943_p4` passed
sign-off for both revisions with them: `HOLD_CELLS=delay` (the kit's HB
cells for hold repair), hold margins `HOLD_MARGIN_TREE`,
`HOLD_MARGIN_GLOBAL` and `HOLD_MARGIN_LAST` of 5 ps each,
`TREE_SETUP_PASSES=2` (a setup pass after the tree stage's hold repair),
`CLOCK_BALANCE=median` (delay buffers taken off the ungated flops' tree
until it meets the gated branches at FF) and `CLOCK_NDR=trunk` (double
spacing on the ungated clock trunks only). Release 1.0's settings stay
selectable: `HOLD_CELLS=buffers HOLD_MARGIN_GLOBAL=15 HOLD_MARGIN_LAST=10
TREE_SETUP_PASSES=1 CLOCK_BALANCE=builder CLOCK_NDR=all`. `SRAM_CLOCK=tap`
(SRAM clock pins driven from taps chosen by their writers' arrival) stays a
trial setting, off by default. Since `route_943_s` the post-route repair
adds hold cells below `HOLD_MARGIN_ROUTED` (3 ps) and sizes the clock gate
of a port register later than `PORT_SKEW_TARGET` (38 ps) at SS, and the ECO
stage swaps such a register's clock path to a faster flavour. When the
router ends the post-route repair on a pin without an access point
(DRT-1231), the make rule runs the stage again with that pin's net
unrouted as well, up to three times. The 909 ps
revision's rounds hold the base's HB hold cells, because the setup
repair's threshold swap would turn them into plain buffers. The sizing
last round with hold buffers (`ECO_LAST_MOVES=vt_swap,sizeup`) is no longer
the default and not part of any build or CI; it last ran at commit b510edc
(`eco909_s2`, whose route was stopped).

Tools needed: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), python3, and rumur (Debian package) for `make model`. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` the register-file model written from its LEF and Liberty |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases |
| `model/` | Python reference model and case generator; `model/murphi/` protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis and the per-stage Tcl of the flow |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, protocol check |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

- The tree stage does not repeat exactly at a fixed thread count: from the
  same placement, its first detailed placement after hold repair mirrored
  one cell more in `route_943_s` than in `route_943_t`, and the layouts
  differ from there. Release 1.2 was made by several make commands across
  commits 5c3a02a and a1325d4 rather than by one `make release`.
- The ECO rounds' sizing route (`ECO_LAST_MOVES` with `sizeup`, not the
  default) retries a pin without an access point (DRT-1231) inside its
  own session, but the router ends the session on that error, so the retry
  cannot act there. The post-route repair's make rule retries in a new
  session, which routed `route_943_t` clean at its second attempt.
- The view check (`scripts/check_views.tcl`) reads a Liberty table's
  values only where they stand on one line. The models written here hold
  scalar and one-dimensional tables only, but a two-dimensional table would
  go unread.
- A held abort waits for the last read of the frame being merged, as long
  as `pcs_ready` holds it back, and a frame whose VSS arrives meanwhile is
  dropped with it. The first read of a frame now comes 9 to 11 cycles after
  the last read of the frame before it.
- A dropped mark set after its link's last line has started lives until that
  link's next VSS, which can lose up to two more pictures when a lost VSS
  follows an abort; the protocol model shows this only with two
  disturbances.
- With a 16-entry descriptor table, eight 16-byte slices at the UHBR20
  duty peak at exactly 16 entries, with no room left.
- The pipeline model allows one fault per run (a wrong line or an abort
  request), and leaves out the writer's spill, the deskew FIFO and the
  pairing; the rates are checked by the bench alone. `make bench-entries16`
  uses its own memory and clock-gate models, not the sign-off command's.
- SRAM-input hold: `make cell-roles` on `route_943_t` counts 2,835 hold
  cells, 785 of them on SRAM inputs (718 in release 1.1, against the aim of
  317 in `runs/recovery_1.1.rst`). The flow's hold estimate reads up to
  21.8 ps optimistic against the sign-off's FF extraction (`make
  hold-margin`; 29.6 ps on `route_943_s`).
- The detailed route of `route_943_t` held 1 or 2 violations in the
  north-edge tiles from iteration 6 and cleared them at iteration 19
  (`make route-iterations`); those pins were not moved.
- One mutant survives the sign-off command's RTL mutant check (a write
  treated as a read inside `csm_regs`). With the specified clocks no port
  shows it in functional mode (`runs/mutants_943_f.rst`). In the stitched
  netlist it is a capture fault, and `make check-scan-capture` shows it
  there with one pattern, which the RTL check does not read.
- The design has 45,770 instances after routing (`route_943_t`), near the
  hand-off sheet's estimate of 50,000, at the largest accepted descriptor
  table. No logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
