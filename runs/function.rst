Function checks (function-1)
============================

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 4``
at every level on commit bd98966, in a clean checkout, which is what CI runs.
The partitions are tested where they stand, through the top bench. The lock
check is N/A there because the checkout has no locked limits beside it; in
the project tree it passes (2 of 2).

.. list-table::
   :header-rows: 1

   * - Level
     - design
     - bench
     - coverage
     - mutants
   * - ``mbx_bank``
     - PASS 14/14
     - PASS 14/14
     - PASS 3/3
     - PASS 2/2, 7 survivors
   * - ``mbx_switch``
     - PASS 14/14
     - PASS 14/14
     - PASS 3/3
     - PASS 2/2, 3 survivors
   * - ``taimen_mbx``
     - PASS 14/14
     - PASS 15/15
     - PASS 3/3
     - PASS 2/2, 5 survivors

The workload run prints ``FIGURE stores_per_cycle 4.00`` (the goal is at
least 4.0), and every run checks the store bound (8 cycles measured, 10
allowed) and the credit bound (4 measured, 6 allowed) where nothing contends.

The survivors pass the tool's bars but each still needs a better test or a
written reason. Those of ``mbx_bank``::

    survivor 12: mbx_bank_core.sv:123 '!store_discard' stuck at 1 in the abort of core 0
    survivor 13: mbx_bank_core.sv:184 store_write stuck at 1 for last_macro_q of core 0
    survivor 26: mbx_bank_core.sv:74 state_plane[54] of core 2 stuck at 0
    survivor 97: mbx_bank_core.sv:168 'queued[0] != queued[1]' stuck at 1 in chosen_start of core 3
    survivor 98: mbx_bank_core.sv:214 the free or abort condition of state_q stuck at 0 in core 3
    survivor 99: mbx_bank_core.sv:162 head_valid stuck at 0 in next_read_valid of core 2
    survivor 107: mbx_bank_core.sv:213 store_select[6] stuck at 0 in the abort of core 2

The reasons below are read from the mutants' places and have not been
confirmed by a simulation of each. Survivors 13 and 97 change only the start-bit choice, which moves words
between the two macros of a core without changing what is read, unless the
change costs read cycles; no bench run measures per-receiver throughput with
mixed lengths at full rate, the case the pipeline model found (review finding
M1). Survivors 12, 98 and 107 weaken the abort of a slot on one core, which
the errors run exercises on a few receivers only. Survivors 26 and 99 touch
one slot or one core's read start. Those of ``mbx_switch``::

    survivor 25: mbx_switch.sv:140 g_credit[3].credit_valid_q stuck at 1
    survivor 29: mbx_switch.sv:140 g_credit[0].credit_valid_q stuck at 1
    survivor 93: mbx_switch_arbiter.sv:47 doubled_upto[31] stuck at 1 in the mask of bank 1's arbiter

A credit register whose valid stays high repeats its last return every cycle,
and the bench checks credits exactly only at drains and audits, which these
mutants evidently pass. The
arbiter mutant changes the order of grants after a wrap, which the fairness
check of the contention run does not resolve. None of these has a better test
yet.

Those of ``taimen_mbx``::

    survivor 0: mbx_bank_core.sv:213 store_select[62] inverted in the abort of bank 3, core 0
    survivor 4: mbx_bank_credit.sv:94 bit 0 of a constant inverted in held_count_q[k] of bank 0
    survivor 8: mbx_apb.sv:171 copy_clear_sequence[8] stuck at 0
    survivor 12: mbx_config_core.sv:34 reset value of credit_limit bit 3 inverted
    survivor 98: mbx_config_core.sv:42 copy_load stuck at 1

Survivor 8 clears a sequence error bit, and a network that keeps each
sender's order never sets one, so no test at the ports can show it. Survivor
12 changes the core side's limit before the first copy, while ``inj_ready``
is held low, and the first copy replaces it; it is not visible at the ports
either. Survivor 98 loads the held copy every cycle instead of once per
request, which moves a new ENABLE or limit into use a few cycles early; the
bench tolerates either value until STATUS bit 0 reads 0. Survivors 0 and 4
need a test that aborts a slot on every receiver and one that makes a held
return and a drop meet in bank 0's accumulator.

