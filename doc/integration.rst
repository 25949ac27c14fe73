============================
Laoag-SIDX integration notes
============================

Laoag-SIDX is handed to chip integration as a hard block, built flat in
ASAP7, and the router chip places one copy in each of its eight ingress
slices. The lookup stage abuts the west edge of the block and the header
editor its east edge. APB, the clocks, the resets and the test controls
arrive on the north edge. These notes give what the chip top needs to
place, power, clock and time the block. The interface specification gives
what is seen at the ports, and the design specification how the block works
inside.


Outline and layers
==================

The floorplan script sizes the core from the synthesized area for 66%
utilization, 1.5 times as tall as it is wide to within its steps of 2.16 um
(8 rows) in height and 0.432 um (8 sites) in width. The die then takes
exactly the same ratio. It is 2.16 um taller than the core at top and bottom,
which keeps the rows on the M2 and M4 track patterns, and 1.728 um wider at
each side, so no cell lies closer than that to the west or east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Die
     - Core
   * - Size
     - 203.04 x 304.56 um (61,837.9 um\ :sup:`2`)
     - 199.584 x 300.240 um
   * - Lower left corner
     - (0, 0)
     - (1.728, 2.16)
   * - Upper right corner
     - (203.04, 304.56)
     - (201.312, 302.40)

The outline was derived again for release 1.1 and fixed at its RTL freeze
(commit 0d05767). Release 1.0's outline is in its own commit c1bba62. The
SIZE line of the LEF abstract gives the die.

Signals route on M1 to M7. M8 and M9 belong to the chip, which may route
over the block on those two layers only. The abstract obstructs M1 to M7
over the whole die. The supply pins are the M7 straps of the block (see
Power grid).


Pins
====

Every signal pin sits on the die edge, and the south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 16 16

   * - Interface
     - Ports
     - Edge
     - Layers
     - Pins
   * - Lookup stage
     - ``lkp_valid``, ``lkp_ready``, ``lkp_desc``
     - west
     - M4, M6
     - 194 per lane, 776
   * - Header editor
     - ``hdr_valid``, ``hdr_ready``, ``hdr_desc``
     - east
     - M4, M6
     - 322 per lane, 1,288
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - north
     - M5
     - 81
   * - Clocks and resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - north
     - M5
     - 4
   * - Scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north
     - M5
     - 98

West and east pins lie between the two macro rows (y = 87.40 to 217.14 um),
which ``flow/pins.tcl`` cuts into one stripe per lane, lane 0 at the north end
(32.43 um each at ``LANES`` = 4). A lane's pins run from north to south
within its stripe as valid, ready, then the descriptor bits from the lowest
index up. They are spread evenly over the stripe and alternate between M4
and M6, starting on M4. For example, ``lkp_valid[1]`` is the 195th west pin
from the north, on M4 at y = 184.620 um, and ``lkp_ready[1]`` follows it on
M6. The lookup stage and the header editor should take the same order, so
that each lane's wires run straight across.

North pins are spread evenly over the core width, about 1.09 um apart, in
this order from west to east:

* ``scan_in[k]`` and ``scan_out[k]`` side by side for chains 0 to 23,
* ``apb_paddr[0]`` to ``[11]``, ``apb_pwdata[0]`` to ``[31]``,
  ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
* ``rst_n``, ``clk``, ``scan_en``, ``scan_mode``, ``pclk``, ``presetn``,
* ``apb_prdata[0]`` to ``[31]``, ``apb_pready``, ``apb_pslverr``,
* the scan pairs of chains 24 to 47.

The clocks thus enter near the middle of the north edge (``clk`` at
x = 106.956 um). Each pin is placed on the nearest track of its layer, and
its shape reaches in from the die edge (0.024 x 0.084 um on M4 and M5,
0.032 x 0.070 um on M6).

Pin-order view
--------------

