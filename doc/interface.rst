==============================
Laoag-SIDX interface
==============================

Seen from outside, Laoag-SIDX has ``LANES`` input lanes from the lookup
stage on its west edge, as many output lanes to the header editor on its
east edge, and an APB slave, the clocks, the resets and the scan ports on
its north edge. A descriptor accepted on lane ``l`` leaves on lane ``l``.
The field layouts, classification and expansion rules are in the design
specification (the design specification, section Function). This document gives what is
seen at the ports and registers, and the outcome wherever requests meet.

In this document an edge is a rising edge of the clock of the interface
concerned. A transfer on a valid/ready interface completes at an edge where
both valid and ready are 1.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 12 12 14 40

   * - Port
     - Dir
     - Width
     - Edge, layer
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north, M5
     - ``core_clk``
     - Core clock, 689.6 ps in func and 10 ns in shift.
   * - ``rst_n``
     - in
     - 1
     - north, M5
     - asynchronous
     - Core reset, active low.
   * - ``pclk``
     - in
     - 1
     - north, M5
     - ``apb_clk``
     - APB clock, 10 ns, asynchronous to ``clk``. Unused in shift.
   * - ``presetn``
     - in
     - 1
     - north, M5
     - asynchronous
     - APB reset, active low.
   * - ``lkp_valid``
     - in
     - LANES
     - west, M4 and M6
     - ``core_clk``
     - Bit ``l`` offers a descriptor on lane ``l``.
   * - ``lkp_ready``
     - out
     - LANES
     - west, M4 and M6
     - ``core_clk``
     - Bit ``l`` says that lane ``l`` accepts at the next edge.
   * - ``lkp_desc``
     - in
     - 192 x LANES
     - west, M4 and M6
     - ``core_clk``
     - Input descriptors, lane ``l`` at [192l+191:192l].
   * - ``hdr_valid``
     - out
     - LANES
     - east, M4 and M6
     - ``core_clk``
     - Bit ``l`` offers an output on lane ``l``.
   * - ``hdr_ready``
     - in
     - LANES
     - east, M4 and M6
     - ``core_clk``
     - Bit ``l`` says that the header editor takes lane ``l``'s output.
   * - ``hdr_desc``
     - out
     - 320 x LANES
     - east, M4 and M6
     - ``core_clk``
     - Output descriptors, lane ``l`` at [320l+319:320l].
   * - ``apb_psel``
     - in
     - 1
     - north, M5
     - ``apb_clk``
     - APB select.
   * - ``apb_penable``
     - in
     - 1
     - north, M5
     - ``apb_clk``
     - APB enable (access phase).
   * - ``apb_pwrite``
     - in
     - 1
     - north, M5
     - ``apb_clk``
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - north, M5
     - ``apb_clk``
     - Byte address. An address with bits [1:0] not 0 is unmapped.
   * - ``apb_pwdata``
     - in
     - 32
     - north, M5
     - ``apb_clk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - north, M5
     - ``apb_clk``
     - Read data, valid in the cycle in which a read completes.
   * - ``apb_pready``
     - out
     - 1
     - north, M5
     - ``apb_clk``
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - north, M5
     - ``apb_clk``
     - Error, valid in the cycle in which an access completes.
   * - ``scan_en``
     - in
     - 1
     - north, M5
     - static in each mode
     - Shift enable, and the test enable of all clock gates. 0 in func.
   * - ``scan_mode``
     - in
     - 1
     - north, M5
     - static in each mode
     - Puts the APB registers on ``clk`` and passes both resets straight
       through their synchronizers. 0 in func.
   * - ``scan_in``
     - in
     - 48
     - north, M5
     - ``core_clk`` in shift
     - Chain inputs.
   * - ``scan_out``
     - out
     - 48
     - north, M5
     - ``core_clk`` in shift
     - Chain outputs.

