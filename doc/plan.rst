==================================
Laoag-SIDX design specification
==================================

Laoag-SIDX expands segment-routing labels for one ingress slice of the
router. A header descriptor arrives on each of its lanes from the lookup
stage, and the block looks at the descriptor's active label. A binding SID
is replaced by the segment list stored for it. An adjacency SID is popped,
and its egress interface and next hop are reported. Any other label passes
through unchanged. The result, a new top of the label stack with its
metadata, goes to the header editor. The router has eight slices, with one
copy of the block in each.

The tables sit in sixteen banks. Each bank holds one 256 x 128 segment-list
macro (SEG) and one 256 x 32 adjacency macro (ADJ), which gives 4096 entries
of each kind in 32 SRAMs. The lanes reach the banks through a 4 x 16 request
crossbar and get their data back through a 16 x 4 return crossbar. Each bank
has an arbiter. Software writes the tables and the two label ranges
over APB.

Each lane accepts one descriptor per clock. A descriptor whose list fits in
one table entry leaves 7 cycles after it was accepted, and one that reads two
entries leaves 11 cycles after. The block is flat, in ASAP7, at 1.45 GHz
(689.6 ps) at the SS corner (0.63 V, 100 C). The top module is
``laoag_sidx``. Its parameter ``LANES`` sets the lane count, 4 by plan, and
2 to 5 are allowed once trial synthesis has given the area. All cell counts
and areas in this document are estimates until synthesis and layout replace
them.

A short example shows the whole path. Software sets the global range to
labels 16000 to 16999 with index base 0x100. Lane 2 receives a descriptor
whose active label is 16005. Its index is 0x100 + 5 = 0x105, which is bank
5, row 0x10. The SEG word there holds three labels (100 deepest, then 101
and 102) and no next pointer, and the ADJ word holds egress 12 and next hop
0x0345. Seven cycles later lane 2 offers a stack of 102, 101, 100 on top of
the input labels that lay below 16005, with egress 12, next hop 0x0345 and
result BINDING.

The interface specification gives what is seen at the ports
and registers, and the outcome wherever requests meet. The reference model
in ``model/``, with the model patch of release 1.3 applied, is the
executable form of the function section below (see Release 1.3).


Function
========

Descriptor in
-------------

A descriptor is 192 bits. Lane ``l`` uses ``lkp_desc[192l+191:192l]``.

.. list-table:: Input descriptor
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [32i+31:32i]
     - LSE i
     - Label stack entry i (i = 0 to 3). LSE 0 is the active label, the top
       of the stack.
   * - [151:128]
     - handle
     - Packet handle, carried to the output unchanged.
   * - [154:152]
     - lse_count
     - Number of valid LSEs (0 to 4). Values 5 to 7 are invalid.
   * - [157:155]
     - pass
     - Pass count, 0 on a packet's first pass.
   * - [191:158]
     - reserved
     - Ignored.

Input and output LSEs have the usual MPLS layout, with the label in [31:12],
TC in [11:9], S in [8] and TTL in [7:0].

Descriptor out
--------------

An output is 320 bits. Lane ``l`` uses ``hdr_desc[320l+319:320l]``.

.. list-table:: Output descriptor
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [32i+31:32i]
     - slot i
     - Output LSE i (i = 0 to 7). Slot 0 is the new top of the stack. Slots
       at and beyond out_count are zero.
   * - [279:256]
     - handle
     - The input handle.
   * - [283:280]
     - out_count
     - Number of slots used (0 to 8).
   * - [286:284]
     - replaced
     - Number of input LSEs, counted from the top, that the used slots stand
       for. The header editor removes that many LSEs from the packet and
       puts the used slots in their place.
   * - [289:287]
     - pass
     - The input pass count, plus one for a CONTINUE result.
   * - [290]
     - recirculate
     - 1 for a CONTINUE result only.
   * - [293:291]
     - result
     - Result code, see below.
   * - [303:294]
     - egress
     - Egress interface (10 bits), from the ADJ word. Zero unless the
       result is BINDING, CONTINUE or ADJACENCY.
   * - [319:304]
     - next_hop
     - Next-hop index (16 bits), from the ADJ word, zero under the same
       rule.

.. list-table:: Result codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 0
     - PASS
     - The active label is in neither range or is below 16, or there is no
       valid LSE. The stack is unchanged.
   * - 1
     - BINDING
     - A binding SID was expanded and its list is complete.
   * - 2
     - CONTINUE
     - A binding SID was expanded in part. The packet must recirculate so
       that the rest of the list expands on the next pass.
   * - 3
     - ADJACENCY
     - An adjacency SID was popped.
   * - 4
     - INVALID
     - An entry or the descriptor is not usable. Nothing is pushed.

Table entries
-------------

.. list-table:: Segment-list entry (SEG, 128 bits)
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [19:0]
     - label0
     - Deepest label of the entry.
   * - [39:20], [59:40], [79:60]
     - label1 to label3
     - Further labels, each above the one before.
   * - [82:80]
     - count
     - Valid labels, 1 to 4. The values 0 and 5 to 7 make the entry invalid.
   * - [85:83]
     - TC
     - Traffic class of the pushed labels.
   * - [86]
     - next_valid
     - The list continues at next_index.
   * - [98:87]
     - next_index
     - Table index of the next entry.
   * - [99]
     - bind_valid
     - The entry has a stored binding label.
   * - [119:100]
     - bind_label
     - Stored binding label, pushed on top when a pass stops at this entry.
   * - [127:120]
     - spare
     - Ignored.

.. list-table:: Adjacency entry (ADJ, 32 bits)
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - next_hop
     - Next-hop index.
   * - [25:16]
     - egress
     - Egress interface.
   * - [30:26]
     - spare
     - Ignored.
   * - [31]
     - valid
     - The entry may be used.

A table index is 12 bits. The bank is ``index[3:0]`` and the row is
``index[11:4]``, which puts consecutive indices in different banks. SEG and
ADJ share the index, and a bank returns both as one 160-bit word, SEG in
[127:0] and ADJ in [159:128]. A macro that an access does not need is not
enabled, and the bank returns its half of the word as zero. The bank's clock
gate stays open for every read until BRD has loaded, so a table read with
neither select still loads an all-zero word.

Lists are stored bottom first and grow in depth, by chaining entries through
next pointers, rather than in entry width. This is the way the fixed-width
tables of *Hardware Implementation of Petri Net-Based Controller with
Matrix-Based Look-Up Tables* (sections III.3 and III.4) grow, in address
space at a constant word width.

Classification
--------------

The classifier holds two ranges, global (binding SIDs) and local (adjacency
SIDs). Each range has a 20-bit base, a 13-bit size (0 to 4096, where 0 means
empty) and a 12-bit index base. A label ``L`` lies in a range when
``base <= L < base + size``, compared in 21 bits so that no range can wrap.
Its table index is ``(index_base + (L - base)) mod 4096``. This is the
base-plus-offset table addressing of *A Study on Design and Construction of
a Special Processor for Digital Filtering* (section 2), where each
coefficient owns a block of one memory. Both ranges index the same 4096
entries, and software divides them up. When the ranges overlap, the global
range wins.

Labels 0 to 15 are the special-purpose labels of MPLS. An active label below
16 lies in neither range, whatever the ranges hold, so it never selects a
table entry. Software may still program a range that starts below 16, and
only its labels from 16 up then select entries.

A descriptor is classified in the cycle after it enters the input register,
with the ranges in force in that cycle. The outcomes, in this order, are:

* ``lse_count`` 0 gives PASS, and ``lse_count`` 5 to 7 gives INVALID, with
  no table read. These two hold whatever the active label is.
* With ``lse_count`` 1 to 4, an active label below 16 gives PASS with no
  table read.
* An active label in neither range gives PASS.
* An active label in the local range reads ADJ only at its index. A clear
  valid bit gives INVALID. Otherwise the result is ADJACENCY.
* An active label in the global range reads SEG and ADJ at its index in one
  access (the first entry, A). If A has ``next_valid`` set, the lane then
  reads SEG only at ``A.next_index`` (the second entry, B), 4 cycles later
  through the chain loop.

For example, with the global range at base 0, size 4096 and index base 0,
label 3 with ``lse_count`` 2 gives PASS and reads nothing, label 3 with
``lse_count`` 6 gives INVALID, and label 16 reads the entry at index 16.

Expansion
---------

