HSR unit specification
======================

The HSR unit removes hidden surfaces for one shader cluster of a tile-based
deferred GPU and fetches the parameters of the primitives that survive. Setup
sends it primitives already binned to 32 x 32-pixel tiles. Eight pipes test
depth in parallel, each on a tile of its own. The shared top hands tiles to the
pipes, merges their lists of visible primitives and reads each visible
primitive's parameter record over AXI4 for shader dispatch.

The unit has two levels. ``hsr_pipe`` is hardened once and placed eight times
(``u_pipe0`` to ``u_pipe7``). ``hsr`` is the top, which holds the shared logic
and the eight pipes. The kit is ASAP7 and the core clock runs at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

.. list-table:: Sizes
   :header-rows: 1

   * - Level
     - Cells, planned
     - Cells, first synthesis
     - Cells, ceiling
     - Flops
     - SRAM macros
   * - ``hsr_pipe``
     - 26,000
     - 35,842
     - 52,000
     - 5,012
     - 8
   * - ``hsr`` own logic
     - 16,000
     - 18,990
     - 32,000
     - 6,407
     - 0
   * - whole unit
     - 224,000
     - 306,078
     -
     - 46,951
     - 64

The planned cell counts are the requirements' estimates. The measured figures
are those of each level's first synthesis of the complete RTL. What is seen at the ports is specified in *HSR unit
interfaces*. This document covers how the unit is built.

Data flow
---------

Setup sends one 320-bit stream of packets of four kinds: CONFIG, TILE_BEGIN,
PRIM and TILE_END. Every packet except CONFIG carries a 16-bit tile id, so
setup can interleave the packets of up to eight tiles, which is what keeps eight
pipes busy from one stream. A CONFIG applies to the packets after it. The
compare function is sampled for each primitive and travels with it. The
parameter base, stride and clear depth are sampled at TILE_BEGIN and stay with
the tile until its last parameter has been fetched.

A tile goes through the unit in these steps:

#. ``u_distributor`` gives the TILE_BEGIN to a free pipe and pushes the tile's
   context (tile id, parameter base, stride code, first record) into that
   pipe's context FIFO in the top. The clear depth goes to the pipe inside the
   TILE_BEGIN command.
#. Each PRIM of the tile gets its 10-bit index and goes to the same pipe over
   the shared command bus.
#. In the pipe the step unit walks each primitive's bounding box one 8-pixel
   row segment a clock, and the lanes test depth and write the winners' depth
   and tag.
#. After TILE_END, once the tile's last write has landed, the scanner reads
   the tile's tag bank into a 1,024-bit bitmap and sends the visible indices
   back to the top, lowest first, two a clock, with an end marker.
#. ``u_merge`` takes the pipes' visible lists round-robin. ``u_fetch`` turns
   each index into one AXI burst, labels the returning beats from its own
   tracker and sends them to dispatch. The fetcher moves on to the pipe's next
   context as soon as the tile's last index has taken its address from it, and
   the context slot is freed when the tile's end beat has entered the dispatch
   register.

.. list-table:: Top units, in flow order
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_input``
     - ``hsr_input``
     - Two-entry input register on ``prim_*`` (``hsr_skid_buffer``),
       configuration decoder and configuration registers.
   * - ``u_distributor``
     - ``hsr_distributor``
     - Issue register, tile-to-pipe map (one entry a pipe), round-robin
       assignment of TILE_BEGIN over free pipes, primitive counters, four
       command credits a pipe, the shared command bus with one valid a pipe,
       the context FIFOs (four slots a pipe) and the stream's error checks.
   * - ``u_merge``
     - ``hsr_merge``
     - A four-entry visible-list FIFO for each pipe with credit return, and an
       8-way round-robin arbiter that takes one entry a grant.
   * - ``u_fetch``
     - ``hsr_fetch``
     - Entry expansion (one index a clock), address stage, the AXI
       read-address register, a 16-entry tracker of outstanding bursts, the R
       input register and the dispatch register.
   * - ``u_tap``
     - ``hsr_tap``
     - IEEE 1149.1 TAP, the STATUS register and the controls of the IEEE 1687
       network.
   * - ``u_reset_sync``
     - ``hsr_reset_sync``
     - Two-flop synchronizer of ``rst_n``, bypassed in ``test_mode``.
   * - ``u_lockup0`` to ``u_lockup31``
     - ``hsr_lockup``
     - Scan lockup latches between the top segments and the pipes' chains.

The top also holds the boundary registers on the pipes' ports: one shared
``cmd_data`` register, and for each pipe ``cmd_valid``, ``cmd_credit``,
``vis_valid``, ``vis_data`` and ``vis_credit``, as well as the register that
drives each pipe's ``rst_n``.

.. list-table:: Pipe units, in flow order
   :header-rows: 1

   * - Module
     - Contents
   * - ``hsr_cmd_input``
     - Port registers on ``cmd_*``, the four-entry command FIFO with credit
       return, the tag-bank claim, and the step unit's next-command register.
       The row term of each start value is added before the FIFO and the column
       term after it.
   * - ``hsr_step``
     - Walks the bounding box one segment a clock and gives the edge values and
       depth at each segment's first pixel. The lane multiples (k x A_i and
       k x Za for k = 0 to LANES - 1) are loaded with the primitive's first
       segment.
   * - ``hsr_depth_lane``
     - One a lane. Three edge tests, a 32-bit saturating depth and the compare.
   * - ``hsr_depth_ctrl``
     - Depth read, distance-1 and distance-2 forwarding, winner select,
       write-back, the segment-valid flags and the clear depth of each bank.
   * - ``hsr_tag_buffer``
     - Two tag banks of two macros each. The bank under test takes masked
       writes while the other is scanned.
   * - ``hsr_scanner``
     - Reads a finished bank 8 tags a clock into the bitmap, sends the set
       indices two a clock with an end marker, then clears the bank's flags and
       frees the bank.
   * - ``hsr_mbist``, ``hsr_mbist_collar``
     - One March engine and a compare collar for each of the eight macros.
   * - ``hsr_sib``, ``hsr_mbist_tdr``
     - The pipe's segment-insertion bit and its BIST data register, on TCK.

