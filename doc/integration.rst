HSR unit integration notes
==========================

The HSR unit is delivered as one hard macro, ``hsr``, placed once for each
shader cluster against the fabric spine. Inside it the pipe partition
``hsr_pipe`` is hardened once and placed eight times, all R0, and the top's
own logic and the pipes are then hardened together. The integrator sees only the
unit. Its ports, packet formats and behaviour are in *HSR unit interfaces*,
and how it is built is in *HSR unit specification*.

Hand-off views
--------------

Every view comes from one build of the repository. ``make handoff`` collects
them from the build folder into ``build/handoff/hsr`` for the unit and
``build/handoff/hsr_pipe`` for the pipe, and writes a ``MANIFEST`` in each. It
builds nothing and runs no sign-off, so the views must first be written by
``make signoff``, ``make top-views`` and ``make pipe-sdc-views``, and the file of
TAP sequences is named by ``HANDOFF_TAP_SEQUENCES``. The target fails, names
each file, and copies nothing for a level when any of its views is missing or
older than that level's final database.

.. list-table:: Views of the unit, in ``build/handoff/hsr``
   :header-rows: 1

   * - View
     - File
     - Made by
     - Used for
   * - GDS
     - ``hsr.gds``
     - ``make top-gds``
     - The unit with its eight pipes merged. The 64 register file macros are
       empty cells, because the kit's ``fakeregfile_128x64`` has an abstract
       and a Liberty view but no layout.
   * - LEF
     - ``hsr.lef``
     - ``make top-views``
     - Chip floorplan and routing: outline, signal pins on M5 on the south
       edge, M9 power pins, and an obstruction on every layer up to M9.
   * - Liberty
     - ``hsr_ss.lib``, ``hsr_tt.lib``, ``hsr_ff.lib``
     - ``make top-views``
     - Chip timing of the unit's ports at the slow, typical and fast corners,
       each written in a session with that corner alone.
   * - Netlist
     - ``hsr.v``
     - ``make top-views``
     - Gate-level Verilog of the top, with the eight pipes as ``hsr_pipe``
       cells. The pipe's own netlist is in the pipe's folder.
   * - SPEF
     - ``hsr_ss.spef``, ``hsr_tt.spef``, ``hsr_ff.spef``
     - ``make signoff``
     - Parasitics of the top's own wires at each corner, as sign-off extracted
       them.
   * - SDC
     - ``hsr_func.sdc``, ``hsr_shift.sdc``, ``hsr_capture.sdc``,
       ``hsr_mbist.sdc``
     - ``make top-views``
     - The constraints of each mode, read on the final database and written
       back with each port budget against a reference register.
   * - Scan chain definition
     - ``hsr_chains.txt``
     - ``make scan-view``
     - The 32 chains: ports, every flop in shift order with the pipes' flops
       named ``u_pipe<n>/<instance>``, each chain's length and inversion
       count, and the flops off the chains.
   * - TAP access sequences
     - the file named by ``HANDOFF_TAP_SEQUENCES``
     - kept with the BIST bench
     - Tester sequences for the bit-level steps of *HSR unit TAP access
       sequences*.
   * - Pin order
     - ``hsr_pins.txt``
     - committed, ``flow/hsr/pins.txt``
     - The south-edge order, west to east (section Pin order).
   * - Bump map
     - ``hsr_bumps.txt``
     - committed, ``flow/hsr/bumps.txt``
     - The bump positions and nets (section Power and bumps).

The pipe's folder holds the same kinds of view for ``hsr_pipe``: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, the SDC of each mode
and the chain definition of its 4 chains. It also holds
``hsr_pipe_clk_ss.txt``, ``_tt`` and ``_ff``, the early and late arrivals of
``clk`` at the pipe's clock sinks, which the top's clock tree balances
against. The chip does not place the pipe. Its views serve a flat timing run
of the unit, gate-level simulation and a rebuild of the top.

The flow extracts each level once and reads that SPEF at every corner.
Sign-off extracts every corner afresh into its own folder, and the hand-off
takes those, since the signed-off timing rests on them. For a flat run, the
top's SPEF is read whole and each pipe's SPEF once for each instance
(``u_pipe0`` to ``u_pipe7``) under that instance's path.

The manifest gives, for each level, the commit of the checkout and whether its
work tree was clean, the final database the views were dated against, the
sign-off verdict from that level's report and whether that report judged the
same GDS, and one line for each file with its SHA-256 checksum, the commit and
the path it was copied from. A hand-off counts as delivered only when both
manifests say ``complete yes`` and SIGNOFF PASS on this GDS. Until then it is
taken from the best routed database with the open items listed, as the README
says, and the manifest shows which case it is.

