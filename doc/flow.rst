Physical flow
=============

The partitions ``mbx_bank`` and ``mbx_switch`` are built by the project's own
Yosys and OpenROAD scripts in ``flow/``, one script per stage. Each stage reads
the checkpoint of the stage before it and writes its own under
``build/LEVEL/``, where ``LEVEL`` is the partition's module name. The make
targets are ``LEVEL-synth``, ``LEVEL-floorplan``, ``LEVEL-pdn`` and
``LEVEL-place`` (``LEVEL`` alone is the last of them), ``synth`` and ``place``
for both partitions, and ``clean-LEVEL``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - Scripts
     - Checkpoint
   * - Synthesis
     - ``flow/synth.tcl``
     - ``1_synth.v``, cell statistics in ``1_synth.stat``
   * - Floorplan
     - ``flow/floorplan.tcl``, ``flow/LEVEL/floorplan.tcl``
     - ``2_floorplan.odb``
   * - Power grid
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``
   * - Placement
     - ``flow/place.tcl``, ``flow/spares.tcl``, ``flow/scan.tcl``
     - ``4_place.odb``, ``4_place.png``

A stage runs again only when the content of one of its inputs changes. Each
stage keeps a list of the SHA-256 sums of its inputs (scripts, constraints,
RTL or the previous checkpoint) in ``N_stage.inputs``, which is rewritten only
when a sum differs, and the stage's output depends on that list alone. A
checkpoint that is written again with the same content therefore does not
start the stages after it. Every stage logs to ``N_stage.log`` and appends its
run time and peak memory to ``times.log``. An OpenROAD stage fails when a
constraint names an object that does not exist, and placement fails on an
unconstrained endpoint or an illegal cell.

Libraries and corners
---------------------

``flow/platform.tcl`` names the ASAP7 files, which are read in place, and
``flow/common.tcl`` loads them into OpenROAD with two timing corners: slow (SS,
0.63 V, 100 C) and fast (FF). The ``fakeram_256x128`` view is typical only and
serves both corners, so its arcs carry a 10% derate in the constraints. Every
stage uses four threads, so that runs repeat exactly.

Synthesis maps to LVT cells only. The RVT library is loaded as the model of
the port driver and is not used for cells. SLVT cells are left to timing
repair, which must keep them below 28% of the cells. Cells with fractional
drives are not used, as on the platform, and neither is ``DFFHQx4``, which has
no scan twin.

Synthesis
---------

Yosys reads the level's RTL with ``read_slang``, the ICG cell and the SRAM
macro as black boxes from their Liberty views, and flattens the partition.
The RTL's arrays are mapped to flops before the generic synthesis, so that
each flop is named after its array element. Synthesis's own memory passes
widened the bank's ``state_q`` and credit sums into long words and folded
the lookup address registers into the read ports. The RTL check of the
placed bank then found 612 RTL registers without a partner and left 4,742
unproved (as in bank-signoff-1); with the arrays mapped first it proves
10,037 of 10,038. Registers keep their RTL names. Flops are mapped by ``dfflibmap`` to
``DFFHQNx1``, which placement swaps for ``SDFHx1``. ABC maps the logic once,
for a delay target of 1176 ps at SS, without the platform's adder map, with
``BUFx2`` as the input driver and a load of 3.9 fF.

Constraints
-----------

``flow/sdc/mbx_bank.sdc`` and ``flow/sdc/mbx_switch.sdc`` are in ps and fF.
The mode is taken from ``SIGNOFF_MODE``, else from ``MODE``, else ``func``.
The clock ``clk`` has a period of 1176 ps in ``func`` and 10000 ps in
``shift``, with 35 ps of setup and 8 ps of hold uncertainty. Port delays
follow the partition port budgets of the plan (doc/plan.rst, section Partition
port budgets). Each is the share of the period that the other side and the
top's wires take, so the partition keeps the rest less the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Ports
     - ``func``
     - ``shift``
   * - Bank and switch inputs, unless named below
     - 916 ps
     - 4000 ps
   * - Bank ``cons_ready``
     - 715 ps
     - 4000 ps
   * - Switch ``in_valid``, ``in_flit``
     - 576 ps
     - 4000 ps
   * - Bank outputs, switch ``bank_valid``, ``bank_flit``, ``scan_out``
     - 976 ps
     - 4000 ps
   * - Switch ``credit_valid``, ``credit_count``
     - 926 ps
     - 4000 ps
   * - Switch ``in_ready``
     - 580 ps
     - 4000 ps

All inputs, the clock included, are driven by ``BUFx2_ASAP7_75t_R``, and
outputs carry 4 fF. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival clk``), which is the ideal clock until the tree is built.
Cells and nets carry a 5% early and late derate. Sign-off holds ``scan_en`` by
case analysis (0 in ``func``, 1 in ``shift``) and gives it the budget of the
other inputs. The flow leaves it free with an input delay of 0, so that the
shift paths through the scan multiplexers are timed and get hold repair, and
its own fanout asks for no fast tree. In run switch-place-0, with
``scan_en`` timed like the other inputs at an earlier budget of 706 ps, the
``SE`` pins missed by up to 305 ps.