West and east pins are in lane order, lane 0 at the north end. Inputs go
straight to registers, and outputs come from registers. In function no path
runs from an input port to an output port. In scan mode (``scan_mode`` = 1)
the reset synchronizers are bypassed, so ``rst_n`` reaches ``lkp_ready`` and
``hdr_valid``, and ``presetn`` reaches ``apb_pready``, through gates alone.


Lookup interface
================

* Lane ``l`` takes ``lkp_desc`` at every edge at which ``lkp_valid[l]`` and
  ``lkp_ready[l]`` are both 1, one descriptor per edge at most.
* ``lkp_ready`` comes from the lane's ready register, which the port reset
  clears. It never depends on ``lkp_valid`` or on any other input in
  the same cycle, and it may fall without a transfer.
* The block samples ``lkp_desc`` only at a transfer. The lookup stage may
  change ``lkp_desc`` and drop ``lkp_valid`` in any cycle without a
  transfer.

Header editor interface
=======================

* Lane ``l`` hands over ``hdr_desc`` at every edge at which ``hdr_valid[l]``
  and ``hdr_ready[l]`` are both 1.
* Once ``hdr_valid[l]`` is 1, it stays 1 and ``hdr_desc`` for that lane
  stays unchanged until the transfer. Only a core reset withdraws an output
  without a transfer, and the descriptor is then lost.
* ``hdr_ready`` may change in any cycle. A ready pulse of one cycle takes
  exactly one descriptor, and with ``hdr_ready[l]`` held at 1 lane ``l``
  can hand over one descriptor at every edge.
* Every accepted descriptor gives exactly one output, unless a core reset
  discards it, and each lane hands its outputs over in the order in which
  it accepted the descriptors. Order between lanes is free.

Latency and throughput
======================

The latency of a descriptor accepted at edge ``a`` is ``k`` when its
``hdr_valid`` is first 1 after edge ``a + k``, so that its transfer can
complete at edge ``a + k + 1`` at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Descriptor
     - Latency
     - Bound
   * - Reads no table (PASS, or INVALID by ``lse_count`` 5 to 7), with its
       lane empty
     - 3
     - 10
   * - Reads no table, behind an older descriptor of its lane that is handed
       over at edge ``t``
     - ``max(3, t - a)``
     - none
   * - Reads one entry (ADJACENCY, a one-entry BINDING, or INVALID found
       without a second read), without contention
     - 7
     - 10
   * - Reads a second entry (BINDING or CONTINUE from two entries, or
       INVALID found on the second entry), without contention
     - 11
     - 4 more than one entry
   * - INVALID on the first entry while that entry has a next pointer,
       without contention
     - 7 or 11
     - 11

A descriptor reads no table when its ``lse_count`` is 0 (PASS) or 5 to 7
(INVALID), or when its active label is below 16 or in neither range (PASS).
Such a descriptor is complete once it has taken its context slot, so it
waits only for the older descriptors of its lane. Its ``hdr_valid`` is first
1 after edge ``a + 3``, or after edge ``t`` if the lane hands over the
descriptor accepted just before it at an edge ``t`` later than ``a + 3``. This
holds whatever ``hdr_ready`` does and whatever kind the older descriptor
is. The lane is empty when no older descriptor is handed over after edge
``a + 3``.

For example, with no bank contention and ``hdr_ready`` at 1 unless stated
otherwise:

* PASS descriptor P accepted at edge 0 into an empty lane shows ``hdr_valid``
  after edge 3 (latency 3). With ``hdr_ready`` at 1 it is handed over at
  edge 4. With ``hdr_ready`` at 0 until edge 9 and 1 from edge 10 on, it is
  still first valid after edge 3 and is handed over at edge 10.
* PASS descriptors P, Q and R accepted at edges 0, 1 and 2 show
  ``hdr_valid`` after edges 3, 4 and 5 (latency 3 each), so back-to-back
  descriptors that read no table leave one per cycle.
