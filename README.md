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

![top level of the current RTL, the latest finished layout (top-final-k, with the bank crossings routed straight): banks 0 and 1 across the north with the M7 crossings over them, band N with the switch at the inner corner and the lanes round it, banks 2 and 3 in the west arm, the notch to the southeast](runs/taimen_mbx_final.png)

The design is **not signed off**. Both partitions are routed clean with
their GDS and final views, rebuilt from synthesis on a new machine with
views byte for byte equal to the committed ones. The switch is signed off
(switch-signoff-9, SIGNOFF PASS, 27 checks). The bank's full sign-off
(bank-signoff-7) ends SIGNOFF OPEN on its listed slack and slew rows. The
RTL changed once after the first freeze, in the top level's APB block (a
clear written during a configuration copy was lost), the top's scan
segments follow the partition chains so that every partition pin keeps its
RTL net, and the switch's grant budget is the plan's 676 ps. The top level
was placed and routed again on these changes (top-route-l, top-route-m: 53
router markers at bank 2's west edge, one VDD-VSS short). The top's last
full sign-off (top-signoff-8, on top-final-i from an empty build folder)
ends SIGNOFF OPEN, not signed off: it passes equivalence and the RTL check
with every partition input compared, finds no DRC marker outside the stock
blocks' rules and repeats the record, with the router's markers (routing
and lvs), slack, slew, IR drop, clock slew and the bank's level open on
their listed rows.

Those markers came from the global router, which gives M7 over a partition
about a third of its tracks and sent many bank crossings round bank 2's
free west edge, where their M6 jogs met the bank's supply pins. The routing
stage now routes every detoured two-pin crossing and bank 0's clock riser
straight up M7 (`flow/taimen_mbx/crossings.tcl`), and the route repair
stage makes threshold swaps on the routed database. The first such layout
(top-route-n, top-final-j) has no marker on the banks' supply pins and
reads -259.3 ps of setup and -40.1 ps of hold in the flow's timing, against
-513.0 and -78.5 ps, but 38 of its 39 markers are M6 shorts over the switch,
where jogs below its north pins ran inside it. The stage now keeps every
jog clear of the partitions, and that route (top-route-o) ends with one
marker, an M2 spacing marker of a west strip net at bank 2's edge, and none
on a supply net. Its final stage (top-final-k) reads -256.2 ps of setup and
-41.7 ps of hold in the flow's timing. The top's full sign-off on it is the
next run; neither it nor top-final-j has one.
The work on the top's route is in `runs/top_route.rst` and the sign-off in `runs/top_signoff.rst`.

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
| Bank at 1.176 ns | met after routing | full sign-off without the ECO stage: -27.8 ps setup at SS (4 endpoints at the input clock gate's enable), -1.4 ps hold at FF (2 endpoints); routing 0 violations, DRC, LVS, grid, IR, power, equivalence and the RTL check pass; 54 slew misses; SIGNOFF OPEN with slack and electrical listed | bank-signoff-3, bank-signoff-7 |
| Switch at 1.176 ns | met after routing | full sign-off after the ECO stage: +0.9 ps setup at SS, the grant budget of 676 ps met, +3.8 ps hold at FF; routing, DRC, LVS, grid, IR, clocks and electrical pass; SIGNOFF PASS | switch-signoff-7, switch-signoff-9 |
| Top level at 1.176 ns | met after routing; -60 ps at placement | current RTL: -627.0 ps at placement, +3.2 ps after the tree stage, -223.1 ps at global route; last full sign-off (top-route-m): -512.8 / -376.4 / -292.4 ps at SS / TT / FF into lane 15's entry registers, output setup -192.3 ps on `inj_credit[59]`; with the crossings routed straight and threshold swaps, -259.3 ps at SS and -88.3 ps at FF in the flow's timing on the extraction, not signed off | top-place-s, top-cts-t, top-signoff-8, top-final-j |
| Hold, SS and FF | met | switch +3.8 ps at FF; bank -1.4 ps at FF (2 endpoints); top -78.5 ps at FF into bank 0's `cons_ready[1]` (141 endpoints), -33.8 ps at SS on `inj_data[453]`, output hold -42.5 ps at FF on `cons_data[1546]`, shift hold -97.7 ps at FF on the scan hop out of the APB block (top-signoff-8); with bank 0's clock riser routed straight, -40.1 ps at bank 1's `cons_ready[1]` in the flow's timing, bank 0 no longer among the worst (top-final-j, not signed off) | switch-signoff-9, bank-signoff-7, top-signoff-8, riser-probe-1, top-final-j |
| Clock balance across partition boundaries | within 30 ps | on the final SPEF of all three levels (top without the ECO stage's branch balance) 9 of 10 boundaries over 30 ps at SS, worst 98.0 ps from the switch into bank 3 (bank 3's boundary registers at 873.8 ps, the switch's at 970.4 ps), 6 at FF (106.4 ps into bank 0); a listed miss | clocks-s9 |
| Port budgets (470/590/470/530 ps, APB 4.0 ns) | met at sign-off | input setup -512.8 ps (lane 15), output setup -192.3 ps (11 of 2,395 outputs at SS), output hold -42.5 ps at FF (181 outputs); port skew passes; clock pin slew 122.4 ps at TT at 119 pins | top-signoff-7 |
| SLVT share | at most 28% of cells | bank 0.6%, switch 3.5%, top 1.2% of the final cells | targets-s5 |
| Utilization | bank 52%, switch 50% | bank 55.5% at sign-off; switch 32.7% at sign-off, a listed miss (its crossbar's wires overflowed global routing at 50%) | bank-signoff-7, switch-signoff-9 |
| Outline | L with a southeast notch of about a quarter | 409.0 x 729.5 um box, notch 195.3 x 411.5 um (26.9%) | top-place-k |
| Cells, bank / switch / top own | estimates 19,000 / 22,000 / 11,000 | 43,618 / 12,219 / 26,241 (size checks 57,000 / 66,000 / 33,000) | bank-place-6, switch-place-7, top-place-k |
| Scan | full scan, chains balanced within 10% | the top's 8 chains 6,659 / 6,204 / 6,204 / 6,204 / 6,659 / 6,204 / 6,204 / 6,201 flops (7.3% apart), the top's own segments at the chain tails, each bank 2 chains of 5,029, the switch 2 of 1,630; all 12 chains shift in simulation on the final netlists | check-scan (scan-s7) |
| Static IR drop | 3% per rail (top 1.0%, partitions 2.0%) | switch 0.22% / 0.27% (VDD / VSS), bank 0.43% (3.04 mV); top 1.53% on VDD and 2.42% on VSS, both at bank 1, a listed miss: the top's grid carries the partitions' 237 mW besides its own; a grid study reaches 0.92% / 0.90% only with M7 straps every 5.4 um, at a quarter of the M7 tracks (ir-study-7), not taken into the flow | switch-signoff-9, bank-signoff-7, top-signoff-7, ir-study-1 to ir-study-9 |
| Coverage, mutants | 90% lines and branches; mutant bars | 100% lines at every level, branches 100% / 100% / 100%; mutant bars passed; the top's survivors 16 and 98 killed by new runs, 8 and 12 argued equivalent but not proved | function-3, function-4, function-5 |

## Status

Closed: specification (`doc/plan.rst`, `doc/interface.rst`), review table
(`doc/design_review.rst`, findings R1 to R14, S1 to S5 and M1 with their
runs), protocol models (`make model`, `doc/models.rst`), the full RTL at
`SLOTS` 64 with the word-0 rule of M1, the self-checking bench with twelve
runs, coverage and mutants, and the project's own checks
(`doc/checks.rst`). The RTL is frozen at commit 4c0e8c2 (`doc/plan.rst`,
section RTL freeze).

Both partitions were rebuilt from synthesis on a new machine from the
committed scripts, with views byte for byte equal to the committed ones, are
routed clean, and have GDS, final views (one session a corner) and a full
sign-off run in both modes:

- `mbx_switch` (switch-signoff-9, after the ECO stage `flow/eco.tcl`), with
  the grant's output delay at the plan's 676 ps: SIGNOFF PASS, 27 checks
  pass (+0.9 ps setup at SS, +3.8 ps hold at FF, IR 0.22% / 0.27%, 5.59 mW).
  Its registers far from their clock leaf moved to a nearer leaf of the same
  tree in the ECO stage (`flow/clock_slew.tcl`). See
  `runs/switch_signoff.rst`.
- `mbx_bank` (bank-signoff-7; synthesis with the arrays mapped first, no ECO
  stage): SIGNOFF OPEN, 26 checks pass, the RTL check among them, and slack
  (-27.8 ps setup on 4 endpoints at the input clock gate, -1.4 ps hold on 2)
  and electrical (54 slew pins at SS) are open on their listed rows. See
  `runs/bank_signoff.rst`.

The top level on the current RTL was routed (top-route-l, 53 markers) and
its final stage ran on the routed database (top-final-g). Its full sign-off (top-signoff-7, `runs/top_signoff.rst`)
passes equivalence (6 items) and the RTL check (6 items) with every
partition input compared, crossings, the bench, coverage, mutants, gate
simulation, macros, grid, power and constraints, finds no DRC marker
outside the stock blocks' rules; the router's markers (routing and lvs) and
the other misses are on listed rows, and the run from an empty build folder
(top-signoff-8) ends SIGNOFF OPEN. The project's checks on
the final netlists (`doc/checks.rst`) pass scan shift on all 12 chains
(scan-s7), the four-state run and the targets but the switch's utilization
(targets-s5), and fail flat timing (flat-s9) and the clock report
(clocks-s9).

The top's synthesis takes the partitions' ports from the views committed in
`views/`, as the build of top-route-l and top-final-g did. A rebuild from an
empty build folder at commit 17b119b (top-route-m, `runs/top_route.rst`)
repeats the recorded placement, tree and global route figures, the
detailed route's 53 markers and the final stage's figures, picture and
supply points of top-final-g (top-final-i), and the top's sign-off on it
(top-signoff-8) passes its record check and its DRC deck and ends SIGNOFF
OPEN on the listed rows.

Open:

- The top's routing and LVS. The signed-off layout (top-route-m) has 53
  router markers and one VDD-VSS short at bank 2's west edge. The layout
  with straight crossings (top-route-n) has none there, but 38 M6 shorts
  over the switch join VDD and VSS. The route with the jogs kept clear of
  the partitions (top-route-o) ends with one M2 spacing marker at bank 2's
  west edge and no marker on a supply net; the top's full sign-off on its final
  stage (top-final-k) is the next run (`runs/top_route.rst`).
- The top's ECO stage (`make taimen_mbx-final TOP_FINAL_DB=6_eco`, with
  `flow/taimen_mbx/pin_ends.tcl`) is in the tree but outside the hand-off:
  at commit 1d886db it left 109 markers and -736.3 ps of setup
  (top-eco-f, top-final-h), because its 1,810 rerouted nets detoured round
  the M7 columns over the banks that the global router counts as full.
- Hold at the banks' `cons_ready` inputs: bank 0's clock riser now runs
  straight (317 um before), and the worst is bank 1's (-40.1 ps), whose
  riser still detours (269.5 um for 194.7 um), in the flow's timing of
  top-final-j.
- The top's setup into lanes 15, 14 and 4 and `inj_credit[59]`, slew, IR
  drop, clock slew and clock balance, as listed in `signoff/pending`.
- Flat timing and the clock report on the final netlists (flat-s9,
  clocks-s9): all four flat sessions fail, and the clock report fails 9 of
  10 boundaries at SS (up to 98.0 ps).
- The bank's slack at its input clock gate (-27.2 ps), which sizing does not
  move and whose ECO reroute stops with DRT-1231 (bank-eco-2), its slew pins,
  and the switch's utilization (32.7% against 50%), which stays listed.
- Both functional ECOs.

Open items of the sign-off command and of the floorplan check stand in
`signoff/pending`.

## Use

    make model                   # the two Murphi models (outside CI)
    make bench                   # signoff --only lock,design,bench,coverage,mutants at every level
    make mbx_bank-place          # synthesis to a placed database (also mbx_switch, taimen_mbx)
    make mbx_bank-final          # clock tree, routing, ECO (levels in ECO_LEVELS), fill, extraction and GDS
    make mbx_bank-views          # the partition's abstract and its slow, typical and fast Liberty
    make taimen_mbx-final        # the top's layout: route, threshold swaps on the routed database, final stage; TOP_FINAL_DB=6_eco adds the ECO stage
    make check-floorplan-mbx_bank
    make -j2 checks              # the project's own checks (doc/checks.rst)
    make early                   # signoff --early at every level
    make ci                      # what .ci/run runs
    make signoff                 # each level through its final stage, then its full sign-off run
    make publish-views-mbx_bank  # a routed partition's views into views/ (also mbx_switch)
    make publish-sources         # the top's supply points into signoff/taimen_mbx.sources.toml

The test command is `make ci`, which `.ci/run` calls. It runs the function
checks of every level with coverage and mutants, places both partitions and
synthesizes the top (its partitions' ports from the views committed in
`views/`), then runs the early sign-off of every level (the top's on those
views), the partitions' floorplan and scan check and the four-state reset run.
In a clean clone with an empty HOME it passed (SIGNOFF PARTIAL at every level,
the switch's floorplan check OPEN on its listed utilization, the top's netlist
26,212 cells) in 1,501 s at low priority beside a full rebuild, with no failing
step, on commit 17b119b.

## Tools

The flow needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
KLayout, rumur (for `make model`), GNU make and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The project's sign-off is the installed
`signoff` command: only its `SIGNOFF PASS` counts as signed off, and its
configurations are in `signoff/`.
