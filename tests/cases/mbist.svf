! memory BIST start and check, one spc block in the chain

! reset, trst held for 5 tck
TRST ON;
RUNTEST RESET 5 TCK;
TRST OFF;
RUNTEST RESET 5 TCK ENDSTATE IDLE;

HIR 0;
HDR 0;
TIR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;

! start with all 14 macros selected
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 16 TDI (BFFF);

! wait for the run, with rst_n high and clk at 7.5 ns
! 21000 clk cycles x 7.5 ns = 157.5 us = 1575 tck at 100 ns
! start, drain and two status transfers of 10 tck add under 40 tck
! 4000 tck is about 2.5 times the 1615 tck needed
RUNTEST IDLE 4000 TCK ENDSTATE IDLE;

! done, no fail bit
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 16 TDI (0000) TDO (8000) MASK (FFFF);

! error counters depend on traffic, read unchecked
SIR 4 TDI (A) TDO (1) MASK (F);
SDR 48 TDI (000000000000) TDO (000000000000) MASK (000000000000);

! leave bypass selected
SIR 4 TDI (F) TDO (1) MASK (F);