Let ``n`` be ``lse_count`` and ``act`` the active LSE. The pushed labels,
deepest first, are A's labels ``label0`` to ``label(a-1)`` (``a`` =
A.count), then, if B was read, B's labels ``label0`` to ``label(b-1)``. When
B continues (B has ``next_valid`` set), its stored binding label goes on top
of them. Each pushed LSE takes its label and its TC from the entry it came
from (the binding label takes B's TC), and its TTL from ``act``. The deepest
pushed LSE takes the S bit of ``act``, and the other pushed LSEs have S = 0.

The output stack, top first, is the pushed labels from the last pushed down
to the deepest, followed by input LSE 1 to LSE n-1 unchanged, cut at 8
slots. ``replaced`` is 1 plus the number of input LSEs below the active one
that were copied. Input LSEs that did not fit stay in the packet below the
output, which is why ``replaced`` counts only the copied ones. The hardware
does not check that the S bits of the input agree with ``lse_count``.

.. list-table:: Output by result
   :header-rows: 1
   :widths: 14 34 12 12 28

   * - Result
     - Slots
     - out_count
     - replaced
     - Other fields
   * - PASS
     - Input LSE 0 to n-1 unchanged
     - n
     - n
     - egress and next_hop 0, recirculate 0, pass unchanged
   * - INVALID
     - Input LSE 0 to n-1 unchanged, as for PASS
     - n
     - n
     - as PASS
   * - ADJACENCY
     - Input LSE 1 to n-1
     - n-1
     - n
     - egress and next_hop from the ADJ word, pass unchanged
   * - BINDING
     - Pushed labels, then input LSE 1 to n-1, cut at 8
     - slots used
     - see above
     - egress and next_hop from A's ADJ word, pass unchanged
   * - CONTINUE
     - as BINDING, with the stored binding label on top
     - slots used
     - see above
     - as BINDING, recirculate 1, pass + 1

An ``lse_count`` of 5 to 7 is taken as given, although only LSE 0 to 3
exist. Its INVALID output copies those four, leaves slots 4 and up zero,
and gives the count itself as out_count and replaced.

Take the example of the introduction with ``n`` = 2, ``act`` = (16005, TC 2,
S 0, TTL 64) and LSE 1 = (3000, TC 0, S 1, TTL 63). The output is 102, 101,
100 (TC from A, S 0, TTL 64) and then 3000 unchanged, with out_count 4 and
replaced 2. If A instead held 4 labels and pointed to a B with 4 labels, the
8 pushed labels would fill all slots. LSE 1 would then stay in the packet,
with out_count 8 and replaced 1.

Invalid cases
-------------

The result is INVALID, with the output given above, in each of these cases:

* ``lse_count`` above 4.
* Any entry read with count 0 or above 4.
* An ADJ word read with valid clear (an adjacency SID, or A of a binding
  SID).
* A has ``next_valid`` set and ``A.next_index`` equals A's own index.
* B has ``next_valid`` set and ``B.next_index`` equals B's own index.
* B continues and has ``bind_valid`` clear.
* B continues and ``B.bind_label`` is below 16, which would push a
  special-purpose label as the binding label.
* B continues and ``B.bind_label`` equals the active label.
* B continues and A.count + B.count is 8, because a continuing pass can
  carry at most seven labels read under the binding label.
* B continues and the input pass count is 7, the pass limit.

All invalid cases give the same output and need no order among them. When A
alone already makes the result invalid and has ``next_valid`` set, the
design may read B or skip it. Only the latency differs (7 or 11 cycles).

Recirculation
-------------

A pass reads at most two entries. When the second one continues, the pass
pushes the labels read with the stored binding label on top, sets
recirculate, and adds one to the pass count. The router sends the packet
round again, and on the next pass the stored binding label is the active
label. It must select, through the global range, the entry at B's next
pointer. The hardware does not check this, and software must keep it. A
stored binding label below 16 can select nothing, and a pass that would push
one ends in INVALID instead (see Invalid cases).
Because of the pass limit, a loop in the tables ends in INVALID after at
most seven recirculations. TTL is copied, not decremented, so TTL cannot end
such a loop.

For example, a list of eleven labels is stored as A (4 labels) pointing to B
(3 labels, continuing, binding label ``Lb``), and ``Lb`` selects C (4
labels). The first pass pushes A's four, B's three and ``Lb`` on top (8
slots) with CONTINUE. The second pass replaces ``Lb`` with C's four labels
and ends with BINDING. A list of nine labels split as A (4) and B (4,
continuing) cannot work, since only seven read labels fit under the binding
label, and it gives INVALID on its first pass. Such a list must keep at most
seven labels in the first two entries, for example as 4, 3 and 2.

An entry that starts a pass is reached through the global range, either from
the lookup stage or through a stored binding label, and it needs a valid ADJ
word. An entry reached only as a second entry is read for its SEG word alone
and leaves its ADJ word free. The SEG word at an adjacency SID's index can
serve as a second entry in the same way.


Pipeline
========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Unit
     - Count
     - Contents
   * - ``sidx_lane_in``
     - per lane
     - Input register, classifier, context allocation.
   * - ``sidx_lane_ctx``
     - per lane
     - Context buffer, in arrival order, holding each descriptor and its
       returned entries (about 8 slots).
   * - ``sidx_lane_req``
     - per lane
     - Request register REQ, the 4-entry continuation queue, the lane's copy
       of every bank's arbitration state, the return select and the return
       register LRET.
   * - ``sidx_xbar_req``
     - one
     - Request crossbar. Each lane request and the table-port request are
       broadcast to all banks and to all lanes.
   * - ``sidx_bank``
     - per bank
     - Arbiter, bank address register BADDR, the two macro wrappers, bank
       mux and bank read register BRD.
   * - ``sidx_xbar_ret``
     - one
     - Return crossbar, built as a grid. Each bank word crosses every lane
       stripe, and each lane taps the words with its one-hot select. A fifth
       select returns table reads.
   * - ``sidx_lane_push``
     - per lane
     - Two-stage eight-label merge and the two-entry output buffer.
   * - ``sidx_apb``
     - one
     - APB slave, shadow ranges, table command staging and the APB half of
       the handshake.
   * - ``sidx_core_regs``
     - one
     - Ranges in force, table command port, counters and the core half of
       the handshake.

The SRAMs, clock gates, the clock mux and the synchronizers sit behind the
wrappers ``sidx_sram_seg``, ``sidx_sram_adj``, ``sidx_clock_gate``,
``sidx_clock_mux``, ``sidx_sync`` and ``sidx_reset_sync``.

Cycle by cycle
--------------

Edges are counted from the edge that accepts the descriptor (edge 0).

.. list-table:: Single-entry expansion without contention
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - 0
     - IN
     - Input port to the input register.
   * - 1
     - REQ
     - Range compare and index.
   * - 2
     - BADDR
     - Request crossbar wire, bank arbiter, address mux.
   * - 3
     - macro
     - BADDR to the macro pins. The SRAM captures the address.
   * - 4
     - BRD
     - SRAM read and bank mux.
   * - 5
     - LRET
     - Return crossbar wire and the lane's select.
   * - 6
     - MERGE1
     - First half of the merge.
   * - 7
     - OUT
     - Second half of the merge, into the output buffer. ``hdr_valid`` is
       high after this edge.

Bank access, from REQ to LRET, is 4 cycles for each bank, the farthest
included. A descriptor that reads no table (PASS, and INVALID by
``lse_count``) is complete when it takes its context slot at edge 1. It is
taken into MERGE1 at edge 2 and reaches OUT at edge 3 when its lane is
empty, and otherwise follows the older descriptors of its lane in order,
because the push unit takes only the oldest slot.

A second entry goes round the chain loop LRET, BADDR, macro, BRD, LRET,
which is fixed at 4 cycles (edges 5 to 9). The returned next pointer goes
from LRET straight to the lane's request port and the bank arbiter, without
passing REQ. MERGE1 then follows at edge 10 and OUT at edge 11. No stage can
be added to the loop.

The table port has a request register, which stands where a lane's
REQ stands. A table command enters BADDR one edge after its request and, as
a read, returns 4 edges after it, because the table port never loses.

Requests and arbitration
------------------------

Each cycle a lane offers one request, the oldest waiting continuation if
there is one, else a new request. A bank grants the table port first, then
the lanes round-robin. A lane that loses keeps its request and holds its
younger ones, and issue and completion stay in order. A continuation that
loses waits in the continuation queue, oldest first. This keeps its next
pointer when the next return overwrites LRET. While the queue holds an
entry, no new request leaves the lane. At most three younger first reads are
then still in flight, and four entries are enough.

The lane must know within the cycle whether its request won. Each lane
therefore keeps a copy of every bank's arbitration state, updated from the
same broadcast requests as the bank's arbiter. The bank arbiters and all
copies run on the ungated clock and reset together, and an assertion in the
RTL checks in each cycle that the copies equal their bank's state. A grant
sent back from the bank would replace the copies only if placed timing
showed that round trip (about 570 um of wire) closing with margin.

Context and output buffers
--------------------------

The context buffer holds about 8 slots, which lets a stream of single-entry
expansions run at one descriptor per clock with ``lkp_ready`` from a
register. A stream of two-entry chains then runs at half rate, because each
chain takes two request slots. In a mixed stream a chain also holds the
completion of younger descriptors in its lane for up to 4 cycles, and the
buffer can fill. We accept that cost and state it in the interface
specification. A buffer of about 12 slots would remove it at about 7,000
more flops, which is not worth it while the stated rates hold.

ASAP7's flops have no enable, so a held register costs a 2:1 mux per bit.
Each slot therefore has three clock gates, one for each group of fields
that one event writes: the descriptor at allocation, the first entry and
the second entry. The gates open on the decoded allocation strobe and on
the return register's one-hot selects, and their flops load without a
mux. The completion flag ``slot_done``, which three events write, keeps its
mux. The MERGE1 registers of the push unit have a gate of their own, open
whenever MERGE1 can move on. Because no mux holds these flops, a gate that
stays open when it should close corrupts a waiting slot at once, and the
testbench catches each such fault.

The output buffer holds two entries per lane as a shift pair, and keeps
its hold muxes. Its enable comes from ``hdr_ready``, which arrives too late
for a gate's clock pin. The head
register drives ``hdr_desc`` and ``hdr_valid`` directly, and ``hdr_ready``
feeds only the load enables of the two registers. No path then runs from an
input port to an output port, and a single-cycle ready pulse cannot
duplicate or drop a descriptor. The plan first had a 2:1 select after the
two registers. Its select line drove 320 loads and missed the 359.6 ps output
budget by about 280 ps in the synthesis estimate, so the head register now
drives the pins.

Ordering and contention
-----------------------

Each lane completes its descriptors in arrival order, and the lanes are
independent of each other. The table port wins each bank conflict, and a
lane read that meets a table write at its bank retries and reads the new
word. The ranges switch at one core edge for all lanes. Because a chain
reads its two entries at different times, a write between them is seen by
the second read only. The interface specification states the outcome of each
such meeting and the rules that software follows to stay clear of them.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 22 34

   * - SDC clock
     - Port
     - func
     - shift
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - ``clk``
     - 689.6 ps
     - 10 ns
     - 20 ps, 8 ps
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - replaced by ``clk``
     - 0.3 ns, 8 ps

The two clocks are asynchronous. All traffic from APB to the core passes one
four-phase request and acknowledge handshake with held data. The APB side
holds the command (operation, selects, index, 160-bit write word, the two
range words of 45 bits each and the register code) stable while its request
is high, and the core holds its 160-bit read word while its acknowledge is
high. Each side takes the other's level through a two-stage synchronizer and
samples the held word only once the synchronized level says that it is
stable. The held words must reach the other side within one period of the
receiving clock (689.6 ps into the core, 10 ns into APB). That is half of
the two periods that the synchronizer guarantees, and the constraints bound
these paths with a maximum delay instead of removing them.

Software writes both ranges into shadow registers in the APB domain and
commits them with one command. The core then switches all range fields at
one edge. The ranges in force live only in the core, and APB reads them back
through the handshake.

The modes are ``func`` and ``shift``, and only these two are timed. In func,
``scan_mode`` and ``scan_en`` are 0. In shift both are 1, ``clk`` runs at
100 MHz, and the APB registers take ``clk`` through ``sidx_clock_mux``, so
that all chains shift on one clock. The reset synchronizers pass their pin
straight through in shift, which gives the tester direct control of both
resets.


Resets
======

Structure
---------

``rst_n`` and ``presetn`` are asynchronous and active low. Each is
synchronized into its own domain, assertion included, because ASAP7 has no
scan flop with an asynchronous reset, and all logic behind it resets
synchronously. ``sidx_reset_sync`` shifts the pin through four stages. Its
logic reset is the third stage, and its port reset is high while any of the
second to fourth stages is. The port reset thus starts one edge before the
logic reset and ends one edge after it. The port handshake registers
(``lkp_ready``, ``hdr_valid`` and ``apb_pready``) are cleared by the port
reset and are also masked by it at the ports. The ports are therefore
quiet from at least one edge before the logic reset until at least one edge
after it, and no port completes a transfer at an edge at which the logic
behind it is in reset. Reset also forces all clock gates open, to let each register see the
reset edges.

Each half of the handshake is also reset by the other domain's reset,
synchronized into that half's clock by a further ``sidx_reset_sync``. A
reset of either side alone therefore returns both halves to idle without
replaying a command.

What each reset does
--------------------

A core reset alone clears the lanes, the banks' registers, the arbiters and
their copies, the output buffers, the counters and the core half of the
handshake. Descriptors that were accepted and not yet taken at the output
are discarded without an output. The ranges in force become empty (all
fields 0), and labels pass through until software commits ranges again. The
SRAM contents survive. The core's read word is not reset. It loads only for
a read command, which keeps data stable while the APB side samples it. The
APB registers keep their values. The APB side learns of the reset through
its synchronizer, refuses core accesses while it sees the core in reset, and
sets the sticky bit STATUS.core_reset. That bit reads 1 from the first access
that sees the core in reset, and a write of 1 that completes while the APB
side still sees the core in reset leaves it set.

An APB reset alone clears the APB registers (shadows, staged table words,
the last table read) and both halves of the handshake. A command that the
core had not yet performed is dropped, and one that it had performed stays
done. A table write is therefore either in the SRAM as a whole or absent,
and a range commit is applied whole or not at all. The data path, the
ranges in force, the tables and the counters go on untouched, and traffic
continues. STATUS resets to 0x0000_0001 (core_reset set), because after an
APB reset software cannot know what happened to the core and must check
the ranges in force.

Both resets together do both of the above.

Reset timing
------------

The table counts rising edges of a domain's clock after its reset pin
changes, with edge 1 the first edge after the change. Each count grows by
one edge in silicon when the first synchronizer stage resolves late. A
simulation never shows that case.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - After the pin falls
     - After the pin rises
   * - Port reset high
     - from after edge 2
     - until after edge 4
   * - Logic reset acts
     - at edge 4 and later
     - last at edge 3, logic runs from edge 4
   * - ``lkp_ready`` and ``hdr_valid`` low
     - from after edge 2
     - until after edge 5
   * - Transfers on the lookup and header interfaces
     - last at edge 2
     - first at edge 6
   * - ``apb_pready`` low
     - from after edge 2
     - until after edge 5
   * - APB accesses
     - last completes at edge 2
     - first completes at edge 6
   * - APB side sees the core in reset (``rst_n`` counted in ``pclk``
       edges)
     - for accesses completing at edge 5 and later
     - up to accesses completing at edge 4
   * - Core half of the handshake held by the APB reset (``presetn``
       counted in ``clk`` edges)
     - at edge 4 and later
     - last at edge 3

The first six rows apply to the core domain with ``rst_n`` and ``clk``, and
to the APB domain with ``presetn`` and ``pclk``. The APB side learns of a
core reset through three synchronizer stages, and it decides each response
one cycle before ``PREADY``. It therefore still takes the core as running
for accesses that complete in the first four ``pclk`` cycles after
``rst_n`` falls, and still takes it as in reset for the first four after
``rst_n`` rises. After ``presetn`` falls, accesses complete against the old
APB state for two ``pclk`` cycles. The interface specification gives the
outcome of an access in each of these windows.

Minimum reset length
--------------------

A core reset alone must keep the core half in reset until the APB half has
dropped its request and that low level has crossed the core's synchronizer.
Otherwise a command that was in flight (a range commit, say) would run again
after the reset. Counting from the fall of ``rst_n``:

* The APB side sees the reset after at most 4 ``pclk`` edges (3, plus one
  for late resolution), 40 ns.
* Its half drops the request at the next edge, by 50 ns.
* The core synchronizer shows the low level within 3 ``clk`` periods, by
  52.1 ns.
* The core half leaves reset at the fourth ``clk`` edge after ``rst_n``
  rises, at least 3 periods (2.07 ns) after the rise.

``rst_n`` must therefore stay low for at least 50 ns. The same count holds
for an APB reset alone, with the roles of the halves exchanged. It is also
long enough for the APB side to see a core reset at all and set
STATUS.core_reset, and for each side's synchronized acknowledge to read low
before it leaves reset. We require each reset to be low for at least 8
``pclk`` periods (80 ns) with both clocks running, which leaves three
``pclk`` periods for clock phase and margin. Inside the core a single reset
edge clears all registers, and the core alone would need far less.


Floorplan
=========

Outline
-------

The die is a rectangle 1.5 times as tall as it is wide. It is sized so that
cells, taps and macros fill 66% of the core at the first floorplan, and it
is fixed at RTL freeze. The 66% counts each flop at its scan-flop size,
because the swap to scan flops follows the floorplan at once. The core
steps by 8 rows (2.16 um) in height and 8 sites (0.432 um) in width, so it
is 1.5 times as tall as it is wide only to within about 0.4%. The die, which
is what the chip reserves, is exactly 1.5. It is 2.16 um taller than the
core at top and bottom, the least margin that keeps the rows on the M2 and
M4 track patterns, and the side margins take the rest in whole sites
(1.728 um at 199.584 x 300.240 um of core, so 203.04 x 304.56 um of die).

The synthesized netlist of release 1.1 has 11,230 um\ :sup:`2` of cells
(scan-flop sizes) and the macros take 28,090 um\ :sup:`2`. With about
80 um\ :sup:`2` of taps that fills 65.8% of the core, the nearest to 66% that
the steps allow. The die is 61,838 um\ :sup:`2`, 4.1% smaller than release
1.0's 64,497 um\ :sup:`2`. Descriptors cross it from west to east, over the
short side.

Macro rows
----------

Banks 0 to 7 form a row flush with the north edge of the core, and banks 8
to 15 a row flush with the south edge. Each row holds the 8 SEG macros in
pairs whose pin edges face a shared channel, and the 8 ADJ macros in stacks
of two (84 um, the SEG height) that also face channels. A row is 167.2 um of
macro width with six channels of 5.4 um (6.3 um in release 1.0). The channels carry pin-access
routing only, under placement blockages, and no short row beside a macro
then needs taps. Halos are 1 um or less. The macros block M1 to M4 only, and
wires, the north pins included, cross them on M5 to M7.

Both macros have their pins on M4 along one vertical edge, the read data at
the low end of that edge in R0. A macro may take any orientation that keeps
the pin edge vertical (R0, MX, MY or R180), and we choose the one that puts
the clock, address and enable pins next to the bank strip. That is MX or
R180 in the north row, and R0 or MY in the south row. The read data then
leaves at the outer end of the pin edge, up to 80 um from the strip.

The first layout had the opposite choice, with the read data towards the
band. Every SRAM clock pin then sat about 80 um from the nearest row, its
clock slew passed 60 ps, and the SRAM clocks arrived 100 ps behind their
bank registers at FF, which no hold repair could absorb cheaply. The read
path kept about 300 ps of slack at placement after the change, because the
SRAM's own clock-to-output leaves the cycle room for the wire.

Centre band
-----------

The band between the rows (about 130 um) holds the crossbar and the lanes.
A strip of about 7 um along each inner edge holds that row's bank logic
(arbiters, BADDR, bank mux, BRD, clock gates) and the hold buffers of its
SRAM inputs, next to the row's macros. Each bank's logic is held by a placement
region of about 19.9 x 9.7 um under its SEG macro. Without it the placer put
bank address registers up to 150 um from their SRAMs and the read register
inside the band. Between the strips the lanes run west
to east as horizontal stripes, lane 0 to the north, about 32 um each at
``LANES`` = 4 and 26 um at 5. Input registers, classifiers and context
buffers lie at the west end of a stripe, the request port in the middle, and
the merge and output buffer at the east end. Each bank's 160-bit word runs
vertically from its strip across all lane stripes. Each lane taps every bank
word with its one-hot select and accumulates the result along its stripe.
The only horizontal return traffic in a stripe is then the lane's 160 bits.
The APB unit sits at the top of the band near the middle of the north edge.

::

                 north edge: clk, resets, APB, scan (M5)
      +---------------------------------------------------+
      |  banks 0-7: SEG pairs, ADJ stacks, channels  84 um |
      +---------------------------------------------------+
      |  bank strip 0-7            APB                     |
    W |  lane 0  in, classify, context | req | merge, out  | E
      |  lane 1                                            |
      |  lane 2                                            |
      |  lane 3                                            |
      |  bank strip 8-15                                   |
      +---------------------------------------------------+
      |  banks 8-15                                  84 um |
      +---------------------------------------------------+

The picture below shows the routing of the release 1.2 layout as track usage,
drawn by ``make picture``. The die is drawn twice, with the horizontal
layers M2, M4 and M6 on the left and the vertical layers M3, M5 and M7 on
the right. Each 2 um tile is coloured by the length of signal wire on those
layers over the length of track still free once the SRAM obstructions and
the supply straps are taken out. We draw usage rather than the wires,
because at this scale one pixel spans about ten tracks. Between the macro
rows the horizontal layers are 38% used on average and the vertical layers
27%. The fullest horizontal tiles (up to 82%) run along the two bank strips
and around the return crossbar, and the fullest vertical ones (up to 76%)
lie over the crossbar and in the column at the east edge of S2 and S10,
where the bank words cross the band. Note that the placer keeps lanes 0 and
3 as stripes, but splits lanes 1 and 2 into a small western part and a large
eastern part, around the crossbar, the APB unit and the core registers in
the west half of the band.

.. figure:: images/routing.png

   Share of the free tracks used by the final wires, 2 um tiles.

Pins and layers
---------------

Descriptors enter on the west edge and leave on the east edge, on M4 and M6.
Clocks, resets, APB and scan sit on the north edge on M5. The south edge has
no pins. West and east pins are in lane order, lane 0 at the north end, and
each lane's pins lie within the part of the edge that its stripe takes. The
pin script fixes the order of bits within a lane. Signals route on M1 to M7.
M8 and M9 belong to the chip grid.


Power grid
==========

The block grid ends at M7, and its M7 straps are the supply pins. It has M1
and M2 rails on the cell rows, M5 and M7 straps running vertically and M6
straps running horizontally. M5 straps cross each macro and connect to its
M4 supply rails, with at least two straps of each supply over each macro,
which needs a finer pitch over the 8.36 um wide ADJ macros than over the
core. The chip feeds the block where its M8 straps cross the M7 straps.

Static IR drop must stay within 3% of the supply on each rail, VDD and VSS
separately, which is 21 mV at 0.7 V. The analysis takes 3.0 mW for each SEG
macro and 1.2 mW for each ADJ macro, 67.2 mW for the 32 macros together, and
the cell power from the workload's activity on the final netlist. The
largest draw lies at the north and south edges, where the macros are. The 3%
is counted from the block's M7 pins. The drop in the chip's M8 and M9 grid
adds to it and must come out of the chip's own share.


Clock and scan structure
========================

One core clock tree is built from ``clk``. It feeds all core registers and
the 32 SRAM clock pins, with no separate macro tree. Each lane and each bank
has an integrated clock gate (``sidx_clock_gate``), whose test enable is
``scan_en`` and whose enable is forced to 1 during reset. Below each lane
gate sit the 24 slot gates of its context buffer and its MERGE1 gate, 120
gates in all. The arbitration state (bank arbiters and their copies in the
lanes) and the lane input registers stay on the ungated tree.

A gate's enable is due at the gate's clock pin, which the tree places ahead
of the flops behind it by the gate's own delay and its subtree. With the
slot gates below it, a lane gate's clock pin comes about 290 ps ahead of the
mean register clock at SS. The enable therefore takes only register outputs
(the port reset, the input register's valid bit and the busy flags of the
context buffer and the push unit). The input register itself runs on the
free clock, so that ``lkp_valid`` and ``lkp_ready`` need not open the gate
in the cycle that a descriptor arrives. That descriptor opens it one cycle
later, for the edge that allocates its slot. The APB registers have a small tree from the output of
``sidx_clock_mux``. Because port budgets count from the mean clock arrival
at the registers, the tree keeps the port registers at the west and east
edges close to that mean.

``make check-clock-tree`` measures the finished tree in both modes at SS and
FF, one corner a session, from the extracted parasitics. It reports the
insertion delay of each clock and the skew over all its sinks, and it fails
on two bars. The sinks of one branch (one clock gate, the clock mux or the
free tree) must arrive within 60 ps of each other, twice the target that the
tree builder is given. Each SRAM clock pin may arrive at most 50 ps after
the mean clock of its bank's registers. The first layout had 100 ps there.

The 50 ps bound protects the two bank cycles on either side of the macro.
A macro input is held against the SRAM clock, so each picosecond by which
that clock trails the BADDR registers must be added as delay on all 2,880
macro inputs at FF. They already need about 43 ps each (see SRAM hold), and
we let that grow by at most about the same again, to about 93 ps, which
rounds the bound to 50 ps. At SS the read data starts from the SRAM clock,
so the same lateness comes straight off X3, the cycle with the least margin
(160 ps in the table below), and 50 ps takes less than a third of it. The
tree builder balances the macro clock pins against the registers only
coarsely, which is why the bound is checked on the built tree, at SS and
at FF.

The SDC sets no slew limit on clock paths, so the check reads no clock
slew. The sign-off limits the slew at the register clock pins itself.

Full scan uses 48 chains balanced to within one flop, about 480 flops each,
stitched after the first global placement. A scan hop has no logic, so its
hold slack is the launching flop's clock to output less what the two clock
paths do not share. Two flops behind different clock gates share their clock
only above the gates, and the 5% derates on both gated trees took about 14 ps
of such a hop's slack, so in release 1.1, whose chains walked strips by place,
most of the 12,069 hold buffers sat on scan inputs. The chains therefore
visit the flops of one clock branch (one clock gate, the clock mux or the
free tree) together, row band by row band over the branch's own area, and
the branches follow each other from north to south. The tour runs in
columns, because a context-buffer branch spans its lane's stripe, and a tour
in rows crossed the stripe's horizontal tracks once a row. The walk is cut
into 48 chains, which take the scan pins west to east in order of where they
lie. Only 120 hops cross between branches, against 13,746 in 1.1. The scan
wire from flop to flop grew from about 29 mm to 98.5 mm, and the routed
wire of the whole block by 1.2%, since 9,600 fewer hold buffers need no
wires. A lockup latch sits
wherever a chain passes from one clock tree to the other. The APB flops of a
chain sit between the two halves of its core flops, with a lockup latch each
way. A chain that started on an APB flop would miss hold at its ``scan_in``
in shift, where the APB tree runs about 45 ps behind the core registers that
the port budgets count from, and one that ended on an APB flop would make
its ``scan_out`` a crossing from ``apb_clk`` in func. A synchronizer's
first stage is never the last flop before a lockup latch or a chain's
``scan_out``, so that in function its output still reaches only its second
stage and the scan input of the next flop, which is read only in shift. An
APB part of a chain that holds nothing but first stages is moved to the
start of the nearest chain with another APB flop, and as many core flops
move back, so the chains stay balanced. A shift of the whole chain takes about 480 cycles (4.8 us at
100 MHz).


Sizes and margins
=================

All figures in this section are estimates. Synthesis and layout replace
them, and the run records keep what was measured.

Trial synthesis
---------------

The outline is fixed from the first full synthesis, which also decides
``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells at trial synthesis (release 1.0)
     - 91,462 (41,004 um2 with the macros)
   * - Cells at synthesis, release 1.1
     - 64,134 (38,749 um2 with the macros)
   * - ``LANES`` chosen
     - 4

The trial count was 20% above the estimate of about 76,000. We kept 4 lanes,
because the throughput target of 5.8 G descriptors/s needs four lanes at one
descriptor per lane per clock (three give 4.35 G/s). The excess was mostly in
the context buffers. ASAP7's flip-flops have no enable input, so every slot
field that held its value cost a 2:1 mux (AO32) and an inverter on the
flop's QN, and a lane's buffer came to 11,483 cells against the estimate of
7,000. Release 1.1 puts the slot fields and the MERGE1 registers behind
clock gates (see Context and output buffers). That takes out 13,836 hold
muxes (AO32 cells fall by 14,148 and INVx1 by 12,995), and a lane's buffer
falls to 5,400 cells.
The count is well inside the sign-off's ceiling of 152,000 cells.

Cells
-----

.. list-table:: Cell estimate at LANES = 4
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Lane input and classifier
     - 4 x 1,000
   * - Context buffer
     - 4 x 7,000
   * - Request port, continuation queue, arbiter copies, return select
     - 4 x 3,000
   * - Merge and output buffer
     - 4 x 5,500
   * - Banks
     - 16 x 500
   * - APB, core registers, table port, synchronizers
     - 5,000
   * - Total at synthesis
     - about 79,000 (64,134 measured in release 1.1, see below)
   * - SRAM input hold buffers, added in layout
     - 4,000 to 8,000

A lane is about 16,500 cells, and each step of ``LANES`` moves the block by
that much (about 62,500 cells at 3 and 95,500 at 5). About 23,000 flops take
three fifths of the cell area once scanned. At ``LANES`` = 5 the 95,500
synthesized cells stay within the 110,000 that one sign-off level takes on
ASAP7, and the most hold buffers bring the layout to about 103,500. SLVT
cells may be at most 35% of all cells, and LVT cells are not limited.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - 16 SEG macros, 16.72 x 84.0 um
     - 22,471.7 um\ :sup:`2`
   * - 16 ADJ macros, 8.36 x 42.0 um
     - 5,617.9 um\ :sup:`2`
   * - Cells with scan flops, about 0.175 um\ :sup:`2` each on average
     - about 13,800 um\ :sup:`2`
   * - Core at 66%
     - about 63,470 um\ :sup:`2`, 205.7 x 308.6 um
   * - Hold buffers after the clock tree
     - 230 to 470 um\ :sup:`2`, under one point of utilization

Taps (0.03 um\ :sup:`2` each, one within 30 um of each cell) add about
0.2 points. Release 1.1 measured 11,230 um\ :sup:`2` of cells at the
floorplan and a core of 199.584 x 300.240 um. Its clock tree stage added
8,886 hold buffers, most of them on scan inputs between flops behind
different slot gates (see Clock and scan structure). With the chains
stitched by clock branch and the delay cells offered to hold repair,
release 1.2's tree stage adds 1,329, most of them on the lane input
registers' data and on the SRAM inputs.

Track budget
------------

The vertical layers (M3, M5, M7 at 36, 48 and 64 nm pitch) and the
horizontal layers (M2, M4, M6 at the same pitches) each give about 64
tracks per um.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Region
     - Demand
     - Supply
     - Use
   * - Vertical across the band
     - 2,560 return bits (16 x 160), about 240 request and write bits
     - about 13,200 tracks over 205.7 um
     - about 21%
   * - Horizontal in one lane stripe
     - about 830 (descriptor, return, output, context)
     - about 2,000 at 31 um, 1,600 at 25 um
     - 42% to 52%

Counting M4 and M6 alone, which carry the long horizontal wires, a stripe
is 72% full at ``LANES`` = 4 and 90% full at 5, before the M6 power straps.
The stripe is the block's tightest routing region, and the congestion map
of the first global route decides it. That route had no overflow. It used
29.9% of the vertical tracks across the band (3,741 of 12,497 on M3, M5 and
M7) and 53% to 58% of the horizontal tracks in each lane stripe (1,047 to
1,134 of about 1,965 on M2, M4 and M6). The lane stripes carry more than the
estimate of 830 because the placer spreads the context and merge logic over
the whole stripe rather than at its two ends.

Pins
----

The west edge carries 194 pins per lane, the east edge 322 per lane and the
north edge 183 (2,247 in all at ``LANES`` = 4). Within a 31 um stripe M4 and
M6 give about 1,130 edge tracks, of which a lane's east pins use under 30%.
The 183 north pins use under 5% of the M5 tracks of that edge.

Cycle budgets
-------------

Timing is at SS, 689.6 ps, with 20 ps of setup uncertainty, 5% OCV and a
further 10% derate on the SRAMs, whose views are typical only. A register
costs about 130 ps of each cycle (clock to output and setup). The margin is
689.6 - 20 - 130 - estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Cycle
     - Main delay
     - Estimate
     - Margin
   * - X1, REQ or LRET to BADDR
     - up to 300 um of wire, 5-way arbiter, address mux
     - 360 ps
     - 180 ps
   * - X2, BADDR to macro
     - up to 90 um of wire, hold buffers
     - 150 ps
     - 390 ps
   * - X3, macro to BRD
     - SRAM clock to output (218 ps in its view, 252 ps derated), up to
       90 um of wire, bank mux
     - 380 ps
     - 160 ps
   * - X4, BRD to LRET
     - up to 140 um vertical and 200 um along the stripe, 16-way AND-OR
     - 340 ps
     - 200 ps
   * - MERGE1, OUT
     - eleven-way select per output slot
     - 250 ps each
     - 290 ps

X3 has the least margin, and neither its SRAM delay nor its wire can move
into another cycle, because the chain loop takes no further stage.

.. list-table:: Port budgets, counted from the mean clock arrival
   :header-rows: 1
   :widths: 40 35 25

   * - Path
     - Derivation
     - Budget
   * - ``lkp_valid``, ``lkp_desc`` to the input register
     - 689.6 - 250 - 20
     - 419.6 ps
   * - ``lkp_ready`` register to pin
     - 689.6 - 250 - 20
     - 419.6 ps
   * - ``hdr_ready`` to the output buffer registers
     - 689.6 - 310 - 20
     - 359.6 ps
   * - Output buffer head register to ``hdr_valid``, ``hdr_desc``
     - 689.6 - 310 - 20
     - 359.6 ps
   * - APB inputs and outputs
     - 10,000 - 5,000 - 300
     - 4,700 ps

The ready of each interface takes the budget of its data (250 ps for
``lkp_ready``, 310 ps for ``hdr_ready``), since the same neighbour drives or
samples it. The input and output registers therefore sit at their pins, and
the output buffers lie at the east edge.

SRAM hold
---------

The macro inputs need 50 ps of hold in their view, 55 ps with the 10%
derate, and 63 ps with the 8 ps hold uncertainty. At FF a BADDR register
reaches a macro pin in about 20 ps. Each of the up to 2,880 macro inputs
(138 per SEG macro, 42 per ADJ macro) therefore needs about 43 ps of added
delay. The layouts need far less than that estimate, because most inputs
meet their hold on the path that they already have. In release 1.2, 337
macro input pins have hold cells in front of them, 605 in all, half of them
delay cells (HB1xp67 to HB4xp67).

Latency and throughput
----------------------

A single-entry expansion takes 7 of its 10 allowed cycles. The 3 spare
cycles lie outside the chain loop and can take a further stage at a port or
in the merge. Bank access takes exactly its 4 allowed cycles and has no
spare. Four lanes at one descriptor per clock give 4 / 0.6896 ns = 5.8005 G
descriptors/s against a target of 5.8. The workload's steady window must
therefore show 4.000 descriptors per cycle with practically no lost slot.
Under uniformly random banks a cycle model gives about 3.63 descriptors per
cycle (5.26 G/s). That figure is reported and has no target.

A descriptor that reads no table takes 3 cycles in an empty lane. Behind an
older descriptor of its lane it leaves after edge ``max(a + 3, t)``, where
``a`` is its accepting edge and ``t`` the edge at which the older one is
handed over, so it never overtakes. The interface specification (section
Latency and throughput) gives the cases with examples. Releases 1.2 and 1.3
stated 7 cycles for such a descriptor, and release 1.3.1 corrects the
documents and adds the checks to the testbench, with the hardware
unchanged.


Verification
============

The reference model and the self-checking testbench are written from this
specification, the testbench by someone other than the RTL's author. The
testbench compares each bit of each output against the model in per-lane
order, and checks the valid/ready rules of both interfaces. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``test=workload``
     - Sustained traffic with even bank load and ``hdr_ready`` high. Gives
       the throughput figure and the activity for power.
   * - ``test=latency``
     - Single-entry and two-entry expansions without contention on each lane
       and each bank, and on each lane the latency of descriptors that read
       no table, alone, back to back and behind a one-entry or two-entry
       descriptor at several distances.
   * - ``test=random``
     - Uniformly random banks, rate reported.
   * - ``test=chains``
     - Mixed chains (rate and latency), continuing lists fed back as new
       descriptors, the pass limit, writes to each entry of a live chain,
       and a range switch with packets recirculating.
   * - ``test=tables``
     - Table and range programming over APB, a commit in mid-traffic, a
       one-command rewrite of both halves under traffic, ranges at both
       ends of the label space, and refused ranges.
   * - ``test=invalid``
     - Pass-through and each invalid case, one by one, and the
       special-purpose labels (see Release 1.3).
   * - ``test=stalls``
     - Output stalls, single-cycle ``hdr_ready`` pulses high and low, gaps
       in ``lkp_valid``, and on each lane descriptors that read no table
       while ``hdr_ready`` is held low.
   * - ``test=contention``
     - Lanes on one bank, table writes against lane reads, the continuation
       queue under a chain stream with table writes and other lanes on the
       same banks, an idle lane under contention.
   * - ``test=reset_core``, ``test=reset_apb``, ``test=reset_both``
     - Each reset alone and both together at the minimum length, from a
       random start, in mid-traffic and in each phase of the handshake,
       with accesses in the windows and in the first cycle after each reset
       ends. ``test=reset_both`` ends with a phase in scan mode
       (``scan_en`` = 0), where each reset pin acts on the logic directly.
   * - ``test=registers``
     - The register map, reset values, wait states, each PSLVERR case,
       STATUS and the counters.

The testbench prints these figures, which the sign-off limits read:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - FIGURE line
     - Meaning
   * - ``descriptors_per_cycle``
     - Descriptors per core clock over the workload's steady window, all
       lanes together.
   * - ``lanes``
     - The ``LANES`` value of the design.
   * - ``block_latency_cycles``
     - Longest single-entry latency without contention, any lane and bank.
   * - ``bank_access_cycles``
     - Longest extra latency of a second list entry, any lane and bank.
   * - ``random_descriptors_per_cycle``
     - As the first, under uniformly random banks (reported, no target).

The project's scripts also run a shift through every chain on the
routed netlist, a four-state simulation in which no control output is
unknown after reset, and a check of the placed design against the
floorplan and scan rules above (outline, utilization, blockages and halos,
pin sides and layers, macro orientation, chain count and balance, routing
layers).

Two mutants of the sign-off's draw on the release 1.1 RTL survive the
bench (28 of 30 caught, 20 of 20 in control logic), and they stay listed
here. In the output buffer of lane 1, bit 1 of ``buffer_count`` held at 0 at
the input of the increment changes nothing, because the count is
incremented only from 0 or 1, where that bit is already 0. The other holds
the enable of the lane 3 clock gate at 1. Every register behind a lane gate
holds its value whenever the gate would be closed, so only power changes,
and a bench that may not look inside the design cannot see it. ``make
check-clock-tree`` does not catch it either, since it times the tree and
does not simulate the gates. Release 1.0 had a third survivor of the same
kind on lane 2's gate, and its enable expression changed in 1.1.

The slot gates and the MERGE1 gate have no hold mux behind them, so a gate
held open or shut changes the results. ``make slot-gates`` runs the bench on
copies of the RTL with each kind of gate held open or shut, and with one
slot's first-entry gate alone held open, and the bench fails on every copy
(9 of 9). ``make context-equiv`` proves the context buffer, with each gate
taken as a load enable on its flops, equal to release 1.0's for every input
sequence. It compares the pointers, the completion flags and the control
outputs in every cycle, and each slot's fields and the head outputs once
they were written after the last reset, since both releases hold undefined
values before that.


Release 1.3
===========

Release 1.3 is the layout of release 1.2 with one functional ECO, which
keeps the special-purpose labels out of the tables. In release 1.2 the
classifier compared the active label with the two ranges alone, so a range
based below 16 let a special-purpose label select a table entry, and a
stored binding label below 16 came back on the next pass as a
special-purpose label on top of the stack. Three things change. An active
label below 16 is in neither range (see Classification), a continuing second
entry whose binding label is below 16 gives INVALID and counts in the
INVALID counter (see Invalid cases), and ID.version reads 2, so that ID
reads 0x51D0_0200 + ``LANES``. Everything else is release 1.2's: the ranges
and the index arithmetic, the latencies, the bank access
of 4 cycles, throughput, counters, ports, registers, reset behaviour, the
outline, the pins and their order, and the LEF abstract.

The RTL, model, testbench, constraints and flow of release 1.2 stay as they
are, so make still rebuilds the 1.2 database. The change is a set of
patches in ``eco/eco1`` (``rtl.patch``, ``model.patch`` and ``tb.patch``),
which make applies to a copy under ``build/eco1/src``. The patched copy is
synthesized with the unchanged synthesis script, and that netlist is the
reference for the ECO.

Equivalence compares the next state of every register with the reference,
so the RTL patch and the ECO script must cut in at the same points. The
reserved-label term gates the classifier's binding and adjacency allocation
decisions, while the range hits and the index select stay as they are. The
index select feeds the request index registers, whose free entries load it
at every lane clock edge whether a request is valid or not, and gating a
range hit would change what they load with no effect at the outputs. For example, with the global range
at base 0, size 4096 and index base 0, and the local range at base 0x40000
with index base 2048, label 5 would load the local index 2053 instead of 5.
The binding-label term goes into the second entry's invalid term, and the
version into ID bits [15:8]. No register is added. A register would be a
new clock sink under the kept clock tree, and any place for it would cost a
cycle of latency, so the new logic meets its timing through the sizing and
threshold voltage of the added cells alone. A miss that remains is listed
with its figure.

The ECO script ``flow/eco1.tcl`` takes a copy of the 1.2 final database and
writes its own folder, ``build/eco1/layout``. It finds its cut points from
the registers, whose names the layout keeps. Where synthesis shared the
allocation terms with other logic, it finds them by evaluating the lane's
logic on random patterns and matching the nets against the terms that the
change gates. It adds combinational cells in free sites next to their logic,
moves no start cell, routes only the nets that it touched, extracts, and
repairs only the added cells, in drive strength and threshold voltage.

The ECO has its own sign-off configuration,
``signoff/laoag_sidx_eco1.toml``. It takes the block's limits unchanged and
names the patched RTL, testbench and reference netlist. Its ``[frozen]``
table on the 1.2 final layout keeps ports, pins, pin order, outline, clock
tree and placement. Its goals allow at most 112 added cells and 458 nets
routed again, and both were set from the reference netlist's changed cones
before the first ECO run. The cell goal is what the reference adds in the
fan-in cones of the registers whose next state changes, and the net goal
allows each added cell its output net and its input nets. ``make signoff``
builds and signs off release 1.2, then applies the ECO and signs that off.

The views of release 1.3 come from the ECO database into
``build/eco1/views``. Because the first line of the abstract and of the pin
order names the layout commit, these two are committed under names of
their own (``views/laoag_sidx_eco1.lef`` and
``views/laoag_sidx_eco1_pins.csv``), and each configuration compares its
own. They equal 1.2's apart from that line.

The testbench patch is written from this specification by someone other
than the RTL patch's author. It changes only the ID expectations and the one
case of ``test=invalid`` whose active label is 0 (label 0 under a global
range based at 0, which now gives PASS). To ``test=invalid`` it adds
directed cases: each label from 0 to 16 as active label under a global and
under a local range based at 0, overlapping ranges, ``lse_count`` 0 and 5
to 7 with a reserved label, a continuing B with binding label 0, 15 and 16,
recirculated passes, and reads of ID and of the INVALID counter.
``make eco1-cross`` runs the locked 1.2 testbench on the patched RTL, which
must fail only at the changed checks, and the patched testbench on the 1.2
RTL, which must fail at the new and changed checks. ``make eco1-equiv``
proved the ECO netlist equal to the patched RTL, and ``make eco1-equiv-old``
found it different from the 1.2 RTL. Both run at commit 8971993, since the
1.45 GHz grade is now laid out whole (see Grades laid out whole).

Release 1.4: the 1.6 GHz grade
==============================

Release 1.4 adds a second speed grade, ``laoag_sidx_1600``, for line cards
that clock their slices at 1.6 GHz. It is the function of release 1.3 laid
out again with the core clock at 625.0 ps at SS (0.63 V, 100 C). It drops in
for the 1.45 GHz block: the die (203.04 x 304.56 um), the pins with their
edges, layers, positions and order, the supply straps and their feed points,
and the behaviour at every port are 1.3's, so the abstract and the pin
order are the same apart from their first line. Chip integration takes a
new GDS, netlist, SPEF and timing models, and nothing else.

Every other target holds as the specification gives it, in its own units.
The port budgets stay in picoseconds (250 ps each way on ``lkp_``, 310 ps
each way on ``hdr_``, 5 ns on APB), and so do the 20 ps setup and 8 ps hold
uncertainty on the core and the 300 ps on APB. Hold is closed at FF, scan
shifts at 100 MHz through the same 48 chains, every lane and bank has its
clock gate, signals stay on M1 to M7, and SLVT stays under 35% of cells.
Bank access stays 4 cycles and the latencies 3, 7 and 11 cycles, since the
chain loop takes no stage. Throughput becomes 4 / 0.625 ns = 6.4 G
descriptors/s, 1.6 per lane. SRAM power grows with the clock, so the static
IR drop is judged with 3.32 mW for each SEG macro and 1.33 mW for each ADJ
macro (3.0 and 1.2 mW times 1.6 / 1.45, rounded up).

The sources are the frozen RTL with patches that make applies to a copy of
the grade's own (see Grades laid out whole). Nothing is folded into the
frozen sources, so make still rebuilds the 1.2 database. The synthesis
script is unchanged and
reads the grade's constraints, ``constraints/laoag_sidx_1600_func.sdc``.
``make g1600-sdc`` generates that file from the 1.45 GHz one with only the
period line replaced, so that the two cannot drift apart, and
``make g1600-sdc-check`` in CI fails where it is out of date. Shift mode
uses the 1.45 GHz shift constraints as they are.

The outline was fixed at the RTL freeze of release 1.1, so the grade's
floorplan stage (``flow/floorplan_fixed.tcl``), which the 1.45 GHz grade
now uses as well, takes die and core as fixed figures instead of deriving the core from the
netlist's area. The macro, pin and grid stages place from that core exactly
as in 1.3. The starting utilization is reported against the 66% at which
the outline was sized, and the die never grows. In release 1.4 the 625 ps
netlist had 63,476 cells and 11,207.9 um2 of cell area, slightly less than the 1.3
reference netlist's 64,267 cells and 11,246.8 um2, because synthesis finds
the clock out of reach and then maps for what it can reach. It started at
65.71% of the core with taps, against 65.75% for the 1.2 layout that 1.3
kept.

Budgets at 625 ps
-----------------

Port delays and uncertainty are absolute, so each path loses exactly
64.6 ps against 1.45 GHz. On the 1.3 layout that fails every group of the
sign-off's worst paths together, by 34 to 39 ps (lane 3's second-entry
bypass into MERGE1 -39.0 ps, ``lkp_`` inputs -37.4 ps, ``hdr_ready`` to
the event counter -36.9 ps, ``hdr_ready`` to the output buffer -34.6 ps,
the output buffer to ``hdr_desc`` -34.3 ps). The grade is therefore
synthesized and laid out again for 625 ps rather than repaired on 1.3's
layout.

