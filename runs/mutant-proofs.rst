Mutant proofs
=============

The sign-off run's mutant check left four survivors on the RTL frozen at
commit 276150b, and its own proof decided none of them within its time:

.. code-block:: text

   6,all,survived,,rtl/spc_window.sv:147: u_front.u_window.stage_gather is never reset
   33,all,survived,,rtl/spc_sram.sv:150: u_front.u_banks.g_layer[0].g_region[3].u_bank.bist_capture_q is never reset
   103,control,survived,,"rtl/spc_gather.sv:117: 'region[l] == 3'(r)' stuck at 1 in 'read_first[l] && (region[l] == 3'(r))', in the logic of u_front.u_gather.bank_re"
   108,control,survived,,"rtl/spc_gather.sv:78: u_front.u_gather.active stuck at 1 as the condition of 'index <= index_next[4:0];', in the logic of u_front.u_gather.index"

``make mutant-proofs`` now proves each of them harmless at a stated
boundary, and ``make mutant-proofs-bad`` shows that every proof fails on a
planted fault. Neither target is part of ``make ci`` or ``make signoff``.

A better test was tried first for the two lost resets. The bench already
compares every output with the model from the first edge after each reset,
and the runs reach both registers in the state that a lost reset would
keep: ``test=bist`` holds ``rst_n`` low for the minimum 4 cycles in the
middle of a BIST run on bank u3 while ``bist_capture_q`` is 1, then reads
MBIST_STATUS and runs u3 again, and ``test=reset_core`` resets 21 times,
some with ``stage_gather`` at 1. Copies of the RTL without each reset, as a
plain flip-flop and as one that keeps its value through reset, passed all
12 runs from zero and from random starts. ``stage_gather`` is read only
with ``stage_valid``, which is reset, and every pop writes both.
``bist_capture_q`` takes ``bist_check_q``, which is reset, and the core
reset leaves through a two-stage synchronizer, so the register sees at
least two edges in reset. No port can show either, which the proofs below
confirm. The gather's two survivors change only bank reads and addresses
that no output uses, which no port can show either.

Method
------

Each proof is a miter of the original module against a copy that a patch
in ``tests/proofs`` mutates at build time, with shared inputs and every
output compared in every step. The patches copy the mutants as the
sign-off command builds them in its mutated netlist: a register that
loses its reset becomes a plain flip-flop on ``clk`` with the same data
input, and mutant 103 sticks the comparison of one unrolled instance only,
bank 4 of layer 1, not every bank of the layer. The proofs run in
SymbiYosys v0.68 on Yosys 0.69 with its built-in ``read_slang``, with
``abc pdr``, or ``smtbmc`` with Z3 4.13.3 for the height store.

Clocks and resets are modelled with ``clk2fflogic`` (``multiclock on``).
The clock is a free input, so an edge may fall in any step, and the
asynchronous resets act in the step in which they assert, also between
edges. ``async2sync`` cannot express a reset pulse that no clock edge
meets, which is exactly what decides mutant 33, so it was not used. The
clock gates keep their kit cell, ``sg13g2_slgcp_1``, with the behavioural
model of ``tb/models``, so each gated register sees the latch and AND gate
rather than an enable. Every register of both copies starts from its own
arbitrary value.

The SRAM macro is replaced by a model of its two ports without the array
(``tests/proofs/sram_macro.sv``). A read returns a word that the solver
picks, and the mutant's macro receives the same word as the original's.
This is sound only while both copies write the same words and read with
the same pins whenever both read, and ``macro_pair.sv`` asserts both in
every step.

The assumptions that every proof shares:

* ``rst_n`` is low from power-up through the first rising edge of ``clk``.
* The macro of both copies powers up with the same output.

Results
-------

