# Taimen-MBX

Taimen-MBX is the remote-store mailbox network of one 16-core cluster. Cores
post single-flit stores (a 128-bit word with its receiver, slot, word index,
sender and sequence number) into each other's SRAM mailboxes. Sixteen
injection lanes and an APB3 register block sit in the top level `taimen_mbx`,
one switch partition `mbx_switch` routes stores to four bank partitions
`mbx_bank`, and each bank holds the mailboxes of four receiving cores in eight
`fakeram_256x128` macros and returns credits to the senders. The RTL is
SystemVerilog, and the block is implemented in ASAP7 at 850 MHz with the
project's own Yosys and OpenROAD scripts driven by make.

![top level after placement, run top-place-k: banks 0 and 1 across the north, band N with the switch at the inner corner and the lanes in the rows above and east of it, banks 2 and 3 in the west arm, the notch to the southeast](runs/taimen_mbx_place.png)

The design is **not signed off**. Both partitions were rebuilt from the
committed scripts, are routed clean with their GDS and final views, and have
a full sign-off run in both modes that ends SIGNOFF OPEN with 27 checks
passed each. Their misses are listed in `signoff/pending`: slack (switch
-5.9 ps, bank -27.8 ps setup and -1.4 ps hold) and the bank's slew pins. The
bank's RTL check now passes, since synthesis maps the arrays to flops first.
The top level has its clock tree and a global route whose overflow fell from
713,196 to 11,818. Of the 2,953 units between tiles, all but one lie on the
M7 crossings of bank 0, where the router counts about a third of the real
tracks. Its repair on global route
parasitics, detailed routing, GDS and full sign-off have not finished (see
Status).

## Targets and results

