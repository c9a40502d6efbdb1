ECO route stops with DRT-1231
=============================

The top's ECO on ``top_route_10`` (``top_eco.tcl`` on ``6_2_route.odb``)
rebuffered 50 slew misses, added 23 hold buffers, widened 5 north-pipe
inputs and took the wires off 136 nets. Its detailed route then stopped
twice on D pins of distributor flops that had not moved, although pin access
had found a point for every pin::

  #stdCellPinNoAp        = 0
  [INFO DRT-0195] Start 0th optimization iteration.
  [ERROR DRT-1231] Pin u_distributor.g_entry\[26\].tile_q\[2\]$_DFF_P_/D does not have access point
      Completing 10% with 0 violations.
  ...
      Completing 80% with 1545 violations.
  [ERROR DRT-1231] Pin u_distributor.g_entry\[9\].address_q\[3\]$_DFF_P_/D does not have access point

We traced both stops to wires that the detailed route stage itself left in
the database, on nets that the ECO did not touch.

Cause
-----

The detailed router works in square workers of whole gcells. The first
round uses 7 gcells of 0.57 um, so its worker edges lie every 3.99 um from
the die origin. When any net already has wires, the first three rounds run
incrementally, and the first round sets up every worker. A worker collects
the pins of a routed net from the places where the net's wire ends lie on a
pin shape, its own edges included. It then keeps those of the pin's access
points that lie inside its box, and a pin with none left is an error, not a
skipped pin.

The scan flop ``SDFHx1`` has an M2 rectangle on D (0.152 um), SE
(1.018 um) and SI (0.123 um), so these pins can reach across a worker edge.
The first detailed route cuts each net at the worker edges in its first
round, and where the cut falls on a pin the stub ends there with no
extension. In
``6_2_route.odb``:

* ``net6799`` reaches ``g_entry[26].tile_q[2]/D`` on M2 from the west, cut at
  x = 123.690 um (31 x 3.99) with a 15 nm stub on to the access point at
  (123.705, 7.983). The pin's M2 rectangle runs from 123.674 to 123.826 um
  and spans the edge y = 7.980 um as well. The worker west of x = 123.690
  and north of y = 7.980 sees the wire end on the pin and none of its access
  points.
* ``u_distributor.issue_address[3]`` reaches ``g_entry[9].address_q[3]/D``
  the same way, cut at x = 239.400 um (60 x 3.99), with a 9 nm stub to the
  access point at x = 239.409 um. The rectangle starts at 239.396 um.

The two workers fall in the first and the last of the router's four
checkerboard groups, which is why the first stop came at 10% of the round
and the second after 80%. A route that starts without wires takes its pins
from the guides and the access points instead, so the same database routed
cleanly from its guides in the scratch ECO on this run.

A scan of the routed database finds 8 wire ends without extension on a
first-round worker edge (38 on any gcell edge). Two lie on cell pins, and
they are exactly the two pins that stopped the ECO. The other six lie on
M5 pins of the pipes and of the unit's ports, each on an M5 track, where
the pin's access point is. One more cell pin end lies on a plain gcell edge
(``net9043`` on ``cmd_data_q[37]``'s SE pin, at 93 gcells, an edge of the
rounds with offset -5), which a later round could meet in a worker that has
markers. The same cause may lie behind the stops of ``top_route_6`` and
``top_route_7`` in the ECO's third round and the repeated stops on scan pins
in ``top_route_8``, but their databases were not scanned.

The ECO changed neither net. We replayed ``top_eco.tcl`` up to its route
with the scripts of bcdc24d on ``6_2_route.odb`` (6 minutes at 6 threads).
It gave the same repair as the run (50 slew misses, 43 buffers, 23 hold
buffers, 5 widened nets, 136 nets to route again), and ``net6799`` (34 pins)
and ``issue_address[3]`` (33 pins) still had their wires. No net that the
ECO changed has 33 pins. The earlier reading, that the slew repair had
rebuffered these two nets, was wrong, and so was the guess that
legalization had set new cells beside the flops. This also explains why
taking the wires off the nets beside each changed cell did not help in
``top_route_8``: the nets at risk lie wherever an earlier route left such an
end, not near the ECO's cells.

Reproduction
------------

``flow/scripts/eco_pin_access_probe.tcl`` reads a routed top database, lists
every wire end on a cell pin at a gcell edge, starts an incremental global
route, buffers the east half of one distributor broadcast net (the 32
``g_entry`` registers of one field, as ``repair_design`` splits such a net),
legalizes the buffer with every other cell locked, takes the wires off the
changed nets, ends the global route and runs a bounded detailed route. It
prints whether the route stopped and on which pin. It is run from the
repository root with the top's usual environment::

  TOP_DB=build/hsr/6_2_route.odb \
  TOP_PIPE_LEF=build/hsr_pipe/views/hsr_pipe.lef \
  TOP_PIPE_LIB=build/hsr_pipe/views/hsr_pipe_ss.lib \
  TOP_PIPE_CHAINS=build/hsr_pipe/views/hsr_pipe_chains.txt \
  TOP_REPORTS=build/hsr/probe THREADS=6 PROBE_FIELD='tile_q[5]' \
  openroad -no_splash -exit -log build/hsr/probe.log flow/scripts/eco_pin_access_probe.tcl

