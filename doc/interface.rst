HSR unit interfaces
===================

The unit takes a stream of primitive packets from setup, reads the parameter
records of the visible primitives over an AXI4 read master, and sends them to
shader dispatch as a stream of 256-bit beats. An IEEE 1149.1 TAP and 32 scan
chains give test access. Inside, eight ``hsr_pipe`` partitions talk to the top
over a command bus and a visible-list port each. Bit 0 is the least significant
bit of every field. All ``clk``-domain ports are sampled on the rising edge of
``clk``, and a transfer on a valid/ready interface happens at an edge where both
are 1.

Unit ports
----------

Every signal pin of ``hsr`` is on its south edge. Constant outputs are listed
with their value.

.. list-table:: Clock and reset
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - 1
     - Core reset and AXI ARESETn, active low, asynchronous to ``clk``. It must
       be held low for at least 4 ``clk`` cycles.

.. list-table:: Primitive stream
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``prim_valid``
     - in
     - 1
     - A packet is offered.
   * - ``prim_ready``
     - out
     - 1
     - The unit takes the packet at this edge if ``prim_valid`` is 1.
   * - ``prim_data``
     - in
     - 320
     - The packet (section Primitive stream packets).

.. list-table:: AXI4 read master
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arid``
     - out
     - 4
     - Constant 0.
   * - ``axi_araddr``
     - out
     - 40
     - Byte address of the record (section Fetch).
   * - ``axi_arlen``
     - out
     - 8
     - stride / 32 - 1 (0, 1, 3 or 7); bits 7:3 are tied to 0.
   * - ``axi_arsize``
     - out
     - 3
     - Constant 3'd5 (32 bytes a beat).
   * - ``axi_arburst``
     - out
     - 2
     - Constant 2'b01 (INCR).
   * - ``axi_arlock``
     - out
     - 1
     - Constant 0.
   * - ``axi_arcache``
     - out
     - 4
     - Constant 4'b0011 (normal, non-cacheable, bufferable).
   * - ``axi_arprot``
     - out
     - 3
     - Constant 3'b000.
   * - ``axi_arqos``
     - out
     - 4
     - Constant 0.
   * - ``axi_arvalid``
     - out
     - 1
     - Read address valid.
   * - ``axi_arready``
     - in
     - 1
     - Read address ready.
   * - ``axi_rid``
     - in
     - 4
     - Not used. All reads have ID 0, so data returns in order.
   * - ``axi_rdata``
     - in
     - 256
     - Read data.
   * - ``axi_rresp``
     - in
     - 2
     - Read response. Any value other than OKAY (0) marks the beat as an error.
   * - ``axi_rlast``
     - in
     - 1
     - Last beat of the burst. It must be on beat ``axi_arlen``, as AXI
       requires, because the unit ends each burst on it.
   * - ``axi_rvalid``
     - in
     - 1
     - Read data valid.
   * - ``axi_rready``
     - out
     - 1
     - Read data ready.

.. list-table:: Dispatch
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``disp_valid``
     - out
     - 1
     - A beat is offered.
   * - ``disp_ready``
     - in
     - 1
     - Dispatch takes the beat at this edge if ``disp_valid`` is 1.
   * - ``disp_data``
     - out
     - 256
     - The R beat as received. 0 on an empty-tile beat.
   * - ``disp_last``
     - out
     - 1
     - Last beat of this index's record.
   * - ``disp_end``
     - out
     - 1
     - Last beat of the tile.
   * - ``disp_empty``
     - out
     - 1
     - The tile had no visible primitive. Set only on the tile's one beat.
   * - ``disp_tile``
     - out
     - 16
     - Tile id.
   * - ``disp_index``
     - out
     - 10
     - Primitive index within the tile. 0 on an empty-tile beat.
   * - ``disp_error``
     - out
     - 1
     - The R beat's response was not OKAY.

