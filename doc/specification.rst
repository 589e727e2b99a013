Breccia-BF specification
========================

Breccia-BF is the 32-channel pixel-based delay-and-sum receive beamformer of a
handheld ultrasound ASIC, built in IHP SG13G2 for 120 MHz at the slow corner
(1.08 V, 125 C). For each transmit event it loads 512 baseband samples per
channel, beamforms a tile of 2,048 pixels, compounds up to 16 plane-wave angles
into the tile by read-modify-write, and streams the finished tile out. Ports,
registers and the order of competing requests are given in the interface
specification. Clocks, resets, pins and power taps at the block's boundary are
given in the integration notes.

Structure
---------

The block is hardened in two levels. ``bf_part`` holds eight channels and is
instantiated four times (``u_part0`` to ``u_part3``) with no parameter
override. ``bf_top`` holds the four partitions, the four pixel SRAMs and the top
logic. Channel ``c`` (0 to 31) is channel ``c[2:0]`` of partition ``c >> 3``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``bf_sram_512x64``
     - both
     - wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist with A_DLY tied high and the read-data register at its pins
   * - ``bf_mbist_collar``
     - both
     - per macro: BIST access register, expected-data compare, sticky fail bit
   * - ``bf_sample_mem``
     - part
     - four sample banks, load write path, read address generation
   * - ``bf_delay``
     - part
     - transmit plus receive delay, phase and apodization of each lane and channel
   * - ``bf_gather``
     - part
     - crossbar from the eight-sample read window to each lane's sample pair
   * - ``bf_lane``
     - part
     - interpolation, phase rotation, apodization and accumulation of one lane
   * - ``bf_sine_rom``
     - part
     - quarter-wave sine table
   * - ``bf_part``
     - part
     - partition top: configuration registers, command input, partial-sum output registers
   * - ``bf_axil_regs``
     - top
     - AXI4-Lite slave and register file (``aclk``)
   * - ``bf_ctrl``
     - top
     - core shadow of the configuration, start and status transfer between ``aclk`` and ``clk``
   * - ``bf_sample_in``
     - top
     - sample stream input register, event alignment, beat counting
   * - ``bf_sequencer``
     - top
     - tile, angle, column and row walk, pixel commands, phase control
   * - ``bf_sum_tree``
     - top
     - a row adder beside each partition row and the final adder
   * - ``bf_compound``
     - top
     - read-modify-write of the pixel SRAMs
   * - ``bf_pixel_out``
     - top
     - tile readout and the output stream
   * - ``bf_mbist_ctrl``
     - top
     - March controller for all 20 macros
   * - ``bf_reset_sync``, ``bf_clock_gate``
     - both
     - reset synchronizer and clock gate around kit cells

The sizing parameter ``LANES`` (L) in ``bf_pkg`` is the number of pixel lanes
per partition. It may be 1 to 3 and is set to 1, which comes nearest the
planned cell count (run synthesis-2).

Operation
---------

A frame is started by a write of ``CTRL.START``. The core copies the whole
register file into its shadow in one cycle and walks ``TILE_COUNT`` tiles. Each
tile takes ``ANGLE_COUNT`` transmit events, one per angle. For each angle the
block loads one event (2,048 beats), computes the 2,048 pixels of the tile and
adds them into the pixel SRAMs. After the tile's last angle the tile is streamed
out, and the next tile starts. The frame ends after the last tile's readout.

Phases of one angle:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles at L = 1
     - What happens
   * - load
     - 2,048 if the stream does not stall
     - ``smp_ready`` is high, one beat is written per accepted cycle
   * - compute
     - 16,384
     - one row-group command every 8 cycles, 2,048 commands
   * - drain
     - 26
     - the last command's pixels reach the pixel SRAMs
   * - readout
     - at least 2,048, after the last angle only
     - ``pix_valid`` streams the tile

The first command of an angle is issued in the cycle after the last beat is
accepted. The compute phase ends with the last command's eight-cycle slot, and the next
load starts after a drain of 26 cycles, 34 cycles after the last command. After
a tile's last angle, ``pix_valid`` rises 33 cycles after the last command. One
angle takes 2,048 + 16,384 + 26 = 18,458 cycles from its first accepted beat to
the next angle's first accepted beat when neither stream stalls. With L lanes
the compute phase takes 8 x 8 x ceil(256 / L) cycles (5,504 at L = 3).

Geometry and units
------------------

Every distance is a path length in units of one sample (the speed of sound
divided by the 40 MS/s sample rate, 38.5 um at 1,540 m/s), held with four
fraction bits. One step of 1/16 sample is called a quantum below. A sample
index ``n`` in quanta is therefore a delay, and its integer part
``k = n >> 4`` addresses the stored samples while ``f = n & 15`` interpolates.

A tile is 8 columns of 256 rows. Tile ``t`` (0 to ``TILE_COUNT`` - 1) holds
global columns ``g = 8 t + col``. Pixel ``p = 256 col + row`` of the tile lies
at

* ``x = X_ORIGIN + g * COL_PITCH`` (signed quanta)
* ``z = row * ROW_PITCH`` (quanta, ``ROW_PITCH`` from 1 to 16)

Element ``e`` (0 to 31) lies at ``x_e = e * ELEM_PITCH`` on the surface.

Delay
-----

For angle ``a``, pixel (``g``, ``row``) and channel ``e`` the delay in quanta is

