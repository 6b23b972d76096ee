Switch sign-off (switch-signoff-1)
==================================

``signoff run signoff/mbx_switch.toml -j 8 --record`` on the database and GDS
of switch-route-3 after the final stage of commit 47ce62d. Its figures are in
``runs/signoff.csv``. The verdict was SIGNOFF FAIL with 25 checks passed and
two failed, slack and electrical, which now stand in ``signoff/pending``.

A first run on the final stage of switch-route-3 also failed grid and ir::

    fail pins: 264 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_0_tie/VDD, ...
    error run: the current of spare_0_tie, spare_0_NAND2x1_0, spare_0_NAND2x1_1 and 129 more cannot be counted, since their supply pins are on no supply net

The spare cells are dont_touch, and ``global_connect`` passes over such
cells, so their supply pins stayed open. The final stage now releases them
for ``global_connect`` (commit 47ce62d), and grid and ir pass.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - switch-signoff-1
   * - Setup slack, func, SS / TT / FF
     - -9.5 / +34.8 / +59.1 ps
   * - Hold slack, func, SS / TT / FF
     - +14.8 / +10.9 / +1.6 ps
   * - Setup slack, shift, SS
     - +5,407 ps
   * - Clock latency, skew, port skew
     - 263 ps, 39.7 ps, 25.2 ps
   * - Router violations, DRC violations
     - 0, 0 (11,382 markers in 12 rules that stock blocks break too)
   * - Static IR drop, VDD / VSS
     - 0.22% / 0.27% (1.53 / 1.91 mV), against 2.0%
   * - Power at the workload
     - 5.58 mW
   * - Cells placed, utilization
     - 19,123, 32.4%
   * - Wire length
     - 380,193 um

The setup misses are the registered ``bank_flit`` outputs, 77 of 716
endpoints by 262 ps in all, whose 976 ps output budget leaves 200 ps inside
the switch, and four paths from ``scan_in[0]`` into ``SI`` pins in func mode
by 1.7 ps at most. The 16 slew misses, up to 381 ps against 320 ps, are at
the ``HB4xp67`` delay cells that stand in for port buffers on registered
inputs. LVS traced the GDS's metal to the cells' pins, since ASAP7 has no
LVS deck. The DRC deck ran on 36 of the die's 112 windows.

The project's scan shift check on the same database
(``make check-scan-mbx_switch CHECK_DIR=build/checks-final
CHECK_ODB_mbx_switch=build/mbx_switch/7_final.odb``) shifted both chains of
1,630 flops and passed.

ECO and second run (switch-signoff-2)
-------------------------------------

Both misses of switch-signoff-1 come from wires that only detailed routing
made. The ``bank_flit`` output registers of banks 0 and 1 stand up to 55 um
from their pins (``g_bank[1].bank_flit_q[97]`` at x = 122 um for a pin at
x = 77 um), and their gated clock arrives about 19 ps after the mean arrival
from which the 976 ps output delay counts. That leaves about 146 ps for the
register, its inverter, a buffer on the long wire and the port buffer. The
repair on global route parasitics had left -3.0 ps, and the detailed routes
came out longer. The path from ``scan_in[0]`` runs through a hold delay cell
and a ``BUFx2`` port buffer that drives 17.7 fF, and it keeps 40 ps of hold
slack at FF. The slew misses are five ``HB4xp67`` cells at input ports that
drive wires of up to 20 fF to their registers, and an ``OR3x1`` that drives six
buffers::

    input5748/Y                   320.00  378.45  -58.45 (VIOLATED)
    place2508/A                   320.00  341.73  -21.73 (VIOLATED)