.. list-table:: Budgets of the 1.6 GHz grade, counted as for 1.45 GHz
   :header-rows: 1
   :widths: 44 34 22

   * - Path
     - Derivation
     - Budget
   * - ``lkp_`` inputs to the input register, ``lkp_ready`` to its pin
     - 625 - 250 - 20
     - 355 ps
   * - ``hdr_ready`` to the output buffer, buffer to ``hdr_`` pins
     - 625 - 310 - 20
     - 295 ps
   * - APB inputs and outputs
     - 10,000 - 5,000 - 300
     - 4,700 ps
   * - X1, REQ or LRET to BADDR
     - 625 - 20 - 130 - 360
     - 115 ps margin
   * - X2, BADDR to macro
     - 625 - 20 - 130 - 150
     - 325 ps margin
   * - X3, macro to BRD
     - 625 - 20 - 130 - 380
     - 95 ps margin
   * - X4, BRD to LRET
     - 625 - 20 - 130 - 340
     - 135 ps margin
   * - MERGE1, OUT
     - 625 - 20 - 130 - 250
     - 225 ps margin

A port budget counts from the mean register clock, while the register at
the pin is timed on its own early or late clock, with 5% derate on an
insertion delay of 340 to 490 ps at SS. That costs a port path about a
tenth of the insertion delay, and no RTL change reaches it. The port
groups are therefore the ones to watch at 625 ps. They can be helped only
in the clock tree, by a shorter insertion delay or by placing the port
registers' clock arrivals inside the sign-off's port-register bar of 5% of
the period (31.25 ps).