Size and placement
------------------

The unit is 507.06 x 253.53 um, a 2:1 outline derived from the pipe's frozen
outline (the specification, section Unit outline), with every signal pin on the
south edge. Signals use M1 to M7 and the power grid uses M7 to M9, so chip-level
routing must not cross the unit. The south edge must face the fabric spine,
whose bit order the pin file follows.

Pin order
---------

``flow/hsr/pins.txt`` lists the unit's 1,019 signal ports, one a line, west to
east along the south edge. Lines that start with ``#`` are comments. The file
was written at RTL freeze and is held since then: the floorplan stage reads it,
stops if it and the ports differ, and CI holds the placed top to it. It changes
only with the spine.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Ports
   * - TAP and test controls
     - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``test_mode``,
       ``scan_en``
   * - Scan chains 0 to 15
     - ``scan_in[i]``, ``scan_out[i]`` by chain
   * - Primitive stream
     - ``prim_valid``, ``prim_ready``, ``prim_data[0]`` to ``prim_data[319]``
   * - Clock and reset, at the centre
     - ``clk``, ``rst_n``
   * - AXI read address
     - ``axi_arvalid``, ``axi_arready``, then ``axi_arid`` to ``axi_arqos``
   * - R and dispatch controls
     - paired, from ``axi_rvalid``, ``disp_valid`` to ``disp_index``
   * - R and dispatch data
     - ``axi_rdata[i]``, ``disp_data[i]`` interleaved bit by bit
   * - Scan chains 16 to 31
     - ``scan_in[i]``, ``scan_out[i]`` by chain

``clk`` and ``rst_n`` sit 0.24 um either side of the centre. The 361 ports west
of them are spread evenly over the west half at about 0.70 um, and the 656 east
of them over the east half at about 0.38 um, each on an M5 track, 2.16 um in
from the corners. Every pin is an M5 rectangle 0.024 um wide and 0.192 um
deep at the die edge.
The LEF gives the exact positions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz, 100 MHz during scan shift
     - Setup uncertainty 30 ps and hold uncertainty 8 ps are the budget for
       jitter and chip-level skew.
   * - ``tck``
     - up to 50 MHz
     - Asynchronous to ``clk``. May be stopped when the TAP is not used.

Every ``clk``-domain flop, the macros and the MBIST engines act on the
rising edge of ``clk``. The 32 scan lockup latches open on its falling edge. The TAP acts on the rising edge of ``tck`` and
launches ``tdo`` on the falling edge. The unit has no clock output and
generates no clock.

The unit's Liberty views are written with an ideal edge at ``clk`` and
``tck``: no driving cell and no input transition, since the timing model would
otherwise count the driver into every arc. Their clock tree paths are the
insertion delay from that ideal edge to the unit's registers, and the chip's
tree balances the ``clk`` pin against them. A slower edge at the pin lengthens
the insertion delay: the pipe alone read its latest sink at 260.1 ps from an
ideal edge, 265.9 ps from a 19 ps edge and 281.7 ps from a 95 ps edge at SS
(*Top power grid, clock tree and routing*, section Pipe clock edge). The chip
should therefore drive ``clk`` with a sharp edge and time the unit with the
edge it really gives. The SDC of each mode drives ``clk`` and ``tck``, like
every data input, with a BUFx2_ASAP7_75t_R.