``flow/pin_order.tcl`` is run by the router on the final database and
writes the view ``laoag_sidx_pins.csv``. After a comment line that names
the script and the layout commit (see Hand-off views), it holds a line of
column names and one row for each pin shape:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Contents
   * - ``port``
     - Port name with its bit, for example ``lkp_desc[5]``.
   * - ``direction``
     - ``input`` or ``output``.
   * - ``edge``
     - ``north``, ``east``, ``south`` or ``west``, the die edge that the
       shape touches.
   * - ``layer``
     - Metal layer of the shape.
   * - ``x_um``, ``y_um``
     - Centre of the shape, in um from the lower left corner of the die.
   * - ``order``
     - Position along the edge, from 1. West and east pins count from the
       north end, north and south pins from the west end.

The script takes all pins from the database, so the view agrees with the
GDS and the abstract. It stops with an error and writes no view when a
signal port has no pin shape, or when a shape touches no die edge, touches
two (a corner) or reaches outside the die. The supply ports are left out,
because they are straps over the core.


Hand-off views
==============

``make views`` writes the views of the final layout into ``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``laoag_sidx.gds``
     - The layout, streamed from the final DEF with the kit's cell layouts.
       The SRAMs stay empty cells named ``fakeram_256x128`` and
       ``fakeram7_256x32``, since the kit has no layout for them, and the
       chip's GDS merge must supply them.
   * - ``laoag_sidx.lef``
     - The abstract: size, signal pins, the M7 supply pins and the
       obstructions on M1 to M7.
   * - ``laoag_sidx_slow.lib``, ``laoag_sidx_fast.lib``
     - Timing models at SS and FF in func mode, from the extracted wires.
       Each is written in a session that loads only its own corner, and
       without port drivers, because a driver on ``clk`` would be counted
       into every arc.
   * - ``laoag_sidx.v``
     - The routed netlist.
   * - ``laoag_sidx.spef``
     - Parasitics of the final layout, which the models are built from and
       which serve a flat timing of the top with the netlist.
   * - ``laoag_sidx_func.sdc``, ``laoag_sidx_shift.sdc``
     - The constraints of each mode as they resolve on the final tree, with
       propagated clocks.
   * - ``laoag_sidx_pins.csv``
     - The pin order, as above.
   * - ``laoag_sidx_macros.tcl``
     - The macro placement script ``flow/macro_placement.tcl`` (below).

The constraint sources in ``constraints/`` take their port budgets from a
helper of the sign-off tool, which finds the register clock pin nearest the
mean clock arrival. The SDC views are therefore written by the router from
the final database, after the parasitics are read, and hold only plain SDC
commands. Each budget refers to that register's clock pin at both corners,
so the views need no helper and the chip's tools read them as they stand.

The first line of the LEF, Liberty, pin-order and SDC views names the
script that wrote the view and the layout commit. That is the last commit
that changed a file whose contents a build stage hashes, from the RTL and
the constraints through the synthesis and layout scripts to the GDS stream.
A layout built from sources that differ from that commit carries the commit
with ``-modified``. The LEF abstract and the pin order are kept under
``views/`` in the repository as well, and the sign-off compares them with
the ones just built. The Liberty models stay out of the repository, because
each is over 5 MB, as do the GDS, netlist and SPEF. Each grade has views
of its own (see Grades).

Once written, the views are read back in a fresh OpenROAD session, as a
chip build reads them. The session reads the abstract over the kit's
technology and cell LEFs, the pin order, the kit's libraries and both
timing models, the netlist linked against them, the SPEF, and each SDC in a
mode of its own, and then defines a scene for each mode and corner. ``make
views`` fails on any error, on an SDC query that matches nothing, on an SDC
that sources another file, on a path of the build machine (``/opt``,
``/work``, ``/var`` or ``/tmp``) in any view, and when the abstract, the
models and the pin order disagree on the signal pins. It also fails on a
driver without parasitics, unless its net has no load. Ten such drivers
exist, all tie cells or unused adder outputs, which have no wire to
extract. ``make views-readback-fails`` runs the read-back on four broken
copies of the views, which must each fail: the shift SDC as its source
file, an SDC line naming ``lkp_desc[768]``, a SPEF without its first net,
and a fast model cut off halfway.

Note that the
router leaves out of the models the exceptions that end on a clock. No port
path takes one. Release 1.1 bounded scan inputs into APB registers by one APB
period in func, and since release 1.2 every chain starts and ends on a core
register, so that bound is gone. The internal paths
through the SRAMs rest on typical-only SRAM views under a 10% derate, so
their margins, and any model figure that depends on them, are estimates.

