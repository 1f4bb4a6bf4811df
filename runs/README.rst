=================
Coronet-VLSQ Runs
=================

1 Run table
===========

Every run of synthesis or layout that decided something is listed below,
newest last. Slack is at SS in ``func`` (ps), hold at FF, overflow is the
global router's, and area is the standard-cell area in um2. A dash marks a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - sizing-s32
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +4 (estimate)
     - -
     - -
     - -
     - -
     - 14,192
     - `Store queue depth <sizing.rst>`__
   * - sizing-s24
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +13 (estimate)
     - -
     - -
     - -
     - -
     - 12,607
     - `Store queue depth <sizing.rst>`__
   * - sizing-s22
     - 049ef6c
     - vlsq_slice
     - synthesis
     - +3 (estimate)
     - -
     - -
     - -
     - -
     - 12,186
     - `Store queue depth <sizing.rst>`__
   * - sizing-s22
     - 049ef6c
     - coronet_vlsq
     - synthesis
     - -2 (estimate)
     - -
     - -
     - -
     - -
     - 7,094
     - `Store queue depth <sizing.rst>`__