Later bench (function-2)
------------------------

The bench then gained the store-against-consume race, aborts on every slot
and the protocol models' cases. Three of the models' cases fail on the bank's
word-0 start-bit rule (review finding M1)::

    BENCH FAIL at 247.548 ns: word 0 macro stream: receiver 0 took words at edges
      8 10 11 12 13 14 16 ... 43 44 45, expected 8 10 11 ... 41 42
    BENCH FAIL at 292.236 ns: read after a queued write: receiver 0 took words at
      edges 9 10 11 13 14, expected 9 10 12 13 14
    BENCH FAIL at 519.204 ns: two senders at full rate, 3 and 4 words: 120 words,
      the last taken at edge 141, expected 120 words and edge 133

The runs single_word and interleaved therefore fail, and coverage and mutants,
which need every run to pass, are not judged. All four stand in tb/pending
(SIGNOFF PARTIAL with bench, coverage and mutants open). With the three
failing calls taken out in a scratch copy, bench, coverage and mutants pass,
and the survivors 0, 4 (the earlier 3) and 22 of the earlier draws are killed
by the new abort and return tests. Survivors 8, 12 and 98 of the top's draw
remain, for the reasons given above. A per-sender start-bit rule tried in a
scratch copy passed these three cases but failed the interleaved run's four
senders (0.915 words per cycle against 0.98) and the contention run (0.884
stores per cycle), so the RTL fix is still to be designed.

Word-0 rule and function checks (function-3)
--------------------------------------------

The bank now chooses the start bit from the core's write balance and, at a
balance of zero, from the sender's previous store (plan, section Word
placement). The rule was chosen with a cycle model of one core that follows
the bank's registers, and which reproduces the bench's figures for the old
rule (edges 45 and 141) and the models' figures for the per-sender rule
(edges 42, 133 and 131). Lost read cycles per 1,000 words over 20,000
stores at one per cycle, against a schedule in which every message is read
from 8 cycles after its last store, one word per cycle:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Stores into one core
     - read
     - sender
     - last write
     - balance, then read
     - balance, then sender
     - search
   * - One sender, lengths 1 to 8
     - 0
     - 0
     - 0
     - 0
     - 0
     -
   * - Model case, mixed lengths (last edge)
     - 45
     - 42
     - 42
     - 42
     - 42
     -
   * - Model case, two senders, 3 and 4 words (last edge)
     - 141
     - 133
     - 146
     - 139
     - 133
     - 133
   * - Model case, two senders, 2 and 3 words (last edge)
     - 131
     - 131
     - 161
     - 130
     - 131
     - 131
   * - Two senders in any order, lengths 1 to 8
     - 57
     - 0
     - 47
     - 45
     - 0
     -
   * - Four senders in turn, 8 words
     - 0
     - 250
     - 0
     - 0
     - 0
     -
   * - Sixteen senders in turn, 8 words
     - 35
     - 804
     - 0
     - 0
     - 0
     -
   * - Four senders in turn, lengths 1 to 8
     - 107
     - 230
     - 69
     - 127
     - 32
     - 21
   * - Sixteen senders in turn, lengths 1 to 8
     - 139
     - 799
     - 47
     - 156
     - 41
     - 26
   * - Four senders in any order, lengths 1 to 8
     - 93
     - 83
     - 90
     - 89
     - 77
     - 47

The columns are the old rule (read, else queue fill, else last write), the
sender's bit alone, the core's last write alone, the balance with the old
rule at zero, the rule taken, and the best of a local search over the start
bits of every message with the whole stream known, on 800-store samples. The
balance saturates at one, which lost least among the limits 1, 2 and 3. The
backlog grows in every row with losses and stays bounded in every row
without, and the worst backlog of one sender was 11 words.

