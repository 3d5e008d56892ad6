The engine reads words 0 to 2 of a satellite when the scheduler starts it.
Words 3 to 15, and the bits not listed, are free for software. An aiding
message writes bits 63:56 as zero.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
     - meaning
   * - 0
     - 11:0
     - ``P0``
     - predicted code phase in decimated samples, 0 to 4,091: chip 0 of the
       code lies at the decimated timestamps ``P0 + 4092 m``
   * - 0
     - 43:12
     - ``D0``
     - predicted Doppler step, signed, in carrier NCO units per decimated
       sample (2^20 is one bin of 999 Hz)
   * - 1
     - 31:0
     - ``dropout_epoch``
     - value of ``EPOCH_COUNT`` when the satellite was lost
   * - 2
     - 5:0
     - ``prn``
     - PRN, 1 to 32

A decimated timestamp is ``timestamp >> 3``, counted modulo 2^29. ``P0``
from 4,092 to 4,095 is taken modulo 4,092. A PRN outside 1 to 32 is sent to
the lanes as it is.
