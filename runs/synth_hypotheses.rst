Choice of HYPOTHESES from the first synthesis
=============================================

The lane was synthesized at the slow corner with the technology LEF, scan
flip-flops swapped in later at the floorplan, at three values of
``HYPOTHESES``. The counts below are from the synthesis report of each run
(logic cells exclude buffers and tie cells, the count the size estimate
refers to).

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - cells
     - buffers
     - logic cells
     - registers
     - standard-cell area (um2)
   * - 12
     - 17,914
     - 811
     - 17,101
     - 3,186
     - 296,676
   * - 14
     - 18,601
     - 771
     - 17,828
     - 3,302
     - 308,078
   * - 16
     - 19,263
     - 830
     - 18,429
     - 3,418
     - 319,063

Each hypothesis costs about 330 logic cells (its correlator, its shadow
register and its share of the partial buffer's address arithmetic). The lane
estimate is 17,000 cells, so ``HYPOTHESES`` is 12, which lies 101 cells
above it. A dwell then covers 12 code phases by 16 bins in 1,024 cycles, 75%
of the planned throughput, in proportion as the requirements allow. The
partial and power RAMs keep their 256-word macros, of which 192 words are
used.

All three runs met 8.695 ns in synthesis's own estimate, with 0.07 ns (12)
and 0.08 ns (14) to spare.
