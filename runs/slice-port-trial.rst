==============================================
Slice trial: port registers beside their pins
==============================================

A trial of the slice from its power grid to the global route, with
``SETTINGS=flow/rsc_slice/settings_ports.tcl`` and a build folder of its
own (flow/README.rst, section 4), on the netlist and scan database of RTL
commit 1f130cf. The slice's own databases and records are unchanged by it.

Why
===

- The routed slice's worst setup (runs/slice-eco.rst) is ``in_info[57]``,
  whose pin stands at x = 225.7 um on the south edge while global
  placement put its register ``u_inq.pin_info[57]`` at x = 56.4 um: 170 um
  of wire and four hold buffers in a path that the port budget gives half
  a cycle.
- Its IR drop peaks at the SRAM clock buffers beside the SRAMs (3.87 mV at
  ``sram_clock_buffer_1_2``, 80.8, 99.1 um). The power grid's halo of 2 um
  stops the M1 and M2 rails at x = 81.4 um, short of the M5 strap at
  81.78 um, so those buffers draw from the strap at 76.38 um. The trial's
  grid stops the rails 0.5 um from each SRAM.

What was run
============

``flow/scripts/port_registers.tcl`` placed 2,254 cells (the flops that take
a port straight in or drive one out, and the output inverters) in rows
beside their pins, which lie between x = 159 and 320 um. Each run went
through global and detailed placement, the tree, and the global-route
stage, at 4 threads, or 1 thread for the last.

.. list-table::
   :header-rows: 1

   * - Rows, pitch
     - After the tree (SS)
     - Global-route stage
   * - 16 rows filled solid
     - setup -3.2 ps; hold -89.9 ps (TNS -54.8 ns); spread 56.9 ps,
       insertion 451.7 ps
     - 6,456 hold buffers; legalisation failed on 263 cells (DPL-0036)
   * - 56 rows, 3 widths a cell
     - setup -16.8 ps; hold -101.5 ps (TNS -60.4 ns); spread 114.2 ps
     - 8,042 hold buffers, 335 cells failed legalisation; with the kit's
       hold buffers allowed, 3,186 and 23 failed: port registers at the
       east end had been put past the core's edge
   * - 64 rows, 2.5 widths a cell, east end kept inside the core, kit
       hold buffers
     - setup -6.5 ps; hold -109.1 ps (TNS -72.8 ns); spread 88.9 ps,
       insertion 470.9 ps
     - hold repair stopped short (RSZ-0064, -29.0 ps left, 84 buffers);
       legalisation passed, moving cells up to 36.7 um (HPWL +11%); the
       global route ended its 30 rounds with 960 overflows (M2 135, M3
       304, M4 99, M5 232, M6 190), and setup read -630.8 ps before
       repair; stopped there

For comparison, the slice's own tree (runs/slice-route.rst) read hold
-82.1 ps (TNS -30.7 ns) at SS, and its ECO's full global route ended
without overflow.

Result
======

The trial is worse than the slice's own placement, and the main settings
keep the placer's choice:

- Every input of the slice has a minimum budget of zero from the mean
  clock arrival, so a register beside its pin needs about 100 ps of hold
  delay on its input (1,900 to 2,000 endpoints). With the registers in a
  band by the pins, those buffers have no room there.
- The band pulls the rest of the logic toward the south edge, and the
  global route overflows there.

The next attempt at the port paths is narrower: move only the registers
whose pins lie far from them, and keep the band sparse. The power grid's
halo of 0.5 um was not judged, since no trial reached a routed database.
