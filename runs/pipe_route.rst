Pipe clock tree and routing
===========================

The placed pipe was taken through the back-end stages for the first time:
clock tree and timing repair (``make pipe-cts``), global route with repair on
its parasitics (``make pipe-groute``), detailed route (``make pipe-route``),
fill, extraction and GDS (``make pipe-final``), and the hand-off views from
the final database (``make pipe-views``). Repair loads the SS and FF views in
one session, so setup is repaired at SS and hold at FF. Every OpenROAD
session ran with 6 threads (``THREADS=6``). Three passes were run on the
working tree after 49957e1, and a fourth after e05e513:

* ``pipe_route_1`` started from a placement made with 8 threads and stopped
  in detailed routing (DRT-0255).
* ``pipe_route_2`` started from a new floorplan and went through GDS, the
  views and the full sign-off run.
* ``pipe_route_3`` started from a second floorplan, with the macro clock
  buffers moved and more hold margin at global route.
* ``pipe_route_4`` reran ``pipe_route_3`` from global route on the same
  clock tree, with hold repaired to 16 ps and the setup paths recovered
  after extraction, and is the current database (last section).

.. image:: img/hsr_pipe_route.png
   :width: 400

The picture is the pipe's final database of ``top_route_10`` (the pipe of
a4131bf, with ``pipe_route_6``'s figures), drawn by
``flow/scripts/top_image.tcl`` without the power grid, fill and taps: the
eight register file macros as outlines and the signal wires by layer.

Macro clock pins
----------------

The tree builder puts the macros' clock pins on a tree of their own, so they
are taken off ``clk`` before clock tree synthesis and hung on the register
tree afterwards. Hung directly on the nearest leaf, they arrived 50 to 120 ps
after the flops, because the two clock pins of a macro load 50 fF (the
Liberty file states 0.025 pF each), as much as a hundred flops. Each macro now
gets a BUFx12 of its own beside its pins, fed from the net two levels above
the nearest free-running leaf, since with that load the buffer takes about as
long as a leaf buffer and the buffer above it. Arrivals at SS, with placement
parasitics and the M5 clock wire model, on the same tree:

.. list-table::
   :header-rows: 1

   * - Macro clock feed
     - Macro arrival (ps)
     - Register arrival (ps)
   * - Nearest free-running leaf
     - 330 to 401
     - 263 to 318
   * - Own BUFx12, from the net above the leaf
     - 323 to 358
     - 263 to 306
   * - Own BUFx12, from the net two levels above
     - 287 to 312
     - 263 to 306

``-balance_levels`` changed nothing. The gated trees behind the eight clock
gates arrive 263 to 292 ps and the free-running tree 266 to 306 ps, so a
good part of the loss from placement to the tree is skew between them and
the 5% derate on some 260 ps of insertion. Setup is therefore repaired to a
10 ps margin.

Macro pins off the M4 tracks
----------------------------

``pipe_route_1`` stopped six minutes into detailed routing::

  [ERROR DRT-0255] Maze Route cannot find path of net u_collar3.rdata\[0\] in
  worker of routeBox ( 47880 39900 ) ( 51870 43890 ).
  Failed to find a path between pin u_tag_ram1.u_macro/rdata_out[3] ...

All ten failures were on pins of two of the south macros. The floorplan put the
south macros on the row grid at y = 41.85 um, 33.75 um below the north ones,
which is not a whole number of M4 pitches (0.048 um), so their pins sat 6 nm
off the M4 tracks while those of the north macros lie on them. A scratch
route of the same database with the four south macros raised by 6 nm passed
the point of failure without an error. The floorplan now places the south
macros a whole number of M4 pitches below the north ones.

The sign-off run of ``pipe_route_2`` then found four shorts between VDD and
the south macros' M2 obstruction at y = 41.858 um. The followpins on the
row boundary at 41.85 um run on beneath the macro and reach 9 nm above it,
which the first floorplan overlapped as well. The south macros now also clear
the rail: they stand at y = 41.904 um, 0.096 um below the north macros, with
their pins on the M4 tracks.

IR drop at the macro clock buffers
----------------------------------

The same run measured 0.52% drop on VDD and 0.47% on VSS against the 0.4%
limit, both at the macro clock buffers beside tag banks 0 and 1::

  fail drop/VDD: 0.51914 % (at most 0.4), 3.63 mV at clkbuf_macro_44715 (68.202, 107.73)
  fail drop/VSS: 0.46971 % (at most 0.4), 3.29 mV at clkbuf_macro_54716 (68.202, 73.98)

