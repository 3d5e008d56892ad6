Peak selection (``peak_select``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes run in lock step, so every dwell ends with one peak report from
each lane in the same cycle. ``peak_select`` registers the four reports,
which it holds in cycle 5, and picks the strongest of the lanes that take
part in the window's dwells (the scheduler's ``window_lanes``, on the port
``lane_active``; see the latency table below). A report of any other lane
marks the end of the dwell but takes no part in the choice.

We compare in two stages. Lane 0 is compared with lane 1 and lane 2 with
lane 3, and the two winners are then compared with each other. The larger
``pk_power`` wins, and between equal powers the lower lane number wins. The
winner is a detection when its power is at or above ``THRESHOLD``. When no
active lane reports, the dwell gives lane 0, power 0, phase 0 and bin 0, and
it is never a detection, whatever ``THRESHOLD`` holds.

The scheduler sends a dwell context with each command. We keep the contexts
in a queue of three entries, in order, and each report takes the oldest. Two
entries are not enough, because the command of dwell n + 2 is issued when
dwell n + 1 starts, about 300 cycles before the peak of dwell n is reported.

Each report is one completed dwell. ``dwell_done`` pulses and the result
record of the interface specification is pushed with ``rq_push`` in the same
cycle, detection or not. The code phase of the record is
``P_d = (P + 2h) mod 4092``, with ``P`` the context's code phase and ``h``
the winner's ``pk_phase``. Bits 10:0 hold a dwell count that this unit keeps.
It is cleared by core reset and counts reports, and a record carries the
count that includes its own dwell, so the first record after reset carries 1.

A detection is passed to the handover with ``det_valid`` high for one cycle.
The ``det_`` fields and ``rq_data`` keep their values until the next report.
Reports are 1,024 cycles apart in operation, and the handover needs them to be
at least four cycles apart.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``pk_valid``, ``pk_power``, ``pk_phase``, ``pk_bin``
     - in
     - 4, 4 x 16, 4 x 5, 4 x 4
     - the lanes' peak reports, lane N in slice N
   * - ``lane_active``
     - in
     - 4
     - lanes that take part in the window's dwells, ``window_lanes`` from
       the scheduler
   * - ``threshold``
     - in
     - 16
     - ``THRESHOLD``
   * - ``ctx_valid``, ``ctx_sat``, ``ctx_prn``, ``ctx_code_phase``,
       ``ctx_doppler``, ``ctx_tag``, ``ctx_window_start``
     - in
     - 1, 4, 6, 12, 32, 8, 29
     - dwell context, one with each command, with ``t_w``, the window's
       first sample in decimated samples (29 bits of the scheduler's
       ``ctx_window_start``)
   * - ``dwell_done``, ``rq_push``
     - out
     - 1
     - one pulse for each report
   * - ``rq_data``
     - out
     - 64
     - result record
   * - ``det_valid``
     - out
     - 1
     - one pulse for each detection
   * - ``det_lane``, ``det_sat``, ``det_prn``, ``det_code_phase``,
       ``det_bin``, ``det_power``, ``det_doppler``, ``det_tag``
     - out
     - 2, 4, 6, 12, 4, 16, 32, 8
     - the detection, with ``det_code_phase`` = ``P_d``
   * - ``det_window_start``
     - out
     - 29
     - window start ``t_w``, in decimated samples

Handover (``handover``)
~~~~~~~~~~~~~~~~~~~~~~~

The handover turns a detection into a record that holds at the tracking
loops' next 1 ms epoch. The record format is in the interface specification.
We take the detected code phase ``P_d`` and the detected Doppler step

``D_d = (D + k_s * 2^20) mod 2^32``

where ``D`` is the command's step and ``k_s`` the signed bin (``k`` for
``k < 8``, ``k - 16`` otherwise). One bin is 2^20 NCO units a sample. Both
hold at the window start ``t_w``, in decimated samples.

Epochs
^^^^^^