``LANES`` (4 or 8) is the pipe's sizing parameter. It is set in the pipe's own
module default and is never overridden at the instance. At 8 lanes a segment
takes one clock. At 4 it takes two, the segment flags are kept per half segment,
and the throughput goal is re-derived as 128 x 8 / LANES cycles a full-tile
primitive.

We set ``LANES`` to 8. The first synthesis of the pipe (ORFS, flat) gave
35,842 cells at 8 lanes, and a synthesis of the same RTL at 4 lanes gave
31,689. Four lanes come nearer the 26,000-cell estimate, but they halve the
pipe's throughput, and the throughput of 8 pixels a clock is an interface
requirement that ranks above the size estimate. At either setting most of the
excess is in registers that the interfaces fix (port registers and command
FIFO, the 1,024-bit bitmap, lane multiples, forwarding copies and segment
flags, about 5,070 flops against 2,900 planned), so 4 lanes would save about
12% of the cells and leave the pipe 22% over the estimate. Both counts are
within the 52,000-cell ceiling.

Pipe assignment and flow control
--------------------------------

A pipe is free for a new tile when its current tile's TILE_END has been sent
to it, it holds a command credit, and one of its four context slots is free.
The distributor picks the lowest free pipe above the one it picked last,
wrapping round, so after reset the first tile goes to ``u_pipe0``. TILE_BEGIN
and TILE_END are commands in the pipe's FIFO like PRIM, so a tile change never
holds the stream. The pipe keeps a TILE_BEGIN at the head of its FIFO until one
of its two tag banks is free. A pipe can hold one tile under test, one being
scanned, and up to four tiles between TILE_BEGIN and the end of their fetch.

Commands and visible-list entries use credit flow. The sender holds one credit
for each entry of the receiver's four-entry FIFO, spends one for each transfer
and gets one back for each pop, so no command or entry is ever lost or
repeated. Both sides of the pipe boundary are registered, and a credit can be
spent again six cycles after the command that spent it. A pipe that pops a
command every cycle (one-segment primitives) therefore takes at most four
commands in six cycles from the stream. Commands already in its FIFO, queued
behind a long primitive, run back to back.

Depth path, cycle by cycle
--------------------------

The table follows one segment. Edge 0 is the edge at which the command leaves
the FIFO for the step unit's next-command register.

.. list-table:: One segment through the depth path
   :header-rows: 1

   * - Edge
     - What happens
   * - 0
     - The command is loaded into the next-command register.
   * - 1
     - The step unit registers the segment address, the start values and the
       lane multiples. The segment's flag is looked up, and the forwarding
       selects are decided from registered keys.
   * - 2
     - The depth macros sample the read address (only if the segment's flag is
       set). The lanes register their depths and edge results, and the
       forwarding selects are registered. Read data comes out 0.24 ns later.
   * - 3
     - The compare is done in the cycle after edge 2. Winner depth, tag, write
       mask and the segment's flag after the write are registered.
   * - 4
     - The depth and tag macros take the write, and the segment's flag is set
       in the flag array if any pixel won.

Write-back at edge 4 is within the 6-cycle limit of the requirements. The read
path (macro clock-to-output, forward mux, compare, select) is the longest of
these stages at the slow corner. Its budget is 1.000 ns less 30 ps of setup
uncertainty and 0.240 ns of derated clock-to-output (0.218 ns in the macro's
typical view, plus 10%), which leaves about 0.70 ns for the forward mux, the
32-bit compare, the select and the winner register's setup. The forwarding
selects come from flops, so only the data side of the mux is on this path.

Forwarding
~~~~~~~~~~

A segment that reads one edge after another segment of the same address would
read stale data, and one that reads on the edge of that write would read
undefined data, because a read and a write of one address on one edge of the
two-clock macro are undefined. Both are forwarded per pixel. Distance counts the
cycles between the two segments' edge 2 in one pipe.

.. list-table:: Same segment read again
   :header-rows: 1

   * - Distance
     - Hazard
     - Depth and flag taken from
   * - 1
     - The earlier write has not happened yet.
     - The winner register, which also drives the write.
   * - 2
     - The read is on the edge of the earlier write.
     - A copy of the winner register, one cycle older.
   * - 3 or more
     - None. The write landed at the edge before the read.
     - The macro and the flag array.

The distance-1 path is the loop named in the requirements: winner register,
forward mux, 32-bit compare, select and back to the winner register in one
cycle. No pipeline stage can cut it, so it is built and timed first, with the
read path. Forwarding matches the segment address, the slice and the tile's
bank bit, so no value crosses from one tile to the next.

Segment-valid flags
~~~~~~~~~~~~~~~~~~~

Each tag bank has its own 128 segment-valid flags, and the tile's bank bit
selects the set. The flags of a new tile are therefore already clear and
TILE_BEGIN clears nothing. It only loads the tile's clear depth into a register
of its bank. A segment whose flag is clear is not read from the macro. It reads
as the clear depth and is written whole: passing pixels get the new depth and
tag, the others the clear depth and an empty tag. A segment in which no pixel
wins is not written and its flag stays as it was. The scanner clears a bank's
flags when it frees the bank. No memory is cleared by writing.

The depth buffer is shared by both banks. Across a tile change the new tile's
flags are clear, so its first access to a segment ignores what the old tile
left in the macro, and its write lands after the old tile's.

Tiles, scan and throughput
--------------------------