.. list-table:: Test access
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - Description
   * - ``tck``
     - in
     - 1
     - Test clock, up to 50 MHz, asynchronous to ``clk``.
   * - ``tms``
     - in
     - 1
     - Test mode select, sampled on the rising edge of ``tck``.
   * - ``tdi``
     - in
     - 1
     - Test data in, sampled on the rising edge of ``tck``.
   * - ``tdo``
     - out
     - 1
     - Test data out, changes on the falling edge of ``tck``.
   * - ``trst_n``
     - in
     - 1
     - TAP reset, active low, asynchronous.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in function.
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. Bypasses the reset synchronizer. 0 in function.
   * - ``scan_in``
     - in
     - 32
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 32
     - Scan chain outputs. In RTL they are tied to the pipes' ``scan_out``, which
       are 0 until the chains are stitched.

Handshakes
~~~~~~~~~~

On every output valid/ready pair of the unit (``axi_arvalid``, ``disp_valid``)
a valid that is 1 stays 1, with its data unchanged, until the transfer, except
that ``rst_n`` takes it low at once (section Resets). The unit does not rely
on the same rule at its inputs. It takes whatever is on ``prim_data`` and
``axi_rdata`` at the edge of a transfer.

Primitive stream packets
------------------------

Bits 1:0 of ``prim_data`` give the packet's kind. Bits that no field of the
kind names are ignored, and so are bits 319:285 of every kind.

.. list-table:: Packet kinds
   :header-rows: 1

   * - ``prim_data[1:0]``
     - Kind
   * - 0
     - CONFIG
   * - 1
     - TILE_BEGIN
   * - 2
     - PRIM
   * - 3
     - TILE_END

.. list-table:: CONFIG
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``cmp_func``
     - 4:2
     - Compare function (table below).
   * - ``param_base``
     - 44:5
     - 40-bit byte address of record 0. Bits 7:0 of it (``prim_data[12:5]``)
       must be 0.
   * - ``stride_code``
     - 46:45
     - Record size and stride: 0 is 32 B, 1 is 64 B, 2 is 128 B, 3 is 256 B.
   * - ``clear_depth``
     - 78:47
     - Depth of a pixel that no primitive has written in the tile.

.. list-table:: TILE_BEGIN
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``tile_id``
     - 17:2
     - Tile id.
   * - ``first_record``
     - 41:18
     - Record number of the tile's index 0.

.. list-table:: TILE_END
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``tile_id``
     - 17:2
     - Tile id.

.. list-table:: PRIM
   :header-rows: 1

   * - Field
     - Bits
     - Type
   * - ``tile_id``
     - 17:2
     - unsigned
   * - ``a0``, ``b0``, ``c0`` (edge 0)
     - 33:18, 49:34, 73:50
     - 16, 16 and 24-bit signed
   * - ``a1``, ``b1``, ``c1`` (edge 1)
     - 89:74, 105:90, 129:106
     - 16, 16 and 24-bit signed
   * - ``a2``, ``b2``, ``c2`` (edge 2)
     - 145:130, 161:146, 185:162
     - 16, 16 and 24-bit signed
   * - ``zc``
     - 217:186
     - 32-bit unsigned
   * - ``za``, ``zb``
     - 241:218, 265:242
     - 24-bit signed
   * - ``row_min``, ``row_max``
     - 270:266, 275:271
     - rows 0 to 31
   * - ``col_min``, ``col_max``
     - 277:276, 279:278
     - segment columns 0 to 3 (pixels 8c to 8c + 7)
   * - ``pass_type``
     - 284:280
     - carried to the tag and to nothing else

.. list-table:: Compare functions (GL order)
   :header-rows: 1

   * - ``cmp_func``
     - Name
     - Pixel passes when
   * - 0
     - NEVER
     - never
   * - 1
     - LESS
     - Z < Zbuf
   * - 2
     - EQUAL
     - Z = Zbuf
   * - 3
     - LEQUAL
     - Z <= Zbuf
   * - 4
     - GREATER
     - Z > Zbuf
   * - 5
     - NOTEQUAL
     - Z != Zbuf
   * - 6
     - GEQUAL
     - Z >= Zbuf
   * - 7
     - ALWAYS
     - always

Configuration
~~~~~~~~~~~~~

A CONFIG applies to the packets after it in the stream and to none before it.
The compare function is sampled by each PRIM. The parameter base, stride and
clear depth are sampled by each TILE_BEGIN and stay with that tile until its
last record has been fetched, so a later CONFIG never changes a tile already
begun.