Macro placement
---------------

``flow/macro_placement.tcl`` places the 32 SRAMs in the design that is open
in the caller's session. It defines ``laoag_sidx::place_macros``, which the
macro stage of the flow (``flow/macros.tcl``) calls between reading the
floorplan and writing its database. The procedure finds each macro by its
master (``fakeram_256x128`` for SEG, ``fakeram7_256x32`` for ADJ) and by the
bank index in its instance path, and stops with an error when a bank lacks
a macro or has two, or when the channels come out narrower than 4 um. It
places the macros in a region, by default the core of the block. Banks 0 to
7 form a row flush with the north edge of the region and banks 8 to 15 a
row flush with its south edge. From west to east each row holds, with
``b`` = 0 in the north row and 8 in the south row:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Pair, west to east
     - Macros
     - North row
     - South row
   * - 1
     - SEG b, SEG b+1
     - R180, MX
     - MY, R0
   * - 2
     - ADJ b and b+1, ADJ b+2 and b+3
     - R180, MX
     - MY, R0
   * - 3
     - SEG b+2, SEG b+3
     - R180, MX
     - MY, R0
   * - 4
     - SEG b+4, SEG b+5
     - R180, MX
     - MY, R0
   * - 5
     - ADJ b+4 and b+5, ADJ b+6 and b+7
     - R180, MX
     - MY, R0
   * - 6
     - SEG b+6, SEG b+7
     - R180, MX
     - MY, R0

The two ADJ macros of a stack stand one above the other, the lower bank
number at the bottom, with 0.24 um between them, and the stack grows into
the centre band so that the row stays flush with the edge. The two halves
of a pair face each other with their pin edges across a channel, and the
six channels share the width that the macros leave (5.397 um each in the
present floorplan). The orientations keep the M4 pin edge vertical and put
each macro's clock, address and enable pins next to its bank logic in the
centre band. A mirrored macro moves by half an M4 track into the region, so
that its pins sit on the track grid. The procedure then puts a halo of 1 um
on every side of each macro and a placement blockage over each channel for
the full height of its macros, and locks the macros.

Flat chip build
~~~~~~~~~~~~~~~

In a flat build of the chip, the block's instances sit under the slice's
instance path, and the region is the area that the block's core would take
in the chip. Both are given to the procedure. For example, with the lower
left corner of slice ``k``'s block outline at ``origin($k)``, and the core
of 199.584 x 300.240 um at ``core_x``, ``core_y`` inside the outline (see
Outline), all in um:

.. code-block:: tcl

   source laoag_sidx_macros.tcl
   foreach k {0 1 2 3 4 5 6 7} {
     lassign $origin($k) x y
     set left [expr {$x + $core_x}]
     set bottom [expr {$y + $core_y}]
     laoag_sidx::place_macros -prefix "u_slice_$k/" \
       -region [list $left $bottom [expr {$left + 199.584}] [expr {$bottom + 300.24}]]
   }

The prefix must end with the hierarchy divider, and the bank index is read
from the path below it, so an index in the slice's own name does no harm.
The region must lie inside the chip's core, because ``place_macro`` refuses
a macro outside it, and its corners must keep the block's offsets to the
chip's rows and M4 tracks, so that a macro flush with either edge sits on
the track grid. The script ran in the router and in OpenROAD. On the
block's floorplan, OpenROAD placed the macros, halos and blockages exactly
as the flow's macro stage does, and on a copy of that floorplan with every
instance renamed under ``u_slice_3/`` it placed all 32 in a narrower
region.


Power grid
==========

The grid of the block ends at M7.

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 26 26

   * - Layer
     - Direction
     - Width
     - Pitch of each supply
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - one rail on each row edge
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 3.0 um over the macros
     - core straps, and straps across each macro to its M4 rails
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - core straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - supply pins

The M7 straps are the supply pins, 19 of VSS and 18 of VDD, over the full
core height (y = 2.151 to 302.409 um). VSS straps are centred at
x = 3.728 + 10.8k um for k = 0 to 18 and VDD straps at x = 9.128 + 10.8k um
for k = 0 to 17, so the two supplies alternate 5.4 um apart.