Hold repair in the grade's layout settings repairs only ends under the hold
margin. Padding ends that already meet it, as the 1.45 GHz flow does, made
a delay cell of a scan input's port buffer in the first 625 ps layout and
cost that path 175 ps of setup at sign-off. The runs that closed the grade are in
``runs/first_placement_1600.rst`` and ``runs/release_1_4.rst``.

In the release run of 1.4 the grade signed off with setup +5.7 ps at SS
and hold +3.8 ps at FF in func, and +3,763.8 ps and +3.6 ps (hold at SS) in
shift. Its limiting paths are ``hdr_ready`` into the output buffer and into
the event counter, and every internal group keeps more than 20 ps. The port
registers arrive within 12.4 ps of the mean register clock at SS, inside
the bar of 31.25 ps. SLVT is 20.42% of the final cells. The static IR drop
of 0.61% and the power at the workload of 132.1 mW at TT rest on the
SRAMs' typical-only views and are estimates.

Release 1.5: spare cells and ECO 2
==================================

A block that has gone to masks can take a late fix only in its metal
layers, and only if its layout already holds unused gates. Release 1.5
gives the 1.6 GHz grade a field of spare cells and signs that layout off as
``laoag_sidx_1600``, under the grade's locked limits and with 1.4's die,
pins, grid, macros, function (ID version 2), abstract and pin order. It then
makes one functional change, ECO 2, on those spares with new wires and vias
alone, and signs the result off as ``laoag_sidx_1600_eco2``. The 1.45 GHz
grade does not change.

