VLD interface
=============

This document gives what is seen at the VLD's ports and registers. The result formats are in
"Stream and result formats", which is part of this interface.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.0 GHz
   * - ``axil_clk``
     - 1
     - in
     -
     - register clock, 500 MHz, divided from ``clk``
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - synchronous reset of the whole ``clk`` domain, active low
   * - ``s_axil_aresetn``
     - 1
     - in
     - ``axil_clk``
     - synchronous reset of the AXI4-Lite port and the register file
   * - ``pwr_sw_rst_n``
     - 1
     - in
     - ``clk``
     - synchronous reset of the switched domain alone
   * - ``pwr_sleep_req``
     - 1
     - in
     - ``clk``
     - sleep request
   * - ``pwr_sleep_ack``
     - 1
     - out
     - ``clk``
     - the block is idle and may be isolated
   * - ``pwr_iso_en``
     - 1
     - in
     - ``clk``
     - isolation request
   * - ``pwr_iso_ack``
     - 1
     - out
     - ``clk``
     - the clamps are on
   * - ``irq``
     - 1
     - out
     - ``axil_clk``
     - any enabled event
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - stream data
   * - ``s_axis_tkeep``
     - 16
     - in
     - ``clk``
     - byte enables, contiguous from byte 0, all ones except on ``tlast`` beats
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a unit
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - 1, 1
     - in, out
     - ``clk``
     - stream handshake
   * - ``m_axis_coef_tdata``
     - 128
     - out
     - ``clk``
     - eight coefficients
   * - ``m_axis_coef_tlast``
     - 1
     - out
     - ``clk``
     - last beat of a macroblock
   * - ``m_axis_coef_tvalid``, ``m_axis_coef_tready``
     - 1, 1
     - out, in
     - ``clk``
     - coefficient handshake
   * - ``m_axis_rec_tdata``
     - 96
     - out
     - ``clk``
     - one record
   * - ``m_axis_rec_tlast``
     - 1
     - out
     - ``clk``
     - last record of a macroblock or unit
   * - ``m_axis_rec_tvalid``, ``m_axis_rec_tready``
     - 1, 1
     - out, in
     - ``clk``
     - record handshake
   * - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``
     -
     -
     - ``axil_clk``
     - AXI4-Lite, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 16, 16
     - in, in, out
     - both
     - scan shift; 16 chains

Register map
------------

Registers are 32 bits at word addresses, and address bits 1:0 are ignored. Reads of unmapped addresses return
0 with OKAY, and writes to them are ignored with OKAY. ``wstrb`` is ignored: every write writes the whole
register.

