Top global route (top-gr-a, top-place-h)
========================================

The stage is ``flow/taimen_mbx/global_route.tcl``. The top routes signals on
M2 to M7 and clocks on M4 to M7, with a 25% adjustment on every layer, and
crosses a partition on M7 only, since the partitions block M1 to M6.

First global route (top-gr-a)
-----------------------------

top-gr-a started from the tree of top-cts-g. Its first routing pass left an
overflow that 12 extra iterations in 37 minutes did not remove, and the run
was stopped. A pass of its own with congestion allowed and no extra
iteration gave this report::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      1531092    618416   40.39%    93 /  1 / 100764
    M3      1842672    846390   45.93%     1 /  8 / 280554
    M4      1483408    645017   43.48%   108 /  2 / 104015
    M5      1382908    577058   41.73%     1 / 13 / 220712
    M6      1010413    362858   35.91%    18 /  0 /  41452
    M7       914323    118410   12.95%     1 /  6 /  21032

The congestion report lists the first 20,000 overflowing cells of the
routing grid, not all of them. Grouped by region, those lay in the 6 um
north strip above banks 0 and 1 (24,549 horizontal), over bank 0 (17,268
vertical and 7,940 horizontal, on layers that the bank blocks), over the
switch (8,622 horizontal) and over bank 1 (11,729). The west strip, the
channel between banks 2 and 3 and the south strip had none, which answers
review finding R3 at global route.

The cause lay in the north strip. 2,275 nets there, with every pin above
the banks, ran more than 20 um along the strip. They join the port buffers
of cores 0 to 7 to their pins and to repeaters of type ``BUFx12`` and
``BUFx16f``. Placement had put those repeaters on the buses that cross banks
0 and 1 to band N, over the bank, and then moved them just outside the
bank's nearest edge, which for most was the north strip. The strip filled up
and the detailed placer pushed the port buffers along it, up to 97 um from
their pins (``inj_last[0]`` 67 um, ``cons_data[871]`` 47 um). Only 1,040
nets cross bank 0 from edge to edge, against about 2,000 free M7 tracks
over it, so the crossing itself has room.

Placement therefore holds the nets that cross a partition from repair
(``crossing_nets`` in ``obstacles.tcl``), and the global route stage sizes
their drivers with the wires timed on M7, with wires of up to 300 um left
whole.

top-place-h held every net with pins on both sides of a partition, 1,334 of
them. That took in the resets and other nets of many pins, whose buffer trees
were then not built, and setup at placement read -204,372 ps. The run was
stopped, and only nets of at most three pins are held since (1,262 nets).
top-place-i then stopped in ``repair_timing``, which does not pass over a
dont_touch net but fails on it (ODB-0372 on ``copy_enable[15]``). The nets
are now released before it, and setup at placement and after the tree is
repaired by sizing alone (``-skip_buffering``), so that no repeater is put
on those wires before they are timed on M7.

Second global route (top-place-j, top-cts-h, top-gr-b)
------------------------------------------------------

