Kotka-Reacq interface specification
===================================

This is what is seen at the ports and registers of ``reacq_top`` and of the
lane partition ``reacq_lane``. Every number that a testbench needs is given
here or in the specification's arithmetic sections. Values are in hex where
prefixed with ``0x``.

Top ports
---------

Every input is driven by an ``sg13g2_buf_4`` and every output loaded with
15 fF in the constraints.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``laneN_clk`` (N = 0 to 3)
     - in
     - 1
     - own
     - west
     - sample clock forwarded by front-end N, 32.736 MHz
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - west
     - reset of lane N's capture side, active low
   * - ``laneN_i``, ``laneN_q``
     - in
     - 2
     - ``laneN_clk``
     - west
     - sample, sign and magnitude; changes 3.0 to 14.0 ns after the rising edge
   * - ``laneN_frame``
     - in
     - 1
     - ``laneN_clk``
     - west
     - high for one sample at the 1 ms frame mark
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - core clock, 115 MHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - north
     - ``core_clk`` divided by 2, edge-aligned
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan shift clock, 25 MHz
   * - ``core_rst_n``, ``ctl_rst_n``
     - in
     - 1
     - async
     - north
     - resets, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - north
     - 0 in functional mode, 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - ``scan_clk``
     - north
     - scan chains, 16 ns budget in shift
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``ctl_clk``
     - north
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``ctl_clk``
     - north
     - write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``ctl_clk``
     - north
     - write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``ctl_clk``
     - north
     - read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``ctl_clk``
     - north
     - read data
   * - ``irq``
     - out
     - 1
     - ``ctl_clk``
     - north
     - high while ``CONTROL.irq_enable`` is set and the result queue holds a
       record or any ``ERROR`` bit is set
   * - ``aid_valid``, ``aid_ready``, ``aid_data[63:0]``
     - in, out, in
     -
     - ``core_clk``
     - north
     - aiding messages from the navigation processor
   * - ``ho_valid``, ``ho_data[127:0]``
     - out
     -
     - ``core_clk``
     - east
     - handover record, one cycle per record
   * - ``ho_credit``
     - in
     - 1
     - ``core_clk``
     - east
     - one pulse for each entry freed by the tracking side
   * - ``ho_ready``
     - out
     - 1
     - ``core_clk``
     - east
     - high once credits are counted; low in core reset
   * - ``trk_epoch``
     - in
     - 1
     - ``core_clk``
     - east
     - one-cycle strobe at each 1 ms tracking epoch

Input and output budgets are 7.8 ns for ``axi_`` and ``irq``, 4.3 ns for
``aid_`` and ``trk_epoch``, and 3.5 ns for ``ho_``, against the clock's mean
arrival at the port registers.

Transfers
---------

- AXI4-Lite: a write takes an address and data beat, in either order, and
  gives ``bresp`` 0 (OKAY). An address that names no register writes nothing
  and gives ``bresp`` 2 (SLVERR); a read of such an address returns 0 with
  ``rresp`` 2. ``wstrb`` is honoured byte by byte. One transaction of each
  kind is accepted at a time. While ``ctl_rst_n`` is in effect
  ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low.