The M8 straps of the chip run horizontally across the block and must meet
each M7 strap of their own supply with vias. The block is analysed for this
chip grid over it:

* M8 straps 1.6 um wide, VDD and VSS alternating 10.8 um apart, so that each
  supply repeats every 21.6 um,
* the first VDD strap centred 5.4 um above the lower edge of the die and the
  first VSS strap 16.2 um above it.

The VDD straps then lie at y = 5.4 + 21.6k um and the VSS straps at
y = 16.2 + 21.6k um, both for k = 0 to 13, which gives 252 VDD and 266 VSS
feed points. ``flow/power_sources.tcl`` finds these crossings on the
built grid, and ``signoff/power_sources.toml`` holds them. The static IR
analysis of the sign-off feeds the grid at exactly these points, with
3.0 mW for each SEG macro and 1.2 mW for each ADJ macro (67.2 mW for the 32,
an estimate, because the SRAMs have typical-only views) and the cell power
of the workload. Its limit of 3% a rail is counted from the M7 pins, so the
drop in the chip's M8 and M9 grid adds to it and must come out of the chip's
own share. A chip grid at another pitch or offset is not covered by that
analysis, and the IR drop of the block must then be analysed again with
the new feed points.


Clocks and port timing
======================

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 26 26

   * - SDC clock
     - Port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``clk``
     - 689.6 ps (1.45 GHz)
     - 10 ns
     - 20 ps, 8 ps
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - unused, the APB registers take ``clk``
     - 300 ps, 8 ps

The two clocks are asynchronous. The block builds its own core clock tree
from ``clk``, with a clock gate in each lane and bank, and a small APB tree
behind its clock mux. Below each lane gate sit the 24 slot gates of the
lane's context buffer and one gate for its MERGE1 registers, 120 gates in
all, and the lane input registers stay on the free clock. The chip delivers
each clock to its north pin and balances it against the block's insertion
delay, which the timing models give as their clock tree paths. The table
gives that delay on the 1.45 GHz grade's layout, from the pin to the register
clock pins, read by ``make g1450-checks`` (range) and by the sign-off (mean
at the registers). The 1.6 GHz grade has its own (see Grades).

.. list-table:: Clock insertion delay of the 1.45 GHz grade
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Range over all sinks
     - Mean at the registers
   * - ``clk``
     - SS
     - 349.5 to 476.7 ps
     - 394.4 ps
   * - ``clk``
     - FF
     - 192.2 to 264.9 ps
     - 220.1 ps
   * - ``pclk``
     - SS
     - 212.8 to 257.2 ps
     - 245.0 ps
   * - ``pclk``
     - FF
     - 120.4 to 145.8 ps
     - 138.3 ps

The table holds for func. In shift, ``clk`` has the same range, and its
mean at the registers, the APB registers included, is 394.6 ps at SS and
220.3 ps at FF.

The timing models cover two corners, each written in a session that loads
only that corner's libraries: ``laoag_sidx_slow.lib`` at SS (0.63 V,
100 C) and ``laoag_sidx_fast.lib`` at FF (0.77 V, 0 C). The block was
signed off at TT as well, but no TT model is shipped.

.. list-table:: Port budgets in func
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Outside the block (max, min)
     - Left to the block
   * - ``lkp_valid``, ``lkp_desc`` in
     - ``core_clk``
     - 250 ps, 0
     - 419.6 ps
   * - ``lkp_ready`` out
     - ``core_clk``
     - 250 ps, 0
     - 419.6 ps
   * - ``hdr_ready`` in
     - ``core_clk``
     - 310 ps, 0
     - 359.6 ps
   * - ``hdr_valid``, ``hdr_desc`` out
     - ``core_clk``
     - 310 ps, 0
     - 359.6 ps
   * - APB inputs and outputs
     - ``apb_clk``
     - 5 ns, 0
     - 4.7 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 250 ps, 0
     - no data in func

The delays count from the mean clock arrival at the registers, and the SDC
refers each one to the register clock pin nearest that mean. The
block was closed with a ``BUFx2_ASAP7_75t_R`` driving each input and with
loads of 2 fF on the descriptor outputs and 4 fF on the APB and scan
outputs. In shift the data ports have 5 ns each way at the 10 ns period.

