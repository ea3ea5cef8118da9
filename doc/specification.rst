Dacite-SPC specification
========================

The stereo space-point combiner (block ``spc``) pairs each track candidate
from the x-layer segment finder with the u and v clusters of its event,
scores every u/v pair and sends the best four pairs of each candidate to the
track fitter. The block is one level, implemented flat in IHP SG13G2 and
handed to chip integration as a hard macro that the chip places three times,
once per tracking station.

The core clock ``clk`` runs at 133 MHz (7.5 ns). A candidate is paired with
up to eight u and eight v clusters, and the 64 pairs are scored by ``LANES``
pair lanes at ``LANES`` pairs a cycle. ``LANES`` is 4, which gives one
candidate every 16 core cycles, or 8.3 M candidates/s (see Size and lane
count). The ports and the
registers seen through the register ring and the TAP are specified in the
interface reference; this document gives the function, the timing and the
physical plan.

.. contents::
   :local:

Data flow
---------

Clusters arrive on two streams from the north, one for the u layer and one
for the v layer, one cluster per stream and cycle at most. Each cluster
loader files its clusters by channel region into six of the twelve cluster
banks, one event slot per event. Candidates arrive from the west and wait in
the candidate queue. The window unit takes the candidate at the head of the
queue once both layers hold its event, computes its channel window in each
layer and selects the regions to read. The gather reads the selected banks,
keeps the first eight in-window clusters of each layer and passes them to the
conversion lanes, which turn each channel into a height. The pair lanes score
every u/v pair, and the rank network keeps the best four of each candidate,
which leave to the east as one 144-bit result.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 50 10

   * - Unit
     - Function
     - Clock
   * - Cluster loader (u, v)
     - Tag extension, region decode, bank write, event slot state
     - clk
   * - Cluster banks
     - Twelve 256x32 two-port macros, one per layer and region
     - clk
   * - Candidate queue
     - 256-entry FIFO of 64-bit words in two 256x32 macros
     - clk
   * - Window and gather
     - Event check, windows, region select, bank reads, compaction
     - clk
   * - Conversion lanes
     - Four lanes (two per layer) turning channels into heights
     - clk
   * - Pair lanes
     - ``LANES`` lanes scoring u/v pairs and applying the acceptance
     - clk
   * - Rank network
     - Sort of each cycle's scores, merge into the running best four
     - clk
   * - Register ring and shadow
     - 464-bit serial shift register, core shadow copy of the constants
     - ring_clk, clk
   * - TAP
     - IEEE 1149.1 controller with four instructions
     - tck
   * - Memory BIST
     - March C- on all 14 macros through their BIST ports
     - clk

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 14 8 60

   * - Word
     - Bits
     - Fields
   * - Cluster
     - 32
     - tag[31:24], size[23:16] (fibers, saturating), channel[15:0]
       (unsigned, quarter-fiber units)
   * - Candidate
     - 48
     - tag[47:40], id[39:28], slope[27:16] (signed), x[15:0] (unsigned,
       quarter-fiber units)
   * - Pair
     - 33
     - valid[32], height[31:16] (signed), u_ref[15:8], v_ref[7:0]
   * - Result
     - 144
     - id[143:132], pair3[131:99], pair2[98:66], pair1[65:33],
       pair0[32:0] (pair0 is the best)

A cluster reference is {region[2:0], index[4:0]}: the region of the cluster's
bank (0 to 5) and its place in that bank's list for the event. A result slot
without an accepted pair is all zeros, valid included.

All arithmetic below is on two's-complement integers of unbounded width
unless a width is given. ``>>>`` is an arithmetic right shift (rounding
towards minus infinity), ``sat16(a)`` clamps to [-32768, 32767] and
``clamp(a)`` to [0, 65535].

Constants
---------

The constants come from the register ring (the map is in the interface
reference). The core uses only its shadow copy, which changes only at a
shadow load.

