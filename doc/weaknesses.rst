HSR unit known weaknesses and listed misses
===========================================

The design is not signed off. Both levels print SIGNOFF PASS on the layout
of ``top_route_21`` (5e4f1ea) and its pipe, whose figures are
``pipe_route_13``'s, but two of the project's own checks fail on their final
netlists, as listed below. Timing and power rest on the typical-only SRAM
view, so every slack and power figure here is an estimate. The run that
gave each figure is named with it.

Listed misses
-------------

* Skew across the hierarchy fails in ``top_route_21``: 103.2 ps at SS and
  105.1 ps at FF (``make skew``, limit 100 ps; ``top_route_20``: 110.0 and
  101.7). The top's own registers spread 90.7 ps at SS (110.0 before), after
  the tree stage moved three register-tree branch buffers to the middle of
  their loads. The late end is in the north pipes ``u_pipe3`` and
  ``u_pipe1``: the pipes' clk pins spread 34.5 ps at SS and 44.1 ps at FF.
  Flat timing reads every pipe clk pin 13.5 to 16.7 ps later at SS than the
  ECO's session, which balanced the pipe leaves on its own reading and set
  three north leaves one size smaller; the cause of that difference has not
  been found.
* Flat hold fails at FF in ``top_route_21`` by -1.8 ps (func, shift and
  capture; three outputs of ``u_fetch.u_dispatch``, ``disp_data[152]``,
  ``[143]`` and ``[92]``), against the port budgets' reference register,
  which flat timing takes from ``u_pipe5``. Sign-off's hold, with a top
  register as the reference, passes.
* The pipe of the pairing scanner (``pipe_route_13``, 7b85016) has more
  cells than the pipe of the old scanner: 37,171 synthesized against
  35,878, 41,787 placed against 40,384, and 5,661.7 um2 against 5,490 um2.
  The second group fetch and word accounts for the synthesized growth, and
  141 of the placed cells are the routed ECO's hold buffers, which took hold
  at FF from +4.8 ps (``pipe_route_12``) to +11.3 ps (+9.1 ps before the
  change).
* Flat hold at SS passes in ``top_route_21`` (+6.6 ps; ``top_route_20``:
  +10.0 ps at SS, +4.3 ps at FF) on pipe views with an early arc from ``clk`` to each output. That arc is
  timed at the fastest edge that ``top_route_19`` gave a pipe pin (28.5 ps
  at SS); the north pipes' pins see 74 to 125 ps, so their arcs are early by
  more than needed, and a later top that drives a pipe pin faster than
  that edge would be read late by the view. The unit's own views (``make
  top-views``) and the pipe's ``ijtag_so`` on ``tck`` carry only the timing
  model's late arc.
* The top's sign-off setup is +17.3 ps at SS (``top_route_21``; +18.7 ps in
  ``top_route_20``), against
  +28.6 ps in ``top_route_17``. In ``top_route_18`` the global route's hold
  repair put a 123.5 ps delay cell on a path that it took to -45.8 ps of
  setup, which the ECO's sizing mended; the hold repair's own setup guard
  did not hold it back.
* The top's IR drop is 1.90% (``top_route_20`` and ``top_route_21``), against 1.79% in
  ``top_route_18``, under sign-off's 2%.
* The top's placed cells are 27,631 (``top_route_21``; 27,628 in
  ``top_route_20``), against 26,822 in
  ``top_route_8``.
* Three scan segments (chains 6, 21 and 24 in ``top_route_20`` and
  ``top_route_21``) hold no
  flop on an ungated clock leaf, so their lockup latches take the nearest
  top flop's leaf, outside the segment.
* The global route of ``top_route_19`` needed 49 extra rounds, dropped the
  tree builder's rule from one register-tree trunk net (GRT-0273) and then
  converged: four climbing nets to ``u_pipe1``'s ``cmd_data[226]`` to
  ``[231]`` met in one gcell column over ``u_pipe0``. ``top_route_20`` and
  ``top_route_21`` needed 9.
* The ECO's detailed route stopped with DRT-1231 in ``top_route_10`` on D
  pins of two distributor flops whose nets the ECO did not change. The
  router stops when a route that starts from wires finds a net whose wire
  ends on one of its pins exactly on a worker edge, while all of that pin's
  access points lie across the edge: the worker takes the pin from the wire
  end, demands an access point inside its own box, and stops instead of
  skipping the pin. The router's own first route leaves such ends where it
  cuts nets at worker edges over the long M2 pins of ``SDFHx1``
  (``runs/eco_pin_access.rst``). The flow now takes the wires off every net
  with a wire end on one of its cell pins at a gcell edge before each
  incremental detailed route. On a replay of that ECO this routed two
  rounds without a stop, but it has not been through a full ECO, and the
  pipes' pins are not covered (``top_route_8`` once stopped on
  ``u_pipe2/cmd_data[30]``, unexplained). The ECO of ``top_route_17``
  routed 239 nets in its first attempt with no stop, after two nets were
  unrouted by that guard. The whole-block route after a stop stays as a
  fallback.
* The pipe clock branch's delay is not fixed by design: the pipes' clk pins
  moved -21.5 to -2.7 ps at SS from the global routes to the detailed
  route's extraction in ``top_route_21`` (-21.9 to -2.9 ps in
  ``top_route_20``, -7.0 to +6.3 ps in
  ``top_route_19``, +5.4 to +20.4 ps in ``top_route_18`` with the
  double-width rule), against the 5 ps aimed at.
  The estimate's layer resistances are not set from the extraction.
* The pins' spread was 34.5 ps flat at SS in ``top_route_21`` (23.2 ps in
  ``top_route_20``, 16.8 ps in ``top_route_19``), over the 10 ps aim.
* The first ECO of ``top_route_21`` routed 478 nets again (38 slew and 199
  hold buffers, 3 pipe leaves), against the aim of fewer than 50 (410 in
  ``top_route_20``, 247 in ``top_route_19``). Its second ECO routed 40 nets
  in 40 minutes, most of it in the router's set-up and first round over the
  whole die.
* ``make signoff`` has not run end to end.

Known weaknesses
----------------

Tests and function:

* Four surviving mutants are caught by no test yet: an extra idle read of a
  tag macro and of a depth macro, the scanner's read address reset value, and
  the march ending one cycle early. They look unobservable at the ports, or
  finer than the TAP can resolve, but are not proved so.
* A fifth survivor lets the scanner's next-word registers load outside the
  EMIT state. Their valid flags are clear in every other state, so nothing
  reads what they load, and no test can catch it. This rests on reading the
  RTL, and the sign-off command did not prove it equivalent.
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
* The routed delay of the pipes' clock branch was held by no constraint
  before the designed branch. It moved by 30 to 60 ps between two routes of
  the same tree, and by about 20 ps for ``u_pipe7`` from global to detailed
  route in ``top_route_10``, where two of its nets took 27 um of M2 and a
  detour on M2 and M3.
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

* The stage stamps name the pipe's views by absolute path, so a clone of the
  repository at another path starts the top again from synthesis although
  no content changed.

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