``n = d_tx + r``

where the transmit delay is

``d_tx = TX_BASE[a] + g * TX_COL_STEP[a] + row * TX_ROW_STEP[a]``

computed in 20-bit two's complement, and the receive distance is

``r = isqrt(adx * adx + z * z)``

with ``adx = min(|x - x_e|, 4095)``, where ``x`` and ``x - x_e`` are held in
24 bits so that they never wrap, and ``isqrt`` the integer square root
rounded down. ``n`` is the sum of ``d_tx`` and ``r`` in 20-bit two's complement.

The receive distance is computed without a square root. Row 0 of a column has
``r = adx`` and a residual ``E = 0``. Going from row ``j`` to row ``j + 1`` adds
``S_j = ROW_PITCH * (2 z_j + ROW_PITCH)`` to ``E`` and then finds the largest
``d`` from 0 to 31 with ``d * (2 r + d) <= E``, one bit at a time from bit 4
down, so ``r`` grows by ``d`` and ``E`` drops by ``d * (2 r + d)``. Because
``r`` grows by at most ``ROW_PITCH`` per row, this gives exactly
``isqrt(adx * adx + z * z)`` on every row. The delay unit keeps ``r`` and ``E``
per channel and runs one row group ahead of the commands. In each channel's
slot it takes L chained steps, and lane ``i`` uses the value after ``i``
steps.

Sample selection and window
---------------------------

Lane ``i`` of a row group works on row ``L * group + i``. A lane whose row is
256 or more (the last group at L = 3) is inactive: it contributes nothing and
no pixel is written for it.

For one channel the eight-sample window starts at word ``w0 = kb >> 1``,
where ``kb`` is lane 0's ``k`` clamped to 0 to 510. The window holds samples
``2 w0`` to ``2 w0 + 7``. A lane's channel term is valid when its ``k`` is in
0 to 510. A valid lane whose ``k - 2 w0`` is outside 0 to 6 is a window
overflow: its term is zero and the sticky status bit ``STATUS.WIN_OVF`` is set.
An invalid or inactive lane's term is zero without setting the bit.

At L = 1 a lane's own sample and the next always lie in its window, so the
window never overflows and ``STATUS.WIN_OVF`` stays low.

Pixels do not depend on ``LANES`` unless a window overflows, because the window
follows the row groups. Note that the window overflows only when the configuration makes delays grow
by more than five samples across a row group, for example a ``TX_ROW_STEP``
far above ``ROW_PITCH``.

Phase and apodization
---------------------

The phase index is ``ph = ((n * PHASE_STEP) >> 8) & 255``, where ``n`` is taken
as unsigned 16 bits (``n & 0xFFFF``) and ``PHASE_STEP`` is the carrier
frequency over the sample rate in units of 1/4096.

The sine table holds ``Q[i] = round(32767 * sin(2 pi i / 256))`` for ``i`` from
0 to 64. With ``q = ph[7:6]`` and ``i = ph[5:0]``:

.. list-table::
   :header-rows: 1

   * - q
     - sin(ph)
   * - 0
     - ``Q[i]``
   * - 1
     - ``Q[64 - i]``
   * - 2
     - ``-Q[i]``
   * - 3
     - ``-Q[64 - i]``

and ``cos(ph) = sin((ph + 64) & 255)``.

With ``APOD.MODE = 0`` every valid term has weight 128. With ``APOD.MODE = 1``
the aperture half-width of a row is ``h = (z * APOD.SLOPE) >> 8`` quanta, the
weight index ``j`` is the number of ``m`` in 1 to 8 with
``8 * adx > m * h``, and the weight is ``WEIGHT[j]``:

.. list-table::
   :header-rows: 1

   * - j
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - WEIGHT[j]
     - 127
     - 117
     - 100
     - 77
     - 52
     - 28
     - 11
     - 1
     - 0

Arithmetic of a lane
--------------------

Samples are complex baseband ``I + jQ``, packed as ``{Q[15:0], I[15:0]}`` in
two's complement. The front end must mix down with ``exp(-j 2 pi f_c t)`` at
the carrier frequency ``f_c``, because the rotation by ``ph`` then brings every
channel's echo into phase. For one lane and
channel, with ``s0 = s[k]``, ``s1 = s[k + 1]``, ``c = cos(ph)``,
``s = sin(ph)`` and weight ``w``, each step is exact in the widths given, with
``>>>`` an arithmetic shift that rounds toward minus infinity:

.. list-table::
   :header-rows: 1

   * - Step
     - Result (per component)
     - Width
   * - interpolation
     - ``v = s0 + ((f * (s1 - s0)) >>> 4)``
     - 16
   * - rotation
     - ``yI = (vI * c - vQ * s) >>> 15``, ``yQ = (vI * s + vQ * c) >>> 15``
     - 18
   * - apodization
     - ``u = (y * w) >>> 7``
     - 18
   * - channel sum (8 channels)
     - ``P = sum of u``
     - 21
   * - partition sum (4 partitions)
     - ``B = P0 + P1 + P2 + P3``
     - 23
   * - compounding
     - first angle ``pixel = B``, later angles ``pixel = pixel + B``
     - 32

A term that is invalid, inactive or a window overflow is zero. No step can
overflow its width with 16 angles or fewer. The partial sum width ``W`` is 21.

Sample memory
-------------

