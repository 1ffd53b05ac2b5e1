=======================
First slice synthesis
=======================

ORFS synthesised rsc_slice (ASAP7, corner WC, LVT then RVT and SLVT, no
adder map) at the planned WAYS = 4 and, for the WAYS decision, at WAYS = 3
from a copy of the RTL of commit d3495db with only the default changed.

.. list-table:: Synthesised cells (synth_stat, macros included)
   :header-rows: 1

   * - WAYS
     - Cells
     - Area (um2)
     - SRAMs per slice
   * - 4
     - 58,358
     - 16,224
     - 5
   * - 3
     - 57,927
     - 14,805
     - 4

The plan expected about 24,000 cells. About 23,000 of the slice's cells are
flip-flops, most of them the input queue (12 x 577 bits), the output queue
(12 x 634 bits) and the aligner's registers, which the estimate left out. One
way costs about 430 cells, under 1%, so no WAYS from 3 to 6 comes within a
factor of two of the estimate. WAYS stays at 4: 4,096 flow contexts and 24
SRAMs in all. The top synthesised to 35,512 cells against its 15,000 to
20,000 estimate; its largest parts are the ingress registers and the merge.