Those buffers stood right at the pin edge, 2.7 um from the nearest M5 strap,
and drew their current along bare M2 rails. Each macro buffer now stands on
the nearest core M5 strap in the pin keep-out.

Hold margin
-----------

``pipe_route_2`` left 0.7 ps of hold at FF after extraction, where global
route had estimated 4.3 ps. A scripted hold ECO on its routed database added
40 buffers, but the detailed router's repair passes over the whole block took
about 12 minutes each under the machine's load and it was stopped. Global
route now repairs hold to 10 ps, to keep 5 ps after extraction.

Results
-------

Flow figures are from the stage logs (SS and FF loaded together), and
the last rows from the full sign-off run of each pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe_route_2
     - pipe_route_3
   * - Placed setup WNS, ideal clocks (ps)
     - +41.4
     - +26.2
   * - Setup WNS after the tree, before repair (ps)
     - -13.9
     - -60.3
   * - Hold buffers at the tree / at global route
     - 2,457 / 98
     - 2,480 / 665
   * - Global route, after repair: overflow, setup, hold (ps)
     - 0, +10.7, +4.3
     - 0, +18.1, +9.6
   * - Detailed-route violations by iteration
     - 18,322, 4,380, 3,973, 172, 5, 0
     - 18,848, 4,562, 3,936, 181, 3, 1, 1, 0
   * - Setup WNS at SS, sign-off (ps)
     - +55.2
     - +49.0
   * - Hold WNS at FF, sign-off (ps)
     - +0.7
     - +3.3
   * - IR drop, sign-off (%)
     - 0.52
     - 0.32
   * - Verdict
     - FAIL: structure, crossings, routing, ir, record
     - PASS

The structure and crossings failures of ``pipe_route_2`` were gaps in the
sign-off configuration, not in the layout. ``test_mode`` has no load inside
the pipe, and the two crossings of the BIST data register (its handshake
synchronizers, and the result qualified by the synchronized done) had no
entries. Both are now listed, and the crossings check passed on its own run
before the last pass. The record check had no baseline, and the last run
wrote one.

Sign-off of pipe_route_3
------------------------

``signoff run signoff/hsr_pipe.toml --record`` on the final database gave
``SIGNOFF PASS hsr_pipe: 27 passed`` in 15 minutes. TNS is zero in every mode
at every corner. Slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, capture, mbist
     - +49.0
     - +146.8
     - +201.3
     - +10.4
     - +7.6
     - +3.3
   * - shift
     - +811.2
     - +872.8
     - +908.8
     - +10.4
     - +7.6
     - +3.3

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, registers
     - 38,841, 5,085
   * - Cell area, utilization
     - 5,371 um2, 60.0%
   * - Wire length, vias
     - 238,156 um, 461,183
   * - Router violations, DRC, LVS
     - 0, 0 (14,263 markers in rules that stock blocks break, 36 of 132 windows), 7 of 7 items
   * - Power at TT, of which macros
     - 19.65 mW, 12.04 mW
   * - Static IR drop
     - 0.32% (2.23 mV), limit 0.4%
   * - clk mean register arrival, SS / TT / FF
     - 261.3 / 192.1 / 153.8 ps
   * - clk skew, port-register skew, clock slew
     - 44.3 ps, 18.5 ps, 30.4 ps

The arrivals include the BUFx2 that the SDC puts on the ``clk`` port. The
views are written without it, and their clock-tree arcs from ``clk`` give
191.5 to 247.9 ps at SS, 144.7 to 192.6 ps at TT and 118.1 to 161.3 ps at FF
(rising edge, early to late).

Wall-clock times on the shared machine, 6 threads: floorplan and grid
1.5 minutes, global placement 6.5, detailed placement 1, clock tree and repair
1.5, global route with repair 7 (pin access 3), detailed route 46, fill,
extraction, GDS and picture 3, the three views 1 each.

Hold margin at FF
-----------------

``pipe_route_3`` kept only 3.3 ps of hold at FF after extraction, short of
the 5 ps that a block keeps for flat timing at the top. Three endpoints were
under 5 ps, all at FF, and global route had repaired each of them to about
10 ps::

  u_depth_ram1.u_macro/wdata_in[12]                  3.3 ps, 11.5 at global route
  u_cmd_input.g_entry[1].stored[236]$_DFF_P_/SI      3.6 ps,  9.8 at global route
  u_step.edge_row[62]$_DFFE_PP_/SI                   4.7 ps, 10.2 at global route

