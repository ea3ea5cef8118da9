Placement timing repair
=======================

The placement stage used to end at detailed placement with only
``repair_design`` behind timing-driven global placement, so the placed
timing was read before any timing repair. A hook after detailed placement
(``flow/place_repair.tcl``) now runs ``repair_design`` and
``repair_timing -setup`` with a 0.1 ns margin, legalizes again and writes
``3_place_repair.rpt``. Global placement stays timing- and
routability-driven, and it ran on this kit with the scan registers already
swapped in and stitched. All figures are at the slow corner with the
flow's constraints (5% derate, 0.2 ns setup uncertainty, ideal clocks).

Before repair, on the LANES = 4 netlist of commit 276150b in the final
floorplan, the worst paths were wire and buffering, not logic::

   u_front.u_gather.beat_distance -> u_front.u_convert.g_layer[0].g_lane[1].u_lane.product_*
   slack -0.88   logic 2.62   buffers 1.02   wire 3.77 ns   12 levels   831 um apart
   rst_n -> u_front.u_banks.g_layer[0].g_region[5].u_bank.* (recovery)
   slack -0.46   buffers 7.15 ns over 4.2 mm of wire

The first netlist (LANES = 8) failed the same way at -6.16 ns: the shadow
gain net into the conversion lanes was driven by size-1 cells through
0.16 to 0.19 pF, with slews of 1.2 to 1.8 ns. Sizing and buffering on the
legal placement remove these. Pins and logic cones are kept as
synthesized (``-skip_pin_swap``): on the trial netlist the rebuilt cones
gained 0.01 ns and would have slowed the equivalence check of the layout.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Flow
     - Placed worst slack
     - Placed TNS
   * - LANES = 8, first netlist
     - original, no timing repair
     - -6.16 ns
     - -145.3 ns
   * - LANES = 4, 276150b
     - original, no timing repair
     - -0.24 ns
     - -0.24 ns
   * - LANES = 4, 276150b
     - final, before the hook
     - -0.88 ns
     - -21.7 ns
   * - LANES = 4, 276150b
     - final, after the hook
     - +0.39 ns (clk +0.88 ns)
     - 0

After repair the worst ends are the reset recovery paths from ``rst_n``
(+0.39 ns), which are a buffer tree of 6.4 ns over 3.9 mm, then the SRAM
read captures (+0.89 ns, two levels behind 5.3 ns of clock-to-output). The
register paths of ``clk`` start at +0.88 ns and are logic depth, with wire
below 1 ns on each. These are the paths for the RTL to watch:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Logic (ns)
     - Slack (ns)
   * - ``u_shadow.consts``
     - ``u_convert`` lane product
     - 32
     - 4.89
     - 0.88
   * - ``u_convert`` lane product
     - ``u_convert`` lane height
     - 28 to 31
     - 4.61 to 4.89
     - 1.14 to 1.33
   * - ``clus_v_valid_q``
     - ``u_tag_extend.newest``
     - 29
     - 4.89
     - 1.04
   * - ``clus_v_valid_q``
     - ``u_queue`` macro 1 write data
     - 26
     - 4.50
     - 1.10
   * - ``u_queue`` read data
     - ``u_window`` layer empty, product, high
     - 29 to 31
     - 4.50 to 4.85
     - 0.90 to 1.04
   * - ``u_gather.beat_distance``
     - ``u_convert`` lane product
     - 26 to 31
     - 4.52 to 4.67
     - 0.95 to 1.02
   * - ``u_store.issue_u_height``, ``issue_v_height``
     - pair lane ``valid_1``, mismatch gate
     - 30 to 34
     - 4.53 to 4.74
     - 1.34 to 1.65
   * - pair lane ``square_2``
     - pair lane ``out_score``
     - 27 to 31
     - 4.53 to 4.66
     - 1.09 to 1.17

At global route the same layout reads +0.04 ns setup and +0.10 ns hold.
The two narrowest ends there are ``scan_en`` paths (into the ring and a
clock gate's SCE), which are buffering of the scan enable, not logic.

Not checked: routed timing, the fast corner at placement (hold is repaired
after the tree), and the effect of ``-skip_pin_swap`` on this netlist.
