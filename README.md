# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile, eight pixels a clock, against depth and tag buffers in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists and fetches each visible primitive's parameters over an AXI4 read master. The kit is ASAP7 at 1.0 GHz at SS (0.63 V, 100 C). Test access is full scan, memory BIST, an IEEE 1149.1 TAP and an IEEE 1687 network.

<img src="runs/img/hsr_route.png" width="500" alt="The routed unit, top_route_19"> <img src="runs/img/hsr_pipe_route.png" width="220" alt="The routed pipe, pipe_route_13">

The unit at its final stage in `top_route_19` (pipes as outlines, north-pipe inputs climbing on M7 over the south pipes, the south strip), and the routed pipe of `pipe_route_13`. Both are drawn by `flow/scripts/top_image.tcl` without the power grid.

## Status

**Not signed off, no release.** The scanner now pairs visible indices across its 64-index groups (8ee372b), so every visible-list entry but a tile's last carries two indices and entries follow on consecutive cycles. The pipe of that RTL is signed off: `pipe_route_13` (7b85016, the routed database of `pipe_route_12` through the new ECO stage, which repairs hold to 14 ps on its own extraction) printed SIGNOFF PASS with setup +58.0 ps at SS, hold +11.3 ps at FF, IR drop 0.31% and DRC clean. The top of that pipe, `top_route_19` (503d61b: one kept reset register a pipe, and the pipe clock branch's rule at the layers' width with double spacing), reached GDS and is not signed off: sign-off passed 25 checks with setup +19.4 ps, hold +8.1 ps and IR drop 1.89%, routing and DRC clean, and failed rtl on points it did not prove (`axi_arlen[4]` and 14 lockup latches, no counterexample, pending) and levels, since the pipe's sign-off was older than the top's RTL (the pipe's sign-off, run again on the same layout, passed, and the top's levels check then passed alone). The skew across the hierarchy passes at 71.1 ps SS and 74.8 ps FF; flat setup is +19.4 ps at SS, and flat hold misses by 4.3 ps at SS on one path out of `u_pipe2`, whose view gives it 20 ps more than flat timing. See [Runs](runs/runs.rst) and [Status history](runs/history.rst).

## Targets and results

Figures rest on the typical-only SRAM view, so slack, power and IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | pipe setup +58.0 ps SS, every mode; top +19.4 ps at sign-off, flat +19.4 ps SS | `pipe_route_13`, `top_route_19` |
| hold | 8 ps uncertainty | pipe +11.3 ps FF; top +8.1 ps at sign-off, flat -4.3 ps SS (FAIL, 1 endpoint), +2.2 ps FF | `pipe_route_13`, `top_route_19` |
| skew | 100 ps across the hierarchy | 71.1 ps SS, 74.8 ps FF (top registers 65.7, pipe pins 16.8, widest pipe 34.3 at SS) | `top_route_19` |
| cells | pipe 52,000, top 32,000 ceilings | pipe 41,787 placed (37,171 synthesized; 40,384 and 35,878 before the scanner change); top 27,918 placed (18,816 synthesized) | `pipe_route_13`, `top_route_19` |
| macros, lanes | 64, 4 to 8 | 64, 8 | |
| throughput | 128.5 cycles a full tile | 128.25 | bench `workload` |
| outline | 2:1, channels 12 um | 507.06 x 253.53 um, channels 10.476 and 6.63 um | `top_place_2` |
| chains | 4 a pipe, 32 unit, 1% | pipe 1,274 to 1,275; unit 1,473 to 1,474 with their lockups, shift simulation clean | `pipe_route_13`, `top_route_19` |
| coverage, mutants | 90%; 26 of 30 | 100% lines both levels; 29 of 30 both levels | sign-off of `pipe_route_13`, `top_route_19` |
| SLVT share | 25% | unit 11.54% | `top_route_19` |
| IR drop | 3% a rail | top 1.89%; pipe 0.31% | `top_route_19`, `pipe_route_13` |
| DRC, LVS | clean | pipe clean; top clean, LVS trace clean | `pipe_route_13`, `top_route_19` |

Full figures for each run are in [Runs](runs/runs.rst) and `runs/signoff.csv`.

## Closed and open

Closed: the pipe, signed off in `pipe_route_13`; the skew across the hierarchy (`top_route_19`); the top's DRC and routing (`top_route_19`); flat setup (`top_route_19`); scan shift, reset and BIST simulations on both levels' final netlists (`top_route_19`); RTL, model and bench at full size, passing in CI, with the scanner pairing indices across its groups and the bench's `scan_pairs` and `scan_groups` tests of it; content stamps for every stage at a pinned 14 threads.

Open, with figures in [known weaknesses](doc/weaknesses.rst): the top's sign-off (rtl: `axi_arlen[4]` and 14 lockup latches not proved against the RTL, cause not found; the top's full sign-off again after the pipe's new one); flat hold (-4.3 ps at SS out of `u_pipe2`, where the pipe's view is written at a 52 ps clk transition and the top's leaf gives 28.5 ps); the ECO's size (247 nets against 50); `make signoff` end to end; the release. The pipe's cells grew with the scanner's second group fetch (synthesized 35,878 to 37,171) and the routed ECO's 141 hold buffers (placed 40,384 to 41,787); its setup (+58.0 ps) and hold (+11.3 ps) margins are above the old scanner's (+56.1, +9.1). The top's placed cells are 27,918 against 26,822 in `top_route_8`; its IR drop rose from 1.79% to 1.89%.

## Test command

`bash .ci/run`, which runs `make ci` (`scripts/ci.sh`): function sign-off at both levels, the pipe through global placement with its checks, the top through placement with its floorplan check, and `signoff run --early` at both levels. It prints `N passed, N failed`.

## Tools

- `signoff`, the sign-off command installed on the machine; only its SIGNOFF PASS signs the design off.
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and ImageMagick.
- GNU make, bash, Tcl, Python 3 and git.

## Building

Each stage saves a database under `build/` and waits on a stamp of its inputs' content and the thread count (14), so make restarts from the first stage whose inputs changed.

- `make pipe-final pipe-views`: the pipe to GDS (with an ECO on the routed database that repairs the last setup and hold margins), its abstract, Liberty at SS, TT and FF and its chain file.
- `make top-gds`: the top to GDS on those views; `make top-views` writes the unit's views.
- `make scan-sim-top reset-sim-top flat-timing skew slvt-util bist-sim-top`: the project's own checks on the final netlists.
- `make signoff`: both levels to GDS, `signoff run` at each level, then the project's checks and the hand-off (`scripts/signoff.sh`). It takes hours.
- `make handoff`: the hand-off set of each level with a SHA-256 manifest ([integration notes](doc/integration.rst)).
- `bash scripts/stage_times.sh build/hsr`: each stage's wall time from its output's time.