The single_word and interleaved runs pass, and no bench item is left open. The
models' cases on a single core, and the runs of two senders at full rate,
run on one receiver in each bank at once (receivers 0, 5, 10 and 15), so
each core position of the bank runs them. The discarded store in the errors
run now reaches its sender's own open slot out of order, so check 1 has to
take precedence over check 5.

``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 3``
at every level, on the RTL of commit af84685 and the bench of commit
112e8a0, which is what CI runs. The lock check is N/A as before.

.. list-table::
   :header-rows: 1

   * - Level
     - bench
     - lines
     - branches
     - mutants (all, control)
     - survivors
   * - ``mbx_bank``
     - PASS 14/14
     - 100% (243)
     - 100% (110)
     - 30/30, 19/20
     - 97
   * - ``mbx_switch``
     - PASS 14/14
     - 100% (39)
     - 100% (14)
     - 28/30, 19/20
     - 25, 29, 93
   * - ``taimen_mbx``
     - PASS 15/15
     - 100% (415)
     - 99.4% (181)
     - 28/30, 19/20
     - 8, 12, 98

The workload run prints ``FIGURE stores_per_cycle 4.00``. The store bound
was met in every run (8 cycles measured alone in the workload, 10 allowed),
and the credit bound too (4 cycles measured alone, 6 allowed, 8 with other
returns of the same bank ahead).
The eleven runs take 5.8 s to 6.9 s of simulation together. The only
branch not reached at the top is the scan-mode arm of the clock mux.

Survivor 97 of the bank removes the priority of a slot's free and abort
over an accepted store to the same slot. It is equivalent, because the two
never meet. An abort and an accepted store exclude each other in the same
cycle, which ``yosys`` proves on ``mbx_bank_core`` with
``sat -seq 1 -set store_write 1 -prove abort 0`` for any register values.
The consumed register frees only a complete slot, and no store is accepted
into a complete slot, which the pipeline model checks as an invariant in
every reachable state (model pipeline, 4,675,020 states). The bench's
store-against-consume race puts a store into the freeing cycle as well.

Survivors 25 and 29 of the switch hold a bank's credit register valid. A
bank's credit output carries a count of 0 in every cycle in which its valid
is low, which ``yosys`` proves on ``mbx_bank_credit`` by induction
(``sat -tempinduct -prove-asserts`` with the reset released, together with
the invariant that ``pending_any_q`` equals the OR of ``pending_q``). The
repeated returns therefore subtract 0 from lane 0's counter, and the
mutants are equivalent within the block, though not at the switch's own
pins. Survivor 93 restarts bank 1's round robin at input 0 after a cycle
without requests. The interface specification leaves the order between
senders free, so no test from it can tell the two apart, and it stays a
survivor within the bars.

The top's survivors 8, 12 and 98 are those of function-1 with the reasons
given there, which are still not confirmed by a proof. Survivor 8 clears a
sequence error bit that a network keeping each sender's order never sets.
Survivor 12 changes the core side's limit before the first copy, while no
store can enter a lane, and the first copy replaces it. Survivor 98 loads
ENABLE from the held copy a few cycles early, which the bench tolerates
until STATUS bit 0 reads 0.

The bank was not synthesized or placed again. The new choice comes from
the balance flops, the sender bits and the registered one-hot sender, so it
settles well before the scoreboard lookup that selects it. The macro of an
accepted store now also loads 16 sender bits and two balance flops, so the
c4 path gains some load. Its slack in bank-place-4, whose one miss
(-3.5 ps) is on a consume output, is still to be measured with this change.

Survivors of the top's sign-off draw (function-4)
-------------------------------------------------

The mutants check of top-signoff-2 left four of the top's mutants alive:
8, 12 and 98 as before, and 16, which inverts the test clock at input A1 of
the APB clock mux. The bench had no run in which ``scan_mode`` is high, so
the APB block never ran on ``clk``.

