Gather read limit
=================

Design review case D1: the gather read a region's whole list, so a window
with more than eight of the event's clusters read past the eighth kept
cluster, and the latency with every cluster read in window grew by one cycle
a cluster. The testbench's latency run sends at most eight clusters a layer
and never showed it.

Change
------

A layer now stops reading once it has kept eight clusters (commit 0926c4b;
specification, section Window and gather). The gather counts the clusters
kept at its output register for the candidate being read, and a layer whose
count reaches eight reads no further index. The keep is known four cycles
after the read, so the reads end four indices after the one that brought the
eighth cluster. The count is taken from registers, so the bank data's path
into the keep logic, the block's worst path in release 1.0.1, gains no logic.

Bench
-----

The project's own bench (``tests/bench``, ``make dense-bench``) sends one
candidate on an empty queue after its event is closed, with 8, 16 or 32
clusters in window per layer, in one region or across two, checks the
result against the reference model and asserts the latency bound. Its third
run measures the interval of two candidates over a 16-cluster region
(review case D2). Latency in cycles:

.. list-table::
   :header-rows: 1

   * - Clusters in window per layer
     - Four lanes, bound 48
     - Eight lanes, bound 40
     - Release 1.0.1's gather, four lanes
     - Release 1.0.1's gather, eight lanes
   * - 8 in one region
     - 44
     - 36
     - 44
     - 36
   * - 16 in one region
     - 48
     - 40
     - 52, fails
     - 44, fails
   * - 32 in one region
     - 48
     - 40
     - 68, fails
     - 60, fails
   * - 8 across two regions
     - 40
     - 32
     - 40
     - 32
   * - 16 across two regions
     - 44
     - 36
     - 44
     - 36
   * - 32 across two regions
     - 44
     - 36
     - 52, fails
     - 44, fails
   * - Interval, two candidates over 16 clusters
     - 16
     - 16
     - 16
     - 16

The release's gather was run with ``tests/bench/run.sh OUT LANES FILE``,
which takes a copy of a module in place of the design's. A dense window now
meets the bound exactly, since the four beats in flight are the whole
margin. The interval run passes on both gathers, as it must: both read the
second candidate's 16 indices. It fails at 17 on a gather copy that idles a
cycle between candidates.

Sign-off of spc
---------------

The four-lane netlist changed, so ``spc`` was laid out and signed off again
(``make signoff-level LEVEL=spc SIGNOFF_ARGS=--record``, run spc-gather),
with the data slew target of the run record Weak buffer on the worst setup
path and at the level's pinned seven threads. SIGNOFF PASS, 29 checks
passed, the kit's extra DRC rules included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Run spc-gather
   * - Setup, func and bist, slow
     - +0.370 ns
     - +0.911 ns
   * - Setup, shift, slow
     - +5.464 ns
     - +4.612 ns
   * - Recovery from the core reset, func and bist
     - +4.556 ns
     - +4.429 ns
   * - Recovery from ``rst_n``, shift
     - +4.456 ns
     - +4.613 ns
   * - Hold, fast and slow
     - +0.058 ns, +0.135 ns
     - +0.059 ns, +0.133 ns
   * - Peak workload power
     - 62.83 mW
     - 61.30 mW
   * - Static IR drop at 1.25 times peak, VDD and VSS
     - 0.776%, 0.778%
     - 0.581%, 0.625%
   * - Supply EM, worst wire VDD and VSS
     - 19.6%, 19.4%
     - 29.1%, 17.5%
   * - Supply EM, worst via VDD and VSS
     - 10.6%, 12.3%
     - 9.3%, 10.4%
   * - Routed cells, utilization
     - 1.049 mm2, 52.0%
     - 1.045 mm2, 51.9%
   * - Cells at synthesis (sign-off size check)
     - 46,234
     - 46,371

Setup gained 0.54 ns, from the slew target: the worst path is now a queue
macro's read into its capture register, and the release's path from the
bank read registers into ``beat_keep`` no longer leads. The worst VDD rail
segment moved to a Metal1 rail under the rank network's sort, at (2,323.86,
679.77) um, where a row of its select cells and seven repair buffers share
one rail. It stays under the 35% limit and was not pursued.
