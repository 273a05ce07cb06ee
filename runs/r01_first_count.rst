r01: first synthesis count and the choice of CIC_ORDER
=====================================================

The whole RTL was first synthesized with Yosys (``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the sky130hd typical Liberty) for each CIC order, to choose ``CIC_ORDER`` before the flow's own synthesis. The script is a count only; the flow's synthesis maps for delay and gives more cells.

.. list-table::
   :header-rows: 1

   * - CIC_ORDER
     - cells
     - cell area (um2)
   * - 3
     - 56,870
     - 635,583
   * - 4
     - 60,886
     - 690,619
   * - 5
     - 65,380
     - 754,853

Order 3 comes nearest the planned 37,000 cells, so it is the default. It is still 54% over the plan. The units over their estimates are the correlator (about 11,500 against 3,000), the shaping engine (about 7,000 against 5,000), the frame buffer (about 6,000 against 2,500) and the time base (about 4,100 against 2,000). The lanes are close to their estimate (3,026 each at order 3). The specification's ceiling is 74,000 cells, so the count is within it, and the core is sized from this area at 46% utilization.

Yosys reported at order 3::

    56870 6.36E+05 cells
    Chip area for module '\cleburne_sla': 635583.324800
