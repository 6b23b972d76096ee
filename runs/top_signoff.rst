Top-level sign-off (top-signoff-1)
==================================

top-signoff-1 is the first full ``signoff run signoff/taimen_mbx.toml``
(version 1.6d, both modes, eight cores), on top-final-a: the top after its
first routing pass (top-route-c, 19,809 routing violations left), with the
banks of bank-route-7 and the switch of switch-eco-2 as hardened blocks and
the supply points of ``signoff/taimen_mbx.sources.toml``. No row of
``signoff/pending`` named the top when it started, so every miss fails it.
The figures below were read from the run's printed verdicts.

Checks that pass
----------------

lock, size, design, placement, grid, bench (15 runs), coverage, macros,
gatesim (22 runs), parasitics, corners, power and mutants pass. The power
check takes each bank at the 57.91 mW and the switch at the 5.599 mW of its
own run. The mutants check leaves two survivors in the top's own RTL
(``u_apb.copy_clear_sequence[8]`` stuck at 0, and one constant bit of the
credit limit's reset value). antenna is N/A (the kit has no antenna rules),
frozen and rebuilt are N/A.

Checks that fail
----------------

- slack, 18 of 30 items. In ``func``, setup -491.7 ps at SS, -379.8 at TT
  and -305.6 at FF, all on ``u_switch/bank_flit[568]`` into
  ``u_bank3/store_flit[109]`` (559, 325 and 243 of 10,206 endpoints); output
  setup -241.9 ps at SS on ``inj_credit[7]`` (13 of 2,395); hold -18.7 ps
  at SS, -33.1 at TT and -43.4 at FF, into scan inputs of lane flops (36,
  141 and 277 of 17,222). In ``shift``, hold -91.7 ps at SS and -42.1 at
  TT from ``apb_pwdata[0]``, -43.4 at FF. Shift setup passes.
- electrical, 1 of 13 items: 1,744 pins over the 320 ps slew limit at SS
  (worst 2.018 ns at ``wire10611/A``, the repeater of the store bus to
  bank 3 in the west strip), 1,345 at TT and 1,317 at FF; one pin over its
  capacitance limit (``input441/Y``, 92.9 fF against 92.16 fF).
- ir, 0 of 2 items: 3.13% (21.9 mV) on VDD at ``input1864`` on the north
  edge, 3.57% (25.0 mV) on VSS at ``u_bank1``, against the top's 1.0%.
- structure: 7 constant outputs, ``apb_prdata[16]``, ``[21]``, ``[23]``,
  ``[25]``, ``[28]``, ``[29]`` and ``[31]``. Above bit 15 only the constant
  identification and parameter words are read, and these bits are 0 in
  both, so synthesis keeps no flop for them. They go under ``[[allow]]``.
- crossings: 16 bank outputs read as asynchronous sources, ``cons_slot``
  bits 6, 13, 20 and 27 of each bank. They are the top bit of each core's
  7-bit slot field, 0 at 64 slots; the bank ties them, and its timing model
  gives the pins that constant as their function with no clock arc. They
  go under ``[[crossing]]`` as static.
- equiv and rtl: 6 of 3,171 macro inputs differ, the ``scan_in`` pins of
  banks 1 to 3, which the top's scan chains rewire in layout. ``[[inserted]]``
  takes ports only: a probe with ``u_bank*/scan_in*`` in its ``ports``
  stopped with "matches no port of the final netlist". Their row in
  ``signoff/pending`` starts with 'tool:', and the scan shift simulation
  of the chains stands in for them.
- routing, 4 of 43 items: sign-off's own check of the routed database lists
  14,026 lines of violations (``routing/violations.txt``), mostly cut
  spacing on V3 to V5 (575, 348 and 216 under the LEF58 cut spacing table)
  against the supply vias, and spacing and shorts in band N, as the
  router's 19,809 markers of its first pass.
- clocks, 8 of 13 items: port skew 127.1 ps at SS (limit 58.8 ps; 1,424 of
  4,784 port registers over, worst ``gen_lane[8]``'s entry registers at
  958.2 ps against a mean of 831.1 ps), 99.4 ps at TT and 82.5 ps at FF;
  clock slew 134.9 ps at TT (limit 60 ps) at 422 of 7,121 clock pins, the
  lanes' entry registers behind their clock gates.
- constrained, 18 of 19 items: the scan hops between the core and the APB
  clock domains have no bound in ``func``. The false path on setup into
  every ``SI`` pin overrides the ``set_max_delay`` that bounds the other
  crossings (``u_apb/copy_clear_sequence[13]/SI`` and
  ``gen_lane[15]``'s entry registers among them).

exceptions and sdc pass (3 and 23 items).
- lvs, 6 of 7 items: 1,092 shorts traced in the GDS, among them VDD to VSS
  through signal nets and ``inj_data[596]`` to ``net1662``; they are the
  first routing pass's shorts (3,558 short markers in top-route-c). The kit
  has no LVS deck, so the check traces metal and vias to the cells' pins;
  the banks and the switch are traced to their pins only.

The ``[[allow]]`` entry for the seven constant bits of ``apb_prdata`` and
the static ``[[crossing]]`` entry for the banks' tied slot bits were added
to ``signoff/taimen_mbx.toml`` after the run. A run of those two checks
alone on the same database (``--only structure,crossings``) then passed
both: 7 listed constant outputs, 7 of 7 crossing items.

Not ended
---------

drc, levels, goals, faults and record had not ended when the session
closed, about 2 hours 10 minutes into the run (drc in eight KLayout
processes on the merged GDS), so the run has no verdict and none of those
checks counts as passed. The partitions' own runs are SIGNOFF OPEN, which
leaves the top's levels check open in any case.

Second full run (top-signoff-2)
-------------------------------

top-signoff-2 is a full ``signoff run signoff/taimen_mbx.toml -j 8 --record``
(version 1.6d, both modes) on top-final-b: the entry gates aligned in the
tree stage (top-cts-n), M8 and M9 straps of 2 um every 5.4 um, bumps as
12 um pads on their M9 strap (``signoff/taimen_mbx.sources.toml``), the
scan cut kept within each clock, and the router's first pass alone
(top-route-d). It ran to its verdict in 85 minutes, 72 of them in drc::

    SIGNOFF FAIL taimen_mbx (not signed off): 20 passed; failed: drc, levels;
    open: equiv, rtl, routing, ir, lvs, slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, record

lock, size, placement, structure, crossings, design, grid, coverage,
bench (15 runs), gatesim (22 runs), power (35.6 mW), macros, parasitics,
corners, exceptions, constrained, sdc, mutants, goals and faults pass.
``constrained`` now passes all 19 items: the scan hops between the core and
the APB block are bounded by the crossings' maximum delay. The mutants
check names a third survivor, the test clock inverted at pin ``A1`` of the
APB clock mux, which only a shift-mode run of the APB block could show; the
bench has no such run.

.. list-table::
   :header-rows: 1

   * - Item
     - top-signoff-1
     - top-signoff-2
   * - func setup at SS / TT / FF (ps)
     - -491.7 / -379.8 / -305.6
     - -356.9 / -268.7 / -207.1
   * - output setup at SS (ps)
     - -241.9
     - -53.5
   * - func hold at SS / TT / FF (ps)
     - -18.7 / -33.1 / -43.4
     - -33.7 / -37.2 / -50.5
   * - shift hold at SS (ps)
     - -91.7
     - -91.0
   * - slew pins over at SS
     - 1,744
     - 1,798
   * - IR drop VDD / VSS
     - 3.13% / 3.57%
     - 1.78% / 1.12%
   * - port skew at SS (ps)
     - 127.1 (1,424 registers over)
     - 99.4 (1,006 over)
   * - clock slew at TT (ps)
     - 134.9 (422 pins)
     - 70.4 (15 pins)
   * - routing lines
     - 14,026
     - 13,695
   * - LVS shorts
     - 1,092
     - 1,033
   * - drc
     - not ended
     - 78,691 markers in 19 rules

The worst setup paths are the injection inputs of lanes 4, 5 and 0, whose
ports stand up to 590 um away (runs/top_route.rst, top-gr-l). The worst
slew pin, ``wire10462/A`` at 2.828 ns, is a repeater in the south strip
driven from the east end of band N, 543 um around the notch: the repair
moved both repeaters of that net out of the notch to its nearest edges,
and only nets that end within the banks' width go to the channel. The VDD
drop peaks at ``wire10686`` in the west strip beside the top of bank 3 and
the VSS drop at ``input2013`` on the north edge, 42 um from the last row of
VSS bumps.

drc found 76,289 of its 78,691 markers in one rule, V6.S.1-2-3: the V6 cuts
of the supply via stacks from the M2 rails to the M7 straps, which pdngen
sets 34 nm apart (61,605 of them in band N, the rest in the strips). The
connection of M2 to M7 needs a cut pitch for V6, as the M6 to M7
connection over the partitions has. The other 2,402 are the first routing
pass's spacing, bend and cut markers around band N. The deck ran on 599 of
the die's 2,993 windows.

levels fails because the partitions' own runs (bank-signoff-3,
switch-signoff-4) were made in an earlier build folder, and their reports
are not beside this GDS. Both end SIGNOFF OPEN, which would leave the top
open in any case. drc and levels had no pending row when the run started,
so the verdict is FAIL; both now have one.

A probe of the ``[[inserted]]`` table with ``u_bank*/scan_in*`` among its
ports (``--only equiv``) stopped again with "u_bank*/scan_in* matches no
port of the final netlist", so the equiv and rtl rows keep their 'tool:'
reason.

After the run the connection from the M2 rails to the M7 straps was given a
cut pitch of 78 nm (``flow/taimen_mbx/pdn.tcl``). A probe of the supply
stage on top-final-b's floorplan then measured the stack's cuts at 46 nm
apart on V6 (was 34), 54 nm on V4 (was 34) and 60 nm on V3 and V2 (were 34
and 18), with 7 cuts in each array instead of 8 to 15. No placement,
routing or sign-off has run on that grid yet.

The VSS bumps were then moved 16.2 um down and left in the final stage, so
that their last row lies 31.8 um from the north edge rather than 42.6 um. A
probe of the ir check alone on top-final-b with those points (ir-probe-2,
``--only ir``, 1,075 VSS points) read 1.10% (7.67 mV) on VSS, at the same
input buffer on the north edge, against 1.12%, and 1.78% on VDD as before.
The drop there is mostly local to the north strip's rails and stacks, not
the distance to the bumps.

Once bank-signoff-4 and switch-signoff-5 had run in the same build folder, a
run of the levels check alone (levels-probe-1, ``--only levels``) read both
partitions as OPEN, as their verdicts say, so the check stays open on its
listed row rather than failing.

Full run on the converged route (top-signoff-3)
-----------------------------------------------

``signoff run -j 4`` on top-final-c, the final stage of top-route-e, whose
router passes ran in one session to 26 markers on the global route of
top-gr-m. The configuration was a copy of ``signoff/taimen_mbx.toml`` whose
files point at that database and at its own supply points (the VSS bumps
of the current final stage), run from commit 4a9f0b2. It ended SIGNOFF FAIL
after 2 h 14 min: 20 checks pass; record fails; equiv, rtl, routing, ir,
drc, lvs, slack, clocks, electrical and levels are open on their rows.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Check
     - top-signoff-2 (first pass only)
     - top-signoff-3 (all passes)
   * - drc
     - 78,691 markers in 19 rules, 76,289 V6.S.1-2-3
     - 10 markers, all M6.AUX.3 (M6 may not bend) at x 21.17
   * - routing
     - 13,695 lines, 40 of 44 items failing
     - 26 router markers, 9 shorts, 5 of 9 items failing
   * - lvs
     - 1,033 shorts
     - 1 short group: VDD to VSS through net10238 and net10240
   * - func setup SS / TT / FF
     - -356.9 / -268.7 / -207.1 ps
     - -377.2 / -291.1 / -230.8 ps (430 of 10,220 endpoints at SS)
   * - output setup SS
     - -53.5 ps
     - -76.0 ps on ``inj_credit[18]`` (7 endpoints)
   * - func hold SS / TT / FF
     - -33.7 / -37.2 / -50.5 ps
     - -54.1 / -76.0 / -89.2 ps, lane entry registers into ``u_switch/in_flit``
   * - shift hold SS
     - -91.0 ps
     - -101.6 ps from ``apb_pwdata[4]``
   * - slew pins SS / TT / FF
     - 1,798 / 1,390 / 1,340
     - 1,790 / 1,383 / 1,340, worst 3.194 ns at ``wire10462/A``
   * - port skew SS
     - 99.4 ps
     - 87.6 ps (671 of 4,784 port registers)
   * - clock slew TT
     - 70.4 ps at 15 pins
     - 67.4 ps at 4 pins
   * - IR VDD / VSS
     - 1.78% / 1.12%
     - 1.91% at ``wire10668`` (west strip) / 2.42% at ``u_bank1``

The supply stacks' 78 nm cut pitch removed every V6.S.1-2-3 marker. Every
remaining marker of drc, routing and lvs lies on a bank's free edge, where
a signal wire on M6 bends beside or onto the bank's supply pins (x 21.17 on
banks 2 and 3, x 212.5 and 216.4 on banks 1 and 0). The global route stage
now blocks those edges (top-gr-r), and its route (top-route-f) was still
running when this record was written.

