First synthesis and the lane count
==================================

The whole slice was synthesized at the slow corner (ss_100C_1v60) with the flow's
constraints, at commit 8f3c81c, once at ``LANES`` = 4 (``make synth``) and once
at ``LANES`` = 2 (the same script with the parameter set).

============ ======== ========= =====================================
``LANES``    Cells    Registers Demodulator pass, N = 1,024 (cycles)
============ ======== ========= =====================================
4            49,976   7,093     8,553
2            35,178   6,067     16,749
============ ======== ========= =====================================

Two lanes come nearer the planned 38,000 cells, but a burst of 1,024 symbols at
four iterations then takes about 72,000 cycles against the budget of 44,000,
because the demodulator pass doubles. Four lanes take 39,722 cycles in the
testbench's workload run, so ``LANES`` stays at 4. The size is about 30% above
the plan's estimate. The unit syntheses show where it goes: the correlator holds
32 multipliers of 8 by 8 bits (about 9,200 cells), each lane about 5,200 cells,
the state registers about 8,000, and the decoder about 5,700. Nothing was added
to reach a size, and nothing can be removed without losing function.

The synthesis estimate reads -2.60 ns before any repair, on paths that layout
buffering mends, as the first placement shows.
