Release 2.0: the deskew cases at 7.142 ns
=========================================

The 1.5 RTL counts the deskew window (72 core cycles) and the seek limit
(7.0625 x ``FRAME_PERIOD``) in core cycles. At 140 MHz they shrink to 16.8
samples and 1.651 frames. The grade's patch (``eco/g140.patch``, after the
reset and metal patches) makes both parameters of ``reacq_top`` and sets 88
cycles and 138 sixteenths of ``FRAME_PERIOD``. The deskew cases were written
first and run on the 1.5 RTL at the grade's period (run grade-units-1,
2026-12-26 14:41 UTC).

A first trial of the bench with marks 16 samples apart and the late lanes a
whole lane period behind did not fail on the 1.5 RTL. A window of 72 cycles
takes a hold seen up to 73 cycles after the first, and 17 lane periods are
72.7 core cycles, so in a simulation without delays the holds are at most 73
cycles apart. What the window must also hold is the crossing's uncertainty,
one synchronizer cycle. The bench stands for it with the slowest Gray bit
that the budget allows: the late lanes' write pointers reach their
synchronizers 0.8 of a core period late. The holds then come 74 cycles apart
at the chosen phase, and the 1.5 window closes.

Commands, each with the 1.5 tree (``GRADE_BASE_SRC``) and the tree with the
three patches (``GRADE_SRC``), 1 to 2 seconds each:

.. code-block:: text

   make grade-units-1.5      # 1.5 RTL at 7142 ps
   make grade-units-115      # 1.5 RTL at 8695 ps
   make grade-units-cases    # grade's RTL at 7142 ps (grade-units), then the bad inputs

Failing lines on the 1.5 RTL at 7.142 ns:

.. code-block:: text

   FAIL first_16 window at cycle 580: lane 0 flushed from mode 1, held 1111, active 0000
   FAIL first_16 first_frame at cycle 1415: active 0000 half a frame after the first marks
   FAIL first_16 lock_step at cycle 5692: only 392 lock-step samples checked
   FAIL rejoin_16 window at cycle 7415: lane 3 flushed from mode 1, held 1111, active 0111
   FAIL rejoin_16 lock_step at cycle 7438: lane 3 (1 b 1300) differs from lane 0 (1 e 1603)
   FAIL seek nomark_early at cycle 7411: lane 1 flagged after 1.651 frames
   FAIL seek nomark at cycle 7411: nomark 0110, expected 0100
   FAIL seek seek_alignment at cycle 7411: active 1001, expected 1011

The holds as the bench measured them:

.. list-table::
   :header-rows: 1

   * - case
     - 1.5 RTL, 8.695 ns
     - 1.5 RTL, 7.142 ns
     - grade's RTL, 7.142 ns
   * - ``first_15``
     - pass, holds 57 cycles apart
     - pass, 70 apart
     - pass, 70 apart
   * - ``first_16``
     - pass, 61 apart
     - fail, 74 apart, window closed
     - pass, 74 apart
   * - ``rejoin_16``
     - pass, 62 apart
     - fail, 74 apart, lane 3 misaligned
     - pass, 74 apart
   * - ``seek``
     - pass, lane 2 flagged after 2.010 frames
     - fail, lanes 1 and 2 flagged after 1.651 frames
     - pass, lane 2 flagged after 2.017 frames

The grade's window of 88 cycles takes holds up to 89 cycles apart, so it
keeps 15 cycles over the 74 of the worst case. Both bad inputs fail as they
must: ``deskew_grade_tb.first_16.window_72`` (the top's window set back to
72) fails ``first_16`` on its window and first-frame checks, and
``deskew_grade_tb.seek.limit_ignored`` (the unit's factor fixed at 113)
fails ``seek`` with lanes flagged after 1.651 frames.

The rejoin on the 1.5 RTL showed a second fault. The window closed one cycle
before the running lanes' holds arrived, so the joiner was flushed, but its
hold was still counted in the next cycle, before the settle count that hides
it had started, and all four lanes were released. Lane 3 had discarded its
mark and ran out of step with the others (another sample and sample time in
the same cycle) with no flag. The
same happens on the grade's RTL when a joiner leads the running lanes by 20
samples (holds 91 cycles apart), and at 21 samples or more the joiner is
refused as it should be. Within the specification's 16 samples it cannot
happen at either grade, and the grade's patch leaves it as it is.

Not run here: the project's equivalence of the grade's RTL with its top
parameters at 72 and 113 against the 1.5 RTL (``deskew_control`` alone was
compared once by hand with Yosys's sequential equivalence, 332 cells proven,
and the same check failed with ``SEEK_LIMIT_SIXTEENTHS`` 114), the top
testbench, and any netlist of the grade. The existing unit bench
``deskew_control_tb`` was run by hand at 7.142 ns with the grade's values
(six cases, four seeds): every functional check passed, and cases 1 and 4
missed only its own count of 800 lock-step samples, since it waits 3,000 core
cycles, which are fewer samples at 140 MHz.