.. list-table:: Configuration after ``rst_n``
   :header-rows: 1

   * - Field
     - Reset value
   * - ``cmp_func``
     - 1 (LESS)
   * - ``param_base``
     - 0
   * - ``stride_code``
     - 0 (32 B)
   * - ``clear_depth``
     - 32'hFFFF_FFFF

A CONFIG whose ``param_base[7:0]`` is not 0 is dropped whole, so none of its
four fields takes effect, and it sets sticky bit 3.

Pixel arithmetic
----------------

The reference model and the RTL agree bit for bit on these rules.

* Pixels are tile-local. x = 0 to 31 is the column and y = 0 to 31 the row.
  Segment s = 4y + c holds pixels x = 8c to 8c + 7 of row y, with c = x / 8.
* E_i(x, y) = A_i x + B_i y + C_i, exactly (27-bit signed is enough). The pixel
  is inside when E_0 >= 0, E_1 >= 0 and E_2 >= 0. Setup biases C for the tie
  rule.
* Z(x, y) = Zc + Za x + Zb y, computed exactly (36-bit signed is enough), then
  saturated to [0, 2^32 - 1].
* pass = cmp_func(Z, Zbuf) on unsigned 32-bit values.
* A pixel wins when it is inside, passes, and lies in the bounding box (rows
  ``row_min`` to ``row_max``, segment columns ``col_min`` to ``col_max``). A box
  with ``row_min`` > ``row_max`` or ``col_min`` > ``col_max`` covers nothing.
* On a win Zbuf = Z and tag = {covered = 1, ``pass_type``, index}. Otherwise the
  pixel keeps its depth and tag.
* A pixel not yet written in the tile reads as Zbuf = the tile's
  ``clear_depth`` and tag = 0.
* At the end of the tile the visible set is every index that appears in a tag
  with covered = 1. It is sent in ascending order.

Primitives of one tile take effect in stream order. The order in which a
primitive's segments are walked is not visible at the ports.

Primitive index
~~~~~~~~~~~~~~~

A PRIM's index is the number of PRIMs accepted for its tile before it, so the
first is 0 and the 1,024th is 1,023. PRIMs that are dropped (section Stream
errors) take no index. A PRIM with an empty bounding box takes an index like any
other.

Stream errors
~~~~~~~~~~~~~

No error stops the stream. The packet is dropped, a sticky bit is set, and the
unit goes on with the next packet.

.. list-table::
   :header-rows: 1

   * - Case
     - Action
     - Sticky bit
   * - PRIM after its tile's 1,024th PRIM
     - PRIM dropped. The tile goes on and ends normally.
     - 0
   * - PRIM or TILE_END whose tile id is not live
     - Packet dropped.
     - 1
   * - TILE_BEGIN whose tile id is live
     - Packet dropped. The live tile goes on unchanged.
     - 2
   * - CONFIG with ``param_base[7:0]`` not 0
     - CONFIG dropped whole.
     - 3
   * - R beat with a response other than OKAY
     - The beat is dispatched with ``disp_error`` = 1.
     - 4

A tile is live from its TILE_BEGIN to its TILE_END. The sticky bits are read
through the TAP (instruction STATUS) and are cleared only by ``rst_n``.

Setup must not have more than eight tiles live at once. A ninth TILE_BEGIN
waits for a free pipe with ``prim_ready`` low, and since the TILE_END that would
free one is behind it in the stream, the stream then stops until ``rst_n``.

Fetch and dispatch
------------------

Each visible index of a tile becomes one AXI INCR burst:

* ``axi_araddr`` = ``param_base`` + (``first_record`` + index) x stride, 40
  bits, modulo 2^40,
* ``axi_arlen`` = stride / 32 - 1, ``axi_arsize`` = 5, ``axi_arid`` = 0.

The base is 256-byte aligned and the stride at most 256 bytes, so every burst
starts on a multiple of its own length and never crosses a 4 KB boundary. At
most 16 bursts are outstanding. All reads have one ID, so data returns in order,
and the unit labels each returning beat from its own tracker of outstanding
bursts, moving to the next burst after a beat with ``axi_rlast`` = 1.
``axi_rid`` is not used.

Every R beat goes to dispatch, in the order received, as one dispatch beat:

.. list-table:: Dispatch beat
   :header-rows: 1

   * - Field
     - Value
   * - ``disp_data``
     - ``axi_rdata`` of the beat.
   * - ``disp_tile``, ``disp_index``
     - Tile id and index of the burst.
   * - ``disp_last``
     - ``axi_rlast`` of the beat, which is 1 on the burst's last beat.
   * - ``disp_end``
     - 1 on the last beat of the tile's last burst.
   * - ``disp_empty``
     - 0.
   * - ``disp_error``
     - 1 when ``axi_rresp`` of the beat is not OKAY.

A tile with no visible primitive issues no read. It gives one dispatch beat of
its own, in order with the data beats, with ``disp_data`` = 0,
``disp_index`` = 0, ``disp_last`` = ``disp_end`` = ``disp_empty`` = 1 and
``disp_error`` = 0.

Dispatch order
~~~~~~~~~~~~~~

* Within a tile, records are dispatched in ascending index, each record's beats
  in address order, and the tile's ``disp_end`` beat is its last.
* Two passes of one tile id (section Where requests meet) are dispatched
  whole and in stream order.
* Between different tiles the order is free. Beats of tiles on different pipes
  interleave, at the granularity of records.

Pipe ports
----------

``hsr_pipe`` is a hardened partition. Its ``cmd_*``, ``cmd_credit``,
``vis_*`` and ``vis_credit`` ports are registered right at the port inside the
pipe and again in the top. Scan, test and IJTAG ports are buffered only.

.. list-table:: ``hsr_pipe`` ports
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized and registered in
       the top. ``cmd_valid`` is sampled from the first rising edge of ``clk``
       at which ``rst_n`` is 1.
   * - ``cmd_valid``
     - in
     - 1
     - A command this cycle. At most one a cycle.
   * - ``cmd_data``
     - in
     - 282
     - The command (section Command bus).
   * - ``cmd_credit``
     - out
     - 1
     - One-cycle pulse for each command popped from the pipe's command FIFO.
   * - ``vis_valid``
     - out
     - 1
     - A visible-list entry this cycle. At most one a cycle.
   * - ``vis_data``
     - out
     - 23
     - The entry (section Visible list).
   * - ``vis_credit``
     - in
     - 1
     - One-cycle pulse for each entry popped from the top's FIFO of this pipe.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the unit.
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs. Unread in RTL.
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs. Tied to 0 in RTL.
   * - ``tck``
     - in
     - 1
     - Test clock.
   * - ``ijtag_reset_n``
     - in
     - 1
     - Network reset (``trst_n`` or Test-Logic-Reset), active low,
       asynchronous.
   * - ``ijtag_sel``
     - in
     - 1
     - The TAP's instruction is IJTAG_ACCESS.
   * - ``ijtag_ce``, ``ijtag_se``, ``ijtag_ue``
     - in
     - 1
     - Each is 1 while the TAP is in its state (Capture-DR, Shift-DR,
       Update-DR) and ``ijtag_sel`` is 1. The pipe acts on each rising edge of
       ``tck`` in that state.
   * - ``ijtag_si``
     - in
     - 1
     - Network data in.
   * - ``ijtag_so``
     - out
     - 1
     - Network data out. It changes after the rising edge of ``tck`` at which
       the pipe acts.

The pipe has one parameter, ``LANES`` (default 8, also 4), which is never
overridden at the instance.

Command bus
~~~~~~~~~~~

The distributor drives one shared ``cmd_data`` bus and a ``cmd_valid`` for each
pipe. Bits 1:0 give the command's kind: 1 TILE_BEGIN, 2 PRIM, 3 TILE_END.

.. list-table:: PRIM command
   :header-rows: 1

   * - Field
     - Bits
   * - ``kind``
     - 1:0
   * - ``index``
     - 11:2
   * - ``cmp_func``
     - 14:12
   * - ``a0``, ``b0``, ``c0``
     - 30:15, 46:31, 70:47
   * - ``a1``, ``b1``, ``c1``
     - 86:71, 102:87, 126:103
   * - ``a2``, ``b2``, ``c2``
     - 142:127, 158:143, 182:159
   * - ``zc``
     - 214:183
   * - ``za``, ``zb``
     - 238:215, 262:239
   * - ``row_min``, ``row_max``
     - 267:263, 272:268
   * - ``col_min``, ``col_max``
     - 274:273, 276:275
   * - ``pass_type``
     - 281:277

