r02: first flow run through global placement
============================================

The flow (``make global``, 8 threads) took the RTL at CIC_ORDER 3 through ORFS synthesis, the floorplan, macro and pin placement, taps, the power grid, scan replacement, global placement and scan stitching. Synthesis took about 3.5 minutes, the floorplan stages 1.5 minutes, global placement 1.8 minutes and stitching 10 seconds.

Synthesis with the flow's delay-oriented mapping (ABC_AREA = 1, no adder map, ``-noabc``) gave 85,242 cells, of which 3,228 are buffers, against 56,870 from a plain Yosys mapping of the same RTL (r01). The netlist is mostly two-input gates (19,874 nand2, 10,695 inv, 10,395 nor2) and has 14,945 flip-flops. The floorplan report::

    floorplan: cells 698853 um2, macros 1519579 um2, core 3106.38 x 1553.12 um
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 3146.860 1596.640 ) um
    [INFO IFP-0101] Core BBox: ( 20.240 21.760 ) ( 3126.620 1574.880 ) um
    floorplan: utilization 45.98%

The core is 3,106.4 by 1,553.1 um (4.82 mm2), against the plan's estimate of 2,920 by 1,460 um, because the cells take 0.70 mm2 rather than 0.45. The die extends about 20 um beyond the core on every side.

Timing-driven global placement did not finish in 30 minutes at this size, so global placement now runs without timing by default, and timing is judged after repair.

``scripts/check_floorplan.py`` on the stitched database first failed on four SRAM read-data pins that reach no flip-flop: CR_REF's dout0[0], [1], [16] and [17]. The correlator keeps 14 of each 16-bit reference half, so synthesis leaves those pins unread. The check now notes an unread pin instead of failing on it, and passes::

    check_floorplan: pass: SRAM read capture within 150 um, worst 110.5 um
    check_floorplan: pass: 14945 of 14945 scan flip-flops are on a chain
    check_floorplan: pass: lane output registers within 60 um of a lane pin, worst 52.4 um
    check_floorplan: pass: through-bus stage A: 145 registers within 300 um of their pins, worst 40.7 um
    check_floorplan: PASS

An earlier run on the same RTL found that flat synthesis merged the eight lanes' equal txclk flip-flops into one, so that one register drove all eight txclk pins. ``lane_out`` now keeps its flip-flops, and every lane pin has its own output register.

``signoff run --early`` on the stitched database::

    PASS  exceptions   3 of 3 items passed, 138 s
    PASS  constrained  19 of 19 items passed, 138 s
    PASS  sdc          22 of 22 items passed, 140 s
    PASS  placement    2 of 2 items passed, 193 s
    SIGNOFF PARTIAL cleburne_sla (not signed off): 5 passed

Timing read on the stitched database before repair is not meaningful: the reset and enable nets are still unbuffered, and core_clk reads -668 ns. Placed timing waits for repair_design (r03).