.. list-table:: ``make mutant-proofs`` at 4 jobs, 116 s in all
   :header-rows: 1

   * - Mutant
     - Boundary
     - Assumptions beyond the shared ones
     - Engine
     - Result, time
   * - 6
     - ``spc_window``, every output
     - none (``scan_en`` free)
     - abc pdr
     - PASS, 18 s
   * - 33
     - ``spc_reset_sync`` and ``spc_sram``: ``rd_data``, ``bist_fail``, the
       macro's accesses
     - ``test_mode`` low
     - abc pdr
     - PASS, 6 s
   * - 33, test mode
     - as above, ``test_mode`` free
     - every low pulse of ``rst_n`` meets a rising edge of ``clk``
     - abc pdr
     - PASS, 4 s
   * - 108, gather
     - ``spc_gather``: every output but ``bank_addr``, which must agree
       whenever its layer reads
     - ``scan_en`` low, bank words shared
     - abc pdr
     - PASS, 35 s
   * - 108, bank
     - ``spc_sram``: ``rd_data``, ``bist_fail``, the macro's accesses
     - the mutant's ``rd_addr`` agrees whenever ``rd_en`` is high
     - abc pdr
     - PASS, 5 s
   * - 103, gather
     - ``spc_gather``: every output, ``beat_distance`` and ``beat_size``
       only where the lane is kept
     - ``scan_en`` low; bank 4 of layer 1 gives the same word three edges
       after a read that both copies make
     - abc pdr
     - PASS, 27 s
   * - 103, bank
     - ``spc_sram`` with one ``spc_bist``: ``bist_fail``, the macro's
       writes, ``rd_data`` three edges after a read of both
     - the mutant reads whenever the original does; no read while
       ``bist_active``; ``bist_en`` only with ``bist_active``
     - abc pdr
     - PASS, 6 s
   * - 103, conversion
     - ``spc_convert``: every output, ``hs_size`` only where written
     - ``scan_en`` low; sizes agree where ``beat_valid`` and the lane's
       keep are high; distances shared
     - abc pdr
     - PASS, 14 s
   * - 103, lanes
     - ``spc_convert``: a lane is written only with a height taken from a
       kept beat
     - ``scan_en`` low
     - abc pdr
     - PASS, 0 s
   * - 103, height store
     - ``spc_height_store`` (4 lanes), every output
     - heights and sizes agree where written
     - smtbmc z3, induction depth 3
     - PASS, 97 s

Every run ends in its log with ``DONE (PASS, rc=0)``, the height store
with ``successful proof by k-induction``. Times vary between runs: the
108 gather proof took between 35 and 61 s in the runs made.

Mutant 6 needs nothing beyond the reset at power-up. ``stage_gather`` is
read only together with ``stage_valid``, which keeps its reset, and every
pop writes both.

Mutant 33 needs no length of reset in functional mode, since the core
reset leaves its synchronizer two edges after ``rst_n`` rises, so the
mutant's register takes the cleared ``bist_check_q`` before the core
leaves reset. In test mode the pin reaches the core directly. The
Dacite-SPC specification (section Resets) gives ``rst_n`` at least 4
``clk`` cycles, and the proof needs one edge in each pulse.

Mutants 103 and 108 need ``scan_en`` low. With ``scan_en`` high every
clock gate is open, and the delay line and compare stage of the gather
take the index that mutant 108 counts while idle, and bank words between
beats.

Mutant 108 is split at the banks. The gather proof shows equal read
enables and an address that agrees whenever its layer reads. The bank
proof shows that ``spc_sram`` then gives the same read data and makes
the same macro accesses, so the only change left is ``B_ADDR`` while
``B_MEN`` is low. Since the banks' outputs are registered, the two proofs
together cover the gather and bank array as they are wired in
``spc_front``.

Mutant 103 is not equivalent at the gather. The extra reads change bank
4's ``rd_data``, and the compare stage takes ``beat_distance`` and
``beat_size`` from it for a lane whose keep is 0. ``beat_ref`` does not
depend on the word. The proofs follow the words to the height store. The
gather proof gives equal keeps, references and control, and equal
distances and sizes in every kept lane. The bank proof gives equal read
data three edges after a read of both copies, which is when the compare
stage takes it, and equal BIST results with the engine's real bus. The
other eleven banks see the same enables and address in both copies, so
their words are shared. The conversion proof and the lane check show that
a lane's size and height reach the height store only when the lane was
kept. The height store proof shows that it ignores both where the lane is
not written. The lane check replaces a miter of the distances: the two
copies of the lanes' multipliers could not be tied together in useful time
(one pair of the lanes' 17 x 9 bit products took Z3 11 minutes by
induction, and ``abc pdr`` had not finished it after 19), so the check
follows keep flags on the lanes' own gated clocks instead. A written
height thus derives through the lane's registers from a distance that the
gather proof gives equal.

