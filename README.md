# Bassanite-CSM

Bassanite-CSM is the dual-link DSI to DisplayPort compressed-stream merger of a
phone-to-display bridge. It takes the two DSI links of a compressed picture
(left half on link 0, right half on link 1), checks their packets, stores
about three lines of chunks per link in SRAM, and sends the chunks in picture
order as a DisplayPort 128b/132b stream in 64-slot MTPs with Reed-Solomon
parity to the PCS. It is one flat ASAP7 partition, `csm`, with 16 SRAM
macros, to be signed off at 1.06 GHz and then, by timing ECO on the routed
database, at 1.10 GHz.

![Routed block](runs/route_943_r.png)

Routed block at 943 ps (run `route_943_r`, release 1.1, signal layers M2 to M7): link 0's
six reorder banks along the north edge, link 1's along the south edge,
deskew FIFOs west, FEC group buffers east, and the merge, packer and framer in
the band between the rows.

**Release 1.1 signs off both revisions.** The base at 943 ps (run
`route_943_r`) and the 909 ps ECO revision (`eco909_r`, one round of 46
threshold swaps on a copy of the base's routed database, with the outline,
pins, macros and clock tree frozen) both end in SIGNOFF PASS under the
sign-off command's release bars (`route_943_r_release`,
`eco909_r_release`), with the lock and the record compared, and
`signoff/pending` is empty. Both were built by `make release` from a clean
clone of the release commit, 3dd930e, beside the locked limits, with an
empty build folder (rc 0 in 4 h 51 min; `runs/release_1.1.rst`). Against
release 1.0 it carries 43,255 instances in place of 48,980, 6,945.2 um2 of
standard cells in place of 7,324.1, 1,870 hold buffers in place of 7,352
(release 1.0's rebuild at the global route), and routes in detail in 45
minutes in place of 2 h 38 min (`runs/recovery_1.1.rst`). SRAM-input hold
(718 buffers) misses its aim of 317.

Release 1.0 (design and scripts at commit 46ca4e0, records at bfb42e9;
`runs/release_1.0.rst`) also signed off both revisions (`route_943_k`,
`eco909_k`). The closure runs are recorded in `runs/closure_943.rst` (run
`i`), `runs/closure_943_j.rst` (run `j`) and `runs/closure_943_k.rst` (run
`k`), the ECO revision in `runs/eco_909.rst`, the first pass in
`runs/first_pass_943.rst` and the supply study in `runs/ir_943.rst`. The
RTL is frozen at commit 0bfa4db with a core of 212.976 x 142.020 um and a
die of 215.136 x 144.180 um (`runs/rtl_freeze.rst`).

## Targets and results

Figures come from the runs named (base: `route_943_r_signoff` and
`route_943_r_release`; ECO revision: `eco909_r_signoff` and
`eco909_r_release`), all made by `make release` from a clean clone of
commit 3dd930e. The last column gives release 1.0's base
(`route_943_k_signoff`, commit 46ca4e0). Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Base, 943 ps | ECO revision, 909 ps | Release 1.0 base |
| --- | --- | --- | --- | --- |
| Input throughput, both links | at least 67.5 Gbps | 67.85 Gbps | 67.85 Gbps | 67.85 Gbps |
| Output throughput | at least 135.0 Gbps | 135.74 Gbps | 135.74 Gbps | 135.74 Gbps |
| Bench runs, RTL and both netlists | all pass | all pass | all pass | all pass |
| Coverage, lines and branches | 90% | 99.8%, 98.9% | 99.8%, 98.9% | 99.8%, 98.9% |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Final netlist equal to synthesis and RTL | proved | pass | pass | pass |
| Frozen netlist, pins, outline and tree | kept by the ECO | | 0 changes | |
| `clk_core` setup at SS | slack at least 0 | +3.6 ps | +7.5 ps | +3.1 ps |
| Hold, both modes, at FF | slack at least 0 | +1.3 ps | +1.3 ps | +3.1 ps |
| Port-register skew | within 5% of the period of the mean | 42.2 ps at SS against 47.15, 25.3 at TT, 18.2 at FF, 0 of 231 over | 42.2 ps at SS against 45.45, 0 over (frozen tree) | 29.4 ps at SS |
| Clock-pin slew at TT | at most 60 ps | 48.9 ps, 0 of 9,626 over | 48.9 ps, 0 over (frozen tree) | 47.7 ps |
| Signal slew and load | Liberty's 320 ps | 294.9 ps at SS, 0 over | 294.9 ps at SS, 0 over | 273.4 ps at SS |
| Routing, DRC, LVS, antenna | clean | 0 opens, shorts, DRC or antenna violations | 0 violations | 0 violations |
| Global-route overflow | 0 | 0 | no new guides | 0 |
| Static IR drop per rail, with the bump map and phase of the integration notes (Power) | 2% | 1.33% VDD, 1.38% VSS (estimate) | 1.37% VDD, 1.42% VSS (estimate) | 1.34%, 1.39% (estimate) |
| Power, workload at TT | reported | 116.9 mW, 103.6 mW of it in macros (estimate) | 119.2 mW, 105.5 mW of it in macros (estimate) | 117.5 mW (estimate) |
| Instances touched by the ECO | 4% of the base's at most | | 46 of 43,255 (0.11%), threshold swaps only | |
| SLVT share | at most 32% (25% at the base) | 1.6% | 1.7% | 1.4% |
| Endpoints under 34 ps at 943 ps | cells on their paths within 4% | 211 endpoints, 582 cells, 1.35% | 0 endpoints under 34 ps at 943 ps | 156, 690 cells, 1.41% |
| Fill-pointer and FEC remainder loops, setup at SS | reported | +274.7 ps, +39.2 ps | | +272.8 ps, +61.8 ps |
| Macro area | 11,797 um2 or more | 11,798 um2 | same macros | 11,798 um2 |
| Die area | at most 31,020 um2 | 31,018 um2 (215.136 x 144.180 um) | same outline | same |
| Starting and final utilization | 56% at the start | 56.0%, 62.3% final | 62.3% final | 63.6% final |
| Instances | about 50,000 (estimate) | 43,255 routed | 43,255 | 48,980 |
| Standard-cell area | release 1.1: recovered against release 1.0 | 6,945.2 um2 | 6,945.2 um2 | 7,324.1 um2 |
| Hold buffers | release 1.1 aims: at most 1,271 on scan inputs, 317 on SRAM inputs | 1,870 (731 scan, met; 718 SRAM, not met; 421 data inputs) | 1,870 | 7,352 (rebuild at the global route) |
| Detailed route, 14 threads | under 90 minutes (release 1.1 aim) | 44.8 min | | 2 h 38 min |
| `DESC_ENTRIES` | 16 to 48 | 48 | 48 | 48 |
| Signal routing layers | M1 to M7 | M2 to M7, none above | M2 to M7 | M2 to M7 |
| Scan chains | 16, no domain crossing | 16, shift and capture simulations pass | 16, shift and capture simulations pass | same |
| Reset, four-state | no control output unknown | pass | same RTL | pass |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built by `make views` | built by `make views` (`VIEW_PERIOD=909`) | built |

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the function
checks of the sign-off command (`--only lock,design,bench,coverage,mutants`),
the flow from synthesis through global placement with its checks, the early
sign-off on the placed database and the four-state reset check, in about
seven minutes.

| Target | What it does |
| --- | --- |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | flow stages, each writing `build/csm/N_STAGE.odb` |
| `make ci-flow` | synthesis through global placement and the flow checks, with their bad-input cases |
| `make early` | early sign-off on the globally placed database |
| `make check-scan-shift` | gate-level shift through all 16 chains of the final netlist, and once with a broken chain |
| `make check-scan-capture` | gate-level capture of a held register-port write on the final netlist, and once with the read-data clock gate enabled on every access; `CAPTURE_BUILD` selects the revision |
| `make clock`, `global_route`, `route`, `repair`, `eco`, `finish`, `gds` | clock tree, global and detailed routing, slew and load repair on the routed database (only touched nets rerouted), the threshold-swap ECO, fill and the GDS |
| `make eco-paths` | endpoints of the final database under 34 ps at 943 ps, the cells on their paths, and the slack of the packer fill-pointer and FEC remainder loops |
| `make check-final` | final utilization and SLVT share of the final database, and once with every LVT cell made SLVT, which must fail |
| `make views` | hand-off views of a final database (GDS, LEF, netlist, SPEF and Liberty per corner, SDC per mode) with their check; `VIEW_DB`, `VIEW_GDS`, `VIEW_OUT` and `VIEW_PERIOD` select the revision |
| `make eco-revision` | the 909 ps revision: ECO rounds on a copy of the base's final database in `$(BUILD)/eco909`, each with its touch check |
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
since runs repeat exactly only at a fixed count. `make signoff` rebuilds
run `route_943_r`, its ECO revision `eco909_r`, their views, own checks and
sign-offs from a clean checkout (1 h 41 min to the base's GDS, then about
three hours of checks, views, ECO and sign-off on this machine).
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
trial setting, off by default.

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

- SRAM-input hold: 718 hold buffers on SRAM inputs in release 1.1 against
  the aim of 317 (679 at best, on the trial `route_943_n1` with
  `SRAM_CLOCK=tap`; 3,133 in the rebuild of release 1.0). The class has had
  its three attempts. The clock pins stand within 39 ps of their writers'
  median at FF, and most of these buffers stand ahead of logic that also
  feeds the SRAM's other inputs (`runs/recovery_1.1.rst`).
- Port-register skew at SS is 42.2 ps in release 1.1 (29.4 ps in release
  1.0), within the 909 ps revision's bar of 45.45 ps by 3.3 ps.
- The tree stage's 5 ps hold margin is derived on `route_943_n1` (the
  placement estimate is 2.1 ps optimistic at the 90th percentile of the
  near-miss endpoints, against the sign-off's extraction), not on
  `route_943_k`, whose final database was not rebuilt on this machine; nor
  were `route_943_k`'s power by role and its own per-cause hold counts.
- The last detailed-routing iterations clear two north-edge pin pairs
  (`clk_reg`/`rst_reg_n`, `clk_core`/`rst_core_n`), which were not moved.
- One mutant survives the sign-off command's RTL mutant check (a write
  treated as a read inside `csm_regs`). With the specified clocks no port
  shows it in functional mode (`runs/mutants_943_f.rst`). In the stitched
  netlist it is a capture fault, and `make check-scan-capture` shows it
  there with one pattern, which the RTL check does not read.
- The design has 43,255 instances after routing (48,980 in release 1.0), near the hand-off
  sheet's estimate of 50,000, at the largest accepted descriptor table. No
  logic was added to reach a size.
- The FEC's field, generator and symbol order are stated in the specification
  and have not been compared with the DisplayPort 2.x standard.
