Partition clock trees and routing (bank-route-1 to -6, switch-route-1 to -3)
===========================================================================

The scripts are ``flow/cts.tcl`` and ``flow/route.tcl``, and the stages are
described in the flow document, section Clock tree, routing and final stages.
Slack is given with the flow's constraints at the slow and the fast corner.

First runs on the earlier databases
-----------------------------------

switch-route-1 and bank-route-1 started from switch-place-7 and bank-place-4,
in a scratch build. Their figures are in the flow document's table of
back-end results. Both were stopped in detailed routing at 02:22, the switch
after its second pass with 2,847 violations, the bank in its first pass at 80%
with 9,643. They showed three faults of the scripts and constraints:

* The bank's setup after repair on global route parasitics was -66.6 ps, on
  the ``scan_en`` tree into the ``SE`` pins. The flow timed ``scan_en`` at the
  functional period from an input delay of 0, although sign-off holds it
  constant in func mode and gives it 6 ns in shift mode, so repair built
  chains of ``BUFx24`` for a static signal. The partitions' constraints now
  give it five periods in the flow alone (commit e142431).
* The bank missed hold by 7.0 ps at the fast corner on ``in_flit_q`` bits.
  These registers sit behind the input clock gate and are clocked up to 40 ps
  after the mean arrival that the input budgets count from. Their port delay
  cell also feeds the receiver decode, and with 50 to 70 ps of setup slack
  the tree stage's mend (a delay cell at the data pin above 80 ps) passed
  them over. The tree stage and the route stage now give such a pin the
  smallest delay cell (commits d5695dd and 33efd59).
* The spare clusters named each tie cell and its net alike, which a Verilog
  reader refuses. The net is now ``<cluster>_tie_low`` (commit 27a6928).

Runs on the new bank RTL
------------------------

bank-place-5 placed the bank with the word-0 rule of review finding M1
(43,666 cells after synthesis, 409 more than before) at +0.8 ps. bank-cts-1
built its tree in 872 s and ended at -9.3 ps setup and -2.0 ps hold, with 13
data pins mended.

bank-route-2 failed in legalization after repair on global route
parasitics::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire11947
    [INFO DPL-0035]  wire11949
    [INFO DPL-0035]  wire11950
    [ERROR DPL-0036] Detailed placement failed.

The three repeaters of ``repair_design`` stood among locked cells beside a
macro with no free site within reach. The route stage now legalizes again
with every cell free when the locked legalization fails. bank-route-3 took
that path and went on. Its global route needed 16 extra iterations to clear
overflow, with 24.1% of the M2 to M6 tracks used and 592,635 um of wire.
Repair took setup from -118.6 ps to -12.4 ps, at the
enable of the input clock gate, and hold to -0.9 ps, with 4 data pins
mended. Detailed routing was still in its first pass when this record was
written, at about 45 minutes a pass with 18 GB.

switch-cts-1 ended at +0.1 ps setup and +1.3 ps hold. switch-route-2 used
49.1% of the tracks at global route with no overflow and 422,739 um of wire,
and repair left -3.0 ps setup and +2.3 ps hold. Its detailed routing took
seven passes of up to 45 minutes, about two hours at four threads, most of
the violations being end-of-line keep-out and spacing on M2 and M3 at the
crossbar's cell pins:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 11,850
     - 2,745
     - 2,105
     - 80
     - 1
     - 1
     - 0

check_antennas found nothing, and no net was left unrouted. The stage then
stopped before it wrote the database::

    Error: route.tcl, 101 wrong # args: should be "at_mean_arrival clock"

OpenROAD reads a script as it runs it, and flow/route.tcl had been edited
(commit 33efd59) while this run was in detailed routing, so the run went on
with lines of the new file at the old offset. The result was lost. Scripts
of a running stage are now left alone until it ends. bank-route-3 was
stopped in its first detailed pass, at 7,083 violations, to give the cores to
switch-route-3, which repeats the switch's stage on eight threads.

switch-route-3 repeated the stage on eight threads. Its first detailed pass
took 13.5 minutes against 29 on four, and its seven passes gave the same
counts as switch-route-2, down to 0 violations, in 4,940 s for the whole
stage. The final stage then placed fill, extracted and wrote the GDS in
127 s, and the three views took 42 to 50 s each. With sign-off's func
constraints and the extracted parasitics the switch ends at -8.8 ps setup
(TNS -219.0 ps) at the slow corner and +1.6 ps hold at the fast corner, with
19,123 standard cells (SLVT 2.8%) and 3,057 um2 of cells, 32% of the core.
The worst path runs from a bank output register into ``bank_flit[250]``,
whose output budget leaves 200 ps inside the switch. Clock latency at the
registers is 229.7 to 309.8 ps at the slow corner.

.. image:: mbx_switch_final.png

bank-route-4 started the bank's stage on eight threads beside it and was
stopped in its first detailed pass, so that the switch could finish first.
Its global route and repair repeated bank-route-3's figures.

bank-route-5 restarted the bank's stage on eight threads once the switch was
routed, with the same global route and repair figures. It was in its first
detailed pass when the session ended, and the run was lost with it.

bank-route-6 repeated the stage on eight threads from bank-cts-1, on its own
cores beside the top's runs. Global route and repair gave the figures of
bank-route-3 again (-12.4 ps setup and -0.9 ps hold on global route
parasitics). Detailed routing took seven passes, with 20,122, 2,885, 2,264,
113, 12, 6 and 0 violations, and the stage ended after 9,562 s (2.7 hours,
25.2 GB at its peak) with no unrouted net, no routing violation and no
antenna violation. The final stage (bank-final-6, 258 s) placed fill,
extracted and wrote the GDS. With the flow's constraints and the extracted
parasitics the bank ends at -5.0 ps setup at the slow corner and -3.6 ps
hold at the fast corner, one endpoint each. Clock latency at the registers
is 236.6 to 357.2 ps at the slow corner. The three final views took 68 to
81 s each, one session a corner.

.. image:: mbx_bank_final.png

The bank after bank-place-5 and the switch after switch-place-7:

.. image:: bank_place_5.png

.. image:: switch_place_7.png