Each input goes straight to a register at its pin and each output comes
from one, including both ready signals, so no path runs through the block
from port to port. The descriptor budgets rest on neighbours that abut the
block with their own port registers at their pins. The top should place the
lookup stage against the west edge and the header editor against the east
edge, route each lane straight across on M4 and M6 in pin order, and clock
the neighbours' port registers so that they see ``clk`` when the block's
registers do on average. The neighbour then has 250 ps (lookup stage) or
310 ps (header editor) for its clock-to-output or setup, the wire across the
gap and any clock skew against the block. An APB master registered on
``pclk`` meets its 5 ns with ease. The top may time the block with the
models, or flat with the netlist, the SPEF and the SDC view.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 44 30

   * - Port
     - Active
     - Synchronized into
     - Minimum low time
   * - ``rst_n``
     - low
     - the core clock, and the APB clock for the APB half of the handshake
     - 80 ns (8 ``pclk`` periods), both clocks running
   * - ``presetn``
     - low
     - the APB clock, and the core clock for the core half of the handshake
     - 80 ns (8 ``pclk`` periods), both clocks running

Both resets are asynchronous at the pins. The chip may assert and release
each one at any time, alone or together with the other, as long as the
level is free of glitches and stays low for the minimum time with both
clocks running. Inside, each reset passes a synchronizer
(``sidx_reset_sync``) into every domain that uses it, assertion included,
and the logic behind it resets synchronously. The func constraints bound
each reset pin to its synchronizers within one core period (689.6 ps, clock
latency ignored) and check no hold on it. The timing models carry a setup
arc from each reset pin to ``clk`` and to ``pclk`` at the synchronizers.
Because the resets are asynchronous, the chip need not meet those arcs
against its own clocks or balance its reset tree to them.

At the ports a core reset holds ``lkp_ready`` and ``hdr_valid`` at 0 from
after the second ``clk`` edge following the fall of ``rst_n`` until after the
fifth edge following its rise, and an APB reset holds ``apb_pready`` low in
the same way (interface specification, section Resets). The header editor
must accept that ``hdr_valid`` falls without a transfer in a core reset,
because the outputs in flight are discarded. In shift the synchronizers pass
each pin straight through, and the tester holds both resets high while it
shifts.


Scan and test modes
===================

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - func
     - 0
     - 0
     - 689.6 ps
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns (100 MHz)
     - unused

The block has full scan in 48 chains from ``scan_in[k]`` to
``scan_out[k]``, balanced to within one flop (about 480 flops each). In
shift the APB registers take ``clk`` through the clock mux, so that every
chain shifts on ``clk`` alone, and a lockup latch sits wherever a chain
passes between the APB tree and the core tree. The APB registers of a chain
sit between two runs of core registers, so every chain starts and ends on a
core register. ``scan_en`` is also the test
enable of every clock gate and holds them all open. Both test pins are
static in each mode, and in function the chip holds them at 0. The scan
inputs carry no data in func, and ``scan_out`` then follows the last flop
of each chain, so the chip connects the scan pins to its test logic only.
In shift the tester holds every other input steady.


Clock-domain crossings
======================

Each data port belongs to one clock, as the port tables give it. Only the
two reset pins reach both domains, each through synchronizers of its own.
All traffic between APB and the core passes a four-phase request and
acknowledge handshake, with held data and two-stage synchronizers, inside
the block. The chip top therefore needs no synchronizer at the block. It
declares ``clk`` and ``pclk`` asynchronous to each other and times each
port against its own clock only.


Estimates
=========

The SRAM macros have a typical-only timing view, which the block's SDC
derates by 10% at every corner, and no layout, so the sign-off takes them as
their LEF pins. Every figure that rests on them is therefore an estimate:
the slack of paths into and out of the SRAMs (the bank cycles X2 and X3),
the timing models' arcs that pass through them, the static IR drop, which
uses 3.0 mW for each SEG macro and 1.2 mW for each ADJ macro, and the power,
of which the SRAMs are about 99.4 of 122.6 mW at TT on the 1.45 GHz grade. DRC and LVS do not see
inside the macros.

Grades
======