In ``func`` mode ``scan_out`` is a false path. Its value is read only while the
chains shift, and in ``func`` it follows whichever functional flop ends a
chain.

Bank floorplan
--------------

The core area is the synthesized cell area, with every flop counted at the
area of its scan flop and a ``BUFx2`` for every port but the clock, plus the
eight macros, divided by the utilization of 52%. The macro row sets the
width, and the area sets the height.

The eight ``fakeram_256x128`` macros (16.72 x 84.0 um) stand R0 in one row on
the south edge of the core, in the order of their instance names, so that the
two macros of core ``c`` are neighbours. Macro corners lie on a 0.432 um grid,
which is common to the placement site (0.054 um), M3 (0.036 um) and M5
(0.048 um), and the bottom edge lies on the core edge at 2.16 um, a multiple of
the M4 pitch, so that the macros' M4 pins sit on tracks. The first channel is
7.344 um and the macro pitch 23.76 um, which leaves 7.04 um channels on the
pin side of every macro. The row is 7.344 + 7 x 23.76 + 16.72 = 190.384 um, and
the core is 190.404 um wide. The die adds 2.16 um on every side.

In run bank-place-4 the cells take 6,832.6 um2 and the macros 11,235.8 um2,
so the core needs 34,747 um2 and is 182.52 um high (676 rows), with a logic
band of 98.5 um above the macros. The die is 194.724 x 186.840 um, 52 um
taller than the plan's bank of 205 x 135 um.

All signal pins stand on the north edge on M5. The consume port of core ``c``
(145 pins, every fourth track) is centred over its macro pair. The store input
with the credit and error outputs, clock, reset and scan pins (178 pins, every
second track) is centred between the consume ports of cores 1 and 2. The
logic band between the pins and the macro row holds the scoreboards, release
queues and consume skids.

Switch floorplan
----------------

The switch has no macros, and its size is set by the crossbar's wiring rather
than by its cells. Every lane's 153-bit flit reaches the multiplexers of all
four banks, which takes about 410,000 um of wire. At 50% utilization (run
switch-place-6, a 74.412 x 74.520 um die) global routing asked for 583,067 of
the 701,260 track segments that M2 to M6 offer after its 25% reserve, 83% of
them, and overflowed. The die is therefore sized for 45% of those tracks,
5,545 um2 x 0.83 / 0.45, or about 10,200 um2, which leaves the synthesized cells
26% of the core. The height stays at 260 rows (70.2 um), so that the switch
keeps its place in band N of the top, and the width follows from the area.
Global placement spreads the switch's cells evenly over the core (uniform
density), since at the bank's target density of 0.60 they gathered at the pin
sides and left the south of a larger core empty.

The switch therefore misses the plan's utilization target of 50%, because at
that utilization the crossbar's wires do not fit on M1 to M6.

Pins stand on every second track of two layers, the IO placer's own spacing.
That gives the following capacity per micron of edge.

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Edge
     - Layers and pitches
     - Pins per um
     - Use
   * - North, south
     - M3 0.036 um, M5 0.048 um
     - 13.9 + 10.4 = 24.3
     - North
   * - West, east
     - M4 0.048 um, M6 0.064 um
     - 10.4 + 7.8 = 18.2
     - West and east

The switch has 3,227 signal pins: 16 lanes of 155 (``in_valid``,
``in_ready`` and a 153-bit flit), four banks of 185 (``bank_valid``, a
153-bit flit, the 10-bit credit input, the bank's five bits of
``credit_count`` and its 16 bits of ``credit_valid``) and seven clock, reset
and scan pins. The south edge faces the notch, so it takes no pins.

The synthesized area with scan flops and port buffers is 2,454.5 um2, so the
core is 134.514 x 70.200 um and the die 138.834 x 74.520 um. With 1 um kept
free at each corner, the north edge offers 3,326 slots and the west and east
edges 1,322 each, and the pins fill 54% of them.

The pins follow the top's floorplan in one sequence around the three sides
and are spread evenly over their slots: banks 3 and 2 at the southwest, lanes
15 to 8 up the west side, banks 1 and 0 across the north with the clock, reset
and scan pins between them, and lanes 7 to 0 towards and down the east side.
Within a lane the ready and valid pins come first, then the flit from bit 0.
A bank's decoded credits (``credit_valid`` bit ``4s+b`` for every lane ``s``)
and its ``credit_count`` bits stand right after its credit input, next to the
credit register that drives them. Their output budget leaves 215 ps inside the
switch, which a wire from that register to pins on all three sides did not
fit (-23.2 ps in switch-place-6). The top carries them to the lanes within its
650 ps of top wire.

Power grid
----------

Both partitions have the same grid. ``VDD`` and ``VSS`` pins are the M6 straps,
on which the top's M7 straps land.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Layer
     - Width, pitch
     - Use
   * - M1, M2
     - 0.018 um, 0.54 um
     - Rails along the rows
   * - M5
     - 0.12 um, 5.4 um
     - Core straps, vertical
   * - M6
     - 0.288 um, 5.4 um
     - Core straps, horizontal, and the partition's supply pins
   * - M5 over the SRAMs
     - 0.12 um, 2.4 um
     - Macro grid across each macro's M4 supply bars, joined to M4 and to the
       core's M6