Setup and hold are worse than on the first pass alone (the final stage read
-377.2 / -89.2 ps against -354.2 / -50.5 ps in top-final-b), and no stage
after the router repairs them yet; the cause in the wires has not been
traced. Hold misses now sit on the lanes' entry registers into the switch's
``in_flit`` pins at TT and FF. The VSS drop rose from 1.12% to 2.42%, inside bank 1's
area (see top-signoff-4p below for the cause).

record fails on ``power_mw``: 272.88 mW against the recorded 35.60 mW. With
the partitions' runs now beside the GDS, the power check counts each bank at
the 57.91 mW of its own run and the switch at 5.60 mW, and the top's own
cells at about the same 35.7 mW as before. The figure is recorded with the
next full run on the committed flow. The mutants check passed, with
survivors 8 and 12 only (function-4).

Sign-off probe on the committed flow (top-signoff-4p)
-----------------------------------------------------

``signoff run -j 8 --only placement,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical``
on top-final-d (the route top-route-f on the blocked edges), with the
committed configuration and supply points. It is a partial run: drc, the
bench, equivalence and the other checks did not run on this database.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - top-signoff-3 (top-final-c)
     - top-signoff-4p (top-final-d)
   * - func setup SS / TT / FF
     - -377.2 / -291.1 / -230.8 ps
     - -189.5 / -92.7 / -33.5 ps
   * - setup endpoints missing at SS, total
     - 430, 59.4 ns
     - 184, 7.3 ns
   * - output setup SS
     - -76.0 ps
     - -85.7 ps on ``inj_credit[22]``
   * - func hold SS / TT / FF
     - -54.1 / -76.0 / -89.2 ps
     - -17.9 / -43.5 / -58.1 ps
   * - shift hold SS
     - -101.6 ps
     - -68.0 ps from ``apb_pwdata[0]``
   * - slew pins SS, worst
     - 1,790, 3.194 ns
     - 1,657, 1.568 ns at ``wire10462/A``
   * - IR VDD / VSS
     - 1.91% / 2.42%
     - 1.74% / 2.41% at ``u_bank0``