In the step unit a PRIM that covers k segments takes exactly k cycles at 8
lanes and 2k cycles at 4 lanes, and one cycle if k = 0. Consecutive PRIMs have
no bubble, and TILE_BEGIN and TILE_END take one cycle each. At 8 lanes a tile
of n full-tile primitives therefore takes 128n + t cycles in the step unit,
where the per-tile overhead t is 2 cycles when the pipe's FIFO holds the next
commands and a tag bank is free. The interfaces allow t up to 4.

The TILE_END passes down the depth path behind the tile's last segment. Two
edges after it reaches the winner stage the scanner starts on the bank. It reads
the bank for 128 cycles, waits 3 cycles for the last tags, sends the v visible
indices in ceil(v / 2) entries on consecutive cycles after a 1-cycle start,
and frees the bank in one more cycle. Every entry but the tile's last carries
two indices, also across the scanner's 64-index groups. The bank is therefore
busy for about 135 + ceil(v / 2) cycles after the tile's last write, the same
135 for an empty tile, when the visible-list credits do not run out. The next tile tests on the other bank meanwhile, so the scan
costs nothing as long as every tile lasts longer than the scan of the tile
before it. A tile of one full-tile primitive does not (R4 of the design
review), so the workload uses tiles of at least 8.

With all eight pipes busy, the unit completes eight full-tile primitives every
(128n + t) / n cycles. The locked goal is

   cycles x 8 / primitives <= 128.5

over the workload's steady-state window, which needs t <= n / 2. At n = 8, the
workload's tile length, the overhead may be 4 cycles and no more. At the
planned t = 2 the figure is 128.25. The workload run measures it (FIGURE lines
``workload_cycles`` and ``workload_prims``).

Fetch bandwidth
~~~~~~~~~~~~~~~

Each visible index costs one AXI burst of B = stride / 32 beats. With at most 16
bursts outstanding and a read latency of L cycles from the address to the first
beat, the fetcher sustains min(1, 16 x B / (L + B + 2)) beats a clock. In the
workload (stride 256 bytes, so B = 8) every pipe sends its 8 visible primitives
once a tile, which is 512 beats every 1,026 cycles for the whole unit, half the
R channel. That holds up to a latency of about 245 cycles. At a stride of 32
bytes the fetcher keeps up with one beat a clock only while L is at most 13
cycles.

Memories
--------

All 64 macros are ``fakeregfile_128x64``: 1R1W, ``rclk`` and ``wclk`` both on
``clk``, 8.36 x 33.6 um, every pin on the west edge on M4, Liberty at the typical
corner only, 0.218 ns clock-to-output and 50 ps of setup and hold. Each sits
inside ``hsr_regfile_128x64``, which holds the BIST collar mux and 8
observation flops. The testbench has its own behavioural model of the macro,
because the platform's has other ports. It returns the bitwise inverse of the
old word for a read and a write of one address on one edge, so that a missing
forward shows.

.. list-table:: Macros of one pipe
   :header-rows: 1

   * - Instance
     - Contents
     - BIST number
   * - ``u_depth_ram0`` to ``u_depth_ram3``
     - Depth buffer. Macro m holds pixels 2m (bits 31:0) and 2m + 1 (bits
       63:32) of each segment, at the segment's address.
     - 0 to 3
   * - ``u_tag_ram0``, ``u_tag_ram1``
     - Tag bank 0, pixels 0 to 3 and 4 to 7. Pixel j's tag is at bits
       16j + 15 to 16j of its macro's word.
     - 4, 5
   * - ``u_tag_ram2``, ``u_tag_ram3``
     - Tag bank 1, laid out as bank 0.
     - 6, 7

The depth buffer is 1,024 x 32 bits and each tag bank 1,024 x 16 bits, with
one address a segment (128 addresses). The tag word is index[9:0],
pass-type[14:10] and covered[15]. A tag with covered set marks its index
visible, and pass-type is carried for the shader only, so the scanner reads back
only the covered bit and the index. Tag writes use the write mask, so no tag is
read before it is written. The eight wrappers and their collars
(``u_collar0`` to ``u_collar7``, collar i for BIST number i) sit directly in
``hsr_pipe``.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - All functional logic, the MBIST engines, collars and macros.
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - TAP, the 1687 network and the pipes' TDRs.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5%
OCV on cells and nets and 10% on the macros, which have only a typical view.
Clock gates (``hsr_clock_gate``, wrapping ICGx1) stop the clock of the pipe's
rarely loaded wide registers: the command port and FIFO entries, the next-command
register, the primitive constants and the bitmap.

Crossings between ``tck`` and ``clk`` go through ``hsr_sync`` (two flops, no
logic between them):

* a BIST start crosses to ``clk`` as a level whose rising edge starts a run,
* BIST status crosses to TCK as two flags sequenced so that only one changes
  on any ``clk`` edge, and the result is captured only after a synchronized
  done,
* the sticky status bits are registered on ``clk`` and cross to TCK as levels,
  which hold once set.

The ``clk``-side copy of the start level follows the synchronized value in
every cycle, also while ``rst_n`` is asserted, so a core reset aborts a BIST run
and never starts one. A TAP reset clears the start level, and a falling level
starts nothing.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Reaches
   * - ``rst_n``
     - The control flops of the ``clk`` domain, through ``u_reset_sync`` and
       then synchronously. The pipes get it registered once more, by one register
       a pipe. It is also the AXI ARESETn and is
       asserted together with the fabric's reset.
   * - ``trst_n``
     - The TAP and, through ``ijtag_reset_n``, the 1687 network, asynchronously.

