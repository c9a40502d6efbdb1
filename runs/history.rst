Status history
==============

This is the unit's status after each run that moved it, newest first. The
figures of every run are in *Runs*, and the cause and fix behind each step are
in the run records. Timing and power rest on the typical-only SRAM view, so
every slack and power figure here is an estimate.

By run
------

``top_route_21``
~~~~~~~~~~~~~~~~

* The tree stage moves a register-tree branch buffer to the middle of its
  loads when they span over 120 um or lie far from it (*Top power grid,
  clock tree and routing*, section Twenty-first pass). The top's registers
  spread 90.7 ps at SS, from 110.0.
* Both levels print SIGNOFF PASS on the same checkout: hsr_pipe (28 checks,
  ``pipe_route_13``'s figures, its pipe built again from synthesis) and hsr
  (29 checks: setup +17.3 ps, hold +7.7 ps at FF, IR drop 1.90%, routing and
  DRC clean; sign-off's clock skew 92.4 ps and clock slew 44.6 ps at TT).
* Not signed off: skew across the hierarchy fails at 103.2 ps SS and 105.1
  ps FF, now from the north pipes' clock, and flat hold fails at FF by
  -1.8 ps on three outputs against a reference register in a pipe. Flat
  setup +12.8 ps at SS.
  Scan chains (32 of 1,473 to 1,474) and SLVT share pass; the scan shift,
  reset and BIST simulations had not finished at this record.

``top_route_20``
~~~~~~~~~~~~~~~~

* The pipe's views give each output on ``clk`` an early arc beside the
  timing model's late one; each lockup latch takes an ungated clock leaf;
  ``axi_arlen[7:3]`` are tied low in the RTL (*Top power grid, clock tree
  and routing*, section Twentieth pass).
* The top is signed off: SIGNOFF PASS hsr, 29 checks, with the pipe's
  sign-off of the same checkout (SIGNOFF PASS hsr_pipe, 28 checks). Setup
  +18.7 ps, hold +8.3 ps at FF, IR drop 1.90%, routing and DRC clean.
* Flat timing passes: setup +18.7 ps at SS, hold +10.0 ps at SS and +4.3 ps
  at FF. Skew across the hierarchy fails at 110.0 ps SS and 101.7 ps FF, from
  one branch of the top's register tree. Scan shift, reset, BIST and SLVT
  checks pass on the final netlists.

``top_route_19``
~~~~~~~~~~~~~~~~

* One kept reset register a pipe, and the pipe branch's rule at the layers'
  width with double spacing (*Top power grid, clock tree and routing*,
  section Nineteenth pass).
* Sign-off: routing and drc clean (the branch rule's 58 width and 2 spacing
  markers are gone); 25 checks pass; rtl fails on points it did not prove
  (``axi_arlen[4]`` and 14 lockup latches, pending) and levels on the pipe's
  sign-off being older than the top's RTL. Setup +19.4 ps, hold +8.1 ps, IR
  drop 1.89%.
* Flat setup +19.4 ps at SS (the reset miss is gone); flat hold -4.3 ps at
  SS on ``u_pipe2``'s ``vis_data[12]`` into ``vis_data_q[58]``, +2.2 ps at
  FF. Skew 71.1 ps SS, 74.8 ps FF. Scan shift, reset, BIST and SLVT checks
  pass on the final netlists.

``top_route_18``
~~~~~~~~~~~~~~~~

* The top on the pairing scanner's pipe (``pipe_route_13``), with each
  north pipe's clock leaf on the half net (*Top power grid, clock tree and
  routing*, section Eighteenth pass).
* Skew across the hierarchy passes for the first time: 88.4 ps at SS and
  81.5 ps at FF (104.0 and 107.1 in ``top_route_17``).
* Sign-off: 27 checks pass; routing and drc fail on the pipe branch rule's
  double width on M6 and M7 (58 width and 2 spacing markers). Setup +17.3
  ps, hold +8.1 ps, IR drop 1.79%.
* Flat timing misses setup by 2.1 ps at SS on the reset into ``u_pipe7``;
  flat hold +1.4 ps at FF. Scan shift, reset, BIST and SLVT checks pass on
  the final netlists.

``pipe_route_13``
~~~~~~~~~~~~~~~~~

* A routed-database ECO stage repairs the pipe's hold to 14 ps and its
  setup to 60 ps on the stage's own extraction (*Pipe clock tree and
  routing*, section ECO on the routed pipe).
* ``pipe_route_13`` (7b85016): SIGNOFF PASS, setup +58.0 ps, hold +11.3 ps
  at FF, IR drop 0.31%, 41,787 placed cells.

``pipe_route_7`` to ``pipe_route_11``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The scanner pairs visible indices across its 64-index groups, with the
  bench's ``scan_pairs`` and ``scan_groups`` tests, and the pipe was laid
  out again (*Pipe clock tree and routing*, section Scanner pairing across
  the 64-index groups).
