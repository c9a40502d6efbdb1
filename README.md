# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile, eight pixels a clock, against depth and tag buffers in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists and fetches each visible primitive's parameters over an AXI4 read master. The kit is ASAP7 at 1.0 GHz at SS (0.63 V, 100 C). Test access is full scan, memory BIST, an IEEE 1149.1 TAP and an IEEE 1687 network.

<img src="runs/img/hsr_route.png" width="500" alt="The routed unit, top_route_21"> <img src="runs/img/hsr_pipe_route.png" width="220" alt="The routed pipe, pipe_route_13">

The unit at its final stage in `top_route_21` (pipes as outlines, north-pipe inputs climbing on M7 over the south pipes, the south strip), and the routed pipe of `pipe_route_13`. Both are drawn by `flow/scripts/top_image.tcl` without the power grid.

## Status

**Not signed off: both levels print SIGNOFF PASS, but two of the project's checks fail (skew across the hierarchy and flat hold at FF), so the design is not signed off (`signoff/pending` lists both); no release.** The scanner pairs visible indices across its 64-index groups (8ee372b), so every visible-list entry but a tile's last carries two indices and entries follow on consecutive cycles. The layout of 5e4f1ea is `top_route_21`: its pipe, built again from synthesis, gave the figures of `pipe_route_13` and printed SIGNOFF PASS hsr_pipe (28 checks: setup +58.0 ps at SS, hold +11.3 ps at FF, IR drop 0.31%, DRC clean); the top printed **SIGNOFF PASS hsr** (29 checks) with setup +17.3 ps, hold +7.7 ps at FF, IR drop 1.90%, routing and DRC clean. Its tree stage moves a register-tree branch buffer to the middle of its loads when they span over 120 um or lie far from it, which took the top registers' spread from 110.0 to 90.7 ps at SS. On the final netlists of both levels, `make skew` still fails at 103.2 ps at SS and 105.1 ps at FF (limit 100), now from the north pipes' clock (pipe clk pins spread 34.5 ps at SS), and `make flat-timing` fails hold at FF by -1.8 ps on three outputs against a reference register in a pipe (flat setup +12.8 ps and hold +6.6 ps at SS pass). Figures are from the runs of 5e4f1ea (`top_route_21`). See [Runs](runs/runs.rst) and [Status history](runs/history.rst).

## Targets and results

Figures rest on the typical-only SRAM view, so slack, power and IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | pipe setup +58.0 ps SS, every mode; top +17.3 ps at sign-off, flat +12.8 ps SS | `pipe_route_13` (again in `top_route_21`), `top_route_21` |
| hold | 8 ps uncertainty | pipe +11.3 ps FF; top +7.7 ps FF at sign-off, flat +6.6 ps SS, -1.8 ps FF (FAIL, 3 outputs) | `pipe_route_13`, `top_route_21` |
| skew | 100 ps across the hierarchy | 103.2 ps SS, 105.1 ps FF (FAIL; top registers 90.7, pipe pins 34.5, widest pipe 34.3 at SS) | `top_route_21` |
| cells | pipe 52,000, top 32,000 ceilings | pipe 41,787 placed (37,171 synthesized; 40,384 and 35,878 before the scanner change); top 27,631 placed (18,733 synthesized) | `pipe_route_13`, `top_route_21` |
| macros, lanes | 64, 4 to 8 | 64, 8 | |
| throughput | 128.5 cycles a full tile | 128.25 | bench `workload` |
| outline | 2:1, channels 12 um | 507.06 x 253.53 um, channels 10.476 and 6.63 um | `top_place_2` |
| chains | 4 a pipe, 32 unit, 1% | pipe 1,274 to 1,275; unit 1,473 to 1,474 with their lockups; shift simulation not finished on this layout (passed on `top_route_20`) | `pipe_route_13`, `top_route_21` |
| coverage, mutants | 90%; 26 of 30 | 100% lines both levels; 29 of 30 both levels | sign-off of `pipe_route_13`, `top_route_21` |
| SLVT share | 25% | unit 11.60% | `top_route_21` |
| IR drop | 3% a rail | top 1.90%; pipe 0.31% | `top_route_21`, `pipe_route_13` |
| DRC, LVS | clean | pipe clean; top clean, LVS trace clean | `pipe_route_13`, `top_route_21` |

Full figures for each run are in [Runs](runs/runs.rst) and `runs/signoff.csv`.

## Closed and open

Closed: the pipe's sign-off (SIGNOFF PASS) in `pipe_route_13` and again on the checkout of `top_route_21`; the top's sign-off (SIGNOFF PASS: rtl, routing, DRC, levels and timing) in `top_route_21`; flat setup on both levels' final netlists (`top_route_21`); scan shift, reset and BIST simulations on `top_route_20`'s final netlists (not finished on `top_route_21`'s at this record); RTL, model and bench at full size, passing in CI, with the scanner pairing indices across its groups and the bench's `scan_pairs` and `scan_groups` tests of it; content stamps for every stage at a pinned 14 threads.

Open, with figures in [known weaknesses](doc/weaknesses.rst): skew across the hierarchy (103.2 ps at SS and 105.1 ps at FF in `top_route_21`: the top's registers spread 90.7 ps, and flat timing reads the pipes' clk pins about 15 ps later than the ECO's pipe leaf balance does, which set three north leaves a size smaller); flat hold at FF (-1.8 ps, three outputs against a pipe register as the port budgets' reference); the ECO's size (478 nets against 50); `make signoff` end to end; the release. The pipe's cells grew with the scanner's second group fetch (synthesized 35,878 to 37,171) and the routed ECO's 141 hold buffers (placed 40,384 to 41,787). The top's IR drop is 1.90% (1.79% in `top_route_18`).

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