The worst setup path is now the injection of lane 15 up the west strip, and
at TT and FF only the crossings of lane 4 remain. The VSS drop reads 2.41%
here with the committed supply points of top-signoff-2, which read 1.12%
then, so the bump move is not its cause. Both runs of this session are the
first with the partitions' own runs beside the GDS, whose power the power
check now counts (272.9 mW against 35.6 mW). The drop check counts them too:
the analysis script that the ir check wrote for this run gives each bank
57.91 mW and the switch 5.60 mW as instance power. The top's grid therefore
carries 272 mW where top-signoff-2 loaded it with 35.6 mW, and it is too weak
for that current.

On this route lvs finds 3 short groups (VDD and VSS each through three
signal nets, and net1540 to net1541), and routing fails 14 of 18 items,
most of them shorts on M2 to M6 between signal wires and ``u_bank2`` or
``u_bank3`` at x 21.2 um, the edge that the stage now blocks: the router
ran wires into the blocked edge where the west strip beside banks 2 and 3
had no room. The clocks check had not ended when this record was written.

Supply grid with the partitions' currents (ir-study-1 to ir-study-9)
--------------------------------------------------------------------

OpenROAD's own grid analysis was run on the top's supply stage database,
with each bank at 57.91 mW, the switch at 5.60 mW and, from ir-study-5 on,
the top's 35.6 mW spread over its cells by area. These are probes of the
flow's tool, not sign-off runs. The analysis loads each partition at one
node, tied to the middle of each of its 34 M6 supply pins, so a bank's
82.7 mA is drawn on one vertical line (x 116.37 um on banks 1 to 3, 311.63 um
on bank 0), and the worst point of each rail is a bank's load node. With the
committed grid and bumps (ir-study-1), VDD dropped 1.43% at ``u_bank1`` and
VSS 2.29% at ``u_bank0``. The drop splits as follows at the worst node:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Node
     - VDD at u_bank1 (mV)
     - VSS at u_bank0 (mV)
   * - M9 near the load line
     - 5.6
     - 6.5
   * - M8 at the nearest strap, mean
     - 5.2
     - 5.9
   * - M7 strap at the pin rows, mean
     - 7.5
     - 7.5
   * - M6 under that strap
     - 8.0
     - 7.8
   * - Load node
     - 10.0
     - 16.0

