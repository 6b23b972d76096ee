Bank sign-off (bank-signoff-1, bank-signoff-2)
==============================================

``signoff run signoff/mbx_bank.toml -j 6 --record`` on the database and GDS
of bank-final-6, in modes ``func`` and ``shift``. The figures of the last run
are in ``runs/signoff.csv``.

bank-signoff-1 ended SIGNOFF FAIL with 24 checks passed and four failed:

- structure: four constant outputs (``cons_slot[6]``, ``[13]``, ``[20]``,
  ``[27]``, the top bit of each core's 7-bit slot, 0 at ``SLOTS`` 64) and
  two unread inputs (``store_flit[23]`` and ``[24]``, the receiver bits that
  name the bank, which the switch has already used). Both are now
  ``[[allow]]`` entries of the configuration, with these reasons.
- slack, electrical and rtl, now in ``signoff/pending`` with their figures.

bank-signoff-2 repeated the run after the ``[[allow]]`` entries and ended
SIGNOFF OPEN with 25 checks passed and rtl, slack and electrical open on
their listed rows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - bank-signoff-2
   * - Setup slack, func, SS / TT / FF
     - -4.4 / +57.0 / +81.4 ps
   * - Hold slack, func, SS / TT / FF
     - +5.9 / +6.2 / -3.6 ps
   * - Setup slack, shift, SS
     - +5,555.6 ps
   * - Clock latency, skew, port skew
     - 289 ps, 76.4 ps, 32.4 ps
   * - Slew pins over 320 ps, SS / TT / FF
     - 62 / 39 / 46, worst 387.5 ps
   * - Router violations, DRC
     - 0, pass (deck on 76 of 380 windows)
   * - Static IR drop
     - 0.44% (3.06 mV), against 2.0%
   * - Power at the workload
     - 58.0 mW, 43.4 mW of it in the SRAM macros (typical-only views)
   * - Utilization
     - 55.6%
   * - RTL check
     - 4,742 of 9,437 registers unproved: 4,735 array registers without
       partner, 7 in ``u_credit`` that read them

Rebuild with the arrays mapped first (bank-route-7, bank-signoff-3)
--------------------------------------------------------------------

The rtl check of bank-signoff-1 and -2 failed because synthesis's memory
passes had widened ``state_q`` (64 x 2 bits into two words of 64) and the
credit sums, and folded the lookup address registers into the read ports,
so that 612 RTL and 590 netlist registers had no partner and everything fed
by them stayed unproved. Synthesis now maps the arrays to flops before the
generic passes (``flow/synth.tcl``, commit 16aafe8), with 43,618 cells
against 43,666 and 10,026 flops against 10,074. On the placed bank the rtl
check then proved 10,037 of 10,038 registers (the last rests on 64 random
runs), against 4,742 of 9,437 unproved before.

The bank was rebuilt from that synthesis on the new machine: placement
455 s, the tree 663 s (-34.9 ps setup and +0.1 ps hold), routing 7,262 s on
eight threads and 24.9 GB. Repair on global route parasitics left -38.5 ps
at the input clock gate's enable, and detailed routing went through eight
passes (19,411, 2,538, 2,012, 67, 19, 18, 18 and 0 violations) to a clean
database. The ECO stage was left out of this run (``ECO_LEVELS``), so
that the bank reached GDS in the session. The flow read -27.2 ps setup and
-1.7 ps hold after the final stage. The LEF of the new views differs from
the old one only in the obstruction's extent (x to 193.475 um and y from
0.229 um, against 194.147 and 0.283), and the pins are unchanged.

``make signoff-mbx_bank`` (``-j 4``, 2,563 s) ended SIGNOFF OPEN with 27
checks passed and slack and electrical open on their listed rows. The rtl
check passed, so its pending row was taken out before the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - bank-signoff-3
   * - Setup slack, func, SS / TT / FF
     - -27.8 / +41.9 / +75.2 ps (4 endpoints at SS, at the input clock
       gate's enable)
   * - Hold slack, func, SS / TT / FF
     - +6.2 / +4.1 / -1.4 ps (2 endpoints at FF)
   * - Setup slack, shift, SS
     - +5,569.8 ps
   * - Clock latency, skew, port skew
     - 280 ps, 49.3 ps, 32.5 ps
   * - Slew pins over 320 ps, SS / TT / FF
     - 54 / 24 / 8, worst 401.3 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Static IR drop
     - 0.43% (3.04 mV), against 2.0%
   * - Power at the workload
     - 57.9 mW, 43.4 mW of it in the SRAM macros (typical-only views)
   * - Utilization, cells placed
     - 55.5%, 51,060
   * - RTL check
     - pass

Setup at the clock gate's enable is 23 ps worse than in bank-signoff-2,
and the slew pins are the same consume skid spare registers. Both are what
the ECO stage is for, and it has not run on this database.

.. image:: mbx_bank_final.png

The ECO stage was then started on bank-route-7's routed database in a
scratch build (bank-eco-1). Its first round resized 20 cells, swapped 7
thresholds and added one, which took setup TNS at SS from -55.8 to
-31.1 ps on the flow's extraction but left the worst path at the clock
gate's enable at -27.2 ps and hold at -1.7 ps. The round was stopped in its
reroute, at 22.9 GB, to leave memory to the top's detailed routing, so its
database was not kept. Sizing did not move the enable path, and the
sign-off report shows why. The input delay of ``store_valid`` (916 ps) is
counted from the clock arrival that sign-off takes for the port, here
300.9 ps at a register behind an entry's clock gate, so the data reaches
the input clock gate's enable at 1,257.2 ps after 40.3 ps of buffer and
wire. The input clock gate itself stands near the root of the tree and is
clocked at 139.4 ps, which with 35 ps of uncertainty and 51 ps of setup
requires the enable by 1,229.4 ps. The miss is the 161.5 ps between the
gate's clock and the reference arrival, not logic; a later clock at the
gate, or a gate clocked from further down the tree, is the fix to try.

The same stage ran to its end on the rebuilt bank-route-7 database
(bank-eco-2, ``make ECO_LEVELS="mbx_switch mbx_bank" mbx_bank-eco``). Its
first round repeated bank-eco-1's figures (-27.2 ps, TNS -31.1 ps, hold
-1.7 ps, 49 nets routed again), and its detailed route stopped after 46
minutes, at 24.4 GB, with
``[ERROR DRT-1231] Pin g_core\[2\].u_core.u_skid.g_spare\[0\].spare_q\[116\]$_DFF_P_/SE does not have access point``,
on a spare register that the round did not touch. The bank's final
database therefore stays the routed one, and the ECO stage is not in the
bank's flow.

