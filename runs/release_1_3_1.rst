Release 1.3.1
=============

Release 1.3.1 corrects the specification's latency of descriptors that
read no table and adds the checks of it to both benches. No RTL,
constraint, flow or ECO script changed in function, so both layouts are
release 1.3's. The bench was unlocked for this release only and gained
checks alone. CI now runs its steps side by side.

The latency rule
----------------

Releases 1.2 and 1.3 gave 7 cycles for every descriptor that reads at most
one entry, PASS included. The RTL marks the context slot of a descriptor
that reads no table as done when it is allocated, so the push unit takes
it as soon as it is the oldest of its lane. Its ``hdr_valid`` is first 1
after edge ``a + 3``, or after the edge ``t`` at which the lane hands over
the descriptor accepted before it, if that is later. The interface
specification (section Latency and throughput) now gives this with
examples, and the plan follows.

The benches read these latencies, the same on all four lanes and in both
benches (``hdr_ready`` at 1 unless stated, older descriptor first):

==========  =====================================================  ============================
Run         Case                                                   Latencies read
==========  =====================================================  ============================
latency     empty lane: ``lse_count`` 0, 5 to 7, label in neither  3 each
            range
latency     behind a one-entry descriptor at distance 1 to 6       7, then 7, 6, 5, 4, 3, 3
latency     behind a two-entry descriptor at distance 1, 5, 8, 9   11, then 11, 7, 4, 3
latency     back to back at edges 0, 1, 2                          3, 3, 3 (handed over at 4,
                                                                   5, 6)
latency     back to back behind a one-entry descriptor             7, then 7, 7, 7
stalls      ``hdr_ready`` 0 up to edge 9                           3, 9
stalls      ``hdr_ready`` 0 up to edge 4                           3, 3
stalls      ``hdr_ready`` 0 up to edge 14, behind a one-entry      not judged, 14, 14
            descriptor
stalls      ``hdr_ready`` 0 up to edge 19, behind a two-entry      not judged, 19
            descriptor
==========  =====================================================  ============================

The ECO bench patch runs the same cases with an active label below 16
inside a range, once under a local range from label 0 and once under a
global range from label 0, with the same figures. An older descriptor that
reads the table is held to 7 or 11 cycles where ``hdr_ready`` is 1, and its
latency is not judged behind a stall, since the specification gives none
there. Each case also checks the accepting edge and the hand-over edge.

Checks added
------------

The cases run at the end of ``test=latency`` and ``test=stalls`` on every
lane, with the other lanes idle. The bench keeps its 12 runs, and no
existing check was removed or changed. The latency run grew from 37,802 to
38,628 cycles (40,630 with the ECO patch) and the stalls run from 41,862 to
42,167 (42,660). The bench now takes ``+error_limit``, which the ECO patch
had added before, so that a run on a broken copy can list every failing
check. The model is unchanged.

A failing check reads, for example::

   no-table latency on lane 2, empty lane, PASS by lse_count 0: PASS by lse_count 0 accepted at edge 0, first valid after edge 7, latency 7, expected 3

Bad input
---------

``make latency-bad`` applies ``tests/cases/latency_bad/delay.patch`` to
copies of the 1.2 RTL and of the patched 1.3 RTL. In each copy a
descriptor that reads no table is marked done 4 cycles after it takes its
slot. Both benches then fail their new checks on every lane, and no other
check fails::

   1.2: 56 failing checks (latency 44, stalls 12), 14 on each lane
   1.3: 140 failing checks (latency 116, stalls 24), 35 on each lane, 21 of them labels below 16
   latency_bad: PASS, 5 s

On undelayed copies (``LATENCY_BAD_DELAY=no``) both benches pass and the
target reports FAIL. A delay of 4 cycles does not show right behind an
older descriptor that is handed over at ``a + 7`` or later, so the cases at
distance 1 behind a one-entry descriptor and 1 and 5 behind a two-entry one
do not fail on the copy, while the empty-lane, far-distance and first
back-to-back cases do.

Cross runs, coverage and mutants
--------------------------------

``make eco1-cross`` gives for direction A the same 15 failing checks in 3
of 12 runs as in release 1.3. Direction B (the patched bench on the 1.2
RTL) now also fails at the new cases with labels below 16, which read the
table there::

   eco1_cross B: PASS, all 133 new and changed checks fail, 773 failing checks in 5 of 12 runs