``trk_epoch`` is registered at the port. Each registered pulse adds one to
the epoch count ``EPOCH_COUNT`` (32 bits, 0 after core reset) and records the
epoch time ``t_L``, the ``timestamp`` input of that cycle divided by 8 (29
bits). Seen from the ports, ``EPOCH_COUNT`` in cycle ``c`` counts the pulses
at the port up to cycle ``c - 2``, and ``t_L`` is taken from the timestamp
one cycle after the pulse at the port. Epochs are taken to be exactly 4,092
decimated samples apart, so a later pulse advances a record but its time is
not used for it.

The epoch time is valid from the first pulse after core reset and after each
``timestamp_restart`` (the timestamp restarts at ``TIMESTAMP_START`` when
the lanes are aligned afresh). A pulse whose timestamp is taken in the cycle of
``timestamp_restart`` or later makes it valid again. Until then no record is
sent.

Propagation
^^^^^^^^^^^

The epoch is chosen in cycle 7, the cycle in which ``det_valid`` is high.
With ``K`` and ``t_L`` as they stand in that cycle, the record first aims at
epoch ``K + 1`` at the time ``t_L + 4092``, and

``delta = (t_L + 4092 - t_w) mod 2^29``

``code = (P_d - delta) mod 4092``

``carrier = (D_d * delta) mod 2^32``

``code`` is the sample after the target epoch at which chip 0 begins, in the
convention of the command's code phase. ``carrier`` is the wipe-off NCO at
step ``D_d``, started at zero at the window start and read at the target
epoch.

Every registered pulse after the choice, up to the cycle before the record
is at the port, advances the record by one epoch:

``target = target + 1``, ``carrier = (carrier + D_d * 4092) mod 2^32``

and the code phase is unchanged, since 4,092 samples are one code period.
This holds in the pipeline and in the holding queue alike. A record at the
port in cycle ``R`` therefore carries

``target = (EPOCH_COUNT(R) + 1) mod 2^16``

``carrier = (D_d * (delta + 4092 * (EPOCH_COUNT(R) - K))) mod 2^32``

where ``EPOCH_COUNT(R)`` is the count in cycle ``R``. A pulse at the port in
cycle ``R - 1`` or ``R`` is not in the record, so the tracking side advances
such a record once itself.

A detection is dropped when ``delta`` is 65,536 or more, which also covers a
window that starts after ``t_L + 4092``. In operation ``delta`` is the window
length (at most 8,192) and at most one epoch (4,092) plus 36 samples for each
dwell run on the same frozen window, so about 1,400 dwells on one window
reach the limit. A detection is also dropped while the epoch time is not
valid. ``record_dropped`` pulses in cycle 8 for both.

Credits
^^^^^^^

``ho_ready`` is low while the unit is in reset and rises at the first clock
edge after its reset is released. ``ho_credit`` is registered at the port,
and a pulse at the port in cycle ``c`` is counted only if ``ho_ready`` is
high in cycle ``c``. The count (``STATUS.ho_credits``)
is 0 after core reset and changes at the end of each cycle by:

- plus one for a counted pulse that was at the port in the cycle before,
- minus one when a record is loaded into the port register, which takes
  place only while the count is at least 1.

Both in one cycle leave the count unchanged. At 15 a counted pulse with no
record leaving is dropped and sets ``credit_overflow``, which stays set until
core reset or ``credit_overflow_clear``, and a set wins over a clear in the
same cycle. A pulse at the port in cycle ``c`` lets a waiting record out at
the port in cycle ``c + 3``. ``HO_COUNT`` (32 bits) counts records at the
port.

Holding queue
^^^^^^^^^^^^^

A record that is ready while the count is 0, or while older records wait,
enters a queue of two entries. Records leave in order, one a cycle, the
oldest first. A record that is ready when both entries are taken and none
leaves is dropped, and ``record_dropped`` pulses in cycle 11. At the
scheduler's rate of one dwell every 1,024 cycles the queue fills only after
more than 2,000 cycles without a credit. Each entry is advanced at every
epoch as above. The result record still reports a dropped detection, and
``HO_COUNT`` shows what was sent.

Meeting in one cycle
^^^^^^^^^^^^^^^^^^^^

