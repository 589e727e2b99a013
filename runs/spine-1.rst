spine-1: what fills the top's spine, and why the ECO rounds' reroutes detour
============================================================================

The layouts of run top-24 were read on copies: the final database with the
new ``scripts/spine_tracks.tcl``, the global route stage's database with
``flow/congestion.tcl``, and the second ECO round's input (``12_eco``), on
which the round's incremental global route was repeated. The round's repair
and timing were left out. Its 60 antenna diodes were placed on the same 60
gate pins of 51 nets, legalised with every other cell locked, and those nets
were routed again as the round routes them. Three trials and a repeat of
top-24's global route started from its clock tree stage, and one trial was
carried through detailed routing.

Tracks on the final route
-------------------------

The spine is 602 tracks wide on each of Metal2 and Metal4. A track counts as
taken over the height of any wire, via or supply shape that a minimum-width
wire on it would come closer to than the minimum spacing. Free tracks are the
mean over the band's height; clear tracks are free over the whole band. The
top's own logic is every net that reaches no partition pin or top port through
buffers and inverters.

.. list-table:: Spine tracks of run top-24 at the final route
   :header-rows: 1

   * - Height (um)
     - Metal2 free
     - Metal2 clear
     - Metal4 free
     - Metal4 clear
     - Metal4 taken by ``ld_data``
     - Metal4 taken by the top's logic
   * - 300 to 400
     - 361
     - 6
     - 303
     - 139
     - 110
     - 125
   * - 500 to 600
     - 310
     - 6
     - 209
     - 36
     - 187
     - 142
   * - 700 to 800
     - 279
     - 3
     - 139
     - 2
     - 228
     - 166
   * - 900 to 1,000
     - 301
     - 5
     - 146
     - 11
     - 203
     - 172
   * - 1,100 to 1,200
     - 310
     - 0
     - 163
     - 16
     - 209
     - 149
   * - 1,300 to 1,400
     - 350
     - 12
     - 226
     - 55
     - 201
     - 102
   * - 1,500 to 1,600
     - 377
     - 10
     - 346
     - 159
     - 118
     - 78
   * - 1,700 to 1,800
     - 445
     - 71
     - 529
     - 353
     - 40
     - 28

Metal4 carries the buses. ``ld_data`` takes 184 to 228 of its tracks from 500
to 1,500 um, since all 256 bits run from the sample input at the spine's foot
past the south row's pin window (552 to 930 um) to the north row's
(1,422 to 1,800 um). The partitions' other buses take far less: ``cfg_data``
11 to 15 from 800 to 1,600 um, ``scan_out`` and ``scan_in`` 5 to 19 each,
``bist_addr`` and ``bist_fail`` up to 9 each, ``ld_addr`` up to 6, the clock
tree up to 10.
Metal2 is taken mostly by the top's own logic, 96 to 209 tracks in every band
below 2,000 um, and by ``ld_data`` (up to 83), the clock tree (22 to 35), ``scan_en``
(10 to 20) and, at the row adders, ``ps_data`` (27 at 700 to 800 um).
Attributed to the nearest named register through at most eight cells, the
top's logic between 700 and 1,200 um is the row adder and final sum at the
fences, the register file (``u_regs``), the control unit and its transmit
tables (``tx_col_step``, ``tx_base``, ``tx_row_step``), and the AXI read data.

The release build reads alike (run release-1.1: Metal4 148 free and 2 clear at
700 to 800 um, Metal2 270 and 2).

The busiest height is not the cut below the south row that sets the spine's
width (300 to 400 um, with 664 tracks free of 1,204), but the south row's pin
window at the north edge of the two fences (row adder 699.30 to 767.34 um,
final sum 767.34 to 793.80 um). The gcell row from 799.2 to 806.4 um has 20
clear Metal2 tracks and 14 clear Metal4 tracks.

Global route
------------

Global route had no overflow. The congestion maps count the shares that it
keeps back, and blocked tracks, as used, so each Metal2 gcell shows at least
30% and a gcell that global route fills to its share shows as full. Its
narrowest gcell row in the spine lies over the final sum's fence (770.4 um):
14 Metal2 and 44 Metal4 tracks of the spine's 585 each left free.

The incremental route of the ECO rounds
---------------------------------------

The round's global route starts from the detailed routes. It counts each
routed wire and via as a blockage of its track across a whole gcell edge, and
it keeps back the global route's shares once more, since the shares are stored
in the layers of the database from the global route stage on (Metal2 0.3,
Metal3 0.2, Metal4 and Metal5 0.05). In that view the gcell row at 799.2 um
keeps 3 tracks free across the spine on Metal2 and Metal4 together, where the
round's input has 21 Metal2 and 19 Metal4 tracks clear over the row. Nets that
cross the south row's height zigzag through the spine or go round
``u_part0``: west through the 20 um gap above the pixel banks, north along the
die's west margin and back east through the gap between the partition rows
(up to 8.1 mm of guides over a 1.2 mm box).

.. list-table:: The second round's reroute of 51 nets repeated on its input (run top-24)
   :header-rows: 1

   * - Global route
     - Nets over the round's detour test
     - Their guides (mm)
   * - incremental, as in the round
     - 22 (the round straightened 18, all among them)
     - 85.0
   * - incremental, shares set to 0
     - 11
     - 43.2
   * - whole netlist without its wires, the global route stage's shares
     - 0 (no overflow)
     - 0

The second round itself was then run on a copy of its input with the four
shares set to 0 once its database was open, a line added to the copy of
``flow/eco_round.tcl`` only. It straightened 13 detours (54.2 mm of guides)
against top-24's 18 (71.3 mm) and ended as top-24's round did: no routing or
antenna violation, setup +0.190 ns and hold +0.032 ns after the round, no new
violating endpoint and no pin over its load or slew limit, in 2,364 s on 4
threads. The rounds now keep no share back (commit ``3b16896``), and run
top-25's rounds straightened one net in the first and none in the second.

50 of the same nets (one does not exist before the first round), given a
diode each and routed again on the first detailed route, gave 17 detours (80.5 mm) incrementally and 12 (44.1 mm) with the shares set
to 0.

Trials at global route
----------------------

.. list-table:: From top-24's clock tree stage
   :header-rows: 1

   * - Trial
     - Overflow
     - Nets over the detour test at global route
     - Narrowest spine row, free Metal2 and Metal4
     - After detailed routing
   * - as top-24 (repeated, the same result)
     - 0
     - 0
     - 14 and 44 at 770.4 um
     - top-24's own: 0 violations at iteration 8, 2,664,308 um; 17 detours in the 50-net reroute
   * - fences at a density of 0.35 (from the macro stage)
     - 0
     - 7 (12.6 mm beyond their boxes)
     - 0 and 1
     - not routed
   * - Metal2 share 0.2
     - 0
     - 0
     - 29 and 67
     - 0 violations at iteration 7, 2,651,445 um; 20 detours (101.9 mm), 11 with the shares set to 0
   * - Metal2 share 0.15
     - 0
     - 0
     - 39 and 78
     - not routed

Taller fences spread the adders over more of the pin window and close it.
A smaller Metal2 share moves 9 to 30 tracks a band from Metal4 to Metal2 on the
detailed route and leaves the total as it was, so the round's reroute detours
as before.

Not done: the first round, whose reroute follows the timing repair, was not
repeated; the nets routed from the whole netlist's global route were not
detail-routed; no trial moved logic out of the pin window or changed the
floorplan.
