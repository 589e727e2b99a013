Breccia-BF interface
====================

This page gives what is seen at the ports and registers of ``bf_top`` and
``bf_part``. Every output of ``bf_top`` is driven from a register. Values are in
two's complement where signed.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 60 MHz, divided from ``clk`` outside the block
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - clk
     - sample stream handshake
   * - ``smp_first``
     - in
     - 1
     - clk
     - marks beat 0 of a transmit event
   * - ``smp_data``
     - in
     - 256
     - clk
     - eight samples of one channel
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - clk
     - tile stream handshake
   * - ``pix_data``
     - out
     - 64
     - clk
     - one pixel, ``{Q[31:0], I[31:0]}``
   * - ``pix_last``
     - out
     - 1
     - clk
     - marks pixel 2,047 of a tile
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - both
     - AXI4-Lite
     - aclk
     - register access, 12-bit addresses, 32-bit data (``awprot`` and ``arprot`` are ignored)
   * - ``irq``
     - out
     - 1
     - aclk
     - interrupt, active high, level
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - clk, aclk
     - scan chains 0 to 15 in the partitions (four each, ``u_part0`` first), 16 to 19 in the top (19 on ``aclk``)
   * - ``bist_mode``
     - in
     - 1
     - static
     - runs memory BIST when the core reset is released
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - clk
     - BIST finished, any macro failed

Sample stream
~~~~~~~~~~~~~

A beat is transferred in a cycle in which ``smp_valid`` and ``smp_ready`` are
both high. An event is 2,048 beats, channel by channel, 64 beats per channel,
and its first beat has ``smp_first`` high. ``smp_ready`` is high only during a
load phase and never while the core is in reset. For the first load of a frame
it rises 16 ``clk`` cycles after the request of the ``START`` write (see
AXI4-Lite).

The block aligns to events by ``smp_first``. At the start of each load phase it
waits for an event start: beats accepted without ``smp_first`` are discarded.
A beat with ``smp_first`` always starts a new event at beat 0. If it arrives
after beat 0 of an event that is being loaded, the sticky bit
``STATUS.SMP_RESYNC`` is set and the load restarts at that beat. The load phase
ends once beat 2,047 is accepted, and ``smp_ready`` falls in the next cycle.
A source that was not reset together with the core therefore resumes correctly
at its next event.

Tile stream
~~~~~~~~~~~

A pixel is transferred in a cycle in which ``pix_valid`` and ``pix_ready`` are
both high. A tile is 2,048 beats in the order of ``p = 256 col + row``, and
``pix_last`` is high with pixel 2,047. ``pix_data``, ``pix_last`` and
``pix_valid`` hold while ``pix_valid`` is high and ``pix_ready`` is low.
``pix_valid`` is low while the core is in reset. For the next tile's load,
``smp_ready`` rises 7 ``clk`` cycles after the tile's last pixel is accepted.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. A write needs both the
address and the data before it is performed, in any order. Its request is the
``aclk`` edge that completes the later of the two handshakes, and the latencies
of a write are counted in ``clk`` cycles from that edge. Every response follows
its request by at least one cycle. ``wstrb`` is ignored, so every write writes
the whole register. Reads of an unmapped or unaligned address, and writes
of an unmapped, unaligned or read-only address, get SLVERR and change nothing
(read data 0). Field bits above a register's fields are ignored on write and
read as 0, and the range checks look at the field bits only.
All handshakes (``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid``)
are low while ``aresetn`` is asserted and in the cycle after.

