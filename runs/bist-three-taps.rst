BIST sequence through three TAPs
================================

The chip places the block three times and chains the three TAPs. The
integration notes gave the chained form of the BIST sequence, with header
and trailer statements (``HIR``, ``TIR``, ``HDR``, ``TDR``) for the two
TAPs in BYPASS, but the netlist replay played a single TAP, and its SVF
player stopped at any header or trailer longer than zero. The chained form
had therefore never run.

The player in ``tb/spc_jtag_driver.sv`` now takes the four offset
statements with TDI, TDO, MASK and SMASK, and carries TDI and MASK over as
it does for ``SIR`` and ``SDR``. It shifts the header first and the trailer
last, and compares the offset bits whenever the scan and the offset both
have a TDO. Any other statement still fails the replay, and a scan with
its offsets must fit in 64 bits. ``tests/netlist/svf_replay_tb.sv`` takes a
parameter ``COPIES`` (1 by default) and chains that many blocks, tdo to
tdi and ``ring_so`` to ``ring_si``, each with its own ``clk`` at its own
phase and its own ``rst_n``. It reads every copy's MBIST_STATUS after the
sequence to name failing macros.

The chained sequence, ``tests/cases/mbist_chain3.svf``, starts a run in
each block with the other two in BYPASS, waits 4,000 ``tck`` cycles once
and then checks each block in turn. This is the notes' form, with the wait
paid once: 4,494 cycles (449.4 us at 10 MHz) against 12,438 for three
single sequences in a row. One scan across the whole chain (``SIR 12``,
``SDR 48``) would be shorter again, but it would not exercise the offsets,
and its 144-bit ERROR_STATUS read does not fit the player. ``make
svf-chain`` runs it on a netlist as part of ``make netsim``, and ``make
svf-chain-rtl`` on the RTL.

.. list-table:: Replays before and after, simulator at 4 threads, wall time of each simulation
   :header-rows: 1
   :widths: 28 30 42

   * - Replay
     - Before
     - After
   * - Single block, routed netlist of release 1.0
     - pass, 4 s, MBIST_STATUS 8000 read at 420,950 ns. Stuck macro 3
       fails on its fail bit alone
     - the same, 3 to 4 s. The status is read 100 ns later because the
       sequence now starts on a rising edge of ``tck``
   * - Three blocks, routed netlist of release 1.0
     - not possible, ``HIR 8`` refused
     - pass, 12 s. Stuck case as required, 12 s
   * - Three blocks, global-route netlist of release 1.0
     - not possible
     - pass, 13 s. Stuck case as required, 12 s
   * - Three blocks, RTL
     - not possible
     - pass, 4 s. Stuck case as required, 4 s

The routed netlist is ``build/owncheck/final_netlist/spc.v`` of the
release build (sha256 e1bf145d...). The global-route netlist was written
from that build's ``5_1_grt.odb`` with ``tools/netlist.tcl``. The chained
replay on the routed netlist gave (paths shortened here and below)::

   svf tests/cases/mbist_chain3.svf: 50 statements, 16 compares, 0 errors
   svf replay: 3 copies, the sequence played 4496 tck cycles
   [459850.0 ns] copy 0 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   [459850.0 ns] copy 1 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   [459850.0 ns] copy 2 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000

The player spends one cycle on each of the two TRST statements, which the
count of the integration notes leaves out, hence 4,496 against 4,494.

Stuck macro in the middle block
-------------------------------

The stuck case uses the broken model of ``tests/netlist/stuck_sram.sh``,
with read data bit 5 of macro 3
(``u_front.u_banks.g_layer[0].g_region[3]``) stuck at 1 in copy 1 alone::

   stuck sram: bit 5 of svf_replay_tb.g_copy[1].dut.u_front.u_banks.g_layer[0].g_region[3].u_bank.u_macro.i_SRAM_2P_behavioral_bm_bist stuck at 1
   svf tests/cases/mbist_chain3.svf:63: SDR 16 with 2 offset bits tdo 0000000000018010, expected 0000000000010000, mask 000000000003ffff
   svf tests/cases/mbist_chain3.svf: 50 statements, 16 compares, 1 errors
   [459850.0 ns] copy 0 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000
   [459850.0 ns] copy 1 MBIST_STATUS c008: done 1, fail_any 1, fail 00000000001000
   svf replay: copy 1 macro 3 fail bit 1
   [459850.0 ns] copy 2 MBIST_STATUS 8000: done 1, fail_any 0, fail 00000000000000

Line 63 is block 1's MBIST_STATUS read. Its 18 bits are block 2's bypass
bit, block 1's status C008 and block 0's bypass bit, so 18010 is C008
shifted by one. ``tools/netsim_run.sh`` passes the stuck case only if the
replay fails at exactly one statement, the only fail bit in any block is
macro 3 of copy 1, and copies 0 and 2 read 8000. The RTL and the
global-route netlist gave the same lines.

Broken inputs
-------------

The chained replay was run once with a header one bit too long, ``HIR 5
TDI (1F) TDO (01) MASK (1F)`` in place of ``HIR 4`` for block 1's start,
on the routed netlist of the release build::

   NETSIM_CHAIN_SVF=build/bad/mbist_chain3_hir5.svf \
     tools/netsim_run.sh svf-chain build/owncheck/final_netlist/spc.v build/bad/svf_chain_hir5

   svf build/bad/mbist_chain3_hir5.svf:28: SIR 4 with 9 offset bits tdo 0000000000001111, expected 0000000000000221, mask 0000000000001fff
   svf-chain: summary 'svf replay: 0 passed, 1 failed', exit code 1, 1 passes expected

Every block still read 8000 in that run. The extra header bit leaves the
chain at ``tdo``, so all three blocks still got their instructions, and
only the compare of the offsets' captured bits caught the wrong length.
This is why every offset in the sequence carries a TDO. An offset a whole
4-bit register short would still pass that compare, since every
instruction register captures 0001. With a ``FREQUENCY`` statement added,
the replay on the RTL failed with ``cannot run FREQUENCY statement``.

The driver is shared with the testbench, so ``signoff run signoff/spc.toml
--only lock,design,bench`` was run after the change: 17 of 17 items, every
bench run passing, 109 s.

Not run: ``make ci`` and ``make signoff`` as a whole, the bench's coverage
and mutants with the changed driver, and the global-route replay behind
``equiv-flow`` as CI runs it (the netlist here was written from the release
build). The replays are zero-delay (``-nospecify``), so the ``tdo`` to
``tdi`` path between blocks is covered only by the block's own output
budget. The chip's order of the blocks in its chain is not known here, and
the sequence holds for any order because the three blocks are alike. The
hand-off views still carry the single-block sequence alone, and
``scripts/integration_tables.py`` does not write the chained table of the
integration notes.