Inside the unit the top drives each pipe's ``clk`` pin. The pipe's views are
timed with the mean edge of those eight pins (52, 51 and 49 ps at SS, TT and
FF, read on ``top_route_7``), and the top's tree places its registers against
the pipes' measured arrivals, so that the skew across the hierarchy stays
within 100 ps. The timing model gives each registered output one arc from
``clk``, with the late delay, which the top's hold checks would read too. Each
of the 29 registered outputs of the pipe's views therefore has a second arc
from ``clk`` with the early delay and transition, measured without derates
(the top derates the pipe's arcs itself) at the fastest edge that the top gave
a pipe's pin in ``top_route_19`` (28, 23 and 18 ps at SS, TT and FF). Late
analysis takes the later arc and early analysis the earlier. At SS the early
arc of ``vis_data[12]`` is 314.1 ps at 5.76 fF against the late arc's
336.4 ps, and with it the top read the hold path of ``top_route_19`` out of
``u_pipe2`` at -1.6 ps, where flat timing read -4.3 ps and the late arc alone
+19.6 ps.

Port timing budgets
-------------------

Budgets are delays outside the unit, from the mean clock arrival at the unit's
port registers, at every corner. The written SDC of each mode gives each one
against the clock pin of a register at that arrival (``-reference_pin``),
chosen on the final database at the slow corner, so it reads without the
project's scripts. Every input
is driven by a BUFx2_ASAP7_75t_R, every output sees 4 fF, and every pin is held
to the kit's 320 ps transition limit. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay
     - Output delay
   * - ``prim_*``
     - every mode
     - 450 ps
     - 450 ps
   * - ``axi_*``
     - every mode
     - 500 ps
     - 500 ps
   * - ``disp_*``
     - every mode
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - shift
     - 4 ns (40% of 10 ns)
     - 4 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - func, capture, mbist
     - 400 ps
     - 400 ps
   * - ``tms``, ``tdi``, ``tdo``
     - every mode
     - 8 ns (40% of 20 ns)
     - 8 ns

The functional budgets apply in shift as well, against the 10 ns period, and
the scan ports carry no data at speed, so they take a short budget there rather
than an exception.

Every input goes straight into a register and every output comes straight from
one, so no path runs from an input to an output through the unit. The one
exception is the reset gate: ``prim_ready``, ``axi_arvalid``, ``axi_rready``
and ``disp_valid`` are ANDed with the raw ``rst_n``, so each has a
combinational path from ``rst_n``, bounded with its output budget to one
``clk`` cycle. ``rst_n`` itself is bounded to one ``clk`` cycle to every
register, and ``trst_n`` to half a TCK period. Both count from the clock edge at
the port, and neither has a hold check.

Resets
------

``rst_n`` is the core reset and the AXI ARESETn of the unit's read master. It
must be the same reset as the fabric's AXI reset, or be asserted with it, so
that no R beat of a read issued before the reset returns after it. It may be
asserted asynchronously, must be held low for at least 4 ``clk`` cycles while
``clk`` runs, and is released synchronously by the unit. ``trst_n`` resets the
TAP and the memory-test network only. The cycle-by-cycle behaviour of each reset
alone, and the first cycle each port accepts a transfer, are in *HSR unit
interfaces*, section Resets.

Power-up sequence:

#. Hold ``rst_n`` and ``trst_n`` low, ``scan_en`` and ``test_mode`` at 0, and
   ``prim_valid`` and ``axi_rvalid`` at 0.
#. Start ``clk``. ``prim_ready``, ``axi_arvalid``, ``axi_rready`` and
   ``disp_valid`` are low from the moment ``rst_n`` is low, with or without a
   clock.
#. After at least 4 ``clk`` cycles, release ``trst_n`` (or keep ``tck`` running
   with ``tms`` at 1 for five cycles instead).
#. Release ``rst_n`` together with the fabric's AXI reset. Counting from the
   first rising edge of ``clk`` with ``rst_n`` high (edge B), ``prim_ready``
   and ``axi_rready`` rise after edge B + 2, and the first packet and the first
   R beat can be taken at edge B + 3. A release close to an edge may move this
   by one edge.

After reset the configuration holds its reset values (the interfaces, section
Configuration), so setup sends a CONFIG before the first tile unless those
values suit it.

A ``rst_n`` pulse in traffic loses the packets, beats and visible entries in
flight, so setup and the fabric must be reset with the unit. It also aborts a
BIST run in progress and clears the results of a finished one, and no run
starts when it ends. ``trst_n`` alone leaves the ``clk`` domain undisturbed.

Test access
-----------

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - Use
   * - Scan shift
     - 1
     - 1
     - 100 MHz
     - Load and unload the 32 chains.
   * - Scan capture
     - 1
     - 0
     - 1 GHz
     - At-speed capture. ``scan_en`` stays 0 for the launch and capture
       edges, so the launch is off capture.
   * - MBIST
     - 0
     - 0
     - 1 GHz
     - Memory test driven through the TAP, ``tck`` up to 50 MHz.

``scan_en`` and ``test_mode`` reach every pipe unregistered, so they take effect
on the next ``clk`` edge everywhere. ``scan_en`` must be settled before the
capture edge, which the shift-to-capture dead cycles give. With ``test_mode`` at
1 the reset synchronizer is bypassed, so ``rst_n`` drives every synchronous
reset directly and is an ordinary controllable input for the tester. Clock
gates pass the clock whenever ``scan_en`` is 1.

The 32 chains start at ``scan_in[i]`` and end at ``scan_out[i]``. Chain i runs
through a segment of top flops, a lockup latch, then a chain of
``u_pipe<i/4>``. The chains are balanced to 1% in length, and their lengths
are in the scan chain definition. Scan flops have only a QN output, so each
flop inverts, and the definition gives each chain's inversion count. The flops
of the TAP, the 1687 network and the reset synchronizer are not on the chains
and are tested through the TAP.

