Mutant survivors: directed cases and proofs
===========================================

The sign-off runs on the RTL with the eleven bench runs left eight lane
mutants and four top mutants alive (lane 90% over all modules and 75% in
control logic, top 93% and 90%). Each was first worked through against the
RTL to find the cycle in which it could reach a port. Where one exists in a
mode of the design, the bench got a case for it; where none exists, we
proved the mutated RTL equal to the original. The mutant numbers below are
those of that draw.

Directed cases
--------------

The bench has its maximum of twelve runs, so both cases end existing runs
instead of starting new ones.

- ``resets`` ends in test mode, with ``scan_en`` low as the sign-off
  configuration holds it for the netlists, and ``scan_clk`` at 25 MHz. After ``ctl_rst_n`` rises between two ``scan_clk`` edges, the
  three AXI ready outputs must be high at the first edge, and after
  ``core_rst_n`` rises, ``aid_ready`` and ``ho_ready`` must be. A two-stage
  synchronizer would hold them low for two more edges. Both ports falling
  between edges must drop the ready outputs at once.
- ``lanes`` ends with a seek sweep on lane 0, whose clock is set to exactly
  3.5 core periods with its rising edges 2 ns after core edges, so every
  trial sees the same crossing of the elastic buffer. In each pair of
  trials lane 0 leaves the active set, once with ``CONTROL.align`` after it
  and once alone, and is enabled again 0 to 11 core cycles after an anchor
  sample, with its next mark 0 to 2 samples after the anchor. The state
  table of ``deskew_control`` sends both to ``SEEK``, so both trials of a
  pair must align on the same mark. The sweep must catch the mark in some
  trials and miss it in others, or it fails as undecided.

The sweep was first run with the mark six and eight samples ahead; it never
missed the mark and so could not tell the two paths apart, which the
crossing check caught. With the mark 0 or 1 sample ahead, the two positions
were four core cycles apart, only one parity of the mark against the ctl
edge of the write occurred, and mutant 12 still passed on the bench built
with the sign-off's mutated RTL. Three mark positions, seven core cycles
apart at the ends, cover both parities.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - run, with the mutant
   * - top 12
     - ``(active & eligible) == 0`` in ``RUN`` never true: when the last
       lane leaves, the state stays in ``RUN`` and reaches ``SEEK`` through
       ``REJOIN`` one cycle after the lane is enabled again
     - ``lanes`` fails: ``seek after the last lane left, mark 2 ahead,
       delay 10: caught after CONTROL.align, missed after the lane left``
       (and delay 11)
   * - top 28
     - the ctl reset synchronizer not bypassed in test mode
     - ``resets`` fails: ``test mode: AXI ready 000 at the first scan_clk
       edge after the ctl reset, not 111``

Without a mutant both runs pass in Verilator and in the four-state
simulator. The next sign-off run (its draw moved with the RTL of the
register file and the elastic buffer, so top 12 is now number 13) reports
both caught, by ``lanes`` and ``resets``, and the top at 30 of 30 over all
modules.

.. list-table::
   :header-rows: 1

   * - run
     - core cycles before
     - core cycles after
     - processor time after
   * - ``resets``
     - 74,800
     - 74,874
     - 1.4 s
   * - ``lanes``
     - 167,400
     - 180,255
     - 2.6 s
   * - all twelve runs of the top's bench check
     -
     -
     - 12.6 s

Proofs
------

A mutant that no port can show was written again as an edit of a copy of
the RTL. The copy was synthesized and compared with the reference of the
unchanged RTL from a reset of every domain held for four clock ticks, with
the reset ports free afterwards, so a later reset is compared too.
``test_mode`` is held low, so the claim is for the functional mode. In shift
mode the reset ports are held high, so a lost reset cannot act there. Where
the mutant shows at the ports of its own module but not beyond, the proof
takes a harness that adds the logic feeding that module, connected as in
the design:

- ``fft16`` behind the lane's core reset synchronizer,
- ``search_scheduler`` and one lane's ``if_mixer`` with the lane's pin
  registers of the configuration bus between them, each side behind its own
  core reset synchronizer. In functional mode the top's clock multiplexer
  passes ``core_clk``, which the harness takes directly.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - scope
     - verdict
     - wall time
   * - lane 22
     - ``stage1_valid`` of ``fft16`` without reset
     - ``fft16`` and the lane's reset synchronizer
     - equivalent
     - 3 s
   * - top 110
     - the ``BEATS`` match of the guard load stuck at 1
     - ``search_scheduler``
     - equivalent
     - 3 s
   * - top 112
     - ``IF_STEP`` of lane 3's mixer loaded without ``cfg_valid``
     - scheduler, lane pin registers and mixer
     - equivalent
     - 10 s

The checker's verdict lines are kept with its jobs in the tools folder
(``tools/mutants/README.rst``, Log excerpts).

The same job on a lane in which ``dsk_level`` reads 1 instead of 0 while
the read side is stopped ends as a difference at ``dsk_level[0]`` (exit 1,
5 s).

Several attempts did not decide:

- Lane 22 on the whole lane ended with no relation found after 470 s. The
  first try, with ``test_mode`` free, found a difference that needs
  ``test_mode`` toggling between clock edges, which no mode of the design
  does.
- Top 112 on the whole top ended with its budget used at 2,029 s.
- Lane 106 ended undecided on the whole lane (1,019 s) and on a harness of
  ``code_generator``, ``snapshot``, ``carrier_wipeoff`` and
  ``correlator_array`` (823 s). Without the correlators the checker reports
  a difference at the wipe-off's data outputs, with a run in which the
  mutant starts a dwell right after a reset. A simulation of the same
  harness RTL from a reset with idle inputs did not repeat it, and we did
  not look further.
- Letting registers that no reset sets take any value after the reset
  made the lane 106 harness fail at once, because the mutant's own
  ``dwell_start`` is such a register. The proofs above do without it.

Still alive
-----------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run shows it
   * - lane 2
     - ``scan_open`` of ``peak_detect`` keeps its value through a reset
     - After a reset the peak register holds power 0 at address 0, and the
       first cell of a dwell is hypothesis 0, bin 0, so that cell is taken
       either way. Only the lane's ``pk_`` pins during a scan can differ,
       and the top reads them with ``pk_valid``. A proof needs the top; not
       run.
   * - lane 6
     - ``held`` cleared in every cycle of run mode
     - The top sets run and pops in the same cycle. The pop is ignored only
       while ``restarted`` is set, and that needs the read side to restart
       and hold a mark within the five cycles in which the top drops a lane
       that stopped. The minimum lane reset of 123 ns is longer.
   * - lane 91
     - ``pending`` of ``snapshot`` not cleared by its write
     - The word is written again to its own address with the same data.
       ``st_frozen`` would rise early only if ``snap_end`` named the last
       word written when ``snap_hold`` rises, and the scheduler names a
       word two ahead.
   * - lane 92
     - ``run_taps`` loaded from the pending command in every cycle
     - The dwells of a visit share one PRN, and the scheduler sends the
       first command of the next visit only after the last dwell is
       reported.
   * - lane 100
     - first stage of the lane's core reset synchronizer stuck at 1
     - The lane's core side leaves reset one cycle before the top's, so
       the first sample that the write side keeps, and with it the first
       sample seen in seek, can move by one. The specification leaves that
       sample free, so no run can judge it. Not equivalent, and not
       proved.
   * - lane 104
     - pending snapshot data loaded without ``word_valid``
     - The packed word holds for at least 24 cycles after ``word_valid``
       and the pending write is done within two, so only the macro's data
       pins differ while it is not written.
   * - lane 106
     - ``dwell_start`` of ``code_generator`` without reset
     - It takes ``start_ready``, which the reset holds at 0, at every edge
       in reset. At the first edge the registers that load with
       ``dwell_start`` and have no reset may load; they are loaded again at
       the next dwell start. Not proved (above).

Not run: proofs of lanes 2, 6 and 92 on the whole top, since top 112 on
the whole top did not finish in 2,000 s. The lane's mutant check after these
changes still reports its eight survivors, as expected, because none of the
new cases reaches them.
