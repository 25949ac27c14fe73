Die at 1.5 times its width, and the clean rebuild
=================================================

The outline fixed at RTL freeze had a core of 1.5 times its width, but the
floorplan script then added 2.16 um on every side, so the die, which is the
outline that chip integration reserves, came out 209.52 x 311.04 um, a
ratio of 1.4845. The target check held only the core's ratio (within 1%), so
it passed. We kept the frozen core (205.20 x 306.72 um) and its utilization,
and changed only the margins. At top and bottom they stay at 2.16 um, the
least step that keeps the rows on the M2 and M4 track patterns (8 rows,
45 M4 tracks). The side margins take what is left of 1.5 times the height,
in whole sites, which gives 1.08 um and a die of 207.36 x 311.04 um, exactly
1.5 and 671.8 um\ :sup:`2` smaller. This is a change of the outline after
RTL freeze, made for a review finding. The RTL did not change.

The target check now holds the die's ratio within 0.1% and the utilization
at the floorplan within half a point of 66%. On the old layout it fails as
it should::

    FAIL die          die 209.520 x 311.040 um (65169.1 um2), height 1.4845 times the width (1.5 within 0.1%)

A test case with equal margins on all sides (``equal_margins.def``) fails the
same item in CI.

What moved
----------

The macros, the pins and the grid are placed from the core, so they all
moved 1.08 um west with it. The M4 grid that the flush macros' pins use is a
grid in y, which did not change, and each macro's clock pin still lands on
an M4 track (the macro stage checks and moves a mirrored macro by half a
track). The north pins are placed on the nearest M5 track from the die's
origin, so they moved by 1.056 um instead of 1.08 um. The pin, lane and
layer items of the target check pass, and the M7 straps, and with them the
feed points of the IR analysis, moved by 1.08 um (signoff/power_sources.toml
was written again from the built grid).

Placement and routing came out differently, as any change of the inputs
does. The router left one short on M6 in lane 0's push unit (156.92,
209.86), where the global route was fullest (114% of what detailed routing
can fill). The ECO stage's repair round then moved the 36 cells within a
micron of it and routed their nets again. At first that left 6 violations
between nets it had routed itself, all M2 line-end rules, because the held
wires around them left no way out. The round now also frees the held nets
that pass within a micron of a marker it cannot close (174 here), and it
ended with 0 violations (runs/eco_size_up.rst).

At global route the die's tracks are 25.4% used, against 24.7% before, on
about 1.4% fewer tracks, and the lane stripes are fuller: lane 0 went from
53.5% to 57.4% of its horizontal tracks.

Clean rebuild
-------------

``make signoff`` ran from a fresh clone of commit d626dae with ``build/``
linked to a new, empty folder, so synthesis, every layout stage and the
views were rebuilt, and it took 61 minutes. It was run without
``--record``, as the first run that compares against ``runs/signoff.csv``.
Every check passed except the record::

    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 1015, recorded as 1020 (within 0.02)
    SIGNOFF FAIL laoag_sidx (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The new stitching has 13 lockup latches instead of 14, so five fewer scan
endpoints fall under the exceptions of the APB-to-core scan paths. No other
recorded figure moved by more than 2%: the die area fell by 1.0%, wire
length rose by 1.2% and power by 0.3%. The record was renewed for the
placement and exception checks (``--only placement,constrained,exceptions
--record``) and committed, and the release run compares against it
(runs/release_1_0.rst).

The make target stopped at the failed sign-off, so the own checks were run
on the same build by their scripts, with the commands of their make
targets. All passed: the target check (10 of 10), the routed database in
both modes (11 of 11 each), the clock tree at SS and FF in both modes, and
the SLVT share. During the sign-off, a ``make eco-size-up`` with another
thread count was started in the same build by mistake. Because the stamps
hold the thread count, it synthesized again and ran the stages from the
floorplan to detailed placement before it was stopped. The netlist and each
stage's DEF came out equal byte for byte to the ones of the clean rebuild,
and the final database, DEF and GDS were not touched, so the figures below
stand. The release run repeats the whole rebuild.

Before and after
----------------

Before is the sign-off of the layout of commit 2a4024f (runs/via_in_pin.rst),
after the clean rebuild of commit d626dae. Slack is from the sign-off with
5% OCV and the SRAMs' 10% derate. The SRAM paths, IR drop and power rest on
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Before
     - After
   * - Die
     - 209.52 x 311.04 um, 65,169 um\ :sup:`2`, ratio 1.4845
     - 207.36 x 311.04 um, 64,497 um\ :sup:`2`, ratio 1.5000
   * - Core (rows and macros)
     - 205.20 x 306.72 um
     - 205.20 x 306.72 um
   * - Utilization at the floorplan
     - 66.20%
     - 66.20%
   * - Utilization after layout (cells and macros, no fill)
     - 71.45%
     - 71.67%
   * - Placement WNS (detailed placement, ideal clocks)
     - +10.5 ps
     - +12.7 ps
   * - Setup WNS func, SS / TT / FF
     - +18.5 / +122.0 / +169.9 ps
     - +19.6 / +116.0 / +165.1 ps
   * - Hold WNS func, SS / TT / FF
     - +22.4 / +15.0 / +9.3 ps
     - +22.1 / +15.2 / +9.6 ps
   * - Setup WNS shift, SS / TT / FF
     - +3,699.8 / +4,128.9 / +4,365.7 ps
     - +3,666.5 / +4,103.7 / +4,345.3 ps
   * - Hold WNS shift, SS / TT / FF
     - +22.4 / +15.0 / +4.1 ps
     - +22.1 / +15.2 / +9.6 ps
   * - TNS, every mode and corner
     - 0
     - 0
   * - Global route overflow
     - 0
     - 0
   * - Router violations, route stage and final
     - 0 and 0
     - 1 and 0
   * - DRC markers (kit's deck, 135 of 672 windows)
     - 0
     - 0
   * - Static IR drop, VDD / VSS
     - 0.58% / 0.55%
     - 0.58% / 0.55%
   * - Power at TT (SRAMs)
     - 127.2 mW (99.4 mW)
     - 127.6 mW (99.5 mW)
   * - Signal wire length
     - 1,352,377 um
     - 1,368,263 um
   * - Cells after layout (fill and taps left out)
     - 111,982
     - 113,657
   * - SLVT share, synthesis / final netlist
     - 0.95% / 7.43%
     - 0.95% / 6.95%
   * - Latest SRAM clock after its bank's registers, SS
     - 48.0 ps
     - 45.4 ps
   * - Routed setup at the router's extraction
     - +3.9 ps
     - +16.2 ps
   * - Lockup latches
     - 14
     - 13

The clock tree check's two thin margins both grew: the latest SRAM clock
now arrives 45.4 ps after its bank's registers at SS (limit 50 ps, 24.8 ps
at FF), and the routed database's setup is +16.2 ps at the router's
extraction. Neither was changed on purpose.
