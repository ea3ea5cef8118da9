! memory BIST start and check, three spc blocks in one chain
! block 0 takes the tester's tdi and block 2 drives the tester's tdo
! headers cover the blocks between the target and tdo, trailers those between tdi and the target
! a block in bypass has a 4-bit instruction register that captures 0001 and a 1-bit bypass register
! every instruction register captures the same 0001, so the blocks are told apart by a signature
! in MBIST_CTRL, 5A00 in block 0, 5A01 in block 1 and 5A02 in block 2, with bit 15 clear

! reset, trst held for 5 tck
TRST ON;
RUNTEST RESET 5 TCK;
TRST OFF;
RUNTEST RESET 5 TCK ENDSTATE IDLE;

ENDIR IDLE;
ENDDR IDLE;

! signatures through the whole chain
! MBIST_CTRL is undefined after power-up, so the second scan checks what the first wrote
HIR 0;
TIR 0;
HDR 0;
TDR 0;
SIR 12 TDI (888) TDO (111) MASK (FFF);
SDR 48 TDI (5A005A015A02);
SDR 48 TDI (5A005A015A02) TDO (5A005A015A02) MASK (FFFFFFFFFFFF);

! start block 0 with all 14 macros selected, blocks 1 and 2 in bypass
HIR 8 TDI (FF) TDO (11) MASK (FF);
TIR 0;
HDR 2 TDI (0) TDO (0) MASK (3);
TDR 0;
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (BFFF) TDO (5A00) MASK (FFFF);

! start block 1, blocks 0 and 2 in bypass
HIR 4 TDI (F) TDO (1) MASK (F);
TIR 4 TDI (F) TDO (1) MASK (F);
HDR 1 TDI (0) TDO (0) MASK (1);
TDR 1 TDI (0) TDO (0) MASK (1);
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (BFFF) TDO (5A01) MASK (FFFF);

! start block 2, blocks 0 and 1 in bypass
HIR 0;
TIR 8 TDI (FF) TDO (11) MASK (FF);
HDR 0;
TDR 2 TDI (0) TDO (0) MASK (3);
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (BFFF) TDO (5A02) MASK (FFFF);

! wait for the three runs, with rst_n high and clk at 7.5 ns in every block
! one run is 21000 clk cycles x 7.5 ns = 157.5 us = 1575 tck at 100 ns
! the last start is 82 tck after the first, and start, drain and status transfers add under 40 tck
! 4000 tck from the last start is about 2.5 times the 1615 tck that it needs
RUNTEST IDLE 4000 TCK ENDSTATE IDLE;

! block 0 kept its start word, signature written back
HIR 8 TDI (FF) TDO (11) MASK (FF);
TIR 0;
HDR 2 TDI (0) TDO (0) MASK (3);
TDR 0;
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (5A00) TDO (BFFF) MASK (FFFF);

! block 0 done, no fail bit
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 16 TDI (0000) TDO (8000) MASK (FFFF);

! block 0 error counters, read unchecked
SIR 4 TDI (A) TDO (1) MASK (F);
SDR 48 TDI (000000000000) TDO (000000000000) MASK (000000000000);

! block 1 kept its start word, signature written back
HIR 4 TDI (F) TDO (1) MASK (F);
TIR 4 TDI (F) TDO (1) MASK (F);
HDR 1 TDI (0) TDO (0) MASK (1);
TDR 1 TDI (0) TDO (0) MASK (1);
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (5A01) TDO (BFFF) MASK (FFFF);

! block 1 done, no fail bit
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 16 TDI (0000) TDO (8000) MASK (FFFF);

! block 1 error counters, read unchecked
SIR 4 TDI (A) TDO (1) MASK (F);
SDR 48 TDI (000000000000) TDO (000000000000) MASK (000000000000);

! block 2 kept its start word, signature written back
HIR 0;
TIR 8 TDI (FF) TDO (11) MASK (FF);
HDR 0;
TDR 2 TDI (0) TDO (0) MASK (3);
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (5A02) TDO (BFFF) MASK (FFFF);

! block 2 done, no fail bit
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 16 TDI (0000) TDO (8000) MASK (FFFF);

! block 2 error counters, read unchecked
SIR 4 TDI (A) TDO (1) MASK (F);
SDR 48 TDI (000000000000) TDO (000000000000) MASK (000000000000);

! signatures through the whole chain once more, then all macros selected without a start
! the written-back signatures land out of place if a trailer above was a register off
HIR 0;
TIR 0;
HDR 0;
TDR 0;
SIR 12 TDI (888) TDO (111) MASK (FFF);
SDR 48 TDI (3FFF3FFF3FFF) TDO (5A005A015A02) MASK (FFFFFFFFFFFF);

! leave bypass selected in all three
SIR 12 TDI (FFF) TDO (111) MASK (FFF);
