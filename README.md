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

![top level after the ECO stage, run top-final-f: banks 0 and 1 across the north with the M7 crossings over them, band N with the switch at the inner corner and the lanes round it, banks 2 and 3 in the west arm, the notch to the southeast](runs/taimen_mbx_final.png)

The design is **not signed off**. Both partitions are routed clean with
their GDS and final views, and have a full sign-off run in both modes that
ends SIGNOFF OPEN (26 checks passed each in bank-signoff-5 and
switch-signoff-6); their misses (switch slack
-5.9 ps, bank slack -27.8 / -1.4 ps and the bank's slew pins) are listed in
`signoff/pending`. The top level reaches GDS. Its route still has 36 router markers after the
ECO stage (top-eco-a2), 34 of them M6 shorts on the west edge of banks 2 and
3, and its latest full sign-off run (top-signoff-5, `runs/top_signoff.rst`)
reads setup -150.2 ps at SS on the injection of lanes 15 and 4, hold
-15.7 / -27.8 ps at SS / FF in func and -92.9 ps in shift, 1,445 slew pins,
port skew 97.5 ps, IR drop 2.00% / 2.42% against 1.0%, one lvs short group,
and equivalence and RTL open only on six partition scan pins (their 'tool:'
rows). That run wrote its record (`runs/signoff.csv`), but its report was
lost with the machine before its verdict and drc figure were read. The
markers come from repeater chains of bank 3's buses that the flow moved into
the west strip, so that their nets crossed the top of bank 3 to reach M7.
The procedure that moves repeaters out of the partitions now sends every
cell of such a chain straight up or down, into the channel, band N or the
south strip (`runs/top_route.rst`, section on vertical chains). On the
rebuilt top, global routing leaves no horizontal overflow over banks 2 and 3
(top-gr-x, setup -206.2 ps on global route parasitics against -283.3 ps),
and the routing stage ends with one M3 spacing marker in band N, against 50
(top-route-i). Its ECO stage routes clean, with no marker (top-eco-b2), and
the final stage reads -85.6 ps setup and -0.3 ps hold with the flow's
constraints on extracted parasitics (top-final-f). A partial sign-off on it
(top-signoff-6p) passes routing and lvs and reads setup -86.7 ps at SS,
func hold met and shift hold -107.2 ps at the APB inputs; its full sign-off
has not run yet.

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
| Top level at 1.176 ns | met after routing; -60 ps at placement | partial sign-off of the clean route: -86.7 / -9.1 ps at SS / TT, FF met (top-signoff-6p); full sign-off of the earlier route: -150.2 / -56.8 / -3.0 ps at SS / TT / FF, on the injection of lane 15 up the west strip and of lane 4 across bank 1 (119 of 10,220 endpoints at SS); -377.2 ps before the channel and ECO work (top-signoff-3) | top-signoff-6p, top-signoff-5 |
| Hold, SS and FF | met | switch +1.1 ps at FF; bank -1.4 ps at FF (2 endpoints); top met in func and -107.2 ps in shift at SS from `apb_pwdata[0]` on the clean route (top-signoff-6p), -15.7 / -27.8 ps func hold on the earlier one | switch-signoff-4, bank-signoff-5, top-signoff-6p |
| Clock balance across partition boundaries | within 30 ps | on the final SPEF of all three levels 41.5 to 120.3 ps at SS (banks' boundary registers at 750.2 to 884.8 ps on average) and 30.8 to 129.5 ps at FF, no boundary within 30 ps, a listed miss; the branches are balanced on the placement estimate | clocks-s8 |
| Port budgets (470/590/470/530 ps, APB 4.0 ns) | met at sign-off | input setup -150.2 ps (lanes 15 and 4), output setup -19.3 ps (2 of 2,395 outputs); port skew 97.5 ps at SS against 58.8 ps | top-signoff-5 |
| SLVT share | at most 28% of cells | bank 0.0%, switch 1.2%, top 1.5% of the placed cells | targets-s4 |
| Utilization | bank 52%, switch 50% | bank 55.5% at sign-off; switch 28.4% placed (32.4% at sign-off), a listed miss (its crossbar's wires overflowed global routing at 50%) | bank-signoff-3, switch-place-7 |
| Outline | L with a southeast notch of about a quarter | 409.0 x 729.5 um box, notch 195.3 x 411.5 um (26.9%) | top-place-k |
| Cells, bank / switch / top own | estimates 19,000 / 22,000 / 11,000 | 43,618 / 12,219 / 26,241 (size checks 57,000 / 66,000 / 33,000) | bank-place-6, switch-place-7, top-place-k |
| Scan | full scan, chains balanced within 10% | the top's 8 chains 6,659 / 6,204 / 6,204 / 6,204 / 6,659 / 6,204 / 6,204 / 6,201 flops (7.3% apart), each bank 2 chains, the switch 2; every chain of every level shifts in simulation on this session's placed netlists | check-floorplan (top-place-k), check-scan (scan-s4) |
| Static IR drop | 3% per rail (top 1.0%, partitions 2.0%) | switch 0.27% (1.92 mV), bank 0.43% (3.04 mV); top 2.00% on VDD (west strip) and 2.42% on VSS (inside bank 1's area), a listed miss: the top's grid now carries the partitions' 237 mW besides its own 35.6 mW; a grid study reaches 0.92% / 0.90% only with M7 straps every 5.4 um, at a quarter of the M7 tracks (ir-study-7), not taken into the flow | switch-signoff-4, bank-signoff-3, top-signoff-5, ir-study-1 to ir-study-9 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines at every level, branches 100% / 100% / 99.4%; mutant bars passed; the top's survivors 16 and 98 killed by new runs, 8 and 12 argued equivalent but not proved | function-3, function-4, top-signoff-3 |

## Status

Closed: specification (`doc/plan.rst`, `doc/interface.rst`), review table
(`doc/design_review.rst`, findings R1 to R14, S1 to S5 and M1 with their
runs), protocol models (`make model`, `doc/models.rst`), the full RTL at
`SLOTS` 64 with the word-0 rule of M1, the self-checking bench with twelve
runs, coverage and mutants, and the project's own checks
(`doc/checks.rst`). The RTL is frozen at commit 511e82b (`doc/plan.rst`,
section RTL freeze).

Both partitions were rebuilt on a new machine from the committed scripts
(most recently bank-route-8 and switch-route-5, whose views equal the
committed ones byte for byte), are routed clean, and have GDS, final views (one session a corner) and a
full sign-off run in both modes:

- `mbx_switch` (switch-signoff-4 and switch-signoff-6, after the ECO stage
  `flow/eco.tcl`): the rebuild reproduced the committed views byte for byte.
  SIGNOFF OPEN, 26 checks pass in switch-signoff-6 and slack (-5.9 ps on 3 `bank_flit` outputs) is open on its
  listed row. See `runs/switch_signoff.rst`.
- `mbx_bank` (bank-signoff-3 and bank-signoff-5, synthesis with the arrays
  mapped first, no ECO stage yet): SIGNOFF OPEN, 26 checks pass in
  bank-signoff-5, the RTL check among them,
  and slack (-27.8 ps setup on 4 endpoints at the input clock gate, -1.4 ps
  hold on 2) and electrical (54 slew pins at SS) are open on their listed
  rows. See `runs/bank_signoff.rst`.

Open:

- The top level (`runs/top_cts.rst`, `runs/top_route.rst`,
  `runs/top_signoff.rst`). All router passes run in one session on ten
  threads, the ECO stage (`flow/taimen_mbx/eco.tcl`) repairs the routed
  database, and the flow was rebuilt from synthesis on a new machine. The
  channel between banks 2 and 3 had taken no repeater because of a fault in
  its capacity count (slew-probe-1); counted from its rows' length it filled
  with repeaters that split the chains of bank 3's buses between the channel
  and the west strip (19,704 overflow, top-gr-t), so it now takes only
  single crossings (top-gr-u: 5,954 overflow, -283.3 ps). The ECO stage on
  its route left 36 router markers (top-eco-a2), 34 of them M6 shorts where
  repeater chains zigzagged from the west strip over the top of bank 3 to band N,
  which also carried the worst slew (1,446 ps). With those chains kept vertical
  the ECO stage's route is clean (top-eco-b2). Still open: a full sign-off
  of that database (top-final-f), the injection
  of lanes 13 to 15 up the west strip and of lanes 4 and 5 across bank 1,
  the clock balance on routed wires, the clock slew at lane 0's entry gates,
  and the top's supply grid under the partitions' currents.
- Flat timing and the clock report on the final netlists and SPEF of all
  three levels (flat-s8, clocks-s8 in `doc/checks.rst`): all four flat
  sessions fail, on scan hops into bank 0's scan flops (-598.2 ps), bank 3's
  credit into the switch (-218.6 ps) and hold at the banks' `cons_ready`
  inputs (-65.8 ps), and the clock report fails all 10 boundaries at both
  corners (up to 125.8 ps).
- The bank's slack at its input clock gate (-27.2 ps), which sizing does not
  move and whose ECO reroute stops with DRT-1231 (bank-eco-2), its slew pins,
  the switch's residual -5.9 ps, and the switch's utilization (28.4% against
  50%), which stays listed.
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
855 s, beside the flow's runs, with no failing step on commit 2ce867a.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
KLayout, rumur (for `make model`), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command: only its `SIGNOFF PASS` counts as signed off, and its
configurations are in `signoff/`.