On VSS the nearest straps stand 5.35 and 5.45 um from bank 0's load line,
so the pin stretches alone take 7.5 mV. More V6 cuts (0.5 mV at most) and
wider straps (M7 is at its widest, 0.544 um) have nothing left to give.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Setting
     - VDD %
     - VSS %
     - M7 tracks taken
   * - ir-study-1, committed grid
     - 1.43
     - 2.29
     - 13.2%
   * - ir-study-2, M7 alternating at 5.4 um
     - 1.64
     - 1.38
     - 26.3%
   * - ir-study-3, M8 1.7 um at 5.4 um
     - 1.09
     - 1.90
     - 13.2%
   * - ir-study-4, M7 as VDD and VSS pairs every 10.8 um
     - 1.41
     - 1.60
     - 12.0%
   * - ir-study-6, studies 3 and 4, top cells loaded
     - 1.49
     - 1.26
     - 12.0%
   * - ir-study-7, M7 pairs every 5.4 um, M8 1.7 um at 5.4 um, VDD bumps
       2.7 um lower
     - 0.92
     - 0.90
     - 24.5%
   * - ir-study-9, study 7 with M9 1.7 um at 5.4 um
     - 0.97
     - 0.88
     - 24.5%

Only ir-study-7 brings both rails under the top's 1.0%, with little margin,
and it takes a quarter of the M7 tracks, the only layer on which the top
crosses the partitions. It has not gone into the flow: over bank 0 the route
already leaves markers where its M7 wires drop onto M6, and no placement or
routing has run on that grid. The figures also rest on the analysis's single load node per
partition; a bank that draws its current along its pins would ask less of
the top's grid, which was not measured. The top cells' load spread by area
does not reproduce the sign-off's VDD worst point in the west strip
(0.2 mV there in ir-study-5). The committed supply points in
``signoff/taimen_mbx.sources.toml`` predate the VSS bump move of the final
stage, and with the moved VSS bumps the committed grid reads 2.31% on VSS
(ir-study-8); the file is written again with the next final stage.

