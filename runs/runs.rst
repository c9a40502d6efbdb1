Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps hold uncertainty and
10% on the SRAM macro, whose Liberty is typical-only, so every slack here is
an estimate. Before the clock tree, clocks are ideal, so hold figures show
only data paths.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `pipe_place_1 <pipe_place.rst>`_
     - working tree before a9a3876
     - hsr_pipe
     - placement
     - -61.0
     - -5,875.6
     - +10.8
     - not run
     - not run
     - 5,033.0
   * - `pipe_place_2 <pipe_place.rst>`_
     - 2f20916
     - hsr_pipe
     - placement
     - +49.4
     - 0
     - +10.9
     - not run
     - not run
     - 5,102.5
   * - `top_place_1 <top_place.rst>`_
     - 2f20916
     - hsr
     - global route (10 rounds)
     - +42.7
     - 0
     - +13.3
     - 41,940
     - not run
     - 3,548.5
   * - `top_place_2 <top_place.rst>`_
     - 92d86ad
     - hsr
     - global route (10 rounds)
     - +40.2
     - 0
     - +13.3
     - 4,727
     - not run
     - 3,548.5
   * - `pipe_route_1 <pipe_route.rst>`_
     - working tree after 49957e1
     - hsr_pipe
     - detailed route, stopped (DRT-0255, south macro pins off the M4 tracks)
     - not judged
     - not judged
     - not judged
     - 0
     - not run
     - not measured
   * - `pipe_route_2 <pipe_route.rst>`_
     - working tree after 49957e1
     - hsr_pipe
     - GDS and views, sign-off FAIL (structure, crossings, routing, ir, record)
     - +49 (sign-off, SS)
     - 0
     - +0.7 (FF)
     - 0
     - 0
     - not recorded
   * - `pipe_route_3 <pipe_route.rst>`_
     - working tree after 49957e1, landed in the commit after 7d98fae
     - hsr_pipe
     - GDS and views, sign-off PASS
     - +49.0 (sign-off, SS)
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 5,371.5
   * - `top_route_1 <top_route.rst>`_
     - working tree after 49957e1
     - hsr
     - detailed route, stopped in round 4 (placed pipe views)
     - not judged
     - not judged
     - not judged
     - 0
     - 2,457 router markers after round 3
     - not measured
   * - `top_route_2 <top_route.rst>`_
     - working tree after 49957e1
     - hsr
     - fill and GDS at global route, sign-off FAIL
     - -362.8
     - -58,996.6
     - -96.0
     - 0
     - pass on 266 windows, no signal wires
     - 4,045.7
   * - `pipe_route_4 <pipe_route.rst>`_
     - b7ff1ef
     - hsr_pipe
     - GDS and views, sign-off PASS
     - +58.5
     - 0
     - +8.8
     - 0
     - 0 in the windows read
     - 5,483.3
   * - `top_route_3 <top_route.rst>`_
     - 995919a
     - hsr
     - two rounds of detailed route, fill, GDS, sign-off (open items)
     - -25.3
     - -48.6
     - -6.2
     - 0
     - 2,669 router markers, LVS 150 shorts
     - 4,642.3 without taps (flow report)
   * - `top_route_4 <top_route.rst>`_
     - fe1d211
     - hsr
     - three rounds of detailed route, ECO, fill, GDS, sign-off (open items)
     - -11.4
     - -11.4
     - -1.3 (FF)
     - 0
     - 1,879 router markers, DRC 268 in 266 windows, LVS 147 shorts
     - 4,296.8 (sign-off)
   * - `top_band_try <top_route.rst>`_
     - d938a5b
     - hsr
     - two rounds of detailed route, stopped
     - 0.0 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - 4,294 router markers after round 2
     - not measured
   * - `top_clock_try <top_route.rst>`_
     - e4e73d9
     - hsr
     - global route (tree stage judged on the placement estimate)
     - 0.0
     - 0
     - +3.2
     - 0
     - not run
     - not measured
   * - `top_route_5 <top_route.rst>`_
     - e4e73d9
     - hsr
     - three rounds of detailed route, ECO of two rounds, fill, GDS, sign-off (open items)
     - -6.8
     - -6.8
     - -3.4 (FF)
     - 0
     - 1,859 router markers, DRC 319 in 266 windows, LVS 166 shorts
     - 4,453.8 (sign-off)
   * - `top_route_6 <top_route.rst>`_
     - fecdc9b
     - hsr
     - four rounds of detailed route, ECO of two rounds, fill, GDS, sign-off (open items)
     - -3.8
     - -3.8
     - +7.1 (FF)
     - 0
     - 326 router markers, DRC 34 in 266 windows, LVS 60 shorts
     - 4,573.4 (sign-off)
   * - `top_skew_try <top_route.rst>`_
     - 93b9e50
     - hsr
     - global route (clock spread read on the global routes)
     - +17.8
     - 0
     - +6.8
     - 0
     - not run
     - not measured
   * - `top_route_7 <top_route.rst>`_
     - cffa84f (tree, routes), a47f771 (ECO, final)
     - hsr
     - four rounds of detailed route, ECO of four rounds, fill, GDS, sign-off (open items)
     - -5.2
     - -5.2
     - +6.6 (FF)
     - 0
     - 76 router markers, DRC 18 in 266 windows, LVS 9 shorts
     - 4,670.9 (sign-off)
   * - `pipe_route_5 <pipe_route.rst>`_
     - eda5654 (BUFx12f on every output; ``pipe_route_4``'s global placement)
     - hsr_pipe
     - GDS and views, sign-off PASS
     - +56.1
     - 0
     - +9.1
     - 0
     - 0 in the windows read
     - 5,489.6
   * - `top_clean_try <top_route.rst>`_
     - a47f771 (ECO database of ``top_route_7``), 8ca515d (cleanup route)
     - hsr
     - cleanup route of seven rounds after ``top_route_7``'s ECO, fill, GDS, sign-off (open items)
     - -5.9
     - -5.9
     - +6.3 (FF)
     - 0
     - 8 router markers, DRC 2 in one rule, LVS 2 shorts
     - 4,670.9 (sign-off)
   * - `top_route_8 <top_route.rst>`_
     - 2f7271a (views, tree, routes), 6d4dab5 (ECO), current flow (two cleanup passes, final)
     - hsr
     - four rounds of detailed route, ECO of four rounds, two cleanup passes of seven rounds, fill, GDS, sign-off (open items)
     - -53.9
     - -53.9
     - +7.8 (FF)
     - 0
     - 0 router markers, DRC 0 in 266 windows, LVS clean
     - 4,713.0 (sign-off)
   * - `top_eco2_try <top_route.rst>`_
     - b8c0d25 without its pipe-input rule (second ECO pass on ``top_route_8``'s cleaned database, ``pipe_route_5``'s views)
     - hsr
     - second ECO of four rounds, one cleanup pass, fill, GDS, sign-off (open items)
     - +10.0
     - 0
     - +7.7 (FF)
     - 0
     - 0 router markers, DRC 0 in 266 windows, LVS clean
     - not kept
   * - `pipe_route_6 <pipe_route.rst>`_
     - b8c0d25 (``make pipe-final pipe-views`` from a clean build, 12 threads)
     - hsr_pipe
     - GDS and views, sign-off PASS
     - +56.1
     - 0
     - +9.1
     - 0
     - 0 in the windows read
     - 5,489.6
   * - `top_route_9 <top_route.rst>`_
     - b8c0d25, 06ef5b7 (ECO rule), ``make top-gds`` from a clean build, 14 threads
     - hsr
     - ECO done; cleanup route running when recorded
     - +29.5 (before the ECO)
     - 0
     - +4.5 (before the ECO)
     - 0
     - 183 router markers after the ECO route
     - not read
   * - `top_route_10 <top_route.rst>`_
     - a4131bf (pipe), bcdc24d (top), clean clone, 14 threads
     - hsr
     - ECO route stopped (DRT-1231, retries escalating); a scratch ECO with a whole-block route ended with 0 markers
     - +23.6 (before the ECO)
     - 0
     - -2.8 (before the ECO)
     - 0
     - 0 after detailed route; 3,538 in the ECO route's third attempt
     - not read
   * - `top_route_11 <top_route.rst>`_
     - 8c94f60, clone of the pipe of a4131bf, 14 threads
     - hsr
     - global route stopped after more than 26 extra rounds against overflow
     - +24.0 (tree stage)
     - 0
     - +9.7 (tree stage)
     - not converged
     - not run
     - not read
   * - `top_route_12 <top_route.rst>`_
     - f0d9ae1
     - hsr
     - global route stopped as in ``top_route_11``
     - not read
     - not read
     - not read
     - not converged
     - not run
     - not read
   * - `top_route_13 <top_route.rst>`_
     - f0d9ae1 with clock trunks from M4 (not committed)
     - hsr
     - global route in more than 26 extra rounds against overflow
     - not read
     - not read
     - not read
     - not converged
     - not run
     - not read
   * - `top_route_14 <top_route.rst>`_
     - 21781dc
     - hsr
     - global route in more than 26 extra rounds against overflow: the
       router drops one net's rule after each round with overflow left and
       begins again (fifteenth pass)
     - +25.2 (tree stage)
     - 0
     - +8.9 (tree stage)
     - not converged
     - not run
     - not read
   * - `top_route_15 <top_route.rst>`_
     - 489d456
     - hsr
     - detailed route stopped after round 11 at 90 markers: 81 Rect Only
       from the branch rule's width on M4 and M5, 8 shorts beside
       ``u_pipe6``, 1 spacing (fifteenth pass)
     - +13.5 (global route)
     - not read
     - +9.7 (global route)
     - 0
     - 90 markers
     - not read
   * - `top_route_16 <top_route.rst>`_
     - 57a8007
     - hsr
     - stopped with the session before global route
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - `top_route_17 <top_route.rst>`_
     - 7de268c to 980072a (ECO, cleanup and GDS fixes on the same build)
     - hsr
     - GDS; flat setup +11.1 ps, hold +3.7 ps FF, skew 104.0 ps SS and
       107.1 ps FF (fails); no full sign-off
     - +28.6 (final stage), +11.1 flat
     - 0
     - +8.1 (final stage), +3.7 flat FF
     - 0
     - 0 router markers
     - 107,692 (design area, 86%)
   * - `pipe_route_7 <pipe_route.rst>`_
     - f92f219, clean clone, 14 threads
     - hsr_pipe
     - GDS and views
     - +43.3 (final stage)
     - 0
     - +8.6 (final stage)
     - 0
     - 0 router markers
     - 5,791 (design area less macros)
   * - `pipe_route_8 <pipe_route.rst>`_
     - 8ee372b, clean clone, 14 threads
     - hsr_pipe
     - GDS and views; sign-off FAIL on ir alone
     - +55.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 5,655.8
   * - `pipe_route_9 <pipe_route.rst>`_
     - 8ee372b with a flow change not kept, from its own synthesis
     - hsr_pipe
     - GDS
     - +31.4 (final stage)
     - 0
     - +10.2 (final stage)
     - 0
     - 0 router markers
     - not read
   * - `pipe_route_11 <pipe_route.rst>`_
     - 5325e54, clean clone, 14 threads
     - hsr_pipe
     - GDS and views; sign-off FAIL on electrical alone (slew)
     - +56.7 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 5,646.6
   * - `pipe_route_12 <pipe_route.rst>`_
     - 3502629, from pipe_route_11's tree, 14 threads
     - hsr_pipe
     - GDS and views; every sign-off check passes, verdict FAIL on a stale pending row
     - +55.8 (sign-off)
     - 0
     - +4.8 (sign-off)
     - 0
     - 0
     - 5,651.4
   * - `pipe_route_13 <pipe_route.rst>`_
     - 7b85016, from pipe_route_12's routed database, 14 threads
     - hsr_pipe
     - GDS and views; SIGNOFF PASS
     - +58.0 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 0
     - 0
     - 5,661.7
   * - `top_route_18 <top_route.rst>`_
     - 7b85016 on pipe_route_13's views, 14 threads
     - hsr
     - GDS; sign-off FAIL on routing and drc (the branch rule's double
       width); flat setup -2.1 ps; skew 88.4 ps SS, 81.5 ps FF (passes)
     - +17.3 (sign-off), -2.1 flat
     - 0 (sign-off), -8.7 flat
     - +8.1 (sign-off), +1.4 flat FF
     - 0
     - 2 M6 spacing, 58 M6/M7 width markers
     - 4,798.2 (cell area, 86%)
   * - `top_route_19 <top_route.rst>`_
     - 503d61b on pipe_route_13's views, 14 threads
     - hsr
     - GDS; sign-off FAIL on rtl (points not proved) and levels (pipe run
       older than the RTL); routing and drc clean; flat hold -4.3 ps SS;
       skew 71.1 ps SS, 74.8 ps FF (passes)
     - +19.4 (sign-off), +19.4 flat
     - 0 (sign-off), 0 flat
     - +8.1 (sign-off), -4.3 flat SS, +2.2 flat FF
     - 0
     - 0
     - 4,783.3 (cell area, 86%)
   * - `top_route_20 <top_route.rst>`_
     - f6c4ac0 on pipe_route_13's layout with early-arc views, 14 threads
     - hsr
     - GDS; SIGNOFF PASS hsr (29 checks); flat timing passes; skew 110.0 ps
       SS, 101.7 ps FF (fails, limit 100)
     - +18.7 (sign-off), +18.7 flat
     - 0 (sign-off), 0 flat
     - +8.3 (sign-off, FF), +10.0 flat SS, +4.3 flat FF
     - 0
     - 0
     - 4,780.6 (cell area, 86%)
   * - `top_groute_21 <top_route.rst>`_
     - f6c4ac0 with long register-tree branches centred, 14 threads
     - hsr
     - global route; top registers -21.8 to +39.6 ps of their mean at SS
       (+55.3 in top_route_20)
     - +25.9
     - 0
     - +4.0
     - 0
     - not run
     - not read
   * - `top_route_21 <top_route.rst>`_
     - 5e4f1ea on its pipe (pipe_route_13's figures), 14 threads
     - hsr
     - GDS; SIGNOFF PASS hsr (29 checks); skew 103.2 ps SS, 105.1 ps
       FF (fails, limit 100); flat hold -1.8 ps FF (fails)
     - +17.3 (sign-off), +12.8 flat
     - 0 (sign-off), 0 flat
     - +7.7 (sign-off, FF), +6.6 flat SS, -1.8 flat FF
     - 0
     - 0
     - 4,784.2 (cell area, 86%)

Cell area counts standard cells with every flop at SDFHx1 area, taps
included, as the floorplan's utilization does. The runs of 2f20916 and 92d86ad
are the flow stages of ``make ci`` in a clean clone of that commit, followed
by ``make pipe-timing``, ``make top-timing`` (one session a mode) and, for the
top, ``make top-groute``. The figures of ``top_route_2`` are at global route
with no timing repair, the worst over the four modes at SS, and its cell area
is sign-off's, without taps. The figures of ``pipe_route_2`` and
``pipe_route_3`` are from the full sign-off run, over every mode and corner,
and the cell area there is sign-off's too.