The pipe views are those of the run that built ``TOP_DB``. The settings are
read from the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``PROBE_FIELD``
     - ``tile_q[5]``
     - distributor register whose D net is buffered, or ``none``
   * - ``PROBE_GUARD``
     - 0
     - 1 takes the wires off every net with an end on its cell pin at a gcell edge
   * - ``PROBE_DESTROY``
     - 1
     - 0 leaves the changed nets' wires in place
   * - ``PROBE_NEIGHBOURS``
     - 0
     - 1 also takes the wires off the signal nets of the cells beside the moved loads
   * - ``PROBE_PIN_ACCESS``
     - 1
     - 0 routes with ``-no_pin_access``
   * - ``PROBE_ITERATIONS``
     - 1
     - last round of the detailed route
   * - ``PROBE_OUT``
     - unset
     - database written after a route that did not stop

Variations
----------

Each run below read the same database from the start, at 6 threads, with
the scripts of 1c61db1. ``eco_before_route`` is the replayed ECO database
just before its route. Pin access took 4.9 to 6.3 minutes of each run that
recomputed it.

.. list-table::
   :header-rows: 1

   * - Database
     - Change
     - Guard
     - Result
     - Wall time (min)
   * - ``6_2_route``
     - none
     - no
     - DRT-1231 on ``g_entry[26].tile_q[2]/D`` at 10% of round 0
     - 9.6
   * - ``6_2_route``
     - ``tile_q[5]`` net buffered, its wire off
     - no
     - the same stop
     - 10.5
   * - ``6_2_route``
     - as above, and 367 neighbour nets' wires off
     - no
     - the same stop
     - 10.4
   * - ``6_2_route``
     - none, ``-no_pin_access``
     - no
     - the same stop (access points from the database)
     - 5.2
   * - ``6_2_route``
     - ``tile_q[5]`` buffered, ``-no_pin_access``
     - no
     - aborted in guide processing, the new buffer has no access points
     - 0.5
   * - ``6_2_route``
     - ``tile_q[2]`` net (``net6799``) buffered, its wire off
     - no
     - the stop moves to ``g_entry[9].address_q[3]/D`` after 80% of round 0, as in the run's second attempt
     - 28.5
   * - ``eco_before_route``
     - the ECO's 136 nets
     - no
     - DRT-1231 on ``g_entry[26].tile_q[2]/D`` at 10% of round 0
     - 11.3
   * - ``eco_before_route``
     - the ECO's 136 nets
     - yes, 3 nets
     - no stop, 2,031 markers after round 0 and 352 after round 1
     - 68.1
   * - ``6_2_route``
     - ``tile_q[5]`` buffered, its wire off
     - yes, 3 nets
     - no stop, 459 markers after round 0 and 301 after round 1
     - 73.0

In the guarded ECO route, round 0 took 32 minutes and round 1 took 28. Its
database has no wire end on a cell pin at a gcell edge, so a cleanup pass
that follows would not meet the same stop. For comparison, the run's own
third attempt, which started from two stopped attempts' partial routes,
left 3,538 markers after its round 0, and the scratch ECO that routed the
whole block again left 13,972.

Public threads
--------------

We read these threads of the router's own repository
(The-OpenROAD-Project/OpenROAD):

* #6344, "DRT: [ERROR DRT-1231] Pin _22197_/B does not have access point":
  pin access found a valid point for the pin, and the detailed route still
  stopped with DRT-1231 (sky130hs ``aes`` after a Yosys update).
* #5867, "DRT: incremental Pin Access with odb callbacks", and its change
  #7082, "drt: incremental PA": pin access is run again in full by an
  incremental detailed route, and later kept alive and updated per moved
  instance.
* #7600, "Enhancement: Incremental pin access should track new instances and
  net changes", and #7712, "Only one PA run".
* #4691, "DRT is modifying the route guides making them worse", on pin
  access that differs between the global and the detailed router.
* #5565, "Incremental DRT crash after antenna fixing", and #2432, on the
  detailed router's data falling behind database edits between routes.

None of them describes a worker that takes a pin from a wire end on its
edge. Our case does not depend on pin access being stale, since the stop
comes the same with pin access recomputed and with the database's own
access points.

Fix
---

The ECO's route now starts from a database with no such ends. Before the
first attempt of ``route_with_retry`` (``flow/scripts/top_droute.tcl``,
``unroute_edge_pin_ends``), each net whose wire ends on one of its cell pins
at a gcell edge loses its wire and is routed again from its guide. This
covers the ECO, both cleanup passes and the second ECO, which all route
through ``route_with_retry``. The scan takes about 4 seconds on the top, and
on ``top_route_10``'s routed database it finds ``net9043``,
``u_distributor.issue_address[3]`` and ``net6799``. The retry with its
whole-block route stays as a backstop.

Not checked
-----------

* No full ECO, cleanup, second ECO or sign-off has run with the guard. The
  guarded ECO route above ran two rounds only, and its timing and pipe
  input slews were not read.
* Pipe pins are left out of the guard. ``top_route_8``'s second cleanup pass
  stopped once on ``u_pipe2/cmd_data[30]`` in a later round, which this
  record does not explain.
* ``PROBE_DESTROY=0`` was not run.
* The probe's routes ran with the settings of 1c61db1. With the present
  settings (clock layers from M6) only its steps before the detailed route
  were run, on ``6_2_route.odb``.
* ``detailed_route -no_pin_access`` aborts when a cell has no access points
  in the database (``frPinAccess`` index assertion in guide processing), so
  it cannot serve an ECO that adds cells.
* We read the router's source of an upstream version near 26Q2, not of the
  installed build, so the code path is inferred from it and confirmed only
  by the runs above.