* A one-entry descriptor A accepted at edge 0 is handed over at edge 8. A
  PASS descriptor accepted at edge 1 follows after edge 8 (latency 7), one
  accepted at edge 4 after edge 8 (latency 4), and one accepted at edge 5
  or later has latency 3.
* A two-entry descriptor C accepted at edge 0 is handed over at edge 12. A
  PASS descriptor accepted at edge 1 follows after edge 12 (latency 11).
* With ``hdr_ready`` at 0 until edge 9 and 1 from edge 10 on, P accepted at
  edge 0 is handed over at edge 10, and Q accepted at edge 1 shows
  ``hdr_valid`` after edge 10 (latency 9).

The second entry adds exactly 4 cycles on each lane and for each bank. A
descriptor that reads the table is without contention when each of its bank
requests wins at its first offer, no older descriptor of its lane still has
its output untaken after edge ``a + 7``, and ``hdr_ready`` of its lane is 1
from edge ``a + 7`` on. A descriptor that waits behind an older chain of its
lane counts as contended, and so does one behind an output stall.

Throughput follows from the lane rules:

* Even bank load means that in each cycle the lanes address different banks
  and the banks take equal shares. The workload uses bank
  ``(4t + l) mod 16`` for lane ``l`` in cycle ``t``. Under even bank load,
  with no table command and ``hdr_ready`` at 1, each lane accepts a
  descriptor at each edge at which ``lkp_valid`` is 1, for any mix of
  descriptors that read one entry or none, which gives ``LANES``
  descriptors per cycle.
* A lane whose descriptors all read two entries accepts one every two cycles
  on average.
* In a mixed stream, a chain holds the younger descriptors of its lane for
  up to 4 cycles. For example, chain A accepted at edge 0 and single-entry
  descriptors B to H at edges 1 to 7 give A's output after edge 11 and B's
  after edge 12 (latency 11), and with 8 context slots the lane accepts
  nothing at edges 8 to 11. An isolated chain thus costs its lane up to 4
  accepting edges. The rate and latency of streams that mix chains with
  other descriptors are measured and carry no bound.
* Under uniformly random banks, lanes that meet on one bank lose cycles. The
  rate is measured and carries no bound.


Registers
=========

APB transfers
-------------

The slave follows APB with ``PREADY`` and ``PSLVERR``. An access completes
at the edge at which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are
all 1. The rules are:

* Registers in the APB domain complete with no wait state.
* A write to ``TCMD`` and a read of a core-side register each start one
  four-phase handshake with the core. They complete when the APB side sees
  the acknowledge, which takes a few ``pclk`` cycles. The return to idle
  then goes on behind the completed access.
* Any access to ``GBASE`` to ``TDATA4``, to ``TCMD`` or to a core-side
  register waits (``PREADY`` low) while the handshake is not idle, the
  return to idle included. The staged words therefore never change under a
  command in flight. ``ID``, ``STATUS`` and ``TREAD0`` to ``TREAD4`` never
  wait.
* An unmapped address, a write to a read-only register and a ``TCMD``
  operation code of 3 complete with ``PSLVERR`` = 1. They change nothing,
  except that operation 3 sets STATUS.cmd_error. A write to a core-side
  register is refused in the same way once the handshake is idle, and it
  starts none.
* An access that ends with ``PSLVERR`` = 1 returns read data 0. Fields that
  a register does not list are ignored on write and read as 0.
* The testbench must not depend on the number of wait states of a handshake
  access, only on its outcome.