The TAP follows IEEE 1149.1 with the instructions IDCODE, BYPASS, STATUS (the
sticky error flags of the stream and the AXI port) and IJTAG_ACCESS. It has no
boundary register. IJTAG_ACCESS reaches one segment-insertion bit in each pipe
and, behind it, the pipe's memory BIST register. One run tests all 64 macros at
once and names the pipe, macro and address of the first failure. A run must be
started only while no tile is in flight. Codes, registers and bit-level
sequences are in *HSR unit interfaces* and *HSR unit TAP access sequences*.

Power and bumps
---------------

The unit has one supply, VDD and VSS. Its LEF gives both as pins on the M9
straps, which run over the whole die at one strap of each net every 10 um,
and the bumps land on those straps.

``flow/hsr/bumps.txt`` is the bump map. After two comment lines it gives the
die (507.06 x 253.53 um), the pitch (50 um) and the pad (a 20 um square on M9),
then one line for each bump with its name, net and centre in um from the
unit's lower left corner. The array is 10 bumps by 5, centred on the die, from
``BUMP_0_0`` at (28.53, 26.765) to ``BUMP_4_9`` at (478.53, 226.765), with 25
bumps of each net in a checkerboard (``BUMP_0_0`` is VDD). Every pad covers two
M9 straps of its own net. The package's bumps must sit at exactly these
positions, because the grid's straps and the IR drop figures are laid out
against them. ``flow/hsr/make_bumps.tcl`` writes the map, and the power grid
stage stops if its die differs from the floorplan's.

``signoff/hsr_bumps.toml`` is written from the same map. It gives sign-off's
supply feed points: for every bump, the points of its own net's two M9 straps
under the pad, one every 2.5 um, 400 points for each net. These are the
sources of the static IR drop figures, so the figures hold only for that bump
placement.

The unit's own static drop is held to 2.4% at the full-overdraw workload's
power, which is 3% at 1.25 times it. It is shared between the top (2.0%, from
the bumps to the pipes' pins) and the pipes (0.4%), as the specification
describes in section Power. The drop in the package and the chip's bump
network comes on top of it.

.. list-table:: Power and IR drop, estimates
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Unit power at TT
     - 170.01 mW
     - ``top_route_8`` sign-off
   * - Of which the top's own cells
     - 12.5 mW
     - ``top_route_8`` sign-off
   * - Each pipe, of which macros 12.04 mW (8 x 1.5 mW)
     - 19.69 mW
     - ``pipe_route_4``
   * - Static drop, top, at the bump pads
     - 1.82% VDD, 1.91% VSS
     - ``top_route_8`` sign-off
   * - Static drop, pipe
     - 0.32% (2.23 mV)
     - ``pipe_route_4``
   * - Sum of the two levels
     - 2.23% VSS
     - ``top_route_8``, ``pipe_route_4``

Every macro counts 1.5 mW at 1 GHz, the requirements' estimate. Power is
averaged over the workload's steady state, all eight pipes at full coverage
with fetch streaming, between the workload's ``workload_start_ns`` and
``workload_end_ns``.

What the timing views leave out
-------------------------------

The unit's Liberty views model its ports only. Chip-level timing with them
covers the paths from the chip's registers to the unit's port registers and
back, and must leave the rest to the unit's own sign-off.

* Paths inside the unit are not in the views: the top's register-to-register
  paths, every path inside the pipes, the depth and tag buffers' read and
  write paths, and the paths across the pipe boundaries. The top's sign-off
  times the top with the pipes as their Liberty views, the pipe's sign-off
  times the pipe, and only the project's flat timing times both levels
  together on their SPEFs.
* The timing model (``write_timing_model``) sets the SDC's derates aside
  while it writes, so the arcs carry no on-chip variation. The pipe's view
  showed this as a latest clock arrival 12.4 ps short of its own session
  (247.7 against 260.1 ps at SS), which is the 5% late derate. Chip-level
  timing applies its own derates to the unit's arcs.
* The unit's own views (``make top-views``) carry only the timing model's
  late arc from ``clk`` to each registered output; the early arcs of the
  pipe's views (section Clocks) are not added to them, so chip-level hold
  on the unit's outputs reads the late delay.
* ``ijtag_so``, the pipe's one output on ``tck``, has only the late arc.
* The views carry no power and no input transition limit. Power comes from the
  sign-off figures above, and the chip must hold the unit's inputs to the
  kit's 320 ps, which the SDC of each mode sets.
* The SRAM macro's view is typical only, read at every corner with a 10%
  derate either way in every SDC. Every timing and power figure that rests on
  it, at both levels and in every view, is an estimate.
* Each view holds one corner, timed from an ideal clock edge (section
  Clocks). The unit's views keep the timing model's own clock tree paths,
  while the pipe's views replace theirs with the arrivals measured in the
  session that writes them.