No endpoint was under 7 ps at SS or TT. Extraction does not shift hold one
way. Over the 6,646 endpoints within 30 ps of hold at FF it moved the slack
by +0.1 ps on average, 5% of them lost more than 3.2 ps and the worst lost
10.3 ps, so the endpoints that repair had left at the margin and that drew
a large loss came out lowest. The write inputs of ``u_depth_ram1`` lost
5.6 ps on average, since extraction brought their data 19.8 ps earlier and
the macro's clock only 14.2 ps earlier. At the other macros the clock moved
within 2.6 ps of the data or gained more.

Global route now repairs hold to 16 ps, the 5 ps kept plus the worst loss
seen. That took 2,199 hold buffers in place of 665, and cell area grew by
2.1%. With the new routing, setup at SS fell from +49.0 to +48.3 ps in
sign-off, on the enable of the clock gate ``u_cmd_input.u_next_gate``, whose
path carries no hold buffer. The final stage therefore swaps the logic cells on paths under 55 ps at SS
to their SLVT twins once the parasitics are extracted. A twin has the same
footprint and pins, so the wiring and the parasitics stand. Extraction has
dropped the router's patches from the database in the session by then, so
the swaps are made again in the database written before it, and the DEF is
written anew for the GDS. 68 cells were swapped, which raised setup at SS
from +48.3 to +58.5 ps and left hold as it was.

Sign-off figures of the two passes, in ps (func, capture and mbist agree,
and shift has the same hold):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, pipe_route_3
     - Setup, pipe_route_4
     - Hold, pipe_route_3
     - Hold, pipe_route_4
   * - SS
     - +49.0
     - +58.5
     - +10.4
     - +16.6
   * - TT
     - +146.8
     - +152.3
     - +7.6
     - +14.3
   * - FF
     - +201.3
     - +204.3
     - +3.3
     - +8.8
   * - SS, shift
     - +811.2
     - +808.6
     - +10.4
     - +16.6

The lowest hold is still at the write inputs of ``u_depth_ram1``
(``wdata_in[7]``, 8.8 ps at FF). Other figures of the two passes, from the
stage logs and the sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - pipe_route_3
     - pipe_route_4
   * - Hold margin at global route (ps)
     - 10
     - 16
   * - Endpoints under it, hold buffers added
     - 672, 665
     - 2,346, 2,199
   * - Global route, after repair: setup, hold (ps)
     - +18.1, +9.6
     - +16.4, +14.8
   * - Detailed-route violations by iteration
     - 18,848, 4,562, 3,936, 181, 3, 1, 1, 0
     - 18,680, 4,496, 4,229, 159, 6, 1, 1, 0
   * - Placed cells, cell area
     - 38,841, 5,371 um2
     - 40,375, 5,483 um2
   * - Utilization, SLVT share of the cells
     - 60.0%, 14.60%
     - 60.9%, 14.21%
   * - Wire length, vias
     - 238,156 um, 461,183
     - 242,957 um, 472,944
   * - Power at TT, static IR drop
     - 19.65 mW, 0.32%
     - 19.69 mW, 0.32%
   * - clk mean register arrival, SS / TT / FF (ps)
     - 261.3 / 192.1 / 153.8
     - 261.9 / 192.6 / 154.2
   * - clk skew, port-register skew, clock slew (ps)
     - 44.3, 18.5, 30.4
     - 43.4, 17.9, 33.1
   * - DRC markers in rules that stock blocks break
     - 14,263
     - 14,783

Wall-clock times on the shared machine (load 13 to 14), 6 threads: global
route with repair 13 minutes, most of the increase in hold repair, detailed
route 48.5, fill, extraction, setup recovery, GDS and picture 2.5, the three
views 1 each, and each sign-off run 14 to 16.

Sign-off of pipe_route_4
------------------------

``signoff run signoff/hsr_pipe.toml`` on the final database passed 27 checks
and failed only ``record``, since cell area (5,483.3 against 5,371.5 um2)
and wire length (242,960 against 238,160 um) had moved just over the 2%
allowed::

  fail cell_area_um2: 5483.3, recorded as 5371.5 (within 107)
  fail wire_length_um: 2.4296e+05, recorded as 2.3816e+05 (within 4.76e+03)

