BIST mutants and a stuck memory cell
====================================

Two mutants of the memory BIST survived every bench run on commit 881ad87:

.. code-block:: text

   2,all,survived,,rtl/spc_sram.sv:62: u_front.u_queue.g_macro[1].u_macro.bist_wen_q inverted
   101,control,survived,,"rtl/spc_bist.sv:299: 'access & write' stuck at 1, in the logic of u_bist.bist_wen"

Both turn the March test's reads into writes with ``REN`` high. The kit's
SRAM model answers such an access with the word just written, which is the
pattern that the engine expects, and the model has no faulty cell. The BIST
therefore still reported a pass, so the bench saw no difference. What the
mutants take away is the engine's ability to find a faulty cell.

``make sram-model`` now writes a copy of the kit's model
(``tb/models/stuck_cell_sram.sh``) in which a plain read of word 165 returns
bit 5 as 1 in the instance whose path holds the text of ``+stuck_macro``.
Write-throughs return the written word as before, and without the plusarg
the copy behaves as the kit's. The macro's entry in ``signoff/spc.toml``
names the copy, so the bench, the gate-level runs and the mutants all use
it. The new bench run ``+test=bist_fault +stuck_macro=u_queue.g_macro[1]``
tests both queue macros (group 3) and requires MBIST_STATUS ``e000``: done,
a fail, and fail bit 13 alone.

.. list-table::
   :header-rows: 1

   * - Run (``signoff run --only``, own output folder)
     - Before, commit 881ad87
     - After
   * - bench
     - 11 of 11 runs
     - 12 of 12 runs, 4.7 s in all
   * - coverage, lines and branches
     - 99.3%, 94.2%
     - 99.4%, 94.5%
   * - gatesim, synthesized and final netlists
     - pass
     - pass, 24 of 24
   * - mutants, all modules
     - 27 of 30
     - 28 of 30
   * - mutants, control logic
     - 17 of 20
     - 18 of 20

The new run was seen to fail with the stuck cell in queue macro 0 (status
``d000``), in both queue macros (``f000``), with a path that matches no
instance (``8000``) and without the plusarg. The generator stops when a
line that it edits is missing from the kit's model or appears twice, and
when the word or bit lies outside the macro.

Four mutants still survive: ``stage_gather`` and ``bist_capture_q`` of bank
u3 without reset, the gather's bank read enable with ``region[l] == 3``
stuck at 1, and its index counting with ``active`` stuck at 1. The sign-off
command's proof did not decide them within its time. The netlist SVF
replay keeps its own broken model (``tests/netlist/stuck_sram.sh``), which
sticks an output bit on every read, and still fails with macro 3 broken.

Not checked: a stuck-at-0 cell, and a cell that fails only under functional
traffic, since the run sends none.