A write of ``START`` or ``BIST_START`` to ``CTRL`` completes only after the
core has taken or refused the request, so its B response tells the outcome.
While the core is out of reset, ``bvalid`` rises at most 8 ``clk`` cycles after
the request. While ``STATUS.CORE_RESET`` is high the write gets SLVERR without
reaching the core, and ``bvalid`` rises 2 ``clk`` cycles after the request, as
for every other write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x42460001
     - identification
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``, [1] ``BIST_START``, reads 0, a write with neither bit is OKAY and does nothing
   * - 0x008
     - ``STATUS``
     - RO
     - 0 after ``rst_n``
     - [0] ``BUSY``, [1] ``BIST_BUSY``, [2] ``BIST_DONE``, [3] ``BIST_FAIL``, [4] ``WIN_OVF``, [5] ``SMP_RESYNC``, [6] ``CORE_RESET``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] tile done, [1] frame done, [2] BIST done
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - same bits, set by the event, cleared by writing 1
   * - 0x020
     - ``FRAME``
     - RW
     - 0x0101
     - [4:0] ``ANGLE_COUNT`` 1 to 16, [12:8] ``TILE_COUNT`` 1 to 16
   * - 0x024
     - ``ROW_PITCH``
     - RW
     - 16
     - [4:0] quanta, 1 to 16
   * - 0x028
     - ``COL_PITCH``
     - RW
     - 0
     - [15:0] signed quanta
   * - 0x02C
     - ``ELEM_PITCH``
     - RW
     - 0
     - [11:0] quanta
   * - 0x030
     - ``X_ORIGIN``
     - RW
     - 0
     - [15:0] signed quanta
   * - 0x034
     - ``APOD``
     - RW
     - 0
     - [0] ``MODE``, [15:8] ``SLOPE``
   * - 0x038
     - ``PHASE_STEP``
     - RW
     - 0
     - [11:0] carrier over sample rate, in 1/4096
   * - 0x040 + 16 a
     - ``TX_BASE[a]``
     - RW
     - 0
     - [15:0] signed quanta, a = 0 to 15
   * - 0x044 + 16 a
     - ``TX_COL_STEP[a]``
     - RW
     - 0
     - [15:0] signed quanta per global column
   * - 0x048 + 16 a
     - ``TX_ROW_STEP[a]``
     - RW
     - 0
     - [7:0] quanta per row
   * - 0x140
     - ``BIST_FAIL``
     - RO
     - 0 after ``rst_n``
     - [15:0] sample macro ``4 p + bank`` of partition ``p``, [19:16] pixel bank

Unused bits read 0. A write of ``ANGLE_COUNT`` or ``TILE_COUNT`` outside 1 to 16,
or of ``ROW_PITCH`` outside 1 to 16, gets SLVERR and leaves the register
unchanged. Signed fields are sign-extended into the delay arithmetic.

``STATUS.BUSY`` is high from an accepted start until the last tile's last pixel
is accepted. ``STATUS.WIN_OVF`` and ``STATUS.SMP_RESYNC`` are cleared by an
accepted start. ``STATUS.CORE_RESET`` follows the synchronized core reset one
``clk`` cycle later. ``STATUS.BIST_DONE``, ``STATUS.BIST_FAIL`` and the ``BIST_FAIL`` register hold
until the next BIST start or core reset. ``irq`` is high, one ``aclk`` cycle later, while
any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. Tile done is set when a tile's last pixel is
accepted, frame done with the last tile's, BIST done when ``bist_done`` rises.
Each event is taken at the ``clk`` edge of its cause, so a core reset that
asserts at that edge or later never loses it. A read of ``IRQ_STATUS`` whose
address is taken 4 ``clk`` cycles or more after the event's edge returns its
bit, and an enabled event raises ``irq`` at most 6 ``clk`` cycles after that
edge. Events are lost only while ``aresetn`` is asserted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``START`` while ``BUSY`` or BIST is running
     - SLVERR, nothing changes
   * - ``START`` and ``BIST_START`` in one write
     - SLVERR, nothing changes
   * - configuration write while ``BUSY``
     - OKAY, the register changes and the running frame keeps its shadow, so the
       write takes effect at the next start
   * - configuration write just before ``START``
     - the shadow holds it, because the write's B response precedes the ``START`` write
   * - ``BIST_START`` while ``BUSY``, ``smp_ready`` or ``pix_valid`` is high, or BIST is running
     - SLVERR, nothing changes, no beat or pixel is lost
   * - ``bist_mode`` high at core reset release
     - BIST runs, ``START`` gets SLVERR until ``bist_done``
   * - load against compute
     - never overlap within a partition: compute of an angle starts after its last
       beat is written, and the next load waits 34 cycles after the last command
   * - readout against the next tile
     - the next tile's load starts after the tile's last pixel is accepted
   * - ``IRQ_STATUS`` write of 1 in the cycle its event sets the bit
     - the bit stays set
   * - AXI write and read of one register at once
     - the order is free: the read returns the old or the new value

Resets
------