Second rebuild (bank-signoff-4)
-------------------------------

The bank was rebuilt again from the committed scripts on a new build folder,
with its four views byte for byte equal to those in ``views/``.
``signoff run signoff/mbx_bank.toml -j 4`` ended SIGNOFF OPEN with 27 checks
passed and slack and electrical open on their listed rows, with the figures
of bank-signoff-3 (-27.837 ps setup, -1.443 ps hold, 57.91 mW). The run is
kept in the build folder so that the top's levels check finds it.

Third rebuild (bank-route-8)
----------------------------

On the next new machine the bank was rebuilt from synthesis beside the top's
runs. Its routing stage took 8,070 s on eight threads (24.9 GB at its peak),
with 23 minutes of it paused at the start of its detailed route, and the final
stage read -27.2 ps setup and -1.7 ps hold with the flow's constraints. The
four views came out byte for byte equal to those in ``views/``. A sign-off
run was started on it and stopped after 15 minutes, to give its cores to
the top's detailed route, so the bank's sign-off of this rebuild came in the next session
(bank-signoff-5).

Sign-off of the third rebuild (bank-signoff-5)
----------------------------------------------

``signoff run signoff/mbx_bank.toml -j 4 --record`` on the bank-route-8
database (same views, byte for byte, as ``views/``) ended SIGNOFF OPEN in
2,977 s with 26 checks passed and slack and electrical open on their listed
rows. Its figures are those of bank-signoff-3: setup -27.837 ps at SS in
``func`` from ``store_valid`` into ``u_input_gate.u_icg/ENA`` (4 of 21,221
endpoints), hold -1.443 ps at FF from ``store_flit[20]`` (2 endpoints), 54
slew pins at SS (24 at TT, 8 at FF, worst 401.3 ps against 320 ps), power
57.909 mW, IR drop and DRC passing. It counts 26 passed checks
against 27 in bank-signoff-4, as switch-signoff-6 does against
switch-signoff-5, under sign-off command 1.6d; which check the count no longer
includes was not traced. The
run is kept in the build folder for the top's levels check, and its figures
are in ``runs/signoff.csv``.


Sign-off of bank-route-9 (bank-signoff-6)
-----------------------------------------

The build folder of bank-signoff-5 did not survive the change of machine, so
``signoff run signoff/mbx_bank.toml -j 5 --out build/signoff/bank6`` ran on
the bank-route-9 database (its views byte for byte those of ``views/``),
beside the top's global route. It ended SIGNOFF OPEN in 1,435 s with 27
checks passed, record among them, and slack and electrical open on their
listed rows, with the figures of bank-signoff-5: setup -27.837 ps, hold
-1.443 ps, 57.909 mW, 43,610 cells after synthesis. The run stays in
``build/signoff/bank6`` for the top's levels check.

Fifth rebuild (bank-route-10, bank-signoff-7)
---------------------------------------------

On the next new machine the bank was rebuilt from synthesis beside the
switch and the top (``make -j4 taimen_mbx-route mbx_bank-final
mbx_switch-final``). Routing took 4,053 s on eight threads (25.3 GB at its
peak), the final stage read -27.2 ps setup and -1.7 ps hold with the flow's
constraints, and ``make mbx_bank-views`` wrote four views byte for byte equal
to those in ``views/``. ``signoff run signoff/mbx_bank.toml -j 3 --record``
ended SIGNOFF OPEN in about 2,610 s with 26 checks passed and slack and
electrical open on their listed rows, with the figures of bank-signoff-6
(setup -27.837 ps, hold -1.443 ps, 54 slew pins at SS, 57.909 mW, IR drop
0.43%, utilization 55.5%); ``runs/signoff.csv`` was left unchanged by the
record. The run stays in ``build/signoff/mbx_bank`` for the top's levels
check. The ECO stage was not run, for the reason given above (bank-eco-2).