.. list-table::
   :header-rows: 1
   :widths: 20 10 55

   * - Constant
     - Bits
     - Use
   * - ``bound_L[k]``, k = 1 to 5
     - 16, unsigned
     - Lowest channel of region k of layer L
   * - ``lever_L``
     - 16, signed
     - Slope lever arm of layer L
   * - ``win_lo_L``, ``win_hi_L``
     - 16, signed
     - Channel window offsets of layer L
   * - ``gain_L``
     - 16, unsigned
     - Height per channel of layer L, 8 fraction bits
   * - ``dmax``
     - 16, unsigned
     - Largest accepted height mismatch
   * - ``ymin``, ``ymax``
     - 16, signed
     - Accepted height range
   * - ``weight[n]``, n = 0 to 15
     - 8, unsigned
     - Score weight by summed cluster size

L is u or v. The region of channel c in layer L is the number of k in 1 to 5
with c >= ``bound_L[k]``, so increasing boundaries give regions in channel
order. The cluster bank of layer L and region r holds only clusters of that
region.

Event slots and tags
--------------------

Tag extension
~~~~~~~~~~~~~

Inside the block every tag is extended to 16 bits, so that age is never
judged modulo 256. The core keeps one newest extended tag N for both layers
and the candidates, with a valid flag that a core reset clears. Every cluster
or end-of-event on either stream and every accepted candidate presents an
8-bit tag. Tags presented on the same clock edge are extended against the
same base:

- The base B is N when N is valid. Otherwise it is {8'h00, t0}, where t0 is
  the first presented tag in the order u stream, v stream, candidate.
- A tag t extends to B + s, where s is the signed 8-bit value of
  (t - B[7:0]) mod 256, taken modulo 65,536.
- N then becomes the newest of B and the extended tags, and valid.

Extended tag A is newer than B when (A - B) mod 65,536 lies in 1 to 32,767. A
slot's tag becomes stale once N has moved between 8,193 and 17,400 events
past it (the exact point is free), and stays stale until the slot takes a new
tag. A stale tag is older than every other tag and equal to none, so a slot
residue may go unused for any number of events. All age comparisons below use these rules.
Tags of dropped clusters and of ignored ends of event update N too, so both
streams and the candidates keep one numbering through resets, BIST runs and
shadow loads. Every presented tag must lie within 127 events of N, before or
after it.

Slots
~~~~~

Each bank holds eight event slots of 32 words, addressed {slot[2:0],
index[4:0]}, where slot = tag[2:0]. Each loader keeps, for each slot, a state
(free, open, closed or lost), an extended tag and six 6-bit counts, one for
each region of its layer.

On each cycle a loader takes at most one cluster (``clus_L_valid``) and one
end of event (``clus_L_eoe``, with or without a cluster). The tag is
``clus_L_data[31:24]``, which must be valid on a cycle with an end of event
alone too. With T the extended tag and s = T[2:0]:

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Slot s holds
     - Action
   * - free
     - The slot opens for T with all counts zero, then as for open with T
   * - open with T
     - The cluster is appended; an end of event closes the slot
   * - closed or lost with T
     - The cluster is dropped; an end of event does nothing
   * - a tag older than T, gather not reading slot s
     - Takeover: the old event is discarded and the slot opens for T as for
       free
   * - a tag older than T, gather reading slot s
     - The slot becomes lost with tag T; the cluster is dropped
   * - a tag newer than T
     - The cluster is dropped; an end of event does nothing

Appending a cluster to region r (decoded from its channel) writes it to the
bank of layer L and region r at {s, count[r]} and increments count[r]. A
cluster for a region that already holds 32 clusters of the event is dropped.
A cluster and an end of event on the same cycle are handled in that order.

A loader also drops every cluster while the core is not configured, while a
BIST run is pending (from the core's acknowledge of the start) or running,
and while it is in drop mode. While the core is not configured and while a
BIST run is pending or running, ends of event are ignored too, apart from
their tags. Whether a cluster sampled within three cycles of ``cand_ready``
falling for a BIST start, or in the last three cycles before a shadow load,
is stored or dropped is free. A core reset,
the end of a BIST run and every shadow load put both loaders into drop mode.
A loader leaves drop mode at the first end of event that it sees, whose
cluster (if any) is dropped too. With F the extended tag of that end of
event, the loader then marks each of its eight slots lost with the tag
F - ((F - slot) mod 8), unless the slot holds a tag newer than F. This makes
every event up to F answer at once, as described below, and stores no event
in part. A shadow load also marks every open or closed slot lost with its
own tag.

Every dropped cluster increments the layer's dropped-cluster counter, which
saturates at 65,535 and is cleared only by a core reset. An end of event
alone is never counted.

Event check
~~~~~~~~~~~

The window unit examines the candidate at the head of the queue, with
extended tag T and slot s = T[2:0], when the gather can take a candidate. For
each layer:

- ready: slot s is closed with tag T.
- invalid: slot s is lost with tag T, or slot s is not free and holds a tag
  newer than T.

If either layer is invalid, the candidate leaves the queue and gets an
all-invalid result (its id, every pair slot zero) without a bank read. If
both are ready, it leaves the queue and is gathered. Otherwise it waits at
the head, and the candidates behind it wait too.

The gather reads slot s of a layer from the cycle the candidate passes the
check until its last read of that layer is issued. A loader that would take
over a slot in that interval marks it lost instead (see Slots), so port A
and port B of a bank never address the same word in one cycle: the loader
writes only open slots and the gather reads only closed ones.

Window and gather
-----------------

For a candidate with x, slope and each layer L:

- The projected position is p_L = x + ((slope * ``lever_L``) >>> 6).
- The window is [lo_L, hi_L], with lo_L = p_L + ``win_lo_L`` and
  hi_L = p_L + ``win_hi_L``, compared at full width. A cluster is in window
  when lo_L <= channel <= hi_L.
- The window is empty when hi_L < lo_L, hi_L < 0 or lo_L > 65,535. Nothing
  is read from an empty window.
- Otherwise the first region is a = region(clamp(lo_L)) and the last is
  b = region(clamp(hi_L)). Region a is read, and region a + 1 too when
  b > a. Clusters in any further region are not considered, so a window
  must not be wider than the narrowest region it can meet.

The read order is the list index i = 0, 1, 2 and so on, and at each index
region a before region a + 1, over the clusters that the event stored in
those regions. The gather keeps the first eight in-window clusters of each
layer in this order, as u(0) to u(nu - 1) and v(0) to v(nv - 1), with nu and
nv at most 8.

Both layers are read in step, one index a cycle. A layer stops reading once
it has kept eight clusters. Its keep decision comes four cycles after the
read (three for the bank read and one for the compare), so up to four more
indices of that layer are read and their clusters are not used. A
candidate's reads therefore end, for each layer, at the end of the longer of
its one or two region lists, or four indices after the index that brought
its eighth kept cluster, whichever comes first. The candidate takes as many
gather cycles as its later layer, and at least one.

Conversion
----------

Each kept cluster with channel c gets a signed 16-bit height:

- u layer: h = sat16(((c - p_u) * ``gain_u``) >>> 8)
- v layer: h = sat16(((p_v - c) * ``gain_v``) >>> 8)

Pairs, scores and acceptance
----------------------------

Every pair (u(i), v(j)) is formed, i from 0 to nu - 1 and j from 0 to nv - 1.
With heights hu and hv and sizes su and sv (the clusters' size fields):

- d = hu - hv, and a = \|d\|.
- y = (hu + hv) >>> 1, the pair's height.
- The pair is accepted when a <= ``dmax`` and ``ymin`` <= y <= ``ymax``.
- m = min(a, 4095), w = ``weight[min(su + sv, 15)]``, and the score is
  min((m * m * w) >> 4, 16,777,215), 24 bits.

Ranking and result
------------------

The accepted pairs of a candidate are ordered by score, then by i, then by
j, all ascending. The first four in that order fill pair0 to pair3 of the
result, each as {1, y, u_ref, v_ref} with the clusters' references; slots
beyond the number of accepted pairs are zero. Only the order of scores
leaves the block.

Every accepted candidate gets exactly one result, in the order the
candidates were accepted, unless it is discarded at a BIST start or by a core
reset. ``res_data`` changes only on a cycle with ``res_valid`` high and holds
the last result otherwise (zero after a core reset).

Throughput and latency
----------------------

The queue, the window unit, the gather and the pair lanes overlap. The
gather fills one buffer of a three-buffer height store while the pair lanes
read another, and the third is taken by the next candidate that passes the
event check. Each u height is broadcast to all lanes. Lane k scores it
against v height k, or against v height k + ``LANES`` in the u height's
second cycle when ``LANES`` is 4, so a candidate takes nu x ceil(nv /
``LANES``) lane cycles, at least one, which is 64 / ``LANES`` with eight
clusters per layer. At the peak load (back-to-back candidates,
eight clusters per layer and event, both cluster streams writing every
cycle), the block accepts one candidate every 64 / ``LANES`` cycles.

An event with more clusters in a candidate's window regions than eight per
layer takes, for that candidate, as many cycles as its gather reads (section
Window and gather). The block then accepts one candidate every
max(64 / ``LANES``, R) cycles, with R the gather cycles of the candidate.
For two back-to-back candidates of an event with 16 u and 16 v clusters in
one region each, whose windows hold list indices 0 to 7 and 8 to 15, the
first reads 12 indices and the second all 16, and their results are 16
cycles apart at both lane counts.

The latency is counted from the clock edge that accepts a candidate
(``cand_valid`` and ``cand_ready`` high) to the edge that samples its result
(``res_valid`` high). With an empty queue, both events closed before the
candidate arrives and every stored cluster in window, it is at most
32 + 64 / ``LANES`` cycles: 40 at ``LANES`` = 8 and 48 at ``LANES`` = 4. Any
other window of a candidate that enters an empty queue, with both events
closed, takes at most 52 + 64 / ``LANES`` cycles. The
table below is the plan's budget at 8 lanes, for eight clusters per layer.
With more clusters in window the reads end four indices after the eighth
kept cluster, so a window of 16 or 32 clusters in one region takes four
cycles more than one of eight and meets the bound exactly (40 cycles at 8
lanes, 48 at 4). Spread across two regions, 16 clusters take no longer than
eight in one region, and 32 take as long as 16.

.. list-table:: Latency budget at ``LANES`` = 8
   :header-rows: 1
   :widths: 55 10 12

   * - Stage
     - Cycles
     - Done by
   * - Input register
     - 1
     - 1
   * - Queue write and read, output captured
     - 3
     - 4
   * - Event check, window multiply, region select
     - 3
     - 7
   * - Bank read: macro access, capture beside the bank, transport
     - 3
     - 10
   * - Window compare and compaction, first cluster
     - 1
     - 11
   * - Seven more clusters of a one-region window
     - 7
     - 18
   * - Conversion of the last cluster
     - 2
     - 20
   * - Eight u heights into the lanes, one a cycle
     - 8
     - 28
   * - Lane pipeline (mismatch, square, weight, acceptance)
     - 3
     - 31
   * - Sort of the last cycle's scores
     - 2
     - 33
   * - Merge into the best four
     - 1
     - 34
   * - Result register
     - 1
     - 35

Size and lane count
-------------------

The pair lanes are the only unit that scales with ``LANES``. The gather
supplies one cluster per layer and cycle from a one-region window, so more
than 8 lanes would be held to 8 cycles a candidate, and the lane count is
chosen between 4 and 8 to come nearest the planned 31,000 cells. The first
synthesis of the full RTL at the slow corner, with registers kept for the
equivalence check, gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22

   * - ``LANES``
     - Cells
     - Cells without buffers
     - Cell area
   * - 8
     - 57,440
     - 54,857
     - 0.935 mm2
   * - 4
     - 46,259
     - 44,134
     - 0.780 mm2

``LANES`` is therefore 4. Lane counts of 5 to 7 take 16 cycles a candidate
like 4 and are larger. The design lands about 15,000 cells above the
planned 31,000, because the plan left out the height store (about 9,400
cells at 8 lanes for three buffers of 16 entries), gave the loaders 2,500
cells where the slot state and region counts take about 6,400, and gave the
conversion lanes 2,500 where four 17 x 16 multipliers take about 5,800. The
corrected estimate is 46,000 cells and 0.78 mm2 of cells at synthesis.

The lane count is the constant ``LANES`` of the package ``spc_pkg``, set
from the macro ``SPC_LANES`` (4 where none is given). The parameter
``LANES`` of ``spc`` takes its default from it, and the testbench reads the
same constant, so that its traffic and its bounds on the interval and the
latency follow the design. Two levels are built from the same sources, with
the top module ``spc`` in both:

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 18 36

   * - Level
     - ``LANES``
     - Candidate interval (cycles)
     - Latency (cycles)
     - Cells at synthesis, without macros (RTL of commit 0926c4b)
   * - ``spc``
     - 4
     - 16
     - 44
     - 46,371, 0.781 mm2
   * - ``spc8``
     - 8
     - 8
     - 36
     - 56,025, 0.914 mm2

``spc`` is release 1.0.1's level. ``spc8`` is the plan's lane count, with
its own outline (physical plan, section Eight lanes). The interval and the
latency are those of the testbench at the peak load. At 8 lanes the block
takes 16.7 M candidates/s.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 32 50

   * - Clock
     - Period
     - Contents
   * - clk
     - 7.5 ns (func, bist), 40 ns (shift)
     - Every unit but the ring shift register and the TAP
   * - ring_clk
     - 40 ns
     - Ring shift register and its request side
   * - tck
     - 100 ns
     - TAP

The three clocks are asynchronous to each other. Each domain has its own
active-low reset (``rst_n``, ``ring_rst_n``, ``trst_n``), asserted
asynchronously and released through a two-stage reset synchronizer. In test
mode each reset synchronizer passes its reset pin straight through. No port
accepts a transfer while the logic behind it is in reset: ``cand_ready`` is
low and clusters are ignored during ``rst_n``, ``ring_shift_en`` and
``ring_update`` are ignored during ``ring_rst_n``, and the TAP stays in
Test-Logic-Reset during ``trst_n``.

Handshakes
~~~~~~~~~~

Three links cross between domains, each a request level and an acknowledge
level (four-phase), each level synchronized by two flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 50

   * - Link
     - Sender
     - Receiver
     - Data, held static while the request or acknowledge is high
   * - Shadow load
     - ring_clk
     - clk
     - The 464-bit ring shift register
   * - BIST start
     - tck
     - clk
     - The 16-bit MBIST_CTRL register
   * - Status
     - clk
     - tck
     - BIST status (16 bits) and the three error counters (48 bits)

A sender raises its request only when its synchronized acknowledge is low,
and lowers it when the acknowledge is high. A receiver acts only on a rising
edge of its synchronized request. It raises its acknowledge on that edge,
keeps it high until both its action is complete and the request is low, and
then lowers it. The receiver's synchronizer stages and history flop reset to
1, so a request that is already high when the receiver's reset ends is
acknowledged without any action, and no reset of one domain alone can make a
request. The receiver does not acknowledge during the first two cycles after
its reset, while its synchronizer still holds the reset value, so it never
acknowledges a request that is not there. A sender's acknowledge synchronizer also resets to 1, so a sender
leaving reset waits until the receiver's acknowledge is low.

Shadow load. A rising edge of ``ring_update`` on ``ring_clk`` raises the
request when the ring is idle. The ring is busy while its request or its
synchronized acknowledge is high, and ignores ``ring_shift_en`` and
``ring_update`` while busy. The core acknowledges at once and holds
``cand_ready`` low. Once the core has seen the request, the window unit takes
no further candidate from the queue. This holds from the sixth rising edge of
``clk`` after the ``ring_update`` edge at the latest, which allows two
synchronizer stages, the request edge, the controller and one cycle for a
synchronizer that resolves late. The core then waits until the gather, the
conversion and pair lanes and the rank network are empty, and until any BIST
run has ended. It copies the ring into the shadow registers in one cycle,
sets the configured flag, marks every stored event lost and puts both loaders
into drop mode.

Candidates still in the queue stay there and are checked after the load.
Clusters that arrive while the load is pending are stored as usual, apart
from the last three cycles before the load (section Slots), and lost at the
load with the other stored events, so a queued candidate whose event
was stored, in whole or in part, before the load gets an all-invalid result.
Results leave in acceptance order as always.

Because the load waits only for the candidates already past the event check,
an update completes within 40 ``ring_clk`` cycles of the ``ring_update`` edge
when no BIST run is in progress. A ring master must therefore not shift or
raise ``ring_update`` again before the 40th rising edge of ``ring_clk`` after
the ``ring_update`` edge. The longest wait is derived in Shadow load wait
below.

BIST start. An Update-DR of MBIST_CTRL with bit 15 set raises the request on
the falling edge of ``tck`` in Update-DR when the link is idle; otherwise
the update is ignored and MBIST_CTRL keeps its value. The core acknowledges
at once, holds ``cand_ready`` low, lets the candidates that have passed the
event check finish with their results, removes every other candidate from
the queue without a result (counting each in the discarded-candidate
counter) and then runs the test. The acknowledge stays high until the run
has ended.

Status. The core sends its status continuously: whenever the link is idle it
captures the BIST status and the error counters into a holding register and
raises the request. The TAP copies the holding register on the rising edge of
its synchronized request. The TAP's copy is therefore never more than two
transfers old, and a transfer takes at most 10 ``tck`` cycles at the
functional clock periods.

Shadow load wait
~~~~~~~~~~~~~~~~

The ring is busy until its acknowledge synchronizer shows the core's
acknowledge low, and the core lowers the acknowledge on the edge that loads
the shadow registers. The wait is therefore set by the candidates that the
core must finish first and by the two synchronizers.

Once the controller holds the window unit, at most two candidates that need
bank reads are past the event check: one in the gather and one in the region
select stage behind it. The third buffer of the height store belongs to the
candidate ahead of them, which is scored while they are read. The gather
reads every cluster that the event stored in the selected regions, one list
index a cycle with up to two banks per layer, whether the cluster is in
window or not. A window across two regions that each hold 32 clusters of the
event therefore takes 32 read cycles, the most that a window allows.

The wait is longest when two such candidates are in flight and the one
ahead of them leaves the gather on the fourth rising edge of ``clk`` after
the ``ring_update`` edge, the last edge on which the window unit takes a
candidate. On that edge candidate A enters the gather and candidate B the
region select stage. In the table, edge 1 is the first rising edge of
``clk`` after the ``ring_update`` edge, and B keeps at most one cluster per
layer.

.. list-table:: Longest wait for a shadow load
   :header-rows: 1
   :widths: 60 10 12

   * - Step
     - Cycles
     - Done by edge
   * - Request synchronizer and request edge, acknowledge raised
     - 3
     - 3
   * - Controller holds the window unit, A enters the gather and B the region
       select stage
     - 1
     - 4
   * - Reads of A, list indices 0 to 31
     - 32
     - 36
   * - Reads of B
     - 32
     - 68
   * - Macro access, capture beside the bank and transport of B's last read
     - 2
     - 70
   * - Window compare
     - 1
     - 71
   * - Conversion
     - 2
     - 73
   * - Height store write
     - 1
     - 74
   * - Pairs of B into the lanes, one lane cycle
     - 1
     - 75
   * - Lane pipeline (mismatch, square, weight, acceptance)
     - 3
     - 78
   * - Sort of the last cycle's scores
     - 2
     - 80
   * - Merge and result register
     - 1
     - 81
   * - Result valid for one cycle, the core empty after it
     - 1
     - 82
   * - Controller sees the core empty
     - 1
     - 83
   * - Shadow registers loaded, acknowledge low
     - 1
     - 84

Edge 1 comes at most one ``clk`` cycle after the ``ring_update`` edge, so the
acknowledge falls 622.5 to 630 ns after it. The 16th rising edge of
``ring_clk`` (640 ns) takes the low acknowledge into the first synchronizer
stage, the 17th edge frees the ring and the 18th is the first that shifts:
the wait is 18 ``ring_clk`` cycles. A request synchronizer that resolves one
cycle late moves the acknowledge to edge 85, still before the 16th
``ring_clk`` edge. An acknowledge synchronizer that resolves late adds one
``ring_clk`` cycle, so the wait is at most 19 cycles.

If B keeps eight clusters per layer, its pairs take 64 / ``LANES`` lane
cycles instead of one, 15 more ``clk`` cycles at four lanes and 7 at eight.
In general, with G read cycles per candidate and S lane cycles for B, the
acknowledge falls on edge 19 + 2G + S, and the bound of 40 ``ring_clk``
cycles holds while 2G + S is at most 177, late synchronizers included. The
gather could thus take up to 80 cycles a candidate.

.. list-table:: Shadow load wait in ``ring_clk`` cycles
   :header-rows: 1
   :widths: 44 14 14 14

   * - Candidates A and B
     - Acknowledge low, ``clk`` edge
     - Wait
     - With late synchronizers
   * - Two full regions, at most one cluster per layer in window
     - 84
     - 18
     - 19
   * - Two full regions, eight per layer in window, ``LANES`` = 4
     - 99
     - 21
     - 22
   * - Two full regions, eight per layer in window, ``LANES`` = 8
     - 91
     - 19 or 20
     - 21

The bench run ``test=ring_wait`` fills the queue, sets up this case with one
and with eight clusters per layer in window, moves the ``ring_update`` edge
across 32 consecutive ``clk`` edges of the 32-cycle rhythm, and fails if the
ring is busy for more than 40 ``ring_clk`` cycles.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 40 40 12

   * - Reset
     - Own domain
     - Other domains and transfers
     - Minimum
   * - ``rst_n``
     - Clears the shadow constants, the configured flag, the queue, every
       slot (free), N, the error counters, the pipelines and the BIST
       engine. A run in progress stops, with every macro's BIST enable low.
       Loaders are in drop mode.
     - A pending shadow load is acknowledged without a load, so the ring
       must send ``ring_update`` again. A pending BIST start is acknowledged
       without a run. The TAP's status copy becomes zero at the next
       transfer.
     - 4 clk cycles
   * - ``ring_rst_n``
     - Clears the request, its history and the acknowledge synchronizer.
       The shift register keeps its contents.
     - A shadow load that the core has seen completes with the held
       contents. One it has not seen is cancelled. The core never loads a
       cleared or mixed ring.
     - 4 ring_clk cycles
   * - ``trst_n``
     - TAP to Test-Logic-Reset, IR to BYPASS, the status copy to zero.
       MBIST_CTRL keeps its value, because the core may be copying it.
     - A BIST run in progress completes. A start that the core has not seen
       is cancelled. The status copy is refreshed within two transfers.
     - 4 tck cycles

Each domain leaves reset on the second rising edge of its clock after its
reset pin rises. The core samples clusters and candidates from the third
edge on; those on the first two edges are ignored entirely (not counted,
and their tags do not update the newest tag), so the dropped-cluster
counters are exact. The ring takes shifts and updates from
the fifth edge, once its acknowledge synchronizer has settled, and the TAP
follows ``tms`` from the third.

The minimum lengths cover the two-stage reset synchronizer and the three
core cycles that the core needs to see a request edge that the reset cuts
short, so that the receiver's acknowledge is settled before the sender leaves
reset.

A receiver cannot tell a request raised in the first three cycles of its
clock after its reset ends from one left over from before the reset, so it
acknowledges such a request without acting on it. A host therefore waits at
least three cycles of the receiving clock after a reset before it raises
``ring_update`` or starts a BIST run. A status copy that the TAP takes while
``rst_n`` asserts can hold a mixture of old and cleared bits, and the next
transfer replaces it. With ``clk`` stopped, ``rst_n`` still clears the core at once, since
every core flip-flop has an asynchronous reset.

Configured flag
~~~~~~~~~~~~~~~

A core reset clears the configured flag and a shadow load sets it. While it
is low, ``cand_ready`` is low and every cluster is dropped and counted.

Test
----

Scan
~~~~

Every flip-flop outside the TAP is a scan flip-flop. There are eight chains:
``scan_in[6:0]`` to ``scan_out[6:0]`` carry the ``clk`` domain and chain 7
carries the ``ring_clk`` domain. Chains are stitched by placement, and no
chain ends on a synchronizer's first stage. In shift mode (``test_mode`` and
``scan_en`` high) ``clk`` runs at 40 ns. Clock gates are ``sg13g2_slgcp_1``
with the test enable on ``scan_en``. The scan ports are declared in the RTL
with ``scan_out`` tied low, and scan insertion rewires them.

Memory BIST
~~~~~~~~~~~

The BIST engine runs March C- on every macro selected in MBIST_CTRL[13:0],
word-wide with backgrounds 0x00000000 and 0xFFFFFFFF::

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Macros are tested in four groups (banks u0 to u3; u4, u5, v0, v1; v2 to v5;
queue macros 0 and 1), one group at a time, first through port A and then
through port B, with one access per macro and cycle. A group thus makes at
most four accesses a cycle, half the functional peak of eight (two writes,
four bank reads, one queue write and one queue read). The engine holds
every ``MEN`` and ``BIST_MEN`` low for one cycle before and after it changes
``BIST_EN``, as the macro's datasheet requires. A read that differs from the
expected word sets the macro's sticky fail bit.

At the end of a run the queue is empty, every slot is free, every valid bit
in the pipelines is clear and the shadow constants and configured flag are
kept. The loaders are in drop mode. The status shows done, the any-fail bit
(the OR of the fail bits) and one fail bit per macro; done is cleared when a
run starts. A full run of all 14 macros takes 4 x 2 x 10 x 256 accesses plus
a few cycles per group. It ends, and ``cand_ready`` rises again unless a
shadow load follows, 20,522 core cycles (153.9 us) after ``cand_ready`` falls
or 20,521 cycles after the edge that samples the last result of the
candidates that had passed the event check, whichever is later.

Macro numbering (for MBIST_CTRL and MBIST_STATUS): 0 to 5 are the u banks of
regions 0 to 5, 6 to 11 the v banks of regions 0 to 5, 12 the queue macro
with bits 31:0 of the entry and 13 the queue macro with bits 47:32 and the
extended tag.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers are listed in the interface reference. The
BIST start-and-check sequence is delivered in Serial Vector Format.

Memories
--------

All 14 macros are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um,
signal pins on one long edge on Metal2, supply pins on Metal4), each behind
one SRAM wrapper. Port A writes (the loaders, the queue input) and port B
reads (the gather, the queue output). Byte masks are tied high, and ``A_DLY``
and ``B_DLY`` are tied to 1. Clock-to-output is 5.32 ns at the slow corner,
so read data is captured by flip-flops beside the macro pins, with no logic
in that cycle. The address and data inputs need 0.85 to 1.4 ns of hold at the
slow corner, which is padded by buffers near the pins. ``A_CLK``, ``B_CLK``,
``A_BIST_CLK`` and ``B_BIST_CLK`` take the core clock.

The candidate queue stores each entry in one word of each macro: macro 0
holds the candidate's bits 31:0, and macro 1 holds bits 47:32 in its bits
15:0 and the 16-bit extended tag in its bits 31:16.