Every ``clk`` flop with a reset resets synchronously, because no ASAP7 scan
flop has an asynchronous reset. Datapath registers that a valid qualifies have
no reset.
AXI wants ARVALID low throughout reset, so ``prim_ready``, ``axi_arvalid``,
``axi_rready`` and ``disp_valid`` are ANDed with the raw ``rst_n`` and fall in
the cycle it is asserted. The behaviour of each reset alone, cycle by cycle, is
in *HSR unit interfaces*, section Resets.

.. list-table:: Modes (sign-off mode names)
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``tck``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1 GHz
     - 50 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 50 MHz
     - 1
     - 1
   * - ``capture``
     - 1 GHz
     - 50 MHz
     - 0
     - 1
   * - ``mbist``
     - 1 GHz
     - 50 MHz
     - 0
     - 0

In ``mbist`` the engines run from commands given through the TAP.

Test
----

Scan
~~~~

Every ``clk`` flop is on a scan chain except the reset synchronizer and the
first stage of the ``clk``-side synchronizers. Synthesis maps flops to DFFHQN,
an odb script swaps them for SDFH after the floorplan, and the chains are
stitched in placement order after global placement. At the top, once the
clock tree is built, each chain's top flops are ordered again leaf by leaf,
so that neighbours on a chain share a clock leaf and need no hold delay;
every chain keeps its length and its lockup latch. SDFH has only a QN output,
so chains invert, and the shift test allows for it. The clock gates take
``scan_en`` on their test enable, and the reset synchronizer is bypassed when
``test_mode`` is 1, so the tester drives every synchronous reset from the
``rst_n`` pin.

* The pipe has 4 chains (``scan_in[3:0]``, ``scan_out[3:0]``) balanced to 1%.
* The unit has 32 chains at its ports. Unit chain i runs from ``scan_in[i]``
  through a segment of top flops, the lockup latch ``u_lockup<i>`` (DLLx1,
  on the clock leaf of the segment's flop nearest the pipe's pin among those
  that no clock gate drives, since the RTL clocks the latch from ``clk``
  itself), then chain i mod 4 of
  ``u_pipe<i/4>`` to ``scan_out[i]``. The top segments are sized so the 32 unit
  chains are within 1% of each other.

The lockup latch is transparent while its clock is low, so the pipe's first
flop, whose clock may arrive up to the hierarchy skew later, has half a shift
cycle of hold margin.

.. list-table:: Chain lengths, estimated from the pipe's synthesis and the top's RTL
   :header-rows: 1

   * - Chain
     - Flops
   * - Pipe chain (a quarter of the pipe's 4,987 scan flops, 64 observation
       flops included)
     - about 1,250
   * - Top segment (a thirty-second of about 7,080 scan flops)
     - about 220
   * - Unit chain
     - about 1,470, 15 us a load at 100 MHz

The pipe and top stitch runs measure the lengths, and the project's own script
checks them against the 1% rule.

.. list-table:: Flops kept off the chains
   :header-rows: 1

   * - Flops
     - Clock
     - Count
   * - TAP state, Test-Logic-Reset flag, instruction shift and update
       registers, IDCODE, BYPASS and STATUS registers, STATUS synchronizer, TDO
       register
     - ``tck``
     - 71
   * - ``u_reset_sync``
     - ``clk``
     - 2
   * - Each pipe's SIB (2) and TDR (shift register, start level, status and
       acknowledge synchronizers, 22)
     - ``tck``
     - 24 a pipe
   * - Each pipe's first stage of the start synchronizer
     - ``clk``
     - 1 a pipe
   * - Whole unit
     -
     - 273

The counts are those of the RTL, and the synthesized netlists confirm them. The
TCK flops have asynchronous resets, and TCK is not a scan clock. The ``tap``
bench run tests them through the TAP, where the instruction register and every
data register, each TDR included, are flushed with a pattern.

Each ``hsr_regfile_128x64`` holds 8 observation flops that fold the 144
macro inputs, taken after the collar mux (addresses, enables, write data and
write mask), into parity bits. They have no functional reader and feed only the
scan chain, so that production test sees the functional legs of the collar mux
and the write mask.

Memory BIST
~~~~~~~~~~~

Each pipe has one engine (``hsr_mbist``) that tests its eight macros in
parallel, one operation a cycle, on all-0 and all-1 words:

#. March C-: up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
   up r0.
#. A masked element from all-0 words, with P = 01 repeated on even addresses
   and 10 on odd ones: up (w1 under mask P, rP, w~P under mask ~P, r1). A mask
   bit stuck at 0 or 1, or a write taken from the functional leg of the collar
   mux, changes the read-back.

That is 1,792 operations. A run ends 1,795 ``clk`` cycles after the engine takes
its start, when the last read has been compared. The collars compare the read
data in the cycle it arrives and register only the result. The engine keeps the
first failure (the lowest failing macro number in that cycle, and its address)
and reports busy, done and fail. Results are cleared by a start and by
``rst_n``, so they must be read before a core reset. The pipe's TDR sits behind
its segment-insertion bit on TCK. The TAP access sequences are in *HSR unit
TAP access sequences*.

Floorplan
---------

The unit outline is a 2:1 rectangle with every signal pin on its south edge,
against the fabric spine, in the spine's bit order. The eight pipes stand in a
4 x 2 array, all R0, with their pins on their south edges on M5. The south strip
under the array holds the top's cells and the east-west routing.

.. list-table:: Symbols
   :header-rows: 1

   * - Symbol
     - Meaning
   * - w, h
     - Pipe width and height.
   * - c
     - Plain channel between pipes, both between columns and between the rows.
       At most 12 um, with no top cells.
   * - s
     - South strip height.
   * - e
     - Edge margin on every side of the unit.

Pipe placement
~~~~~~~~~~~~~~

