Top placement and first global route
====================================

The top was synthesized by ORFS with ``hsr_pipe`` as a black box read from
the pipe's Liberty and abstract (``pipe_place_2``), then floorplanned, given
its first power grid, scan-swapped, placed with its 32 chain segments
stitched, timed in each mode, and routed globally to measure congestion.

.. image:: img/hsr_place.png
   :width: 500

Synthesis
---------

The first synthesis of the complete top RTL gave 33,507 cells with 7,082
flops, over the 32,000-cell ceiling. Clock gates on the wide, rarely loaded
registers (94 ``hsr_clock_gate`` instances) took the count to 18,990 cells
with 6,407 flops, 67 TAP flops and 32 lockup latches, 3,548.5 um2 with every
flop at SDFHx1 area.

First placement
---------------

``top_place_1`` (commit 2f20916) used 2.16 um channels and a 2.31 um gap
between the pipe rows, a 498.420 x 249.210 um outline and a 24.03 um strip.
It placed at +42.7 ps in func, capture and mbist, +195.0 ps in shift, hold
+13.3 ps, 54.75% utilization. The worst paths ran from the registered pipe
reset to the far pipes.

Global route
------------

A global route with the stock fifty rip-up rounds (M2 to M7, the stock 0.25
adjustment, the unbuilt clock net left out) had not finished after 81 minutes
and was stopped. With ten rounds it finished in 5 minutes. This route was of a
placement with the same floorplan made from the working tree between 2f20916
and 92d86ad::

  Layer   Resource   Demand   Usage (%)   Total Overflow
  M2        582791   195640      33.57%             7870
  M3        699971   225647      32.24%            23867
  M4        557968   205549      36.84%             2616
  M5        525843   105633      20.09%             6652
  M6        377881    87167      23.07%              918
  M7        339184    43779      12.91%               17
  Total    3083638   863415      28.00%            41940

The congestion sat in the gap between the pipe rows and over the pipes beside
it, where every north pipe pin climbs from M5 to M7 and the nets under an M7
power strap step aside. The south strip showed essentially none, which is the
evidence that the strip height from the track count holds. The gap was widened
to 6.63 um, and the channels between the columns to 10.476 um to keep the
outline 2:1.

Second placement
----------------

``top_place_2`` is commit 92d86ad::

  pipe            117.828 x 109.200 um, 8 instances
  die             507.06 x 253.53 um
  channels        10.476 um between columns, 6.63 um between rows
  south strip     24.03 um: 12.96 um cell band, 11.07 um routing channel
  utilization     54.95% (make top-check, taps counted)
  unit chains     32 of 1,465 to 1,466 flops

.. list-table::
   :header-rows: 1

   * - Figure
     - top_place_1
     - top_place_2
   * - Setup WNS, func (ps)
     - +42.7
     - +40.2
   * - Setup WNS, shift (ps)
     - +195.0
     - +168.0
   * - Hold WNS, ideal clocks (ps)
     - +13.3
     - +13.3
   * - Global-route overflow
     - 41,940
     - 4,727

The congestion report of ``top_place_2``::

  Layer   Resource   Demand   Usage (%)   Total Overflow
  M2        722530   192274      26.61%                0
  M3        860999   223110      25.91%             4032
  M4        678100   224015      33.04%                0
  M5        645029   121152      18.78%              576
  M6        458804   103568      22.57%              119
  M7        414863    22928       5.53%                0
  Total    3780325   887047      23.46%             4727

The remaining overflow is 24 single-net columns over the south pipes, under
M7 power straps, and 24 units in one column of the strip's routing channel.
In shift the hold slack is +16.6 ps.
The worst setup paths of ``top_place_2``:

* lockup latch ``u_lockup20`` to ``u_pipe5`` ``scan_in``, +40.2 ps. The latch
  opens at 500 ps and its output travels about 110 um north, a half-cycle
  path.
* ``pipe_rst_n`` to ``u_pipe7`` ``rst_n``, +54.7 ps. Synthesis merged the
  eight reset registers into one that drives all eight pipes.
* the merge's read pointer to its output register, +55.7 ps, through a fanout
  of about 100 and six levels of read mux.

The pipe's timing is taken from its placed Liberty view, so paths inside the
pipe are not in these figures. Two placements from the same database at 4
threads gave identical results.

Not run
-------

Clock tree, detailed routing, the bump-fed power grid and IR drop,
extraction, flat timing with the pipe netlists, the fast corner, and a trace
of each unit chain through its lockup latch into the pipe (``make top-check``
does not read the top's chain lines yet).