Spare cells
-----------

The grade's place stage (``flow/place_spares.tcl``) runs the spare step,
``flow/spares.tcl``, right after global placement, before scan stitching,
the repairs and the tree. It takes the standard-cell area from the rows,
which the floorplan cuts around the macros and their halos, and lays a grid
of about 20 x 20 um over each band of rows, centred in it. The centre band
of this floorplan (199.58 x 130.14 um) takes 10 x 7 groups at a pitch of
19.96 x 18.59 um. Each group sits on two rows at the nearest spot to its
grid point that is clear of taps.

.. list-table:: One spare group (all SLVT)
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Inputs held by
   * - INVx2
     - 2
     - TIELO
   * - NOR2x1
     - 3
     - TIELO
   * - OR2x2, XOR2x1, BUFx4f
     - 1 each
     - TIELO
   * - NAND2x1
     - 3
     - TIEHI
   * - AND2x2, AOI22x1, OAI21x1
     - 1 each
     - TIEHI
   * - TIELOx1, TIEHIx1
     - 1 each
     -

The spares are SLVT because a metal-only change cannot resize a cell or
change its threshold later, and a patch next to a path with 30 ps to spare
at 625 ps cannot use a slower cell than the logic around it. Their names
start with ``spare_``. They are fixed and dont_touch, so scan, the repairs,
the tree and hold repair leave them alone, and their outputs stay
unconnected. With three NAND2 and three NOR2 and a tie of each sense, one
group can build a 2-input gate of any sense or a 4-input AND.

