# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile, eight pixels a clock, against depth and tag buffers in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists and fetches each visible primitive's parameters over an AXI4 read master. The kit is ASAP7 at 1.0 GHz at SS (0.63 V, 100 C). Test access is full scan, memory BIST, an IEEE 1149.1 TAP and an IEEE 1687 network.

<img src="runs/img/hsr_route.png" width="500" alt="The routed unit, top_route_17"> <img src="runs/img/hsr_pipe_route.png" width="220" alt="The routed pipe">

The unit at its final stage in `top_route_17` (pipes as outlines, north-pipe inputs climbing on M7 over the south pipes, the south strip), and the routed pipe of `top_route_10` (the clean-clone pipe of 9a50904 came out identical to it). Both are drawn by `flow/scripts/top_image.tcl` without the power grid.

## Status

**Not signed off, no release.** The pipe passes sign-off (SIGNOFF PASS in `pipe_route_4`, `pipe_route_6`, and again in clean clones of `top_route_10` and 9a50904: setup +56.1 ps, hold +9.1 ps). The top has no full sign-off run yet. `top_route_17` (7de268c to 980072a, 14 threads, one build) took the designed pipe clock branch to GDS: detailed route with no marker, an ECO route with no DRT-1231 stop, setup +28.6 ps and hold +8.1 ps on the final extraction, and `signoff run --only timing` passed every timing check (slack, clocks, sdc, constrained, exceptions, corners, parasitics) with electrical clean. It misses the skew across the hierarchy, 104.0 ps at SS and 107.1 ps at FF flat (limit 100): the north pipes' clk pins come 16 to 35 ps after the south ones, since the estimate on which the branch is balanced gives M6 about half the extracted resistance. Flat setup is +11.1 ps (aim +15). See [Runs](runs/runs.rst) and [Status history](runs/history.rst).

## Targets and results

Figures rest on the typical-only SRAM view, so slack, power and IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | pipe setup +56.1 ps SS, every mode; top flat +11.1 ps SS after the ECO | `pipe_route_6`, `top_route_17` |
| hold | 8 ps uncertainty | pipe +9.1 ps FF; top flat +3.7 ps FF after the ECO | `pipe_route_6`, `top_route_17` |
| skew | 100 ps across the hierarchy | 104.0 ps SS, 107.1 ps FF (top registers 68.2, pipe pins 37.1, widest pipe 45.5 at SS) | `top_route_17` |
| cells | pipe 52,000, top 32,000 ceilings | pipe 40,375; top 26,822 placed | `pipe_route_4`, `top_route_8` |
| macros, lanes | 64, 4 to 8 | 64, 8 | |
| throughput | 128.5 cycles a full tile | 128.25 | bench `workload` |
| outline | 2:1, channels 12 um | 507.06 x 253.53 um, channels 10.476 and 6.63 um | `top_place_2` |
| chains | 4 a pipe, 32 unit, 1% | 1,265 to 1,266; 1,464 to 1,465 with 32 lockups | `top_route_8` |
| coverage, mutants | 90%; 26 of 30 | 100% lines both levels; 29 of 30 both levels | `make ci` |
| SLVT share | 25% | unit 13.51% | `top_route_8` |
| IR drop | 3% a rail | top 1.91%, pipe 0.32% | `top_route_8`, `pipe_route_4` |
| DRC, LVS | clean | pipe clean; top clean in `top_route_8` | |

Full figures for each run are in [Runs](runs/runs.rst) and `runs/signoff.csv`.

## Closed and open

Closed: RTL, model and bench at full size, passing in CI; the pipe to GDS with SIGNOFF PASS in every mode and corner; scan, reset and BIST simulations on final netlists of `top_route_8` and the top's routed netlist of `top_route_10`; content stamps for every stage at a pinned 14 threads.

Open, with figures in [known weaknesses](doc/weaknesses.rst): the top's full sign-off; the skew across the hierarchy (104.0 ps SS, 107.1 ps FF in `top_route_17`); the flat setup margin (+11.1 ps against +15); the ECO's size (239 nets against 50); `make signoff` end to end; the release.

## Test command

`bash .ci/run`, which runs `make ci` (`scripts/ci.sh`): function sign-off at both levels, the pipe through global placement with its checks, the top through placement with its floorplan check, and `signoff run --early` at both levels. It prints `N passed, N failed`.

## Tools

- `signoff`, the sign-off command installed on the machine; only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and ImageMagick.
- GNU make, bash, Tcl, Python 3 and git.

## Building

Each stage saves a database under `build/` and waits on a stamp of its inputs' content and the thread count (14), so make restarts from the first stage whose inputs changed.

- `make pipe-final pipe-views`: the pipe to GDS, its abstract, Liberty at SS, TT and FF and its chain file.
- `make top-gds`: the top to GDS on those views; `make top-views` writes the unit's views.
- `make scan-sim-top reset-sim-top flat-timing skew slvt-util bist-sim-top`: the project's own checks on the final netlists.
- `make signoff`: both levels to GDS, `signoff run` at each level, then the project's checks and the hand-off (`scripts/signoff.sh`). It takes hours.
- `make handoff`: the hand-off set of each level with a SHA-256 manifest ([integration notes](doc/integration.rst)).
- `bash scripts/stage_times.sh build/hsr`: each stage's wall time from its output's time.
