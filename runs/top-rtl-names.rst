==================================================
Top RTL: register names and constant slice outputs
==================================================

Two faults of the first routed top's sign-off run (runs/top-route.rst) lay
in the top's RTL. The rtl check found 80 RTL registers of ``u_intmod``
without a partner in the netlist. The crossings and constrained checks found
the slices' constant tx_user and desc_data outputs, which have no arc in the
slice's timing view, read by registers of the merge. Both are mended in the
RTL of the top. The slice's RTL and its package are unchanged, so the
hardened slice stands.

What was run
============

Synthesis of the top as the flow runs it (ORFS synthesis with
flow/rsc_top/config.mk, read_slang, four threads) in a build folder of its
own, on RTL 1f130cf and after each change. The names of the RTL's
flip-flops (Yosys read_slang, proc and flatten) were compared with the flip-
flop names of the synthesized netlist, and the loads of every tx_user and
desc_data pin of the four slice instances were counted in the netlist.

Cause and fix
=============

Synthesis left 43 ``u_intmod`` registers without a register of the same
name:

- ``event_data[8:0]`` of each bank (36). Bits 9 to 2 were loaded with
  ``op_index`` at the same edge as ``write_index``, so synthesis merged the
  two, and bits 1 and 0 held the bank number.
- ``write_index[7]`` of each bank (4), the other half of one merged pair.
- ``op_valid`` of banks 1 to 3 (3), equal to bank 0's.

Besides these, the two-bit ``op_kind`` enum of each bank was recoded one-hot
into four registers, two of them under the old names. The bank now builds an
event's queue from ``write_index`` and the bank number and registers only
the two causes, keeps the operation kind as one flag per kind, and takes one
``op_valid`` from the moderator for all four banks.

Each slice leaves 26 of its tx_user and desc_data bits zero at WAYS = 4:
tx_user 4, 13, 14 and 25 to 30, desc_data 2, 3, 7, 10, 19, 20, 31 and 54 to
63. The top now masks them off before the merge, with masks built from the
field positions in rsc_pkg and its own SLICE_WAYS = 4. desc_tdata[2], [3],
[7] and tx_tuser[4], [30:25] are then tied low, and the top's sign-off
configuration lists them as constant outputs.

Results
=======

The table gives the figures of each synthesis.

.. list-table:: Top synthesis before and after
   :header-rows: 1

   * - Figure
     - RTL 1f130cf
     - 3939467
     - bc17ec3
   * - u_intmod RTL registers without a same-named netlist register
     - 43
     - 0
     - 0
   * - u_intmod netlist registers without an RTL name
     - 8 (op_kind[2], [3])
     - 0
     - 0
   * - Slice tx_user and desc_data pins with a load, of 740
     - 736
     - 736
     - 636
   * - Flip-flops
     - 11,540
     - 11,540
     - 11,362
   * - Cells
     - 38,193
     - 37,879
     - 37,317

The bench passes 12 of 12 runs on both commits, with 542.8 Gb/s on the
workload. ``signoff run signoff/rsc_top.toml --only bench,coverage,mutants``
on the RTL of bc17ec3 passes all three: 12 of 12 runs, 99.8% of lines and
99.0% of branches, and 29 of 30 mutants with 20 of 20 in control logic. The
one survivor inverts bit 25 of the constant zero in the ingress's sequence
select for packets other than TCP, which no run tells apart.

Not run
=======

The top was not rebuilt on this RTL. The rtl, crossings, constrained and
structure checks need the top's final database and the slice's Liberty
views, so they were not run, and the routed run's figures stand in
signoff/pending. The mask leaves 178 merge registers (the pin and hold
entries, skid and port registers of desc\_, and the landing, buffer and
port registers of tx\_ for the masked bits) with a constant input in the
RTL, which synthesis removes, so the rtl check has to match them as
constants. SLICE_WAYS copies the slice's WAYS. No elaboration check ties the
two, because the slice's files stay as they are and slang allows no
hierarchical parameter in a constant expression. An assertion in the top
stops the bench when a slice drives a masked bit, which a larger WAYS shows
only once a set holds more than four ways.
