Runs
====

One row for each run that decided something. Setup and hold are at ss and ff with placement parasitics, 5% OCV and the specification's uncertainty, for core_clk in the func mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold, worst (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - 966f7cc
     - Yosys count
     -
     -
     -
     -
     -
     - 635,583 (56,870 cells, order 3)
     - r01_first_count.rst
   * - r02
     - e96002c
     - global placement, scan stitched
     - not meaningful before repair
     -
     -
     - not routed
     -
     - 698,853 (85,242 cells)
     - r02_global_place.rst
   * - r03
     - be2f26b
     - detailed placement
     - -3.48
     - -1,045.7
     - +0.05 (ff)
     - not routed
     -
     - about 755,000 after repair (+8.0%)
     - r03_detail_place.rst
   * - r04
     - 1c4823f
     - detailed placement
     - -1.24
     - -126.3
     - +0.05 (ff)
     - not routed
     -
     - 715,914 at the floorplan (89,054 cells), +9.2% after repair
     - r04_place_rtl_fixes.rst
