# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile, eight pixels a clock, against depth and tag buffers in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists and fetches each visible primitive's parameters over an AXI4 read master. The kit is ASAP7 at 1.0 GHz at SS (0.63 V, 100 C). Test access is full scan, memory BIST, an IEEE 1149.1 TAP and an IEEE 1687 network.

<img src="runs/img/hsr_route.png" width="500" alt="The routed unit, top_route_20"> <img src="runs/img/hsr_pipe_route.png" width="220" alt="The routed pipe, pipe_route_13">

The unit at its final stage in `top_route_20` (pipes as outlines, north-pipe inputs climbing on M7 over the south pipes, the south strip), and the routed pipe of `pipe_route_13`. Both are drawn by `flow/scripts/top_image.tcl` without the power grid.

## Status

**Not signed off: both levels print SIGNOFF PASS, but the project's skew check fails, so the design is not signed off (`signoff/pending` lists the miss); no release.** The scanner pairs visible indices across its 64-index groups (8ee372b), so every visible-list entry but a tile's last carries two indices and entries follow on consecutive cycles. The pipe of that RTL, `pipe_route_13` (7b85016), printed SIGNOFF PASS with setup +58.0 ps at SS, hold +11.3 ps at FF, IR drop 0.31% and DRC clean, and passed again on the checkout of the top's run. The top, `top_route_20` (f6c4ac0: pipe views with an early clock-to-output arc beside the timing model's late one, each scan lockup latch on an ungated clock leaf, `axi_arlen[7:3]` tied low in the RTL), printed **SIGNOFF PASS hsr** (29 checks) with setup +18.7 ps, hold +8.3 ps at FF, IR drop 1.90%, routing and DRC clean. Flat timing of both levels passes (setup +18.7 ps at SS, hold +10.0 ps at SS and +4.3 ps at FF). The project's skew check fails: 110.0 ps at SS and 101.7 ps at FF across the hierarchy (limit 100), from one branch of the top's register tree whose buffer drove 16 leaves over 199 um from one end. The tree stage now moves such a branch buffer to the middle of its loads (committed after the signed-off run; judged at global route in `top_groute_21`, where the top registers' late end fell from +55.3 to +39.6 ps of their mean at SS), and has not yet been taken to GDS; the last finished layout is `top_route_20` (f6c4ac0), whose figures stand here. Figures are from the runs of f6c4ac0; the top's sign-off ran with the rtl row taken out of `signoff/pending`, as committed after it. See [Runs](runs/runs.rst) and [Status history](runs/history.rst).

## Targets and results

Figures rest on the typical-only SRAM view, so slack, power and IR drop are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0 GHz at SS | pipe setup +58.0 ps SS, every mode; top +18.7 ps at sign-off, flat +18.7 ps SS | `pipe_route_13`, `top_route_20` |
| hold | 8 ps uncertainty | pipe +11.3 ps FF; top +8.3 ps FF at sign-off, flat +10.0 ps SS, +4.3 ps FF | `pipe_route_13`, `top_route_20` |
| skew | 100 ps across the hierarchy | 110.0 ps SS, 101.7 ps FF (FAIL; top registers 110.0, pipe pins 23.2, widest pipe 34.3 at SS) | `top_route_20` |
| cells | pipe 52,000, top 32,000 ceilings | pipe 41,787 placed (37,171 synthesized; 40,384 and 35,878 before the scanner change); top 27,628 placed (18,733 synthesized) | `pipe_route_13`, `top_route_20` |
| macros, lanes | 64, 4 to 8 | 64, 8 | |
| throughput | 128.5 cycles a full tile | 128.25 | bench `workload` |
| outline | 2:1, channels 12 um | 507.06 x 253.53 um, channels 10.476 and 6.63 um | `top_place_2` |
| chains | 4 a pipe, 32 unit, 1% | pipe 1,274 to 1,275; unit 1,473 to 1,474 with their lockups, shift simulation clean | `pipe_route_13`, `top_route_20` |
| coverage, mutants | 90%; 26 of 30 | 100% lines both levels; 29 of 30 both levels | sign-off of `pipe_route_13`, `top_route_20` |
| SLVT share | 25% | unit 11.60% | `top_route_20` |
| IR drop | 3% a rail | top 1.90%; pipe 0.31% | `top_route_20`, `pipe_route_13` |
| DRC, LVS | clean | pipe clean; top clean, LVS trace clean | `pipe_route_13`, `top_route_20` |

Full figures for each run are in [Runs](runs/runs.rst) and `runs/signoff.csv`.

## Closed and open

Closed: the pipe's sign-off (SIGNOFF PASS) in `pipe_route_13`; the top's sign-off (SIGNOFF PASS: rtl, routing, DRC, levels and timing) in `top_route_20`; flat setup and hold on both levels' final netlists (`top_route_20`); scan shift, reset and BIST simulations on both levels' final netlists (`top_route_20`); RTL, model and bench at full size, passing in CI, with the scanner pairing indices across its groups and the bench's `scan_pairs` and `scan_groups` tests of it; content stamps for every stage at a pinned 14 threads.

Open, with figures in [known weaknesses](doc/weaknesses.rst): skew across the hierarchy (110.0 ps at SS and 101.7 ps at FF in `top_route_20`, against 71.1 and 74.8 ps in `top_route_19`: one register-tree branch spanned 199 um of the south strip; the tree stage's centring of such branches, judged at global route in `top_groute_21`, needs a run to GDS and sign-off); the ECO's size (410 nets against 50); `make signoff` end to end; the release. The pipe's cells grew with the scanner's second group fetch (synthesized 35,878 to 37,171) and the routed ECO's 141 hold buffers (placed 40,384 to 41,787). The top's IR drop is 1.90% (1.79% in `top_route_18`).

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
