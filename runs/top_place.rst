Top placement
=============

The top was synthesized by ORFS with ``hsr_pipe`` as a black box read from
the pipe's Liberty and abstract (``pipe_place_2``), then floorplanned,
given its first power grid, scan-swapped, placed with its 32 chain segments
stitched, and timed in each mode.

.. image:: img/hsr_place.png
   :width: 500

Floorplan
---------

The outline follows from the frozen pipe (117.828 x 109.200 um) and the
south strip. The strip's floor is set by routing: about 350 nets cross the
worst cut (the shared command bus, two visible lists, controls, scan and
IJTAG), and M4 and M6 give about 36.5 tracks a micron at 60% use, so
23.56 um. The floorplan makes it 24.03 um and places the top's cells in a
band along it, with the rest of the strip a routing channel.

::

  pipe            117.828 x 109.200 um, 8 instances
  die             498.420 x 249.210 um
  column pitch    125.280 um (channel 7.452 um)
  row channel     2.310 um
  south strip     24.030 um (floor 23.56 um: 350 nets at 60% of the tracks)
  cell band       13.230 um, routing channel 10.800 um
  cells           3548.5 um2 with 6407 flops at SDFHx1 area
  utilization     54.3% of 6536.9 um2 of rows outside the routing channel
  pins            361 west of clk at 0.683 um pitch, 656 east at 0.376 um

The aspect ratio is 2.00, and the channels between pipes are 7.452 um and
2.310 um, under the 12 um limit. ``make top-check`` passes on the placed
database (utilization 54.75%, pins on the south edge on M5 in the committed
order, signals up to M7, supply pins on M9).

Timing
------

Synthesis gave 18,990 standard cells and the 8 pipe instances. Placed, from
``make top-timing``::

  func     setup WNS  +42.7 ps  TNS 0  hold +13.3 ps
  capture  setup WNS  +42.7 ps  TNS 0  hold +13.3 ps
  mbist    setup WNS  +42.7 ps  TNS 0  hold +13.3 ps
  shift    setup WNS +195.0 ps  TNS 0  hold +24.6 ps

The worst paths run from the registered pipe reset to the far pipes
(``u_pipe7`` +42.7 ps, ``u_pipe5`` +58.3 ps, ``u_pipe6`` +73.2 ps), then
through the merge's output register (+88.2 ps). The pipe's timing is taken
from its placed Liberty view, so paths inside the pipe are not in these
figures.

First global route
------------------

A global route of an earlier placement (layers M2 to M7, the stock 0.25
adjustment, the unbuilt clock net left out) ran for 82 minutes on one
thread without printing a result and was stopped. The strip's overflow,
which is the evidence the design review asks for on the strip height, is
therefore not measured yet.

Not run
-------

Clock tree, routing, the bump-fed power grid and IR drop, extraction, flat
timing with the pipe netlists, and the fast corner.