Routing blockages on M1, V1 and M2 over every spare input pin keep other
nets off them, so that an ECO can reach any spare pin without moving a held
wire. The tie nets must reach those pins all the same, so the grade's route
stage (``flow/route_spares.tcl``) passes them over while it routes every
other net, then routes them alone with the blockages lifted and every other
net held, and puts the blockages back cut around the tie wires with twice
the layer's spacing. The router's check takes any wire inside a blockage
for a short, even one of the pin's own net, hence the cut. Routed first and
then held, the tie nets left spacing faults on M2 that the router could not
clear.

There is no spare flop. A spare flop would be a sink of one branch of the
clock tree, while a descriptor's state sits in the context slots behind
their own slot gates, so it could not serve a change of the lanes. A change
that needs new state cannot be made in metal on this layout.

``make g1600-spares`` checks the final layout: the cells of every group by
type, the largest distance from any standard cell to the nearest group
(15 um limit) and, more than 20 um inside the band, to the third nearest
(23 um limit; a cell on a column line half way between two groups has its
third group about 22 um away, and groups sit a few sites off their grid
points where taps are in the way), every input of an unused spare on its
group's tie, every output unconnected, and a blockage piece or the pin's
own tie wire on each of M1, V1 and M2 over every unused input.
``make g1600-spares-fails`` removes one group from a copy and sees the
check fail.

