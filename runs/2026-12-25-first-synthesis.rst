.. ===========================================================================
.. 2026-12-25-first-synthesis.rst : first synthesis of every level
.. ===========================================================================

=====================================================
Run record: first synthesis and the combining entries
=====================================================

1 What was run
==============

Each level was synthesized at the slow corner (SS, RVT and LVT) with registers
kept, from the RTL of commits 3353c7d (rsq_bank), ec86eda (rsq_top) and
239915d (rsq_probe). The bank was synthesized at every COMBINE_ENTRIES value
from 1 to 3 from a copy of the package with the value changed.

2 Results
=========

The cell and register counts are given in the following table.

==============================  =======  =========  =======================
Level                           Cells    Registers  Worst slack (estimate)
==============================  =======  =========  =======================
rsq_bank, COMBINE_ENTRIES 1     9,542    2,535      met after repair
rsq_bank, COMBINE_ENTRIES 2     11,402   3,146      met after repair
rsq_bank, COMBINE_ENTRIES 3     12,605   3,757      met after repair
rsq_probe                       19,694   7,657      +2 ps
rsq_top (partitions as boxes)   8,216    1,746      met
==============================  =======  =========  =======================

3 Decision
==========

At two entries the placed total is about 99,000 cells (section 2 of the bank
and probe placement records, and the top's synthesis plus about 20% of buffers),
and at three entries about 105,000, which is nearer the planned 114,000.
Three entries give a bank 3,757 scan flip-flops, however, which is 1,879 on
each of its two chains, above the limit of about 1,700. The sixteen chains are
fixed by the ports and are all used: two in each bank, six in the probe (7,657
flip-flops, 1,277 a chain) and two in the top (873 a chain). COMBINE_ENTRIES
therefore stays at 2, and the block is about 13% below its planned size. No
logic was added to reach a size.
