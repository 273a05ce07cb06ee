r10: the core_clk tree built by the project's own script
========================================================

The first whole sign-off run (r09) failed the clocks group on two counts. Clock-pin slew at tt reached 842.6 ps against 150 ps on 11,684 of 15,268 clock pins, and the core_clk port registers spread over 1.038 ns at ss against 0.5 ns. The project's own report gave 3.263 to 5.137 ns of insertion at ss and 1.874 ns of skew, against 3.5 ns and 0.6 ns. These trials rebuilt the tree on the r09 placement (3_3_place of 5dff0d0), one stage run each with 4 threads, and were judged with placement parasitics at ss by the arrival at every core_clk register clock pin and SRAM clk0 pin. The structure that came out is in ``flow/cts.tcl`` as of a5a4dba.

Cause
-----

Each clock gate clone drove up to 24 flip-flops directly. An sdlclkp_4 reaches 150 ps of output transition at tt with about 48 fF of load, which is six flip-flops and 150 um of wire, so almost every gated flip-flop missed the limit. Above the gates, the tree builder's H-tree split two ways at every level, and a path to a gated flip-flop passed the port, the trunk buffer, six clkbuf_16 levels and the gate. At ss each clkbuf_16 stage took 0.35 to 0.50 ns::

     2  220.9455    0.3465    0.4548    1.2500 ^ clkbuf_0_core_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2  127.8516    0.2177    0.4974    1.7475 ^ clkbuf_1_1_0_core_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2  105.4424    0.1845    0.4192    2.1667 ^ clkbuf_2_3_0_core_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2  121.4613    0.2075    0.4153    2.5820 ^ clkbuf_3_6_0_core_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)
     2  106.1485    0.1855    0.4154    2.9974 ^ clkbuf_4_13_0_core_clk_root_regs/X (sky130_fd_sc_hd__clkbuf_16)

Fix
---

Every gate and every group of ungated flip-flops now has a clkbuf_16 leaf buffer, so a gate drives one input and the leaf carries the flip-flops' load. The levels above the gates are built top down by the script. Each level splits its pins into groups of equal count, so that buffers of one level carry like loads, and the long upper wires are shared out over buffers that stand side by side. A last pass delays every gate or pass buffer that leads the 90th percentile of arrivals by 0.4 ns or more.

.. list-table:: core_clk at ss, placement parasitics, r09 placement
   :header-rows: 1

   * - Trial
     - Gates and leaf groups
     - Min, median, max (ns)
     - Skew (ns)
   * - r09 tree (gates cloned to 24 flip-flops, tree builder)
     - 646 gates
     - 3.27, -, 4.17
     - 0.91
   * - gates cloned to 20 flip-flops within 120 um with a clkbuf_8 leaf, levels 2, 4, 4 of one buffer each
     - 2,055 gates, 2,652 last-level drivers
     - 4.537, 5.007, 5.485
     - 0.948
   * - 24 within 200 um, clkbuf_16 leaves, levels of two buffers side by side at the centre and at most two children for each buffer below
     - 1,100 gates, 1,521 drivers
     - 3.243, 3.569, 3.817
     - 0.574
   * - the same with one child for each buffer and at most 12 drivers for each last-level buffer, then balanced
     - 1,521 drivers
     - 3.064, 3.274, 3.486
     - 0.422
   * - 20 within 160 um, balanced
     - 2,044 drivers
     - 3.070, 3.293, 3.553
     - 0.484

In the second trial one last-level buffer drove 83 gates on 1.0 pF and took 1.13 ns. In the fourth, 31 clock pins were over 150 ps at tt. Of these, 23 were behind one leaf and 8 behind the inv_1 that synthesis puts in front of the feedback lane's falling-edge flip-flops. The committed settings take groups of 24 within 180 um and resize clock inverters to clkinv_4.

On the new placement (r11's run, a5a4dba) the stage gave 1,083 gate clones and 1,719 last-level drivers, and 3.104 to 3.542 ns with 0.438 ns of skew at ss after balancing. Six clock pins were over 150 ps at tt, all on one net of the fb_clk tree, which the tree builder still makes.

Timing repair after the tree then found each gate's enable net driving up to 38 gate clones across the core, one of them at 12 ns of slew and -9.2 ns at its gating check. The repair stage now runs repair_design before repair_timing, which ended at -1.11 ns (TNS -12.35 ns) of setup and +0.15 ns of hold.

Not done
--------

The fb_clk and ring_clk trees are still built by the tree builder. The insertion figures above are placement estimates. The routed figures are in r11.