Two facts of the core controller are assumed and not proved here, since
they need the whole front: ``bist_active`` rises only after the front has
been idle with ``hold`` high, so the gather never reads while it is high,
and ``bist_en`` is high only within ``bist_active``. Both follow from
``spc_core_ctrl`` and ``spc_bist``.

Failing runs
------------

.. list-table:: ``make mutant-proofs-bad`` at 4 jobs, 15 s in all
   :header-rows: 1

   * - Proof
     - Fault
     - Failed assertion
   * - 6
     - ``stage_valid`` also without reset (``mutant6_bad.patch``)
     - ``load_valid`` and ``idle``, ``window_miter.sv`` 107 and 116
   * - 33, both
     - ``test_mode`` free and ``rst_n`` pulses of any length
     - ``bist_fail``, ``sram_miter.sv`` 123, step 9, with a reset pulse
       that starts on an edge and ends before the next
   * - 108, gather
     - the index counts while idle and a load no longer clears it
       (``mutant108_bad.patch``)
     - ``load_ready``, and ``bank_addr`` while reading, ``gather_miter.sv``
       137 and 188
   * - 108, bank
     - the mutant's address free while reading
     - equal pins on a read of both, ``macro_pair.sv`` 33
   * - 103, gather
     - distance and size compared in every lane
     - ``beat_size``, ``gather_miter.sv`` 179, step 11
   * - 103, bank
     - read data compared in every step
     - ``rd_data``, ``bank_miter.sv`` 219, step 7
   * - 103, conversion
     - sizes free in kept lanes
     - ``product_size``, ``convert_miter.sv`` 129
   * - 103, lanes
     - lane 0 written whether or not kept (``consumer_bad.patch``)
     - ``height_kept``, ``lane_check.sv`` 91
   * - 103, height store
     - heights and sizes free in written lanes
     - ``u_entry`` and ``issue_u_size``, ``store_miter.sv`` 154 and 169

Each run ends with ``DONE (FAIL, rc=0)``, which SymbiYosys gives for a
failure that its ``expect fail`` option asks for. ``tests/proofs/run.sh``
passes a proof only on PASS and a failing run only on FAIL, so a time-out,
an unknown result or an error fails both targets. That was seen once, when
the height store's failing run ended as ``UNKNOWN rc=4`` under k-induction
and the target failed. That run now uses ``abc pdr``.

Not proved
----------

A whole-boundary miter of the gather with all twelve banks (10,819
latches) was tried first with ``abc scorr`` and ``pdr`` and stopped after
11 minutes, with 104 of its 107 properties proved. It was dropped for the
split above. The proofs do not cover ``scan_en`` high in functional
operation, nor the two facts of the core controller. The macro model
trusts that the kit's macro returns the same word for the same address and
contents, collisions included, as the kit's model does.

Eight lanes and the gather's read limit
---------------------------------------

The eight-lane level leaves the same four survivors, at the same lines
(mutant 8 there is mutant 6 here). The window, macro and gather proofs do
not depend on the lane count. The height store's proof for mutant 103 set
four lanes itself, and now also runs at eight (``store8_proof``,
``store8_bad``, with ``STORE_LANES`` = 8). On the gather with its read
limit (commit 0926c4b) ``make mutant-proofs`` passed every proof, and the
two eight-lane runs of the height store ended as they must:

.. code-block:: text

   mutant108-gather index_proof PASS rc=0 275 s
   mutant103-gather reads_proof PASS rc=0 610 s
   SBY [consumer_store8_proof] DONE (PASS, rc=0)
   SBY [consumer_store8_bad] DONE (FAIL, rc=0)

``make mutant-proofs-bad`` then ran every miter on its planted fault, the
eight-lane one included, and each failed as it must (10 of 10).
