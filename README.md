# HSR unit

The HSR unit removes hidden surfaces and fetches primitive parameters for one shader cluster of a tile-based deferred GPU. Eight copies of the hardened partition `hsr_pipe` each test depth on one 32 x 32-pixel tile at a time, eight pixels a clock, against a depth buffer and a double-buffered tag buffer held in eight `fakeregfile_128x64` macros. The top level `hsr` hands tiles to the pipes, merges their visible lists in submission order per tile, and reads each visible primitive's parameter record over an AXI4 read master for shader dispatch. The kit is ASAP7, and the core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Test access is full scan, memory BIST per pipe, an IEEE 1149.1 TAP and an IEEE 1687 network.

The specification is in `doc/` (`spec.rst`, `interface.rst`, `integration.rst`, `tap_access.rst`, `design_review.rst`), the run records in `runs/`.

![Placed pipe](runs/img/hsr_pipe_place.png)

## Status

Not signed off. The design has been taken through placement at both levels; clock trees, routing, GDS and the full sign-off run are open.

Figures below come from commit given in each row's run.

| target | specification | measured | run |
|---|---|---|---|
| pipe cells (planned, ceiling) | 26,000, 52,000 | see runs/ | `runs/pipe_place.rst` |

## Test command

`bash .ci/run` runs `make ci`, which runs `scripts/ci.sh`: sign-off of function (lock, design, bench and mutants) at both levels, the pipe's flow through global placement with its constraint, macro, supply and floorplan checks, the pipe's views and the top's synthesis, and `signoff run --early` on each level. It prints `N passed, N failed` and fails if any step fails.

## Tools

- `signoff`, the sign-off command installed on the machine. Only its SIGNOFF PASS signs the design off.
- OpenROAD, OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog and KLayout.

## Building

`make pipe-views` runs the pipe from synthesis through placement and writes its abstract, its Liberty views at SS, TT and FF, and its scan chain file. `make top-place` takes the top through placement with eight pipe instances. Each stage saves a database under `build/`.
