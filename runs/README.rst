===============================================
Runs
===============================================

Each run that reached a stage is listed below, newest last. Slack is at the SS
corner with 5% derates and 27 ps setup uncertainty; hold is not yet timed,
since no clock tree exists. Area is the placed standard-cell area. A record of
each run that decided something is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
@ROWS@