ECO 2: descriptors whose TTL has run out
----------------------------------------

The header editor must send a packet whose top label's TTL is 0 or 1 to the
slow path for a time-exceeded reply, and up to version 2 the block expands
it first. From ECO 2 on (ID version 3), a descriptor with ``lse_count`` 1 to
4 whose active LSE has TTL 0 or 1 leaves with result 5, EXPIRED. It reads no
table, and its output is that of PASS: input LSEs 0 to n-1 unchanged,
out_count n, replaced n, egress and next_hop 0, recirculate 0, pass
unchanged. Its latency is that of a descriptor that reads no table, 3 cycles
in an empty lane and max(3, t - a) behind an older one. EXPIRED descriptors
count as accepted and emitted, and not as INVALID. The ID register reads
0x51D0_0304.

.. list-table:: Classification order by version
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Version 2 (1.45 GHz grade)
     - Version 3 (1.6 GHz grade)
   * - 1
     - ``lse_count`` 0 gives PASS
     - ``lse_count`` 0 gives PASS
   * - 2
     - ``lse_count`` 5 to 7 give INVALID
     - ``lse_count`` 5 to 7 give INVALID
   * - 3
     - Active label below 16 gives PASS
     - Active TTL 0 or 1 gives EXPIRED
   * - 4
     - The ranges, as in Classification
     - Active label below 16 gives PASS
   * - 5
     -
     - The ranges, as in Classification

