Header and trailer alignment of the chained BIST sequence
=========================================================

The chained sequence (``tests/cases/mbist_chain3.svf``) addresses one of
the three blocks at a time and holds the other two in BYPASS with the
header and trailer statements ``HIR``, ``TIR``, ``HDR`` and ``TDR``. Every
instruction register captures 0001 and every bypass bit captures 0, so the
bits that the offsets cover look alike in all three blocks, and the only
capture that differs from one scan to the next is the addressed block's own
register.

Cause
-----

Each offset statement of the former sequence was replayed on its own one
register short and one register long, 4 bits for an instruction offset and
1 bit for a data offset, on the RTL at four lanes. Of the 40 cases, 14
passed. A data header that is wrong at a write still places the data in
the addressed register, because the bits that it adds or leaves out fall
in the bypass bits nearest ``tdo``, and the writes carried no ``TDO``. A
data trailer that is wrong at a read only adds or drops bits at the end of
the scan, which read 0 either way. Five data headers of the starts and
five data trailers of the checks passed in this way. The other four were
the instruction headers one register short, which are discussed below.

The inputs with every offset one register short or one register long at
once, as the step below writes them, already failed on the former
sequence with 3 and 13 errors, because its MBIST_STATUS reads then come
out of place. The short input also leaves block 2 without a run while
blocks 0 and 1 pass.

Fix
---

The sequence now gives each block a signature in MBIST_CTRL (5A00, 5A01
and 5A02 in blocks 0, 1 and 2, with the start bit clear). The signatures
are written through the whole chain with no offsets, so the chain alone
places them, and a second scan reads them back. Each start reads its own
block's signature at the place that its offsets name before it writes
BFFF, which also shows that no earlier start reached that block. After the
wait, each check reads BFFF back from the block it addresses and writes its
signature again, and a last scan through the whole chain expects all
three signatures in their blocks. Every data scan under an offset has a
capture that differs by block, and the result of every write under an
offset is read later, so an offset one register off fails at the scan it
governs or at a later one. The wait is still paid once.

The broken inputs are written from the good file by
``tests/netlist/svf_offsets.py``, which resizes each offset to cover one
block fewer (``short``) or one block more (``long``), or only the offset on
one line (``--line``). It refuses an offset that does not hold BYPASS. The
``svf-chain`` step, on a netlist and on the RTL (``svf-chain-rtl``),
replays both after the good and the stuck-macro cases and fails if either
passes, stops before the end of the sequence or holds a statement that the
player refuses. CI runs it through ``svf-chain-rtl`` and ``svf-chain`` on
the global-route netlist, and ``make signoff`` through ``final-netsim`` on
the routed netlist.

An instruction header one register short still passes on its own, in 4 of
the 48 single cases. The instruction register nearest ``tdo`` then holds
a captured 0001, which selects BYPASS as 1111 does, so the chain behaves as
with the right header, on the chip as in the replay. No scan can see that
difference while the blocks that the header covers are in BYPASS.

Sequence
--------

Blocks are numbered from the tester's ``tdi``. The cycles are counted by
``svf_cycles`` of ``scripts/integration_tables.py``, on the default paths
that the player takes. The replay plays 2 cycles more, one for each TRST
statement.

.. list-table:: Chained BIST sequence at TCK = 10 MHz
   :header-rows: 1
   :widths: 18 12 22 36 12

   * - Step
     - Block
     - Instruction
     - Checked
     - TCK cycles
   * - Reset, ``trst_n`` held for 5 cycles
     - all
     - BYPASS
     - nothing
     - 11
   * - Signatures
     - all, no offsets
     - MBIST_CTRL
     - written, then read back as 5A00, 5A01 and 5A02
     - 124
   * - Start block 0
     - 0
     - MBIST_CTRL
     - 5A00 read before BFFF is written
     - 41
   * - Start block 1
     - 1
     - MBIST_CTRL
     - 5A01 read before BFFF is written
     - 41
   * - Start block 2
     - 2
     - MBIST_CTRL
     - 5A02 read before BFFF is written
     - 41
   * - Wait for the three runs
     - none
     - none
     - 4,000 cycles in Run-Test/Idle after the last start
     - 4,000
   * - Check block 0
     - 0
     - MBIST_CTRL, MBIST_STATUS, ERROR_STATUS
     - BFFF read and 5A00 written, 8000 read, counters read unchecked
     - 155
   * - Check block 1
     - 1
     - MBIST_CTRL, MBIST_STATUS, ERROR_STATUS
     - BFFF read and 5A01 written, 8000 read, counters read unchecked
     - 155
   * - Check block 2
     - 2
     - MBIST_CTRL, MBIST_STATUS, ERROR_STATUS
     - BFFF read and 5A02 written, 8000 read, counters read unchecked
     - 155
   * - Signatures again
     - all, no offsets
     - MBIST_CTRL
     - 5A00, 5A01 and 5A02 read, 3FFF written (all macros, no start)
     - 71
   * - Leave bypass selected
     - all, no offsets
     - BYPASS
     - 0001 captured in every instruction register
     - 18
   * - Whole sequence
     -
     -
     -
     - 4,812