The block comes in two speed grades on the same die, with the same pins,
pin order, macro places and supply straps, so either drops in for the
other. Each grade is laid out whole from a copy of its own sources (design
specification, section Grades laid out whole), and chip integration takes
its views from the grade's own folder, under the same file names as
``make views``.

.. list-table:: What chip integration takes
   :header-rows: 1
   :widths: 18 18 12 26 26

   * - Grade
     - Configuration
     - Version (ID[15:8])
     - Views
     - Committed abstract and pin order
   * - 1.45 GHz (689.6 ps)
     - ``laoag_sidx_eco1``
     - 2
     - ``make g1450-views`` into ``build/g1450/views``
     - ``views/laoag_sidx_eco1.lef``, ``views/laoag_sidx_eco1_pins.csv``
   * - 1.6 GHz (625 ps), with spares
     - ``laoag_sidx_1600``
     - 3
     - ``make g1600-views`` into ``build/g1600/views``
     - ``views/laoag_sidx_1600.lef``, ``views/laoag_sidx_1600_pins.csv``

Both abstracts and pin orders equal release 1.2's (``views/laoag_sidx.lef``
and ``views/laoag_sidx_pins.csv``) apart from their first line
(``make g1450-abstract g1600-abstract``). ``make`` still builds the release
1.2 database, ``laoag_sidx``, into ``build/views``. It is version 1 and is
not handed over.

Software sees the versions by ID. Version 2 keeps the special-purpose
labels 0 to 15 out of the tables: such an active label never selects an
entry, and a continuing second entry whose stored binding label is below 16
ends the pass as INVALID, so software should store no such label. Version 3
adds result 5, EXPIRED, for a descriptor whose active TTL is 0 or 1
(interface specification, section Changes in release 1.5). Both grades read
STATUS.core_reset as 1 from the first access that sees the core in reset,
and load zeros into ``TREAD0`` to ``TREAD4`` for a table read with neither
select, as the interface specification gives. Layouts of releases 1.3 to
1.5 do neither.

The port budgets are the same in picoseconds on both grades (250 ps each way
on ``lkp_``, 310 ps each way on ``hdr_``, 5 ns on APB), so at 625 ps the
block keeps 355 ps of each ``lkp_`` cycle and 295 ps of each ``hdr_`` cycle.
Each grade has its own clock tree, so the chip balances ``clk`` against the
insertion delay of the grade's timing models. The SDC views of the 1.6 GHz
grade carry the 625 ps period and otherwise the 1.45 GHz constraints.

.. list-table:: Clock insertion delay of the 1.6 GHz grade, func
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Range over all sinks
     - Mean at the registers
   * - ``clk``
     - SS
     - 372.0 to 496.3 ps
     - 412.9 ps
   * - ``clk``
     - FF
     - 202.7 to 273.3 ps
     - 230.0 ps
   * - ``pclk``
     - SS
     - 206.8 to 247.3 ps
     - 232.7 ps
   * - ``pclk``
     - FF
     - 117.8 to 140.0 ps
     - 132.7 ps

The static IR drop of the 1.6 GHz grade is judged with 3.32 mW for each SEG
macro and 1.33 mW for each ADJ macro, since the SRAMs' power grows with the
clock, and reads 0.61% (estimate). Its power at the workload is
132.1 mW at TT (estimate), against 122.6 mW for the 1.45 GHz grade.

The 1.6 GHz grade holds a field of spare cells for later fixes in metal: 70
groups of 16 SLVT cells on a grid of about 20 um over the centre band, every
standard cell within 14.1 um of a group, none of them used. They
hold no flop, so such a fix can add logic that needs no new state. A chip
team that plans a metal fix of its own needs the routing blockages over the
spares' inputs, which the DEF carries, and must route new wires with every
other net held, as ``flow/eco2.tcl`` did for ECO 2 in release 1.5.

Releases 1.0 to 1.5 rebuild from their own commits: 1.0 from c1bba62, 1.1
from 58add71, 1.2 from 1a39320, 1.3 from 7bd18e5, 1.4 from 72b63ca, and the
layouts of 1.5 with ECO 2 from 8971993.

Status
======

The README gives the block's present sign-off state, with the targets
against the measured results and the items that are still open.