APB-domain registers
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x51D0_0200 + LANES
     - [7:0] LANES, [15:8] version (2; 3 on the 1.6 GHz grade, whose reset
       value is 0x51D0_0300 + LANES), [31:16] 0x51D0.
   * - 0x004
     - STATUS
     - RO, W1C
     - 0x0000_0001
     - [0] core_reset, sticky, W1C. [1] core_in_reset, live, RO.
       [2] cmd_error, sticky, W1C.
   * - 0x010
     - GBASE
     - RW
     - 0
     - [19:0] shadow global base.
   * - 0x014
     - GSIZE
     - RW
     - 0
     - [12:0] shadow global size.
   * - 0x018
     - GINDEX
     - RW
     - 0
     - [11:0] shadow global index base.
   * - 0x020
     - LBASE
     - RW
     - 0
     - [19:0] shadow local base.
   * - 0x024
     - LSIZE
     - RW
     - 0
     - [12:0] shadow local size.
   * - 0x028
     - LINDEX
     - RW
     - 0
     - [11:0] shadow local index base.
   * - 0x040 to 0x04C
     - TDATA0 to TDATA3
     - RW
     - 0
     - Staged SEG word, TDATA0 holding bits [31:0] and TDATA3 bits
       [127:96].
   * - 0x050
     - TDATA4
     - RW
     - 0
     - Staged ADJ word.
   * - 0x060
     - TCMD
     - WO, reads 0 without error
     - none
     - [1:0] op (0 table write, 1 table read, 2 range commit, 3 refused).
       [4] SEG select. [5] ADJ select. [27:16] table index.
   * - 0x070 to 0x07C
     - TREAD0 to TREAD3
     - RO
     - 0
     - SEG word of the last completed table read, TREAD0 holding bits
       [31:0].
   * - 0x080
     - TREAD4
     - RO
     - 0
     - ADJ word of the last completed table read.

STATUS.core_reset and STATUS.core_in_reset follow the core reset as the APB
side sees it (see Resets). core_reset is set whenever core_in_reset is 1,
and a write of 1 does not clear it while core_in_reset is still 1.
cmd_error is set by each ``TCMD`` write that is refused (operation 3, a
refused range commit, a command while the core is seen in reset) and by a
core-side register read that is refused during a core reset.

Core-side registers
-------------------

These hold the state in force in the core. Each read goes through the
handshake, and all are read-only.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x100
     - GBASE (in force)
     - RO
     - 0
     - [19:0] global base.
   * - 0x104
     - GSIZE (in force)
     - RO
     - 0
     - [12:0] global size.
   * - 0x108
     - GINDEX (in force)
     - RO
     - 0
     - [11:0] global index base.
   * - 0x110
     - LBASE (in force)
     - RO
     - 0
     - [19:0] local base.
   * - 0x114
     - LSIZE (in force)
     - RO
     - 0
     - [12:0] local size.
   * - 0x118
     - LINDEX (in force)
     - RO
     - 0
     - [11:0] local index base.
   * - 0x140
     - ACCEPTED
     - RO
     - 0
     - Descriptors accepted on all lanes.
   * - 0x144
     - EMITTED
     - RO
     - 0
     - Outputs handed over on all lanes.
   * - 0x148
     - CONTINUED
     - RO
     - 0
     - CONTINUE results.
   * - 0x14C
     - INVALID
     - RO
     - 0
     - INVALID results, those of a continuing second entry with a binding
       label below 16 included.
   * - 0x150
     - CONFLICTS
     - RO
     - 0
     - Lane requests that lost bank arbitration, one per request and cycle.

Other offsets from 0x100 up are unmapped. The reset column gives the value
after a core reset, and an APB reset leaves these registers alone. The
counters are 32 bits wide and wrap. A counter read returns its value at one
core edge during the access. Once traffic has stopped and all outputs have
been taken, ACCEPTED and EMITTED equal the transfers since the last core
reset, and CONTINUED and INVALID equal the CONTINUE and INVALID results
among them. Under even bank load with no table command, CONFLICTS does not
change.

Commands
--------

A write to ``TCMD`` performs one command.

* A table write (op 0) writes the staged SEG word, the staged ADJ word, or
  both, at the index, as the selects say. Both halves change in the same
  bank cycle.
