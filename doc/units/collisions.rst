Where two requests can meet on one address or resource, the outcome is
fixed as below. Cycles are ``core_clk`` cycles unless a ``ctl_clk`` cycle is
named.

Satellite store accesses
~~~~~~~~~~~~~~~~~~~~~~~~

The store serves one request a cycle in the order aiding, scheduler,
software, and a request that loses is served later (see the store's
arbitration in the specification). On one word:

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - aiding write and scheduler read
     - the write goes first, and the read returns the new value
   * - aiding write and ``SAT_CMD`` read
     - the write goes first, and ``SAT_RDATA`` gets the new value
   * - aiding write and ``SAT_CMD`` write
     - the aiding write goes first, so the word keeps the software value
   * - scheduler read and ``SAT_CMD`` write
     - the read goes first and returns the old value
   * - ``SAT_CMD`` write and read together
     - the write goes first, and ``SAT_RDATA`` gets the written value
   * - ``SAT_CMD`` command while ``SAT_CMD.busy``
     - ignored
   * - ``SAT_ADDR`` or ``SAT_WDATA`` written while ``SAT_CMD.busy``
     - no effect on the command in progress, which took them when it
       arrived

The scheduler reads words 0, 1 and 2 of a satellite in separate cycles, and
an aiding write can fall between them, so the three words it uses may come
from two messages. Words written after the reads are used at the satellite's
next visit.

Result queue push and pop
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests in one cycle
     - outcome
   * - push and pop, queue neither empty nor full
     - both act, the count is unchanged
   * - push and pop, queue full
     - both act, the record is kept, no overflow
   * - push and pop, queue empty
     - the pop does nothing, the record is pushed
   * - push, queue full
     - the record is dropped, ``ERROR.queue_overflow`` is set
   * - read of ``RESULT_HI``, queue empty
     - returns 0, nothing is removed

A record pushed into an empty queue becomes the head three core cycles
after the push, when the head word has been read from the RAM. Until then
both halves read 0. A read returns the head as it stands when the read data
is registered at the ``ctl_clk`` edge, and from release 1.5 a ``RESULT_HI`` read removes the head only when it returned
that record's upper half. A read against a push into an empty queue gives:

.. list-table::
   :header-rows: 1

   * - read, and the push's core cycle against the read data's edge
     - outcome
   * - ``RESULT_LO``, push in the three cycles before the edge
     - returns 0, the record stays
   * - ``RESULT_LO``, push earlier
     - returns the lower half, the record stays
   * - ``RESULT_HI``, push in the three cycles before the edge
     - returns 0 and nothing is removed (releases 1.0 to 1.4: returns 0
       and removes the new record, which is lost with no error bit)
   * - ``RESULT_HI``, push earlier
     - returns the upper half and removes the record
   * - either, push at or after the edge
     - as for an empty queue

A ``RESULT_LO`` read of 0 cannot tell an empty queue from a record, and the
``RESULT_HI`` read that follows it comes at least six core cycles later,
when the head is valid, so a service that polls the two halves without the
count can take a record with its lower half read as 0. Software therefore
takes a record in this order, in every release: ``RESULT_COUNT`` (or
``STATUS.queue_nonempty``, or the interrupt) first, and only when it shows a
record, ``RESULT_LO`` and then ``RESULT_HI``. A record counted is already
the head, so both halves are then that record's.

A push and the head read that follows a pop never use the RAM in one cycle:
the push goes first and the read follows in the next cycle without a push.

Registers and the core
~~~~~~~~~~~~~~~~~~~~~~

- A register written over AXI changes its core copy two core cycles after
  the ``ctl_clk`` edge of the write. A read registered at the same ``ctl_clk``
  edge as a write to that register returns the old value.
- The scheduler samples ``SCHED_MASK`` in the cycle in which a choice of
  satellite starts, ``WINDOW``, ``GROWTH`` and ``EPOCH_COUNT`` in the cycle
  in which it starts a plan, and ``SNAP_LENGTH`` in the cycle in which it
  freezes the snapshot. The fill wait before the freeze compares its count
  with ``SNAP_LENGTH`` as it stands in each cycle. Clearing
  ``CONTROL.search_enable`` stops the commands at once, and the dwells
  already sent are completed. A clear that reaches the core during a choice
  of satellite stops the choice, and the next choice starts from the
  satellite at which the stopped one started.
- ``IF_STEP``, ``QUANT`` and ``SNAP_LENGTH`` are sent to the lanes within a
  few cycles of a write, also during a dwell, which then gives an undefined
  result. Software changes them while ``STATUS.search_busy`` is low. The
  sample from which a new ``IF_STEP`` or ``QUANT`` applies is not defined.
  The NCO runs on from its phase with the new step, and words packed earlier
  keep the old values, so a window frozen within ``SNAP_LENGTH`` words of
  the change holds both.
- An ``ERROR`` clear and an event of the same flag in one cycle leave the
  flag set (bit 9 one core cycle later, see the error flags).
- A command from the register file (``CONTROL.align``, ``SAT_CMD``, the pop
  by a ``RESULT_HI`` read, the ``ERROR`` clear) acts once. One that starts
  while ``core_rst_n`` is in effect is dropped. One raised at the last
  ``ctl_clk`` edge before ``ctl_rst_n`` is asserted still acts, and none is
  raised later while ``ctl_rst_n`` is in effect.
- An AXI transfer in progress when ``ctl_rst_n`` is asserted is lost. The
  core keeps its configuration through a ctl reset. A copy whose load strobe
  is high when the reset is asserted loads whole or not at all, and a
  register written at the edge at which the reset is asserted is never
  copied in part.

Lane buses
~~~~~~~~~~

- A release-time request and a configuration write of the scheduler in one
  cycle: the release time is sent first, and the configuration write in the
  next free cycle.
- A ``dwell_done`` pulse in the cycle in which a command is sent: both are
  counted, and the number of outstanding dwells is unchanged.

Handover credits
~~~~~~~~~~~~~~~~

A credit returned in the cycle in which a record leaves: see the handover
section of the specification.
