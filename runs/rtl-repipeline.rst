RTL re-pipelining of the long paths, tried and withdrawn
========================================================

The first synthesis and the first placement (LANES = 8, netlist of the
first RTL) showed the deepest stages in the conversion product, the tag
extension into the queue write data, the window multiply after the queue
read and the pair lane's square and weight multiply. At placement the worst
path was the conversion lane's product from the shadow gain::

   Startpoint: u_shadow.consts[267]
   Endpoint:   u_front.u_convert.g_layer[0].g_lane[0].u_lane.product_high[16]
   -6.16   slack (VIOLATED)        flow's own report, before timing repair
   -1.959  worst slack             own timing of the placed DEF, 14 endpoints

About half of that path was wire: five nets of 0.06 to 0.1 pF driven by
size-1 cells, because the lane's cells were spread over the die. The rest
was 16 to 28 logic levels.

The trial cut each of these stages: the extended tag registered before the
queue write, a two-stage event check with the window multiply split by
lever byte, the conversion product reduced to two rows before one add, and
a fourth pair-lane stage. Every unit bench and the top-level bench passed,
and the result was bit-exact. It was withdrawn because it bought little:

.. list-table::
   :header-rows: 1

   * - LANES = 4
     - Before
     - After
   * - Synthesis worst slack (fan-out wires)
     - -1.153 ns
     - -1.129 ns
   * - Synthesis total negative slack
     - -225.8 ns
     - -135.2 ns
   * - Cells
     - 46,248
     - 52,316
   * - Placed worst slack (own timing, placement parasitics)
     - +0.524 ns
     - +0.326 ns
   * - Bench latency (goal 48)
     - 44
     - 47

Synthesis fills the time that a cut frees with smaller and deeper adders,
so stages came out at 18 to 34 levels either way, and at four lanes the
first RTL already met timing at placement. The latency margin fell from
four cycles to one. The long paths are left to placement and repair; the
paths to watch are listed in the placement records.

Not checked: routed timing of either version.