* A table read (op 1) reads the selected halves at the index into
  ``TREAD0`` to ``TREAD4`` when the access completes. A half that is not
  selected reads 0.
* A command with neither select completes without error, changes no table
  and, as a read, loads zeros.
* A range commit (op 2) installs both shadow ranges, which the core then
  applies at one edge. It is refused at once, with ``PSLVERR`` = 1, cmd_error
  set and nothing sent, when either shadow range has a size above 4096 or a
  base plus size above 2\ :sup:`20`. The selects and the index are ignored.

Only a table read loads ``TREAD0`` to ``TREAD4``. A core-side register read
returns its value in ``apb_prdata`` and leaves them alone.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two lanes request one bank in one cycle
     - One lane wins by round-robin. The other keeps its request, retries in
       the next cycle and holds its younger requests. Both read the same
       data as without contention. Only latency and CONFLICTS change. A lane
       request loses at most ``LANES`` - 1 cycles in a row to other lanes,
       plus one cycle for each table command at that bank.
   * - A table write and a lane read at one bank in one cycle, whether the
       row is the same or not
     - The write is served first. The lane read loses, retries in the next
       cycle and reads the new word. A lane read granted in an earlier
       cycle reads the old word. A read always sees a word that is wholly old
       or wholly new, and a command with both selects changes SEG and ADJ
       together.
   * - A table read and a lane read at one bank in one cycle
     - The table read is served first, and the lane retries in the next
       cycle.
   * - A table command and a waiting continuation
     - The table command is served, and the continuation stays at the head
       of its lane's queue.
   * - A table write against traffic, seen from APB
     - Descriptors accepted after the ``TCMD`` write completes read the new
       word. Descriptors taken at the output before the write's access began
       read the old one. Descriptors in between read either.
   * - A write between the two reads of a chain
     - Each read sees the word in place when it is made, and a descriptor
       can combine the old first entry with the new second entry. After a
       write to the second entry alone, an output has (A, old B) or (A, new
       B). After a write to the first entry alone, it has old A with the
       entry that old A points to, or new A with the entry that new A points
       to.
   * - A range commit against classification
     - All range fields switch at one core edge. Each descriptor uses wholly
       the old or wholly the new ranges. Descriptors accepted at the same
       edge on different lanes use the same ranges. Once any descriptor has
       used the new ranges, all descriptors accepted at a later edge use
       them too. Descriptors accepted before the commit's access began use
       the old ranges, and those accepted after it completed use the new.
   * - Several APB commands
     - One handshake runs at a time. A second command waits until the
       first has returned to idle, and the commands take effect in their
       APB order.
   * - Output stalls
     - See the header editor interface. A stalled lane fills its output
       buffer and then its context buffer, and ``lkp_ready`` falls. No
       output is duplicated or dropped, and the other lanes go on.
   * - A chain and younger descriptors of its lane
     - The younger descriptors leave after the chain, in order, at the
       mixed-chain cost given under throughput.


Rules for software
==================

The hardware keeps each read whole but does not keep a list whole across
its reads. Software keeps lists whole by replacing them make-before-break.

* **Replacing a list.** Write the new list's entries at free indices, which
  nothing points to yet. Then switch to it with one command, a table write
  of the binding SID's first entry with both selects set, or a range commit.
  A descriptor then reads the old list or the new one, never a mix.
* **One command for a first entry.** The first entry of a binding SID is
  always rewritten with both SEG and ADJ in one command. With two commands
  a descriptor could pair new labels with the old egress, or the reverse.
* **Reusing an old second entry.** An entry reached through a next pointer may
  be rewritten once the command that removed the last pointer to it has
  completed and a further 100 ns (10 ``pclk`` periods) have passed. The
  second read of a chain follows its first read by at most 4 x ``LANES`` + 5
  core cycles (25 cycles, 17.2 ns, at ``LANES`` = 5), whatever the output
  stalls. The wait therefore covers each chain that read the old pointer.
