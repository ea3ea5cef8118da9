Dacite-SPC interface reference
==============================

This reference gives every port of ``spc``, the register ring's map and the
TAP's instructions and data registers. Word formats and the rules behind each
result are in the specification.

Ports
-----

Every input is sampled on the rising edge of its clock and every output is
driven from a flip-flop of its clock. Port budgets are counted from the mean
clock arrival at the registers.

.. list-table:: Core ports (clock ``clk``)
   :header-rows: 1
   :widths: 18 6 8 10 48

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - south-west corner
     - Core clock, 7.5 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, asynchronous assertion
   * - ``cand_valid``
     - in
     - 1
     - west
     - A candidate is offered; taken on an edge with ``cand_ready`` high
   * - ``cand_ready``
     - out
     - 1
     - west
     - The block takes a candidate on this edge
   * - ``cand_data``
     - in
     - 48
     - west
     - Candidate word, valid with ``cand_valid``
   * - ``clus_u_valid``
     - in
     - 1
     - north, west half
     - A u cluster is on ``clus_u_data``; taken on every edge it is high
   * - ``clus_u_data``
     - in
     - 32
     - north, west half
     - u cluster word; its tag is valid with ``clus_u_valid`` or
       ``clus_u_eoe``
   * - ``clus_u_eoe``
     - in
     - 1
     - north, west half
     - End of the u event whose tag is on ``clus_u_data[31:24]``
   * - ``clus_v_valid``, ``clus_v_data``, ``clus_v_eoe``
     - in
     - 1, 32, 1
     - north, east half
     - As for the u stream, for the v layer
   * - ``res_valid``
     - out
     - 1
     - east
     - A result is on ``res_data`` for this cycle only
   * - ``res_data``
     - out
     - 144
     - east
     - Result word; holds its last value while ``res_valid`` is low

.. list-table:: Ring, TAP and test ports
   :header-rows: 1
   :widths: 18 6 8 10 48

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, 40 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - 
     - Ring reset, active low; keeps the shift register's contents
   * - ``ring_si``
     - in
     - 1
     - ring_clk
     - Serial data into bit 463
   * - ``ring_so``
     - out
     - 1
     - ring_clk
     - Bit 0 of the shift register; undefined after power-up until 464
       bits have been shifted in, since no reset clears the ring
   * - ``ring_shift_en``
     - in
     - 1
     - ring_clk
     - Shift by one bit on each edge while high and the ring is idle
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - A rising edge requests a shadow load
   * - ``tck``
     - in
     - 1
     - 
     - Test clock, 100 ns, asynchronous to the others
   * - ``trst_n``
     - in
     - 1
     - 
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck rising
     - IEEE 1149.1 mode select and data in
   * - ``tdo``
     - out
     - 1
     - tck falling
     - IEEE 1149.1 data out; driven at all times
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode: reset synchronizers pass their pins through. For scan
       test only; the block's function with ``test_mode`` high is not
       specified
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - clk (0 to 6), ring_clk (7)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk (0 to 6), ring_clk (7)
     - Scan chain outputs, tied low in the RTL

The candidate interface is valid/ready: a candidate is taken on each rising
edge of ``clk`` at which both ``cand_valid`` and ``cand_ready`` are high.
``cand_ready`` does not depend on ``cand_valid`` in the same cycle. It is low
during ``rst_n``, while the block is not configured, while a shadow load or a
BIST start is being served and while the queue is full. Otherwise it is high,
at the latest one cycle after the last of these ends.

Register ring
-------------

The ring is a 464-bit shift register clocked by ``ring_clk``. On each edge
with ``ring_shift_en`` high, the ring idle and ``ring_rst_n`` high, bit 463
takes ``ring_si`` and bit k takes bit k + 1, so ``ring_so`` shows bit 0 and a
host shifts a word's bit 0 first. The combiners of the chip are
daisy-chained through ``ring_si`` and ``ring_so``.

The ring is busy from a ``ring_update`` edge until the core has loaded its
shadow copy, and ignores shifts and updates while busy. Once the core has
seen the request, the window unit takes no further candidate from the queue,
so the load waits only for the candidates already past the event check. With
no BIST run in progress the ring is free again by the 40th rising edge of
``ring_clk`` after the ``ring_update`` edge, and a ring master must not shift
or raise ``ring_update`` before that edge. A BIST run in progress delays the
load until the run has ended. Candidates left in the queue are
answered after the load. Their events, if already stored, are lost at the
load, so each of these candidates gets an all-invalid result, in acceptance
order.

After ``ring_rst_n`` rises, the ring is also busy until its reset
synchronizer and acknowledge synchronizer have settled, and takes shifts and
updates from the fifth rising edge of ``ring_clk`` on.

