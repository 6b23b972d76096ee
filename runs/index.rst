Runs
====

Each run is named after its level and stage. Slack is the worst setup
(and hold) slack at SS with the level's constraints, the 5% derates and the
locked uncertainties, with ideal clocks before the clock tree. Area is the
die of the level. A dash means the stage did not produce the figure. The
records below the table give the cause and the fix of each run that decided
something.

.. list-table::
   :header-rows: 1
   :widths: 17 12 11 11 9 9 7 11 13

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - bank-synth-128
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 68,207
     - \-
   * - bank-place-1
     - placement
     - -458.8
     - -82,215
     - -13.9
     - \-
     - \-
     - 43,442
     - 194.7 x 185.2
   * - bank-place-2
     - placement
     - -985.0
     - -254,933
     - \-
     - \-
     - \-
     - 43,442
     - 194.7 x 185.2
   * - bank-place-3
     - placement
     - -130.5
     - -136,504
     - -13.9
     - \-
     - \-
     - 43,442
     - 194.7 x 185.2
   * - bank-place-3a
     - placement
     - +0.4
     - 0
     - -13.8
     - \-
     - \-
     - 43,257
     - 194.7 x 186.8
   * - bank-place-4
     - placement
     - -3.5
     - -25.3
     - -13.8
     - \-
     - \-
     - 43,257
     - 194.7 x 186.8
   * - switch-place-0
     - placement
     - -305
     - \-
     - \-
     - \-
     - \-
     - 12,219
     - \-
   * - switch-place-1
     - placement
     - +45.0
     - 0
     - +0.9
     - \-
     - \-
     - 12,219
     - 74.4 x 74.5
   * - switch-place-6
     - placement
     - -23.2
     - -227.2
     - +1.2
     - \-
     - \-
     - 12,219
     - 74.4 x 74.5
   * - bank-place-5
     - placement
     - +0.8
     - 0
     - -14.0
     - \-
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-cts-1
     - clock tree
     - -9.3
     - -9.3
     - -2.0
     - \-
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-route-1
     - routing, stopped (bank-place-4)
     - -66.6
     - -5,786
     - -7.0
     - 0
     - \-
     - 43,257
     - 194.7 x 186.8
   * - bank-route-2
     - routing, failed (DPL-0036)
     - -12.4
     - -12.4
     - -7.1
     - 0
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-route-3
     - routing, stopped
     - -12.4
     - -12.4
     - -0.9
     - 0
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-route-4
     - routing, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-route-5
     - routing, lost with the session
     - -12.4
     - -12.4
     - -0.9
     - 0
     - \-
     - 43,666
     - 194.7 x 187.1
   * - bank-route-6
     - routing
     - -12.4
     - -12.4
     - -0.9
     - 0
     - 0
     - 43,666
     - 194.7 x 187.1
   * - bank-final-6
     - fill, extraction, GDS
     - -5.0
     - -5.0
     - -3.6
     - \-
     - 0
     - 43,666
     - 194.7 x 187.1
   * - bank-signoff-1
     - full sign-off
     - -4.4
     - -4.4
     - -3.6
     - \-
     - 0
     - 43,658
     - 194.7 x 187.1
   * - bank-signoff-2
     - full sign-off, OPEN
     - -4.4
     - -4.4
     - -3.6
     - \-
     - 0
     - 43,658
     - 194.7 x 187.1
   * - switch-place-7
     - placement
     - -9.0
     - -78.9
     - +0.6
     - \-
     - \-
     - 12,219
     - 138.8 x 74.5
   * - switch-cts-1
     - clock tree
     - +0.1
     - 0
     - +1.3
     - \-
     - \-
     - 12,219
     - 138.8 x 74.5
   * - switch-route-1
     - routing, stopped
     - -1.2
     - -2.1
     - +1.2
     - 0
     - 2,847
     - 12,219
     - 138.8 x 74.5
   * - switch-route-2
     - routing, lost (script edited in the run)
     - -3.0
     - -10.1
     - +2.3
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-route-3
     - GDS (final stage)
     - -8.8
     - -219.0
     - +1.6
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-eco-2
     - ECO on the routed block
     - -3.0
     - \-
     - \-
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-2
     - full sign-off
     - -5.9
     - -7.4
     - +1.1
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-3
     - full sign-off, OPEN
     - -5.9
     - -7.4
     - +1.1
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - top-synth-1
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 38,081
     - \-
   * - top-synth-2
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 28,080
     - \-
   * - top-place-a
     - placement
     - -304.1
     - -2,199
     - -161.4
     - \-
     - \-
     - 41,691
     - 409.0 x 701.5
   * - top-place-c
     - placement
     - -31.3
     - -33.1
     - +12.0
     - \-
     - \-
     - 26,325
     - 409.0 x 701.5
   * - top-cts-a
     - clock tree, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,325
     - 409.0 x 701.5
   * - top-cts-b
     - clock tree, stopped
     - -2,286.2
     - \-
     - -2,779.0
     - \-
     - \-
     - 26,325
     - 409.0 x 701.5
   * - top-place-d1
     - placement, stopped
     - -2,670.9
     - \-
     - \-
     - \-
     - \-
     - 26,325
     - 409.0 x 702.3
   * - top-place-d
     - placement
     - -498.7
     - -669.9
     - -41.7
     - \-
     - \-
     - 26,325
     - 409.0 x 702.3
   * - top-place-e
     - placement
     - +1.1
     - 0
     - -41.7
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-place-f
     - placement
     - +1.8
     - 0
     - -41.7
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-cts-c
     - clock tree, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,325
     - 409.0 x 702.3
   * - top-cts-d
     - clock tree, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,325
     - 409.0 x 702.3
   * - top-cts-e
     - clock tree, stopped
     - -1,014.2
     - -436,585
     - -467.5
     - \-
     - \-
     - 26,325
     - 409.0 x 702.3
   * - top-place-g
     - placement
     - +15.1
     - 0
     - -41.7
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-cts-f
     - clock tree, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-cts-g
     - clock tree
     - -20.5
     - -20.5
     - +7.9
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-gr-a
     - global route, stopped
     - \-
     - \-
     - \-
     - 768,529
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-place-h
     - placement, failed
     - -204,372.3
     - \-
     - -25.5
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-place-i
     - placement, failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-place-j
     - placement
     - -203.5
     - -43,980
     - -25.5
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-cts-h
     - clock tree
     - -266.2
     - -82,208
     - +9.3
     - \-
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-gr-b
     - global route, stopped
     - \-
     - \-
     - \-
     - 713,196
     - \-
     - 26,241
     - 409.0 x 702.3
   * - switch-route-4
     - rebuild, route, ECO and final
     - -3.0
     - -10.1
     - +1.1
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-5
     - full sign-off after a second rebuild, OPEN
     - -5.9
     - -7.4
     - +1.1
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-4
     - full sign-off, OPEN
     - -5.9
     - -7.4
     - +1.1
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - bank-place-6
     - placement, arrays mapped first
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,618
     - 194.7 x 187.1
   * - bank-cts-2
     - clock tree
     - -34.9
     - -37.3
     - +0.1
     - \-
     - \-
     - 43,618
     - 194.7 x 187.1
   * - bank-route-7
     - routing and final, no ECO
     - -27.2
     - -55.8
     - -1.7
     - 0
     - 0
     - 43,618
     - 194.7 x 187.1
   * - bank-signoff-4
     - full sign-off after a second rebuild, OPEN
     - -27.8
     - -56.4
     - -1.4
     - \-
     - 0
     - 43,618
     - 194.7 x 187.1
   * - bank-signoff-3
     - full sign-off, OPEN
     - -27.8
     - -56.4
     - -1.4
     - \-
     - 0
     - 43,618
     - 194.7 x 187.1
   * - top-gr-c
     - global route, first pass, M8 in range
     - \-
     - \-
     - \-
     - 159,037
     - \-
     - 26,241
     - 409.0 x 702.3
   * - top-place-k
     - placement, band N 124.7 um
     - -450.7
     - -141,145
     - -25.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-i
     - clock tree
     - -541.9
     - -211,950
     - +10.0
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-d
     - global route, 10 extra iterations
     - \-
     - \-
     - \-
     - 9,532
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-e
     - global route stage, stopped
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-f
     - global route stage, repair stopped
     - -1,147.4
     - -289,667
     - -155.1
     - 11,818
     - \-
     - 26,241
     - 409.0 x 729.5
   * - bank-eco-1
     - ECO round 1, stopped in reroute
     - -27.2
     - -31.1
     - -1.7
     - \-
     - \-
     - 43,618
     - 194.7 x 187.1
   * - top-gr-g
     - global route, no repair
     - -1,147.4
     - -289,667
     - -155.1
     - 11,818
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-j
     - clock tree, wires estimated with the tree built
     - -503.0
     - -162,139
     - -28.3
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-route-a
     - detailed routing on top-gr-g, second pass unfinished
     - \-
     - \-
     - \-
     - \-
     - 25,962 after pass 1
     - 26,241
     - 409.0 x 729.5
   * - top-gr-h
     - global route on top-cts-j, no repair
     - -1,112.9
     - -294,199
     - -53.7
     - 12,039
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-place-l
     - placement on the bank-route-7 views
     - -450.7
     - -141,145
     - -25.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-k
     - clock tree, boundary balance, repair on M4-M7 wires
     - -97.9
     - -98
     - -10.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-i
     - global route on top-cts-k
     - -605.4
     - -99,556
     - -77.0
     - 5,776
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-l
     - clock tree, repeaters over banks 0 and 1 to band N
     - -97.9
     - -98
     - -10.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-m
     - clock tree, reset inputs anchored without a reference pin
     - +2.2
     - 0
     - -10.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-n
     - tree of top-place-n, entry gates aligned to the top's registers, the supply grid with 2 um M8/M9 straps
     - -3.5
     - -64.9
     - +4.1
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-signoff-2
     - full sign-off on top-final-b, FAIL (drc, levels)
     - -356.9
     - \-
     - -50.5
     - \-
     - \-
     - 26,236
     - 409.0 x 729.5
   * - top-gr-m
     - global route with the 78 nm cut pitch on the supply stacks, same placement and tree as top-cts-n
     - -397.4
     - -66,027
     - -53.5
     - 2,530
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-final-b
     - final on top-route-d, extracted, flow constraints
     - -354.2
     - -52,562
     - -50.5
     - \-
     - 19,477
     - 26,241
     - 409.0 x 729.5
   * - top-route-d
     - first detailed routing pass on top-gr-l, 34 minutes on eight threads; the repair passes stopped with DRT-1231
     - \-
     - \-
     - \-
     - \-
     - 19,477
     - 26,241
     - 409.0 x 729.5
   * - top-gr-l
     - global route on top-cts-n, resistance-aware layer assignment
     - -366.0
     - -61,124
     - -41.9
     - 1,987
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-k
     - global route on top-cts-m, resistance-aware layer assignment
     - -192.1
     - -12,600
     - -30.8
     - 3,288
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-j
     - global route on top-cts-l
     - -369.1
     - -27,590
     - -38.1
     - 1,886
     - \-
     - 26,241
     - 409.0 x 729.5
   * - grx-a
     - probe: top-gr-j with -resistance_aware
     - -221.8
     - -13,608
     - -40.5
     - 1,897
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-route-b
     - detailed routing on top-gr-j, 20 passes, stopped in pass 2
     - \-
     - \-
     - \-
     - \-
     - 19,809 after pass 1
     - 26,241
     - 409.0 x 729.5
   * - top-route-c
     - detailed routing on top-gr-j, first pass alone
     - \-
     - \-
     - \-
     - \-
     - 19,809
     - 26,241
     - 409.0 x 729.5
   * - top-final-a
     - fill, extraction and GDS on top-route-c
     - -491.7
     - -84,383
     - -43.4
     - \-
     - 19,809
     - 26,241
     - 409.0 x 729.5
   * - top-gr-n
     - global route of top-cts-n with the banks' free edges and the gap between banks 0 and 1 blocked on M2 to M6
     - -343.1
     - -56,504
     - -42.6
     - 5,062
     - \-
     - 26,241
     - 409.0 x 729.5
   * - grt-probe-1
     - top-gr-n with -critical_nets_percentage 10, not kept
     - -343.1
     - -56,504
     - -42.6
     - 5,062
     - \-
     - 26,241
     - 409.0 x 729.5
   * - grt-probe-2
     - top-gr-n with M7 at no adjustment over the banks, not kept
     - -328.4
     - -48,474
     - -51.3
     - 5,369
     - \-
     - 26,241
     - 409.0 x 729.5
   * - grt-probe-3
     - top-gr-n on the CUGR engine, not kept
     - -2,576.6
     - -287,978
     - -187.6
     - 92,589
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-o
     - placement with a buffer at the foot of each of 1,156 crossings (place -35.2 ps, tree +0.4 ps), top-gr-n's blockages, not kept
     - -363.4
     - -57,857
     - -57.4
     - 4,077
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-p
     - top-gr-n and the west strip beside bank 1 blocked on M3 and M5 over its whole height, which cuts off 14 buffers
     - -250.2
     - -14,341
     - -54.6
     - 6,575
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-q
     - top-gr-o's foot buffers with top-gr-p's blockages, not kept
     - -276.5
     - -25,564
     - -58.4
     - 4,568
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-route-e
     - all router passes in one session on ten threads, on top-gr-m, 1 h 58 min, 29.9 GB
     - \-
     - \-
     - \-
     - \-
     - 26
     - 26,241
     - 409.0 x 729.5
   * - top-gr-r
     - global route of top-cts-n with the committed blockages: the banks' free edges and gap on M2 to M6, the west strip beside bank 1 on M3 and M5 with 5.4 um kept free at each end
     - -261.2
     - -15,645
     - -48.3
     - 6,846
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-final-c
     - final on top-route-e, extracted, flow constraints
     - -377.2
     - -59,679
     - -89.2
     - \-
     - 26
     - 26,241
     - 409.0 x 729.5
   * - top-signoff-3
     - full sign-off on top-final-c, FAIL (record: power now counts the partitions); drc 10 markers, lvs 1 short group
     - -377.2
     - \-
     - -101.6
     - \-
     - 10
     - 26,236
     - 409.0 x 729.5
   * - top-route-f
     - all router passes on top-gr-r, 2 h 40 min on ten threads, 24.8 GB; 292 markers in the west strip beside banks 2 and 3
     - \-
     - \-
     - \-
     - \-
     - 305
     - 26,241
     - 409.0 x 729.5
   * - top-final-d
     - final on top-route-f, extracted, flow constraints
     - -190.1
     - -7,723
     - -58.1
     - \-
     - 305
     - 26,241
     - 409.0 x 729.5
   * - top-signoff-4p
     - partial sign-off (no drc, bench or equivalence) on top-final-d, committed configuration
     - -189.5
     - \-
     - -58.1
     - \-
     - 305
     - 26,236
     - 409.0 x 729.5
   * - top-gr-s
     - global route of top-cts-n with the west edges of banks 2 and 3 blocked on M6 only
     - -291.4
     - -16,168
     - -56.2
     - 6,439
     - \-
     - 26,241
     - 409.0 x 729.5
   * - eco-probe-1
     - top-final-d's netlist and parasitics with 3, 4 and 5 of the switch branch's seven clock delay buffers removed (flow timing); row: 4 removed
     - -190.1
     - -7,619
     - -19.4
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - eco-probe-2
     - ECO stage repairs on top-route-f without the routes; stopped in legalization (DPL-0033, a repeater off the site grid)
     - -154.1
     - -3,881
     - +4.4
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - eco-probe-3
     - ECO stage repairs on top-route-f without the routes, earlier cells locked: 257 hold buffers, 411 resized, 1,340 nets to route again
     - -154.1
     - -3,881
     - +4.4
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-route-g
     - all router passes on top-gr-s, 2 h 34 min on ten threads, 25.3 GB; 78 markers in the south arm (M6 shorts with the west-edge blockage), 27 over bank 0
     - \-
     - \-
     - \-
     - \-
     - 111
     - 26,241
     - 409.0 x 729.5
   * - slew-probe-1
     - top-gr-s timed on its own parasitics: 1,064 slew violators
     - -291.4
     - -16,168
     - -56.2
     - 6,439
     - \-
     - 26,241
     - 409.0 x 729.5
   * - slew-probe-3
     - tree stage's repair of top-cts-n with the channel's capacity from its rows' length, at global route: 862 slew violators
     - -204.0
     - -14,090
     - -52.5
     - 6,264
     - \-
     - 26,241
     - 409.0 x 729.5
   * - slew-probe-4
     - slew-probe-3 and the west strip's nets repaired with M2 and M3 parasitics, at global route: 697 slew violators
     - -173.4
     - -15,519
     - -26.6
     - 5,687
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-place-o
     - placement on a new machine, the channel's capacity from its rows' length
     - -450.7
     - -143,110
     - -24.2
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-o
     - tree stage on top-place-o, the same channel capacity: 409 cells in the channel
     - -4.7
     - -93
     - +3.1
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-t
     - global route of top-cts-o, west edges of banks 2 and 3 free: repeater chains from the west strip into the channel and back, 14,290 overflow on M6; stopped before detailed routing
     - -245.6
     - -49,528
     - -54.5
     - 19,704
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-place-p
     - placement with the channel kept for repeaters whose nets end beyond both banks
     - -450.7
     - -141,145
     - -24.2
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-p
     - tree stage on top-place-p
     - -3.5
     - -65
     - +4.1
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-u
     - global route of top-cts-p, west edges of banks 2 and 3 free
     - -283.3
     - -21,631
     - -53.2
     - 5,954
     - \-
     - 26,241
     - 409.0 x 729.5
   * - switch-route-5
     - switch-route-4 repeated on a new machine (rebuild, route, ECO and final): routing 3,496 s, 13.6 GB; final views equal to the committed ones byte for byte
     - -3.0
     - \-
     - +1.1
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - bank-route-8
     - rebuild from synthesis on a new machine, route and final: routing 8,070 s, 24.9 GB; final views equal to the committed ones byte for byte
     - -27.2
     - -56
     - -1.7
     - 0
     - 0
     - 43,618
     - 194.7 x 187.1
   * - switch-signoff-6
     - full sign-off after a third rebuild, OPEN
     - -5.9
     - -7.4
     - +1.1
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - top-route-h
     - all router passes on top-gr-u on ten threads: 40 of 50 markers are M6 shorts on the free west edge of banks 2 and 3, none over bank 0
     - \-
     - \-
     - \-
     - \-
     - 50
     - 26,241
     - 409.0 x 729.5
   * - top-eco-a
     - ECO stage on top-route-h, repairs on its extraction before routing: 576 hold cells, 399 resized, 1,969 nets to route again; its first detailed route stopped with DRT-1231
     - -149.6
     - -5,325
     - -29.5
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - bank-signoff-5
     - full sign-off of bank-route-8 (--record), OPEN
     - -27.8
     - -56.4
     - -1.4
     - \-
     - 0
     - 43,610
     - 194.7 x 187.1
   * - top-eco-a2
     - ECO stage on top-route-h, second attempt with the DRT-1231 pin's net routed again: all 30 router passes, 16,857 s, 48.8 GB; 32 M6 shorts on the west edge of banks 2 and 3
     - \-
     - \-
     - \-
     - \-
     - 36
     - 26,241
     - 409.0 x 729.5
   * - top-final-e
     - final stage on top-eco-a2, flow timing on extracted parasitics: lanes 15 and 4 injection, 1,476 slew pins (flow report)
     - -151.8
     - -5,542
     - -29.4
     - \-
     - 36
     - 26,241
     - 409.0 x 729.5
   * - gr-v
     - probe: M7 blocked over the west 7 um of banks 2 and 3 at global route on top-cts-p's tree; not adopted
     - -330.3
     - -25,496
     - -46.7
     - 7,162
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-signoff-5
     - full sign-off on top-final-e (--record): 119 setup endpoints at SS on lanes 15 and 4, 1 lvs short group; record written, report lost with the machine, verdict and drc figure not read
     - -150.2
     - \-
     - -92.9
     - \-
     - \-
     - 26,236
     - 409.0 x 729.5
   * - top-place-q
     - placement with every cell of a chain within the width of banks 2 and 3 moved straight up or down (channel, band N, south strip)
     - -450.7
     - -142,275
     - -24.2
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-q
     - tree stage on top-place-q, with a fifth session repairing hold in shift mode (189 cells, +10.0 ps in shift), scan_en left free; func figures before that session
     - -4.6
     - -92
     - +2.3
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-w
     - global route of top-cts-q: no overflow over banks 2 and 3 or in the west strip, 4,588 of 4,924 congested gcells over bank 0 (vertical)
     - -190.6
     - -27,495
     - -29.5
     - 5,806
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-cts-r
     - tree stage on top-place-q, the shift session with scan_en held at 1: no shift hold path under 10 ps, nothing added
     - -4.6
     - -92
     - +2.3
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-gr-x
     - global route of top-cts-r: no horizontal overflow over banks 2 and 3 or in the west strip; 5,243 of 6,234 congested gcells over bank 0, one column of 4 nets over bank 2
     - -206.2
     - -20,209
     - -58.1
     - 7,154
     - \-
     - 26,241
     - 409.0 x 729.5
   * - lane-probe-1
     - probe: top-place-q's flow with lanes 4 to 7 moved west halfway to their port columns; placement and tree stage shown, global route stopped in its sixth extra iteration after 75 min; not adopted
     - -24.3
     - -243
     - -24.3
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-route-i
     - all router passes on top-gr-x on ten threads, 9,187 s, 39.1 GB: one M3 spacing marker in band N, none on the west edge of banks 2 and 3
     - \-
     - \-
     - \-
     - \-
     - 1
     - 26,241
     - 409.0 x 729.5
   * - top-eco-b
     - ECO stage on top-route-i, repairs on its extraction before routing: 39 hold cells, 388 resized, 1,745 nets to route again; its detailed route stopped in its third pass with DRT-1231 on u_bank1/cons_slot[27] (15,894 and 784 markers after the first two), 4,890 s; second attempt top-eco-b2 routed clean
     - -82.9
     - -2,867
     - -0.4
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-eco-b2
     - ECO stage on top-route-i, second attempt with the DRT-1231 pin's net routed again: 10 router passes to zero markers, 5,310 s, 45.2 GB
     - \-
     - \-
     - \-
     - \-
     - 0
     - 26,241
     - 409.0 x 729.5
   * - top-final-f
     - final stage on top-eco-b2, flow timing on extracted parasitics: lanes 4 and 15 injection, 1,279 slew pins (flow report)
     - -85.6
     - -3,399
     - -0.3
     - \-
     - 0
     - 26,241
     - 409.0 x 729.5
   * - lane-probe-2
     - probe: lanes 4 to 7 moved west a quarter of the way to their port columns; tree stage -1.7 / -6.9 ps after repair; global route stopped in its extra iterations after about an hour; not adopted
     - -207.7
     - -36,140
     - -24.3
     - \-
     - \-
     - 26,241
     - 409.0 x 729.5
   * - top-signoff-6p
     - partial sign-off on top-final-f (routing, slack, equiv, rtl, lvs): routing and lvs pass, func hold met, shift hold -107.2 ps at the APB inputs; equiv and rtl only the 6 bank scan_in pins
     - -86.7
     - \-
     - -107.2
     - \-
     - 0
     - 26,241
     - 409.0 x 729.5
   * - bank-route-9
     - rebuild from synthesis on a new machine beside the switch and the top, route and final: routing 4,815 s, 24.3 GB; final views equal to the committed ones byte for byte
     - -27.2
     - -56
     - -1.7
     - 0
     - 0
     - 43,618
     - 194.7 x 187.1
   * - switch-place-8
     - placement with the grant's output delay at 676 ps (was 580 ps)
     - -10.4
     - -76
     - +0.6
     - \-
     - \-
     - 12,219
     - 138.8 x 74.5
   * - switch-route-6
     - tree stage (grant +0.2 ps, setup met) and routing beside the bank and the top, 3,260 s, 16.1 GB
     - -3.4
     - -10
     - +2.5
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-eco-3
     - ECO stage on switch-route-6, figures on its own extraction after the second round; LEF equal to the committed one, Liberty views new
     - +0.7
     - 0
     - +3.2
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-7
     - full sign-off on switch-eco-3 (--record): SIGNOFF FAIL, 25 passed; slack met (its pending row removed), clock pin slew 65.3 ps at TT on 2 input registers of lane 0, 88 um from their leaf buffer
     - +1.1
     - \-
     - +3.0
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-eco-4
     - ECO stage with an own clock buffer beside each register clock pin over 60 ps at SS (2 buffers); hold -5.9 ps at those registers after routing, since the buffers' nets were estimated at the hold repair
     - +0.6
     - 0
     - -5.9
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - top-place-r
     - placement from synthesis with the mended clear masks and the top's scan segments at the chain tails
     - -512.9
     - -245,782
     - -24.2
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-cts-s
     - tree stage on top-place-r, 4,418 hold cells; the shift session found no shift hold path under 10 ps
     - +1.3
     - 0
     - -11.6
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-gr-y
     - global route of top-cts-s, 1,766 s
     - -208.9
     - -19,123
     - -17.8
     - 5,380
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-route-j
     - all router passes on top-gr-y on ten threads, first hour beside the partitions' routes, 7,880 s, 31.4 GB: 39 markers, 27 on the west edge of banks 2 and 3 and 12 on bank 1's edge at x 208 um, M6 shorts against the banks' supply pins
     - \-
     - \-
     - \-
     - \-
     - 39
     - 26,212
     - 409.0 x 729.5
   * - top-eco-c
     - ECO stage on top-route-j with the switch views of switch-eco-4: stopped in hold repair with RSZ-0060 (1,121 hold buffers) after 577 s; figures before repair, lane 15's chain with 385 um over banks 3 and 2 unrepeated, bank 3's cons_data outputs 150 ps early
     - -462.2
     - \-
     - -153.5
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - switch-eco-5
     - ECO stage as switch-eco-4 with hold repaired to a 10 ps margin: 85 cells added, 1,751 s; the two re-clocked registers still -6.4 ps of hold after routing; not kept
     - 0.0
     - 0
     - -6.4
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-eco-6
     - ECO stage moving each register clock pin over 60 ps at SS to the nearest leaf of its tree (2 pins to clknet_4_8), 6 cells added, 24 nets routed again; LEF equal to the committed one
     - +0.6
     - 0
     - +3.3
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-8
     - full sign-off on switch-eco-6 (--record): SIGNOFF PASS, 27 checks passed
     - +0.9
     - \-
     - +3.8
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - eco-probe-4
     - clock arrivals and the branch balance step on top-route-j's extraction: trunk wires 271 / 205 ps against 137 / 112 ps estimated, bank 3 237 ps early at SS and 210 ps at FF; the step asks +9 on bank 3, +1 on bank 1, -1 on the switch
     - -462.2
     - \-
     - -153.5
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - eco-probe-5
     - ECO stage with the branch balance on top-route-j in a scratch folder, stopped by hand in its incremental route: hold -67.3 ps after the balance, 832 hold buffers, 9 endpoints left (bank 0 and 1 cons_ready)
     - -389.2
     - -44,856
     - -71.2
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - bank-signoff-6
     - full sign-off of bank-route-9 (beside the top's global route), SIGNOFF OPEN on slack and electrical as bank-signoff-5; the run the top's levels check reads
     - -27.8
     - \-
     - -1.4
     - \-
     - 0
     - 43,618
     - 194.7 x 187.1
   * - top-place-s
     - top placement on the switch's final views (switch-eco-6), channel bins searched along the whole channel
     - -627.0
     - -247,818
     - -24.2
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-cts-t
     - tree stage of top-place-s with the trunk's double-spacing rule: 4,419 hold cells, shift hold +10.1 ps
     - +3.2
     - 0
     - -11.5
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-gr-z
     - global route of top-cts-t, 1,993 s
     - -223.1
     - -31,128
     - -33.0
     - 6,236
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-route-k
     - detailed route of top-gr-z, 8,062 s, 26.9 GB: 53 markers, all but one on bank 2's west edge (x 21 um, 50 on M6)
     - \-
     - \-
     - \-
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - top-eco-d
     - ECO stage on top-route-k: branch balance +1 / -1 / +3 on banks 1 to 3, 36 channel repeaters, 344 hold cells; detailed route stopped with DRT-1231 in attempts 1 (1,671 s) and 2 (4,028 s, 1,158 markers after the second pass), attempt 3 running at commit; figures before routing
     - -190.4
     - -15,820
     - -44.1
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - bank-route-10
     - rebuild from synthesis on a new machine beside the switch and the top, route and final: routing 4,053 s, 25.3 GB; final views equal to the committed ones byte for byte
     - -27.2
     - -56
     - -1.7
     - 0
     - 0
     - 43,618
     - 194.7 x 187.1
   * - bank-signoff-7
     - full sign-off of bank-route-10 (--record): SIGNOFF OPEN on slack and electrical, figures of bank-signoff-6; the run the top's levels check reads
     - -27.8
     - \-
     - -1.4
     - \-
     - 0
     - 43,618
     - 194.7 x 187.1
   * - switch-route-7
     - rebuild from synthesis on a new machine beside the bank and the top: routing 2,195 s, 16.0 GB
     - \-
     - \-
     - \-
     - 0
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-eco-7
     - ECO stage on switch-route-7 (first round 2,542 s, second 63 s), figures of switch-eco-6; final views equal to the committed ones byte for byte
     - +0.6
     - 0
     - +3.3
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - switch-signoff-9
     - full sign-off on switch-eco-7 (--record): SIGNOFF PASS, 27 checks passed; the run the top's levels check reads
     - +0.9
     - \-
     - +3.8
     - \-
     - 0
     - 12,219
     - 138.8 x 74.5
   * - top-route-l
     - rebuild from synthesis on a new machine (placement, tree and global route repeat top-place-s, top-cts-t and top-gr-z), detailed route 10,585 s beside both partitions, 26.4 GB: 22,810 markers after the first pass, 53 after the 30th at bank 2's west edge
     - \-
     - \-
     - \-
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - top-final-g
     - final stage on top-route-l's routed database without the ECO stage (TOP_FINAL_DB=6_route_repair), 706 s; figures on its extraction
     - -513.0
     - -52,624
     - -78.5
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - top-signoff-7
     - full sign-off on top-final-g (--record): SIGNOFF FAIL, 22 passed; equiv and rtl pass with every partition input; routing and lvs fail on the router's markers, drc on a pending row with nothing under it; slack, electrical, ir, clocks and levels open
     - -512.8
     - \-
     - -97.7
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - riser-probe-1
     - STA probe on top-final-g: bank 0's clock riser net (313 um, 4.1 kOhm, 61.7 fF) sets the hold window at cons_ready; with its resistance halved in the SPEF, hold -68.1 to -6.7 ps at FF and setup +92.5 to +31.7 ps at SS
     - \-
     - \-
     - -6.7
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - top-eco-f
     - ECO stage on top-route-l with M6 obstructions across the banks' free strips at each supply pin row: repairs as top-eco-d, 1,810 nets routed again, all 30 passes in 16,701 s (28.6 GB): 109 markers, 57 over banks 0 and 1 and 31 in the west strip of banks 2 and 3; figures before routing
     - -190.4
     - -15,820
     - -44.1
     - \-
     - 109
     - 26,212
     - 409.0 x 729.5
   * - top-final-h
     - final stage on top-eco-f's database, figures on its extraction: worse than top-final-g in setup and router markers, not the hand-off; no sign-off run
     - -736.3
     - -40,805
     - -56.1
     - \-
     - 109
     - 26,212
     - 409.0 x 729.5
   * - synth-probe-1
     - the top's synthesis of da051fb's RTL with and without the partitions' views in the build folder: 26,212 and 26,228 cells, different lane and APB netlists
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,212
     - \-
   * - top-route-m
     - rebuild from an empty build folder at 17b119b beside both partitions: placement, tree and global route repeat top-place-s, top-cts-t and top-gr-z; detailed route run again from its global route database alone at ten threads, 27,082 markers after pass 1, 2,845 after pass 2, 311 after pass 6 and 53 after its 31st pass as top-route-l (1,885,006 um, 13,713 s)
     - -223.1
     - -31,128
     - -33.0
     - 6,236
     - 53
     - 26,212
     - 409.0 x 729.5
   * - switch-signoff-10
     - full sign-off of the switch rebuilt beside top-route-m (views byte for byte equal to the committed ones): SIGNOFF PASS, 28 passed, record within its bounds
     - +0.9
     - \-
     - +3.8
     - \-
     - \-
     - 12,219
     - 138.8 x 74.5
   * - bank-signoff-8
     - full sign-off of the bank rebuilt beside top-route-m (views byte for byte equal to the committed ones): SIGNOFF OPEN, 27 passed, slack and electrical open on their rows, record within its bounds
     - -27.8
     - \-
     - -1.4
     - \-
     - 0
     - 43,618
     - 194.7 x 187.1
   * - top-final-i
     - final stage on top-route-m's routed database (TOP_FINAL_DB=6_route_repair), 683 s; figures on its extraction equal to top-final-g's, picture and supply point list byte for byte equal to the committed ones
     - -513.0
     - -52,624
     - -78.5
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - top-signoff-8
     - full sign-off on top-final-i, the top rebuilt from an empty build folder (no --record): SIGNOFF OPEN, 24 passed; drc and record pass (setup -0.51281 ns, hold -0.09768 ns, 1.885e6 um); routing, lvs, slack, electrical, ir, clocks and levels open on their rows
     - -512.8
     - \-
     - -78.5
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - route-repair-probe-2
     - 376 nets routed again on top-route-m's routed database, the 18 nets at its markers and the detoured crossings, with straight guides: stopped in the first pass at 21,298 markers at 20%, since the router takes every net from its guides again
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - crossing-probe-1
     - routing stage with straight guides for 371 crossings, jogs on the pins' rows: stopped in the first pass at 8,058 markers at 10% (top-route-m 302)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - crossing-probe-2
     - as crossing-probe-1 with the jogs free within 4.6 um of the pin on M2 to M6: stopped in the first pass at 26,701 markers at 20% (top-route-m 3,454)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,212
     - 409.0 x 729.5
   * - swap-probe-1
     - threshold swaps alone on top-final-i's extraction: 1,208 swaps, -524.3 to -467.4 ps setup, hold unchanged; the resizer's swaps removed the wires of 1,671 nets, swaps on the routed database keep them
     - -467.4
     - -42,370
     - -68.1
     - \-
     - 53
     - 26,212
     - 409.0 x 729.5
   * - top-route-n
     - routing stage on top-gr-z with straight guides for 371 bank crossings and bank 0's clock riser (jogs on nine rows beyond the far pin), 30 passes in 11,215 s (33.6 GB): 39 markers, 38 M6 shorts over the switch where jogs below its north pins ran inside it, one M2 spacing marker at bank 2's west edge; 1,848,398 um
     - \-
     - \-
     - \-
     - \-
     - 39
     - 26,212
     - 409.0 x 729.5
   * - top-final-j
     - route repair stage on top-route-n (968 threshold swaps, SLVT 3.3%) and final stage, 741 s; figures on its extraction; supply points equal to the committed ones; no sign-off run
     - -259.3
     - -13,957
     - -40.1
     - \-
     - 39
     - 26,212
     - 409.0 x 729.5
   * - top-route-o
     - routing stage with the jog rows clear of every partition, started from top-gr-z, 30 passes in 11,131 s (49.0 GB): 27,014 markers after the first pass (top-route-m 27,082), 1 at the end, an M2 spacing marker of net9359 at bank 2's west edge; 1,847,333 um; route repair stage on it: 948 swaps, -321.5 to -268.1 ps setup, hold -34.1 ps
     - -268.1
     - -16,227
     - -34.1
     - \-
     - 1
     - 26,212
     - 409.0 x 729.5
   * - top-final-k
     - final stage on top-route-o after its route repair stage, 763 s; figures on its extraction; supply points equal to the committed ones; no sign-off run yet
     - -256.2
     - -13,170
     - -41.7
     - \-
     - 1
     - 26,212
     - 409.0 x 729.5

The cell counts are those of synthesis (the top's own cells, partitions
aside). Hold before the clock tree is not repaired and is not a sign-off
figure. From the clock tree on, slack is the worst of the slow and the fast
corner with propagated clocks. In the partitions' routing rows it is the
figure after repair on global route parasitics; the top's global route rows
(top-gr-h on) carry no repair, which its tree stage does, and top-final-a is
on extracted parasitics. DRC is the detailed router's count after
its last finished pass. A running or stopped run has no final figure.

.. toctree::
   :maxdepth: 1

   bank_size
   bank_place
   switch_place
   top_size
   function
   top_place
   top_cts
   top_route
   partition_route
   switch_signoff
   bank_signoff
   top_signoff