top-place-j held 1,262 nets across the partitions from repair and placed
the port buffers beside their pins: no net in the north strip runs more than
20 um along it (2,275 in top-place-g). Setup at placement read -203.5 ps and
hold -25.5 ps, on the placement estimate, which times the held wires over
the banks at the platform's mean signal resistance (32 ohm/um against 12.5
on M7). The tree (top-cts-h, on the bank's final views) balanced the
partitions to within 12 ps of the top's 475.2 ps before repair; read afresh
after repair, setup was -266.2 ps on the held wires of core 4's injection
port, hold +9.3 ps, with 2,650 slew violations left for the global route.

top-gr-b again ended its first pass with overflow and was stopped in its
sixth extra iteration. Its pass with congestion allowed gave::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      1453017    518511   35.69%    19 /  1 /  27623
    M3      1751931    820180   46.82%     0 /  5 / 292445
    M4      1421442    557907   39.25%    19 /  2 /  36607
    M5      1315815    610042   46.36%     1 /  6 / 304221
    M6       964680    331157   34.33%    18 /  0 /  27493
    M7       871170     81763    9.39%     0 /  2 /  24807
    Total   7778055   2919560   37.54%    57 / 16 / 713196

In the 20,000 grid cells that its congestion report lists, the north strip
is clear (410 against 24,549 in top-gr-a), and the worst
horizontal overflow of a grid cell fell from 108 to 19. What remains lies
over the partitions, on layers that they block: the router jogs the crossing
nets sideways over the bank, where only M7 is open, and puts vertical runs on
M3 and M5 there, while M7 itself is used to 9.4%. Some of those grid cells
lie under one of the top's 0.544 um M7 supply straps, but most do not, and
why the layer assignment leaves M7 for them is not known yet. The crossing nets run from pins
spread evenly along the north edge and along the banks' north pins to lanes
that stand elsewhere in band N, so most of them need a sideways jog. The next
step is to align those pins with their lanes, so that each crossing net runs
straight up M7, and to give the router the jog in band N and the north strip
with a routing blockage over the partitions below M7. The stage did not reach
detailed routing, so the top has no routed database, no GDS and no full
sign-off run in this record.

Review finding R3 (the west strip) is met at global route: no overflow lies
in the west strip, the south strip or the channel between banks 2 and 3 in
either pass. R11 (the switch's pins) is not yet met: the band around and over
the switch holds about 10,000 of the remaining horizontal overflow.

Third global route (top-gr-c, top-place-k, top-gr-d)
----------------------------------------------------

The cause of the overflow over the partitions lay in the global router's
model of them. Its resource report on the placed database of top-place-j
gives M7 the same share of the die as M3, although the partitions block M3
and leave M7 open::

    Layer     Direction    Original      Derated
    M3         Vertical     2355529      1751931
    M7         Vertical     1286229       871170

With 0.57 um tiles, M7 over the whole L would give about 5.7 million
track-tiles, and over the top's own cells alone about 1.4 million, so M7
was blocked over every partition. The router treats a layer over a block as
shut in when the layers below and above it are blocked, and it counts the
top of its layer range as blocked above. With M7 as the top layer, M7 over
a partition had no capacity, and layer assignment put the crossing buses on
M3 and M5 there, where the partitions' obstructions then counted as
overflow. Of the guides that ran inside a partition on a blocked layer,
M3 held 180,778 um and M5 168,550 um, against 18,412 um on M7.

The stage now gives the router M2 to M8 with M8 at no capacity, so that no
signal is assigned to it, and detailed routing keeps to M7 (sign-off's
``top_layer`` is M7). M7's original resource rose to 2,874,230, and the
first pass on the same database (top-gr-c, no extra iteration) fell from
697,489 to 159,037 overflow. Lowering M7's adjustment to 5% left it at
161,766, since the remaining overflow was not on M7 over the banks alone.

What remained lay in band N. The rows above the switch were the band's
height less the switch's, 22.8 um, and carried about 1,150 horizontal
guides at the switch's west end, with another 400 run across the switch,
where no horizontal layer is open. These are the lanes' wires to the
switch's north pins (1,402 of its inputs) and the store buses of banks 0
and 1. The floorplan now sizes that strip for them at 50 um, 60% of its
M2, M4 and M6 tracks, which makes band N 124.7 um and the die 409.0 x
729.5 um (top-place-k, notch 26.9% of the box). On that placement after
the tree (top-cts-i), the first pass left 53,000::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      1757898    527592   30.01%     8 /  1 /    402
    M3      2108307    582079   27.61%     0 /  5 /  19337
    M4      1722366    597673   34.70%     9 /  2 /   1042
    M5      1583791    323660   20.44%     0 /  3 /  24402
    M6      1170243    308062   26.32%    41 /  0 /   7664
    M7      2234994    693884   31.05%     0 /  3 /    153

Most of it is over bank 0, where the 153 ``store_flit`` pins of the bank
stand in 14.6 um of its north edge (x 94.3 to 108.9 in the bank) and the
bus crosses the bank to them from the switch. The router's M7 capacity over
a partition is 3 a tile there, about a third of the real tracks, so the
bus needs about 30 um of M7 and a jog in the north strip. The same holds
for bank 1's bus, and about 2,300 of the overflow is lane wiring still
taken across the switch.

Global route stage (top-gr-e, top-gr-f)
---------------------------------------

top-gr-e ran the stage as it stood, which fails on any overflow after up to
50 extra iterations. The iterations took two to four minutes each on the
loaded machine, and the run was stopped after 17 of them, at 80 minutes,
since it could not have reached detailed routing in the session. A probe
with ten iterations on the same database (top-gr-d) had ended at 9,532
overflow::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      1757898    645860   36.74%     3 /  0 /      5
    M3      2108307    680881   32.30%     0 /  1 /   2296
    M4      1722366    617747   35.87%     3 /  0 /    217
    M5      1583791    315069   19.89%     0 /  5 /   2682
    M6      1170243    225128   19.24%     7 /  0 /   3018
    M7      2234994    632369   28.29%     0 /  2 /   1314

The stage now runs ten extra iterations with congestion allowed and passes
what is left to detailed routing. top-gr-f, after DRT pin access, ended its
global route at 11,818 overflow in 36 minutes. Its congestion report lists
2,953 units between tiles, 2,952 of them vertical over bank 0, where the
crossing nets are the ``store_flit`` bus, the injection wires of cores 0 to
3 and the credit returns. On global route parasitics before repair, setup
read -1,147.4 ps and hold -155.1 ps, on the wires that placement held from
repair. ``repair_design`` on those parasitics was still in its first pass over
46,228 nets after 110 minutes, with no progress line, and it was stopped.

So that detailed routing could start in the session, the stage was run
again with ``SKIP_REPAIR`` set (top-gr-g), which writes the database after
global routing. It gave the same 11,818 overflow and the same slack, and
detailed routing started from it (top-route-a).

First detailed route (top-route-a) and the corrected tree (top-gr-h)
--------------------------------------------------------------------

top-route-a routed top-gr-g's guides on eight threads. Its first pass took
71 minutes and ended at 25,962 violations, spread over M2 to M7 rather than
gathered on M7 over bank 0 (M7: 117 shorts, 394 spacing, 1,038 end-of-line
keep-out, 293 end-of-line and 24 rechecks). No wire went onto M8 or M9, and
M7 carried 364,844 um of the 1,781,540 um. The second pass stood at 19,504
violations at 30% when this record was written, and the stage has no result
in this session; its database is from the tree that was balanced without
wires (top-cts-i) and is superseded in any case.

top-gr-h ran the global route stage without repair on the corrected tree
(top-cts-j). It ended at 12,039 overflow after ten extra iterations (M6
5,265, M5 2,996, M3 1,968, M7 1,313, M4 497), with setup -1,112.9 ps and
hold -53.7 ps on global route parasitics, against -155.1 ps of hold on the
unbalanced tree.

Global route after repair in the tree stage (top-gr-i, top-gr-j)
----------------------------------------------------------------

The global route stage no longer repairs: the tree stage now mends slew on
the placement estimate with the wires on M4 to M7 (``top_cts.rst``), and the
stage routes, times on global route parasitics and writes the database.

top-gr-i, on top-cts-k, ended at 5,776 overflow (M6 4,001, M5 661, M2 459,
M3 341, M4 311), with setup -605.4 ps (TNS -99,555 ps), hold -77.0 ps and
1,428 slew violations on global route parasitics. Of the 3,924 overflowing
grid cells in its report, 3,384 units were horizontal over bank 1 at no
capacity, near its north-west corner. The repair had put repeaters of the
crossing buses over bank 1, and the stage had moved them to the bank's west
edge, the nearest one other than the north strip: the worst path ran from
``inj_data[747]`` on the north edge 90 um west to a repeater beside bank 1,
then back east across band N to lane 5, 680 um of guides on M2 to M6 with
1,035 ps on one wire. The tree stage now moves such cells to the south edge
of bank 0 or 1 only.

top-gr-j, on top-cts-l, ended at 1,886 overflow::

    Layer   Resource   Demand    Usage   Max H / Max V / Total overflow
    M2      1770144    671287   37.92%     2 /  0 /      6
    M3      2126661    749226   35.23%     0 /  1 /    985
    M4      1733016    657948   37.97%     2 /  0 /     21
    M5      1594248    397081   24.91%     0 /  0 /      0
    M6      1181072    261851   22.17%     5 /  0 /    872
    M7      2237967    531041   23.73%     0 /  2 /      2

Its report lists 1,007 grid cells, 986 units of them vertical over bank 0,
where the store bus reaches the bank's 153 ``store_flit`` pins in 14.6 um of
its north edge. Nothing overflows over bank 1 or in the north strip any
more. On global route parasitics setup reads -369.1 ps (TNS -27,590 ps) and
hold -38.1 ps. The worst paths are long wires that the router put on M2 and
M3: ``bank_valid[3]`` from the switch runs 245 um west along the foot of
band N on M2 and down the west strip on M3 to a repeater beside bank 3 and
on to the bank's south pins (806 ps on one wire), and the APB copy
registers reach the sticky error registers in band N the same way (-301.2
ps). The router's layer assignment leaves M5 and M7 at a quarter of their
capacity, so the next step is to steer the long nets onto them.

Layer assignment probes on top-cts-l (grx-a, grx-b)
----------------------------------------------------

Two probes ran the global route of top-gr-j on the same database beside its
detailed route, with the tree stage's wire estimate set for the timing
calls:

- grx-a added ``-resistance_aware`` to ``global_route``. Overflow stayed at
  1,897 (M3 985, M6 883), M7's usage rose from 23.7% to 27.0% and M6's from
  22.2% to 26.2%, while M2 to M5 fell. On global route parasitics setup
  improved from -369.1 to -221.8 ps (TNS -27,590 to -13,608 ps) and hold from
  -38.1 to -40.5 ps with TNS -4,820 to -705 ps; 1,219 slew violations. Its
  worst paths are the injection wires of cores 4 and 5 into lanes 4 and 5,
  east of the switch, and the APB copy registers at -60 ps.
- grx-b raised the adjustment of M2 to 0.5 and of M3 to 0.45 to push long
  wires up. Its extra iterations ran slower than top-gr-j's, and it was
  stopped in the sixth of them with no result, to give the detailed route
  its cores.

``-resistance_aware`` went into the stage after this session's top runs, for its next pass.
top-gr-j's detailed route (top-route-b) was already running and was not
restarted for it.

Detailed route of top-gr-j (top-route-b, top-route-c)
-----------------------------------------------------

top-route-b started from top-gr-j with the passes bounded at 20. Its first
pass ended after 78 minutes on eight threads at 19,809 violations (against
25,962 in top-route-a), and its second pass, which again reroutes every
net, stood at 20% after 19 minutes, on course for about 90 minutes. The
router's first three passes all reroute every net, so 20 passes could not
end in the session, and the run was stopped.

The stage now runs the first pass alone (``-droute_end_iter 0``) and writes
the database with what it leaves; a later stage can route it again, and the
router then starts from the wires in place. top-route-c repeated top-route-b's
first pass exactly: 19,809 violations, 0 unrouted nets, 1,867,939 um of wire
(M2 374,666, M3 432,018, M4 383,497, M5 227,255, M6 147,233, M7 303,268,
nothing on M8 and M9), 4,762 s in all at 18.2 GB. By type and layer::

    Viol/Layer   M1   V1    M2  V2    M3   V3   M4   V4   M5   V5    M6  V6   M7
    CutSpcTbl     0    0     0   0     0  586    0  353    0  217     0 121    0
    EOL           0    0   560   0   207    0  160    0   39    0    24   0   41
    Metal Spc    29    0   370   0   867    0  476    0  500    0  1134   0  157
    Recheck      14    0  2262   0  1737    0  755    0  207    0    85   0   11
    Short         0    2  1300  36   547   23  708   44  331   12   459   7   89
    eolKeepOut    0    0  2866   0   673    0  981    0  334    0   158   0  327

By region (centre of each marker in ``6_route_drc.rpt``)::

    band N west of the switch   7,671
    band N above the switch     6,079
    band N east of the switch   2,427
    over bank 0                 2,367
    south strip                   574
    north strip                   371
    west strip                    165
    over bank 1                    47
    over bank 3                    42
    over bank 2                    34
    channel                        32

Most of what is left lies in band N, where the lanes, their repeaters and
5,323 hold buffers stand among the wires to the switch, and over bank 0,
where the store bus reaches its pins in 14.6 um. In the west strip (R3) the
first pass leaves 165 markers against 7,671 in band N west of the switch.
The passes that follow repair markers rather than reroute every net.

Global route on the aligned tree (top-gr-l)
-------------------------------------------

top-gr-l routes top-cts-n with the same settings as top-gr-k. With 5,105
fewer hold buffers in band N the overflow fell from 3,288 to 1,987 (M6 948,
M3 672, M5 328), and hold on global route parasitics reads -41.9 ps, on
``cons_data`` outputs of bank 0 against the minimum output delay of zero
from the mean arrival. Setup reads -366.0 ps (TNS -61,124 ps), against
-192.1 ps in top-gr-k::

    M3    2126661   730375   34.34%   0 / 1 / 672
    M5    1594248   352416   22.11%   0 / 1 / 328
    M6    1181072   297748   25.21%   8 / 0 / 948
    Total 10643009  3269639  30.72%  12 / 3 / 1987

The worst 20 setup endpoints are the entry registers of lanes 4, 5 and 0,
which capture ``inj_data`` with its budget of 470 ps. The port of core 4
stands at x = 44 um on the north edge and lane 4 at x = 390 um in band N,
about 590 um away, and one repeater drives 559 ps of that wire
(``wire12807``). The lanes gather beside their pins on the switch, which
take lanes 0 to 4 on its east edge and lanes 4 to 13 along its north edge
from east to west, while the north edge of the top carries cores 4 to 7
west of cores 0 to 3. The spread of the entry gates is also larger on
global route parasitics than on the tree stage's estimate: the capture clock
of lane 4's entry registers arrives about 120 ps before that of lane 9's,
which the stage takes as its mean reference. The rows that the north edge
and the switch give the lanes, and the entry gates' spread on routed clock
wires, are the next work on this path.

First pass on the aligned tree (top-route-d, top-final-b)
---------------------------------------------------------

The first detailed routing pass on top-gr-l took 34 minutes on eight threads
(19.0 GB) and left 19,477 markers, against 19,809 in top-route-c. With the
hold buffers gone, band N still holds 16,166 of them, since the lanes' logic,
their port wires and the switch's 1,400 lane pins meet there::

    band N west of the switch   7,868
    band N above the switch     6,068
    band N east of the switch   2,230
    over banks 0 and 1          1,982
    south strip                   592
    north strip                   385
    over banks 2 and 3, channel   191
    west strip                    161

By type: 5,184 end-of-line keep-out, 5,147 recheck, 3,413 metal spacing,
3,306 shorts, 1,240 cut spacing, 1,025 end-of-line spacing and 162 cut
shorts; 6,651 of them on M2 and 3,466 on M3.

The route repair stage then ran six further passes on the routed database.
Its pin access finished in 2 minutes, and the first pass stopped 4.5
minutes later, at 10% with 474 markers::

    [ERROR DRT-1231] Pin gen_lane\[12\].u_lane/g_entry\[1\].store_q\[5\]$_DFF_P_/D does not have access point

The pin's net had been routed by the first pass, and the router found no
access point next to the wires already there. The stage's count now stands
at ``none``, which passes the first pass's database on, so that the final
stage and sign-off could run in this session. Destroying the wires of each
net named by DRT-1231 and running the passes again is the next step.

The final stage (top-final-b) reads on extracted parasitics, with the flow's
constraints, setup -354.2 ps (TNS -52,562 ps) on the injection inputs of
lanes 5 and 9 and the APB copy registers into the sticky error registers,
and hold -50.5 ps, against -491.7 and -43.4 ps in top-final-a. Utilization
is 56% (164,711 um2).

A probe of the repair passes with a retry (route-repair-probe-1, six
threads, beside the top's sign-off run) caught DRT-1231 in the session,
destroyed the wires of the net named in the message and called the router
again. It got past three such pins (``g_entry[1]`` data inputs of lanes 12,
14 and 13) in 50 minutes, each attempt restarting the passes, while the
first repair pass counted up to 22,653 markers against the first pass's
19,477. It was stopped in its fourth attempt. Passes on the routed database
therefore cost a restart per blocked pin, and more full passes in the
routing stage itself are the next attempt at a clean route.

Global route on the new supply stacks (top-gr-m)
------------------------------------------------

With the 78 nm cut pitch on the stacks from the rails to M7, the supply,
placement and tree stages ran again. Placement and the tree came out as in
top-cts-n (218 hold buffers, -3.5 / +4.1 ps), and the smaller via arrays
left M3 7,560 more units of resource. The global route then read 2,530
overflow (M3 985, M6 866, M5 659) against 1,987, setup -397.4 ps (TNS
-66,027 ps) and hold -53.5 ps, with the same worst paths into lanes 4 and 5.
The router's result moves with small changes of its resources, and band N
stays at the limit of its tracks. No detailed route has run on it.

All passes in one session (top-route-e)
---------------------------------------

The routing stage now runs the router's passes in one session, on ten
threads, from the global route of top-gr-m. The first pass took 27 minutes
and left 21,562 markers, the second 3,200, the third 2,562, and from the
sixth on each pass took about two minutes::

    pass      0       1      2      5     9    16    25
    markers   21,562  3,200  2,562  207   184  95    28

No pass stopped on a pin without an access point, since no pass starts from
wires that an earlier session left. The stage took 1 h 58 min and peaked at
29.9 GB in the stubborn-tile passes after pass 20. It ended with 26 markers
(21 shorts, 4 metal spacing, 1 end-of-line), 22 of them on M6. Every short
lies on a bank's free edge, where a signal wire on M6 meets the bank's supply
pins, which begin at the edge of its obstruction::

    net10238   u_bank3 and VSS   (21.168, 189.376) M6
    net574     u_bank0 and VDD   (216.432, 712.128) M6
    net2055    u_bank1           (212.469, 543.424) M6

The blockages below take those edges out of the router's reach. The final
stage on this database (top-final-c) reads, with the flow's constraints on
extracted parasitics, setup -377.2 ps (TNS -59,679 ps) and hold -89.2 ps.

Crossings off M7 (top-gr-n to top-gr-r)
---------------------------------------

In the routed database of top-signoff-2, 300 of the 1,210 point-to-point
nets across bank 0 or 1 did not cross on M7. They ran down the west strip
or along the banks' edges on M3 and M5, and along the foot of the north
strip and the top of band N on M2. The worst injection path of top-signoff-2
had one such net from ``input1758`` to ``wire12586``, which took 590 ps::

    M2/M4 in the north strip, x 81.8 to 18.2      63 um
    M3 down the west strip and bank 1's edge      191 um
    M2 along the top of band N, x 21.5 to 99.3    78 um

A bank's abstract leaves its outer 2.16 um (west) and 1.25 um (east) free
on M1 to M6, and the gap between banks 0 and 1 is 0.54 um. Sorted by the x
of their north end, the nets that left M7 lie within 75 um of bank 1's west
edge, around the gap at x 214 and along bank 0's east edge. In the global
route of top-gr-m, 245 guides over 100 um long ran on M3 and M5 there and
in the west strip.

The global route stage now blocks M2 to M6 over each bank's free edges and
the gap (top-gr-n). The long guides then moved into the west strip beside
bank 1, which holds no planned wire (80 on M3, 43 on M5). The stage
therefore also blocks M3 and M5 there, 5.4 um off each end, since port and
hold buffers stand in the strip's lowest rows. Experiments on the same tree
(top-cts-n):

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Run
     - Change at global route
     - Overflow
     - Setup (ps)
     - TNS (ps)
   * - top-gr-m
     - none
     - 2,530
     - -397.4
     - -66,027
   * - top-gr-n
     - bank edges and gap blocked on M2 to M6
     - 5,062
     - -343.1
     - -56,504
   * - grt-probe-1
     - top-gr-n with ``-critical_nets_percentage 10``
     - 5,062
     - -343.1
     - -56,504
   * - grt-probe-2
     - top-gr-n with M7 at no adjustment over the banks
     - 5,369
     - -328.4
     - -48,474
   * - grt-probe-3
     - top-gr-n on the CUGR engine
     - 92,589
     - -2,576.6
     - -287,978
   * - top-gr-p
     - top-gr-n and the west strip beside bank 1 blocked on M3 and M5 over
       its whole height
     - 6,575
     - -250.2
     - -14,341

The critical-net option changed nothing, and the region adjustment read
M7's resource over the banks as 12.4 million against 2.2 million, so
neither was kept. top-gr-p would have cut off 14 buffers standing in the
strip's lowest rows from every vertical layer, which is why the blockage
keeps 5.4 um off each end.

A buffer at the foot of each crossing was also tried (top-place-o): in
placement, a BUFx4 right below the north end of each of the 1,156 nets
across bank 0 or 1, so that the crossing is a straight two-pin net and its
band N part gets repairs. The placement estimate then read -35.2 ps against
-450.7, and the tree stage +0.4 ps. Yet the global router still took the
crossing of ``inj_data[673]`` down the west strip (212 um of M3 and 141 um
of M2 for a net whose ends stand 0.1 um apart in x), and the global route
read -363.4 ps with the bank edges blocked (top-gr-o) and -276.5 ps with
the west strip blocked as well (top-gr-q). The foot buffers were not kept.

With the west strip blocked, the worst path of top-gr-p is no longer a
crossing but the injection of lane 14, whose core pins stand beside bank 3
and whose wire runs up the west strip (296 ps on one repeater of
``inj_valid[14]``).

The committed stage (top-gr-r) reads 6,846 overflow (M3 3,952, M5 1,647,
M6 1,190), setup -261.2 ps (TNS -15,645 ps) and hold -48.3 ps, against
-397.4 ps and -66,027 ps on the same tree without the blockages. Of the 5,866
congested cells in its report, 5,243 lie over bank 0, in single columns of
vertical capacity along the bank's height, and the layer table counts the
overflow on M3 and M5, which the bank blocks there.

Route on the blocked edges (top-route-f)
----------------------------------------

The routing stage on top-gr-r took 2 h 40 min on ten threads (24.8 GB) and
ended with 305 markers, against 26 in top-route-e::

    pass      0       1      2      3    10    20    30
    markers   31,771  3,440  2,612  650  430   362   305

The banks' edges in the north row are now clean (12 markers there), but 292
of the 305 lie in the south arm, 259 of them shorts, at x 10 to 30 um and
y 150 to 325 um: the west strip beside banks 2 and 3, which carries the
injection wires of cores 12 to 15 and the nets around the notch. The likely
cause, not yet tested, is that blocking M2 to M6 on the banks' west edge
took 2.16 um of vertical tracks from a 19 um strip that was sized at half of
its tracks. The markers of
top-route-e had all been M6 wires meeting the banks' supply pins, so the
next global route keeps M3 and M5 open on the west edge of banks 2 and 3
and blocks only the horizontal layers there.

The final stage on it (top-final-d) reads, with the flow's constraints on
extracted parasitics, setup -190.1 ps (TNS -7,723 ps) and hold -58.1 ps,
against -377.2 ps (TNS -59,679 ps) and -89.2 ps on top-route-e. The worst
path is now the injection of lane 15 (``inj_valid[15]`` into its
``inj_ready_q``), whose wire runs up the crowded west strip, rather than the
crossings of bank 1.

The west edges of banks 2 and 3 on M6 alone (top-gr-s)
-------------------------------------------------------

The shorts of top-route-f in the west strip name the blockage itself as the
other shape: wires of the strip's repeaters (the ``wire10xxx`` cells at x 10
to 17 um, which carry bank 3's buses, whose pins face south) reach up to
1.8 um into the blocked 2.16 um edge on every layer from M2 to M6. The
markers of top-route-e on that edge had all been M6 wires on the banks'
supply pins. The global route stage therefore blocks the west edges of banks
2 and 3 on M6 only, and keeps the other edges, the gap and the strip beside
bank 1 as they were.

On the same tree (top-cts-n), the global route reads 6,439 overflow (M3
3,280, M5 1,637, M6 1,162, M7 328), setup -291.4 ps (TNS -16,168 ps) and hold
-56.2 ps, against 6,846, -261.2 ps and -15,645 ps on top-gr-r. The worst
paths are still the injection of lanes 15 and 14 up the west strip
(``inj_valid[15]`` into ``inj_ready_q``, -291.4 ps) and of lane 4 across bank
1, which the wider strip does not shorten. The route was started on it for
its markers (top-route-g).

ECO stage (eco-probe-1 to eco-probe-3)
--------------------------------------

On top-final-d, 1,238 endpoints missed hold at FF in ``func`` (1,270 in
``shift``), 1,058 of them at ``u_switch/in_flit`` from the lanes' entry
registers, by up to 58.1 ps (top-signoff-4p). The switch's clock pin and the
entry registers are clocked together (502 and 505 ps at FF), while the
switch's model asks 116 ps of hold at ``in_flit``, since its own tree clocks
its registers about that much after its pin. Out of the switch, hold had at
least 163.9 ps to spare at FF, and setup into it 68.3 ps at SS, while setup
out of it missed by up to 88.0 ps (``bank_flit`` into bank 3).

The tree stage had delayed the switch's branch by seven ``BUFx4`` behind its
head buffer. With some of them taken out of the netlist on top-final-d's
parasitics (eco-probe-1, flow timing, which read the same -190.1 / -58.1 ps as
sign-off)::

    buffers out                    0       3       4       5
    hold into switch, FF (ps)    -58.1   -12.7    +2.2   +17.3
    hold out of switch, FF       163.9   123.3   109.9    96.4
    setup into switch, SS         68.3    -1.5   -24.5   -47.7
    setup out of switch, SS      -88.0    -9.7   +16.0   +42.1

Each buffer moves the switch's clock 14.5 ps at FF and 23 ps at SS. The ECO
stage takes four out. The two endpoints then short of setup into the switch
are ``bank_credit_valid[3]`` from bank 3 and ``in_valid[4]`` from the
configuration's ``credit_limit``.

The first run of the stage's repairs (eco-probe-2) stopped in legalization
on one repeater off the site grid (``wire6156``, DPL-0033): the procedure that
moves cells out of the partitions had moved a repeater that the tree stage had
left in the channel between banks 2 and 3, and that repeater was then locked.
Hold repair also legalized its buffers with every cell free, which moved 2,370
cells and would have rerouted 5,224 nets. Both now run with the earlier cells
locked. In eco-probe-3, on the same database and parasitics, before any
rerouting:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold endpoints
   * - top-final-d
     - -190.1
     - -7,723
     - -58.1
     - 1,256
   * - four clock buffers out
     - -190.1
     - -7,619
     - -19.4
     - 190
   * - threshold swaps (283) and sizing (39)
     - -154.1
     - -3,881
     - -19.4
     - 190
   * - stronger drivers (393 nets)
     - -154.1
     - -3,881
     - -19.4
     - 190
   * - hold repair (257 ``HB4xp67``)
     - -154.1
     - -3,881
     - +4.4
     - 0

Legalization then moved 295 cells, and 1,340 nets lose their wires. Of the
nets over 95% of the slew limit, 866 keep their driver, since even the
strongest buffer leaves them over 320 ps: their repeaters already drive 300
to 540 um of wire with a ``BUFx12f`` or more. The probes stopped before the
incremental routes, which need as much memory as the routing run that was
going on beside them, so the stage's routing part first ran on top-route-g.

Route with the M6-only west edges (top-route-g)
-----------------------------------------------

The routing stage on top-gr-s took 2 h 34 min on ten threads (25.3 GB) and
ended with 111 markers, against 305 on top-route-f::

    pass      0       1      2      3    10    20    30
    markers   29,058  3,434  2,480  462  203   130   111

Of the 111, 78 lie in the south arm at x 10 to 30 um, 66 of them M6 shorts
with the M6 blockage on the west edge of banks 2 and 3, and 27 over bank 0,
where eight nets (``store_flit[145]``, ``store_flit[65]``, ``net1197`` and
others) drop from M7 through V6 onto M6 over the bank and short the bank's
obstruction and the top's supply. The west edge therefore routes best
unblocked: 10 markers there in top-route-e, 66 with M6 blocked, 292 with M2
to M6 blocked. The ECO stage runs on this route.

Slew after routing (slew-probe-1 to slew-probe-4)
-------------------------------------------------

top-signoff-4p left 1,657 pins over the 320 ps slew limit at SS, which fall
into four groups:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - Cause
   * - Repeaters of the buses across banks 2 and 3
     - about 294
     - none of them stands in the channel between the banks
   * - West strip
     - 464
     - long M2 and M3 wires, at about 30 ohm/um against the tree stage's
       estimate of 16
   * - Crossings of banks 0 and 1
     - 567
     - long M7 stretches; whether the extraction lumps them has not been
       checked
   * - Lane logic in band N
     - 235
     - fanout and wire in the lanes

The channel was empty because of a fault in the procedure that moves cells
out of the partitions. It took the channel's capacity from the rows that
span the banks' whole width, and the channel's four rows stop 1.08 um short
of the banks' east edge, so the capacity was zero. Of the repeaters that
belonged in the channel, 288 went to the west strip, 78 to the south strip
and 374 into band N.

The global route of top-gr-s, timed on its own parasitics (slew-probe-1),
has 1,064 slew violators. Two fixes were tried on the tree stage's repair of
top-cts-n and judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Run
     - Slew violators
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
   * - slew-probe-1, top-gr-s as it is
     - 1,064
     - -291.4
     - -16,168
     - -56.2
     - 6,439
   * - slew-probe-3, capacity from the row length in each 5 um, a full
       5 um passing its cell to the nearest with room
     - 862
     - -204.0
     - -14,090
     - -52.5
     - 6,264
   * - slew-probe-4, slew-probe-3 and the west strip's nets repaired with
       M2 and M3 parasitics
     - 697
     - -173.4
     - -15,519
     - -26.6
     - 5,687

slew-probe-4 adds about 440 repeaters to the west strip and raises M3
overflow there from 3,281 to 3,609, which only a detailed route can judge.
The capacity fix of slew-probe-3 is now in ``flow/taimen_mbx/obstacles.tcl``,
which placement and the tree stage share. The study's scripts and the notes
of slew-probe-2 were lost with the build folder when the machine was
replaced, and neither probe was routed.

Channel repeaters in both stages (top-gr-t)
-------------------------------------------

The build was repeated on a new machine from synthesis, with the channel's
capacity counted from its rows' length in placement and the tree stage
alike, and the west edges of banks 2 and 3 free. The tree stage ended at
-4.7 ps and +3.1 ps on the placement estimate (top-cts-o), with 409 cells in
the channel, 465.7 um of its 467 um capacity. The global route then read
19,704 overflow, 14,290 of it on M6, setup -245.6 ps with a TNS of
-49,528 ps and hold -54.5 ps, against 6,439 overflow and a TNS of -16,168 ps
on top-gr-s.

The overflow lies over banks 2 and 3 at x 22 to 100 um and y 160 to 260 um,
in tiles with no horizontal capacity. Its nets join a repeater in the
channel to one in the west strip::

    net9600:  wire9599/A  173.7, 222.1 (channel)   wire9600/Y  16.5, 180.8 (west strip)
    net9487:  wire9486/A  155.3, 221.5 (channel)   wire9487/Y  16.5, 162.9 (west strip)
    net10268: wire10267/A  15.3, 240.4 (west strip) wire10268/Y 150.5, 221.8 (channel)

A bus from the switch to bank 3 crosses both banks as a chain of repeaters.
Only the repeater whose nets reach both sides of the channel counted as a
crossing and went into the channel, while the others over the banks went to
the nearest free edge, mostly the west strip, so each chain ran from the
strip to the channel and back. A strip cell 14 to 17 um from the die's edge
also lay within the 5 um margin of the banks' width, so it counted as an
end of a crossing. The channel now takes only a repeater whose nets end
beyond both banks, and moves a repeater at most 10 um along the channel.
The stages were run again from placement, and this route did not go on to
detailed routing.

Channel for single crossings, free west edges (top-gr-u)
--------------------------------------------------------

With the channel kept for repeaters whose nets end beyond both banks, the
stages were run again from placement. The tree stage's repair ended at
-3.5 ps and +4.1 ps (top-cts-p), and the global route reads 5,954 overflow, against
6,439 on top-gr-s and 19,704 on top-gr-t::

    layer      M2   M3     M4   M5     M6    M7
    overflow    3   3,283  42   1,638  988   0

Setup reads -283.3 ps (TNS -21,631 ps) and hold -53.2 ps on global route
parasitics, against -291.4 ps, -16,168 ps and -56.2 ps on top-gr-s. The
worst paths are those of top-gr-s: the injection of lanes 15, 14 and 13 up
the west strip into ``inj_ready_q`` and ``ready_q``, and of lanes 4 and 5
across bank 1. The routing stage was started on this route (top-route-h).

The switch was rebuilt from synthesis on the same machine beside it
(switch-route-5). Its routing stage took 3,496 s on eight
threads with 13.6 GB at its peak, and the final views it wrote equal the
committed ones byte for byte.

Route and ECO stage on top-gr-u (top-route-h, top-eco-a, top-final-e)
---------------------------------------------------------------------

The routing stage on top-gr-u ran its passes on ten threads beside the
partitions' rebuilds and ended with 50 markers, against 111 on top-route-g::

    pass      0       1      2      3    10    20   27
    markers   29,356  3,006  2,277  309  102   52   50

Of the 50, 40 are M6 shorts on the free west edge of banks 2 and 3, each
counted twice (against the supply net and against the bank), so 20 places on
13 nets. Nine are shorts of one net (``net10310``) on M2 to M6 against the
global route stage's blockage on bank 1's west edge, and one is an M3 spacing
marker in band N (x 392.7 um, y 489.8 um). None lies over bank 0, where top-route-g had 27.

The ECO stage then ran on that route. On its own extraction the flow's
timing moved as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Step
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Hold endpoints
   * - routed database
     - -236.4
     - -9,224
     - -66.2
     - 1,625
   * - four clock delay buffers out of the switch's branch
     - -236.4
     - -9,177
     - -66.2
     - 576
   * - threshold swaps and sizing
     - -149.6
     - -5,325
     - -66.2
     - 576
   * - hold repair (576 delay cells)
     - -149.6
     - -5,325
     - -29.5
     - 5

The slew step upsized 384 drivers, and 885 nets over 95% of the limit
found no driver that mends them. The stage added 576 cells, resized 399,
swapped the threshold of 285 and moved 299, and sent 1,969 nets to the
router again, 14 of them named in the routing stage's markers. The worst
setup paths are the entry registers of lane 4 (-129.2 ps), whose crossing
of bank 1 no sizing shortens.

The first detailed route of the ECO stage stopped after 15 minutes with
DRT-1231 on ``gen_lane[15].u_lane/g_entry[1].store_q[132]/SE``, a pin next
to the changed cells. The make rule listed the pin and ran the stage again.
The second attempt (top-eco-a2), with the pin's net routed again among 1,970 nets, ran to
its end in the next session, started by hand with the same command and the
listed pin, since the rule empties the list at its start. Its detailed route
took all 30 passes::

    pass      0       1     2     3    10   11   19   28   29
    markers   19,974  888   730   147  95   52   39   36   36

The attempt took 16,857 s on ten threads and peaked at 48.8 GB, beyond the
machine's 47 GB of memory, in its last passes. It left 36 markers against
the route's 50: 32 M6 shorts, one M6 and one M2 spacing marker on the west
edge of banks 2 and 3 (13 nets, 10 of them also in top-route-h's markers),
and 2 M5 shorts of ``net1586`` on bank 1's west-edge blockage. The marker in
band N and the shorts of ``net10310`` are gone.

The final stage on it (top-final-e) reads, with the flow's constraints on
extracted parasitics, setup -151.8 ps (TNS -5,542.4 ps) and hold -29.4 ps,
against -236.4 ps and -66.2 ps on the routed database before the ECO stage.
The worst setup paths are the injection of lane 15 up the west strip
(``inj_valid[15]`` into ``inj_ready_q``, -151.8 ps) and the entry registers
of lane 4 (-135.4 ps), and the worst hold paths are ``cons_ready`` into
banks 0 and 3 (-29.4 ps at ``u_bank0/cons_ready[1]``). The flow's slew
report lists 1,476 pins over the 320 ps limit. The worst lie on the same
zigzag chains: a repeater at the foot of band N (x 107 to 183 um, y 414 to
419 um) drives one in the west strip (x 10 to 14 um, y 192 to 216 um) over
about 370 um of wire across bank 2, with no cell between them
(``wire10869`` to ``wire10868``, 1,446 ps). Next come input buffers
(``BUFx3``) on the north edge that drive a crossing of bank 0 alone
(``input1250`` to ``wire13636``, 1,059 ps)::

    wire10868/A    320.00  1446.37  -1126.37 (VIOLATED)
    wire10871/A    320.00  1156.16   -836.16 (VIOLATED)
    wire13636/A    320.00  1058.72   -738.72 (VIOLATED)

Markers on the west edge of bank 3
----------------------------------

The 40 M6 shorts of top-route-h on the west edge of banks 2 and 3 lie at
x 21.168 um, where the banks' M6 supply straps begin at the edge of their
obstruction, and at y 172 to 238 um, on 13 nets. Eight of these nets,
with 26 of the 40 markers, are among the 11 nets that the global route of
top-gr-u took over bank 3 on a horizontal layer, where the bank's abstract
leaves no capacity. Its congestion report lists 39 such gcells, at x 21.09
to 27.93 um and y 189 to 218 um, and no others over banks 2 and 3. Each of
the 11 nets has a repeater in the west strip (x 13.6 to 16.4 um, y 118 to
282 um). Eight lead to the next repeater of their chain at the foot of
band N (x 103 to 190 um, y 414 to 416 um), one to bank 3's
``store_flit[131]`` and two along the strip::

    net      far end                          strip end                     gcells   markers
    net10234 wire10233/A (118.854, 414.18)    wire10234/Y (15.66, 194.94)     13       10
    net10253 wire10252/A (135.0, 414.18)      wire10253/Y (15.66, 164.7)       9        2
    net10239 wire10238/A (134.19, 413.64)     wire10239/Y (15.66, 204.39)      4        2

Such a net leaves the strip eastwards over the top of bank 3 to an M7 track
up to 6.8 um inside the bank's edge, and runs north on it over the channel
and bank 2. The detailed route follows these guides onto the straps, and no
pass removes the shorts. The chains zigzag because repair placed their
repeaters in the nearest free rows, in the west strip, while the obstacle
procedure keeps the channel under their M7 crossing for single crossings.
Two changes would remove these guides: a blockage on M7 over the west 7 um
of banks 2 and 3 in the global route stage, so that such a net rises to M7
inside the strip, or repeaters for these chains in the channel below their
crossing. Neither has been run.

A blockage on M7 over the west 7 um of banks 2 and 3 (gr-v)
------------------------------------------------------------

The first of the two changes was tried at global route on the tree of
top-cts-p, which top-gr-u routed, as a probe outside the flow. It took 2,275 s and 3.7 GB. The
horizontal overflow over banks 2 and 3 fell from 40 to 15 gcells, but the
total rose from 5,954 to 7,162 (M5 1,638 to 3,274, M6 988 to 1,228), mostly
on the vertical layers under the north row, and setup on global route
parasitics went from -283.3 to -330.3 ps (TNS -21,631 to -25,496 ps), hold
from -53.2 to -46.7 ps. The blockage is not in the flow.

Vertical chains over banks 2 and 3 (top-place-q to top-gr-x)
------------------------------------------------------------

The procedure that moves cells out of the partitions counted a cell as a
crossing of the channel only when its nets ended beyond both banks. The
pins of bank 3's buses stand 0.1 um inside the bank's south edge, so the
last repeater of every bus from the switch to bank 3 failed that test, as
did any repeater whose neighbour in the chain also stood over the banks.
These cells went to the nearest free edge, which for most of them was the
west strip, and their nets then crossed the top of bank 3 to reach M7, as
described above under the markers on the west edge of bank 3.

The procedure now moves every cell over banks 2 and 3 whose nets stay
within the banks' width (5 um more on the east, for the switch's west pins)
straight up or down, to the nearest of the channel, band N and the south
strip. A cell with a net that ends in the west strip, such as a repeater of
an injection wire of cores 12 to 15, keeps the old rule. The stages were
run from placement with the partitions rebuilt beside them.

The tree stage has a fifth session that repairs hold with the shift
constraints, for the APB inputs that sign-off found 92.9 ps short in shift
(top-signoff-5). With scan_en left free it added 189 delay cells, most of
them on scan_en near the APB block (top-cts-q), where sign-off does not time
the SE pins, and they lengthened the flow's own path from scan_en into the
pclk registers to -171.3 ps. With scan_en held at 1, as in sign-off
(top-cts-r), the session found every shift hold path at least 10 ps long on
the placement estimate and changed nothing, so the APB input hold seen at
sign-off on routed clocks is not visible at this stage. The session stays
as a report.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 15 15

   * - Global route
     - Overflow
     - Over banks 2 and 3, horizontal
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - top-gr-u (before)
     - 5,954
     - 39
     - -283.3
     - -21,631
     - -53.2
   * - top-gr-w (top-cts-q)
     - 5,806
     - 0
     - -190.6
     - -27,495
     - -29.5
   * - top-gr-x (top-cts-r)
     - 7,154
     - 0
     - -206.2
     - -20,209
     - -58.1

No gcell over banks 2 and 3 or in the west strip overflows horizontally in
either route. In top-gr-x, 5,243 of the 6,234 congested gcells lie over bank
0 and 656 over bank 1, all vertical, in the single columns that top-route-h
routed without a marker there, and 327 form one column over bank 2 at
x 198.93 um, where four nets from channel repeaters to band N run on M3 and
M5. The worst setup paths are still the injection of lanes 4 and 15 (lane
4's entry registers -206.2 ps, lane 15's ``inj_ready_q`` -168.4 ps), and
the worst hold paths the switch's ``in_flit`` inputs at FF (-58.1 ps),
which the ECO stage mends by taking delay buffers out of the switch's
branch (top-eco-a). The routing stage was started on top-gr-x
(top-route-i).
