# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile at a time, eight pixels a clock, against a depth buffer and a double-buffered tag buffer held in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists, and reads each visible primitive's parameter record over an AXI4 read master for shader dispatch. The kit is ASAP7, and the core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Test access is full scan, memory BIST in each pipe, an IEEE 1149.1 TAP and an IEEE 1687 network.

![Placed pipe](runs/img/hsr_pipe_place.png)

The specification is in `doc/`: `spec.rst` (the plan, with floorplan and clocking), `interface.rst` (ports, formats, registers, resets), `integration.rst`, `tap_access.rst` and `design_review.rst`. Runs are recorded in `runs/`.

## Status

**Not signed off.** Both levels have been taken through placement on their designed floorplans, with scan flops swapped in and chains stitched. Clock trees, routing, GDS, the hand-off views of the unit and the full sign-off run are open, and RTL freeze has not been declared.

Closed: the RTL of both levels at full size (8 pipes, 64 macros, 8 lanes), the reference model and the self-checking bench (12 runs), sign-off of lock, design, bench and mutants at both levels, constraints for the four modes at both levels with `signoff run --early` giving PARTIAL at both levels, and the flow through placement.

Open: clock tree, routing, fill and GDS at both levels; the remaining global-route overflow of the top (4,727, over the south pipes); the bump-fed power grid and IR drop; flat timing; skew across the hierarchy; the scan shift simulation and the four-state reset simulation scripts; coverage (from RTL freeze on); the pass-type bits, which are written into the tags but reach no port, because the visible list and the dispatch interface carry no field for them.

Figures are from the flow stages of `make ci` in a clean clone of the commit named in `runs/runs.rst` (2f20916 for the pipe, 92d86ad for the top), then `make pipe-timing`, `make top-timing` and `make top-groute`, except where a row says otherwise. Timing rests on the typical-only SRAM view and ideal clocks, so every slack is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | placed setup WNS +49.4 ps (pipe), +40.2 ps (top), TNS 0, every mode | `runs/pipe_place.rst`, `runs/top_place.rst` |
| hold (ideal clocks) | 8 ps uncertainty | +10.9 ps (pipe), +13.3 ps (top) | same |
| pipe cells | 26,000 estimate, 52,000 ceiling | 35,886 at synthesis (35,842 at the first synthesis; 31,689 at 4 lanes) | `runs/pipe_place.rst` |
| top cells | 16,000 estimate, 32,000 ceiling | 18,990 at synthesis (33,507 before clock gates on the wide registers) | `runs/top_place.rst` |
| macros | 64 | 64 (8 a pipe) | |
| lanes | 4 to 8 | 8 | `doc/spec.rst` |
| throughput | at most 128.5 cycles a full-tile primitive | 128.25 (3,078 cycles, 192 primitives) | bench run `workload` |
| utilization at start | 54% | 54.73% (pipe), 54.95% (top), flops at SDFHx1 area | `make pipe-check`, `make top-check` |
| outline | 2:1 | 507.06 x 253.53 um (2.00); pipe 117.828 x 109.200 um | `runs/top_place.rst` |
| plain channels | at most 12 um | 10.476 um between columns, 6.63 um between rows |
| south strip | sized by routing | 24.03 um (12.96 um cell band, 11.07 um routing channel); global-route overflow 4,727, none in the strip | `runs/top_place.rst` | `runs/top_place.rst` |
| pipe chains | 4, balanced to 1% | 1,265, 1,265, 1,265, 1,266 flops | `runs/pipe_place.rst` |
| unit chains | 32, balanced to 1%, lockup latch at each crossing | 1,465 to 1,466 flops from the stitch report; no own chain script yet | `runs/top_place.rst` |
| mutants | 26 of 30, 14 of 20 in control | pipe 29 of 30 and 19 of 20; top 28 of 30 and 19 of 20 | `make ci` at 92d86ad |
| SLVT share | at most 25% | 18% at the pipe's first synthesis; no script yet | open |
| skew | 100 ps across the hierarchy | no clock tree yet | open |
| static IR drop | 3% per rail at 1.25 x (top 2.0%, pipe 0.4%) | not run | open |
| DRC, LVS | clean | not run | open |

Known weaknesses: five surviving mutants that no test catches yet (extra idle reads of a tag and a depth macro, the collar's fail register without reset, the scanner's read address reset value, and the march ending one cycle early), which look unobservable at the ports or finer than the TAP can resolve but are not proved so; the pass-type bits above, and a setup stream that keeps more than eight tiles live, which stalls for good (the specification states the limit).

## Test command

`bash .ci/run` runs `make ci`, which runs `scripts/ci.sh`: sign-off of function (lock, design, bench and mutants) at both levels, and beside it the pipe's flow through global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the globally placed pipe, the pipe's views, the top through placement with its floorplan check, and `signoff run --early` on the placed top. It prints `N passed, N failed` and fails if any step fails. At 92d86ad it gave `ci: 8 passed, 0 failed` in 27 minutes on this machine's 15 cores, from a clean clone.

## Tools

- `signoff`, the sign-off command installed on the machine. Only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout, as installed on the machine.

## Building

`make pipe-views` takes the pipe from synthesis through placement and writes its abstract, its Liberty views at SS, TT and FF (one corner a session) and its scan chain file. `make top-place` takes the top through placement with eight pipe instances read from those views. `make pipe-timing` and `make top-timing` time every mode. Each stage saves a database under `build/`.