At 10 MHz the sequence takes 481.2 us, against 4,494 cycles (449.4 us)
before. Every instruction scan also checks the 0001 of each block, and
every offset carries a ``TDO``. The widest scan is an ERROR_STATUS read
with its two bypass bits, 50 bits.

Results
-------

The routed netlists are those of spc (sha256 ec84105b...) and spc8
(ddd33bc7...). On the routed netlist of spc8 the step gave (paths
shortened)::

   svf tests/cases/mbist_chain3.svf: 69 statements, 29 compares, 0 errors
   svf replay: 3 copies, the sequence played 4814 tck cycles
   [491650.0 ns] copy 0 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   [491650.0 ns] copy 1 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   [491650.0 ns] copy 2 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   svf tests/cases/mbist_chain3.svf:83: SDR 16 with 2 offset bits tdo 0000000000018010, expected 0000000000010000, mask 000000000003ffff
   svf-chain: macro 3 of copy 1 broken, the replay failed on its fail bit alone, as it must
   svf short/mbist_chain3.svf:33: SDR 16 with 1 offset bits tdo 0000000000016800, expected 000000000000b400, mask 000000000001ffff
   svf short/mbist_chain3.svf: 69 statements, 29 compares, 10 errors
   svf-chain: offsets one register short, the replay failed on its compares, as it must
   svf long/mbist_chain3.svf:23: SIR 12 with 8 offset bits tdo 000000000008f111, expected 0000000000011111, mask 00000000000fffff
   svf long/mbist_chain3.svf: 69 statements, 29 compares, 26 errors
   svf-chain: offsets one register long, the replay failed on its compares, as it must
   svf-chain: pass

Line 33 is the start of block 0 with ``HDR 1``. Its signature 5A00 comes
out two places from ``tdo`` (16800) where one place (B400) is expected.
Line 23 is the first whole-chain scan, where the long copy adds ``HIR 4``
and ``TIR 4`` and the header's 1111 comes through at the end (8F111). The
routed netlist of spc and the RTL at both levels gave the same lines.

.. list-table:: Chained replay before and after, simulator at 2 threads on 2 cores
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Before (50 statements, 16 compares)
     - After (69 statements, 29 compares)
   * - Good sequence, RTL and routed netlists of spc and spc8
     - pass, MBIST_STATUS 8000 in every block
     - pass, MBIST_STATUS 8000 in every block
   * - Macro 3 of block 1 stuck
     - fails at block 1's MBIST_STATUS alone
     - fails at block 1's MBIST_STATUS alone (line 83)
   * - Every offset one register short
     - fails, 3 errors, block 2 not started
     - fails, 10 errors, block 2 not started
   * - Every offset one register long
     - fails, 13 errors, block 0 not started
     - fails, 26 errors, block 0 not started
   * - One offset at a time, short or long, RTL at four lanes
     - 14 of 40 pass
     - 4 of 48 pass, each an instruction header one register short
   * - Length at 10 MHz
     - 4,494 cycles, 449.4 us
     - 4,812 cycles, 481.2 us
   * - One replay, routed netlist
     - 17 to 20 s
     - 14 to 17 s
   * - One replay, RTL
     - 4 to 5 s
     - 5 to 8 s
   * - Whole ``svf-chain`` step, routed netlist
     - 2 replays
     - 4 replays, 63 s (spc8) and 65 s (spc)
   * - Whole ``svf-chain-rtl`` step
     - 2 replays, 11 s (spc)
     - 4 replays, 26 s (spc8) and 28 s (spc)

The former sequence was run through the new step with
``NETSIM_CHAIN_SVF`` for its column, on the same netlists. The single
cases were each replayed once through the chained bench with the output of
``svf_offsets.py --line``. The step was seen to fail once on a chained
sequence whose only offset is an instruction header in its last statement,
where the short copy is harmless::

   svf-chain: the replay passed with its offsets one register short

Not run
-------

The global-route netlists that CI replays were not at hand, so the step
was not run on them, and neither ``make ci`` nor ``make signoff`` was run
as a whole. The single-block sequence is unchanged, and its replay
(``svf-replay``) passed on both routed netlists with the changed script
(MBIST_STATUS 8000, stuck macro 3 failing on its fail bit alone). The
single cases were run on the RTL at four lanes only. The replays are
zero-delay, as before. The hand-off views copy the chained file and were
not rebuilt. The chained-sequence section of the integration notes still
gives the former sequence, 4,494 cycles and its header table, and is not
changed here.
