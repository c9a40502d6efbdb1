HSR unit design review
======================

The plan was reviewed against the requirements by working concrete cases
through it: ordinary traffic, limits, errors, mode changes, and the area, pin,
timing, clock and power budgets. Each finding below has the case that failed
and the fix that the specification now carries. A second review of the plan added
S1 to S3, and P1 to P12 are faults in the plan that the runs showed.

Bench runs are named by their ``+test=`` names. The other evidence is a run of
the flow or of sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Command ready crossed a register in the pipe and one in the top, a
       four-cycle round trip, while the pipe's input held one command. With the
       step unit busy, the second and third of three back-to-back primitives to
       one pipe were sent while ready still read 1, and were lost. The visible
       lists had the same loop, so the merge could take one pipe's entry three
       times.
     - high
     - Credit flow on the command and visible-list interfaces, with a
       four-entry FIFO at each receiving end.
     - ``retest`` (back-to-back short primitives to one pipe, a visible-list
       tail from one pipe), ``backpressure``
   * - R2
     - Segment flags were cleared at TILE_BEGIN and set at write-back, and
       forwarding matched the address only. The last primitive of tile N set
       segment 127's flag after tile N + 1 had cleared it, or was forwarded at
       distance 2 into tile N + 1's first primitive. Under LESS that primitive
       compared against 0.2 instead of a clear depth of 1.0, and all 8 pixels
       failed. Within a tile a segment read at distance 3 saw its flag still
       clear and was overwritten whole.
     - high
     - Flags kept for each tag bank and selected by the tile's bank bit, set
       with the winner register and forwarded with the data. Forwarding matches
       address and bank bit. The scanner starts after the tile's last write has
       landed.
     - ``retest`` (same segment at distances 1, 2 and 3, within a tile and
       across a tile change)
   * - R3
     - TILE_END waited in the pipe's one-deep input until the last primitive had
       finished (128 cycles), and the next TILE_BEGIN waited for that pipe. The
       other seven pipes ran dry, about 900 pipe-cycles lost at every tile end.
     - high
     - TILE_BEGIN and TILE_END are commands in the pipe's FIFO. A pipe is free
       for a new tile once its TILE_END has been sent, and the pipe waits inside
       for a free tag bank.
     - ``workload`` (throughput goal), ``tiles`` (tiles of unequal length)
   * - R4
     - A bank is scanned only after its last write and the scan takes 128
       reads, so tiles of one full-tile primitive cannot reach 128 cycles a
       primitive.
     - medium
     - The workload uses tiles of at least 8 full-tile primitives, and the
       specification states the per-tile overhead.
     - ``workload`` (FIGURE lines and the goal)
   * - R5
     - After a BIST run was started through the TAP, a 16-cycle ``rst_n`` pulse
       cleared the ``clk``-side copy of the start toggle while the TCK side kept
       1. Two cycles after release the difference read as a new start, and the
       collars took all 8 macros while traffic resumed.
     - high
     - While ``rst_n`` is asserted the ``clk``-side copy loads the synchronized
       start, so a core reset aborts a run and never starts one.
     - ``mbist`` (``rst_n`` alone and ``trst_n`` alone during a run, then
       traffic)
   * - R6
     - Base 0xF80 with a 256-byte stride and record 0 gave ARADDR 0xF80 with
       ARLEN 7, which crosses 0x1000. Base 0x010 with a 32-byte stride gave an
       unaligned beat and lost half the record.
     - medium
     - CONFIG carries a 256-byte aligned base. A base with nonzero low bits
       drops the CONFIG and sets a sticky bit.
     - ``limits`` (base near a 4 KB boundary, unaligned base), with the bench's
       AXI check against 4 KB crossings active in every run
   * - R7
     - With ``rst_n`` falling between edges k and k + 1, the synchronizer and
       the synchronous reset cleared ``axi_arvalid`` only at edge k + 3, while
       AXI wants ARVALID low throughout reset.
     - medium
     - ``prim_ready``, ``axi_arvalid``, ``axi_rready`` and ``disp_valid`` are
       ANDed with the raw ``rst_n``, so they go low in the cycle it falls.
     - ``reset`` (outputs low in the first cycle of reset)
   * - R8
     - A registered ``scan_en`` in the pipe changed one edge late, so at-speed
       capture shifted at both launch and capture. Registered IJTAG controls and
       data put 25 free-running TCK registers in the TDI to TDO path, so no
       Shift-DR length gave a defined result.
     - high
     - Only ``cmd_*`` and ``vis_*`` are registered at the pipe boundary. Scan,
       test and IJTAG ports are buffered only.
     - scan shift simulation (``make scan-sim``): the pipe's 4 chains pass on
       its routed netlist (``pipe_route_3``), the unit's 32 on the placed
       netlists only; ``mbist`` and ``tap`` pass in sign-off's gatesim on the
       pipe's final netlist. BIST through the TAP (``make bist-sim-top``)
       passes with the pipe's final netlist in all eight copies and the
       top's netlist after synthesis, clock tree and detailed route of
       ``top_route_10``. The
       unit's final netlist is open.
   * - R9
     - 16 VDD bumps on about 410 x 205 um carry 96 mW of macros alone, about
       6 mW a bump, 1.5 times the current behind a drop of 2.7% with point
       sources and 1.3% with pad footprints at a 50 um rail pitch. Both exceed
       the 1.8% left to the top by the first split.
     - high
     - Split of 2.0% to the top and 0.4% to the pipe. Sources are the pad
       footprints on the M9 straps at the bump positions, with wide M8 and M9
       straps and an IR estimate at the top's first floorplan.
     - sign-off ir: the pipe 0.32% (``pipe_route_3``); the top is not yet
       routed, so its drop and the sum are open. The bump map and sources
       are generated by ``flow/hsr/make_bumps.tcl``.
   * - R10
     - M4 and M6 in an 8 um strip give about 290 east-west tracks, against about
       340 nets at the cut between pipe columns 0 and 1. Sizing the strip from
       the top's synthesis later widens the pipe by 0.5 um for each um of
       strip.
     - high
     - Strip height from the track count, pipe width and height derived and
       frozen before the pipe is hardened, top cells in placement regions
       sized for 54% and the rest of the strip a routing channel.
     - top global route: no overflow in the strip (``runs/top_place.rst``),
       and none anywhere after the clock tree (``runs/top_route.rst``); the
       routed congestion is open, since detailed routing did not converge
   * - R11
     - The macro's Liberty gives 1.345 pJ on each edge of ``rclk`` and
       ``wclk``, 5.4 mW at 1 GHz, and sign-off adds the 1.5 mW of the
       specification to it, so each macro counted about 7 mW in both IR checks.
     - high
     - The flow and sign-off read a copy of the macro Liberty made at build time
       without power tables, timing unchanged.
     - sign-off power: the pipe counts 12.04 mW for its 8 macros
       (``pipe_route_3``); the top's power is open
   * - R12
     - A core sized on DFFHQNx1 (0.2916 um2) gains 0.0729 um2 a flop at the
       SDFHx1 swap. With about 2,900 pipe flops, 54.4% became 58.2% before taps
       and repair.
     - medium
     - The floorplan is sized with every flop at SDFHx1 area.
     - CI floorplan check, pipe floorplan run
   * - R13
     - Power averaged over a whole 2,600-cycle run includes reset, fill and
       drain, about 79% of the full-overdraw power, so a passing 2.4% becomes
       3.8% at 1.25 times the real power.
     - medium
     - The workload prints ``workload_start_ns`` and ``workload_end_ns``, and
       the locked limits average power over that window.
     - ``workload``, sign-off power with the window: 19.65 mW for the pipe
       over 1,600 to 4,678 ns (``pipe_route_3``)
   * - R14
     - At 4 lanes a full-tile primitive takes 256 cycles, against the locked
       128.5.
     - medium
     - The goal is written for 8 lanes and is re-derived as 128 x 8 / LANES if
       the first synthesis sets fewer.
     - none while LANES is 8, pipe synthesis run
   * - R15
     - Pass-type 0 meant an empty pixel, so a primitive sent with pass-type 0
       was never listed.
     - low
     - Tag bit 15 is a covered bit, and the 5 pass-type bits are carried for
       the shader only.
     - ``random`` (pass-type 0 primitives)
   * - S1
     - A tile's parameters were fetched with the previous tile's base and first
       record. The fetcher's context moved on only when the end marker left it,
       so a short tile after a long one on the same pipe, with 100 cycles of
       read latency, was fetched with the old context.
     - high
     - The fetcher moves to the pipe's next context as soon as the tile's last
       index has taken its address, or its empty beat has been queued. Each
       outstanding burst carries its tile id, index and end flag.
     - ``tiles``
   * - S2
     - A reused tile id mixed two passes at dispatch.
     - high
     - A TILE_BEGIN whose id matches an ended tile still draining waits until
       that tile's end marker has left the fetcher. One whose id matches a live
       tile is dropped as an error.
     - ``tiles``, ``limits`` (TILE_BEGIN for a live tile)
   * - S3
     - Production test missed the macros' write masks and the functional legs of
       the collar muxes.
     - medium
     - The March test adds masked writes with read-back. Each SRAM wrapper XORs
       the macro's inputs, taken after the mux, into 8 flops on the scan chain.
     - ``mbist_fail`` (a write-mask bit of ``u_pipe0.u_tag_ram0`` held at
       1 in the macro model, named by the BIST at address 0), and the case
       ``depth_mask`` of ``make bist-sim-top`` (a write-mask bit of
       ``u_pipe0.u_depth_ram3``, named at address 0 through the TAP on the
       netlists). The scan shift simulation that exercises the observation
       flops is not written yet.
   * - P1
     - Found at the first synthesis. The pipe has 5,068 flops against about
       2,900 planned (port registers and command FIFO, the bitmap, lane
       multiples, forwarding copies, segment flags), so the planned 100.5 x
       92 um pipe would start far above 54%.
     - medium
     - The pipe outline is derived from the measured count at SDFHx1 flop area
       and frozen at 117.828 x 109.200 um before the pipe is hardened.
     - pipe floorplan run, ``make pipe-check``
   * - P2
     - Found at the top's first global route. With 2.3 um between the pipe
       rows, the north pipes' pins climbing to M7 and the nets that step
       aside under the M7 straps overflowed by 41,940.
     - high
     - The gap between the rows is 6.63 um and the column channels widen to
       10.476 um to keep the outline 2:1. Overflow falls to 4,727, in single
       columns over the south pipes and none in the strip.
     - top global route (``runs/top_place.rst``)
   * - P3
     - Found at the top floorplan. A 16 um strip sized for the buses alone
       leaves no room for the top's 6,407 flops and their logic at 54%.
     - medium
     - The strip is 24.03 um: a 12.96 um cell band and an 11.07 um routing
       channel, sized from the track count with the band's own wiring.
     - top floorplan run, ``make top-check``
   * - P4
     - Found at the pipe's first detailed route. The south macros sat on the
       row grid, 6 nm off the M4 tracks that the north macros' pins lie on,
       so the router found no path to some of their pins (DRT-0255), and the
       M2 followpin under them ran into their obstruction.
     - high
     - Each south macro stands a whole number of M4 pitches below the north
       one (y = 41.904 um), clear of the rail, and the floorplan check accepts
       that grid for a stacked macro.
     - ``pipe_route_3`` (0 router violations), ``make pipe-check``
   * - P5
     - Found at the top's global route. With M7 as the top routing layer and
       the pipe's abstract obstructing M6, the global router takes M7 over
       each pipe as blocked, and 24 nets ran down over the south pipes.
     - high
     - The global router routes up to M8 with no capacity on M8, and the
       detailed router stops at M7. Overflow falls from 4,727 to 0.
     - top global route (``runs/top_route.rst``)
   * - P6
     - Found at the top's clock tree. The top's registers sit behind 94 clock
       gates whose branches spread by 113 ps, and the north pipes' clock pins
       arrive about 60 ps after the south ones, so the spread over the unit's
       registers is about 165 ps at SS against the 100 ps limit, and hold
       repair ran out of buffers.
     - high
     - Partly closed: the clock tree stage puts delay buffers ahead of each
       early subtree and each early group of registers, which takes the
       top's registers from 101 ps to 60 ps of spread at SS on placement
       estimates. The delay ahead of the pipes or the registers is now
       chosen for the least spread at SS and FF together, the lockup
       latches take their segments' branch (they had sat at their pipe's
       pin, about 250 ps before every other register), and the clock gates
       whose registers spread along the band are cloned by place. On global
       routes the spread over every register of the unit is then 89.1 ps at
       SS and 89.2 ps at FF (``top_skew_try``). Routed (``top_route_7``),
       ``make skew`` reads 102.6 ps at SS and 97.8 ps at FF, against 363.7
       and 242.0 ps in ``top_route_6``. Flat timing read each pipe's flops
       about 35 ps later than its view's clock-tree path, on which the tree
       was balanced; with the views fixed (see P12) the pipes' flops lie
       around the top's registers, and ``make skew`` reads 101.5 ps at SS
       and 95.4 ps at FF (``top_route_8``), where the routed west branch of
       the pipes' clock arrived 35 to 45 ps after the east branch. Closed:
       the ECO measures the spread on the routed database's extraction and
       puts one buffer ahead of the branch group that gains most. In
       ``top_eco2_try`` a buffer ahead of the east pipes took ``make skew``
       to 84.8 ps at SS and 89.9 ps at FF.
     - ``make skew``, ``top_route_3``, ``top_skew_try``, ``top_route_7``, ``top_route_8``,
       ``top_eco2_try`` (``runs/top_route.rst``)
   * - P7
     - Found by flat timing. Inside a pipe the tck-to-clk synchronizers and
       the half-cycle path from each lockup latch into the pipe's first chain
       flop are bounded by the pipe's SDC, but the top's SDC does not repeat
       those bounds, so flat timing reads them as ordinary one-cycle paths.
     - medium
     - Closed: the flat run reads the pipe's SDC of each mode and sets every
       exception in it on each of the eight instances, with its reason. The
       top's SDC cannot name them, because sign-off reads the pipe as a view
       and fails a name that matches nothing.
     - ``make flat-timing``
   * - P8
     - Found at the top's detailed route. The followpin rails joined the
       0.544 um M7 straps through full via arrays, which left a 0.54 um pad
       on M3 to M6 at every rail under every strap. After two rounds 1,167
       of the 1,463 M3 markers lay within 0.6 um of an M7 strap and 1,146 of
       the 2,821 markers touched VDD or VSS, so routing could not converge.
     - high
     - The rail-to-M7 stacks take two cuts across each strap.
     - ``runs/top_route.rst`` (markers of the two rounds on ``top_route_2``)
   * - P9
     - Found at the top's global route. The lockup latches sat at the ends
       of their top segments, up to 115 um from their pipe's clock leaf,
       and pulled the pipes' clock nets along the strip on M2 and M4. On
       routed wires the north pipes' flops then saw the clock up to 205 ps
       after the top's registers, against about 30 ps on the placement
       estimate the tree had been balanced on, and hold at the pipes' inputs
       read -177 ps.
     - high
     - Each lockup latch moves beside its pipe's clock leaf. On routed
       wires the pipes' flops then lie between 76 ps before and 30 ps after
       the top's registers' mean at SS and FF, and hold after global route
       reads -20 ps before repair. Balancing the pipes again at global route
       was tried and dropped: routing again moved the west pipes' branch by
       up to 120 ps at FF, and repair_design then stopped with EST-0104.
       With the shorter leaves of ``top_route_5`` the top's registers moved
       18 ps later, and at global route the pipes' flops lay 55 to 82 ps
       ahead of them at SS. Two causes: the placement estimate timed each
       pipe's clk leaf with the signal RC (32.3 ohm/um), although the north
       leaves climb on M7, and the root's west run crossed the distributor's
       band on M2 to M4, 34 ps slower than the east run on M6. The tree is
       now balanced with the clock estimated on M4 and M5 and the leaves on
       M2, M4 and M7, and a repeater halves each side's run; at global route
       the pipes' flop means lie within 30 ps of each other
       (``top_skew_try``). The lockup latches have moved back to their
       segments' branch, as the plan places them, and keep +22.2 ps of setup
       into the pipe at speed. In ``top_route_7`` the pipes' flop means at
       SS lie within 24 ps of each other in flat timing. The branch is held
       by no constraint during routing; the ECO balances it again on the
       extraction (P6).
     - ``top_route_3`` (``runs/top_route.rst``), ``top_route_5``, ``top_skew_try``
   * - P10
     - Found at the top's global route. The raw reset's input delay was set
       against the registers' mean clock arrival, and its bound ignores
       clock latency, so the mean arrival (about 540 ps) counted on the
       launch side alone and the reset gate into ``prim_ready`` read -330 ps.
     - medium
     - The asynchronous resets' input delays count from the clock edge at
       the port. The gate path then has +150 ps.
     - ``top_route_3``
   * - P11
     - Found at the top's global route. Hold repair after the tree adds
       about 5,500 buffers, 1,150 of them in the band's bottom microns next
       to the input pins, and fills the cell band to 70 to 90%. With a 25%
       reserve on M2 to M7 the global router then needed 50 extra rounds and
       detoured nets by hundreds of microns (a 1.6 ns wire into a pipe's
       ``cmd_data`` pin).
     - high
     - The reserve is 15%, and the global route has no overflow without
       extra rounds. Partly closed: most misses were scan hops between clock
       leaves, since the chains were stitched before the tree, so the tree
       stage now orders each chain's top flops leaf by leaf. Hold buffers
       fell from 5,837 to 2,250. Open: the input ports' hold (1,071
       endpoints, the OCV of the whole tree) and the band under the
       primitive-stream pins, still 78 to 80% full, where most router
       markers lie. Moving repair buffers from the band onto the routing
       channel's rows lowered the fullest part to 74% but raised the
       markers after two rounds from 2,755 to 4,294, most of the rise on
       M3, so the markers follow the wiring between the band's logic and
       the command bus rather than the cell area; the moves were dropped.
       A third of the band's M4 there was clock wire: each of the
       distributor's 32 entries had a gated tree across x = 116 to 258 um.
       Cloning each such gate for every 24 um of its registers, each clone
       driving its group without a tree, took the markers after three rounds
       from 2,237 to 1,702 (``top_route_6``). With ICGx4 clones per 16 um
       and slew repaired 30% under the limit at global route, the fourth
       round ended at 140 markers and sign-off counts 76 after the ECO, 52
       of them at x = 100 to 200 um (``top_route_7``). A cleanup route over
       the whole database after the ECO took ``top_route_8``'s 10,331 ECO
       markers to 9 in two passes, and sign-off's routing check passes with
       none (with DRC and LVS).
     - ``top_route_3``, ``top_route_4``, ``top_band_try``, ``top_route_6``, ``top_route_7``,
       ``top_clean_try``, ``top_route_8``
   * - P12
     - Found by flat timing. The pipe's timing views time every input with
       the 16 ps edge of a buffer, and neither the views nor the top's SDC
       limit the slew at a pipe input. The top's command bus reaches the
       pipes through long buffered nets, and 1,218 of the 2,392 pipe inputs
       saw edges over 320 ps at SS (up to 1,023 ps on ``cmd_data``, 2 ns on
       ``scan_en``). At ``u_pipe7`` ``cmd_data[244]`` the view read +32.3 ps
       of setup and flat timing -120.1 ps, 155 ps of it from the slew.
     - high
     - Partly closed. The top's SDC sets a 320 ps transition limit on the
       whole design (the kit's own cell limit), which puts those nets under
       repair and under sign-off's slew check: from the grid database,
       placement's repair added 1,339 buffers in 786 nets. Holding the
       routed wires as they are and forcing 320 ps at the pipe inputs takes
       flat setup from -120.1 to -35.3 ps. The ECO repairs slew to 20% under
       the limit on its extraction; in ``top_route_6`` 42 pipe inputs stay
       over 320 ps at SS (worst 392 ps), and flat setup misses by 4.4 ps.
       Those nets ran up the channels between the pipe columns on M3, and
       read 1.4 to 1.9 times their global-route slew once extracted; the
       global route stage now repairs slew 30% under the limit, and in
       ``top_route_7`` 26 pins stay over at SS (worst 359.6 ps). The views'
       clock-tree path is timed from the same 16 ps edge at ``clk``, and in
       ``top_route_7`` flat timing reads each pipe's flops about 35 ps later
       than the views do, which takes ``make skew`` 2.6 ps over its limit at
       SS. Sessions on the final netlists showed why: the top drives the
       north pipes' ``clk`` pins with a 76 to 95 ps edge over the M7 climb
       and the south ones' with 14 to 20 ps, the views were timed from an
       ideal edge, and write_timing_model stated a ``max_clock_tree_path``
       12.4 ps under the latest arrival of its own session. The routed
       pipe's views are now timed with the mean edge of the eight pins (52,
       51 and 49 ps at SS, TT and FF), their clock-tree paths are the
       arrivals read in that session, and the tree balances against the
       middle of the pipe's late arrivals beside the view (250.9 ps at SS,
       against 220.0 before). The same climb slowed the pipes' outputs: a
       north pipe's BUFx2 drove 32 fF over the south pipe with a 215 ps edge
       and made the top's scan output path miss by 53.9 ps in
       ``top_route_8``. Every pipe output now has a BUFx12f
       (``pipe_route_5``), and the ECO gives twice the width and spacing to
       each net whose pipe input is over its slew margin, since
       repair_design judges such a net at its driver (``cmd_data[23]`` of
       ``u_pipe1`` read 344.7 ps after 116 um of M3 in ``top_eco2_try``).
       Open: one view serves all eight pipes, so a south pipe's flops read
       about 8 ps earlier and a north pipe's 8 ps later in flat timing than
       in the view; the data inputs are still timed at a buffer's edge, and
       the views carry no transition limit of their own.
     - ``make flat-timing`` on ``top_route_3`` and ``pipe_route_4``,
       ``top_band_try``, ``top_route_6``, ``top_route_7``, ``top_route_8``,
       ``pipe_route_5``, ``top_eco2_try``