The new ECO stage (doc/flow.rst, section ECO) repairs these on the extracted
routed database. Its first run, switch-eco-1, also resized registers and
routed their clock leaf nets again, and two outputs whose launch clock moved
by up to 11 ps then missed by 7.5 ps in the final stage's report, so
sign-off was not run on it. The stage
therefore keeps registers at their size and adds a second round of threshold
swaps after routing. Run switch-eco-2 made these changes:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - switch-eco-2
   * - Threshold swaps, LVT to SLVT
     - 179
   * - Cells resized (40 for setup, the OR3 driver for slew)
     - 41
   * - Port delay cells turned into ``BUFx2``, with an ``HB4xp67`` added at
       the register
     - 5
   * - Cells moved by legalization, largest move
     - 15, 2.1 um
   * - Nets routed again
     - 82
   * - Threshold swaps in the second round
     - 0
   * - SLVT cells
     - 720 of 19,128 (3.8%), from 545
   * - Run time: two extractions, first round, second round
     - 113 s, 4,422 s, 107 s

Detailed routing took 67 minutes on four threads, although only 82 nets had
lost their wires, because each of its first passes covers the whole
partition. It ended with no violation. The ``scan_in[0]`` path gained its
margin from a threshold swap of its port buffer, and its hold delay cell
stays. The register whose net stays just under the slew limit
(``g_input[15].flit_q[118]``, 305 ps) was kept at its size.

``signoff run signoff/mbx_switch.toml -j 4 --record`` on the database and GDS
of the final stage after switch-eco-2 gave SIGNOFF FAIL with 24 checks
passed. Electrical failed only because its pending row had nothing left under
it, and the row is removed. Slack is open with three ``bank_flit`` outputs,
and its pending row now carries the new figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - switch-signoff-1
     - switch-signoff-2
   * - Setup slack, func, SS / TT / FF
     - -9.5 / +34.8 / +59.1 ps
     - -5.9 / +38.1 / +60.7 ps
   * - Output setup misses at SS
     - 77 of 716, 262 ps in all
     - 3 of 716, 7.4 ps in all
   * - Setup misses into ``SI`` from ``scan_in[0]``
     - 4, worst -1.7 ps
     - none
   * - Hold slack, func, SS / TT / FF
     - +14.8 / +10.9 / +1.6 ps
     - +17.4 / +9.6 / +1.1 ps
   * - Setup slack, shift, SS
     - +5,407 ps
     - +5,408 ps
   * - Pins over the slew limit, worst slew
     - 16, 380.8 ps
     - none, 305.3 ps
   * - Clock latency, skew, port skew
     - 263 ps, 39.7 ps, 25.2 ps
     - 264 ps, 39.5 ps, 25.0 ps
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0 (11,398 markers in the stock rules)
   * - Static IR drop, VSS
     - 0.27% (1.91 mV)
     - 0.27% (1.92 mV)
   * - Power at the workload
     - 5.58 mW
     - 5.60 mW
   * - Cells placed, wire length
     - 19,123, 380,193 um
     - 19,128, 380,252 um

The flow's own extraction, which the ECO reads, put the worst output at
-3.0 ps and the other two above zero, while sign-off reads -5.9 ps. Sign-off
gives the vias a resistance that the technology LEF leaves out, and the gap
is wider than the 0.7 ps seen on switch-route-3, so the second round's 2 ps
margin did not cover it. The second round found no threshold swap, because
every cell on the worst path is already SLVT, and repair leaves the clock
buffers alone. The remaining paths need a larger register
(``g_bank[1].bank_flit_q[97]`` is ``SDFHx2``), which moves a clock pin, or
output registers placed at their pins, which is a change of the placement
stage.

The lock check was not applicable in this worktree, which had no copy of
the locked limits beside it, and the DRC deck again ran on 36 of the die's
112 windows.

Verdict after the pending list was brought up to date (switch-signoff-3)
-----------------------------------------------------------------------

switch-signoff-2 still failed electrical because its pending row had nothing
left under it. With that row removed, switch-signoff-3 repeated the run on
the same database and GDS and ended SIGNOFF OPEN with 26 checks passed and
slack open on its listed row (-5.9 ps on 3 ``bank_flit`` outputs at SS).

Rebuild on a new machine (switch-route-4, switch-signoff-4)
-----------------------------------------------------------

