Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is at the slow corner in ``func`` unless a column says otherwise.
"not run" means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 8 and 12 lanes
     - before ``d4476c2``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 36,734 / 52,620 cells
     - ``lane_count.rst``
   * - first placement
     - ``d4476c2``
     - detailed placement
     - -0.825
     - -22.37
     - not run
     - not run
     - not run
     - not recorded
     - ``placement.rst``
   * - placement after synthesis and repair fixes
     - ``6369dfa``
     - detailed placement
     - +0.027
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 628,889 um2 cells, 53.0% of the core
     - ``placement.rst``
   * - bench, coverage, mutants
     - ``0f4a033``
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - ``bench.rst``
   * - routing trial on the first tree
     - RTL of 18:27, between ``6369dfa`` and ``0f4a033``
     - detailed route, not converged
     - -0.529 (global route)
     - -3.53
     - +0.228 fast, +0.823 slow
     - 0
     - 1,423 router violations after pass 12
     - not recorded
     - ``routing_trial.rst``
   * - own checks on the placed netlist
     - ``0f4a033``
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - 53.9% utilization
     - ``own_checks.rst``
   * - first pass, Metal4 closed over the macros
     - ``43e1a5d``
     - GDS, full sign-off run
     - -1.919 (sign-off)
     - -21.33 (sign-off)
     - -0.760 slow, -0.246 fast (sign-off)
     - 0
     - 1,262 router violations, 433 DRC markers, 3 LVS shorts
     - 863,135 um2 cells, 56.3%
     - ``first_pass.rst``
   * - first pass, Metal4 and Metal5 closed over the macros
     - ``6427933``
     - GDS, views, full sign-off run, own checks
     - -2.061 (sign-off)
     - -32.45 (sign-off)
     - -0.656 slow, -0.158 fast (sign-off)
     - 0
     - 15 router violations, 7 DRC markers, 10 LVS shorts
     - 865,084 um2 cells, 56.3%
     - ``first_pass.rst``, ``own_checks.rst``, ``signoff.csv``