The pipes are placed by column: column j, from the west, holds ``u_pipe<2j>`` in
the south row and ``u_pipe<2j+1>`` in the north row. Scan chains 0 to 15, whose
pins are at the west end of the edge, then serve the two west columns, and
chains 16 to 31 the two east columns. The IJTAG path goes through the columns
once from west to east. Each pipe's IJTAG input is at the west end of its edge
and its output at the east end, so a hop to the next column crosses only a
channel.

South strip
~~~~~~~~~~~

The strip is sized by routing, not by area. At the cut between pipe columns 0
and 1 it carries:

.. list-table:: Nets across the strip between pipe columns 0 and 1
   :header-rows: 1

   * - Nets
     - Count
   * - Command bus ``cmd_data``, shared by all pipes
     - 282
   * - ``cmd_valid`` and ``cmd_credit`` of ``u_pipe0`` and ``u_pipe1``
     - 4
   * - ``vis_valid``, ``vis_data`` and ``vis_credit`` of the same two pipes
     - 50
   * - Pipe reset, ``clk`` trunk, ``scan_en``, ``test_mode``
     - 4
   * - Scan chains 8 to 15, in and out (``u_pipe2``, ``u_pipe3``)
     - 16
   * - IJTAG controls (``tck``, ``ijtag_reset_n``, ``ijtag_sel``,
       ``ijtag_ce``, ``ijtag_se``, ``ijtag_ue``)
     - 6
   * - IJTAG path (``u_pipe1`` to ``u_pipe2``, ``u_pipe7`` back to the TAP)
     - 2
   * - Sticky status bits to the TAP (bits 0 to 4)
     - 5
   * - Total
     - 369

The strip routes east-west on M4 (48 nm pitch, 20.8 tracks a um) and M6
(64 nm, 15.6 tracks a um), 36.5 tracks a um together. At 60% track use this
count needs s = 369 / (36.5 x 0.6) = 16.9 um for the buses alone. Over the
cell band M4 is taken by the band's own wiring, so the floorplan script sizes
the strip as (350 / 0.6 + 20.8 x band) / 36.5, which is 23.41 um with the
12.96 um band, and makes it 24.03 um. The top's global route found no overflow
in the strip.

Two conditions keep the count at this figure:

* The primitive-stream pins sit together just west of ``clk``, so that the
  input register lies beside the distributor. Spread evenly over the west half
  of the edge, about 140 of them would lie west of this cut and their nets would
  cross it, which makes about 510 nets, 86% of the tracks.
* Each unit chain's top segment is stitched from flops near its own pins and
  pipe. Chains 0 to 7 would add up to 16 nets if their segments came from the
  middle of the strip.

The strip grows without reopening the pipe. With w and h fixed, widening the
plain channels between columns by 2 um keeps the 2:1 outline and adds 1.5 um
to the strip, and the script widens them until the strip fits, stopping at the
12 um limit.

The strip also holds every top cell, in a band along the south edge sized for
54%, with the rest of the strip a routing channel whose soft blockage admits
repair buffers. The top's RTL has about 7,100 flops, most of them in the context
FIFOs (about 2,370) and in the registers of the input, fetch and dispatch paths.
At the pipe's average of 0.10 um2 a logic cell and 16,000 cells, the top needs
about 3,500 um2 and a band of about 13.5 um. The top synthesis gave 18,990
cells with 6,407 flops and 3,548.5 um2 at SDFHx1 flop area, a band of 12.96 um
at 54%, and the routing channel above it is 11.07 um. The floorplan script
stops if the band would not fit in the strip.

Pipe outline
~~~~~~~~~~~~

The pipe's core is its cell area over 54%, with every flop counted at SDFHx1
area (0.3645 um2) because the scan swap comes after the floorplan, plus the
macros and their keep-outs. The floorplan script measures utilization this way
at both levels. The requirements' estimate of 26,000 cells (about 3,000 um2)
gave a pipe of about 100 x 92 um. The pipe's first synthesis has more logic
than that, and the outline is derived from its area:

.. list-table:: Pipe outline from the first synthesis
   :header-rows: 1

   * - Item
     - Figure
   * - Cells from synthesis
     - 35,842
   * - Cells with taps and end caps
     - 37,696
   * - Flops (18 of them TCK flops with asynchronous reset)
     - 5,012
   * - Cell area, flops at SDFHx1 area, taps included
     - 5,052 um2
   * - Free rows needed at 54%
     - 9,356 um2
   * - Macros, 8 x 8.36 x 33.6
     - 2,247 um2
   * - Keep-outs
     - 1,211 um2
   * - Core needed, plus a 0.54 um pin margin along the south edge
     - about 12,880 um2
   * - With w = h + 8.63 um (next section), on the placement grid
     - w = 117.828 um, h = 109.20 um
   * - Utilization measured at this outline
     - 54.19%

The pipe has about 1.4 times the planned cells. The extra flops are mostly the
command FIFO and port registers (about 1,750), the bitmap (1,024), the step
unit's start values and lane multiples (about 1,000) and the depth control
(about 900), and the logic cells average 0.10 um2. The outline is frozen at
these figures before the pipe is hardened, so the top never reopens it. The
scanner's second group fetch later added about 180 um2 of cells, and the
macros' pin keep-out was narrowed from 4.32 to 3.888 um to hold the pipe at
55.65% of its free rows. Each
further 100 um2 of pipe cells would add 185 um2 to the pipe, about 0.8 um on h
and 1.6 um on the unit's height.

Unit outline
~~~~~~~~~~~~

The unit is W = 4w + 3c + 2e wide and H = 2h + c + s + 2e high. The 2:1 rule
W = 2H gives

   w = h + (2s + 2e - c) / 4

