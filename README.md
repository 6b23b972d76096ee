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

![top level after placement, run top-place-f: banks 0 and 1 across the north, the switch at the inner corner, banks 2 and 3 in the west arm, the notch to the southeast](runs/taimen_mbx_place.png)

The design is **not signed off**. Both partitions are routed clean with their
GDS, final views and a full sign-off run each in both modes, which ends
SIGNOFF OPEN: every miss is listed in `signoff/pending`, and they are a few
picoseconds of slack, the bank's slew pins and the register matching of the
bank's RTL check. The top level has its
clock tree, which its stage reads as balanced to every partition within
12 ps while the project's clock report reads up to 368 ps across a boundary
(not yet explained). Its global route still overflows over the partitions,
so it has no routed database, GDS or full sign-off run yet (see Status).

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
| Bank at 1.176 ns | met after routing | full sign-off: -4.4 ps setup at SS (one clock gate enable), -3.6 ps hold at FF (one SI pin); routing 0 violations, DRC, LVS, grid, IR, power and equivalence with the synthesized netlist pass; 62 slew misses; the RTL check leaves 4,742 registers unmatched or unproved; SIGNOFF OPEN with slack, electrical and rtl listed | bank-signoff-2 |
| Switch at 1.176 ns | met after routing | full sign-off after the ECO stage: -5.9 ps setup at SS (3 `bank_flit` outputs, was -9.5 ps on 77), +1.1 ps hold at FF; routing, DRC, LVS, grid, IR and electrical pass; SIGNOFF OPEN with slack listed | switch-signoff-3 |
| Top level at 1.176 ns | met after routing; -60 ps at placement | +15.1 ps placed (top-place-g); after the tree -20.5 ps setup, +7.9 ps hold (top-cts-g); with the crossing wires held from repair for global route, -266.2 ps on placement parasitics (top-cts-h); global route overflows (713,196) over the partitions | top-place-g, top-cts-g, top-cts-h, top-gr-b |
| Hold, SS and FF | met | switch +1.1 ps at FF; bank -3.6 ps at FF (one endpoint); top +9.3 ps after the tree on placement parasitics | switch-signoff-2, bank-signoff-1, top-cts-h |
| Clock balance across partition boundaries | within 30 ps | partitions' registers within 12 ps of the top's 475 ps (slow, late) as the tree stage reads them; the clock report on the final partitions reads 44 to 368 ps, a disagreement not yet explained | top-cts-h, flat-s3 |
| Port budgets (470/590/470/530 ps, APB 4.0 ns) | met at sign-off | constraints written; not judged on a routed database yet | |
| SLVT share | at most 28% of cells | bank 0.0%, switch 2.8%, top 0.0% (18 cells) | bank-place-5, switch-route-3, top-place-f |
| Utilization | bank 52%, switch 50% | bank 52.8%; switch 28.4%, a listed miss (its crossbar's wires overflowed global routing at 50%) | bank-place-5, switch-place-7 |
| Outline | L with a southeast notch of about a quarter | 409.0 x 702.3 um box, notch 195.3 x 411.5 um (28.0%) | top-place-d |
| Cells, bank / switch / top own | estimates 19,000 / 22,000 / 11,000 | 43,666 / 12,219 / 26,241 (size checks 57,000 / 66,000 / 33,000) | bank-place-5, switch-place-7, top-place-f |
| Scan | full scan, chains balanced within 10% | bank 2 x 5,053, switch 2 x 1,630 flops; the top's 8 chains 6,683 / 6,682 / 6,225 (7.4% apart); every chain shifts in simulation | check-floorplan, check-scan |
| Static IR drop | 3% per rail (top 1.0%, partitions 2.0%) | switch 0.27% (1.91 mV), bank 0.44% (3.06 mV); top not run | switch-signoff-1, bank-signoff-1 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines at every level, branches 100% / 100% / 99.4%; mutant bars passed, survivors answered | function-3 |

## Status

Closed: specification (`doc/plan.rst`, `doc/interface.rst`), review table
(`doc/design_review.rst`, findings R1 to R14, S1 to S5 and M1 with their
runs), protocol models (`make model`, `doc/models.rst`), the full RTL at
`SLOTS` 64 with the word-0 rule of M1, the self-checking bench with eleven
runs, coverage and mutants, and the project's own checks
(`doc/checks.rst`). The RTL is frozen at commit 511e82b (`doc/plan.rst`,
section RTL freeze).

Both partitions are routed clean, with GDS, final views (one session a
corner) and a full sign-off run in both modes:

- `mbx_switch` (switch-signoff-3, after the ECO stage `flow/eco.tcl`,
  `make LEVEL-eco`): SIGNOFF OPEN, 26 checks pass and slack (-5.9 ps on 3
  `bank_flit` outputs) is open on its listed row. See
  `runs/switch_signoff.rst`.
- `mbx_bank` (bank-signoff-2): SIGNOFF OPEN, 25 checks pass and slack
  (-4.4 ps setup, -3.6 ps hold, one endpoint each), electrical (62 slew
  pins) and rtl are open on their listed rows. See `runs/bank_signoff.rst`.
  The rtl check leaves 4,735 registers of the slot and entry arrays without
  partner, since synthesis maps them as memories and renames them; the
  equivalence with the synthesized netlist passes.

Open:

- The top level: its clock tree is built and balanced (top-cts-h), but its
  global route overflows over the partitions (`runs/top_route.rst`), so
  detailed routing, GDS, power, IR drop and its full sign-off run in both
  modes have not run. The crossing nets' pins are to be aligned with their
  lanes next.
- Flat timing and the clock report on the final partitions and the top's
  tree database (flat-s3) ran and fail (`doc/checks.rst`); the top has no
  final netlist or SPEF yet.
- The bank's RTL check: synthesis is to keep register names at the next bank
  run. The switch's utilization (28.4% against 50%) stays listed.
- Both ECOs.

Open items of the sign-off command and of the floorplan check stand in
`signoff/pending`.

## Use

    make model                   # the two Murphi models (outside CI)
    make bench                   # signoff --only lock,design,bench,coverage,mutants at every level
    make mbx_bank-place          # synthesis to a placed database (also mbx_switch, taimen_mbx)
    make mbx_bank-final          # clock tree, routing, ECO, fill, extraction and GDS of a partition
    make mbx_bank-views          # the partition's abstract and its slow, typical and fast Liberty
    make check-floorplan-mbx_bank
    make -j2 checks              # the project's own checks (doc/checks.rst)
    make early                   # signoff --early at every level
    make ci                      # what .ci/run runs
    make signoff                 # full signoff at every level (needs routed databases)

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of every level with coverage and mutants, places both partitions and
synthesizes the top, then runs the early sign-off of every level (the top's on
the partition views committed in `views/`), the partitions' floorplan and scan
check and the four-state reset run. In a clean clone with an empty HOME it
passed (exit 0, SIGNOFF PARTIAL at every level, the switch's floorplan check
OPEN on its listed utilization, the top's early run on the final partition
views) in 1,182 s on commit d556ee9.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
KLayout, rumur (for `make model`), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command: only its `SIGNOFF PASS` counts as signed off, and its
configurations are in `signoff/`.
