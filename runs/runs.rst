Runs
====

Each row is one flow run on the full-size design at ``MULTS_PER_COLUMN`` = 2,
with the commit whose RTL and scripts it used. Slack is at the slow corner
(1.08 V, 125 C) with ideal clocks, 5% derates and 0.25 ns setup uncertainty.
Hold is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func / bist / shift (ns)
     - TNS func (ns)
     - hold
     - global-route overflow
     - DRC
     - standard-cell area (mm2)
   * - `placement_1 <placement_1.rst>`_
     - 4fb4bef
     - detailed placement, global route check
     - -0.657 / -0.657 / -0.774
     - -20.5
     - not run
     - 0
     - not run
     - 1.35 at synthesis (0.89 without buffers)