Taps and end caps are ``TAPCELL_ASAP7_75t_L`` every 25 um, with a 2 um halo
around the macros, as on the platform. The grid stage checks that every shape
of both nets is connected.

Placement
---------

Global placement is timing driven, at a target density of 0.60 in the bank
and at uniform density in the switch. Every flop
that drives an output port then moves to its pin, together with the inverter
that ``dfflibmap`` leaves after most flops. The output budget leaves 165
ps inside the partition (215 ps for the switch's decoded credits), which a wire
across the logic band does not fit, while the register to register path behind
an output register has the time for it. Moving the switch's input registers to
their pins as well (run switch-place-5) left the decoded credit outputs 56 ps
worse, so input registers stay where global placement puts them. Then every
``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and
flavour, except in instances named ``*u_sync*`` and ``*reset_sync*``, which
the partitions do not have. Four spare clusters follow, one in each quarter of
the logic band (the band above the macros in the bank, the whole core in the
switch). Each cluster holds eight scan flops (six ``SDFHx1``, two ``SDFHx2``)
on the clock, 16 two-input gates, four ``AOI22`` and four ``OAI22``, four
``AO22`` in place of the two-input multiplexer that ASAP7 lacks, and an
inverter and a buffer in two drives each, with all inputs on a tie cell of the
cluster. A partition thus carries the 32 flops and 128 gates that the plan's
ECO section asks of each bank. The gates and tie cells are ``dont_touch``, the
flops are not, so that the tree builder can reach them.

Two scan chains are stitched by location, spares included. The flops are
ordered along a serpentine through 10 um vertical strips from the west edge,
north to south in even strips and back in odd ones, and the order is cut into
two equal halves. ``scan_in[k]`` feeds the first flop of chain ``k``, each
``QN`` feeds the next ``SI``, and the last ``QN`` drives ``scan_out[k]``
through a buffer in place of the RTL's tie-off. ``SDFH`` has only ``QN``, so
every flop inverts the bit that it shifts, and a chain of odd length delivers
its data inverted at ``scan_out``. ``SE`` is ``scan_en``.

Every port then gets a ``BUFx2``, and ``repair_design``, ``repair_timing
-setup`` and detailed placement follow with placement parasitics. Hold is
left to the stages after the clock tree.

Results
-------

Each run is named after its level and stage. The figures below come from
bank-place-4 and switch-place-7, which match the scripts and RTL as they stand,
with ``SLOTS`` at 64 as in the package, ideal clocks and placement parasitics.
Slack is at the slow corner. The SRAM figures rest on the typical-only macro
view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - bank-place-4
     - switch-place-7
   * - Cells after synthesis
     - 43,257
     - 12,219
   * - Flops after synthesis
     - 10,006
     - 3,228
   * - Core (um)
     - 190.404 x 182.520
     - 134.514 x 70.200
   * - Die (um)
     - 194.724 x 186.840
     - 138.834 x 74.520
   * - Placed cells, without taps and end caps
     - 42,948
     - 16,872
   * - Utilization (cells, taps and macros over the core)
     - 53%
     - 28%
   * - SLVT cells
     - 30 (0.1%)
     - 198 (1.2%)
   * - Output registers moved to their pins
     - 557
     - 274
   * - Scan chains
     - 5,019 and 5,019
     - 1,630 and 1,630
   * - Worst setup slack
     - -3.5 ps
     - -9.0 ps
   * - Total negative setup slack
     - -25.3 ps
     - -78.9 ps
   * - Run time: synthesis, floorplan, grid, placement
     - 68 s, 25 s, 103 s, 756 s
     - 17 s, 24 s, 51 s, 339 s

The bank synthesized with ``SLOTS`` at 128 in a scratch copy of the package
(run bank-synth-128, on the bank RTL of bank-place-2) has 68,626 cells and
13,696 flops, against 43,932 and 9,333 at 64 in the same RTL. Both are far
above the plan's 19,000 cells, and at 128 the bank is also above 1.5 times the
38,000 cells of its limits.

Paths
~~~~~

Both partitions are within 60 ps of their budgets at placement. The worst path
of each kind is as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Kind
     - bank-place-4
     - switch-place-7
   * - Register to register
     - +75.0 ps, to a scoreboard owner field
     - +142.4 ps, into a bank output register
   * - Input to register
     - +44.4 ps from ``rst_n``, +54.8 ps from ``store_*``, +142.7 ps from
       ``cons_ready``
     - -1.8 ps, into the bank select register of lane 13
   * - Register to output
     - -3.5 ps to ``cons_last[1]``
     - -9.0 ps to ``credit_valid[61]``
   * - Input to output
     - none
     - none

The bank's miss is the consume port flop, its inverter, a buffer and the port
buffer (168.5 ps against 165 ps). The switch's worst path decodes the credit
register's sender and drives a pin of the bank's credit group in the 215 ps
that its output delay leaves. In switch-place-6, with the credit pins at their
lanes on all three sides, the same kind of path missed by 23.2 ps. In the flow, where ``scan_en`` is
free, its buffer chain to the ``SE`` pins also ends 2.1 ps late in the bank.
Sign-off holds ``scan_en`` constant, so that path does not exist there.

Earlier runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Change
     - Worst slack
   * - switch-place-0
     - ``scan_en`` timed like the other inputs
     - -305 ps at ``SE``
   * - bank-place-1, switch-place-1
     - Port delays at 60% of the period (50% on the switch's lane ports and
       grant)
     - -458.8 ps, +45.0 ps
   * - bank-place-2, switch-place-2
     - Port delays of the partition port budgets, bank RTL with the reset
       AND on ``cons_valid`` fed straight from ``rst_n``
     - -985.0 ps, -19.2 ps
   * - bank-place-3
     - Bank RTL with the reset registered at its pin
     - -130.5 ps
   * - switch-place-3
     - Port cells held fixed at their pins through global placement
     - GPL-0305, no result
   * - switch-place-4
     - Output drivers of any kind moved to their pins
     - -91.5 ps
   * - switch-place-5
     - Input and output registers moved to their pins
     - -75.5 ps
   * - switch-place-6
     - Square core at 50% utilization, target density 0.60, credit pins at
       their lanes
     - -23.2 ps

In bank-place-2 the reset AND on ``cons_valid`` made a path from ``rst_n``
through the bank to ``cons_valid``, which the input and output delays of 916
ps and 976 ps left no time for. The bank RTL of bank-place-3 registers the
reset at its pin, and that path is gone. The misses of bank-place-3 were the
consume handshake into every release queue entry (-130.5 ps) and the consume
and scan outputs (down to -79 ps). Bank-place-4 has the bank RTL that keeps
``cons_ready`` out of the release queue, the output registers at their pins and
``scan_out`` as a false path in ``func``, and its one miss is the output path
above.

Early sign-off
~~~~~~~~~~~~~~

``signoff run signoff/LEVEL.toml --early build/LEVEL/4_place.odb`` judges the
constraints and taps of a placed partition. On bank-place-4 and
switch-place-6 it passed lock, placement, exceptions, constrained and sdc
(SIGNOFF PARTIAL in both). An earlier early run of the switch failed only on
the clock port, which had no driving cell, and the clock now has the same
driver as the other inputs.

Not run
~~~~~~~

Hold is not repaired or judged before the clock tree.

Clock tree, routing and final stages
------------------------------------

Four more stages take a placed partition to its final layout, and a fifth
writes the views that the top reads. Their make rules are in
``flow/backend.mk`` and use the same input sums as the stages before them. The
targets are ``LEVEL-cts``, ``LEVEL-route``, ``LEVEL-eco``, ``LEVEL-final``
and ``LEVEL-views``, and ``cts``, ``route``, ``eco``, ``final`` and ``views``
for both partitions.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Script
     - Outputs
   * - Clock tree
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - Routing
     - ``flow/route.tcl``
     - ``6_route.odb``, ``6_route_drc.rpt``, ``6_route_antenna.rpt``,
       ``6_route_congestion.rpt``
   * - ECO
     - ``flow/eco.tcl``
     - ``6_route.spef``, ``6_eco_route.odb``, ``6_eco_route.spef``,
       ``6_eco.odb``, ``6_eco_slew.rpt``, ``6_eco_drc.rpt``,
       ``6_eco_antenna.rpt``
   * - Final
     - ``flow/final.tcl``
     - ``7_final.odb``, ``7_final.def``, ``7_final.v``, ``7_final.spef``,
       ``7_final.gds``, ``7_final.png``
   * - Views
     - ``flow/views.tcl``
     - ``views/LEVEL.lef``, ``views/LEVEL_slow.lib``,
       ``views/LEVEL_typical.lib``, ``views/LEVEL_fast.lib``

Clock tree
~~~~~~~~~~

The tree is built from the LVT buffers ``BUFx4``, ``BUFx8`` and ``BUFx12``,
with a ``BUFx12`` root and sink clustering. Its wires are estimated with the
resistance and capacitance of M5, on which the tree is routed, in place of the
platform's clock wire estimate of 51 ohm/um. The tree builder gives each clock
gate a tree of its own and balances the ungated registers against the gated
ones with delay buffers. Once the tree is built, a ``BUFx12`` at the clock pin
drives the wire to the roots, which stand at the centre of their sinks.

The SRAM clock pins are taken off the clock net while the tree is built,
because the tree builder would put the macros on a tree of their own, clocked
well ahead of the registers. Each macro then gets a leaf buffer of its own, of
the same cell as the leaf buffer of the nearest ungated register and driven
from the same net, so that it sees the registers' latency without loading
their leaf.

The constraints are read again with ``::clock_tree_built`` set, so that the
port delays take the mean latency of the tree's registers as their reference.
Repair then follows in this order: slew and capacitance, setup, hold. Every
registered input has a minimum input delay of 0 from that mean, so its flop
needs 20 to 40 ps more on its data pin once the 5% derates apply to the
latency. The port buffer of each input that drives a single flop is therefore
replaced in place by an ``HB4xp67`` delay cell, which needs a quarter of the
room of a hold buffer beside the flop. The HB delay cells are freed for hold
repair only. Hold is repaired with a margin of 10 ps at both corners.

Legalization after each repair moves only the cells that the repair added or
resized, and every other cell stays locked, because the rows along the edges,
where the output registers stand at their pins, are nearly full, and a plain
legalization moved setup-critical cells there by up to 40 um. Hold and setup
repair then alternate for up to three rounds, until hold is met. A hold
endpoint that repair leaves, because its driver also starts a setup-critical
path, gets a delay cell at its pin when its setup slack is above 80 ps. Gate
cloning is not used, since its clones took input slews of up to 890 ps in the
bank.

Routing
~~~~~~~

Signals are routed on M2 to M6 and the tree on M4 to M6, so that the top
crosses a partition on M7 only. Global routing keeps 25% of every layer free
for the detailed router and fails the stage on overflow. Slew, capacitance,
setup and hold are repaired again with global route parasitics (hold with a
margin of 5 ps), with the same locked legalization and an incremental global
route. The detailed router is held to M2 to M6 as well. The technology LEF of
ASAP7 has no antenna rules and the platform has no diode cell, so there is
nothing to repair, and ``check_antennas`` after detailed routing shows that.
The stage fails on any violation that the detailed router leaves or any net
without wires, and then writes ``6_route_failed.odb`` for inspection in place
of ``6_route.odb``.

ECO
~~~

The ECO stage mends the routed partition with the parasitics extracted from
its own wires, which the repair on global route parasitics cannot see. In
switch-route-3 detailed routing took the worst output path from -3.0 ps at
global route to -8.8 ps, and five port delay cells that drive long wires
ended above the slew limit. Every fix is a change of cells on the routed
database, and only the nets around changed cells are routed again.

The stage runs ``flow/eco.tcl`` in two rounds. Each round's input database is
first extracted with the platform's rules in an OpenROAD session of its own,
because extraction drops the router's patches from the database that it runs
on. The round then reads that SPEF for both corners and the constraints
again, since the port delays take the mean clock arrival from the extracted
wires. The constraints are the flow's, with ``scan_en`` timed, so that the
scan paths keep their hold check.

The first round reads ``6_route.odb`` and repairs in this order:

#. Setup repair with a margin of 5 ps, first by threshold swaps alone and
   then by sizing, with the registers held at their size. New buffers and pin
   swaps are left out, because they would create or rewire nets that the
   SPEF does not describe, and the timer would take those nets as wires of
   no length. A resized register moves its clock pin, and its clock leaf net
   must then be routed again. In the first run of the stage that put up to
   11 ps on the launch clock of the switch's output registers.
#. Every net whose slew exceeds 95% of the Liberty limit gets a stronger
   driver of the same function, the weakest that brings it under that
   figure. A register is resized only when its net exceeds the limit itself.
   An ``HB`` delay cell that drives such a net becomes a ``BUFx2`` again, and
   a delay cell of the same kind is placed in front of each of the net's
   loads, so that the input keeps its hold delay while the buffer drives the
   wire. The nets found are listed in ``6_eco_slew.rpt``.
#. Hold repair at both corners with no margin, with the ``HB`` delay cells
   freed, for any hold miss that the first two steps made.

Legalization then moves only new and resized cells, with every other cell
locked. A threshold swap keeps the cell's layout apart from its implant
layer, so its wires stay. Every net of a new, resized or moved cell loses its
wires, and the incremental global route gives those nets new guides. The
detailed router then runs full passes over the partition, which are most of
the stage's run time, and is skipped when no cell has changed. The round
fails on any router violation or net without wires, as the routing stage
does, and then writes ``6_eco_failed.odb``. Otherwise it writes
``6_eco_route.odb``.

The detailed router also reshapes wires near the rerouted nets, so the
second round reads ``6_eco_route.odb`` with its own extraction and repairs
setup by threshold swaps alone, with a margin of 2 ps for the difference from
the sign-off extraction. These need no routing, and the round stops with an
error if any cell has changed its footprint. It writes ``6_eco.odb``, which
the final stage reads.

On the switch (run switch-eco-2) the first round made 179 threshold swaps,
resized 41 cells and moved five port delay cells to their registers, and 82
nets were routed again without violation. The stage took 78 minutes on four
threads, 67 of them in detailed routing, and the second round found no swap.
The flow's extraction then gave -3.0 ps on one output. Sign-off, which gives
the vias a resistance that the technology LEF leaves out, read -5.9 ps on
three (runs/switch_signoff.rst).

Final stage
~~~~~~~~~~~

The free sites are filled with the platform's decap and filler cells in LVT
and SLVT, and the filler placer matches each to the implant of its
neighbours. Cell counts and utilization are reported before the fill. The
database, the DEF and the netlist (without power pins and without tap, decap
and filler cells) are written ahead of extraction, which drops the router's
patches. OpenRCX extracts the parasitics with the platform's rules. ASAP7 has
one set of rules, so the one SPEF serves both corners, and the constraints are
read again on it for the final timing reports.

KLayout streams the DEF with the platform's layer map and the flow's LEFs,
named by absolute path in a copy of the platform's technology file, so that
no via is lost to a relative path. The standard cells take their layout from
the platform's GDS of each threshold flavour. The ``fakeram_256x128`` macro has
no layout on the platform, so its cell stays empty in the bank's GDS. A picture
of the layout, 400 pixels wide, goes to ``7_final.png``.

Partition views
~~~~~~~~~~~~~~~

``flow/views.tcl`` writes the views of a finished partition into
``build/LEVEL/views/`` from ``7_final.odb`` and ``7_final.spef``, one OpenROAD
session per corner with only that corner's Liberty loaded: slow (SS), typical
(TT) and fast (FF). With several corners in one session every model gets the
slow corner's clock-to-output, which hides hold misses at the top. The clock is
propagated through the built tree with its source latency at zero, and the
constraints are read with ``set_driving_cell`` ignored, because the timing
model would otherwise add the clock port's driver to every arc. Outputs that
the partition ties off get their constant as the pin's function, as in the
placed views of the top's flow. The slow session also writes the abstract,
``write_abstract_lef -bloat_occupied_layers``, which blocks M1 to M6 over the
whole partition.

Back-end results
~~~~~~~~~~~~~~~~

Runs switch-route-1 and bank-route-1 start from switch-place-7 and
bank-place-4. Slack is given at the slow and the fast corner, after the tree
with placement parasitics and after the repair on global route parasitics,
with the flow's constraints, in which ``scan_en`` is timed. Latency is the
network latency of the registers with the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - switch-route-1
     - bank-route-1
   * - Latency, slow (ps)
     - 234.1 to 308.1
     - 250.7 to 364.1
   * - Latency, fast (ps)
     - 138.5 to 186.0
     - 151.4 to 216.2
   * - Registered inputs with a delay cell
     - 2,452
     - 138
   * - Setup slack after the tree, slow and fast (ps)
     - +0.1, +60.8
     - -2.9, +65.4
   * - Hold slack after the tree, slow and fast (ps)
     - +17.1, +1.3
     - +3.4, -4.0
   * - Design area after the tree
     - 3,054 um2 (32%)
     - 19,272 um2 (55%)
   * - Global route overflow, share of M2 to M6 tracks used
     - 0, 49.1%
     - 0, 22.3%
   * - Global route wire length (um)
     - 422,860
     - 551,048
   * - Setup slack at global route, before repair (ps)
     - -14.6
     - -302.7
   * - Setup slack after global route repair, slow and fast (ps)
     - -1.2, +63.1
     - -66.6, +63.2
   * - Hold slack after global route repair, slow and fast (ps)
     - +16.2, +1.2
     - +1.4, -7.0
   * - Run time: tree
     - 316 s
     - 805 s

The bank's setup misses at global route are the ``scan_en`` tree into the
``SE`` pins, which the flow times at the functional period from an input delay
of 0 and sign-off holds constant. Its hold misses are the store inputs
``in_flit_q[14]`` to ``in_flit_q[18]`` and a few other ``in_flit_q`` bits at
the fast corner. Their port buffers also drive the receiver decode ahead of
the input register, so they keep their ``BUFx2`` and repair adds no delay on
the flop's side.

The switch's global route uses the horizontal layers more than the vertical
ones (M2 60%, M4 59%, M6 50% against M3 48%, M5 29%), because its core is
nearly twice as wide as it is high. Detailed routing of switch-route-1 ended
its first pass with 11,988 violations after 31 minutes, 7,763 of them on M2,
mostly end-of-line keep-out (4,482) and shorts (1,271) at the cells' pins.

Top level
---------

The top ``taimen_mbx`` has its own scripts in ``flow/taimen_mbx/`` and its
own rules in ``flow/taimen_mbx/rules.mk``, with the same stamp scheme. Its
floorplan, grid and placement are described in the top-level floorplan
document (doc/floorplan.rst). The stages after placement are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Make target
     - Script
     - Checkpoint
   * - ``taimen_mbx-cts``
     - ``cts.tcl``
     - ``5_cts.odb``
   * - ``taimen_mbx-global-route``
     - ``global_route.tcl``
     - ``6_global_route.odb``, congestion reports
   * - ``taimen_mbx-route``
     - ``route.tcl``
     - ``6_route.odb``, ``6_route_drc.rpt``
   * - ``taimen_mbx-eco``
     - ``eco.tcl``
     - ``6_eco.odb``, ``6_eco_drc.rpt``
   * - ``taimen_mbx-final``
     - ``final.tcl``
     - ``7_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``, ``.png`` and
       ``7_final.sources.toml``

The top reads each partition through the views in ``build/LEVEL/views/``,
an abstract and a timing model per corner (slow, typical and fast), whose make
rules are those of the partitions' final views above. The top's synthesis
alone reads the partitions' committed slow views in ``views/`` instead, for
their ports: they are inputs of the stage, so that its netlist is the same in
a clean checkout and in a build whose partitions are routed. Until the partitions
are routed, the views are written by ``flow/taimen_mbx/partition_views.tcl``
from the partition's clock tree database (``5_cts.odb``, ``CLOCK_TREE=1``),
with the clock propagated through the partition's tree, so that the top sees
each partition's insertion delay and the load of one clock buffer at its clock
pin (1.8 fF in the switch). The rules of the final views would rebuild them
from the partitions' final databases, and make would rebuild a partition's
placed database from synthesis where its earlier stages are not in the build,
so until the partitions are routed the top's stages run as
``make -o VIEW ... -o build/mbx_bank/4_place.odb -o build/mbx_switch/4_place.odb
build/taimen_mbx/4_place.odb``, with ``-o`` on each of the eight view files.

In ``func`` the top's constraints cut setup into every scan data input: the
``SI`` pins of the top's flops and the partitions' ``scan_in`` pins. With
``scan_en`` at 0 an SDFH flop loads ``D``, but the Liberty setup arc of ``SI``
has no condition, so without the cut the scan hops across the die would be
timed at the core period. The top bench asserts that ``scan_en`` and
``scan_mode`` stay low in every functional run. The cut is made within each
clock, from ``clk`` to the core's pins and from ``pclk`` to the APB block's,
so that a hop between the two domains keeps the crossings' maximum delay of
one core period. Before, the cut named every ``SI`` pin whatever its clock,
which left those hops without a bound (top-signoff-1). Hold into these pins stays
checked, as in ``shift``, so that the flow repairs it. The ``SI`` pins exist
only after placement has swapped in the scan flops, so placement reads the
constraints again at that point.

The tree is built for the functional clocks with ``scan_en`` held at 0, and
clock wires are estimated on M5. The partition clock pins and the APB clock
mux's ``clk`` input are taken off the net first. The stage then builds the
trunk itself: a ``BUFx12`` beside the clock port on the south edge, one in the
channel between banks 2 and 3 and one at the foot of band N, all at the port's
x, so that the trunk's two long wires (about 220 um each) cross banks 3 and 2
on M7 with no repeater over a bank. These two wires keep twice the minimum
spacing (a non-default rule; the kit's width tables allow no double width):
with the default rule they ran among the buses that cross the banks, and
extraction gave them about 70 fF each against the estimate's 38 fF, which put
the trunk 222 ps later at SS than the tree was balanced for (top-route-j). The
tree builder builds the top's own tree below the band buffer, with the lane
clock gates on a tree of their own, and the top's tree hangs on a head buffer
of its own there. Each partition pin gets a branch of its own: a head buffer
at the trunk buffer nearest to the pin (the port buffer for bank 3, whose pins
face south), a ``BUFx12`` 1.5 um outside the partition edge beside the pin,
for banks 0 and 1 a riser in band N below the pin, and repeaters on the wire
between them.

The tree builder takes each lane's two entry gates as sinks and adds delay
buffers in front of some of them to balance the gates among themselves,
without counting the tree behind each gate. The entry registers, which
capture the injection ports, then arrived 926 to 1,044 ps at the slow corner
against 936 ps for the top's other registers, and hold repair put 5,323
buffers on the injection inputs in band N (top-cts-m). A session of its own
therefore moves each entry gate's clock input up its tree, by at most four
buffers and never above the top's head buffer, to the net whose arrival brings
the gate's registers nearest to the other registers, adds ``BUFx4`` delay
buffers in front of a gate that is then early, and removes the tree builder's
buffers that drive nothing afterwards.

A partition's registers are clocked at its pin's arrival plus the insertion
delay that its view gives (midway between the view's shortest and longest
clock tree paths). The stage balances all registers at the slow corner to the
latest of them: ``BUFx4`` delay buffers behind the top's head buffer bring the
mean arrival at the top's registers up to the latest partition, and delay
buffers behind each branch head bring every other partition up to the top's
mean. Arrivals are the late arrivals at the slow corner, and the top's figure
is their mean over its registers. The constraints are then read again with the tree built, and
``repair_design``, setup repair and two rounds of hold repair at both corners
follow, with the ``HB`` delay cells freed for hold. The repairs share one
legalization with the raised limit, since a legalization with that limit takes
about seven minutes at this size.

Bank 3's branch and the APB clock mux's leave the trunk before its long
wires, the other branches and the top's tree after them, so an error in the
estimate of those wires moves bank 3 against the rest. The balance is
therefore set again on the extracted route in the ECO stage.

Global routing uses M2 to M7 for signals and M4 to M7 for the tree, so that
the top crosses the partitions on M7, with a layer adjustment of 0.25. Slew,
setup and hold are repaired in the tree stage on the placement estimate, and
global routing only times the result. The banks' abstracts leave their outer
1.2 to 2.2 um free on M1 to M6, and the router used those edges, the 0.54 um
gap between banks 0 and 1 and the empty west strip beside bank 1 as vertical
lanes on M2, M3 and M5, where a 190 um crossing took 590 ps. The stage
therefore blocks M2 to M6 over the banks' free edges and the gap, and M3 and
M5 in the west strip beside bank 1 except 5.4 um at each end
(runs/top_route.rst, section Crossings off M7). The west edges of banks 2 and
3 stay free. The strip beside them holds the repeaters of bank 3's buses,
and with M2 to M6 blocked there the router ran 292 of their wires into the
blockage (top-route-f), with M6 alone blocked 66 (top-route-g), while free
edges left 10 markers on the banks' supply pins (top-route-e).

The global router gives M7 over a partition about a third of its tracks, so
it sends many nets that cross a bank round the bank's free west edge, along
the channel or across band N on M2 to M5, while detailed routing fills less
than a third of M7 there. On bank 2's free west edge such a net changed
between M5 in the strip and M7 over the bank's edge with M6 jogs, and a jog
on a row of the bank's supply pins shorted the pin (46 of the 53 markers of
top-route-m, and one VDD-VSS short in LVS). Before detailed routing the
routing stage therefore replaces the guides of every two-pin signal net that
crosses a bank within its width and whose guides run more than 1.2 times
the distance between its pins (``crossings.tcl``, 371 nets in top-route-n).
The new guides rise to M7 at the pin in the narrower region (the north strip
or the channel), run straight over the bank in a column beside the M7
supply straps that holds at most seven nets' guides, and jog on M6 on one of
nine rows beyond the far pin, in turn, with M5 between that row and the pin.
Bank 0's clock riser gets the same guides, since its 313 um detour set the
hold window at the bank's ``cons_ready`` inputs (riser-probe-1).

Detailed routing runs all the router's passes in one session on ten
threads, and fails on an unrouted net. The router has no incremental mode:
on a routed database its first pass takes every net from its guides again
with the old wires in place (route-repair-probe-2), so the stage always
starts from the global route. Violations that remain go to sign-off, whose routing and DRC
checks list them.

The route repair stage makes threshold swaps on the routed database. A
first session extracts it, a second times that SPEF at both corners and
lets ``repair_timing`` choose swaps from LVT to SLVT for setup, and a third
makes those swaps on the routed database. The two flavours' abstracts are
the same in every pin and obstruction, so no wire changes, whereas the
resizer's own swaps take the wires of the swapped cells' nets out of the
database (1,671 nets for 1,208 swaps in swap-probe-1).

The ECO stage (``taimen_mbx-eco``, ``eco.tcl``, ``6_eco.odb``) repairs the
routed database. A first session extracts it, and a second reads that SPEF at
both corners and makes these changes, in this order:

* each partition's clock branch gets ``BUFx4`` delay buffers added behind its
  head buffer, or taken from the middle of its delay chain, by the count that
  gives the best of the worst slacks at the partition's pins: setup at SS and
  hold at SS and FF, into the partition and out of it. A buffer's delay at each
  corner is measured on the chain's own buffers. The tree stage balances
  arrivals on the placement estimate, not slack on the routed wires; the
  switch's model, for one, asks 116 ps of hold at ``in_flit``,
* register clock pins whose clock slew is over 60 ps at SS move to the nearest
  leaf of their own tree, or get a buffer of their own
  (``flow/clock_slew.tcl``),
* threshold swaps, then sizing of everything but registers, for setup,
* a stronger driver on each net over 95% of the slew limit where one brings the
  net under the limit,
* hold repair with the ``HB`` cells, with every earlier cell locked, so that
  the repair's legalization moves only its own buffers.

Before its incremental global route it also puts an M6 obstruction across a
partition's free strip at each supply pin row that ends on that strip
(``pin_ends.tcl``), and routes again every net with a wire or via inside one.

Only new and resized cells are then legalized. The nets of added, resized and
moved cells, those of the removed buffers and the nets named in the routing
stage's markers lose their wires, and the incremental global route and a
detailed route of up to 30 passes route them again. A detailed route that stops with DRT-1231 names the pin in its log;
the make rule lists it in ``6_eco_access_pins.txt``, whose pins' nets are
routed again too, and runs the stage again, up to four times.

The final stage reads the database named by ``TOP_FINAL_DB``: by default
``6_route_repair``, the routed database with its threshold swaps. The ECO
stage ran on an earlier routed database as top-eco-f at commit 1d886db and
left a worse layout (109 router markers against 53, -736.3 ps of setup
against -513.0 ps on its extraction, ``runs/top_route.rst``), so it is not
in the default chain; ``make taimen_mbx-final TOP_FINAL_DB=6_eco`` runs it
and takes its database.

The final stage places fill, writes the database, DEF and netlist before
extraction, extracts with the platform's rules for both corners and merges
the partitions' GDS into the top's. The supply enters through bumps on a
43.2 um array, one on every fourth M9 strap of a net where it crosses every
fourth M8 strap of the same net, with the VSS bumps 16.2 um off the VDD
bumps in x and y. Each bump's 12 um pad lands on its M9 strap, so it is
written as nine points 1.5 um apart along that strap, in the form of the
sign-off power sources. The M8 and M9 straps are 2 um wide, the rule deck's
largest width, and a net's straps stand 10.8 um apart, because M9 has
0.4 ohm a square in the kit's rules.
