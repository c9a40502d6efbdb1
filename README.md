# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile at a time, eight pixels a clock, against a depth buffer and a double-buffered tag buffer held in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists, and reads each visible primitive's parameter record over an AXI4 read master for shader dispatch. The kit is ASAP7, and the core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Test access is full scan, memory BIST in each pipe, an IEEE 1149.1 TAP and an IEEE 1687 network.

<img src="runs/img/hsr_route.png" width="480" alt="The routed unit, top_route_8">

The routed unit (`top_route_8`): the M9 and M8 straps over the eight pipes, the north row's signals crossing the south pipes on M7, and the south strip along the bottom edge.

## Status

**Not signed off.** The pipe passes sign-off (SIGNOFF PASS hsr_pipe in `pipe_route_4`, `pipe_route_5` and `pipe_route_6`). The top does not yet: its best full run, `top_route_8`, misses setup at SS on one path and signal slew on 37 pins, and the second ECO pass `top_eco2_try` closed setup and skew but missed electrical on 2 pins. `top_route_10` (a clean clone at 14 threads for every stage, pipe of a4131bf, top of bcdc24d) passed the pipe's sign-off again with the same figures as `pipe_route_6`, and took the top through detailed route with no marker and only one north-pipe input over 320 ps before the ECO (323.8 ps, against 82 over 256 ps in `top_route_9`); its ECO route was still running when this file was written, so the top has no sign-off from it. Each miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL has not changed since 884fa03, and the south-edge pin order `flow/hsr/pins.txt` is held from 7d98fae on (the floorplan reads it and `make top-check` in CI holds the placed top to it). The outline (507.06 x 253.53 um) is frozen with the bump map. Later RTL changes need a reason from a report, a review or a failing test.

The status after each run is in [Status history](runs/history.rst), every run's figures are in [Runs](runs/runs.rst), and `runs/signoff.csv` holds the recorded sign-off figures. The open items and known weaknesses are listed in full in [HSR unit known weaknesses and listed misses](doc/weaknesses.rst).

## Targets and results

The figures are those of the pipe's full sign-off run `pipe_route_4` (b7ff1ef), of the top's run `top_route_8` (tree and routes of 2f7271a, ECO of 6d4dab5, cleanup passes of 747bd61) and its full sign-off run, and of the project's own scripts where named. Timing and power rest on the typical-only SRAM view, so every slack and power figure is an estimate, and so is the IR drop that follows from the power.