Sign-off of the ECO stage's route (top-signoff-5)
-------------------------------------------------

``signoff run signoff/taimen_mbx.toml -j 10 --record`` ran on top-final-e,
the final stage after the ECO stage's second attempt (top-eco-a2), with the
supply points written again by that final stage (``make publish-sources``)
and the partitions' runs bank-signoff-5 and switch-signoff-6 in the build
folder. Against top-signoff-3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-signoff-3
     - top-signoff-5
   * - func setup, SS / TT / FF (ps)
     - -377.2 / -291.1 / -230.8
     - -150.2 / -56.8 / -3.0
   * - setup endpoints over at SS
     - 430
     - 119
   * - output setup at SS (ps)
     - -76.0
     - -19.3
   * - func hold, SS / FF (ps)
     - -54.1 / -89.2
     - -15.7 / -27.8
   * - shift hold at SS (ps)
     - -101.6
     - -92.9
   * - slew pins over at SS
     - 1,790
     - 1,445
   * - port skew at SS (ps)
     - 87.6
     - 97.5
   * - IR drop, VDD / VSS
     - 1.91% / 2.42%
     - 2.00% / 2.42%
   * - routing markers (router's count)
     - 26
     - 36
   * - lvs short groups
     - 1
     - 1

Lines of the report::

    fail setup/func/SS: -0.15021 ns (at least 0), inj_valid[15] to gen_lane[15].u_lane/inj_ready_q$_SDFF_PN0_/D; 119 of 10220 endpoints miss
    fail hold/func/FF: -0.027763 ns (at least 0), cons_ready[1] to u_bank0/cons_ready[1]; 4 of 17222 endpoints miss
    fail hold/shift/SS: -0.092893 ns (at least 0), apb_pwdata[0] to u_apb/enable_q[0]$_SDFFE_PN1P_/D; 70 of 17261 endpoints miss
    fail slew/func/SS: 1445 pins over; worst wire10868/A 1.446 ns (at most 0.32)
    fail shorts: 1 shorts: VDD to VSS to gen_lane[14].u_lane/net8274 to net10147
    fail drop/VDD: 1.9951 % (at most 1), 14 mV at wire10625 (16.038, 214.65)

The ECO stage's repairs carried through to sign-off: setup at SS is within
2 ps of the flow's -151.8 ps. At TT and FF the worst path is the
injection of lane 4 across bank 1 (``inj_data[551]``). Placement, design, structure, crossings, grid, coverage, bench,
gatesim, macros, power, mutants, parasitics, corners, exceptions,
constrained and sdc pass. The equivalence and RTL checks fail again only on
the six scan_in pins of banks 1 to 3 (their 'tool:' rows). The shorts, the
lvs short group and the slew misses all lie on the west-strip chains
described in ``runs/top_route.rst`` (markers on the west edge of bank 3).
The port skew grew from 87.6 to 97.5 ps, lane 11's entry registers being
clocked 97.5 ps after the mean.
The run, started with ``--record``, went on to its end and rewrote
``runs/signoff.csv`` with the top's figures (setup -0.150214 ns, hold
-0.092893 ns, power 273.004 mW with the partitions, cell area 8,450.19 um2,
wire length 1.87066e6 um). Its report and log lay in the build folder of a
machine that was replaced before they were read, so its verdict, the drc
check's figure (all 599 windows had been checked) and the outcome of the
levels and record checks are not known; the record file is the only part
of it that was kept, and it is committed as written. The drc and levels
rows in ``signoff/pending`` still name earlier runs.