A run on the same layout before the recovery step was added gave the same
verdict, with setup at +48.3 ps. ``signoff run signoff/hsr_pipe.toml
--record`` then gave ``SIGNOFF PASS hsr_pipe: 27 passed`` in 16 minutes and
wrote the new figures to ``runs/signoff.csv``. TNS is zero in every mode at
every corner.

Output drive
------------

The top has no rows beside the north pipes, so every output of a north pipe
climbs to M7 and runs about 120 um over the south pipe to the top's first
buffer in the band. In ``top_route_8`` a BUFx2 at ``scan_out[3]`` of
``u_pipe3`` drove 32.3 fF there with a 215 ps edge, 401 ps after the pipe's
clk pin at SS, and the top's scan output path missed its at-speed budget by
53.9 ps. Almost every pin over the top's 320 ps transition limit was the
input of a buffer on such a net (``vis_data``, ``cmd_credit``, ``scan_out``
of the four north pipes). The placement stage now puts a BUFx12f on every
output port (``output_buffer`` in the pipe's settings, 30 ports), and
one view serves all eight pipes, so the south ones get it too.

``pipe_route_5`` is ``pipe_route_4``'s global placement taken through the
flow with that change, at 10 threads: placement, tree and repair, global
route, detailed route (19,230, 4,541, 4,127, 182, 7 and 0 violations, 18
minutes), fill, extraction, setup recovery (101 cells to SLVT), GDS and the
three views. The 30 output buffers are still BUFx12f in the final netlist.
The LEF is the same as before, and the clk arrivals beside the views moved
by less than 1 ps (late at SS 227.8 to 274.6 ps, early at FF 120.5 to
154.3 ps).

``signoff run signoff/hsr_pipe.toml`` on the final database gave
``SIGNOFF PASS hsr_pipe: 28 passed`` (the record check passes against the
figures of ``pipe_route_4``, within its 2%). On the final netlist the scan
chain view traces 4 chains of 1,265 or 1,266 flops, the scan shift
simulation passes (0 wrong bits) and so does the four-state reset
simulation (``make scan-sim-pipe reset-sim-pipe``).

.. list-table:: Sign-off, ``pipe_route_4`` against ``pipe_route_5``
   :header-rows: 1

   * - Figure
     - pipe_route_4
     - pipe_route_5
   * - Setup at SS / TT / FF, shift at SS (ps)
     - +58.5 / +152.3 / +204.3, +808.6
     - +56.1 / +149.6 / +203.7, +810.3
   * - Hold at SS / TT / FF (ps)
     - +16.6 / +14.3 / +8.8
     - +17.2 / +14.8 / +9.1
   * - Placed cells, cell area
     - 40,375, 5,483 um2
     - 40,384, 5,490 um2
   * - Utilization, wire length
     - 60.9%, 242,957 um
     - 60.9%, 242,949 um
   * - Power at TT, static IR drop
     - 19.69 mW, 0.32%
     - 19.69 mW, 0.32%
   * - clk skew, port-register skew, clock slew (ps)
     - 43.4, 17.9, 33.1
     - 43.2, 18.8, 30.0

Rebuild from a clean build
--------------------------

``pipe_route_6`` is ``make pipe-final pipe-views THREADS=12`` on a machine
whose build folder started empty, at b8c0d25 (the pipe's files as at
eda5654). Synthesis to GDS took 36 minutes and the three views 2. The detailed
route left 19,230, 4,541, 4,127, 182, 7 and 0 violations, as in
``pipe_route_5``, the final stage read setup +58.1 ps and hold +9.5 ps on
the flow's constraints, and the clk arrivals beside the views are the same
as ``pipe_route_5``'s (late at SS 227.8 to 274.6 ps, early at FF 120.5 to
154.3 ps). Its sign-off run (``signoff run signoff/hsr_pipe.toml -j 3
--record``) gave ``SIGNOFF PASS hsr_pipe: 27 passed`` with the figures of
``pipe_route_5`` (setup +56.1 ps, hold +9.1 ps, 5,489.6 um2 of cells,
19.693 mW); the scan and reset simulations were not run on it.

Scanner pairing across the 64-index groups
------------------------------------------

