HSR unit known weaknesses and listed misses
===========================================

The unit is not signed off. The pipe passes sign-off, and the top still misses
the items below, each of which stands in ``signoff/pending`` with its figure.
Timing and power rest on the typical-only SRAM view, so every slack and power
figure here is an estimate. The run that gave each figure is named with it.

Listed misses
-------------

* Setup at SS misses by 53.9 ps in func, capture and mbist on one endpoint in
  ``top_route_8``, the path from ``u_pipe3/scan_out[3]`` to the port
  ``scan_out[15]``, which has a 400 ps budget at speed. The ECO buffered that
  net from its placement estimate, and its new buffer's input reads 381.4 ps
  of slew once extracted. It passes in ``top_eco2_try``.
* Signal slew is over 320 ps at 37 pins at SS, 6 at TT and 2 at FF in
  ``top_route_8``, most of them inputs of buffers that the ECO added. A second
  ECO pass on the extraction of the first would see these wires. In
  ``top_route_8`` it was written and taken out again untried, for lack of time
  in the run.
* Electrical misses on 2 pipe inputs at SS (344.7 and 322.3 ps) in
  ``top_eco2_try``, the run of that second ECO pass.
* Skew across the hierarchy by ``make skew`` is 101.5 ps at SS (limit 100) and
  95.4 ps at FF on ``top_route_8``, against 102.6 and 97.8 ps in
  ``top_route_7``, and 84.8 ps in ``top_eco2_try``. The pipes' flops now lie
  around the top's registers on average, but the routed west branch of the
  pipes' clock arrives 35 to 45 ps after the east branch, which the tree
  stage's placement estimate did not show (review items P6, P9 and P12).
* Flat setup misses by 1.7 ps at SS in func on ``top_route_8``
  (``cmd_data_q[254]`` into ``u_pipe7``, where the east pipes are early).
* The top's sign-off record is open. The levels check of ``top_eco2_try``
  failed because the pipe's sign-off had been written to another folder, and
  ``top_route_9`` has no sign-off yet.
* The pipe's views time their data inputs at a buffer's edge and carry no
  transition limit of their own. One view serves all eight pipes, whose clock
  edges differ by up to 80 ps (review item P12).
* The ECO's detailed route stops with DRT-1231 on the same few scan pins in
  every run since ``top_route_6``, and restarts from the stopped attempt's
  partial routes. Taking the wires off the nets of cells beside a changed one
  did not prevent it (``top_route_8``).
* ``make signoff`` runs the whole chain but has not been run end to end.

Known weaknesses
----------------

Tests and function:

* Four surviving mutants are caught by no test yet: an extra idle read of a
  tag macro and of a depth macro, the scanner's read address reset value, and
  the march ending one cycle early. They look unobservable at the ports, or
  finer than the TAP can resolve, but are not proved so.
* One branch in the fetcher (``else if (slot_valid != 3'd0)`` falling
  through) is reached by no input, and no exclusion can name it without hiding
  its covered sibling.
* The write-mask fault is tested on a tag macro only.
* The pass-type bits are written into the tags but reach no port, because the
  visible list and the dispatch interface carry no field for them.
* A setup stream that keeps more than eight tiles live stalls for good. The
  specification states the limit.
* The off-chain flop counts in the specification (25 a pipe, 73 at the top)
  differ from the netlists (24 and 79).
* The lockup latches' D is held in sign-off's functional compare, so only the
  project's scan shift simulation tests the shift through them.

Placement and clocks:

* The top's cell band under the primitive-stream pins stays 78 to 80% full
  after hold repair, mostly for the input ports, whose hold the OCV of the
  whole tree sets.
* The routed delay of the pipes' clock branch is held by no constraint. It
  moved by 30 to 60 ps between two routes of the same tree, and in
  ``top_route_5`` the pipes' flops ran 55 to 82 ps ahead of the top's
  registers at global route.
* The pipe's views time their data inputs with a fast edge and carry no input
  transition limit. Their clock edge (52, 51 and 49 ps) is the mean of the
  eight pins' edges read on ``top_route_7`` and not read again on
  ``top_route_8``, so each pipe's flops sit up to about 8 ps either side of its
  view (review item P12).
* Flat timing takes its port-budget reference from the whole unit's flops and
  sign-off from the top's own, 34 ps apart in ``top_route_3``.
* The clock spreads of ``top_skew_try``, of ``top_route_7`` before its ECO and
  of ``top_route_8`` at global route and before its ECO were read by a measure
  script kept outside the repository, with each pipe's flops spread over the
  view's whole clock-tree span (in ``top_route_8``, the late range beside the
  view).
* Flat timing read the pipes' flops about 35 ps later than that script in
  ``top_route_7``, and ``make skew`` reads 101.5 ps at SS on ``top_route_8``
  where the script read 97.8 ps before the ECO.
* Taking 80% of M3 and M5 in the channels between the pipe columns at global
  route was tried and dropped, since it put the west pipe branch's clock onto
  M2 (spread 109.0 ps at SS on the global routes).

ECO and routing:

* The ECO's rounds add router markers: 2,237 before and 2,626 after in
  ``top_route_5``, 54 before and 659 after in ``top_route_6``, 140 before and
  613 after in ``top_route_7``, and 260 before and 10,331 after in
  ``top_route_8``, which the cleanup route's two passes took to 9. The record
  of ``top_route_6`` first gave the third of the four detailed-route rounds
  (1,702) as the last.
* The ECO's slew repair on a placement without the transition limit
  (``top_route_4``) touched 2,427 nets, whose incremental global route had not
  ended after 43 minutes.
* The ECO's detailed route stopped with DRT-1231 in its third round on a pin
  beside a new cell in ``top_route_6`` and ``top_route_7``. Its retry unroutes
  that pin's net and routes every ECO net again from the start, which in
  ``top_route_7`` left 613 markers where the first try had 545 after two
  rounds.
* In ``top_route_8`` it stopped on the same scan pins in the ECO and in both
  cleanup passes (five stops in all), and each retry started from the stopped
  attempt's partial routes. Taking the wires off the nets of cells beside a
  changed one did not prevent it, but tripled the nets that the ECO routed
  again (2,149 against 678).
* The ECO times the wires of the buffers that it adds from the placement
  estimate, which read 117.7 ps on a net that extracted at 391.9 ps in
  ``top_route_6``.
* The flow's own final report times the flow's constraints, whose scan ports
  have the at-speed budget of func, and it read the same -52.8 ps scan output
  path as sign-off.

How the runs were made:

* ``top_route_5``, ``top_route_6`` and ``top_route_7`` took their placement
  from a trial run at 3 threads. ``top_route_6`` ran its tree at 5 threads and
  its detailed route at 7. ``top_route_7`` ran its tree and global route at 8
  threads and later stages at 14.
* ``top_route_8`` ran its tree, global and detailed route at 8 threads and the
  ECO and later stages at 14. Its second cleanup pass ran as a session of its
  own from the first pass's database, where the flow's stage runs both in one
  session.
* make's dependencies followed file dates when ``top_route_4`` ran, so its
  stages were run by their scripts with make's environment.