The build folder was lost with the machine, so the switch was rebuilt from
the committed scripts (``make mbx_switch-views``). Synthesis gave the same
netlist (sha-256 8ac424ee...) also with the arrays mapped first. Routing
took 3,490 s on eight threads, the ECO's first round 3,519 s and its second
94 s, and the flow read -3.0 ps setup and +1.1 ps hold after the final
stage. The four views came out byte for byte equal to those in ``views/``.

``make signoff-mbx_switch`` (``signoff`` 1.6d, ``-j 4``, 1,854 s) ended
SIGNOFF OPEN with 27 checks passed, lock among them, and slack open on its
listed row with the figures of switch-signoff-3: -5.9 ps setup at SS on
three ``bank_flit`` outputs, +1.1 ps hold at FF, 0.27% static drop (1.92 mV),
5.60 mW, 32.4% utilization, 0 router and 0 DRC violations.

Second rebuild (switch-signoff-5)
---------------------------------

The switch was rebuilt once more from the committed scripts on a new build
folder, and its four views again came out byte for byte equal to those in
``views/``. ``signoff run signoff/mbx_switch.toml -j 4`` then ended SIGNOFF
OPEN with 27 checks passed and slack open on its listed row, with the
figures of switch-signoff-4 (-5.854 ps setup, +1.063 ps hold, 5.60 mW). The
run is kept in the build folder so that the top's levels check finds it.

Third rebuild (switch-route-5, switch-signoff-6)
------------------------------------------------

On the next new machine the switch was rebuilt from synthesis beside the top
(routing 3,496 s on eight threads, 13.6 GB; first ECO round 3,455 s), and
its four views were again byte for byte equal to those in ``views/``.
``signoff run signoff/mbx_switch.toml -j 2 --record`` ended SIGNOFF OPEN
after 2,911 s with 26 checks passed and slack open on its listed row, with
the figures of switch-signoff-5 (-5.854 ps setup on 3 of 716 output
endpoints, +1.063 ps hold, 5.60 mW). The mutants check passed with the
survivors 25, 29 and 93 named in the function record. The record check now
reads N/A, as the run writes the figures rather than comparing them.

Grant budget (switch-route-6, switch-signoff-7)
-----------------------------------------------

The grant's output delay had been set to 580 ps, the top's wires and the
lane side only, where every other port delay is the period less the switch's
own share. By the plan's rule the grant leaves 1,176 - 500 = 676 ps outside
the switch, which the SDC and the sign-off configuration now give
``in_ready``. The configuration's ``*`` outputs read 0.976 ns as in the SDC,
and the decoded credits have their own entry at 0.926 ns.

The switch was rebuilt from synthesis with that SDC beside the bank and the
top (routing 3,260 s on eight threads, 16.1 GB, slower than switch-route-5's
1,855 s with all three levels routing at once). After the tree the grant read
+0.2 ps on the placement estimate, and the ECO stage ended at +0.7 ps setup
and +3.2 ps hold on its own extraction. The views' LEF came out byte for byte
equal to the committed one, and the three Liberty views changed.

``signoff run signoff/mbx_switch.toml -j 4 --record`` (switch-signoff-7)
ended SIGNOFF FAIL with 25 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - switch-signoff-6 (grant at 580 ps)
     - switch-signoff-7 (grant at 676 ps)
   * - setup at SS
     - -5.9 ps (3 ``bank_flit`` outputs)
     - +1.1 ps (``bank_flit[15]``)
   * - grant ``in_ready`` at SS
     - met
     - +2.9 ps (``in_ready[15]``)
   * - hold at FF
     - +1.1 ps
     - +3.0 ps
   * - clock pin slew at TT
     - met
     - 65.3 ps at ``g_input[0].flit_q[85]``, 2 of 3,260 pins over 60 ps
   * - power
     - 5.60 mW
     - 5.60 mW