The pipe outline was frozen with c and e of 2.16 um and a 16.2 um strip in
mind, so w = h + 8.63 um. With the pipe fixed, the strip the top needs comes
from wider channels: with c between columns, c_row between the rows and e at
the edges, the 2:1 rule gives s = 2(w - h) + (3c - 2c_row - 2e) / 2. The
top's floorplan script snaps the column pitch to a multiple of 0.432 um, so
that every pipe pin lands on a top M5 track, and the die to 0.54 um:

.. list-table:: Unit outline
   :header-rows: 1

   * - Item
     - um
   * - Pipe, w x h
     - 117.828 x 109.20
   * - Plain channel between columns, between rows
     - 10.476, 6.63
   * - Edge margin e
     - 2.16
   * - South strip s
     - 24.03
   * - Unit, W x H
     - 507.06 x 253.53

The plain channels carry no top cells. Between the rows the channel takes the
north pipes' pins up from M5 to M7, which runs south over the south pipes. M7 is
vertical at 64 nm, so a 117.8 um pipe has about 1,840 tracks above it for the
330 signal pins of the pipe behind it and the top's M7 straps. At 2.3 um the
channel between the rows overflowed at the first global route (41,940), where
the pins climb to M7 and the nets under an M7 strap step aside, so it is
6.63 um, and the overflow fell to 4,727, in single columns over the south
pipes.

The longest wire from the top's logic to a pipe port is about 350 um, from the
distributor at the centre of the strip to the far end of a corner pipe's edge.

Inside the pipe
~~~~~~~~~~~~~~~

The macros stand in four columns of two, flush with the north edge, with their
pins facing logic channels:

.. list-table:: Macro columns, west to east
   :header-rows: 1

   * - Column
     - Macros (north, south)
     - Orientation
     - Pins face
   * - 0, at the west edge
     - ``u_depth_ram0``, ``u_depth_ram1``
     - MY
     - east, the lanes
   * - 1
     - ``u_depth_ram2``, ``u_depth_ram3``
     - R0
     - west, the lanes
   * - 2, against column 1
     - ``u_tag_ram0``, ``u_tag_ram1`` (bank 0)
     - MY
     - east, the scanner
   * - 3, at the east edge
     - ``u_tag_ram2``, ``u_tag_ram3`` (bank 1)
     - R0
     - west, the scanner

The two logic channels split the 84.4 um of width left by the macros evenly,
42.2 um each. The west one holds the lanes and the depth control and the east
one the scanner and its bitmap. The band under the macros (about 40 um) holds
the command port and FIFO, the step unit, the MBIST engine, SIB and TDR.
Macros are placed only R0 or MY, on the placement grid.

Each column has a keep-out 3.888 um wide on its pin side and 1.08 um along its
south end. Global placement keeps logic out of it, and it is released before
hold repair. The macros need 50 ps of hold at every corner, and about five
buffers for each of a macro's 144 inputs (about 60 um2 at 60% density along a
33.6 um pin face) fit in 3.888 um.

Pins
~~~~

The unit's pins are on M5 on the south edge in the committed order of
``flow/hsr/pins.txt``, which ``flow/hsr/make_pins.tcl`` writes:

#. ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``test_mode``, ``scan_en``,
#. scan chains 0 to 15 (``scan_in``, ``scan_out`` by chain),
#. ``prim_valid``, ``prim_ready``, ``prim_data[0]`` to ``prim_data[319]``,
#. ``clk`` and ``rst_n`` at the centre of the edge,
#. the AXI read-address channel,
#. the R and dispatch controls, paired,
#. ``axi_rdata[i]`` and ``disp_data[i]`` interleaved bit by bit, so each R bit
   sits next to the dispatch bit that the same register stages pass it to,
#. scan chains 16 to 31.