Figures name the run that made them; runs are recorded in `runs/`, and the
run table is `runs/index.rst`. `SLOTS` is 64 (messages of up to 8 words, 30
credits per sender and bank). Slack is at SS with 5% OCV and the locked
uncertainties; before the clock tree the clock is ideal.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained stores, four senders to four banks | at least 4.0 per cycle | 4.00 | function-3 (bench workload), commit 3c4017e |
| Store to consume, no contention | at most 10 cycles | 8 | function-3, every run |
| Credit back after consume | at most 6 cycles | 4 | function-3, every run |
| Bank at 1.176 ns | met after routing | full sign-off without the ECO stage: -27.8 ps setup at SS (4 endpoints at the input clock gate's enable), -1.4 ps hold at FF (2 endpoints); routing 0 violations, DRC, LVS, grid, IR, power, equivalence and the RTL check pass; 54 slew misses; SIGNOFF OPEN with slack and electrical listed | bank-signoff-3 |
| Switch at 1.176 ns | met after routing | full sign-off after the ECO stage: -5.9 ps setup at SS (3 `bank_flit` outputs), +1.1 ps hold at FF; routing, DRC, LVS, grid, IR and electrical pass; SIGNOFF OPEN with slack listed | switch-signoff-3, switch-signoff-4 |
| Top level at 1.176 ns | met after routing; -60 ps at placement | with band N at 124.7 um and the crossing wires held from repair, -450.7 ps placed and -541.9 ps after the tree on placement parasitics (the held wires at the platform's mean resistance); -1,147.4 ps on global route parasitics before repair; repair, detailed routing and sign-off not finished | top-place-k, top-cts-i, top-gr-f |
| Hold, SS and FF | met | switch +1.1 ps at FF; bank -1.4 ps at FF (2 endpoints); top +10.0 ps after the tree on placement parasitics | switch-signoff-4, bank-signoff-3, top-cts-i |
| Clock balance across partition boundaries | within 30 ps | the tree stage reads the partitions' registers at 904.5 to 944.7 ps against the top's 913.7 ps; the clock report on the final partitions reads 54 to 100 ps across the boundaries, a listed miss of the next tree run | top-cts-j, clocks-s4b |
| Port budgets (470/590/470/530 ps, APB 4.0 ns) | met at sign-off | constraints written; not judged on a routed database yet | |
| SLVT share | at most 28% of cells | bank 0.0%, switch 1.2%, top 1.5% of the placed cells | targets-s4 |
| Utilization | bank 52%, switch 50% | bank 55.5% at sign-off; switch 28.4% placed (32.4% at sign-off), a listed miss (its crossbar's wires overflowed global routing at 50%) | bank-signoff-3, switch-place-7 |
| Outline | L with a southeast notch of about a quarter | 409.0 x 729.5 um box, notch 195.3 x 411.5 um (26.9%) | top-place-k |
| Cells, bank / switch / top own | estimates 19,000 / 22,000 / 11,000 | 43,618 / 12,219 / 26,241 (size checks 57,000 / 66,000 / 33,000) | bank-place-6, switch-place-7, top-place-k |
| Scan | full scan, chains balanced within 10% | the top's 8 chains 6,659 / 6,204 / 6,204 / 6,204 / 6,659 / 6,204 / 6,204 / 6,201 flops (7.3% apart), each bank 2 chains, the switch 2; every chain of every level shifts in simulation on this session's placed netlists | check-floorplan (top-place-k), check-scan (scan-s4) |
| Static IR drop | 3% per rail (top 1.0%, partitions 2.0%) | switch 0.27% (1.92 mV), bank 0.43% (3.04 mV); top not run | switch-signoff-4, bank-signoff-3 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines at every level, branches 100% / 100% / 99.4%; mutant bars passed, survivors answered | function-3 |

## Status

Closed: specification (`doc/plan.rst`, `doc/interface.rst`), review table
(`doc/design_review.rst`, findings R1 to R14, S1 to S5 and M1 with their
runs), protocol models (`make model`, `doc/models.rst`), the full RTL at
`SLOTS` 64 with the word-0 rule of M1, the self-checking bench with eleven
runs, coverage and mutants, and the project's own checks
(`doc/checks.rst`). The RTL is frozen at commit 511e82b (`doc/plan.rst`,
section RTL freeze).

Both partitions were rebuilt on a new machine from the committed scripts,
are routed clean, and have GDS, final views (one session a corner) and a
full sign-off run in both modes:

- `mbx_switch` (switch-signoff-4, after the ECO stage `flow/eco.tcl`): the
  rebuild reproduced the committed views byte for byte. SIGNOFF OPEN, 27
  checks pass and slack (-5.9 ps on 3 `bank_flit` outputs) is open on its
  listed row. See `runs/switch_signoff.rst`.
- `mbx_bank` (bank-signoff-3, synthesis with the arrays mapped first, no
  ECO stage yet): SIGNOFF OPEN, 27 checks pass, the RTL check among them,
  and slack (-27.8 ps setup on 4 endpoints at the input clock gate, -1.4 ps
  hold on 2) and electrical (54 slew pins at SS) are open on their listed
  rows. See `runs/bank_signoff.rst`.

Open:

- The top level. Its band N was raised to 124.7 um for the wiring above the
  switch, and its global route was given M8 at no capacity, without which
  the router blocked M7 over every partition (`runs/top_route.rst`). The
  stage with ten extra iterations and congestion allowed (top-gr-f) leaves
  11,818 overflow on the layers. Of the 2,953 units between tiles, all but
  one lie over bank 0's M7 crossings, where the router counts about a third
  of the real M7 tracks; detailed routing is to judge them. Its repair
  on global route parasitics (`repair_design` on 46,228 nets) had not ended
  its first pass after 110 minutes and was stopped. Detailed routing was
  started from the unrepaired global route (top-gr-g, top-route-a), whose
  setup reads -1,147 ps on the held crossing wires; it had not finished when
  this was written, so the top has no routed database, GDS, power, IR drop
  or full sign-off run.
- Flat timing and the clock report need the top's final netlist and SPEF.
  The clock report's disagreement with the tree stage had a cause in the
  flow: the balance and repair sessions estimated the wires under ideal
  clocks, which leaves the clock nets without wires, so the tree was
  balanced on a trunk without delay. With that fixed (top-cts-j), the
  report on the tree and the final partitions (clocks-s4b) fails by 54 to
  100 ps instead of up to 422 ps, since the top's boundary registers
  (832.9 ps on average) are balanced as part of all its registers rather
  than to the partitions (863 to 902 ps). The top's global route and first
  detailed route were run on the earlier, unbalanced tree.
- The bank's ECO stage (slack and slew), the switch's residual -5.9 ps, and
  the switch's utilization (28.4% against 50%), which stays listed.
- Both functional ECOs.

Open items of the sign-off command and of the floorplan check stand in
`signoff/pending`.

## Use

    make model                   # the two Murphi models (outside CI)
    make bench                   # signoff --only lock,design,bench,coverage,mutants at every level
    make mbx_bank-place          # synthesis to a placed database (also mbx_switch, taimen_mbx)
    make mbx_bank-final          # clock tree, routing, ECO (levels in ECO_LEVELS), fill, extraction and GDS
    make mbx_bank-views          # the partition's abstract and its slow, typical and fast Liberty
    make check-floorplan-mbx_bank
    make -j2 checks              # the project's own checks (doc/checks.rst)
    make early                   # signoff --early at every level
    make ci                      # what .ci/run runs
    make signoff                 # each level through its final stage, then its full sign-off run
    make publish-views-mbx_bank  # a routed partition's views into views/ (also mbx_switch)
    make publish-sources         # the top's supply points into signoff/taimen_mbx.sources.toml

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of every level with coverage and mutants, places both partitions and
synthesizes the top, then runs the early sign-off of every level (the top's on
the partition views committed in `views/`), the partitions' floorplan and scan
check and the four-state reset run. In a clean clone with an empty HOME it
passed (SIGNOFF PARTIAL at every level, the switch's floorplan check OPEN on
its listed utilization, the top's early run on the partition views) in
1,235 s with exit status 0 on commit 5734e62.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
KLayout, rumur (for `make model`), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command: only its `SIGNOFF PASS` counts as signed off, and its
configurations are in `signoff/`.