A TILE_BEGIN command carries the tile's ``clear_depth`` in bits 33:2. Of a
TILE_END command the pipe reads only the kind. The pipe needs no tile id, since
its tiles come in order.

Command credits
~~~~~~~~~~~~~~~

The distributor starts with 4 credits for each pipe, spends one for each
command sent to that pipe, and gets one back for each ``cmd_credit`` pulse that
reaches it. It sends a command only while it holds a credit for the pipe, so the
pipe's four-entry FIFO never overflows. The pipe pops its FIFO whenever the step
unit's next-command register can take the head, except that a TILE_BEGIN is
popped only once one of the pipe's two tag banks is free.

Visible list
~~~~~~~~~~~~

.. list-table:: Visible-list entry, ``vis_data[22:0]``
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``index0``
     - 9:0
     - The lower index, first in order.
   * - ``index1``
     - 19:10
     - The higher index.
   * - ``count``
     - 21:20
     - Valid indices, 0, 1 or 2. With 1, only ``index0`` is valid.
   * - ``last``
     - 22
     - End of tile. The entry carries the tile's last 0 to 2 indices.

Entries of one tile carry its visible indices in ascending order, and its
last entry has ``last`` = 1. An empty tile gives one entry with ``last`` = 1 and
``count`` = 0. The pipe puts the last indices of a non-empty tile in its
``last`` entry, but the top also accepts a ``last`` entry with ``count`` = 0
after entries of indices. The pipe starts with 4 credits and the top returns one
with a ``vis_credit`` pulse for each entry it pops, as on the command side.

Test access
-----------

The TAP follows IEEE 1149.1 (16-state controller, ``trst_n`` asynchronous). It
has no boundary register, because the unit is embedded, so EXTEST and
SAMPLE/PRELOAD are not provided and their codes decode as BYPASS.

.. list-table:: Instructions (IR 4 bits, shifted in bit 0 first)
   :header-rows: 1

   * - Code
     - Instruction
     - Data register, length
   * - 4'h1
     - IDCODE (the IR's reset value)
     - IDCODE, 32
   * - 4'h2
     - IJTAG_ACCESS
     - The 1687 network, 8 to 120
   * - 4'h3
     - STATUS
     - STATUS, 8
   * - 4'hF and every other code
     - BYPASS
     - BYPASS, 1

The IR captures 4'b0001 in Capture-IR. The IR and every update stage of the
network load on the rising edge of ``tck`` that leaves Update-IR or Update-DR.
``tdo`` is driven 0 outside Shift-IR and Shift-DR, never left floating.

.. list-table:: IDCODE register, 32'h1A5E_0A6F
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - 4'h1
   * - 27:12
     - Part number
     - 16'hA5E0
   * - 11:1
     - Manufacturer
     - 11'h537
   * - 0
     - Fixed
     - 1

BYPASS captures 0.

.. list-table:: STATUS register
   :header-rows: 1

   * - Bit
     - Sticky flag
   * - 0
     - A PRIM was dropped after its tile's 1,024th.
   * - 1
     - A PRIM or TILE_END had an unknown tile id.
   * - 2
     - A TILE_BEGIN came for a live tile.
   * - 3
     - A CONFIG had an unaligned parameter base.
   * - 4
     - An R beat had a response other than OKAY.
   * - 7:5
     - 0

The sticky bits are registered on ``clk`` and captured through a two-flop
synchronizer on TCK. A bit is set at most 20 ``clk`` cycles after the packet or
R beat that causes it is taken, unless transfers ahead of it are held. It shows
in every Capture-DR at least four TCK rising edges after it was set, and an
earlier capture may or may not show it.

IEEE 1687 network
~~~~~~~~~~~~~~~~~

Under IJTAG_ACCESS the path from TDI to TDO runs through the eight pipes in
order: TDI, ``u_pipe0`` ... ``u_pipe7``, TDO. Each pipe contributes its
segment-insertion bit (SIB), and when the SIB is open, its 14-bit MBIST TDR
ahead of it (on the TDI side). All SIBs are closed after ``trst_n`` or
Test-Logic-Reset, so the path is 8 bits long, and with all open it is
8 x (14 + 1) = 120 bits.

.. list-table:: SIB of one pipe
   :header-rows: 1

   * - Phase
     - Action
   * - Capture-DR
     - The SIB bit captures its own open state (1 when open).
   * - Shift-DR
     - The SIB bit shifts from the pipe's TDR when open, from the previous
       pipe (or TDI) when closed.
   * - Update-DR
     - The open state takes the SIB bit. A 1 opens the SIB for the next scan.

.. list-table:: MBIST TDR of one pipe (bit 0 nearest the SIB bit)
   :header-rows: 1

   * - Bits
     - Capture-DR
     - Update-DR
   * - 0
     - ``start``: the value last written
     - ``start``. A write that takes it from 0 to 1 starts a run.
   * - 1
     - ``busy``: a run has been asked for or is running
     - ignored
   * - 2
     - ``done``: the last run has finished
     - ignored
   * - 3
     - ``fail``: the last run found a fault (0 unless ``done``)
     - ignored
   * - 6:4
     - ``fail_macro``: BIST number of the first failing macro (0 unless
       ``fail``)
     - ignored
   * - 13:7
     - ``fail_addr``: its address (0 unless ``fail``)
     - ignored

A run tests the pipe's eight macros in parallel on both ports (March C-
and a masked-write element, 1,792 operations) and ends 1,795 ``clk`` cycles
after the start reaches the engine. The BIST numbers are 0 to 3 for
``u_depth_ram0`` to ``u_depth_ram3`` and 4 to 7 for ``u_tag_ram0`` to
``u_tag_ram3``. The first failure is the earliest failing read, and among
macros failing in the same cycle the lowest number. A run takes both ports of
all eight macros of its pipe until it ends, so it must be started only while the
unit is idle (no tile begun and not yet dispatched). Traffic can resume after
the run without a reset, because a tile reads its clear depth wherever it has
not yet written.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