* ``pipe_route_11`` (5325e54): setup +56.7 ps and hold +5.1 ps at sign-off, IR drop 0.31%, sign-off FAIL on slew alone (13 scan-enable pins of the scanner's bitmap, 327.6 ps against 320 ps at SS).
* ``pipe_route_12`` (3502629): slew repaired with a 10% margin; every
  sign-off check passes (setup +55.8 ps, hold +4.8 ps, IR drop 0.31%), and
  the verdict was FAIL only on the pending row for slew, now removed.
* The top was not laid out on the new pipe, so ``top_route_17``'s figures
  are of the old scanner.
* At 5325e54, ``make ci`` gave ``ci: 8 passed, 0 failed`` from a clean clone
  with an empty HOME.

``top_route_11`` to ``top_route_14``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The designed pipe clock branch, the register tree's trim, the broadcast
  trees and the step-down margins, on the pipe of a4131bf.
* No run reached detailed route: each global route needed over 26 extra
  rounds against overflow (*Top power grid, clock tree and routing*,
  section Eleventh to fourteenth passes).
* The ECO route's DRT-1231 stops of ``top_route_10`` were traced to wire
  ends on cell pins at gcell edges, and the ECO now unroutes such nets
  first (*ECO route stops with DRT-1231*).
* At 21781dc, ``make ci`` gave ``ci: 8 passed, 0 failed`` from a clean clone
  with an empty HOME.

``top_route_10``
~~~~~~~~~~~~~~~~

* A clean clone at 14 threads: the pipe passed sign-off again, and the top
  reached detailed route with no marker, setup +23.6 ps at SS before the
  ECO, and skew 108.5 ps at SS. Its ECO route stopped on DRT-1231 and was
  not finished (*Top power grid, clock tree and routing*, section Tenth
  pass).

``top_route_9``
~~~~~~~~~~~~~~~

* The whole top by ``make top-gds`` with the flow of 06ef5b7, whose ECO widens
  slow pipe-input nets on M3 to M7 only.
* It was in its first cleanup route when last recorded and has no sign-off
  (*Top power grid, clock tree and routing*, section Ninth pass).

``pipe_route_6``
~~~~~~~~~~~~~~~~

* The pipe with a BUFx12f on every output (eda5654), rebuilt by
  ``make pipe-final pipe-views`` from an empty build folder.
* Same figures as ``pipe_route_5``: SIGNOFF PASS hsr_pipe, 27 passed, setup
  +56.1 ps at SS and hold +9.1 ps at FF, recorded in ``runs/signoff.csv``.

``top_eco2_try``
~~~~~~~~~~~~~~~~

* A second top ECO pass with a balance of the pipes' clock branch, on
  ``top_route_8``'s cleaned database, with the flow of b8c0d25 without its
  pipe-input rule.
* Sign-off passed slack (setup +10.0 ps at SS, hold +7.7 ps at FF), routing,
  DRC, LVS and clocks.
* The project's flat timing read setup +3.1 ps at SS and hold +7.5 ps at FF,
  and its skew 84.8 ps at SS and 89.9 ps at FF.
* It missed electrical on 2 pipe inputs at SS (344.7 and 322.3 ps). The
  committed flow now widens such nets on M3 to M7 in the ECO (06ef5b7).
* Its levels check failed because the pipe's sign-off had been written to
  another folder.
* Setup and the skew across the hierarchy are closed on this database.
  Electrical and the top's record stay open in ``signoff/pending``.

``top_route_8``
~~~~~~~~~~~~~~~

* Tree, global and detailed route of 2f7271a, the ECO of 6d4dab5, and the two
  cleanup passes of 747bd61's stage, run then as two sessions.
* The top reads the routed pipe's views timed with the clock edge that it
  drives into their pins. It has its bump-fed grid, a 320 ps transition limit
  on every pin, a register tree with short leaves balanced behind its clock
  gates, ICGx4 clones of the wide clock gates with each slow group split, the
  pipes' clock branch balanced on the pipe's measured clock arrivals, scan
  chains ordered by clock leaf, hold repaired with delay cells, an ECO on its
  own extraction and a cleanup route after it.
* Its full sign-off run passes 24 checks. Among them are routing, DRC and LVS
  (no router marker, no DRC marker in the windows read, LVS clean). Those
  three had failed only on their own pending rows, which nothing fails under
  any more and which are removed.
* Also passing: clocks (clock-pin slew 40.7 ps at TT, port skew on clk at most
  36.0 ps), equiv and rtl, placement, grid, structure, crossings, gatesim,
  power, IR drop and sdc. Hold passes in every mode and corner.
* It misses setup by 53.9 ps at SS on one path into a scan output port, and
  signal slew on 37 pins at SS, both on nets that the ECO buffered.
* Until a later full run replaces them, the README's figures are this run's
  and ``pipe_route_4``'s.

``pipe_route_4``
~~~~~~~~~~~~~~~~

* The pipe ``hsr_pipe`` routed to GDS, and its full sign-off run gives SIGNOFF
  PASS (landed in b7ff1ef).

What closed, and where
----------------------

* The RTL of both levels at full size (8 pipes, 64 macros, 8 lanes), the
  reference model and the self-checking bench (12 runs), with lock, design,
  bench, coverage and mutants passing at both levels in CI.
* The pipe: clock tree, routing, fill, GDS, LEF and Liberty at SS, TT and FF
  (one corner a session, written without a driving cell on the clock), and
  SIGNOFF PASS in every mode at every corner, with hold at least 8.8 ps, so
  that flat timing keeps the 5 ps margin of the block.
* Scan: placement-ordered chains at both levels, balanced to 0.08%, with a
  lockup latch at every pipe entry, and the chain definition view
  (``make scan-view``).
* The scan shift simulation through every chain (``make scan-sim``) and the
  four-state reset simulation (``make reset-sim``), each seen to fail on the
  bad inputs in ``tests/cases/`` (``make sim-cases``). Both pass on the pipe's
  final netlist (``pipe_route_4``) and on the unit's final netlists of both
  levels (``make scan-sim-top reset-sim-top``, ``top_route_8`` with
  ``pipe_route_4``).
* The scripts for flat timing (with each pipe's own exceptions applied to its
  eight copies), skew across the hierarchy, SLVT share and utilization
  (``make flat-timing skew slvt-util``), each seen to fail on a bad input, and
  the unit's hand-off views (``make top-views``: LEF, Liberty at SS, TT and FF,
  netlist, SPEF and SDC of each mode).