| target | specification | measured | run |
|---|---|---|---|
| clock (estimate) | 1.0 GHz at SS | pipe: setup +58.5 ps (SS), +152.3 (TT), +204.3 (FF), TNS 0, every mode; top: setup -53.9 ps at SS in func, capture and mbist (1 endpoint, `u_pipe3/scan_out[3]` to the port `scan_out[15]`), +65.2 (TT), +135.9 (FF), shift +212.8 ps at SS (sign-off, `top_route_8`) | `pipe_route_4`, `top_route_8` |
| hold (estimate) | 8 ps uncertainty | pipe: +16.6 ps (SS), +14.3 (TT), +8.8 (FF); top: +13.6 ps (SS), +11.5 (TT), +7.8 (FF) in every mode (sign-off, `top_route_8`) | `pipe_route_4`, `top_route_8` |
| flat timing (estimate) | every mode at SS and FF | on the routed SPEFs of both levels: setup -1.7 ps at SS in func, capture and mbist (TNS -1.7 ps; -5.2 in `top_route_7`), hold +5.3 ps at SS and +3.9 ps at FF in every mode; shift passes (`top_route_8`, `pipe_route_4`) | `make flat-timing` |
| skew | 100 ps across the hierarchy | pipe alone 43.4 ps (sign-off); unit 101.5 ps at SS and 95.4 ps at FF over all 46,905 registers (`top_route_8`; 102.6 and 97.8 ps in `top_route_7`), the top's registers averaging 520.9 ps at SS, the west pipes' flops 535.2 to 556.4 ps and the east pipes' 500.3 to 507.1 ps; on the extraction before the ECO, with each pipe's flops over the late range beside its view, 97.8 ps at SS and 91.1 ps at FF (measure script outside the repository) | `top_route_8`, `make skew` |
| pipe cells | 26,000 estimate, 52,000 ceiling | 35,878 at synthesis, 40,375 placed | `pipe_route_4` |
| top cells | 16,000 estimate, 32,000 ceiling | 18,817 at synthesis, 26,822 placed | `top_route_8` |
| macros | 64 | 64 (8 a pipe) | |
| lanes | 4 to 8 | 8 | *HSR unit specification* |
| throughput | at most 128.5 cycles a full-tile primitive | 128.25 (3,078 cycles, 192 primitives) | bench run `workload` |
| utilization at start | 54% | 54.71% (pipe), 54.2% (top) at placement; 60.9% (pipe) and 86.0% with the pipes (top, `top_route_8`) after routing | `make pipe-check`, `make top-check`, `make slvt-util` |
| outline | 2:1 | 507.06 x 253.53 um (2.00); pipe 117.828 x 109.200 um | `top_place_2` |
| plain channels | at most 12 um | 10.476 um between columns, 6.63 um between rows | `top_place_2` |
| south strip | sized by routing | 24.03 um; global-route overflow 0 with a 15% reserve | `top_place_2` (strip), `top_route_8` (overflow) |
| pipe chains | 4, balanced to 1% | 1,265, 1,265, 1,265, 1,266 flops; shift simulation passes on the routed netlist | `make scan-view scan-sim`, `pipe_route_4` |
| unit chains | 32, balanced to 1%, lockup latch at each crossing | 1,464 to 1,465 flops (spread 0.068%), 32 lockup latches, traced on `top_route_8`; the shift simulation passes on the final netlists of `top_route_8` with `pipe_route_4` (0 wrong bits in 32 chains) | `make scan-view-top scan-sim-top` |
| coverage | 90% of lines and branches | pipe 100% and 100%; top 100% and 99.74% | `make ci` |
| mutants | 26 of 30, 14 of 20 in control | pipe 29 of 30 and 19 of 20; top 29 of 30 and 19 of 20 | `make ci` |
| SLVT share | at most 25% | pipe 14.21% of 40,375 cells, top 5.03% of 26,822, unit 13.51% of 349,822 (`top_route_8`) | `make slvt-util` |
| static IR drop (estimate) | 3% per rail at 1.25 x (top 2.0%, pipe 0.4%) | pipe 0.32% (2.23 mV); top 1.82% VDD, 1.91% VSS at the bump pads (sign-off, `top_route_8`); sum with the pipe 2.23% VSS | `pipe_route_4` |
| power (estimate) | | pipe 19.69 mW at TT, of which macros 12.04 mW (8 x 1.5 mW); unit 170.01 mW at TT, of which the top's own cells 12.5 mW and each pipe the 19.69 mW of its own run (sign-off, `top_route_8`) | `pipe_route_4` |
| DRC, LVS | clean | pipe: 0 DRC markers in the windows read, LVS clean, 0 router violations; top: 0 router markers by sign-off's count, 0 DRC markers in the 266 of 1,326 windows read, LVS clean (`top_route_8`; 76 markers, 18 DRC markers and 9 shorts in `top_route_7`) | `pipe_route_4`, `top_route_8` |

## Closed and open

Closed:
- The RTL of both levels at full size (8 pipes, 64 macros, 8 lanes), the reference model and the self-checking bench, with lock, design, bench, coverage and mutants passing at both levels in CI.
- The pipe to GDS with its abstract and Liberty views, and SIGNOFF PASS in every mode at every corner (`pipe_route_4`, `pipe_route_6`, and `top_route_10` from a clean clone at 14 threads with the same figures).
- Each stage of both levels waits on a stamp of its inputs' content and the thread count, and every stage runs at one thread count (14).
- Gate-level BIST through the TAP from a generated tester sequence file (`make bist-sim-top`, 503 TCK cycles): all 64 macros pass, and a fault in one depth or tag macro, north or south, or in a depth macro's write mask, is named alone.
- Scan chains at both levels, balanced to 0.08% with a lockup latch at every pipe entry, and the scan shift and four-state reset simulations on the final netlists (`top_route_8` with `pipe_route_4`).
- At the top's sign-off: routing, DRC, LVS, clocks, equiv, rtl, IR drop, and hold in every mode and corner (`top_route_8`).
- Setup and the skew across the hierarchy (`top_eco2_try`).
- The project's own check scripts for flat timing, skew, SLVT share and utilization, each seen to fail on a bad input, and the unit's view writer (`make top-views`).

