Runs
====

Each run below decided something about the design. The record of each gives
its paths, the cause, the fix and the figures before and after. Slack is at
SS for setup and FF for hold, with 5% OCV, 10% on the SRAMs and the limits'
uncertainty. Paths that touch the SRAMs rest on their typical-only views, so
those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 18

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``clock_mux.rst``, behavioural clock mux
     - placement
     - -4,879
     - -1,608,000
     - not run
     - not run
     - not run
     - not recorded
   * - ``first_placement.rst``, RTL of 07:00
     - placement
     - -93
     - not recorded
     - not run
     - not run
     - not run
     - 70.5% of the core
   * - ``first_placement.rst``, RTL of 07:20
     - global route
     - +31.0
     - 0
     - not run
     - 0
     - not run
     - 70.5% of the core
   * - ``first_signoff.rst``, commit de022f1
     - whole sign-off
     - +7.2
     - 0
     - +9.2
     - 0
     - 1 marker
     - die 65,169 um\ :sup:`2`, cells 16,852 um\ :sup:`2`
   * - ``rtl_freeze.rst``, commit f64d241
     - whole sign-off
     - +18.5
     - 0
     - +6.2
     - 0
     - 4 markers
     - die 65,169 um\ :sup:`2`, cells 16,883 um\ :sup:`2`
   * - ``via_in_pin.rst``, commit 2a4024f
     - whole sign-off
     - +18.5
     - 0
     - +4.1
     - 0
     - 0 markers
     - die 65,169 um\ :sup:`2`, cells 16,883 um\ :sup:`2`
   * - ``outline_ratio.rst``, clean rebuild of commit d626dae
     - whole sign-off
     - +19.6
     - 0
     - +9.6
     - 0
     - 0 markers
     - die 64,497 um\ :sup:`2`, cells 17,016 um\ :sup:`2`
   * - ``eco_size_up.rst``, size-up ECO on a copy of the d626dae layout
     - ECO, routed check
     - +15.3
     - 0
     - +10.0
     - not run
     - 0 router violations
     - die 64,497 um\ :sup:`2`
   * - ``drc_draws.rst``, five further DRC draws on the d626dae layout (1.0)
     - DRC only
     - not run
     - not run
     - not run
     - not run
     - 0 markers
     - die 64,497 um\ :sup:`2`
   * - ``release_1_0.rst``, release 1.0, commit c1bba62
     - whole sign-off, release bars
     - +19.6
     - 0
     - +9.6
     - 0
     - 0 markers
     - die 64,497 um\ :sup:`2`, cells 17,016 um\ :sup:`2`
   * - ``outline_1_1.rst``, first 1.1 netlist, commit 50ab04d
     - global route (estimated wires)
     - -63.9
     - -149.6
     - +9.9
     - 0
     - not run
     - die 61,838 um\ :sup:`2`, 66.12% at the floorplan
   * - ``outline_1_1.rst``, input register on the free clock, commit bea48f5
     - routed, ECO (router's extraction)
     - +22.4
     - 0
     - +5.9
     - 0
     - 0 router violations
     - die 61,838 um\ :sup:`2`
   * - ``release_1_1.rst``, clean rebuild of commit ead11d4 (layout of 0d05767)
     - whole sign-off
     - +19.2
     - 0
     - +3.7
     - 0
     - 0 markers
     - die 61,838 um\ :sup:`2`, cells 15,438 um\ :sup:`2`
   * - ``scan_stitch_by_branch.rst``, trial on a copy of the 1.1 build, not kept
     - global route (estimated wires)
     - +1.9
     - 0
     - +9.2
     - 0
     - not run
     - 3,549 hold buffers after the tree (8,886 in 1.1)
   * - ``release_1_1.rst``, release 1.1, commit 58add71
     - whole sign-off, release bars
     - +19.2
     - 0
     - +3.7
     - 0
     - 0 markers
     - die 61,838 um\ :sup:`2`, cells 15,438 um\ :sup:`2`
   * - ``drc_draws.rst``, twelve further DRC draws on the 1.1 layout
     - DRC only
     - not run
     - not run
     - not run
     - not run
     - 0 markers
     - 383 of 651 windows over 13 draws
   * - ``hold_diagnosis_1_1.rst``, hold buffers of the 1.1 rebuild by pin and branch
     - report only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 12,069 hold buffers after layout, 9,198 on scan inputs
   * - ``release_1_2.rst``, trial 1, chains by branch in rows on the 1.1 placement
     - ECO stage (flow's extraction)
     - +13.2
     - 0
     - +10.2
     - 0
     - 0 router violations
     - 2,584 hold buffers after layout
   * - ``release_1_2.rst``, trial 2, setup aimed at 10 ps, hold buffers near setup out
     - ECO stage, sign-off slack only
     - +22.0 (flow's extraction)
     - 0
     - -1.6 (sign-off, shift at FF)
     - 0
     - 0 router violations
     - 2,829 hold buffers after layout
   * - ``release_1_2.rst``, trial 3, APB flops last in their chain
     - ECO stage (flow's extraction)
     - +3.4 (-0.6 before the ECO round)
     - 0
     - +8.6
     - 0
     - 0 router violations
     - signal wire 1,391,963 um
   * - ``release_1_2.rst``, trial 4, branch tours in columns
     - ECO stage (flow's extraction)
     - +17.6
     - 0
     - +9.6
     - 0
     - 0 router violations
     - signal wire 1,310,841 um
   * - ``release_1_2.rst``, trial 5, setup aimed at 20 ps (commit 7218d90)
     - ECO stage, sign-off slack only
     - +35.7 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0 router violations
     - 2,440 hold buffers after layout
   * - ``release_1_2.rst``, clean rebuild of trial 5 (commit 8f8b06a), stopped
     - whole sign-off, partly
     - not read
     - not read
     - not read
     - 0
     - not run
     - crossings failed on two scan outputs
   * - ``release_1_2.rst``, trial 6, APB flops between the core halves
     - detailed route
     - -1.2 (flow's extraction)
     - -1.2
     - +10.1
     - 0
     - not run
     - setup repair taken back at global route
   * - ``release_1_2.rst``, trial 7, setup repair holding the hold cells (commit aed158d)
     - ECO stage, sign-off slack and crossings only
     - +27.7 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0 router violations after the ECO round
     - 1,265 hold cells held during setup repair
   * - ``release_1_2.rst``, trial 8, setup aimed at 30 ps
     - ECO stage, sign-off slack and crossings only
     - +20.8 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0 router violations after the ECO round
     - not kept
   * - ``release_1_2.rst``, clean rebuild of commit 4092a00 (layout of aed158d)
     - whole sign-off
     - +27.7
     - 0
     - +7.4
     - 0
     - 0 markers
     - cells 14,687 um\ :sup:`2`, 2,331 hold buffers after layout
   * - ``release_1_2.rst``, release 1.2, commit 1a39320
     - whole sign-off, release bars
     - +27.7
     - 0
     - +7.4
     - 0
     - 0 markers
     - cells 14,687 um\ :sup:`2`, 2,331 hold buffers after layout
   * - ``eco1.rst``, ECO 1 trial 1, every other net held
     - ECO routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 17 to 25 router violations
     - 73 cells added
   * - ``eco1.rst``, ECO 1 trial 6, cut points by value
     - ECO, sign-off slack and equivalence
     - +9.7
     - 0
     - +7.4
     - 0
     - not run
     - 81 cells added
   * - ``eco1.rst``, ECO 1 trial 10, cut gates at their cell
     - ECO, part of a sign-off run, stopped
     - +24.1
     - 0
     - not read
     - 0
     - not run
     - 78 cells added; 13 ports met logic unbuffered
   * - ``eco1.rst``, ECO 1 trial 12, development build
     - whole sign-off of ``laoag_sidx_eco1``
     - +25.6
     - 0
     - +7.3
     - 0
     - 0 markers
     - cells 14,695 um\ :sup:`2`, 78 cells added, 261 nets routed again
   * - ``eco1.rst``, release 1.3, commit 7bd18e5
     - whole sign-off of both configurations, release bars
     - +25.6
     - 0
     - +7.3
     - 0
     - 0 markers
     - cells 14,695 um\ :sup:`2`, 78 cells added, 261 nets routed again
   * - ``release_1_3_1.rst``, release 1.3.1, commit 3b8ce90
     - whole sign-off of both configurations, release bars
     - +25.6
     - 0
     - +7.3
     - 0
     - 0 markers
     - layouts of release 1.3, byte for byte
   * - ``first_placement_1600.rst``, first placement of the 1.6 GHz grade
     - placement, ideal clocks
     - +3.9
     - 0
     - not run
     - not run
     - not run
     - cells 13,984 um\ :sup:`2`, 70.21% of the core (65.71% at the start)
   * - ``release_1_4.rst``, 1.6 GHz attempt 0, 1.3's flow unchanged
     - sign-off slack alone
     - -33.0
     - -33.0
     - +9.3 (FF)
     - 0
     - not run
     - not recorded
   * - ``release_1_4.rst``, 1.6 GHz attempt 1, no hold padding (development build)
     - whole sign-off of ``laoag_sidx_1600``
     - +5.7
     - 0
     - +3.6
     - 0
     - 0 markers
     - cells 14,779 um\ :sup:`2`
   * - ``release_1_4.rst``, release 1.4, commit 72b63ca
     - whole sign-off of three configurations, release bars
     - +5.7 (1.6 GHz), +25.6 (1.45 GHz)
     - 0
     - +3.6 (1.6 GHz), +7.3 (1.45 GHz)
     - 0
     - 0 markers
     - 1.6 GHz cells 14,779 um\ :sup:`2`; 1.45 GHz layouts of release 1.3, byte for byte
   * - ``spares_1600.rst``, 1.6 GHz with spares, attempt 1 (development build)
     - whole sign-off of ``laoag_sidx_1600``
     - -2.5
     - -6.8
     - +1.7 (FF)
     - 0
     - 0 markers
     - cells 15,041 um\ :sup:`2`, 1,120 of them spares
   * - ``spares_1600.rst``, attempt 2, repair area trade-off
     - ECO stage, router's timer
     - -11.0
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - ``spares_1600.rst``, attempt 3, output buffers held east
     - global route
     - -36 (tree stage)
     - not recorded
     - not run
     - overflow
     - not run
     - not recorded
   * - ``spares_1600.rst``, attempt 4, second repair round
     - ECO stage, router's timer
     - -6.2
     - not recorded
     - +2.1 (FF)
     - 0
     - not run
     - not recorded
   * - ``eco2.rst``, ECO 2 routed run 1
     - routed check
     - -164.3
     - not recorded
     - not recorded
     - 0
     - not run
     - 0 cells added
   * - ``eco2.rst``, ECO 2 routed run 4, tie nets one sense at a time (development build)
     - whole sign-off of ``laoag_sidx_1600_eco2``
     - -45.3
     - -331.6
     - +0.6 (FF)
     - 0
     - 0 markers
     - 0 cells added, 165 spares used, 356 nets routed again
   * - ``fixes.rst``, 1.6 GHz grade with the fixes, first layout (commit 576f204)
     - whole sign-off of ``laoag_sidx_1600``, not recorded
     - +8.9
     - 0
     - -0.3 (FF)
     - 0
     - 3 routing faults
     - 14,826 um2 of cells
   * - ``fixes.rst``, 1.45 GHz grade with the fixes (layout commit 65a9368)
     - whole sign-off of ``laoag_sidx_eco1``
     - +25.0
     - 0
     - +9.3 (FF)
     - 0
     - 0 markers
     - 14,626 um2 of cells
   * - ``fixes.rst``, 1.6 GHz grade with the fixes, hold aim and blockages cut around every wire (layout commit f2fd469)
     - whole sign-off of ``laoag_sidx_1600``
     - +11.1
     - 0
     - +3.2 (FF)
     - 0
     - 0 markers
     - 14,826 um2 of cells