The scanner used to pair visible indices only inside one 64-index group, so
a group with an odd number of visible indices ended in a one-index entry and
the cycle that loaded the next group sent nothing. It now keeps two group
words, the current one and the next, and offers the two lowest pending groups
every clock, so every entry but a tile's last carries two indices and the
entries follow on consecutive cycles. That takes a second 16-way read of the
bitmap and a second word's logic, and the pipe was laid out again four times.
Each run is ``make pipe-final pipe-views THREADS=14`` in a clean clone with an
empty build folder, ``pipe_route_10`` from ``pipe_route_8``'s placement.

``pipe_route_7`` (f92f219) closed at +43.3 ps on the flow's final
extraction, against +58.1 ps for ``pipe_route_6``, with the scanner's window
as the worst path::

  u_scanner.work[31]$_DFFE_PP_ -> u_scanner.next_word[3]$_DFFE_PP_   43.3 ps
    work[31]/QN (SDFHx1, fanout 14)               122.7 ps
    ten levels of prefix and OR to the window's choice   ~520 ps
    choice fanned out to the 136 word flops        ~250 ps

Synthesized alone with the flow's Yosys and ABC script on the SS libraries,
without wires, the scanner's worst register path had 297 ps of slack at
1 GHz, against 318 ps before the change (``read_addr`` to ``read_mask``,
unchanged) and 376 ps on the old window. A tree of saturating counts now
says whether the work and next words hold two and three or more indices, and
the first, second and remaining bits come from the two prefixes as before
(8ee372b): alone 332 ps of slack and 13,183 cells, against 13,502 for
f92f219 and 11,682 before the change.

``pipe_route_8`` (8ee372b) closed its register paths at +55.8 ps. Its
sign-off failed on static IR drop alone::

  fail drop/VDD: 0.52986 % (at most 0.4), 3.71 mV at clkbuf_regs_0_clk (68.202, 55.35)

The register tree's root buffer and its first branch buffer, both BUFx24,
stood in adjacent rows on one spot of one M5 strap. ``pipe_route_9`` (8ee372b
with a flow change not kept) let timing repair size the scan flops, since an
SDFHx1 started the worst path: repair sized two cells up and the run closed at
+31.4 ps on the flow's port path below, so the change was dropped. A move of
the port registers' clock gate beside ``cmd_valid`` (that path, +34.2 ps on
the flow's budget) was undone by the tree builder, which put the gate back
among its registers, and was dropped too. In ``pipe_route_10`` (550c36b)
each buffer of a clock root chain stands 8 rows up its strap from the one
before.
``pipe_route_10`` was stopped in detailed routing when CI's floorplan check
failed on 8d4ec99: the scanner's growth took the pipe to 56.35% of its free
rows at global placement, outside 54 +- 2 points. The keep-out beside each
macro's pin face (a global-placement keep-out, released before hold repair)
went from 4.32 to 3.888 um, and ``pipe_route_11`` (5325e54) is the pipe of
the change from an empty build folder.

Its sign-off (``signoff run signoff/hsr_pipe.toml -j 8 --record``, 21
minutes) passed 27 checks and failed electrical alone::

  fail slew/func/SS: 13 pins over; worst u_scanner.bitmap[600]$_SDFF_PP0_/SE 0.3276 ns (at most 0.32)

The root chains fixed the drop (0.31% at sign-off, against 0.53% in
``pipe_route_8``), and setup came back to +56.7 ps, but hold fell to
+5.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - pipe_route_6 (old scanner)
     - pipe_route_8
     - pipe_route_11
   * - Setup, SS (ps)
     - +56.1
     - +55.8
     - +56.7
   * - Hold, FF (ps)
     - +9.1
     - +7.9
     - +5.1
   * - Synthesized cells
     - 35,878
     - 37,171
     - 37,171
   * - Cell area (um2)
     - 5,489.6
     - 5,655.8
     - 5,646.6
   * - Static IR drop, VDD
     - 0.32%
     - 0.53% (FAIL)
     - 0.31%
   * - Power (mW)
     - 19.69
     - 19.70
     - 19.67
   * - Verdict
     - PASS
     - FAIL: ir
     - FAIL: electrical (slew)

Synthesis to the views took 41 minutes at 14 threads beside a CI run
(detailed route 20). Two top runs were started on the views of
``pipe_route_7`` and ``pipe_route_8`` and stopped in global route when the
pipe changed under them. No figure of theirs is kept.