Partial sign-off of the clean route (top-signoff-6p)
----------------------------------------------------

``signoff run signoff/taimen_mbx.toml --only routing,slack,equiv,rtl,lvs``
on top-final-f ended SIGNOFF FAIL only because the routing and lvs checks
found nothing under their pending rows, which were then removed. The other
checks (drc, ir, electrical, clocks, power, bench and the rest) were not run
on this database.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - top-signoff-5
     - top-signoff-6p
   * - setup SS / TT / FF, func (ps)
     - -150.2 / -56.8 / -3.0
     - -86.7 / -9.1 / met
   * - setup endpoints over at SS
     - 119
     - 133
   * - output setup at SS (ps)
     - -19.3
     - -10.3
   * - hold SS / FF, func (ps)
     - -15.7 / -27.8
     - met / met
   * - hold SS / TT / FF, shift (ps)
     - -92.9 / -44.2 / -28.2
     - -107.2 / -55.5 / -23.3
   * - routing, lvs
     - 13 shorts, 1 short group
     - pass, pass

Lines of the report::

    fail setup/func/SS: -0.086701 ns (at least 0), inj_data[599] to gen_lane[4].u_lane/g_entry[0].store_q[102]$_DFF_P_/D; 133 of 10220 endpoints miss
    fail output_setup/func/SS: -0.010299 ns (at least 0), gen_lane[15].u_lane/inj_ready_q$_SDFF_PN0_/QN to inj_ready[15]; 1 of 2395 endpoints miss
    fail hold/shift/SS: -0.10722 ns (at least 0), apb_pwdata[0] to u_apb/enable_q[0]$_SDFFE_PN1P_/D; 70 of 17261 endpoints miss