Open:
- Setup at SS on one scan output path (-53.9 ps) and signal slew on 37 pins in `top_route_8`, and electrical on 2 pipe inputs in `top_eco2_try`.
- Skew across the hierarchy (101.5 ps at SS) and flat setup (-1.7 ps at SS) on `top_route_8`.
- Skew across the hierarchy on `top_route_10` before its ECO: 108.5 ps at SS and 119.5 ps at FF, with `u_pipe7`'s flops about 25 ps later than the other pipes' after detailed route (`make flat-timing skew` on the detailed route's extraction).
- The top's sign-off record, and a sign-off of `top_route_10`.
- The ECO's clock branch balance found no gain on `top_route_10` (spread 100.1 ps measured before the ECO, every choice predicted worse).
- One pipe view serves eight pipes whose clock edges differ by up to 80 ps, and it carries no input transition limit.
- The ECO's detailed route stops with DRT-1231 on D or scan pins of flops whose nets the repair changed, and each retry starts from the stopped attempt's partial routes (`top_route_10`: 136 nets to route, 3,538 markers after the third attempt's first round). The flow now routes the whole block again after the first stop, which in a scratch ECO on `top_route_10` ended with no marker and no pipe input over 320 ps (worst 302.5 ps), but this is not incremental and has not been through a full run.
- In `top_route_10` a few climbs to the north pipes near the die's west edge still ran on M3 in the outermost gcell column, which the global router's region adjustment did not reach.
- `make signoff` has not been run end to end (`top_route_10` started as one and was restarted at the top's global route with a fix), and no complete hand-off set has been collected.
- BIST through the TAP passes on the top's netlists up to detailed route (`top_route_10`), not yet on a final netlist.

## Test command

`bash .ci/run` is what CI calls. It runs `make ci`, which runs `scripts/ci.sh`: sign-off of function (lock, design, bench, coverage and mutants) at both levels, and beside it the pipe's flow through global placement with its constraint, macro, supply and floorplan checks, `signoff run --early` on the globally placed pipe, views of the placed pipe, the top through placement with its floorplan check against those views, and `signoff run --early` on the placed top. It prints `N passed, N failed` and fails if any step fails. At daca365 it gave `ci: 8 passed, 0 failed` from a clean clone with an empty HOME (44 minutes, sharing the machine with a place-and-route run; about 15 minutes alone at 747bd61).

## Tools

- `signoff`, the sign-off command installed on the machine. The project needs it for CI and for `make signoff`, and only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout, as installed on the machine.
- GNU make, bash, Tcl, Python 3 and git.

## Building

Each stage saves a database under `build/` and waits on a stamp of its inputs' content and the thread count, so make restarts from the first stage whose inputs changed.

- `make` takes the pipe to its views. `make pipe-final` runs the pipe from synthesis through floorplan, grid, placement, clock tree, routing, fill and GDS, and `make pipe-views` writes its abstract, its Liberty views at SS, TT and FF and its scan chain file.
- `make top-gds` takes the top from synthesis to GDS with the pipes read from those views (`TOP_PIPE_VIEWS` names another folder), and `make top-views` writes the unit's abstract, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode.
- `make scan-view scan-sim reset-sim`, `make flat-timing skew slvt-util` and `make bist-sim-top` run the project's own checks on the final netlists.
- `make signoff` rebuilds both levels to GDS with the pipe's views, runs `signoff run` at each level and then the project's own checks (`scripts/signoff.sh`). It takes hours and runs outside CI.
- `make handoff` collects the hand-off views of each level into `build/handoff/hsr` and `build/handoff/hsr_pipe`, each with a manifest of checksums, the commit and the sign-off verdict. It builds nothing: it needs `make signoff`, `make top-views` and `make pipe-sdc-views` first, and the TAP sequences named by `HANDOFF_TAP_SEQUENCES`. It fails, naming each file, when a view is missing or older than its level's final database, and then copies nothing. The views and their use are described in [HSR unit integration notes](doc/integration.rst).