``pipe_route_12`` (3502629) repairs slew on the global routes 10% under the
limit (9 nets, 18 buffers) and reran from global route on ``pipe_route_11``'s
tree. Its sign-off (``-j 12 --record``, 18 minutes) passed every check,
electrical included, and its verdict was FAIL only on the pending row for
slew, which had nothing under it any more::

  fail pending/*: nothing fails under the pending row hsr_pipe:electrical: remove the row
  SIGNOFF FAIL hsr_pipe (not signed off): 27 passed; failed: electrical

The row is removed. Setup is +55.8 ps and hold +4.8 ps at FF, IR drop
0.31%, 5,651.4 um2 of cells and 19.67 mW.

ECO on the routed pipe
----------------------

The five worst hold paths of ``pipe_route_12`` at sign-off ran from
``cmd_data`` inputs to the port registers (+4.8 to +6.3 ps at FF); the
flow's final extraction read the same paths at +8.7 to +10.0 ps. The input
budget counts from the register nearest the clock's mean arrival, and the
flow referred it to ``u_depth_ctrl.depth_wdata[161]`` (145.7 ps at FF) where
sign-off took ``u_cmd_input.g_entry[1].stored[240]`` (141.8 ps).

A stage between the detailed route and fill (7b85016, ``6_eco``,
flow/scripts/eco.tcl) extracts the routed database in a session of its own, swaps the logic on
paths under 60 ps to SLVT, repairs hold to 14 ps on that extraction,
legalizes only the new cells and routes again only the nets whose pins
changed. ``pipe_route_13`` ran it on ``pipe_route_12``'s routed database
(same commit for every earlier stage, 14 threads): 575 cells to SLVT (setup
-12.4 to +61.0 ps on the flow's extraction), 142 hold endpoints under
14 ps and 141 hold buffers (the repair's own message counts only its last
pass, 56), 282 nets routed again in four rounds (2,827, 211, 151 and 0
markers, 15 minutes). The final stage then read setup +57.4 ps and hold
+13.6 ps and swapped nothing more. Its sign-off::

  signoff run signoff/hsr_pipe.toml -j 8 --record   (16 minutes)
  SIGNOFF PASS hsr_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - pipe_route_6 (old scanner)
     - pipe_route_12
     - pipe_route_13
   * - Setup at SS / TT / FF (ps)
     - +56.1 / +149.6 / +203.7
     - +55.8 / not read / not read
     - +58.0 / +152.6 / +203.7
   * - Hold at SS / TT / FF (ps)
     - +17.2 / +14.8 / +9.1
     - not read / not read / +4.8
     - +20.6 / +18.0 / +11.3
   * - Placed cells, cell area
     - 40,384, 5,490 um2
     - 41,646, 5,651.4 um2
     - 41,787, 5,661.7 um2
   * - Wire length, power at TT, IR drop
     - 242,949 um, 19.69 mW, 0.32%
     - 275,600 um, 19.67 mW, 0.31%
     - 276,110 um, 19.68 mW, 0.31%
   * - clk port-register skew at SS (ps)
     - 18.8
     - not read
     - 13.6

The worst setup path is now ``rst_n`` to ``u_depth_ctrl.segment_flags[214]``
(+58.0 ps), the worst hold path ``cmd_data[5]`` to its port register at FF
(+11.3 ps). The cells grew by the 141 hold buffers over ``pipe_route_12``;
against the old scanner's pipe the second group fetch and these buffers
add 1,403 placed cells and 3.1% of cell area.

Checks
------

The stages stop on a bad input. A macro clock pin that is not on ``clk``
stopped the clock-tree stage (``u_depth_ram0.u_macro/rclk is not on clk``,
run on a database that already had its tree), a database without global
routes stopped the detailed-route step (``5_1_grt.odb holds no global
routes``), and a GDS merge without the allowance for the empty macro cell
stopped with ``LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell``
and exit status 1, which the Makefile turns into a failed target.

Not run or unmet
----------------

* Hold at FF is +11.3 ps in the block (``pipe_route_13``). Flat timing of
  the unit on this pipe has not been run; on the old scanner's pipe
  (``pipe_route_5``, +9.1 ps alone) flat timing of ``top_eco2_try`` read
  the unit's hold at +7.5 ps at FF, and which of its endpoints lie inside a
  pipe was not read.
* Timing through the macros rests on their typical-only view and is an
  estimate, and so are the macros' power and the IR drop.
* DRC ran on 36 of the die's 132 windows.