The new run ``apb_test_mode`` holds ``scan_mode`` high from before the first
edge, keeps ``pclk`` low and clocks ``clk`` at the shift rate of 10 ns, with
the APB inputs driven 4.0 ns after each rising edge as the shift constraints
give them. It checks the reset values, unmapped accesses, a configuration
copy with a limit probe and an APB reset clocked by ``clk``. A second new
check in ``reset_apb`` makes sender 9 fill stalled receiver 6 up to the
credit limit and then disables it. After an APB reset the copy of the reset
values both enables the sender again and lifts the limit, so ``inj_ready[9]``
and ``inj_credit[37]`` must rise at the same edge.

Each mutant was written by hand into a scratch copy of the RTL and run
under Verilator, and the real RTL through
``signoff run signoff/taimen_mbx.toml --only design,bench`` (design 14 of
14, bench 16 of 16)::

    mutant 16, apb_test_mode:
      BENCH FAIL at 509.000 ns: APB read of 01c: pslverr 0
      BENCH FAIL at 539.000 ns: APB write of 006: pslverr 0
    mutant 98, reset_apb:
      BENCH FAIL at 2213.820 ns: copy of the reset values: inj_ready[9] rose
      at edge 43 and inj_credit[37] at edge 45 after the release

Survivors 8 and 12 got no test. Both argued equivalences rest on the
specification's minimum core reset of four edges, which the mutants check
does not know, and neither is proved:

* Survivor 8 keeps ERROR_SEQUENCE bit 8 from clearing. The bit is set only
  by a sequence mismatch, which needs a store in flight across a core reset,
  and with a reset of four edges or more none is. A shorter core reset may
  set it, and the specification defines no behaviour there.
* Survivor 12 changes the reset value of the core side's credit limit. The
  limit is compared with no store before the first copy replaces it, and a
  store that leaves a lane in the one cycle of the reset in which the lane
  runs while the configuration block is reset enters a switch that is reset
  at the next edge.

``power_on_reset`` now counts the first STATUS bound from the release of
``presetn``, as ``apb_reset_end`` already did, since in test mode the reset
takes 14 APB edges before the release. The specification counts from the
release. The mutants, gatesim and coverage checks have not run with the new
runs yet.

Clear during a copy (function-5)
--------------------------------

ERROR_DROP and ERROR_SEQUENCE lost a clear written while the copy of an
earlier clear of the same bit was in flight. When that copy finished, the APB
side took out of its mask every bit the copy carried, the new write included,
so the next copy carried no clear and the bit stayed set after STATUS bit 0
had read 0. The masks are now emptied when a copy starts, since the held
copy carries the bits from then on.

The ``apb_config`` run ends with a sweep of 30 cases on ERROR_DROP bit 8:
clear 2 completes 2, 3 or 4 ``pclk`` cycles after clear 1, and a second drop
to receiver 8 sets the bit again at one of ten ``clk`` edges from about 5 ns
before the core side loads the first copy to the last edge before clear 2.
After STATUS bit 0 reads 0 and four more ``pclk`` cycles, ERROR_DROP must
read 0. The writes two cycles apart need a back-to-back transfer of the APB
driver. A sequence error cannot be caused from the ports without failing the
checker, so ERROR_SEQUENCE, which shares the code, has no case of its own.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``apb_config``
   * - before the mend, in a scratch copy
     - BENCH FAIL, 12 errors: the second drop at or after the load, clears 2
       or 3 cycles apart
   * - after the mend
     - BENCH PASS, 12,299 cycles

The run before the mend ended::

    BENCH FAIL at 5373.370 ns: clear during a copy, drop at edge 32, clears 2 pclk cycles apart: ERROR_DROP 00000100, expected 0000
    BENCH FAIL (12 errors)

``signoff run signoff/taimen_mbx.toml --only lock,design,bench,coverage,mutants -j 3``
on the mended RTL (commit 4c0e8c2) passes all five checks: bench 16 of 16, lines and branches
100%, mutants 93.3% with survivors 8 and 12 as before (function-4).