* **Reusing an old first entry.** An entry reached through the global range,
  from the lookup stage or through a stored binding label, may be reused
  only once no packet can still present a label that selects it. Inside the
  block the entry is free 100 ns after the last descriptor that selects it
  was accepted, but packets that recirculate with a stored binding label
  return through the router, and their bound is the router's recirculation
  time.
* **Changing a live chain in place.** Where a chain must be changed in place
  after all, write its second entry before its first. A descriptor can then
  see old A with old B, old A with new B, or new A with new B, but never new
  A with old B.
* **Range switch and stored binding labels.** New lists that continue must use
  stored binding labels that no old list uses. Until all recirculating
  packets have returned, the new ranges must map each old stored binding
  label to the same index as the old ranges did. For example, with the
  global range at base 16000, size 1000 and index base 0x100, and old
  binding labels 16900 to 16999, software can commit base 16000, size 2000,
  index base 0x100, store new lists under labels 17000 to 17999, wait for
  the recirculation time, and only then shrink the range.
* **Stored binding label.** A continuing entry's stored binding label must
  select, through the global range, the entry at its next pointer. It must be
  16 or above, because a label below 16 selects nothing, and a pass that
  would push one as its binding label ends in INVALID.
* **Special-purpose labels.** A range commit that covers labels below 16 is
  accepted, but only the range's labels from 16 up select entries. An active
  label below 16 reads no table (design specification, section
  Classification).
* **TTL run out (version 3).** On the 1.6 GHz grade, a
  descriptor with ``lse_count`` 1 to 4 whose active TTL is 0 or 1 leaves as
  EXPIRED (5) with its LSEs unchanged and reads no table, whatever the
  ranges hold. Software that counts results per code must expect code 5 on
  that grade, and neither INVALID nor any other counter counts it apart
  from ACCEPTED and EMITTED. Software tells the versions apart by ID[15:8].
* **ADJ words.** An entry that starts a pass needs a valid ADJ word.
* **After a reset.** After a core reset the shadow ranges still hold the last
  values, and one range commit restores the ranges in force. A table write
  that ended with ``PSLVERR`` during a core reset may or may not have taken
  effect, and software repeats it. After an APB reset the shadows read 0.
  Software reads the ranges in force and rewrites the shadows before the
  next commit, since a commit of the reset shadows would empty both ranges.


Resets
======

The design specification (section Resets) gives the effect of each reset,
its minimum length of 8 ``pclk`` periods with both clocks running, and the
edge counts that this section uses.

Core reset
----------

* ``lkp_ready`` and ``hdr_valid`` are 0 from after the second ``clk`` edge
  following the fall of ``rst_n`` until after the fifth edge following its
  rise. The last transfer before the reset can complete at edge 2, and the
  first one after it at edge 6.
* A transfer that completes is whole and correct. Descriptors accepted
  and not yet taken when the outputs fall are discarded. After the reset,
  the first output of a lane belongs to the first descriptor accepted after
  the reset.
* The ranges in force read 0 and all labels pass through until a range
  commit. The tables keep their contents. The counters read 0.

APB accesses around a core reset, with edges counted in ``pclk``:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Access completing
     - Outcome
   * - At edges 1 to 4 after ``rst_n`` falls
     - The APB side still takes the core as running. STATUS reads
       core_in_reset 0. A ``TCMD`` write or core-side read completes
       normally only if the core answered before its reset. Otherwise it
       waits and ends with ``PSLVERR`` = 1 once the reset is seen. Read data
       returned with ``PSLVERR`` = 0 was read before the reset and is
       correct.
   * - From edge 5 after the fall to edge 4 after the rise
     - The core is seen in reset. STATUS reads core_in_reset 1 and
       core_reset 1. A ``TCMD`` write or core-side read completes at once
       with ``PSLVERR`` = 1 and sets cmd_error, and a waiting one ends the
       same way.
   * - At edge 5 after ``rst_n`` rises and later
     - The core is seen running. core_in_reset reads 0, and core_reset stays
       1 until software clears it. The first command after the reset works
       normally and cannot be confused with one from before it.