Sample ``n`` of channel ``c`` is in word ``w = n >> 1`` (the even sample in the
low half), bank ``w[1:0]``, address ``{c[2:0], w[7:2]}``. Any seven
consecutive samples lie in at most four consecutive words, which are in four
different banks, so one read of all four banks gives the eight-sample window.
Beat ``b`` of an event (0 to 2,047) carries samples ``8 k`` to ``8 k + 7`` of
channel ``c = b >> 6`` with ``k = b[5:0]``, in ``smp_data`` from sample
``8 k`` in bits 31:0 upward. It writes one word into each bank of partition
``c >> 3`` at address ``{c[2:0], k}``.

Pixel memory
------------

Pixel ``p = 256 col + row`` is held in pixel bank ``row[1:0]`` at address
``{col[2:0], row[7:2]}`` as ``{Q[31:0], I[31:0]}``. The tile streams out in the
order of ``p``, one pixel a beat.

Pipeline and latency
--------------------

A pixel's command is the cycle in which the sequencer issues its row group.
Edges are counted from the edge that loads the sequencer's command register:

.. list-table::
   :header-rows: 1

   * - Register or event
     - Edge
   * - sequencer command register
     - 0
   * - partition input register
     - 1
   * - bank address register of channel 0 (channel ``c`` at ``2 + c``)
     - 2
   * - SRAM clock edge
     - 3
   * - read-data register at the pins
     - 4
   * - gather
     - 5
   * - interpolation
     - 6
   * - phase rotation
     - 7, 8
   * - apodization, product of channel 0
     - 9
   * - accumulator after channels 0 to 7
     - 10 to 17
   * - partition output register (``ps_*``)
     - 18
   * - top input register at the row adder
     - 19
   * - row sum (west plus east partition)
     - 20
   * - final sum (both rows)
     - 21
   * - head sum register at each pixel bank
     - 22
   * - compound add, the pixel SRAM write register
     - 23
   * - pixel SRAM write
     - 24

The compute path has no back-pressure, so every pixel is written 24 cycles after
its command, within the bound of 26. The old value for the compound add is
read ahead, and the pixel address and first-angle flag wait in a queue that
``ps_valid`` pops. An assertion in ``bf_compound`` checks the bound of 26 on
every pixel. It is disabled while the synchronized core reset is asserted, and
commands in flight when that reset asserts are dropped from the check.

Reads of the SRAMs bind the clock. The macro's clock-to-output is about 6.5 ns
at the slow corner, 6.9 ns with the 5% derate, which leaves about 1.0 ns of the
8.333 ns period for wire and skew after the 0.25 ns uncertainty and the
capture setup. Read data is therefore registered at the macro's pins with no
logic between, and each macro's clock pins are fed about 0.4 ns ahead of the
registers around it.

Clock gates
-----------

``bf_clock_gate`` wraps sg13g2_slgcp_1, whose test enable is ``test_mode`` or
``scan_en``. In each partition one gate stops the delay unit and the lanes
outside compute and one stops the load path outside load. The gates follow the
pipeline, not the phase: the compute gate is open from ``cmd_start`` until the
last command's partial sums have left the partition, and the load gate from
the first ``ld_valid`` of an event until its last beat is written.

Memory BIST
-----------

``bf_mbist_ctrl`` runs March C- on all 20 macros at once at 120 MHz through
their BIST pin groups: up(w0), up(r0, w1), up(r1, w0), down(r0, w1),
down(r1, w0), up(r0), where 0 is a word of zeros and 1 a word of ones. Each
macro's collar compares the read data with the expected word and keeps a
sticky fail bit. Each collar has registers of its own: at the top, synthesis
is told not to merge equal collar registers, since the four pixel banks stand
up to 2.7 mm apart (run top-12). The controller raises A_BIST_EN two idle cycles before the
first access and lowers it two idle cycles after the last, and the collar holds
A_MEN and A_BIST_MEN low in the cycles on both sides of each edge, as the macro
requires. A core reset in mid-run clears A_BIST_MEN at once and A_BIST_EN at the
next ``clk`` edge, so an aborted run keeps the idle cycle before its edge and the
edge comes from a clock. A run takes 10 x 512 accesses plus 8 cycles.
``bist_done`` rises 5,131 ``clk`` cycles after the first ``clk`` edge that
samples ``rst_n`` high with ``bist_mode`` high, or 5,132 after the request of a
``BIST_START`` write (the ``aclk`` edge that completes the later of its address
and data handshakes), and stays high. ``bist_fail`` is the OR of the 20 fail bits.

Floorplan
---------

Every pin is on the south edge, and the long edge is south. The partitions
form a 2 x 2 array: ``u_part0`` south-west and ``u_part2`` north-west in R0,
``u_part1`` south-east and ``u_part3`` north-east in MY, so that each
partition's pin edge faces the spine. The pixel band lies under the partitions,
with pixel SRAMs 0 and 1 west of the spine's foot and 2 and 3 east of it, and
the I/O strip runs below it along the whole south edge.

The top's logic sits in two regions, both at 52% utilization at placement. The
spine runs between the partition columns from the I/O strip to the north edge
and holds most of the top: the register file, the BIST controller, the
sequencer and configuration, the sample input at its foot, and a fenced row
adder beside each partition row's pin window. The strip holds what must stand
at the pixel banks' pins and at the ports: the compound logic with its head sum
registers, the tile output and the port registers. The final sum's registers
are fenced just north of the south row adder, beside the final adder's gates
(run top-19). Each pixel bank registers the final sum at its pins, so the sum
has a cycle to reach the farthest bank.

