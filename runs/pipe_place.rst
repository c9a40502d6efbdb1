Pipe placement
==============

The pipe was synthesized by ORFS (flat, LVT then RVT and SLVT, no adder map,
``-noabc``) and placed by the project's stages: floorplan, power grid, scan
swap, timing-driven global placement, chain stitching, port buffers,
``repair_design`` and detailed placement. Both runs used 8 threads.

.. image:: img/hsr_pipe_place.png
   :width: 400

The picture is ``pipe_place_2``. Depth macros 0 and 1 sit on the west edge
(MY, pins east) and face depth macros 2 and 3 across the lanes. Tag bank 0
(MY) is back to back with them, and tag bank 1 (R0) faces it across the
scanner and bitmap on the east side. The south band holds the command input,
the step unit and the test logic, under the 329 pins.

First run
---------

``pipe_place_1`` came from the first complete RTL. Synthesis gave 35,842
cells, 38% over the 26,000 of the size estimate, with 4,995 flops against
about 2,900 planned. The outline was derived from that count and frozen at
117.828 x 109.200 um, 53.98% utilization with every flop at SDFHx1 area.

::

  worst slack max -60.96
  tns max -5875.62
  worst slack min 10.82

The worst paths started at the command port's row and column fields and ran
through the start-value products (C + B x row_min + 8A x col_min) into the
FIFO word, about 30 levels. The start value was then kept in carry-save form
in the next-command register and resolved when the step unit loads the
primitive, so the product no longer sits between the port and the FIFO.

Second run
----------

``pipe_place_2`` is the flow of commit 2f20916, from a clean clone.

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe_place_1
     - pipe_place_2
   * - Cells after synthesis
     - 35,842
     - 35,886
   * - Flops
     - 4,995
     - 5,068
   * - Utilization (%)
     - 53.98
     - 54.73
   * - Setup WNS, func (ps)
     - -61.0
     - +49.4
   * - Setup TNS, func (ps)
     - -5,875.6
     - 0
   * - Hold WNS, ideal clocks (ps)
     - +10.8
     - +10.9

Every mode, from ``make pipe-timing``::

  func     setup WNS  +49.4 ps  TNS 0  hold +10.9 ps
  capture  setup WNS  +49.4 ps  TNS 0  hold +10.9 ps
  mbist    setup WNS  +49.4 ps  TNS 0  hold +10.9 ps
  shift    setup WNS +818.2 ps  TNS 0  hold +40.6 ps

The five worst setup paths in func::

  rst_n                       -> u_tdr.done_delayed            +49.4
  u_cmd_input.read_pointer[0] -> u_cmd_input.next_edge_sum[5]  +56.2
  rst_n                       -> u_scanner.bank_release_id     +64.2
  u_cmd_input.read_pointer[0] -> u_cmd_input.next_edge_sum[15] +66.3
  rst_n                       -> u_cmd_input.write_pointer[1]  +68.3

The reset paths carry the pipe's 400 ps input budget on ``rst_n``. The FIFO
head select drives a chain of five buffers into the column adder, so a copy
of ``read_pointer`` would recover about a third of a nanosecond there if it
is needed after the clock tree.

The four chains hold 1,265, 1,265, 1,265 and 1,266 flops. Off the chains are
the TCK-domain flops and the synchronizers' first stages.

At 4 lanes a scratch synthesis (``VERILOG_TOP_PARAMS = LANES 4``) gave 31,689
cells. We keep 8 lanes: see the specification's sizing section.

Checks
------

``make ci-pipe`` times the globally placed pipe in every mode and fails on an
endpoint left unconstrained in all of them, on an SDC name that matches
nothing (OpenSTA's lookup warnings are trapped while the SDC is read), on a
supply pin off its net, and on the floorplan check (utilization within two
points of 54%, macro orientation R0 or MY, keep-outs, pins on the south edge
on M5 in the order of ``flow/hsr_pipe/pins.txt``, routing layers, chain
balance). Each was seen to fail once: an SDC naming ``no_such_port`` stopped
with STA-366, a run timing the func mode alone failed on the four chain-head
flops, and a copy of the database with one macro turned R180 and two pins
swapped failed the macros, pin_edges and pins items. The supply check caught
6,560 unconnected supply pins on buffers added in global placement, which the
placement script now connects.

Not run
-------

Clock tree, global and detailed routing, extraction, IR drop and the fast
corner. The hold figures use ideal clocks. The views for the top
(``make pipe-views``) come from this placement and are estimates.