``rst_n`` resets the core (``clk``) and ``aresetn`` the register file and AXI
slave (``aclk``). Each is taken into its own domain by ``bf_reset_sync``, so it
asserts and releases on an edge of its own clock, two edges after the pin
changes. Every register that the other clock samples takes its reset on an edge
of its own clock and not through an asynchronous clear, so a reset of one domain
is seen by the other only through timed synchronous paths. Both clocks must run
during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Sequencer, partitions, stream interfaces, BIST and core status go idle,
       and ``STATUS.WIN_OVF`` and ``STATUS.SMP_RESYNC`` clear. The frame and
       any transfer in flight are dropped, ``smp_ready`` and ``pix_valid`` are
       low, and a pending ``CTRL`` write gets SLVERR. The register file keeps
       its values, so the next start uses what a read returns.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - The register file returns to its reset values and any AXI transfer is
       dropped without a response. ``STATUS`` and ``BIST_FAIL`` show the
       core's state, which ``aresetn`` leaves as it is, and a running frame
       keeps its shadow and finishes. ``IRQ_STATUS`` is cleared.

Both lengths cover the two synchronizer edges, one cycle of the other clock for
the crossing status, and the deepest pipeline that must empty. With both
resets together each needs its own minimum length. The first cycle after a
reset ends may carry a request: the handshakes are low until the block can take
it, and ``CTRL`` writes after ``rst_n`` ends are taken normally once
``STATUS.CORE_RESET`` is low.

Inside each partition the release of ``rst_n`` is registered once more at the
pins, so the partition leaves reset one ``clk`` edge after its pin and enters
it at once. In test mode the pin acts directly, as at the top's synchronizers.

Partition ports
---------------

Every pin of ``bf_part`` is on the edge that faces the spine, and every one is
on ``clk``. Inputs are registered at the pins, and outputs come from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronized core reset from the top
   * - ``part_id``
     - in
     - 2
     - partition number, tied at the top
   * - ``ld_valid``
     - in
     - 1
     - write one beat into the four banks
   * - ``ld_chan``, ``ld_addr``
     - in
     - 3, 6
     - channel within the partition, beat within the channel
   * - ``ld_data``
     - in
     - 256
     - beat data, bank ``b`` takes bits ``64 b + 63`` to ``64 b``
   * - ``cmd_start``
     - in
     - 1
     - start of an angle: the delay unit restarts its walk at column 0, group 0
   * - ``cmd_tile``
     - in
     - 4
     - tile index, taken with ``cmd_start``
   * - ``cmd_valid``
     - in
     - 1
     - one row-group command
   * - ``cfg_we``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 4, 16
     - configuration write bus
   * - ``ps_valid``
     - out
     - 1
     - partial sums of one row group
   * - ``ps_data``
     - out
     - ``LANES * 2 * 21``
     - lane ``i``: I in bits ``42 i + 20`` to ``42 i``, Q in ``42 i + 41`` to ``42 i + 21``
   * - ``win_ovf``
     - out
     - 1
     - one-cycle pulse per window overflow
   * - ``bist_en``, ``bist_req``, ``bist_we``, ``bist_cmp``, ``bist_data``, ``bist_clear``
     - in
     - 1 each
     - BIST command broadcast
   * - ``bist_addr``
     - in
     - 9
     - BIST address
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit of each bank
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

Configuration addresses on ``cfg_addr``: 0 ``ROW_PITCH``, 1 ``COL_PITCH``,
2 ``ELEM_PITCH``, 3 ``X_ORIGIN``, 4 ``APOD`` (``{SLOPE, 7'b0, MODE}``),
5 ``PHASE_STEP``, 6 ``TX_BASE``, 7 ``TX_COL_STEP``, 8 ``TX_ROW_STEP``. The top
writes 0 to 5 after a start and 6 to 8 before each angle's ``cmd_start``.

Commands: ``cmd_start`` comes at least 64 cycles before the first ``cmd_valid``
of an angle. The angle's ``cmd_valid`` pulses then come exactly every 8 cycles,
``8 x ceil(256 / L)`` of them, columns 0 to 7 and within a column groups 0
upward. ``ps_valid`` rises 17 cycles after the ``cmd_valid`` that the
partition's input register takes.

BIST commands: a cycle with ``bist_req`` high is one access to all four banks at
``bist_addr``, writing ``{64{bist_data}}`` if ``bist_we`` is high and otherwise
reading. ``bist_cmp`` marks a read whose data is compared with
``{64{bist_data}}``. ``bist_en`` drives A_BIST_EN through the collar's register,
and ``bist_clear`` clears the fail bits.