Edges are counted from the first rising edge of ``clk`` at which ``rst_n`` is
low (edge A), and from the first at which it is high again (edge B).

.. list-table:: Assertion
   :header-rows: 1

   * - When
     - What happens
   * - Before edge A
     - ``prim_ready``, ``axi_arvalid``, ``axi_rready`` and ``disp_valid`` go low
       as soon as ``rst_n`` falls (an AND with the raw reset, within the same
       cycle). No transfer happens on these interfaces from edge A on.
   * - Edge A + 1
     - The synchronized reset is asserted.
   * - Edge A + 2
     - Every top control flop is reset. The pipes' ``rst_n`` goes low.
   * - Edge A + 3
     - Every pipe flop is reset.

.. list-table:: Release
   :header-rows: 1

   * - When
     - What happens
   * - Edge B + 1
     - The synchronized reset is released.
   * - Edge B + 2
     - Top flops take their first values out of reset. ``prim_ready`` and
       ``axi_rready`` go high after this edge. The pipes' ``rst_n`` goes high.
   * - Edge B + 3
     - The first packet can be taken on the primitive stream, and the first R
       beat on the read-data channel. Pipe flops take their first values out of
       reset.

With ``test_mode`` at 1 every step comes two edges earlier, so the first
transfer is at edge B + 1. If ``rst_n`` changes close to an edge, the
synchronizer may see it one edge later, and every step above then moves by one
edge.

Packets, beats and visible entries in flight at reset are lost, so setup and
the fabric must be reset together with the unit. The fabric's reset is the same
signal, so no R beat of an earlier read returns after it. ``axi_arvalid`` and
``disp_valid`` rise only for new work. The configuration goes back to its reset
values and the sticky bits clear. A BIST run in progress is aborted, the
results of a finished run are cleared, and no run starts after the reset
(section MBIST and the resets). The TAP and the 1687 network keep their state.

``trst_n`` alone
~~~~~~~~~~~~~~~~

