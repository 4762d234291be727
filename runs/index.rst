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