Slack failed only because the pending row ``mbx_switch:slack`` had nothing
left under it, so the row is removed::

    FAIL  slack        30 of 31 items passed, 510 s
            fail pending/*: nothing fails under the pending row mbx_switch:slack: remove the row
    FAIL  clocks       8 of 10 items passed, 1039 s
            fail slew/func/TT: 65.288 ps (at most 60), g_input[0].flit_q[85]$_DFF_P_/CLK; 2 of 3260 pins over

The two slow clock pins belong to input registers of lane 0 at x 29.7 um,
88 um from their leaf buffer ``clkbuf_4_4__f_g_input[0].gated_clk`` (x 118.0
um), whose other five sinks see 21 to 31 ps. The driver's own edge is 21.4 ps,
so the wire alone makes the slow edge, and no larger driver mends it.

Slow clock pins (switch-eco-4 to switch-eco-6, switch-signoff-8)
----------------------------------------------------------------

The ECO stage first gave each register clock pin over 60 ps at SS a
BUFx4 of its own beside it (switch-eco-4, 2 buffers). The hold repair that
follows saw the new clock nets only as an estimate, and once routed and
extracted the two registers' clocks came later than it assumed: -5.9 ps of
hold at ``g_input[0].flit_q[85]/D``. A 10 ps hold margin for the round
(switch-eco-5, 85 cells, 1,751 s) left them at -6.4 ps, so it was reverted.

The ECO stage now moves such a pin to the nearest leaf of its own tree, whose
latency the tree builder balanced with the old leaf's, and keeps the buffer
only where no leaf is nearer (``flow/clock_slew.tcl``). Both registers moved
from ``clknet_4_4__leaf_g_input[0].gated_clk`` (driver at x 118.0 um) to
``clknet_4_8__leaf_g_input[0].gated_clk`` (x 86.3 um), with 6 cells added
and 24 nets routed again (switch-eco-6: +0.6 ps setup, +3.3 ps hold on its
own extraction). The views' LEF is again byte for byte the committed one.

``signoff run signoff/mbx_switch.toml -j 8 --record`` (switch-signoff-8)
ended SIGNOFF PASS with 27 checks passed, in 702 s::

    PASS  slack        30 of 30 items passed, 77 s
    PASS  clocks       10 of 10 items passed, 697 s
    SIGNOFF PASS mbx_switch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - Figure
     - switch-signoff-7
     - switch-signoff-8
   * - setup at SS
     - +1.1 ps
     - +0.9 ps (``g_credit[2].credit_valid_q``)
   * - hold at FF
     - +3.0 ps
     - +3.8 ps
   * - clock pin slew at TT
     - 65.3 ps, 2 pins over 60 ps
     - met
   * - IR drop, VDD / VSS
     - \-
     - 0.22% / 0.27%
   * - power
     - 5.60 mW
     - 5.59 mW

The grant is not among the five worst setup endpoints at SS (the flow's
final report reads +4.9 ps at ``in_ready[11]``). Utilization stays 32.3% of
the core (3,050.9 of 9,442.9 um2), the listed floorplan miss. The mutants
check passed with the survivors 25, 29 and 93 of the function record.

Rebuild on a new machine (switch-route-7, switch-eco-7, switch-signoff-9)
-------------------------------------------------------------------------

The switch was rebuilt from synthesis beside the bank and the top. Routing
took 2,195 s on eight threads (16.0 GB), the ECO stage's first round
2,542 s and its second 63 s, and the final stage read +0.6 ps setup and
+3.3 ps hold, as switch-eco-6. ``make mbx_switch-views`` wrote four views
byte for byte equal to those in ``views/``.
``signoff run signoff/mbx_switch.toml -j 3 --record`` ended in about
2,060 s with::

    SIGNOFF PASS mbx_switch: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record

with the figures of switch-signoff-8 (+0.9 ps setup at SS, +3.8 ps hold at
FF, IR drop 0.27%, 5.59 mW), and ``runs/signoff.csv`` unchanged. The run
stays in ``build/signoff/mbx_switch`` for the top's levels check.