- Aiding: a message moves when ``aid_valid`` and ``aid_ready`` are both high
  at a rising ``core_clk`` edge. ``aid_ready`` is low in core reset and while
  the satellite store is busy with the message before (see the store's
  arbitration). Message layout: bits 63:60 satellite, 59:56 word, 55:0 data;
  it writes ``{8'h00, data}`` into that word of that satellite.
- Handover: a record moves in every cycle with ``ho_valid`` high; there is no
  ready. ``ho_valid`` is raised only while the credit count is above zero,
  and each record takes one credit. A ``ho_credit`` pulse in the same cycle as
  a record adds one, so the count is unchanged. After core reset the count
  is zero; ``ho_ready`` rises once the reset has been released, and the
  tracking side then returns one ``ho_credit`` for each free entry. A credit
  returned while ``ho_ready`` is low is not counted. Credits past 15 are
  dropped and set ``ERROR.credit_overflow``.
- ``trk_epoch``: each pulse is one 1 ms tracking epoch. The epoch count starts
  at 0 after core reset.

Handover record
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - satellite (0 to 15)
   * - 123:118
     - PRN
   * - 117:116
     - lane with the strongest peak
   * - 115:100
     - target epoch, the epoch count (modulo 2^16) at which the record holds
   * - 99:88
     - code phase at the target epoch, samples, 0 to 4,091
   * - 87:56
     - carrier NCO phase at the target epoch
   * - 55:24
     - carrier NCO step (Doppler), signed
   * - 23:8
     - peak power
   * - 7:0
     - dwell tag

The propagation to the target epoch is defined in the handover section of the
specification.

Result record
-------------

One record a dwell, pushed when the four lane peaks are in:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - detected (power at or above ``THRESHOLD``)
   * - 62:61
     - lane with the strongest peak
   * - 60:57
     - satellite
   * - 56:51
     - PRN
   * - 50:39
     - code phase of the peak, ``(P + 2h) mod 4092``
   * - 38:35
     - bin
   * - 34:19
     - power
   * - 18:11
     - dwell tag
   * - 10:0
     - low bits of the dwell count

Registers
---------

Byte addresses on the AXI4-Lite slave, 32-bit registers. RW registers read
back what was written. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4B524131
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x000000F0
     - 0 ``search_enable``; 1 ``irq_enable``; 7:4 ``lane_enable``;
       8 ``align`` (write 1 restarts alignment, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - 3:0 ``lane_active``; 7:4 ``lane_dead``; 11:8 ``lane_nomark``;
       12 ``aligned``; 13 ``queue_nonempty``; 14 ``queue_full``;
       15 ``search_busy``; 20:16 ``ho_credits``
   * - 0x00C
     - ``ERROR``
     - RW1C
     - 0
     - 3:0 ``overflow`` per lane; 7:4 ``underflow`` per lane;
       8 ``queue_overflow``; 9 ``credit_overflow``; 10 ``record_dropped``
       (a detection that could not be handed over, see the handover section).
       Every event of a source sets its bit again after a clear, and an
       event in the cycle of the clear leaves the bit set (see the register
       file's error flags).
   * - 0x010
     - ``IF_STEP``
     - RW
     - 0
     - IF NCO step per input sample
   * - 0x014
     - ``QUANT``
     - RW
     - 0x00000418
     - 7:0 ``threshold``; 11:8 ``mag_shift``
   * - 0x018
     - ``SNAP_LENGTH``
     - RW
     - 1024
     - 10:0 window length in words; 16 to 1,024, a multiple of 16
   * - 0x01C
     - ``THRESHOLD``
     - RW
     - 0x0000FFFF
     - 15:0 detection threshold on peak power
   * - 0x020
     - ``FRAME_PERIOD``
     - RW
     - 32736
     - 17:0 samples per frame, for the missing-mark watchdog; a new value
       applies also to a lane that is already seeking
   * - 0x024
     - ``WINDOW``
     - RW
     - 0
     - 11:0 ``code_base`` (samples); 23:16 ``doppler_base`` (bins)
   * - 0x028
     - ``GROWTH``
     - RW
     - 0
     - 15:0 ``jerk``; 31:16 ``code_rate``
   * - 0x02C
     - ``SCHED_MASK``
     - RW
     - 0
     - 15:0 satellites to search
   * - 0x030
     - ``DWELL_COUNT``
     - RO
     - 0
     - dwells completed (lane peak reports of the lock-step lanes)
   * - 0x034
     - ``CYCLE_COUNT``
     - RO
     - 0
     - core cycles while ``search_enable`` is set
   * - 0x038
     - ``EPOCH_COUNT``
     - RO
     - 0
     - ``trk_epoch`` pulses since core reset
   * - 0x03C
     - ``TIMESTAMP``
     - RO
     - 0
     - block-wide sample timestamp, restarted at ``TIMESTAMP_START`` by
       each initial alignment
   * - 0x040
     - ``SAT_ADDR``
     - RW
     - 0
     - 7:0 satellite store address, ``16 * satellite + word``
   * - 0x044
     - ``SAT_WDATA_LO``
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x048
     - ``SAT_WDATA_HI``
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x04C
     - ``SAT_CMD``
     - RW
     - 0
     - write 1 to bit 0 to write, to bit 1 to read; bit 8 ``busy`` (RO)
   * - 0x050
     - ``SAT_RDATA_LO``
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x054
     - ``SAT_RDATA_HI``
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x060
     - ``RESULT_COUNT``
     - RO
     - 0
     - 6:0 records in the result queue
   * - 0x064
     - ``RESULT_LO``
     - RO
     - 0
     - bits 31:0 of the oldest record
   * - 0x068
     - ``RESULT_HI``
     - RO
     - 0
     - bits 63:32 of the oldest record; the read removes the record that
       it returned (see the collision table for a read against a push)
   * - 0x070
     - ``HO_COUNT``
     - RO
     - 0
     - handover records sent
   * - 0x074
     - ``SNAP_END``
     - RO
     - 0
     - absolute word number ``E`` (sample timestamp div 64) of the last word
       of the frozen window; its first sample has timestamp
       ``64 * (E - L + 1)``, ``L`` being ``SNAP_LENGTH`` at the freeze
   * - 0x078
     - ``TIMESTAMP_START``
     - RW
     - 0
     - timestamp of the released marks at the next initial alignment, any
       32-bit value

Core-domain values (counters, status, error flags, the result queue head) are
read from the register file over the synchronous ``core_clk`` to ``ctl_clk``
path. Register writes take effect in ``core_clk`` within four core cycles.

An initial alignment is one that starts with no active lane, as after core
reset, after ``CONTROL.align`` and after the active lanes were lost. Its
released marks take the time ``TIMESTAMP_START``, and the timestamp counts
on from there modulo 2^32. The value is taken in the core cycle in which the release
time is sent to the lanes, so a write that reaches the core later takes
effect at the next initial alignment. A lane that rejoins takes the running
timestamp. The running lanes are released with it and pack afresh from the
held mark, and no search window holds the word of that mark or any word
before it. A lane that joins while a window is frozen takes no part in that
window's dwells. Any value is allowed, including one that is not a multiple of 64
samples, and the first word packed after such a release holds zeros before
the released sample.

Satellite store
---------------

The single-port 256x64 holds 16 words for each of 16 satellites, at address
``16 * satellite + word``. The words that the engine uses:

.. include:: units/satellite_words.rst

Lane partition pins
-------------------

``reacq_lane`` has the parameter ``HYPOTHESES``. Every core-domain pin is
registered inside the partition next to the pin. ``cfg_``, ``cmd_`` and
``snap_`` are broadcast, one top net to all four lanes; ``dsk_``, ``pk_`` and
``st_`` are separate for each lane. Configuration and commands are sent as
16-bit beats, because every net between the top strip and lanes 1 to 3
crosses lane 0 on TopMetal1 and the corridor kept free for them is set by
their count (see the floorplan).

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - edge
     - meaning
   * - ``lane_clk``, ``lane_rst_n``
     - in
     - 1
     - west
     - lane clock and reset
   * - ``lane_i``, ``lane_q``, ``lane_frame``
     - in
     - 2, 2, 1
     - west
     - samples and frame mark
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - north
     - core clock and reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - chains 0 to 2 in ``core_clk``, chain 3 in ``lane_clk``
   * - ``cfg_valid``, ``cfg_addr``, ``cfg_data``
     - in
     - 1, 3, 16
     - north
     - configuration writes, see below
   * - ``cmd_valid``, ``cmd_beat``, ``cmd_data``
     - in
     - 1, 2, 16
     - north
     - dwell command in four beats, see below
   * - ``snap_hold``, ``snap_end``
     - in
     - 1, 10
     - north
     - snapshot freeze and the window's last word
   * - ``dsk_mode``, ``dsk_pop``
     - in
     - 2, 1
     - north
     - alignment control
   * - ``dsk_held``, ``dsk_level``, ``dsk_alive``
     - out
     - 1, 6, 1
     - north
     - alignment status
   * - ``pk_valid``, ``pk_power``, ``pk_phase``, ``pk_bin``
     - out
     - 1, 16, 5, 4
     - north
     - the lane's peak of each dwell
   * - ``st_cmd_free``, ``st_frozen``
     - out
     - 1
     - north
     - command slot free, snapshot writes stopped
   * - ``st_overflow``, ``st_underflow``
     - out
     - 1
     - north
     - high for one core cycle for each event: each overflow of the elastic
       buffer, and each pop that finds it empty

Configuration and command beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration write (``cfg_valid``) sets one lane register in the next
cycle. The top writes every register after core reset and whenever the
register file changes it; the lane registers reset to the register file's
reset values.

.. list-table::
   :header-rows: 1

   * - ``cfg_addr``
     - lane register
   * - 0
     - ``IF_STEP`` bits 15:0
   * - 1
     - ``IF_STEP`` bits 31:16
   * - 2
     - bits 7:0 ``QUANT.threshold``, bits 11:8 ``QUANT.mag_shift``
   * - 3
     - bits 10:0 ``SNAP_LENGTH``
   * - 4
     - release time: bits 15:0 of the timestamp that the next released
       mark takes
   * - 5 to 7
     - none

A command is four beats on consecutive cycles, ``cmd_beat`` 0 to 3. Beat 0
carries ``{2'b00, tag[7:0], prn[5:0]}``, beat 1 ``{4'h0, code_phase[11:0]}``,
beat 2 the Doppler step's bits 15:0 and beat 3 its bits 31:16. Beat 3 moves
the command into the pending slot. The top sends a command only while
``st_cmd_free`` is high, and ``st_cmd_free`` falls in the cycle after beat 3.

Order where requests meet
-------------------------

.. include:: units/collisions.rst
