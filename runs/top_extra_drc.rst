Top: the kit's extra DRC rules on the whole block
=================================================

The release runs leave the kit's extra DRC rules out at the top, as the
sign-off command does at a release of over 10,000 cells, and run them on the
lane alone. We ran them once on the whole top, in run top-extra-drc-1: the
drc check alone (``signoff run --only drc``, its own output folder) on a
copy of the top's sign-off configuration with ``extra_rules = true``, on the
release 1.0 layout (GDS checksum fb4777e0...), with nothing else running on
the machine (15 cores, 48 GB, no swap). Used memory was sampled every 20 s.

.. list-table::
   :header-rows: 1

   * - time (UTC)
     - used memory
     - KLayout processes
   * - 12:48:59 (start)
     - 0.8 GB
     - 0
   * - 12:54:59
     - 3.5 GB
     - 4
   * - 12:56:59
     - 29.8 GB
     - 4
   * - 13:02:46 (peak)
     - 47.5 GB
     - 4
   * - 13:09:07
     - 17.3 GB
     - 4
   * - 13:19:08
     - 36.6 GB
     - 5

The command split the extra rules into six decks and ran four KLayout
processes at a time. The kernel's out-of-memory killer ended four of the
extra-rule processes:

.. code-block:: text

   13:00:30 Out of memory: Killed process 11059 (klayout.bin) anon-rss:13839080kB
   13:01:07 Out of memory: Killed process 11053 (klayout.bin) anon-rss:18375416kB
   13:02:46 Out of memory: Killed process 11055 (klayout.bin) anon-rss:16770116kB
   13:08:57 Out of memory: Killed process 11051 (klayout.bin) anon-rss:19532140kB

A killed deck cannot pass, so we stopped the run at 13:20:23, after 31
minutes, with two extra-rule decks, the main deck and the tiled deck still
running (the largest at 12.9 GB). The machine cannot hold the extra rules
over the whole top as the command runs them: four decks of 14 to 20 GB each
need more than its 48 GB. The item stays open. The lane's GDS passes the
extra rules at its own level (``make signoff-lane-drc``), and the top's own
cells, strip and channels are not checked by them.