against 53 checks and 523 lines in 3 runs before. The added lines are 209
in the latency run (136 output mismatches, 72 latency lines and the EMITTED
counter) and 41 in the stalls run. ``tests/cases/eco1_cross/run.sh`` lists
the new checks that must fail. ``make eco1-cross-bad`` still sees direction
A fail on the 1.2 RTL.

==========================  ===============  ===============  ===============  ===============
Figure                      1.2 before       1.2 after        1.3 before       1.3 after
==========================  ===============  ===============  ===============  ===============
Lines, branches             100%, 99.26%     100%, 99.26%     100%, 99.26%     100%, 99.26%
Mutants killed              28 of 30         28 of 30         29 of 30         29 of 30
Control mutants             20 of 20         20 of 20         20 of 20         20 of 20
Descriptors per cycle       4.000, 3.641     4.000, 3.641     4.000, 3.641     4.000, 3.641
Latency, bank access        7, 11, 4         7, 11, 4         7, 11, 4         7, 11, 4
==========================  ===============  ===============  ===============  ===============

Each mutant has the same verdict before and after. The survivors are 1.2's
two (``g_lane[1].u_push.buffer_count[1]`` stuck at 0, which the 1.3 run
proves equivalent, and ``g_lane[3].gate_enable`` stuck at 1) and 1.3's
one (``gate_enable``). The record rows of both configurations were written
again by ``signoff run ... --only lock,design,bench,coverage,mutants
--record`` with the new bench, and their values did not change.

CI
--

CI ran its steps one after the other, 33.7 minutes on commit 05ccd51. It
now runs seven branches side by side, each into a log of its own, with the
layout's checks started once the ECO stage is built. The layout keeps its 8
threads, the function runs take 6 cores each, the early sign-off 2, and
the equivalence runs 4. The times below are from file dates of the build
folder of the 05ccd51 run, and from the step lines of the runs on 182292d,
which shared the machine with a bench run of 4 cores, and on 2444539, the
README commit after the release, which had the machine to itself:

===============================================  =========  =========  =========
Step                                             05ccd51    182292d    2444539
===============================================  =========  =========  =========
Function of both configurations                  7.0 min    9.8 min    12.5 min
Slot gates, context buffer proof, delayed        2.8 min    3.1 min    2.8 min
copies
Synthesis and layout through the ECO stage       6.4 min    7.5 min    6.8 min
Early sign-off                                   3.6 min    8.4 min    8.6 min
Target, four-state, SLVT, routed, tree, scan     0.7 min    1.1 min    1.1 min
Equivalence and its broken copies                10.6 min   10.8 min   11.0 min
ECO layout, its routed check and proof           2.4 min    2.7 min    2.8 min
Whole CI, wall                                   33.7 min   18.3 min   17.8 min
===============================================  =========  =========  =========

The longest chain is now the layout followed by the equivalence runs, whose
first broken copy ends with no answer after about 8.7 minutes (a listed
miss). The function branch, at 12.5 minutes with the new bench, ends
before it. ``make latency-bad`` joined CI after the run on 182292d and takes
4 s.

Release run
-----------

Release 1.3.1 is commit 3b8ce90. ``make signoff SIGNOFF_FLAGS=--release
THREADS=8`` ran from a fresh clone of it beside the locked limits, with
``build/`` linked to an empty folder, and rebuilt every stage of 1.2, the
ECO and every view in 98 minutes::

   SIGNOFF PASS laoag_sidx: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS laoag_sidx_eco1: 31 passed; not applicable: antenna, levels, faults

Both final DEFs equal release 1.3's byte for byte, and the sign-off figures
equal 1.3's (func setup +25.6 ps at SS, hold +7.3 ps at FF, 78 cells added,
261 nets routed again). The lock check compared the two limits files
alone, since the bench is not locked in this release. The own checks that
``make signoff`` runs passed on both layouts: the target check, the routed
database (11 of 11 in func and shift), the clock tree in both modes at SS
and FF, the four-state reset, the SLVT share, the scan shift through all 48
chains, the view read-back (21 of 21, with its four broken copies failing),
the slot gates, the context-buffer proof, the ECO's timing table, its
equivalence with the patched RTL and difference from the 1.2 RTL, both
cross runs with ``eco1-cross-bad``, and ``latency-bad``.