The spine's width follows from its busiest cut, below the south partition
row. That cut carries every net of the partitions' pins except the partial
sums and the clock (374 at L = 1), and the final sum (47). Only Metal2 and
Metal4 run north-south, 4.17 raw tracks a micron at their pitch of 0.48 um.
At 0.36 nets a raw track, between the 0.32 of a 400 um spine that routed and
the 0.39 of a 320 um spine that overflowed (runs top-3 and top-2), and with a
4 um keep-out each side, the spine is 288.48 um wide. The strip's height
follows from what is left: the placed logic (the area after synthesis times
1.386, the growth that scan, spares, port buffers and repair gave the top's
placement in run release-1.1) needs its rows at 52%, the spine provides most
of them, and the strip gets the rest across the whole width. The strip gives
up a row that would take the die over the specification's 7,250,000 um2, as
long as the rows stay within 3 points of 52% on average: at release 1.2 the
logic asked for 25 rows and got 24 (52.5% on average). Global placement runs
before spares, port buffers and repair, which add about 6 points in both
regions, so its density target is 0.475, just above its own average. At 0.52
it kept the strip's logic at the pixel banks' pins and the ports and the strip
ended 6 points denser than the spine (56.4% and 50.6% on 24 rows); at 0.475
they read 51.9% and 52.6% (run release-1.2). The floorplan stage computes the
spine and the strip from the netlist and the partition's abstract and reports
them.

The spine routes without overflow at global route (run top-24), but it is
busiest inside the south row's pin window, at the north edge of the two
fences, not below the row. All 256 ``ld_data`` nets run north-south through
that window to the north row, beside the top's own logic.
``make spine-tracks`` reports the tracks of the final route that no wire, via
or supply shape takes, per 100 um of the spine's height, and the buses that take
the rest. It fails if it finds no spine between two partition columns, no
strip top or no routed wires.

.. list-table:: Spine tracks at the final route, 602 a layer (run top-24, read in run spine-1)
   :header-rows: 1

   * - Height (um)
     - Metal2 free
     - Metal4 free
     - Metal4 taken by ``ld_data``
     - Metal4 taken by the top's logic
   * - 300 to 400
     - 361
     - 303
     - 110
     - 125
   * - 700 to 800
     - 279
     - 139
     - 228
     - 166
   * - 1,100 to 1,200
     - 310
     - 163
     - 209
     - 149
   * - 1,500 to 1,600
     - 377
     - 346
     - 118
     - 78

Free tracks are the mean over the band's height. Between 600 and 1,200 um only
0 to 8 Metal2 tracks and 2 to 16 Metal4 tracks stay free over a whole band.

A partition is 1,600.32 x 820.26 um. Banks 0 and 1 sit along its north edge in
R0 with pins facing south, banks 2 and 3 along its south edge in MX with pins
facing north, and the logic band between them (106 rows, 53% at placement)
holds the read-data registers along both pin edges, the gather and the lane in
the middle, and the delay unit and command and load inputs near the pin edge.
No signal crosses a bank. The partition rows are 870 um apart, a multiple of
the 30 um TopMetal2 pitch, so the gap between them, which SRAM rows border on
both sides, is 49.74 um.

Global route keeps back 0.3, 0.2, 0.05 and 0.05 of the tracks of Metal2 to
Metal5 at the top (the partition: 0.65, 0.5, 0.15, 0.15), because only Metal2
and Metal4 run north-south in the spine. With more held back, nets were routed
round the partitions along the die's edge: 70 nets 2 to 7.6 mm out of their
way with 0.5, 0.5, 0.15 and 0.15 (run top-4), and 420 nets with 1,000 mm of
extra route with 0.4, 0.35, 0.1 and 0.1 on the narrower spine (run top-11).