Registered values change at the end of a cycle. An epoch pulse here is the
registered one, high in the cycle after ``trk_epoch`` at the port, and a
counted credit is one that was at the port in the cycle before.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - epoch pulse and ``det_valid``
     - the target is ``K + 2`` and the carrier takes one increment
   * - epoch pulse and a record loaded into the port register
     - the record leaves with the increment and the target plus one
   * - epoch pulse and a record entering the queue
     - the entry is stored with the increment
   * - counted credit and a record loaded into the port register
     - the count is unchanged
   * - counted credit, epoch pulse and a record loaded
     - the count is unchanged and the record leaves advanced
   * - counted credit at a count of 15 and no record loaded
     - the count stays 15 and ``credit_overflow`` is set
   * - queue head and a new record both ready, count at least 1
     - the head leaves and the new record enters the queue

Latency
^^^^^^^

Cycle 0 is the power RAM read of the dwell's last cell. With the queue empty
and a credit counted, every detection reaches the port in cycle 11, within
the specification's limit of 14. The table gives the cycle in which each
register holds its value, and the latency simulation sees the lane's peak at
its pins in cycle 4, ``det_valid`` in cycle 7 and ``ho_valid`` in cycle 11.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - register holds
   * - 2
     - lane
     - the power RAM data at the RAM's pins
   * - 3
     - lane
     - ``A`` added and compared, the peak and ``pk_valid`` in
       ``peak_detect``
   * - 4
     - lane
     - the lane's peak at its pin register
   * - 5
     - ``peak_select``
     - the four reports
   * - 6
     - ``peak_select``
     - the winners of lanes 0 and 1 and of lanes 2 and 3
   * - 7
     - ``peak_select``
     - the winner, detection, ``P_d``, the result record
   * - 8
     - ``handover``
     - target, ``delta``, ``D_d``, from the epoch count of cycle 7
   * - 9
     - ``handover``
     - the product in carry-save form, ``delta mod 4092``
   * - 10
     - ``handover``
     - carrier and code phase at the target epoch
   * - 11
     - ``handover``
     - the port register, ``ho_valid`` and ``ho_data``

The multiply of a 32-bit by a 16-bit value keeps only the low 32 bits. Its
16 partial products are reduced to two rows by a carry-save tree in cycle 8,
and one carry-propagate adder in cycle 9 adds the rows and, where a
registered epoch pulse came in cycles 7 to 9, the increment. A registered
pulse in cycle 10 advances the record as it is loaded into the port register
or the queue. An epoch pulse at the port up to cycle 9 is therefore in the
record, and one in cycle 10 or later is not.

Limits
^^^^^^

- ``trk_epoch`` pulses are at least three cycles apart (115,000 in
  operation). ``EPOCH_COUNT`` counts closer pulses, but a record in the
  pipeline can then miss an increment.
- Only one detection is in the pipeline at a time, which the spacing of
  reports gives.
- Core reset clears the pipeline, the queue, the port register, both counts
  and ``ho_ready``. Records that were held are lost, and the tracking side
  returns one credit for each free entry after ``ho_ready`` rises.

Assertions check the strobe and report spacing, the context queue, and that
a detection with a credit counted, an empty queue and a valid ``delta``
reaches the port four cycles after ``det_valid``, in cycle 11.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``trk_epoch``, ``ho_credit``
     - in
     - 1
     - top ports, registered here
   * - ``ho_valid``, ``ho_data``, ``ho_ready``
     - out
     - 1, 128, 1
     - top ports, from registers
   * - ``timestamp``
     - in
     - 29
     - bits 31:3 of the block-wide input-sample timestamp
   * - ``timestamp_restart``
     - in
     - 1
     - high in the first cycle of a restarted timestamp
   * - ``det_``
     - in
     -
     - the detection from ``peak_select``
   * - ``credit_overflow_clear``
     - in
     - 1
     - clears ``credit_overflow``
   * - ``epoch_count``, ``ho_count``
     - out
     - 32, 32
     - ``EPOCH_COUNT``, ``HO_COUNT``
   * - ``credits``
     - out
     - 4
     - ``STATUS.ho_credits``
   * - ``credit_overflow``
     - out
     - 1
     - ``ERROR.credit_overflow``
   * - ``record_dropped``
     - out
     - 1
     - pulse for each dropped detection
