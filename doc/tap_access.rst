HSR unit TAP access sequences
=============================

These are the sequences that a tester or the testbench drives on ``tck``,
``tms``, ``tdi`` and ``trst_n`` to identify the unit, read its status and run
the memory BIST of all eight pipes. The instructions and registers they use are
specified in *HSR unit interfaces*, section Test access.

Conventions
-----------

* ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. The tester
  changes them after the falling edge.
* ``tdo`` changes on the falling edge, and the tester samples it on the next
  rising edge.
* Every register shifts toward ``tdo``, bit 0 first. Edge k of a shift (from 0)
  both presents bit k of the captured value on ``tdo`` and takes bit k of the
  new value from ``tdi``. After a scan of N bits, the first bit shifted in sits
  in the position nearest ``tdo``, so a register's in and out vectors are
  indexed alike.
* Each sequence starts and ends in Run-Test/Idle, unless it starts from reset.

At 50 MHz one TCK cycle is 20 ns.

Reset
-----

Either of these puts the TAP in Test-Logic-Reset, loads IDCODE into the IR and
closes every SIB:

* ``trst_n`` low for at least one TCK cycle, with ``tms`` at 1 when it rises,
* ``tms`` at 1 for five rising edges of ``tck``.

One more edge with ``tms`` at 0 moves the TAP to Run-Test/Idle.

Instruction scan
----------------

An instruction scan takes 10 edges. The instruction goes in bit 0 first, and
``tdo`` shows the capture value 4'b0001, bit 0 first.