``trst_n`` low puts the TAP in Test-Logic-Reset and drives ``tdo`` to 0 at
once, loads IDCODE into the IR, closes every SIB and clears every TDR,
``start`` included. Nothing in the ``clk`` domain changes: traffic goes on
undisturbed, and the sticky bits keep their values. After ``trst_n`` rises the
TAP stays in Test-Logic-Reset while ``tms`` is 1 and leaves it on the first
rising edge of ``tck`` with ``tms`` = 0.
Holding ``tms`` at 1 for five rising edges of ``tck`` has the same effect as
``trst_n``.

MBIST and the resets
~~~~~~~~~~~~~~~~~~~~

* ``rst_n`` resets the engine, so a run in progress is aborted, and ``busy``,
  ``done`` and the results read 0 afterwards, whether a run was going or had
  finished. ``start`` still reads 1, and no run starts when the reset ends. A
  new run needs ``start`` written 0 and then 1.
* A ``start`` written from 0 to 1 while ``rst_n`` is low starts nothing.
  ``busy`` and ``done`` read 0 in every Capture-DR at least four TCK rising
  edges after its Update-DR.
* ``trst_n`` during a run leaves the engine running. ``start`` clears, which
  starts nothing, and the run finishes normally. Its result can be read once the
  SIB is opened again.

Where requests meet
-------------------

Each case below is where two requests can meet on one address or resource. The
outcome is defined unless the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One segment tested again at distance 1, 2 or 3 cycles in one pipe
     - Defined. Each primitive sees the depth that the primitives before it in
       its tile left, exactly as if they were processed one at a time. Distance
       counts the cycles between the two segments' reads, so two one-segment
       primitives queued back to back meet at distance 1.
   * - One segment tested by the last primitive of a tile and the first of the
       next tile on the same pipe, at any distance
     - Defined. The new tile reads its clear depth and never the old tile's
       values.
   * - A tile's tag bank being scanned while the pipe's next tile is tested
     - No conflict. The next tile uses the other bank. A third tile's
       TILE_BEGIN waits in the pipe until the scan has finished and the bank is
       freed, holding its command FIFO and in time the stream.
   * - CONFIG between the packets of interleaved tiles
     - Defined by stream order. A PRIM after the CONFIG uses its compare
       function whatever its tile. A tile begun before the CONFIG keeps the
       old base, stride and clear depth, and one begun after it takes the new.
   * - Visible lists of several pipes ready at once
     - Round-robin: the lowest waiting pipe above the one granted last, wrapping
       round, one entry (up to two indices) a grant. The order between pipes is
       free. A pipe's own entries keep their order.
   * - ``disp_ready`` held low while beats return
     - Nothing is lost. ``disp_valid`` and its beat hold, and the unit holds
       up to four R beats that dispatch has not taken and then lowers
       ``axi_rready``. It goes on issuing addresses while its 16-entry tracker
       has room. The tracker holds each burst until its last beat has left the
       R input register, and each empty-tile beat, so fewer than 16 bursts may
       be outstanding on the bus.
   * - A TILE_BEGIN whose tile id has ended but is still being fetched
     - The TILE_BEGIN is accepted and waits in the distributor until the
       earlier pass's end beat has entered the dispatch register. The stream
       stops behind it: at most two later packets are accepted, and then
       ``prim_ready`` stays low until the TILE_BEGIN moves on. Both
       passes are dispatched whole, the earlier first, each with its own base
       and first record.
   * - A TILE_BEGIN whose tile id is live
     - Dropped, sticky bit 2.
   * - The 1,025th PRIM of a tile
     - Dropped with every later PRIM of the tile, sticky bit 0. Indices 0 to
       1,023 stand.
   * - A PRIM or TILE_END after its tile's TILE_END
     - Dropped as an unknown tile id, sticky bit 1.
   * - An R beat with an error response
     - Dispatched like any other beat, in order, with ``disp_error`` = 1, and
       sticky bit 4 set. Nothing is retried and the tile goes on.
   * - A short tile after a long one on the same pipe, with reads outstanding
     - Defined. Every burst is labelled with its own tile, index and end flag
       when its address is formed, and the fetcher moves to the pipe's next
       context as soon as the tile's last index has taken its address, not when
       data returns.
   * - A sticky bit set in the same cycle as a STATUS capture
     - Order free. The bit shows in that capture or in any later one.
   * - ``start`` written while a run is going
     - Ignored. A new run needs ``start`` written 0 and then 1 after ``done``.
