First placement at 625 ps
=========================

The first run of ``laoag_sidx_1600`` synthesized the patched 1.3 sources
with the unchanged synthesis script at 625 ps and placed them on the fixed
1.3 outline with the 1.2 flow, before anything else changed (layout commit
44686eb, development build). Synthesis gave 63,476 cells and 11,207.9 um2
of cell area, against 64,267 cells and 11,246.8 um2 for the 1.3 reference
netlist. It reported that the clock is out of reach by its own estimate
(102 ps over 625 ps) and then mapped for what it could reach, which is why
the netlist came out smaller, not larger, than at 689.6 ps. The floorplan
stage read the die and core as fixed figures:

.. code-block:: text

   floorplan: 63476 cells of 11207.9 um2, macros 28089.6 um2
   floorplan: core 199.584 x 300.240 um, die 203.040 x 304.560 um, fixed
   utilization: 65.71% of the core (59923.1 um2), cells 11285.7 um2, macros 28089.6 um2, 66177 instances

The starting utilization is 65.71% with taps, against the 66% at which the
outline was sized and 65.75% for the 1.2 layout. Repair took it to 70.21%
at placement, 71.31% after the tree and 71.75% after global routing, where
the route ended without overflow (0.1% of the die above 100% of what the
router can fill).

The table gives the worst setup path of each group at SS, read by
``flow/path_groups.tcl`` in func mode as the sign-off times it, with
``scan_en`` held at 0. The first column is the 1.3 layout timed at 625 ps
on its own extraction, the second the first placement with ideal clocks,
the third the same netlist after the clock tree and its repair with
estimated wires, and the last the routed layout after the ECO round of the
layout that was kept (``runs/release_1_4.rst``, attempt 1). The router's
timer reads about 12 ps below the sign-off's on these layouts, so the
first column is about 12 ps worse than the plan's figures from the
sign-off.

.. list-table:: Worst setup slack by group at SS (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 1.3 layout
     - placed
     - tree
     - routed
   * - ``lkp_`` inputs
     - -45.8
     - +27.2
     - +6.4
     - +11.6
   * - ``lkp_ready`` output
     - +11.2
     - +3.9
     - +31.5
     - +36.8
   * - ``hdr_ready`` input (output buffer, event counter)
     - -36.9
     - +5.9
     - +1.4
     - +1.1
   * - ``hdr_valid``, ``hdr_desc`` outputs
     - -23.4
     - +15.1
     - +23.1
     - +15.9
   * - into the macros
     - -1.1
     - +43.4
     - +43.6
     - +72.4
   * - out of the macros into BRD
     - +218.1
     - +237.3
     - +194.9
     - +224.8
   * - arbiter into BADDR
     - -52.2
     - +37.1
     - +2.0
     - +37.2
   * - return crossbar and select into LRET
     - -47.1
     - +39.8
     - +1.4
     - +60.3
   * - LRET (second-entry bypass) into MERGE1
     - -50.8
     - +20.1
     - +2.7
     - +38.5
   * - context buffer and others into MERGE1
     - -50.8
     - +20.1
     - +2.7
     - +30.8
   * - into OUT (output buffer)
     - -35.1
     - +5.9
     - +1.4
     - +1.1
   * - registers of ``u_in``
     - -45.8
     - +24.9
     - +6.4
     - +11.6
   * - registers of ``u_ctx``
     - -31.4
     - +26.0
     - +15.6
     - +46.1
   * - registers of ``u_req``
     - -47.1
     - +8.9
     - +1.4
     - +21.7
   * - registers of ``u_push``
     - -50.8
     - +5.9
     - +1.4
     - +1.1
   * - registers of the banks
     - -52.2
     - +34.6
     - +2.0
     - +37.2
   * - registers of ``u_xbar_ret``
     - -4.1
     - +29.8
     - +21.0
     - +56.1
   * - registers of ``u_core_regs``
     - -36.9
     - +9.0
     - +7.3
     - +4.1
   * - registers of ``u_range_hold``
     - -14.1
     - +39.4
     - +16.1
     - +35.7
   * - APB ports and registers
     - +302.5
     - +367.9
     - +320.1
     - +315.3

On the 1.3 layout the internal groups fail worst (the arbiter into BADDR,
the return crossbar and the second-entry bypass, about -50 ps), as the plan
expected. Synthesized and placed for 625 ps they met with 20 to 40 ps to
spare at placement, and they stayed well clear after routing. The groups
left near zero are the ports, chiefly ``hdr_ready`` into the output buffer
of its lane and into the event counter. The tree moved them from +5.9 to +1.4 ps, the
clock terms that the plan names. Nothing in this placement needed an RTL
change.

Not checked here: hold, which the first placement does not time, and the
groups at FF.
