Runs
====

One line for each run that decided something. Slack is at SS (0.63 V, 100 C) with 5% OCV and
the specification's uncertainty. "n/r" means the stage was not reached, so the figure does
not exist for that run. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - GR overflow
     - DRC
     - cells / utilization
   * - `001 <001-placement.rst>`_
     - b4674a5
     - bgs_lane
     - placement, ideal clocks
     - +47.9 / 0
     - n/r
     - n/r
     - n/r
     - 29,770 / 48.0%
   * - `001 <001-placement.rst>`_
     - b4674a5
     - bgs_top
     - placement, ideal clocks
     - +61.6 / 0
     - n/r
     - n/r
     - n/r
     - 76,199 / 14.4%
   * - `002 <002-routed.rst>`_
     - f3d608f
     - bgs_lane
     - GDS, signed off
     - +23.5 / 0
     - +6.5
     - 0
     - 0
     - 31,035 placed
   * - `002 <002-routed.rst>`_
     - f3d608f
     - bgs_top
     - GDS
     - +27.4 / 0 (flow)
     - +7.7 (flow)
     - 0
     - 0
     - 82,363 placed
   * - `003 <003-top-signoff.rst>`_
     - efb8675 + c434457
     - bgs_top
     - GDS, whole sign-off
     - +21.1 / 0
     - -4.3 (3 endpoints)
     - 0
     - 0 (stock classes only)
     - 32,916 synthesized
