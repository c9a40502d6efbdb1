HSR unit integration notes
==========================

The HSR unit is delivered as one hard macro, ``hsr``, placed once for each
shader cluster against the fabric spine. Inside it the pipe partition
``hsr_pipe`` is hardened once and placed eight times, all R0, and the top's
own logic and the pipes are then hardened together. The integrator sees only the
unit. Its ports, packet formats and behaviour are in *HSR unit interfaces*,
and how it is built is in *HSR unit specification*.

Hand-off
--------

Every view comes from one build of the repository with ``make``, and is taken
from a run whose sign-off passed, or from the best routed database with the
open items listed, as the README says.

.. list-table:: Views handed over
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The unit with its eight pipes and 64 macros merged.
   * - LEF
     - Abstract of the unit: outline, pins on M5 on the south edge, M9 power
       pins, obstructions on every layer up to M9.
   * - Liberty
     - Timing models of the unit at the slow (SS), typical (TT) and fast (FF)
       corners, each written in a session with that corner alone.
   * - Netlist
     - Gate-level Verilog of the top, and of the pipe once for its eight
       instances.
   * - SPEF
     - Parasitics of the top, and of each pipe instance.
   * - SDC
     - ``flow/sdc/hsr.sdc``, one file for the four modes, chosen by
       ``SIGNOFF_MODE`` (``func``, ``shift``, ``capture``, ``mbist``).
   * - Scan chain definition
     - A text file for each level: chain, ports and the flops in shift order,
       with each chain's inversion count.
   * - TAP access sequences
     - *HSR unit TAP access sequences*.
   * - Pin order
     - ``flow/hsr/pins.txt``, the south-edge order, west to east.

The macro's view is typical only, so every timing and power figure that rests
on it is an estimate.

Size and placement
------------------

The unit is 507.06 x 253.53 um, a 2:1 outline derived from the pipe's frozen
outline (the specification, section Unit outline), with every signal pin on the
south edge. Signals use M1 to M7 and the power grid uses M7 to M9, so chip-level
routing must not cross the unit. The south edge must face the fabric spine,
whose bit order the pin file follows. The pin file is held by CI and changes
only with the spine.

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
       jitter and chip-level skew. The Liberty model gives the insertion delay
       to the unit's registers, against which the chip's tree balances the
       pin.
   * - ``tck``
     - up to 50 MHz
     - Asynchronous to ``clk``. May be stopped when the TAP is not used.

The unit has no clock output and generates no clock.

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
#. Release ``rst_n`` together with the fabric's AXI reset. The first edge at
   which the unit can take a packet is given in the interfaces, section
   Resets.

After reset the configuration holds its reset values (the interfaces, section
Configuration), so setup sends a CONFIG before the first tile unless those
values suit it.

Port timing budgets
-------------------

Budgets are delays outside the unit, from the mean clock arrival at the unit's
port registers, at every corner. Every input is driven by a BUFx2_ASAP7_75t_R
and every output sees 4 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input delay
     - Output delay
   * - ``prim_*``
     - func, capture, mbist
     - 450 ps
     - 450 ps
   * - ``axi_*``
     - func, capture, mbist
     - 500 ps
     - 500 ps
   * - ``disp_*``
     - func, capture, mbist
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - shift
     - 4 ns (40% of 10 ns)
     - 4 ns
   * - ``tms``, ``tdi``, ``tdo``
     - every mode
     - 8 ns (40% of 20 ns)
     - 8 ns

Every input goes straight into a register and every output comes straight from
one, so no path runs from an input to an output through the unit. The one
exception is the reset gate: ``prim_ready``, ``axi_arvalid``, ``axi_rready``
and ``disp_valid`` are ANDed with the raw ``rst_n``, so each has a
combinational path from ``rst_n``, bounded with its output budget to one
``clk`` cycle. ``rst_n`` itself is bounded to one ``clk`` cycle to every
register, and ``trst_n`` to half a TCK period. ``tdo`` is launched on the
falling edge of ``tck``.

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
flop inverts, and the definition gives each chain's inversion count. The flops of the TAP, the 1687
network and the reset synchronizer are not on the chains and are tested through
the TAP.

The TAP follows IEEE 1149.1 with the instructions IDCODE, BYPASS, STATUS (the
sticky error flags of the stream and the AXI port) and IJTAG_ACCESS. It has no
boundary register. IJTAG_ACCESS reaches one segment-insertion bit in each pipe
and, behind it, the pipe's memory BIST register. One run tests all 64 macros at
once and names the pipe, macro and address of the first failure. A run must be
started only while no tile is in flight. Codes, registers and bit-level
sequences are in *HSR unit interfaces* and *HSR unit TAP access sequences*.

Power
-----

The unit has one supply, VDD and VSS. Bumps at 50 um pitch cover it in a VDD and
VSS checkerboard and land on its M9 straps. The unit's own static drop is held
to 2.4% at the full-overdraw workload's power, which is 3% at 1.25 times it.
The specification, section Power, shares it between the top and the pipes.

.. list-table:: Power estimate
   :header-rows: 1

   * - Part
     - Power at 1 GHz
   * - 64 macros at 1.5 mW each (the requirements' estimate)
     - 96 mW
   * - Logic, clock tree and leakage
     - to be measured by sign-off power on the final netlists

Power is averaged over the workload's steady state: all eight pipes at full
coverage with fetch streaming, between the workload's ``workload_start_ns`` and
``workload_end_ns``.