APB-domain registers are not touched by a core reset.

APB reset
---------

* ``apb_pready`` is 0 from after the second ``pclk`` edge following the
  fall of ``presetn`` until after the fifth edge following its rise.
  Accesses that complete at edges 1 and 2 after the fall see the old APB
  state, and no access completes at edges 3 after the fall to 5 after the
  rise.
* From edge 6 after the rise, accesses complete against the reset values of
  the register table. STATUS reads 0x0000_0001, and the first command works
  normally.
* While ``presetn`` is low, ``apb_psel`` must fall and then stay at 0 until
  ``presetn`` rises, as for an APB master on the same reset, so an access
  that has not completed by edge 2 after the fall is dropped.
* The data path is not touched. Descriptors flow on, the ranges in force
  stay, and the counters keep counting.

Both resets
-----------

Both together have both effects. When both pins rise together, the APB side
may or may not see the core in reset after the APB reset ends, and STATUS
reads 0x0000_0001 either way.


Scan
====

In shift, ``scan_mode`` and ``scan_en`` are 1 and ``clk`` runs at 100 MHz.
Each of the 48 chains runs from ``scan_in[k]`` to ``scan_out[k]``, and the
chains differ in length by one flop at most. All clock gates are open, the
APB registers shift on ``clk``, and both reset pins act directly on the
logic. In func ``scan_en`` and ``scan_mode`` are 0, and ``scan_in`` is
ignored.


Changes in release 1.5
======================

The 1.6 GHz grade (``laoag_sidx_1600``) is version 3. Release 1.5 made it
by ECO 2 on the grade's layout with spares, and the grade is now laid out
whole from the version 3 sources. A
descriptor with ``lse_count`` 1 to 4 whose active LSE has TTL 0 or 1 leaves
with result 5, EXPIRED, after the steps for ``lse_count`` 0 (PASS) and 5 to 7
(INVALID) and before the step for a label below 16 (design specification,
section Release 1.5). Its output is that of PASS, it reads no table, and its
latency is that of a descriptor that reads no table (3 cycles in an empty
lane, otherwise right after the older descriptor of its lane). It counts in
ACCEPTED and EMITTED and not in INVALID. ID reads 0x51D0_0300 + ``LANES``
(0x51D0_0304). Ports, pins, the other results, latencies, throughput, the
other registers, the outcomes where requests meet and the effect of each
reset are as in version 2. The 1.45 GHz grade stays at version 2.

.. list-table:: Result code added in version 3
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Meaning
   * - 5
     - EXPIRED
     - The active LSE's TTL is 0 or 1 and ``lse_count`` is 1 to 4. The
       stack is unchanged, as for PASS, and the header editor sends the
       packet to the slow path for a time-exceeded reply.


Changes from release 1.3
========================

Release 1.3.1 changes no hardware. The documents of releases 1.2 and 1.3
gave a latency of 7 cycles for every descriptor that reads at most one
entry, PASS included, and said that every descriptor takes the path of a
table read. A descriptor that reads no table has always left after 3 cycles
in an empty lane, and otherwise right after the older descriptor of its lane
is handed over. The latency table above now gives that.


Changes from release 1.2
========================

Release 1.3 changes three things that are seen at the ports and registers.
An active label below 16 never selects a table entry, whatever the ranges
hold, a continuing second entry with a binding label below 16 gives INVALID
and counts in INVALID, and ID reads 0x51D0_0200 + ``LANES`` (0x51D0_0204
at ``LANES`` = 4). Ports, pins, latencies, throughput, the other registers,
the outcomes where requests meet and the effect of each reset are as in
release 1.2.