The pipe's pins are on M5 on its south edge, in the order of
``flow/hsr_pipe/pins.txt``: the IJTAG input and controls at the west end, then
the command bus with ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` at the
centre of the edge, then the visible list and the IJTAG output at the east end.
Each scan chain's two pins sit at the middle of the quarter of the edge whose
flops it stitches.

Clocking
~~~~~~~~

The ``clk`` pin sits at the centre of the unit's south edge. The top's tree
feeds its own flops in the strip and the eight pipes' ``clk`` pins, and each
pipe's pin is fed early by the pipe's own insertion delay, so that top and pipe
flops see the clock within 100 ps of each other (the requirements' skew across
the hierarchy). Inside the pipe the macros' clock pins are taken off the tree
before clock tree synthesis and hung on the register tree afterwards, so the
macros are clocked with the flops around them. At the top, a clock gate with
at most 64 registers that spread more than 16 um along the strip is cloned by
place (one ICGx4 a 16 um group), and each clone drives its group of registers
without a tree of its own, since the distributor lays each entry's registers
out bit by bit along the command bus. A group whose slowest clock pin is over
40 ps at SS on the placement estimate is split like a leaf, and its far half
gets another clone. ``tck`` has a small tree of its own from its pin at the west end
and is not balanced against ``clk``.

The pipes' branch is a fixed structure rather than a tree that the builder
chooses. A root buffer at the middle of the four columns drives one buffer
midway between each pair of columns, each of those drives a buffer under each
of its two columns' ``clk`` pins. Each column buffer drives the leaf of its
south pipe, and each north pipe's leaf hangs on the half net above it, so a
south pipe's pin is four buffers from the branch root and a north pipe's
three. The leaves stand on the strip's top row. A north leaf's wire climbs
about 116 um on M7 over the south pipe, which the placement estimate puts 20
to 25 ps behind a south leaf of the same size; the column buffer's delay
that the north pipes skip makes up most of that, and the leaves' sizes the
rest.
Each leaf takes the size that brings its pipe's flops closest to the middle
of the top registers' arrivals at SS and FF. The size is chosen on the
placement estimate at the tree stage, again on the global routes, and once
more on the extracted wires in the ECO, where a leaf is changed only for a
gain of 3 ps or more. Whole delay buffers ahead of the branch root or the
register tree set the pipes' mean against the top's registers, and they are
common to all eight pipes.

The branch's root, half and column nets take a rule of double spacing on M4
to M7 at the layers' own width. The kit allows a wire on M4 and above only at
an odd multiple of the layer's minimum width, so the double width that the
rule once had on M6 and M7 broke the deck's width rule, and a wide piece on
M4 or M5 in a via stack broke the layers' rectangles-only rule. The global router keeps every clock net that drives no
register (the branch and the register tree's trunks) on M6 and M7. The
leaves, which end on register clock pins (the pipes' ``clk`` pins among them),
are routed as signals under the default rule: each column's two leaves start
beside the south pipe's pin row, where a wire under the wide rule does not
fit between the pipe's M4 and M5 pins.

The register tree is balanced in whole BUFx4 delay buffers, so that every
register comes within one buffer delay (30 to 55 ps at SS) of the latest,
and then each pure leaf's driver is resized towards one common target. A
size whose clock pin slew at SS is over 40 ps is never taken.

.. list-table:: Skew budget across the hierarchy (limit 100 ps, aim 85 ps)
   :header-rows: 1

   * - Part
     - Share
   * - Spread of the top's own registers
     - 30 ps
   * - Spread of the eight pipes' ``clk`` pin arrivals
     - 10 ps
   * - Spread inside one pipe (pipe sign-off)
     - 45 ps
   * - Offset between the top's registers and a pipe's flops, each way
     - within the above, as the ranges overlap

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The pipe's ``cmd_*`` and ``vis_*`` ports are registered on both sides of the
boundary, so each path across it is a register, a buffered wire and a register
in one cycle. The top's side is the long one, with up to about 350 um of wire
(section Unit outline). Each pipe port therefore gives 60%
of its clock's period to the outside and keeps 40% inside, measured from the mean
clock arrival.

.. list-table:: Pipe port budgets
   :header-rows: 1

   * - Ports
     - Modes
     - Outside the pipe
     - Inside the pipe
   * - ``cmd_valid``, ``cmd_data``, ``vis_credit``, ``rst_n`` in, and
       ``cmd_credit``, ``vis_valid``, ``vis_data`` out
     - func, capture, mbist
     - 600 ps
     - 370 ps after uncertainty, for a port flop and a buffer
   * - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - shift
     - 6 ns
     - 4 ns
   * - ``ijtag_*`` in, ``ijtag_so`` out
     - every mode
     - 12 ns
     - 8 ns

Inside the pipe a port path is one flop and a buffer, about 100 ps at the slow
corner, which leaves about 270 ps. The IJTAG hop from one pipe's output (which
leaves by 8 ns) to the next pipe's input (which may arrive at 12 ns) gives the
top 4 ns of wire. The lockup latch in the top opens at the falling edge, 5 ns
into the shift cycle, and the pipe's scan input may arrive at 6 ns, which leaves
the latch 1 ns. The minimum delay is 0 at every pipe port, so the pipe's own flow
fixes hold at its ports, and the flat timing of both levels checks it with the
real skew.

Scan, test and IJTAG ports are never registered, only buffered, because a
register there would move ``scan_en`` and the IJTAG controls a cycle late.

Power
-----

There is a single supply, VDD and VSS. The pipe's grid has M1 and M2
followpins and M5 and M6 straps at 5.4 um pitch, with its pins on M6, and M5
straps over each macro reach the macro's M4 rails. The top's grid has M1 and M2
followpins in the strip, M7 straps at 10.8 um crossing the pipes' M6 pins, and
1.6 um M8 and M9 straps with one of each net every 10 um. Bumps at 50 um pitch
cover the unit, VDD and VSS in a checkerboard. They are the top's power
sources, given as the bump pads' footprints on the M9 straps at the bump
positions and nowhere else. A checkerboard at 50 um pitch has one VDD bump in
each 5,000 um2. On the 507.06 x 253.53 um unit the array is 10 by 5, centred,
with 25 bumps of each net. ``flow/hsr/make_bumps.tcl`` writes the bump map and
the sign-off sources from it.

The M8 and M9 straps repeat every 10 um and the bumps every 50 um, so the
straps are laid out once against the bump array: every 20 um pad covers two
straps of each net, and the sources are the points of its own net's straps
under the pad. M8 and M9 are about 0.4 ohm a square, so a 1.6 um strap is
0.25 ohm/um. With one strap of each net every 10 um on both layers, each net
sees about 2.5 ohm a square on each layer and 1.25 ohm on the two together.
Spreading from a 20 um pad over the 40 um radius that a bump serves then costs
about I x 1.25 / 2 pi x (ln 4 + 0.5), or 0.38 ohm times the bump's current,
which is a third of what straps at 25 um would give.

IR drop
~~~~~~~

The requirement is 3% per rail at 1.25 times the power of the full-overdraw
workload. Static drop scales with current, so this is 3% / 1.25 = 2.4% at the
workload's own power, which is what sign-off measures. The drops of the two
levels add, because the pipe's drop is measured from its M6 pins and the top's
from the bumps to those pins, so the 2.4% is shared out:

.. list-table:: IR drop budget at workload power (0.7 V typical supply)
   :header-rows: 1

   * - Level
     - Share
     - mV
   * - ``hsr``, bumps to pipe pins
     - 2.0%
     - 14.0
   * - ``hsr_pipe``, pins to cells
     - 0.4%
     - 2.8
   * - Sum
     - 2.4%
     - 16.8

The sign-off tool's notes on this kit give a block's own drop near 0.2%, and
the pipe's grid settings estimate about 0.13%, so the pipe's 0.4% has room. The
top's share is the hard one. The macros alone put 96 mW on 25 VDD bumps,
3.8 mW (5.5 mA) a bump, and M9 is thin, which is why the sources are the pads'
footprints rather than points.

Macro power
~~~~~~~~~~~

Every macro counts 1.5 mW at 1 GHz, an estimate given by the requirements, and
that is its whole power: 12 mW a pipe and 96 mW for the unit. The platform's
Liberty adds 1.345 pJ on each edge of ``rclk`` and ``wclk``, 5.4 mW at 1 GHz,
which sign-off would count on top. The flow and sign-off therefore read a copy
of the macro Liberty made at build time without its power tables (timing
unchanged). Every figure that rests on the macro's typical-only view is an
estimate.

Power window
~~~~~~~~~~~~

Power is averaged over the workload's steady-state window only, from
``workload_start_ns`` to ``workload_end_ns``, which the workload run prints and
the locked limits name. The window holds at least 128 full-tile primitives,
which at 8 primitives a tile and eight pipes is two tiles a pipe, about 2.1 us.
Averaged over a whole run instead, reset, fill and drain would bring the power
down to about 79% of the full-overdraw figure, and a passing 2.4% would become
3.8% at 1.25 times the real power.

Verification
------------

The self-checking testbench ``hsr_tb`` drives the unit at its ports and
checks every beat and field against a reference model written from *HSR unit
interfaces*. The pipe is tested where it stands (``dut.u_pipe0``, all eight
copies checked). The bench also holds one pipe of its own (``single_pipe``),
which it drives directly and whose visible-list credits it returns in the cycle
of each entry, because in the unit the merge's credit round trip of about 7
cycles against 4 credits pauses a pipe's list.

.. list-table:: Bench runs (``+test=`` names)
   :header-rows: 1

   * - Run
     - Covers
   * - ``smoke``
     - A few tiles on every pipe.
   * - ``workload``
     - Full-overdraw workload, throughput goal and power window.
   * - ``random``
     - Random primitives, every compare function, interleaved tiles, CONFIG
       between tiles, pass-type 0.
   * - ``retest``
     - Same segment at distances 1, 2 and 3 within a tile and across a tile
       change, back-to-back short primitives, a visible-list tail from one
       pipe.
   * - ``backpressure``
     - Stalls on ``disp_ready`` and ``axi_arready``, gaps on ``axi_rvalid``.
   * - ``reset``
     - ``rst_n`` alone in mid-traffic and a transfer in the first cycle after.
   * - ``tap``
     - IDCODE, BYPASS, IR capture, STATUS, the IJTAG network flushed,
       ``trst_n`` alone in mid-traffic.
   * - ``mbist``
     - BIST on all 64 macros through the TAP, ``rst_n`` and ``trst_n`` alone
       during a run.
   * - ``mbist_fail``
     - One macro's model fails, and the pipe, macro and address are read back.
   * - ``limits``
     - 1,025th primitive, empty tile, extreme coefficients, AXI error, 4 KB
       boundary, unaligned base, unknown tile id, TILE_BEGIN for a live tile.
   * - ``tiles``
     - Tiles of unequal length, a reused tile id, a short tile after a long one
       with 100 cycles of read latency, ``scan_groups``, and ``scan_pairs``
       alongside.
   * - ``scan_pairs``
     - On ``single_pipe``: visible sets across the 64-index groups ({63, 64},
       one index in each group, a lone index before a group whose indices sit
       side by side such as {63, 64, 65}, every index, an empty tile and
       others), each in ceil(v / 2) entries on consecutive cycles with two
       indices in every entry but the last.
   * - ``scan_groups``
     - On the unit, in rounds of eight live tiles that give every pipe every
       set. Sparse sets hold one index in each group (offset 1 or 63 in all 16
       groups, varying offsets, every other group). Clustered sets lie across
       a group boundary ({63, 64, 65}, {1, 64, 65, 66}, {63, 100, 101},
       {0, 1, 2, 64, 65} and {127, 128, 191, 192}).

The project's own scripts add a scan shift simulation through every chain of
the final netlist, a four-state reset simulation in Icarus, flat timing of both
levels, chain balance and lockup latches, skew across the hierarchy, SLVT share,
utilization, and the floorplan check of pin sides and order, macro orientation,
keep-outs and routing layers.

Measured and open figures
-------------------------

The measured figures come from the runs in the run records, of commit 2f20916
unless stated. Timing there rests on the typical-only SRAM view and ideal
clocks, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured, or the run that will give it
   * - Pipe cells and flops
     - 26,000, about 2,900
     - 37,171 and 5,122 (sign-off of ``pipe_route_8``, 8ee372b); 35,842 at
       the first synthesis
   * - Top cells and flops
     - 16,000, about 7,100
     - 18,990 and 6,407 (top synthesis)
   * - Pipe outline, frozen
     - 117.828 x 109.200 um
     - 55.65% utilization (CI floorplan check of 5325e54)
   * - Unit outline
     - 2:1
     - 507.06 x 253.53 um (top floorplan)
   * - Utilization at start
     - 54% at both levels
     - 55.65% pipe (5325e54), 54.75% top (floorplan checks on the placed
       databases)
   * - Strip track use at the worst cut
     - 62%
     - the top's global route overflow, still open
   * - Per-tile overhead t
     - 2 cycles
     - 128.25 cycles a full-tile primitive (``workload``), which is 2 cycles a
       tile of 8
   * - Pipe chain lengths
     - within 1%
     - 1,274 to 1,275 flops (pipe scan stitch of 5325e54)
   * - Unit chain lengths
     - about 1,470 a unit chain, within 1%
     - the project's chain script, still open
   * - IR drop
     - within 2.0% top, 0.4% pipe
     - sign-off ir at both levels, still open
   * - Power in the window
     - macros 96 mW (estimate), the rest to be measured
     - sign-off power on the final netlists, still open