Partitions route signals on Metal1 to Metal5 with their grid on Metal5 and
TopMetal1 (north-south straps, the partition's supply pins). The top routes
signals on Metal1 to Metal5 with its grid on TopMetal1 and TopMetal2. TopMetal2 straps 10 um wide at a 30 um
pitch for each rail run east-west across the whole die and join the
partitions' TopMetal1 where they cross it. Their phase follows the south
partitions' origin, so that a strap's lower edge lies 10.26 um above each
multiple of 15 um of the partition, where the partition's TopMetal2 fill
stripes expect it. TopMetal1 straps 9.8 um wide at a 23 um pitch for each rail
(12 of each in the spine, 40.8% of its width for each) run north-south over the
top's own rows, that is the spine and the I/O strip. A supply ring 8 um wide
for each rail lies 1 um outside the core, on TopMetal2 along the north and
south edges and on TopMetal1 along the east and west edges. Its TopMetal2 sides
are 5 um apart, since the kit's rule TM2.bR asks that space of lines wider
than 5 um running side by side for more than 50 um, and its TopMetal1 sides
2 um apart. The top's rails are joined to TopMetal1 by
via stacks two columns wide, so that the stacks leave the spine's Metal2 and
Metal4 tracks free beside them. Over each pixel bank, a TopMetal1 strap 2.8 um
wide lies on every column of the bank's upright Metal4 supply pins, which stand
11.24 um apart for each rail (``VDD!`` and ``VDDARRAY!`` share the columns).
Each strap is joined to its pin by one via stack of four rows whose Metal5 pad
(2.69 x 3.14 um) is the only Metal5 of the top's grid, and to the TopMetal2
straps that cross it. The core's TopMetal1 straps stop at the banks. Each supply rail is fed at six TopMetal2 taps, three on the north
edge and three on the south, at one sixth, one half and five sixths of the
width.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - angle period at L = 1
     - 2,048 load cycles, 2,048 commands of 8 cycles, 26 cycles of drain
     - 18,458 cycles
   * - partial sum width ``W``
     - 18-bit term summed over 8 channels
     - 21 bits
   * - SRAM read margin at the slow corner
     - 8.333 ns less 6.9 ns clock-to-output with derate, 0.25 ns uncertainty and about 0.15 ns setup
     - about 1.0 ns for wire and skew
   * - partition logic band
     - cell area after synthesis, scan flops and 4% for repair, over 53% of the partition's width
     - 106 rows, partition 1,600.32 x 820.26 um (run synthesis-2)
   * - spine width
     - 421 nets at the busiest cut over 0.36 of 4.17 raw tracks a micron, and two keep-outs of 4 um
     - 288.48 um
   * - I/O strip
     - placed logic (area after synthesis times 1.386) at 52%, less the spine's rows, over the core's width, within the die area limit
     - 24 rows (90.72 um)
   * - partition row pitch
     - partition height and a 40 um gap, rounded up to the 30 um TopMetal2 pitch
     - 870 um, gap 49.74 um
   * - die width
     - two partitions of 1,600.32 um, the spine and two edge margins of 20.16 um
     - 3,529.44 um
   * - die height
     - I/O strip, pixel band, two partition rows and the row gap, at least 4 um above the north partitions for the last TopMetal2 strap, two edge margins of 22.68 um
     - 2,052.54 um, 7.244 mm2, aspect ratio 1.72 (floorplan stage, run release-1.2)

Test
----

Every register is a scan register. Each partition has four chains and the top
four more, 20 in all, shifted at 25 MHz. The top's ``clk`` and ``aclk`` registers
are on separate chains, and no chain ends on a synchronizer's first stage. The
two flops of each ``bf_reset_sync`` are left off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan ports
     - Clock
   * - partition chains 0 to 3, in each ``u_partN``
     - ``scan_in[4N+k]``, ``scan_out[4N+k]`` at the top
     - ``clk``
   * - top chains 16 to 18
     - ``scan_in[16]`` to ``scan_in[18]``
     - ``clk``
   * - top chain 19
     - ``scan_in[19]``, ``scan_out[19]``
     - ``aclk``

The integration notes (Test) give each chain's length in the handed-over build.

Flops are replaced by sg13g2_sdfrbpq_1 before the power grid is built and
stitched by location after global placement. Each chain takes an equal share of
its clock's flops, sorted by x, and runs through them in a snake of 20 um
stripes. A chain whose snake ends on a flop without a clear is closed instead
on its flop with a clear nearest to that one, so that every ``scan_out`` is
known after reset. ``scan_chains.csv`` in each level's build folder lists every chain in
shift order.

Clock trees
-----------

Each level builds its ``clk`` tree (and at the top the ``aclk`` tree) from
clusters of at most eight sinks, because of the cells' fanout limit of 8. At
the top the ``clk`` registers are split at the partitions' south edge into two
trees, each with a root buffer at the clock port. The south tree clocks the I/O
strip, the pixel collars and the spine's foot, the north tree the rest of the
spine. One tree over both put the branch points for the strip's east end in
the spine, 2 mm from their registers, and clocked the output registers there
0.8 ns after the mean of the port registers (run top-13). The earlier of the
two trees is delayed at its root by sg13g2_buf_2 until the mean arrivals of
their registers are within 0.05 ns.

The clock pins of each SRAM are taken off the tree and given a branch of their
own, tapped from the tree net whose arrival is nearest 0.4 ns ahead of the mean
arrival at the registers within 250 um. The early SRAM clock adds to the read
path's margin and takes most of the hold repair off the macro's inputs. Tree
nets longer than 400 um are buffered before the branches are tapped, because a
gated tree with few sinks can otherwise end in one leaf spread across the logic
band. The partition taps by estimate, in three passes that correct the
branch's own delay. At the top the wire to a far tap adds too much to that
estimate, so the twelve candidate nets nearest in arrival (six within 1 mm,
six anywhere) are each connected and timed, and the best is kept. No tap takes
a ninth load there.

At the top the partitions' clock pins are fed from a root of their own, an
sg13g2_buf_16 at the clock port, with an sg13g2_buf_16 beside each partition's
pin. A partition's registers are clocked at its pin's arrival plus its own
insertion delay (2.11 ns at the slow corner and 0.89 ns at the fast one, from
its views), and no net of the top's tree is early enough to lead the top's
registers by that much (run top-15: the partitions' registers 0.7 to 0.9 ns
after the top's). So the top's two trees are delayed at the port, behind the
partitions' root, by sg13g2_buf_2 added one at a time while that brings the
latest partition nearer its crossing registers at the worse of the two
corners. Each partition's branch is then delayed at its input the same way.
The estimates behind this plan read the top's trees about 0.45 ns early at the
slow corner against the extraction (run top-20: the partitions' registers
0.72 to 0.96 ns before the top's on the routed layout). The top's first ECO
round therefore measures the crossing again on its own extraction and takes
buffers off the port end of the ``clk`` chain while that brings the worst
partition nearer zero at both corners, and takes off the ``aclk`` chain as many
as keep ``aclk`` with ``clk``. Where the crossing then stays more than half a
buffer's step from zero, the chain's buffer at the tree is given the master
(a larger buffer or a delay cell) whose measured shift at both corners brings
it nearest (run top-25: sg13g2_buf_8, worst crossing predicted 0.060 ns). The
hold buffers that earlier repairs placed on the crossing nets are then taken
out, and the round's hold repair adds back only those that hold still needs
(run top-25: 79 out, none back).
The crossing registers are the top registers that reach a partition's
functional pins (``ld_*``, ``ps_*``, ``cmd_*``, ``cfg_*``, ``bist_*`` and
``win_ovf``) through buffers and inverters. The later mean arrival at the top
costs only on-chip variation on the clock paths, because the port budgets
count from the registers' mean arrival. Flat timing reports the crossing's
skew at both corners; its bound is 0.25 ns.

Registers on port paths must be clocked within 0.5 ns of their mean arrival.
At the top, those clocked more than 0.25 ns after the mean are taken off their
leaves in groups of up to eight within 250 um, and each group gets a branch
tapped by trial at the mean.

The ``aclk`` tree is built on its own and then delayed at its port by a chain
of sg13g2_buf_2 until the mean arrival at its registers, with the divider's
offset as source latency, is within 0.05 ns of the mean arrival at the ``clk``
registers. In ``shift`` both clock pins carry the test clock in phase, so the
top repairs hold once more under the ``shift`` constraints after the
functional repair, at the tree stage and again in the ECO round. The
``shift`` constraints are read after the functional ones with the ``aclk``
source latency taken off first, because the SDC defines the clocks again and
keeps their latency (read so, hold in ``shift`` read +0.020 ns at run top-13
where alone it reads -0.279 ns).

Spare cells, decap and filler
-----------------------------

Spare-cell groups hold what a change made in metal alone needs near the logic
it changes. Each group holds the following cells, with every input held
inactive by the group's own tie cells.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count in a group
     - Inputs
   * - sg13g2_sdfrbpq_1 on ``clk``
     - 1
     - D, SCD and SCE low, RESET_B high, CLK on the tree
   * - sg13g2_sdfrbpq_1 on ``aclk`` (top)
     - 1 where ``aclk`` registers lie within reach
     - as above
   * - sg13g2_tiehi, sg13g2_tielo
     - 1 each
     - none
   * - sg13g2_inv_1, sg13g2_buf_1, sg13g2_nand2_1, sg13g2_nor2_1,
       sg13g2_nand3_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_xor2_1,
       sg13g2_mux2_1
     - 2 each
     - low
   * - sg13g2_a22oi_1, sg13g2_xnor2_1, then larger inverters and buffers
     - 2 each, added to every group while the share allows
     - low

The spare flops are of the design's own scan type. Their clock pins are joined
to the clock port's net before the tree is built, so the tree takes them as
sinks and a later change rewires only data, reset and output, leaving the tree
as it was signed off. No spare flop is behind a clock gate. A spare flop stays
off the scan chains, and a change that uses one lists it as an unscanned flop.
Skew and insertion delay count the spare flops with the other sinks. At the
top, ``aclk`` flops go to the fewest groups that bring every ``aclk`` register
within reach of one.

The groups stand on a staggered lattice over each placement area, its lines
along the area's long side and alternate lines shifted by half a pitch. Each
area's lattice is drawn for a reach that shrinks until a scan of the area at a
5 um step finds every point within 147 um (Manhattan) of a group's centre,
with the group's centre held clear of the area's edges. A group is laid out as
drawn in four rows about its centre, singles in the middle and the two copies
of each type point-symmetric about the centre, so that the nearer copy is no
farther from a cell outside the group than the centre is. The layout is legal
as drawn and is kept firm, so the logic placed there moves. A group whose
centre falls in a fence joins the fence.

The checklist reports, for each spare type, its count and the farthest
Manhattan distance from any logic cell to the nearest spare of that type (for
``aclk`` flops, from the ``aclk`` registers), and fails above 150 um. It also
checks that each spare flop's clock reaches a clock port through buffers and
inverters alone and that its data, scan and reset inputs are held. The spare
share is measured over the level's own standard cells, spares included and
decap, filler, macros and partitions left out. The contents above cost about
252 um2 a group, 316 um2 with an ``aclk`` flop, so the number of groups that
the reach asks for sets a floor on the share. The top's two thin areas (the I/O
strip, 91 um tall, and the spine, 280 um wide) need 40 groups, which puts the
top near 2.2% (2.22%, run release-1.2), and the checklist accepts 1.8 to 2.3%. The groups are placed
before the tree and the repairs, which add to the cell area by a factor of
1.26 at the top and 1.08 in the partition, so the extra pairs are sized for
the placed area times that factor. Decap
(sg13g2_decap_8 and sg13g2_decap_4) fills every row gap before detailed
routing, less a few sites at the end of each gap that are kept for antenna
diodes and repair buffers: three in the partition and four at the top. With 30
at the top, decap filled 17.9% of its free row area (run top-13). The
top's fences get no decap, so that their free sites stay for their own cells
and the repair's. Plain filler takes the rest after routing.

Ports and repair
----------------

Every signal port has a buffer of its own beside its pin (sg13g2_buf_4, placed
before global routing) unless a buffer or delay cell alone already meets it
within 25 um of the pin. Further away, the port gets a buffer at its pin ahead
of that cell (a placement repair buffer had driven the partition's
``scan_out[0]`` from 1,050 um, run partition-10). An output port's buffer drives the port alone.
Inserted on the port's net, the buffer would also take the register's other
loads (scan inputs and the output register's hold loop, up to 988 um away at
``pix_data[35]``, run top-20), so those go back to the buffer's input and the
port budgets and timing models describe the pin. The checklist fails an output
port whose driver has another load or stands more than 100 um from the pin.
The first row lies about 23 um inside the die edge and the buffers of a dense
pin group share the rows there, so most stand 30 to 50 um from their pins and
the AXI outputs' up to 90 um (run top-25).
The clock ports are left to their trees. At the top, chains of five or more buffers
that setup repair strung along one net are taken out before global routing.
After routing, the partition is repaired on parasitics extracted from its
layout (slew, capacitance, setup and hold), and only the nets on new, resized
or moved cells and the nets whose pins changed are routed again. A second
round then repairs it once more the same way.
The round also gives a buffer to each SRAM pin past 80% of its table's range, and a
tie cell of its own to the pins that a split tie net leaves apart. The top
leaves out the repair after routing and is repaired in the rounds alone. There the cells that the
repair did not change are locked before legalisation, because moving them
rerouted hundreds of nets with detours through the spine (runs top-6 and
top-7). The decap under the changed cells is cleared first. If a changed cell
still finds no site, every cell may move, which reroutes many more nets (run
top-12). The partition's round moves 78 to 148
cells (runs partition-6 to partition-9). Driver sizing leaves the buffers of clock nets
alone. When a
round's own rerouting leaves new hold violations alone, hold is repaired once
more on the extraction after it, with every other cell locked, before the
round is judged (run partition-9). Hold is repaired once with the
slow corner's ``aclk`` offset and once with the fast corner's, because the
constraints take the offset of one corner role and a session with both corners
loaded applies it to both.

The extraction rules are nominal, and sign-off scales their capacitance by
1.12 at the slow corner and 0.88 at the fast one, so the flow writes a file of
each corner scaled the same way and repairs on those. At the top, nets longer
than 1,000 um get repeaters from placement on, a little under the 1,480 um that
repair finds best for delay, and repair does not use sg13g2_buf_1 there.
Detailed routing at the top ends at its 20th iteration.

Antennas are repaired with diodes after the partition's routes. At the top,
diodes are placed on the global routes, and the ECO round runs a second time on
its own routed layout. The second round repairs slew and capacitance on the
extracted routes of the first round's new buffers, and gives every gate still
over the antenna ratio a diode. Each diode is created at its gate's pin and
legalised with the round's other new cells, and only the nets on changed cells
are routed again. A diode created at the instance's origin had landed at a
partition's corner for a partition pin, and the detour to it put the net's
driver over its load limit (run top-20). After its routing the round checks
load and slew on its closing extraction, sizes the drivers over their limits,
routes their nets again and gives diodes to any net that this breaks again.
A net that the round's incremental global route sends more than twice round
its pins' box, and 200 um beyond it, gets that box, one gcell wider, as its
guide on every layer (run release-1.1: three nets of about 5 mm for a few
hundred micrometres, and -4.576 ns). A tree over a few pins is about as long as
its box's half perimeter; at three times and 500 um, a gate's net of about
1.7 mm over a 450 um box had been left, and the BIST controller's paths failed
by up to 1.395 ns (run top-22). The detours come from the incremental global route's view
of the routed spine. It counts every routed wire and via as a blockage of its
track across a whole gcell, and it keeps back the global route's shares of
Metal2 to Metal5 once more, because they stay in the database's layers from
the global route stage on. Over the fences' north edge that view leaves 3
free tracks across the spine on Metal2 and Metal4, where the round's input
has 40 clear, so a net that crosses the south row's height goes round
``u_part0``.
Repeated on the second round's input of run top-24, the round's route sent 22
of its 51 nets over the detour test, 11 with the shares set to 0, and a global
route of the whole netlist without its wires none (run spine-1). In the rounds that size drivers, a gate over
its load or slew limit that the kit makes in no larger drive gets an
sg13g2_buf_4 at its output, which takes its load (an sg13g2_o21ai_1 had driven
0.38 pF at 5.65 ns, run top-22). The router's own antenna repair is not used on the routed top,
since its incremental global route left detailed routing stuck (runs top-12 and
top-15).

ECO safeguards
--------------

Both ECO stages, the repair after routing and the rounds, extract their layout
before and after the repair in sessions of their own, for setup with fill drawn
on a snapshot and for hold without fill. The repair works on the extraction
before it, and both extractions are timed in ``func``, ``shift`` and ``bist``
at the slow and fast corners. Each mode is timed in a session of its
own on its own constraints, so ``shift`` runs at its 40 ns period and no mode
keeps another's case analysis. The stage's report (``eco.txt``,
``eco_round.txt`` and ``eco_round2.txt``) ends with a table of worst and total
negative slack, setup and hold, before and after the stage in each mode and
corner, with the count of endpoints that violate after it. A stage stops
without writing its database when any of the following holds. The limits are
the defaults, and a level may set others in its routing settings.

.. list-table::
   :header-rows: 1

   * - Stage fails when
     - Setting, repair after routing
     - Setting, rounds
     - Default
   * - legalisation moved more cells that the repair did not change than the limit
     - ``eco_move_limit``
     - ``eco_round_move_limit``
     - 500
   * - legalisation needs all decap taken out and put back
     - ``eco_allow_refill``
     - ``eco_round_allow_refill``
     - 0 (not allowed)
   * - an endpoint violates after the stage and did not before it
     - none
     - none
     - always
   * - an endpoint that violated before the stage lost more slack than the margin
     - ``eco_slack_loss``
     - ``eco_slack_loss``
     - 0.020 ns
   * - a round straightened the guides of more nets than the limit
     - none
     - ``eco_round_detour_limit``
     - 20 nets, 40 at the top
   * - a round that gives diodes ends with a gate over the antenna ratio
     - none
     - ``eco_round_allow_antenna``
     - 0 (not allowed)

The straightening of detours is a fallback. The round counts the nets that it
straightens over all its global routes and reports them with the length of
their guides beyond their boxes' half perimeter, in a line of the form
``detours straightened in the round: N nets, L um of guides beyond their
boxes (limit M nets)``. Run top-24 straightened one net in its first round and
18 in its second, and run top-23 20 in its second. The rounds' incremental
global route now keeps no share of any layer back, since it already counts the
routed wires as blockages (run spine-1), and run top-25 straightened one net
in its first round and none in its second. With the top's logic spread evenly,
release 1.2's first round straightened 27 nets round the spine's foot and its
second 5, so the top allows 40.

A gate that a round's diode passes leave over the ratio gets an
sg13g2_buf_4 at its pin, whose larger gate takes the long wire (run top-25: a
hold buffer's input stayed at 233 against 200 on Metal2 with five diodes
beside it, and was clean after the buffer).

When a round's first closing check finds endpoints that its own routing left
violating, the round repairs setup on the extraction with fill and hold on the
one without, with every unchanged cell locked, routes the touched nets again
and judges the second check (run partition-11: one setup endpoint at
-0.025 ns, then +0.082 ns after six nets were routed again).

Each safeguard was seen to fail once on a copy, run with four threads.

.. list-table::
   :header-rows: 1

   * - Safeguard
     - Test
     - Result
   * - moved cells
     - the repair after routing on a copy of release 1.1's routed partition with ``eco_move_limit`` at 0
     - stopped after legalisation with 115 cells moved against 0
   * - decap refill
     - the repair after routing on a copy of release 1.1's routed partition whose filler was renamed so that the stage keeps it, which leaves the repair's cells no free site
     - stopped after legalisation failed on four resized registers (DPL-0036, ``rd_data[0]_reg`` and three more)
   * - new violating endpoint
     - the closing check on three copies of release 1.1's routed partition with the same extraction, the buffer nearest the worst setup endpoint (``u_delay/place7034``) taken for sg13g2_dlygate4sd1_1
     - failed with ``u_delay/ring[0][190]_reg/D`` new at -0.083 ns (+0.026 ns before) in ``func`` and ``bist`` at the slow corner
   * - slack loss
     - the same copy with that buffer then taken for sg13g2_dlygate4sd3_1
     - failed with that endpoint at -0.521 ns (-0.083 ns before) and 8 more endpoints violating anew
   * - straightened nets
     - the top's first round on a copy of run top-24's input with ``eco_round_detour_limit`` at 0
     - stopped after the global route with one net straightened against 0 (``_04301_``, 1,267 um of guides over a 475 um box, 792 um beyond it)

On the same copy of release 1.1's routed partition with the defaults, the
repair after routing moved 115 cells, touched 180 nets and routed again the 167
of them that had wires, against all 24,143 signal nets before. Routing and
antennas ended clean, and setup at the slow corner with fill went from +0.026
to +0.075 ns and hold at the fast corner from +0.002 to +0.015 ns, with no
endpoint violating in any mode. The partition's first round on that layout
moved 130 cells, routed 153 nets again, straightened no detour and passed its
closing check with setup at +0.106 ns and hold at +0.000 ns. The top's first
round on a copy of run top-24's input straightened one net, touched the same
147 nets as in that run and passed its closing check, with setup at the slow
corner from -0.124 to +0.190 ns and hold from -0.063 to +0.069 ns (slow) and
from -0.029 to +0.030 ns (fast), as in run top-24.

Fill
----

Activ, GatPoly, Metal1 to Metal5 and TopMetal1 are filled in 200 um tiles of the
GDS with the kit's fill shapes, largest first, each kept its fill spacing from
the others and its keep-out from drawn shapes. On Metal2 and Metal3 what the
shapes leave between routes is filled as it stands, in pieces of 1 to 5 um. The
partition has no TopMetal2 of its own, since the top runs its straps over it,
so its TopMetal2 fill lies in 9 um stripes where the top's straps cover it in
both partition rows, and the top's GDS stage fails if a stripe is not covered.
The top fills TopMetal2 between its straps. The partition's abstract blocks
only the box that its shapes span, which leaves the 2.4 um west of its rows open
to the top's wires, so its fill keeps inside that box.

Before filling, the GDS stage fills each notch under the least metal space
inside a net's own wires and vias with the smallest box that leaves no width or
space error around it (a 5 nm via pad step in the partition, run partition-5).
