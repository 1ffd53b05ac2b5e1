=====================================
Top clock tree, trial on early slice views
=====================================

The top's tree stage was tried before the slice was routed, on early
timing views of the slice written from the slice's tree-stage database on
placement parasitics (``make -f flow/flow.mk rsc_slice-early-views``, which
writes ``build/rsc_slice/early/``). The placed top (RTL and placement flow
of commit 40454eb, placed WNS -5.6 ps) then went through
``flow/scripts/cts.tcl`` with ``SLICE_TIMING=build/rsc_slice/early`` at 4
threads, on the tree and scan-reorder code of commit 6bff4ae. The early
views' insertion is an estimate, and the slice's routed views will differ
from it; this run judges the method, not the figures the top will sign off
with.

1 Method
========

The slices' clock pins come off the clock net before the tree is built.
Each is fed from the clock port by a chain of BUFx24 buffers at most 120 um
apart, the chains evened out at the port. The tree builder then builds the
top's own tree, and a chain of delay buffers at the root moves the top's
registers to the slices' pins plus the slices' insertion from their views
(the mean of rise and fall of the clock pin's max_clock_tree_path). The top's
scan chains are then relinked along the leaves, each from its port buffer
to its slice's scan input, as in the slice.

2 Figures
=========

From the trial stage's summary report, ``cts.summary.rpt`` (registers of
clk only; SRAMs and slices aside):

.. list-table:: Top after the trial tree, early slice views
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Slice clock pins (ps)
     - 207.3 to 242.6
     - 114.3 to 151.6
   * - Slice insertion in the early view (ps)
     - 451.5
     -
   * - Mean register arrival (ps)
     - 678.3
     - 413.6
   * - Largest insertion (ps)
     - 781.7
     - 487.7
   * - Spread of register arrivals (ps)
     - 169.4
     - 116.8
   * - SRAM clock lead (ps)
     - 61.1 to 74.3
     - 32.8 to 47.5
   * - Setup WNS / TNS after repair (ps)
     - -169.1 / -3,146
     - +91.8 / 0
   * - Hold WNS after repair (ps)
     - +16.7
     - -1.4

Hold repair placed 5,944 buffers on 3,169 endpoints. With the chains left in
placement order, an earlier trial of the same stage took 13,523 and still
missed hold by 42 ps at FF, mostly from QN to SI across gated branches. The
stage ended with 88,690 cells, taps and fill aside.

3 What limits it
================

The setup misses that repair left, read with ``report_checks`` on the
trial's database at SS:

* The ingress clock gates (``u_ingress.u_skid_gate``, ``u_main_gate``,
  -177 and -170 ps). Their enables come from rx\_tvalid and rx\_tuser,
  which arrive 330 ps after the registers' mean arrival, and cross about
  230 ps of wire buffers to the gates. Each gate drives 1,006 flops four
  buffer levels deep, so its clock pin is at 466 ps, 212 ps ahead of the
  registers' mean. An enable taken from a register, or gates split by
  region, would give the check the cycle back; either changes the RTL or
  the gates' structure, and both stand open.
* The transmit merge's registers behind desc\_tready (``u_merge.u_tx.tx_tvalid``,
  ``out_wait``, -112 and -110 ps): the input comes at the mean arrival plus
  377 ps, and these flops are clocked 56 ps before the mean, within the
  tree's 169 ps spread.
* Two slice inputs from the merge (``u_slice2/tx_stop``, ``desc_credit``,
  -84 and -73 ps), whose wires cross about 200 ps of buffers from the
  merge's region to slice 2.

Flat insertion follows from the two levels: the slices' registers are
clocked at their pin (up to 243 ps) plus the slice's own insertion (497.7 ps
at its tree stage), about 740 ps, against the target of 600 ps. Meeting it
needs a shorter tree inside the slice as well as shorter chains to its pin.

4 Second trial: ingress gates on registered state
==================================================

The ingress clock gates now open on the port register's and skid's own
state (main empty or popped; skid empty behind a held main), so no rx\_
input reaches a gate's enable (commit 61a1b38). The top was synthesised
again on that RTL and taken through floorplan, placement and the tree stage
with ``SLICE_TIMING=build/rsc_slice/early``, at 3 threads for every stage
(placement as committed runs at 8). Placement at 3 threads read WNS -31.7 ps
at SS, on the descriptor merge's arbitration (``u_merge.u_desc``, 20 logic
levels from ``gen_slice[3].hold_valid`` to ``skid_data`` and
``desc_tdata``), against -5.6 ps for the 8-thread placement of the same
flow before. The figures judge the RTL change, not the top's sign-off.

.. list-table:: Top tree stage, second trial (``cts.summary.rpt``)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS / TNS after repair (ps)
     - -103.1 / -12,222
     - +157.6 / 0
   * - Hold WNS after repair (ps)
     - +25.0
     - -1.6
   * - Mean register arrival (ps)
     - 658.7
     - 400.0
   * - Largest insertion (ps)
     - 788.1
     - 506.6
   * - Spread of register arrivals (ps)
     - 189.3
     - 145.3

No ingress gate is among the misses any more. Before repair the worst
endpoint was the descriptor merge's skid gate enable
(``u_merge.u_desc.u_skid_gate``, -306.5 ps), whose enable carried
desc\_tready and the arbitration behind tx\_tready; after repair the ten
worst endpoints at SS were:

* the descriptor merge's skid gate and hold-entry gates
  (``u_skid_gate``, ``gen_slice[*].u_hold_gate``, -66.8 to -103.1 ps),
  whose enables carry tx\_tready and the round robin;
* the descriptor port register and skid data (``desc_tdata[*]``,
  ``skid_data[*]``, -66.9 to -78.5 ps), through the same arbitration;
* the transmit merge's ``out_wait`` (-65.6 ps), behind desc\_tready.

The skid gate now opens whenever the entry is empty behind a full port
register (commit 0ccc173), and each hold entry's gate opens on the
registered ``in_valid`` with ``move`` selecting its data at the registers'
clock (commit 1f130cf). Neither has been through a tree stage yet.
The arbitration's data paths and ``out_wait`` are unchanged and stay open.