* The top's constant outputs, unread inputs and clock-domain crossings, each
  listed with its reason in ``signoff/hsr.toml``.
* The top's ``equiv`` and ``rtl`` pass (``top_route_7``, ``top_route_8``).
  Synthesis keeps register names and state encodings. The sign-off setting for
  inserted scan holds each lockup latch's D pin in the functional compare,
  since the scan stitch moves that D from ``scan_in``, where the RTL has it, to
  the last flop of the latch's segment, and the latch drives only its pipe's
  ``scan_in``, read only in shift. The shift through the latches rests on the
  scan shift simulation.
* The top's clock tree stage orders each chain's top flops by clock leaf once
  the tree is built, which took the hold buffers from 5,837 to 2,250 and the
  placed cells from 27,883 to 24,417 (``top_route_4``). An ECO stage repairs
  slew, setup and hold on the routed database's own extraction
  (``make top-eco``).
* The top's SDC holds every pin, the pipes' inputs included, to the kit's
  320 ps transition limit, so placement buffers the command bus that had
  reached the pipes with 1 ns edges (review item P12, in part).
* The top's clock leaves stay short along the thin band. The tree builder's
  cluster diameter is scaled by the band's height, so the stage asks for 3 um,
  splits any leaf whose slowest clock pin is over 40 ps at SS, and gives each
  delay chain of the register balance a nearby group.
* The clock gates whose registers spread along the band are cloned by place
  (ICGx4, one a 16 um group), and a clone's group that is still slow is split
  like a leaf, with another clone for its far half. On the placement estimate
  at SS no register clock pin is over 41 ps, and sign-off's clock check passes
  at 40.7 ps at TT (``top_route_8``). It read 41.6 ps in ``top_route_7``, and
  ``top_route_6``'s ICGx2 clones failed it at 94.8 ps.
* The top's hold passes in every mode and corner at sign-off (+7.8 ps at FF in
  ``top_route_8``, +6.6 ps in ``top_route_7``). The ECO and the final report
  read the SDC again on the extracted wires, so the port budgets' reference
  register is the one sign-off picks. Flat timing's hold passes too (+5.3 ps
  at SS, +3.9 ps at FF, ``top_route_8``).
* The routed pipe's views are timed with the mean clock edge that the top
  drives into the eight pipe pins (52, 51 and 49 ps at SS, TT and FF). The
  north pipes' pins see 76 to 95 ps over the M7 climb, the south pipes' 14 to
  20 ps. The views' clock-tree paths are the arrivals that the views session
  reads (write_timing_model stated the latest 12.4 ps short), and the early and
  late ranges written beside each view set the top's clock balance (review
  item P12, in part, and *Top power grid, clock tree and routing*, section
  Pipe clock edge).
* A cleanup route over the whole database follows the ECO
  (``make top-cleanup``: up to two passes of seven rounds). It took
  ``top_route_8``'s 10,331 ECO markers to 9, and sign-off's routing check
  passes with no marker (``top_route_8``, against 76 in ``top_route_7``). On
  ``top_route_7``'s ECO database one pass took 613 markers to 10
  (``top_clean_try``, 8 by sign-off's count).

Continuous integration
----------------------

* At 06ef5b7, ``make ci`` gave ``ci: 8 passed, 0 failed`` from a clean clone
  with an empty HOME, beside the top's ECO route and the pipe's sign-off run.
* At 747bd61 it gave 8 passed and 0 failed, and took about 15 minutes on the
  machine's 15 cores.
* At 93b9e50 it took 27 minutes, beside an ECO and a detailed route.