.. list-table:: Ring map
   :header-rows: 1
   :widths: 14 20 12 50

   * - Bits
     - Field
     - Type
     - Use
   * - 16k - 1 : 16k - 16, k = 1 to 5
     - ``bound_u[k]``
     - unsigned
     - Lowest channel of u region k
   * - 80 + 16k - 1 : 80 + 16k - 16, k = 1 to 5
     - ``bound_v[k]``
     - unsigned
     - Lowest channel of v region k
   * - 175:160
     - ``lever_u``
     - signed
     - u slope lever
   * - 191:176
     - ``lever_v``
     - signed
     - v slope lever
   * - 207:192
     - ``win_lo_u``
     - signed
     - u window low offset
   * - 223:208
     - ``win_hi_u``
     - signed
     - u window high offset
   * - 239:224
     - ``win_lo_v``
     - signed
     - v window low offset
   * - 255:240
     - ``win_hi_v``
     - signed
     - v window high offset
   * - 271:256
     - ``gain_u``
     - unsigned
     - u height gain, 8 fraction bits
   * - 287:272
     - ``gain_v``
     - unsigned
     - v height gain, 8 fraction bits
   * - 303:288
     - ``dmax``
     - unsigned
     - Largest accepted mismatch
   * - 319:304
     - ``ymin``
     - signed
     - Lowest accepted pair height
   * - 335:320
     - ``ymax``
     - signed
     - Highest accepted pair height
   * - 336 + 8n + 7 : 336 + 8n, n = 0 to 15
     - ``weight[n]``
     - unsigned
     - Score weight for summed size n (15 and above)

TAP
---

The instruction register is 4 bits long and captures 0001. After
``trst_n``, or five edges of ``tck`` with ``tms`` high, the TAP is in
Test-Logic-Reset with BYPASS selected. All registers shift least significant
bit first, from ``tdi`` into the most significant bit. ``tdo`` changes on
the falling edge of ``tck``: in Shift-IR and Shift-DR it takes bit 0 of the
selected register, and elsewhere it holds. ``trst_n`` sets it to 0.

On the routed layouts ``tdo`` is valid 48.24 ns (``spc``) and 48.19 ns
(``spc8``) before the next rising edge of ``tck`` at the slow corner, with
the 0.2 ns setup uncertainty already taken, and changes no earlier than
0.43 ns and 0.44 ns after the falling edge at the fast corner (sign-off
timing, every mode, runs release-1.5-spc and release-1.5-spc8). The smaller
margin, 48.19 ns, is the outside's for the wiring to the next TAP and its
setup time.

.. list-table:: Instructions
   :header-rows: 1
   :widths: 10 18 8 60

   * - Code
     - Instruction
     - Length
     - Data register
   * - 1000
     - MBIST_CTRL
     - 16
     - Capture: the register. Update: loads the register and, with bit 15
       set, starts a BIST run, when no start is pending or running;
       otherwise ignored
   * - 1001
     - MBIST_STATUS
     - 16
     - Capture: the TAP's status copy. Update: no effect
   * - 1010
     - ERROR_STATUS
     - 48
     - Capture: the TAP's copy of the error counters. Update: no effect
   * - 1111 and every other code
     - BYPASS
     - 1
     - Capture: 0

.. list-table:: MBIST_CTRL
   :header-rows: 1
   :widths: 12 20 60

   * - Bits
     - Field
     - Function
   * - 13:0
     - ``select``
     - Macros tested by the next run (numbering in the specification)
   * - 14
     - reserved
     - Reads as written, no effect
   * - 15
     - ``start``
     - Written 1: start a run

Every scan of MBIST_CTRL passes Update-DR, so a host that only reads it
shifts bit 15 back as 0. ``trst_n`` does not clear MBIST_CTRL, and its value
is undefined until the first write after power-up.

.. list-table:: MBIST_STATUS
   :header-rows: 1
   :widths: 12 20 60

   * - Bits
     - Field
     - Function
   * - 13:0
     - ``fail``
     - Macro failed in the last run
   * - 14
     - ``fail_any``
     - OR of ``fail``
   * - 15
     - ``done``
     - The last run has ended; cleared when a run starts and by ``rst_n``

.. list-table:: ERROR_STATUS
   :header-rows: 1
   :widths: 12 24 60

   * - Bits
     - Counter
     - Counts
   * - 15:0
     - u clusters dropped
     - Every u cluster not stored, for any reason
   * - 31:16
     - v clusters dropped
     - Every v cluster not stored, for any reason
   * - 47:32
     - candidates discarded
     - Candidates removed from the queue without a result at a BIST start

Each counter saturates at 65,535 and is cleared only by ``rst_n``. The TAP
reads a copy sent by the status link, which is at most two transfers (20
``tck`` cycles) old. A host that starts a run and then polls MBIST_STATUS
must wait at least 20 ``tck`` cycles before its first read, so that ``done``
from an earlier run has been cleared in the copy.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 55

   * - Requests
     - Outcome
   * - Loader write and gather read on one bank
     - Never the same word: the loader writes only open slots, the gather
       reads only closed ones
   * - Loader takeover of a slot that the gather is reading
     - The slot becomes lost for the new tag, and the new event is dropped
   * - Cluster and end of event on one cycle
     - The cluster is handled first, then the end of event
   * - Tags on both streams and a candidate on one edge
     - All extended against the same newest tag (specification, Tag
       extension)
   * - Shadow load and BIST start seen on one core cycle
     - The shadow load is served first, then the BIST start
   * - Either request while the other is being served
     - Served after it
   * - ``ring_update`` edge or ``ring_shift_en`` while the ring is busy
     - Ignored
   * - ``ring_update`` edge and ``ring_shift_en`` on one edge, ring idle
     - The bit is shifted in, and the load copies the shifted ring
   * - MBIST_CTRL update while a start is pending or running
     - Ignored; the register keeps its value
   * - Status transfer and Capture-DR on one ``tck`` edge
     - The capture takes the copy from before the transfer
   * - ``cand_valid`` while ``cand_ready`` is low
     - The candidate is not taken and must be held
