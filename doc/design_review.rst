Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan found R11 to
R16, a reading of release 1.0 and its whole sign-off run found R17 to
R19, and a reading of the plan's eight-lane level ``spc8`` with both levels'
limits and release 1.0.1's documents found D1 to D4, and the readings of
both levels' layouts and of the chained BIST sequence for release 1.1 found
D5 and D6 and reopened R3, which release 1.2 closed again. A reading of
release 1.2's records found D7 and D8, which engineering change 1 closed. Each row gives the failing case, its severity,
the fix now in the specification (or the reason for none) and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``test=NAME``), and a run
of several tests lists them in order (``test=reset_ring,reset_tap``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With toggle requests, a reset of one domain alone flips the toggle
       and starts a March test or a shadow load in mid-traffic.
     - high
     - Four-phase level handshakes, idle after either reset. The receiver
       acts only on a rising edge of its synchronized request, and its
       stages and history flop reset to 1.
     - ``test=reset_core``, ``test=reset_ring,reset_tap``
   * - R2
     - With 8-bit tags, a candidate that waits 128 events in the queue
       misreads its slot's age, and at 256 it is paired with another
       event's clusters.
     - high
     - Tags are extended to 16 bits inside the block, and the queue keeps
       the extension in the second macro's spare bits.
     - ``test=aliasing``
   * - R3
     - Banks turned by 90 degrees in facing pairs leave channels that cannot
       route their 744 pins, and 160 um channels no longer fit the core.
     - high
     - Banks unrotated in rows of three, each pin edge facing 80 um of its
       own logic or half of a 160 um shared channel.
     - ``make grt-overflow`` on the last global route, in CI and ``make
       signoff``. Releases 1.0 and 1.0.1 had none (run records Global route
       of the bank strips, Supply EM on the VDD rail at the v channel, and
       Reset distribution). Release 1.1 left ``spc`` 2 edges and ``spc8``
       1 edge, 1 track each, at the v channel's mouths, where u conversion
       lanes that the placer had put in the v channel sent their nets round
       the south v row. Release 1.2 fences the conversion lanes below that
       row and keeps the core Metal5 strap pairs out of the pin-edge gcell
       rows, and neither level overflows (run record Bank strip overflow
       after the gather change).
   * - R4
     - ``tdo`` changes on the falling edge of ``tck``. Timed against the
       rising edge, the 50 ns budget leaves a compliant TAP no time.
     - high
     - None to the limit. The constraints count the budget back from the
       falling edge, and the outside's real margin is stated from the
       routed run.
     - Sign-off timing of ``tdo`` in every mode: 48.9 ns left to the
       outside before the next rising edge at the slow corner (whole
       sign-off run of the frozen outline; Dacite-SPC interface
       reference, section TAP).
   * - R5
     - An event that reaches its slot while the gather still reads the
       older event, or that starts inside a reset or a BIST run, is stored
       in part and paired as if complete.
     - medium
     - A refused takeover marks the slot lost and drops the rest of the
       event. After a reset, a BIST run or a shadow load a loader drops
       clusters until its first end of event.
     - ``test=slots``, ``test=reset_core``
   * - R6
     - A BIST start with candidates queued leaves phantom entries, which
       later produce results for candidates that never existed.
     - medium
     - The core stops taking candidates, finishes the one in flight,
       discards and counts the queued ones, and ends the run with every
       slot free and every valid bit clear.
     - ``test=bist``
   * - R7
     - Constants change under stored events: clusters filed under old
       boundaries are missed by new windows, and one candidate can be
       ranked with two weight tables.
     - medium
     - Clusters are dropped while the block is not configured, a shadow
       load waits until the gather, lanes and rank network are empty, and
       every stored event is marked lost at a load.
     - ``test=ring_update``, ``test=reset_core``
   * - R8
     - The drop counters have no reader, so synthesis removes them.
     - medium
     - ERROR_STATUS reads a copy of the counters sent by the status link.
     - ``test=slots``, ``test=bist``
   * - R9
     - A core sized to 52% on the scan netlist reads 54 to 57% once the
       tree, repair and hold padding are in.
     - medium
     - 52% is measured on the routed layout, and the outline is fixed at
       RTL freeze from the first full pass's routed cell area.
     - Utilization item of the floorplan check: 56.7% on the routed first
       full pass, from which the outline was derived at RTL freeze; 51.8%
       on the routed layout of release 1.0 and 52.0% (51.98%) on that of
       release 1.0.1.
   * - R10
     - A March test on both ports of all 14 macros at once draws more than
       the functional peak, and two ports of one array at once rely on
       conflict handling that the macro lacks.
     - medium
     - One port at a time, in groups of at most four macros.
     - Power of the BIST run's March window against the peak workload's
       steady window (``make bist-power``): 54.82 mW against 62.83 mW
       on release 1.0.1.
   * - R11
     - The loaders counted tag wraps on their own. When a core reset ends
       with the u stream at tag 255 and the v stream already at 0, one
       event gets two extended tags and no candidate pairs until the next
       reset.
     - high
     - One newest extended tag for both layers and the candidates, set by
       the first tag after reset. Every tag is extended by its signed 8-bit
       distance from it.
     - ``test=slots``
   * - R12
     - A reset of the receiving domain alone in mid-handshake left the
       request high and unanswered forever, so no later BIST status or
       shadow load could cross.
     - high
     - A receiver acknowledges a request found high after its reset without
       acting on it. The status link sends continuously, so the TAP's copy
       recovers by itself.
     - ``test=reset_ring,reset_tap``, ``test=reset_core``
   * - R13
     - Candidates of the event whose end of event ends the drop mode found
       their slot neither closed nor newer, and blocked the queue until the
       slot was reused.
     - medium
     - The end of event that ends the drop mode marks the eight slots lost
       for it and the seven events before it, so those candidates are
       answered at once.
     - ``test=slots``, ``test=ring_update``
   * - R14
     - ``ring_rst_n`` during an update cleared the ring while the core was
       still to copy it, and the core loaded zeros or a mixture and marked
       itself configured.
     - high
     - ``ring_rst_n`` keeps the shift register's contents. The core's
       acknowledge stays high until its copy is done, and the ring ignores
       shifts while it is high, also after its own reset.
     - ``test=reset_ring,reset_tap``
   * - R15
     - A shadow load waits until the gather, lanes and rank network are
       empty. Had the window unit kept taking candidates from a full queue
       whose events arrive during the update, the ring would stay busy with
       no bound, and a master shifting 40 ``ring_clk`` cycles after
       ``ring_update`` would lose its shifts.
     - high
     - Once the core has seen the request, the window unit takes no further
       candidate. Queued candidates are answered after the load, all-invalid
       when their events were stored before it. A ring master waits until
       the 40th ``ring_clk`` edge after the ``ring_update`` edge before it
       shifts again.
     - ``test=ring_wait``
   * - R16
     - A candidate of a lost event gets its all-invalid result without a
       bank read. On a shorter path it could overtake the result of a
       gathered candidate accepted a few cycles earlier, and results would
       leave out of acceptance order.
     - medium
     - None. The candidate passes through the normal pipeline with no
       clusters, so its result cannot overtake an earlier one.
     - ``test=result_order``
   * - R17
     - The core reset reached its 8,225 reset pins through the placer's
       slew repair, up to 35 buffers deep. Its delay followed the
       placement: recovery slack fell from +1.98 to +0.74 ns between two
       layouts that differed only in the padding of clock buffers, and any
       later change near the chain could take the rest.
     - medium
     - A reset tree planned in the physical plan and built by
       ``flow/reset_tree.tcl`` after global placement: groups of at most 8
       by location, buffers sized by span, upper nets on Metal4 and Metal5,
       kept dont_touch. Five levels below the mux, recovery slack above
       +4.4 ns.
     - Whole sign-off run, recovery in func and shift (run record Reset
       distribution)
   * - R18
     - A candidate whose windows span two regions that each hold 32
       clusters of its event is read for 32 cycles, whatever lies in
       window. With two of them past the event check when the core sees
       ``ring_update``, the ring stays busy longer than any case the bench
       timed, and the bound of 40 ``ring_clk`` cycles rested on no
       derivation.
     - medium
     - None to the design. The specification (section Shadow load wait)
       derives the longest wait, 18 ``ring_clk`` cycles with one cluster per
       layer in window and 21 with eight at four lanes, 19 and 22 with late
       synchronizers.
     - ``test=ring_wait`` (run record Ring wait at the longest gather)
   * - R19
     - The chip chains the three blocks' TAPs, and the integration notes gave
       the BIST sequence's header and trailer form for that chain, but no
       replay had played more than one TAP. A wrong offset length would
       address the wrong instruction register in the chip's tests.
     - medium
     - ``tests/cases/mbist_chain3.svf`` in the notes' form, replayed on three
       chained copies. A stuck cell in the middle copy's fourth bank fails on
       that copy's fail bit alone.
     - ``make svf-chain`` on the final netlist, ``make svf-chain-rtl`` (run
       record BIST sequence through three TAPs)
   * - D1
     - At eight lanes, one region per layer holds 16 clusters of the
       event, all in the candidate's window. The gather read the region's
       whole list, 16 beats, and the latency was 44 cycles against 40 (60
       with 32 clusters), 52 against 48 on release 1.0.1. The testbench's
       latency run sends at most eight clusters per layer, so no run
       showed it.
     - high
     - The gather ends a layer's reads once it has kept eight clusters, four
       beats after the one that brought the eighth (specification, section
       Window and gather). Both levels' RTL changes, and ``spc`` is signed
       off again.
     - ``make dense-bench`` at four and eight lanes: 16 and 32 clusters in
       one region give 48 and 40 cycles, and release 1.0.1's gather fails it
       (52 and 68, 44 and 60). Run record Gather read limit
   * - D2
     - An event with 16 u and 16 v clusters in one region each, and two
       back-to-back candidates whose windows hold indices 0 to 7 and 8 to
       15. Each candidate read the whole list, so the block took one
       candidate every 16 cycles, not 8, while the workload run reads 8.00.
     - medium
     - None to the design. The specification reads the peak load as eight
       clusters per layer and event, and states the interval of a denser
       event as the cycles of its gather reads, max(64 / ``LANES``, R).
     - ``test=dense_interval`` of the dense-window bench: 16 cycles at four
       and eight lanes, as stated
   * - D3
     - At eight lanes, 1.259 mm2 of routed cells and 1.348 mm2 of macros
       give a 5.013 mm2 core at 52%, and the plan's outline already read
       52.1%. Growth of 1.8% after the outline is fixed, as release 1.0
       grew, reads 52.5%, over the bar.
     - medium
     - The outline of ``spc8`` is derived from its first full pass with an
       allowance of 2% for closure, rounded up to whole rows and tracks:
       2,676.00 x 1,911.42 um (physical plan, section Eight lanes). The
       routed utilization check also fails below 51%.
     - ``make routed-floorplan`` with its lower bar on every routed layout,
       and its broken input below 51% in ``make bad-inputs`` (run record
       Outline of spc8)
   * - D4
     - The eight-lane limits allowed 172,500 synthesized cells, so a
       netlist four times the plan's size would pass, and bounded no die
       area, so a layout at 45% would pass every locked limit.
     - medium
     - The locked limits hold 62,000 cells at eight lanes. The die area
       joins them once the outline is fixed, and the utilization check has
       its lower bar of 51% (D3).
     - The sign-off's lock, size and goals checks of
       ``signoff/spc8.toml``, with the die area in the locked goals
   * - D5
     - In the chained BIST sequence of three blocks, a data header one
       register off at a write, or a data trailer one register off at a
       read, changed nothing that was compared, and 14 of 40 single offsets
       one register short or long passed the replay.
     - medium
     - Each block gets a signature in MBIST_CTRL through the whole chain,
       every scan under an offset reads a value that differs by block, and
       every write under an offset is read back later. An instruction
       header one register short still passes while its blocks hold
       BYPASS, since the captured 0001 also selects BYPASS.
     - ``make svf-chain`` and ``make svf-chain-rtl``, which also replay
       copies with every offset one register short and one long and must
       see both fail (run record Header and trailer alignment of the
       chained BIST sequence)
   * - D6
     - At eight lanes the slow-corner skew of ``clk`` is 0.553 ns against
       0.6 ns. 0.227 ns of it is the derates on the insertion, and the
       latest sinks are gated registers of the gather that stand in the v
       channel.
     - low
     - None to the tree. A tree of the strongest buffers lowered the
       insertion by 0.41 ns and the skew by 0.025 ns, but cost 0.14 ns of
       setup slack at ``spc8`` and put ``spc`` over 52%.
     - ``make clock-tree`` at every corner and mode (run record Clock tree,
       section Skew of spc8). Release 1.2 reads 0.482 ns at the slow
       corner, with the conversion lanes fenced south of the v row.
   * - D7
     - Release 1.2 let the placer carry each port's buffer away with the
       logic behind it: 189 of the 291 signal ports of ``spc`` and 183 of
       ``spc8`` had their cell over 50 um from the pin, up to 1,473 um, and
       152 and 146 outputs were driven by cells whose transition at the
       hand-off model's largest load was over 1.0 ns (up to 3.6 ns). The
       chip's timer adds the block's own wire to every pin's load.
     - medium
     - Engineering change 1 gives every signal port a buffer of its own
       within 50 um of its pin, with each output buffer sized for 1.0 ns at
       300 fF (600 fF on ``tdo`` and ``scan_out[0]``). The models' builder
       refuses a load table 0.5 ns off flat timing again.
     - ``make port-buffers`` on the change's layouts, in runs release-1.3-spc
       and release-1.3-spc8 (run record ECO 1)
   * - D8
     - Area recovery after global routing left ``spc`` with +0.188 ns of
       setup slack, 2.5% of the period, on a path from a v bank's read
       capture register to the gather's ``beat_distance``, driven by two
       sg13g2_inv_1 over 84 and 83 fF of wire.
     - low
     - Engineering change 1 sizes and buffers the paths under 0.42 ns at
       ``spc`` (0.46 ns at ``spc8``), with the clock tree frozen, and the
       change's goal holds ``spc`` at 0.375 ns or more.
     - Sign-off of ``signoff/spc-eco1.toml``, +0.424 ns, run release-1.3-spc
       (run record ECO 1)