The equivalence and RTL checks, retried on the new netlist, fail again only
on the six scan_in pins of banks 1 to 3, with the same message ('tool:'
rows). The lvs check traced the GDS's metal to the cells' pins, as the kit
has no LVS deck, and did not look inside the partitions.

Partition scan inputs on their RTL nets
---------------------------------------

The six scan_in pins of banks 1 to 3 that equiv and rtl found off their RTL
nets in every run above were moved there by the top's own scan stitching,
which put the top's segment at the head of chains 1 to 3 and 5 to 7. That
was the project's choice, not a fault of the command, so the two 'tool:'
rows were wrong. The segments now follow the last partition scan_out of each
chain (``flow/taimen_mbx/scan.tcl``), every partition input keeps its RTL
net, and both rows are removed. No sign-off has run on a top built that way
yet (top-eco-c stopped), so equiv and rtl at the top are unchecked on the
current netlist.

Sign-off of the current RTL (top-signoff-7)
-------------------------------------------

``signoff run signoff/taimen_mbx.toml -j 12 --record`` ran on top-final-g,
the final stage of top-route-l on the routed database without the ECO stage,
with the partitions' final GDS of bank-route-10 and switch-eco-7 and the
views in ``views/`` (byte for byte those of the rebuild), beside the
project's own checks. With the scan segments at the chain tails every
partition input keeps its RTL net, and both checks now pass on the whole
netlist::

    PASS  equiv        6 of 6 items passed, 123 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  rtl          6 of 6 items passed, 398 s

Lock, size, placement, design, structure, crossings (7 items), grid, bench
(16 items), coverage, gate simulation (24 items), macros, power,
parasitics, corners, mutants, exceptions, constraints and sdc passed as
well. What failed, against top-signoff-6p on the earlier RTL and layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-6p (top-final-f, after the ECO stage)
     - top-signoff-7 (top-final-g, no ECO stage)
   * - setup SS / TT / FF, func (ps)
     - -86.7 / -9.1 / met
     - -512.8 / -376.4 / -292.4
   * - setup endpoints over at SS
     - 133
     - 486
   * - output setup at SS (ps)
     - -10.3
     - -192.3 (``inj_credit[59]``, 11 outputs)
   * - hold SS / FF, func (ps)
     - met / met
     - -33.8 / -78.5
   * - output hold at FF (ps)
     - met
     - -42.5 (``cons_data[1546]``, 181 outputs)
   * - slew pins over at SS
     - 1,445
     - 2,015
   * - clock pin slew at TT
     - 64.7 ps at 6 pins
     - 122.4 ps at 119 pins
   * - IR drop VDD / VSS
     - 2.00% / 2.42%
     - 1.53% / 2.42%
   * - routing, lvs
     - pass, pass
     - 53 router markers, 1 short group