``ID[7:0]`` is the release, so that software can tell release 1.1, which decodes every ``level_prefix`` up to
19, from release 1.0, which flags 18 and 19 as faults. Release 1.2 reads 0x02, as release 1.1 does, since it changes no
register, format or encoding.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x564C4402 from release 1.1, 0x564C4401 in release 1.0
   * - 0x004
     - ``CTRL``
     - RW
     - ``[0]`` FW_VALID, ``[1]`` IRQ_ENABLE
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` RUNNING, ``[1]`` STOPPED, ``[2]`` SLEEP_ACK, ``[3]`` ISOLATED, ``[4]`` CORE_RESET
   * - 0x00C
     - ``EVENTS``
     - RW1C
     - ``[0]`` UNSUPPORTED, ``[1]`` SYNTAX_ERROR, ``[2]`` OVERRUN, ``[3]`` UCODE_REFUSED
   * - 0x010
     - ``UC_ADDR``
     - RW
     - ``[8:0]`` microcode address of the next write
   * - 0x014
     - ``UC_DATA_LO``
     - RW
     - bits 31:0 of the next microinstruction
   * - 0x018
     - ``UC_DATA_HI``
     - RW
     - bits 63:32; a write commits ``{UC_DATA_HI, UC_DATA_LO}`` to ``UC_ADDR`` and increments ``UC_ADDR``
   * - 0x01C
     - ``MB_COUNT``
     - RO
     - ``[15:0]`` macroblocks decoded since the switched domain's last reset
   * - 0x020
     - ``UNIT_COUNT``
     - RO
     - ``[15:0]`` units ended since the switched domain's last reset
   * - 0x024
     - ``CONFIG``
     - RO
     - ``[3:0]`` ``COEF_LANES``

``STOPPED`` is set whenever the sequencer waits for the run permit, also from the end of a reset until
``FW_VALID`` is set. ``CORE_RESET`` is set from the first cycle of a reset at ``rst_n`` or ``pwr_sw_rst_n``
until the switched domain leaves reset. ``RUNNING``, ``STOPPED``, ``MB_COUNT`` and ``UNIT_COUNT`` pass the
clamps, so they read 0 while ``CORE_RESET`` or ``ISOLATED`` is set.

Only the header records of MBEND and the unit-end records of UNITEND set ``UNSUPPORTED`` and
``SYNTAX_ERROR``, by the status that the record is sent with, and a record of the RECORD instruction sets
neither. ``SYNTAX_ERROR`` is set by every such record sent with status 2, whether the firmware reported the
fault or the unit's error flag (a read past the end or an invalid residual code) gave the status.
``UNSUPPORTED`` is set by every such record sent with status 1. The status of a unit-end record is merged
with the statuses of the unit's macroblocks and with its error flag, so a status 1 that either raises to 2
sets only ``SYNTAX_ERROR``. ``OVERRUN`` is set by a read past the end of a unit only. An event is set when its
record is assembled, before the record leaves the block, so a record that a reset of the switched domain
removes before it leaves may have set its event.

``irq`` is high while any bit of ``EVENTS`` is set and ``IRQ_ENABLE`` is set. Events from the switched
domain are taken through the clamps, so none are raised while it is isolated.

Firmware load
-------------

Software clears ``FW_VALID``, waits for ``STATUS.STOPPED`` (or for the switched domain to be isolated), writes
``UC_ADDR`` once and then ``UC_DATA_LO`` and ``UC_DATA_HI`` for each word, and sets ``FW_VALID``. The write
response to ``UC_DATA_HI`` is sent only after the word is in the microcode macro. A commit while the sequencer
runs is refused: the word is not written, the response is SLVERR, ``UCODE_REFUSED`` is set, and ``UC_ADDR``
does not move. A reset at ``rst_n`` within the handshake of a commit gives one of the same two outcomes:
SLVERR with nothing written when the refusal was acknowledged before the reset, or OKAY with the word written
and ``UC_ADDR`` moved on, the request being served after the reset when it had not been acknowledged. The
microcode survives sleep, ``pwr_sw_rst_n`` and ``rst_n``; it is lost only when VDD_AON is.

The front end goes on taking the stream while the sequencer is stopped. The beats that it takes after the
stop are parsed after the restart by the new image, and a sleep request is acknowledged only once they have
been parsed, which needs ``FW_VALID`` set again. Before a reload, software therefore lets the stream stop at a
unit boundary and waits until the block has parsed it, or resets the switched domain with ``pwr_sw_rst_n``,
which drops the beats held and every kept parameter set.

Ordering
--------

- AXI4-Lite: a write needs both its address and data; the port takes one transaction at a time, and a write
  waiting together with a read is served first, so the read returns the written value.
- Firmware load against fetch: no write reaches the microcode while the sequencer can fetch (see above).
- Table build against lookup: in instruction order.
- Store halves: MBSTART waits until a half is free; a half drains in macroblock order.
- Output streams: coefficient beats and records are independent streams, each in macroblock order. They
  are paired by count, never by arrival time. A header record with skipped 0 and status 0 owns the next
  ``tlast``-delimited group of beats, and no other record owns beats. A parameter record or an MPEG-2
  quantiser matrix record governs the macroblocks whose header records follow it in the record stream, so a
  receiver may read records ahead of the beats that they govern.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what stays
   * - ``rst_n``
     - the whole ``clk`` domain: the switched units, the power handshake (clamps stay on: the clamp-enable
       flop resets to 1), the microcode write path
     - the register file and the AXI4-Lite port (``axil_clk`` domain), the microcode contents
   * - ``s_axil_aresetn``
     - the AXI4-Lite port and the register file (``FW_VALID`` clears, so the sequencer stops at its next unit
       boundary)
     - everything on ``clk``
   * - ``pwr_sw_rst_n``
     - the switched domain
     - the always-on part

No AXI4-Lite ready rises while ``rst_n`` is low. ``awready``, ``wready`` and ``arready`` are ``axil_clk``
flops, so one raised at the ``axil_clk`` edge before ``rst_n`` fell stays high, and its transfer is taken at
the first ``axil_clk`` edge after ``rst_n`` falls. That write is held like any accepted write: a register
write takes effect at once, and a commit of ``UC_DATA_HI`` completes after the reset ends (see Firmware
load). The clamps close after the first ``clk`` edge at which ``rst_n`` or ``pwr_sw_rst_n`` is low, so a
stream or result transfer can still complete at that edge. From then until the switched domain leaves reset,
``s_axis_tready`` and both ``tvalid`` outputs are 0. The switched domain stays in reset for 4 cycles after
``rst_n`` or ``pwr_sw_rst_n`` rises (reset copies are pipelined), and the first stream beat is accepted after
the run permit arrives.

Sleep and wake
--------------

1. The power controller raises ``pwr_sleep_req``. The block drops ``s_axis_tready`` two ``clk`` cycles later
   when the last beat accepted by then had ``tlast``, and otherwise after the next ``tlast`` beat. It parses
   everything it accepted, drains both outputs, and raises ``pwr_sleep_ack``. A request while a unit is
   incomplete waits for its ``tlast``.
2. The controller raises ``pwr_iso_en``. The clamps close and ``pwr_iso_ack`` rises one cycle later.
3. The controller drives ``pwr_sw_rst_n`` low and removes VDD_SW.
4. Wake: VDD_SW returns, and the controller lowers ``pwr_sleep_req``, on which ``pwr_sleep_ack`` falls two
   cycles later. ``pwr_sw_rst_n`` is held low for at least 8 ``clk`` cycles after the supply is good, then
   released; ``pwr_iso_en`` falls after that, and ``pwr_iso_ack`` follows one cycle later.
5. The run permit reaches the sequencer, which rebuilds the tables and waits for the stream. The firmware is
   not reloaded.

A request lowered before ``pwr_iso_en`` rises is withdrawn. ``pwr_sleep_ack``, if it was raised, falls two
cycles later, ``s_axis_tready`` rises again, and the block goes on with its state kept.

No switched state is kept, so after a wake the stream restarts at an MPEG-2 sequence header, or at an H.264
access unit preceded by its SPS and PPS. While isolated, ``s_axis_tready``, both ``tvalid`` outputs and every
bit of both ``tdata`` and ``tlast`` are 0, ``pwr_sleep_ack`` holds, and every output of the block is driven from
the always-on part.

Stream contract
---------------

The stream carries RBSP: H.264 emulation prevention bytes are removed upstream. ``s_axis_tkeep`` may have
bytes clear only on ``tlast`` beats, and a ``tlast`` beat must keep at least one byte. A beat with every byte
clear is not allowed, also as a unit of its own.
