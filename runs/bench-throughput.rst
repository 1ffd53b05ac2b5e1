=====================================
Workload throughput against the goal
=====================================

The workload run of the testbench (+test=workload +seed=1) measures
512 x accepted rx beats / (cycles x 0.943 ns) over cycles 4539 to 14539. The
goal is 542.5 Gb/s, which allows at most 8 stall cycles in the window.

1 First run
===========

On commit dda0717 the workload gave 519.8 Gb/s, the single-flow run 451.2 and
the long-packet run 521.0. The bench's stall log showed every stall with the
steer's credits to one slice exhausted::

    FIGURE rx_gbps 519.8
    NOTE rx_gbps over cycles 4539 to 14539: 9574 beats in 10000 cycles (goal 542.5); rx_tready low for 426 cycles in 40 runs
    FIGURE rx_gbps_single 451.2
    NOTE rx_gbps_single over cycles 3941 to 9941: 4986 beats in 6000 cycles (goal 542.5); rx_tready low for 1014 cycles in 156 runs

Cause: both ordering rules were kept in the slice from counts that the merge
returned after port acceptance. A reopened slot waited about 13 cycles for
the old descriptor's round trip, and the slice's queues filled behind it.

2 Ordering at the merge's port stage
====================================

Commit 87b928f moved both rules into the merge's port stage and left the
slice to keep send order only. A reopen then costs one tx\_ cycle, the least
the rules allow. Workload 541.7 Gb/s (23 stall cycles), single flow and long
packets 542.9. The rest of the loss was single descriptors and flushes of other
slots followed by an open packet of the same slice.

3 Rule 2 per slot
=================

Commit 66f4505 narrowed rule 2 to the open packet's own slot (review finding
DR-27).

.. list-table:: Throughput by commit (Gb/s)
   :header-rows: 1

   * - Run
     - dda0717
     - 87b928f
     - 66f4505
   * - workload, seed 1
     - 519.8
     - 541.7
     - 542.8
   * - workload, seeds 2 to 10
     - not run
     - 541.8 to 542.5
     - 542.9
   * - single_flow
     - 451.2
     - 542.9
     - 542.9
   * - long
     - 521.0
     - 542.9
     - 542.9

The single-flow run is at its bound: a context of 32 two-beat segments is 64
input beats and 63 output beats plus the one cycle that rule 2 requires.
