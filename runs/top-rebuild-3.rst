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
left, to give the slice's last ECO round the cores; the top has no routed
database from this build.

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
   * - Detailed route (stopped)
     -
     -
     -
     - 19,765 violations after pass 0, 1,303 after pass 10

The worst paths after the tree start at slice pins in the descriptor
merge: the enables of the entry clock gates of u_merge.u_desc
(gen_slice[0].gen_entry[0] and [1], -142.6 and -134.4 ps), whose gate is
clocked early, and u_slice0/desc_credit (-70.1 ps), then the entries'
wait counts (-40 to -62 ps). The die grew by 0.960 x 0.640 um with the
slice, whose width follows its cell area at 56%.

Not run: the ECO, finish, GDS, sign-off and the project's scripts on this
top.