.. list-table:: IR scan from Run-Test/Idle
   :header-rows: 1

   * - Edge
     - ``tms``
     - ``tdi``
     - ``tdo`` sampled
     - State after the edge
   * - 1
     - 1
     - x
     - x
     - Select-DR-Scan
   * - 2
     - 1
     - x
     - x
     - Select-IR-Scan
   * - 3
     - 0
     - x
     - x
     - Capture-IR
   * - 4
     - 0
     - x
     - x
     - Shift-IR (the IR captures 4'b0001)
   * - 5, 6, 7
     - 0
     - IR bits 0, 1, 2
     - 1, 0, 0
     - Shift-IR
   * - 8
     - 1
     - IR bit 3
     - 0
     - Exit1-IR
   * - 9
     - 1
     - x
     - x
     - Update-IR
   * - 10
     - 0
     - x
     - x
     - Run-Test/Idle (the new instruction takes effect)

.. list-table:: Instructions, ``tdi`` at edges 5 to 8
   :header-rows: 1

   * - Instruction
     - Code
     - ``tdi``
   * - IDCODE
     - 4'h1
     - 1, 0, 0, 0
   * - IJTAG_ACCESS
     - 4'h2
     - 0, 1, 0, 0
   * - STATUS
     - 4'h3
     - 1, 1, 0, 0
   * - BYPASS
     - 4'hF
     - 1, 1, 1, 1

Data scan
---------

A data scan of N bits takes N + 5 edges.

.. list-table:: DR scan of N bits from Run-Test/Idle
   :header-rows: 1

   * - Edge
     - ``tms``
     - ``tdi``
     - ``tdo`` sampled
     - State after the edge
   * - 1
     - 1
     - x
     - x
     - Select-DR-Scan
   * - 2
     - 0
     - x
     - x
     - Capture-DR
   * - 3
     - 0
     - x
     - x
     - Shift-DR (the register captures)
   * - 4 to N + 2
     - 0
     - bits 0 to N - 2
     - bits 0 to N - 2
     - Shift-DR
   * - N + 3
     - 1
     - bit N - 1
     - bit N - 1
     - Exit1-DR
   * - N + 4
     - 1
     - x
     - x
     - Update-DR
   * - N + 5
     - 0
     - x
     - x
     - Run-Test/Idle (the register's update stage loads)

Reading IDCODE
--------------

After reset the IR already holds IDCODE, so no instruction scan is needed:

#. Reset, then one edge with ``tms`` at 0.
#. DR scan of 32 bits, ``tdi`` at 0.

``tdo`` gives 32'h1A5E_0A6F, bit 0 first. In groups of four, in the order
sampled:

   1111 0110 0101 0000 0111 1010 0101 1000

The same scan after an IR scan of IDCODE gives the same bits.

BYPASS
------

#. IR scan of BYPASS (``tdi`` 1, 1, 1, 1).
#. DR scan of N + 1 bits with any pattern of N bits followed by one more bit.

``tdo`` gives 0 (the captured bit) and then the pattern, one edge late. For
example ``tdi`` 1, 0, 1, 1, 0, 0, 1, 0, 0 gives ``tdo`` 0, 1, 0, 1, 1, 0, 0, 1, 0.
Any code other than 4'h1, 4'h2 and 4'h3 behaves the same way.

Reading STATUS
--------------

#. IR scan of STATUS (``tdi`` 1, 1, 0, 0).
#. DR scan of 8 bits, ``tdi`` at 0.

``tdo`` gives the sticky bits 0 to 7 in that order. Only ``rst_n`` clears
them, so the scan can be repeated.

Opening the SIBs
----------------

The 1687 network runs from ``tdi`` through ``u_pipe0`` to ``u_pipe7`` to
``tdo``. With every SIB closed it is 8 bits long, ``u_pipe7``'s SIB nearest
``tdo``. An open SIB puts its pipe's 14-bit TDR ahead of its own bit, on the
``tdi`` side, from the next scan on.

#. IR scan of IJTAG_ACCESS (``tdi`` 0, 1, 0, 0).
#. DR scan of 8 bits, ``tdi`` all 1.

``tdo`` gives the SIBs' captured states, 0 for a closed one. At Update-DR every
SIB opens, and the network is then 120 bits long. To open only pipe p, shift 1
at position 7 - p and 0 elsewhere. A SIB and its TDR cannot be reached in the
same scan.

Network positions with every SIB open
-------------------------------------

Position k is the edge of the 120-bit shift at which the bit leaves on ``tdo``
and at which its new value is taken from ``tdi``. For pipe p, let g = 7 - p.

.. list-table::
   :header-rows: 1

   * - Position
     - Bit
     - Captured
     - Loaded at Update-DR
   * - 15g
     - SIB of ``u_pipe<p>``
     - 1 (open)
     - 1 keeps it open, 0 closes it
   * - 15g + 1
     - TDR bit 0, ``start``
     - the value last written
     - ``start``. 0 to 1 starts a run.
   * - 15g + 2
     - TDR bit 1, ``busy``
     - 1 while a run is asked for or going
     - ignored
   * - 15g + 3
     - TDR bit 2, ``done``
     - 1 once the run has finished
     - ignored
   * - 15g + 4
     - TDR bit 3, ``fail``
     - 1 if the run found a fault
     - ignored
   * - 15g + 5 to 15g + 7
     - TDR bits 4 to 6, ``fail_macro`` bits 0 to 2
     - BIST number of the first failing macro
     - ignored
   * - 15g + 8 to 15g + 14
     - TDR bits 7 to 13, ``fail_addr`` bits 0 to 6
     - its address
     - ignored

So ``u_pipe7`` takes positions 0 to 14 and ``u_pipe0`` positions 105 to 119.

Running MBIST on all pipes
--------------------------

The unit must be idle: no tile begun and not yet dispatched.

#. Reset, then Run-Test/Idle.
#. Open every SIB as above.
#. Start: DR scan of 120 bits with 1 at every position 15g and 15g + 1, and 0
   elsewhere. At Update-DR each pipe's ``start`` goes from 0 to 1, and each
   engine starts about three ``clk`` cycles later.
#. Wait in Run-Test/Idle (``tms`` at 0) for at least 100 TCK cycles. A run takes
   1,795 ``clk`` cycles, 1.8 us at 1 GHz.
#. Poll: DR scan of 120 bits with the same vector as the start, which keeps the
   SIBs open and writes ``start`` = 1 again, so no new run starts. Read
   ``busy``, ``done`` and ``fail`` of every pipe. Repeat until ``done`` is 1 at
   every position 15g + 3.

The 64 macros pass when ``fail`` is 0 at every position 15g + 4. A second run
needs ``start`` written 0 in one scan and 1 in the next.

Reading a failure
-----------------

When ``fail`` is 1 for pipe p, positions 15g + 5 to 15g + 7 give the BIST
number of the first failing macro, bit 0 first, numbered as in *HSR unit
interfaces*, section IEEE 1687 network. Positions 15g + 8 to 15g + 14 give its
address, bit 0 first. Both read 0 while ``done`` is 0.

For example, with ``u_pipe5.u_tag_ram2`` failing at address 77, g = 2 and the
poll gives:

.. list-table::
   :header-rows: 1

   * - Positions
     - ``tdo``
     - Meaning
   * - 30
     - 1
     - SIB of ``u_pipe5`` open
   * - 31
     - 1
     - ``start``
   * - 32, 33, 34
     - 0, 1, 1
     - not busy, done, fail
   * - 35, 36, 37
     - 0, 1, 1
     - macro 6 (``u_tag_ram2``)
   * - 38 to 44
     - 1, 0, 1, 1, 0, 0, 1
     - address 77

Flushing the registers
----------------------

To check a register of N bits end to end, shift 2N bits in one scan. The first
N bits out are the captured value and the next N are the first N bits shifted
in. The last N bits shifted in are what Update loads, so they must hold the
instruction, SIB states and ``start`` values wanted after the scan. For the
IR, shift 8 bits whose last four are the next instruction. For the network with
every SIB open, shift 240 bits whose last 120 keep the SIBs open and the
``start`` bits at their current values, so that no run starts.

Closing the network
-------------------

A 120-bit scan with 0 at every position 15g closes every SIB at Update-DR. It
also loads ``start`` from positions 15g + 1, so they should carry the values
already there. A reset closes every SIB and clears ``start`` without starting
a run.

Vector file
-----------

The MBIST run of all pipes is handed to test engineering as one vector file,
``tests/cases/tap_mbist.vec``. It is generated by ``scripts/bist_vectors.tcl``
(``make bist-vectors``), and ``make bist-sim-top`` applies this same file to
the unit's final netlists after checking that it is exactly what the generator
writes.

Each line that is not blank is a comment (``#``), the start of a named
sequence (``sequence NAME``) or one TCK cycle:

.. code-block:: text

   trst_n tms tdi tdo [bit]

* The tester drives ``trst_n``, ``tms`` and ``tdi`` after the falling edge of
  ``tck`` and holds them through the next rising edge.
* It compares ``tdo`` at that rising edge with the fourth field: 0, 1, or X
  for no compare. Outside the shift states the expected value is 0, because
  ``tdo`` is driven 0 there.
* The optional fifth field names the register bit at that shift position, such
  as ``ir[1]``, ``idcode[5]`` or ``u_pipe3.fail_addr[2]``. It is only for the
  failure log.

Before the first line ``clk`` must run at 1 GHz, ``rst_n`` must have been
asserted for at least 16 cycles and released, ``scan_en``, ``test_mode`` and
every input valid must be 0, and no tile may be in flight. ``tck`` runs at
50 MHz.

.. list-table:: Sequences of the file
   :header-rows: 1

   * - Sequence
     - TCK cycles
     - Content
   * - ``reset``
     - 7
     - ``trst_n`` low for one cycle, five edges with ``tms`` at 1, one with
       ``tms`` at 0. Either reset alone would do, so a tester without
       ``trst_n`` starts from the same state.
   * - ``idcode``
     - 37
     - 32-bit DR scan, compared with 32'h1A5E_0A6F.
   * - ``open_sibs``
     - 23
     - IR scan of IJTAG_ACCESS, then an 8-bit DR scan of ones. The SIBs
       are compared as closed.
   * - ``start``
     - 125
     - 120-bit scan with every SIB and ``start`` at 1. Every SIB is compared
       as open and every TDR bit as 0.
   * - ``wait``
     - 180
     - Run-Test/Idle for 3.6 us, twice the 1,795 ``clk`` cycles of a run.
   * - ``read_result``
     - 125
     - The same 120-bit scan, compared with ``done`` 1 and ``fail``, the
       macro and the address 0 in every pipe.
   * - ``close``
     - 6
     - Five edges with ``tms`` at 1 and one at 0, which close the SIBs and
       clear ``start`` without a new run.
   * - total
     - 503
     - 10.06 us at 50 MHz.

A failing memory shows only as mismatches in ``read_result`` on the bits
``u_pipe<p>.fail``, ``u_pipe<p>.fail_macro[k]`` and ``u_pipe<p>.fail_addr[k]``,
whose values give the pipe, BIST number and address as in section Reading a
failure. A mismatch anywhere else is a fault of the TAP, the network or the
test setup, not of a memory.

The simulation runs these cases on the one file, each with the macro model
made to fail where the case says:

.. list-table:: Cases of ``make bist-sim-top``
   :header-rows: 1

   * - Case
     - Fault in the macro model
     - Readout that passes the case
   * - ``all_pass``
     - none
     - every pipe done, no mismatch
   * - ``depth_north``
     - ``u_pipe3.u_depth_ram2``, address 45, bit 17 held at 1
     - ``u_pipe3`` macro 2, address 45
   * - ``tag_south``
     - ``u_pipe6.u_tag_ram1``, address 100, bit 50 held at 1
     - ``u_pipe6`` macro 5, address 100
   * - ``tag_north_last``
     - ``u_pipe7.u_tag_ram3``, address 127, bit 63 held at 1
     - ``u_pipe7`` macro 7, address 127
   * - ``depth_mask``
     - ``u_pipe0.u_depth_ram3``, write-mask bit 22 held at 1
     - ``u_pipe0`` macro 3, address 0

A fault case passes only when every mismatch lies in the named pipe's result
and the other seven pipes read done with no failure. ``make bist-sim-cases``
shows that the check fails on a wrong instruction bit in ``open_sibs``, on a
fault read against the passing result, on a truncated file, on the bench's
watchdog, on a timeout, on a simulator error and on a missing source.