For example, label 20 in the global range with ``lse_count`` 2 and TTL 1
leaves as EXPIRED after 3 cycles with its two LSEs, while the same
descriptor with TTL 2 reads the table as before, and with ``lse_count`` 6 it
is INVALID.

The change needs no new state. The classifier holds the active LSE's TTL in
its input register (``in_desc[7:0]``), so gating the binding and adjacency
allocations, and with them the table request, by the test ``TTL[7:1] == 0``
makes an expired descriptor one that reads no table and keeps its input
LSEs, exactly as PASS does. The result is recoded after MERGE1, on the
output buffer's data input, from ``merge_result``, ``merge_count`` and the
TTL in ``merge_lse``, which are all register outputs: where the result is
PASS, the count is not 0 and the TTL is 0 or 1, the buffer takes 5. A recode
before MERGE1 would read the TTL of the next descriptor, since MERGE1's
registers load the count and LSE at the same edge as the result. The recode
is off the ``hdr_ready`` select, the grade's tightest path. The INVALID
counter compares the whole result code, so code 5 does not count there. The
ID's version is a constant in the read data.

The sources follow ECO 1's scheme. ``eco/eco2`` holds ``rtl.patch``,
``model.patch`` and ``tb.patch``, which make applies on top of ECO 1's to a
copy under ``build/eco2/src``. The RTL patch gates the allocations in the
classifier and recodes the result at the output buffer's data input, and
the copy, synthesized at 625 ps with the unchanged script, is ECO 2's
reference netlist. The bench patch is written from this specification
alone. It changes one stimulus, which the function forces: the latency
run's probes and every other probe whose cycle count is judged draw the
active TTL from 2 up, since an expired probe would leave after 3 cycles and
spoil the latency and bank-access figures. It adds cases on every lane in
the existing runs: TTL 0 and 1 in each range and below 16, with
``lse_count`` 0 and 5 to 7, behind one- and two-entry descriptors, expired
and live descriptors back to back, one bank driven by expired descriptors
from all lanes (no conflict counted), counters, and ID. TTL 2 and up are not
expired. Random traffic keeps its random TTL, so EXPIRED also appears there.

The metal-only stage
--------------------

In release 1.5 ECO 2 was made in metal on the spares. Since the fixes the
grade is laid out whole from the version 3 sources, so this stage and its
checks are outside the build, and they run at commit 8971993.
``flow/eco2.tcl`` takes a copy of the 1.6 GHz final database with spares
and writes ``build/eco2/layout``. Every cell of the start keeps its master
and place. The patch is made of spare cells alone, each taken from the
nearest group that still has a free cell of its kind:

* In each lane the seven TTL bits of the input register are joined where
  they lie. Where the placer spread a lane's bits over both ends of the
  stripe, each cluster is joined locally and its result reaches the cut
  points through a spare buffer, and each bit is tapped at its register or
  behind a buffer it already drives, whichever arrives first near the cut
  points.
* The cut points are the nets that equal an allocation, their OR or
  ``new_valid``, or a complement, found by evaluating the lane's logic on
  random patterns. They are taken by the setup slack that a cut would leave
  until every such net is covered, that is, it is a cut point or each path
  from it to a register, macro or port passes through one, and gated with an
  AND2 or OR2 spare on the driving cell's input with most slack.
* A spare buffer by the cut points drives each lane's term to them.
* At each output buffer, the recode clears the complement of result bits 0
  and 2 where the expiry term holds. Each bit takes one AOI22 spare,
  ``~(pass_and_count & ttl & 1 | bit)``, with its fourth input left on its
  TIEHI, so that the TTL AND, which often arrives last from registers far
  away, passes one gate. The scan path from the ``merge_result`` registers
  stays as it is.
* The ID's bit 8 takes bit 9's data input where a read of address 0 that
  owns no handshake is answered, on NAND2, NOR2, INV, OR2 and XOR2 spares.

The stage removes the blockages over the spares it uses, routes the logic
nets it changed first with the other spares' blockages in place and every
other net held, then routes the tie nets of the groups it used alone, one
sense at a time under the lifted blockages of that sense's pins, and puts
those back cut around the new wires. New wires use M1 to M6. Clock nets are never freed or routed again. A held
net that the router's markers name may be freed and routed again, and is
named in the record. Before the first routed run, the stage was run to its
plan (``make eco2-plan``), which times the patch with each new net loaded
as 22 um of wire, or as its pins' half-perimeter where that is longer, on
the start's extracted wires. Those loads omit the wires' resistance, so the
plan reads the long hauls of a term far better than the routed layout does
(-13.0 ps against -164.3 ps in the first routed run).

``signoff/laoag_sidx_1600_eco2.toml`` takes the locked limits of
``laoag_sidx_1600_eco2`` and names the start, the 1.6 GHz final DEF with
spares, for the frozen check of base layers, ports, pins, pin order,
outline and clock tree. Its own targets were set from the plan before the
first routed run: no cell added, removed, resized or moved, at most 400
nets routed again (the plan's 341 and up to 59 freed neighbours), and the
masks the patch does not need frozen. The layers were first V4 to M7. The
first routed run showed that the router takes a changed net's old wire out
whole, and some of the nets the patch joins had wire on M5 and M6, so only
V6 and M7 stay frozen. The patch changes 11 masks, M1 to M6 and V1 to V5.

ECO 2 did not meet 625 ps at SS. The placer put the TTL bits of lanes 1 to
3 at both ends of their stripes, so the expiry term of lane 1 crosses 178 um
before it gates ``new_valid``, which the request count adds and which
cannot be gated nearer the counter with an AND or OR. After four routed
runs the worst path misses by 51.6 ps in the router's timer, and the miss
is listed with its cause (``runs/eco2.rst``). A later metal fix of this kind
on this layout must expect the same, and a layout meant for such fixes would
place a lane's input register together or leave spare flops. ``make eco2-clock-wiring`` sees every clock net with
the start's pins and wiring, and fails on a copy with one clock wire moved.


Grades laid out whole
=====================

Two defects of the RTL that every configuration shares are mended by
``eco/fix/rtl.patch``. STATUS.core_reset (bit 0) was set one ``pclk`` edge
after the APB side first saw the core in reset, so the first access that saw
it read 0x0000_0002, and a write of 1 that completed at edge 4 after the rise
cleared the bit although that access was answered while the core was still
seen in reset. Bit 0 now reads the sticky register or the synchronized core
reset, and the clear is ignored while the early output of the APB side's
synchronizer of ``rst_n`` is high, which it stays one edge longer than the
core reset. No register is added for that.

A table read with neither select enabled no macro, so after its BADDR edge
no term held the bank's clock gate open, and BRD kept the word of the lane
read before it, which then reached ``TREAD0`` to ``TREAD4``. Each bank now
has two more registers: one marks that BADDR holds a read, whatever its
selects, and one that BRD loads at the next edge. Both hold the gate open,
so every read, with or without selects, ends with BRD loading its word, zero
where a half was not selected. Lane requests always select at least one
macro, so only the table port met the closed gate.

Every grade had been laid out, so both grades are synthesized and laid out
again from copies of their own, with the fixes applied after the function
patches. The ECO 1 and ECO 2 stages are no longer needed and are outside the
build. Their scripts and configurations stay in the tree and run at commit
8971993.

.. list-table:: Sources of the configurations
   :header-rows: 1
   :widths: 22 20 34 10 14

   * - Configuration
     - Grade
     - Patches on the frozen RTL
     - Version
     - Build folder
   * - ``laoag_sidx``
     - 1.45 GHz, release 1.2
     - none
     - 1
     - ``build``
   * - ``laoag_sidx_eco1``
     - 1.45 GHz
     - ``eco/eco1``, ``eco/fix``
     - 2
     - ``build/g1450``
   * - ``laoag_sidx_1600``
     - 1.6 GHz, with spares
     - ``eco/eco1``, ``eco/eco2``, ``eco/fix``
     - 3
     - ``build/g1600``

``laoag_sidx`` is release 1.2's database, built from the frozen RTL and
checked with the locked bench, and it keeps both defects. The two grades
use the fixed outline of ``flow/floorplan_fixed.tcl`` and the 1.2 stages,
and the 1.6 GHz grade keeps its field of spare cells, all on their ties,
for a later fix in metal. Its last repair round aims for 5 ps of hold
rather than 0, because the sign-off refers each port budget to a register
of its own choice, and on the first layout of the fixes that put a scan
input's hold at FF 2.9 ps below the flow's figure.

The bench of the fixes is ``eco/fix/tb.patch``, applied after the grade's
own bench patches and written from the interface specification. The reset
run reads and writes STATUS back to back through eight core resets, so that
a read and a write of 1 complete at each of edges 1 to 8 after both the fall
and the rise of ``rst_n``, and judges each access by the edge at which it
completes. The table run makes 128 reads with neither select while the lanes
read every bank at 70% of cycles, and reads with one select beside them. It
then reads each bank 32 times with neither select while one lane reads that
bank every five or six cycles, so that the bank is often idle around a
command that follows a lane read closely.
``make fix-cross`` runs both on each grade's RTL without the fixes, where the
new checks alone fail, and with them, where every run passes.
