Runs
====

One row for each run that decided something. Slack is at the slow corner
(ss_100C_1v60 with the long-life derates) for setup and at the named corner for
hold; "ideal" means before the clock tree. Area is standard cells and taps.
Each run has a record of its own in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `first synthesis <01_first_synthesis.rst>`_
     - 8f3c81c
     - synthesis
     - -2.60 (estimate, unrepaired)
     - -1,941
     - n/a
     - n/a
     - n/a
     - 49,976
     - 2,203,317 with macros
   * - `first placement <02_first_placement.rst>`_
     - 8f3c81c
     - detailed placement
     - +0.832 (ideal)
     - 0.000
     - -0.395 (slow, ideal, unrepaired)
     - n/a
     - n/a
     - 55,858 and 43,062 taps
     - 590,142