Lines of the report::

    fail setup/func/SS: -0.51281 ns (at least 0), inj_data[1946] to gen_lane[15].u_lane/g_entry[0].store_q[41]$_DFF_P_/D; 486 of 10220 endpoints miss, by 45.51 ns in all
    fail output_setup/func/SS: -0.19229 ns (at least 0), gen_lane[14].u_lane/inj_credit_q[3]$_SDFF_PN0_/QN to inj_credit[59]; 11 of 2395 endpoints miss, by 0.7331 ns in all
    fail hold/func/FF: -0.078479 ns (at least 0), cons_ready[1] to u_bank0/cons_ready[1]; 141 of 17222 endpoints miss, by 0.9972 ns in all
    fail output_hold/func/FF: -0.042458 ns (at least 0), u_bank3/cons_data[10] to cons_data[1546]; 181 of 2395 endpoints miss, by 4.867 ns in all
    fail hold/shift/FF: -0.09768 ns (at least 0), u_apb/pslverr$_DFF_P_/QN to gen_lane[14].u_lane/g_entry[0].store_q[128]$_DFF_P_/SI; 164 of 17261 endpoints miss, by 1.333 ns in all
    fail output_hold/shift/FF: -0.07751 ns (at least 0), u_apb/prdata[0]$_SDFFCE_PN0P_/QN to apb_prdata[0]; 193 of 2403 endpoints miss, by 5.944 ns in all
    fail rules/Short/M6: 46 in .../routing/violations.txt: VDD and net10313 at 21.197 205.008 um, VDD and net10332 at 22.413 238.352 um, ...
    fail shorts: 1 shorts: VDD to VSS to net10313 to net10332

The slack, slew, clock slew and boundary misses are those that the ECO
stage is for (branch balance, channel repeaters, sizing, driver upsizing
and hold repair, top-eco-d), and the routing and lvs failures are the
router's 53 markers at bank 2's west edge, whose nets the ECO stage routes
again. The shift-mode hold misses are scan hops out of the APB block, which
the tree stage's shift repair had met before routing. The deck ran on 599
of the die's 2,993 windows (4,413 s) and found nothing outside the stock
blocks' rules, so drc failed only because the pending row of top-signoff-3
(M6.AUX.3) no longer had anything under it; that row is removed. The levels
check read bank-signoff-7 as OPEN. The run ended::

    SIGNOFF FAIL taimen_mbx (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, record

Routing and lvs were not in ``signoff/pending`` for this run, which made
the verdict FAIL; both now have rows there with these figures, and the
slack row carries the shift-mode misses.

top-signoff-8: the top from an empty build folder
-------------------------------------------------

``signoff run signoff/taimen_mbx.toml -j 12``, without ``--record`` as
``make signoff`` runs it, on top-final-i: the top rebuilt from an empty build
folder at commit 17b119b (top-route-m, ``runs/top_route.rst``), with the
rebuilt partitions of bank-signoff-8 and switch-signoff-10. Every figure of
top-signoff-7 came back: setup -512.8 ps at SS, hold -78.5 ps at FF, 2,015
slew pins at SS, IR drop 1.53% / 2.42%, clock slew 122.4 ps at 119 pins, the
53 router markers and the one VDD-VSS short, each on its listed row. The
deck ran on the same 599 windows in 4,954 s and found no marker outside the
stock blocks' rules, so neither M6.AUX.3 nor V6.S.1-2-3 appeared. The record
check passed all 19 items::

    figures: ... synth_cells=26207 ... wire_length_um=1.885e+06 power_mw=273.53 period_ns=1.176 setup_slack_ns=-0.51281 hold_slack_ns=-0.09768 ...
    PASS  drc          3 of 3 items passed, 4954 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN taimen_mbx (not signed off): 24 passed; open: routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt

The verdict is OPEN: every miss is on a listed row, and none of the top's
checks fails outside them. The top is not signed off.
