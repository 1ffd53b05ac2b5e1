==============================================
Top rebuilt on the new RTL (stopped in routing)
==============================================

The top was built again from synthesis on RTL 8293c30 (the descriptor
merge of runs/top-rtl-depth.rst and the slice's desc_credit select), with
the flow fixes that sign-off had found on the second rebuilt top: SRAM
clock chains on ungated trunk nets only, a tap in each outer-band row of
the middle channel, and no grid via stack on a slice's M6 obstruction. Its
placement read the slice's placed views of runs/slice-rebuild-3.rst, and
its tree and later stages the views of that slice's first ECO round.
Synthesis ran at 4 threads, placement at 6, the tree and the global-route
stage at 8 and the detailed route at 10 (flow of commits 8293c30 to
52ae989; the global-route stage's legaliser reach of 52ae989 was added
after its first run stopped on DPL-0036 at four repeaters over a slice).

The detailed route was stopped after 11 passes, with 1,303 violations
left, to give the slice's last ECO round the cores. It was run again from
the same global-route database at 11 threads on the slice's final views
(the router repeats exactly: the same counts pass for pass) and stopped
after 19 passes, 2 hours 42 minutes in, at 852 violations. From the tenth
pass on the router ran on one core (CPU time equal to the elapsed time),
and pass 18 took 33 minutes; the second rebuilt top had needed 56 minutes
in all. The top has no routed database from this build.

.. list-table:: Stage figures (reports/*.summary.rpt and the stage logs)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - Placement
     - -3.2
     - -0.003
     - ideal clocks
     - 59,955 cells with 17,901 taps, die 672.840 x 448.560 um
   * - Tree
     - -142.6
     - -1.3
     - +22.1 at SS, +1.7 at FF
     - insertion 771.2 ps, spread 147.3 ps at SS
   * - Global route
     - -98.9
     - -8.8
     - +10.0 at SS, -23.6 at FF
     - no overflow; second rebuilt top -220.0 ps and -64.2 ns here
   * - Detailed route (stopped twice)
     -
     -
     -
     - 19,765 violations after pass 0, 4,474 after pass 2, 1,303 after
       pass 10, 541 after pass 16, 1,767 after pass 17, 852 after pass 18

The worst paths after the tree start at slice pins in the descriptor
merge: the enables of the entry clock gates of u_merge.u_desc
(gen_slice[0].gen_entry[0] and [1], -142.6 and -134.4 ps), whose gate is
clocked early, and u_slice0/desc_credit (-70.1 ps), then the entries'
wait counts (-40 to -62 ps). The die grew by 0.960 x 0.640 um with the
slice, whose width follows its cell area at 56%.

Not run: the ECO, finish, GDS, sign-off and the project's scripts on this
top.

Where the router's violations are
---------------------------------

The same global-route database was routed for three passes only, in a
folder of its own, to read the router's markers (route.drc.rpt). Of
4,474 markers, 3,000 lie within 12 um of the east edge between y = 180
and 240 um, nearly all in two clusters at x = 663 to 670 um: y = 183 to
192 um and y = 212 to 232 um (M2 773, M4 854, M3 666 of them; end-of-line
keep-out 1,408, shorts 706). Their nets are tx_tdata bits, the merge's
u_merge.u_tx.head bits, the descriptor entry gate enables and unnamed
gates. The four east handshake pins (tx_tvalid, tx_tready, desc_tvalid,
desc_tready) all stand at y = 224 um, and the placement stage puts the
control flops of their input cones beside the port registers there, in
bands 8 um deep, packed side by side: 126 flops on this top (97 on the
second rebuilt top, whose route converged), most of them the descriptor
merge's per-slice wait counts and flags behind tx_tready, each with
inputs from across the spine. The cells in the 33 um beside the edge are
no denser than on the second top (520 to 793 a 20 um band against 541 to
768), so the block's wiring, not its area, is what the router cannot
clear. Two placements that spread it are under trial: the control flops
at a third of their band (handshake_pitch 3, handshake_span 12 um), and
tx_tready's cone left to the global placer.
