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
