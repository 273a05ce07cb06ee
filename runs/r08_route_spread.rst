r08: spreading the centre band for routing
==========================================

Detailed routing in r07 did not converge, with 101,258 violations after its first round, most of them met1 shorts. Global routing had left 9,825 of overflow, 0.4% of the resource but packed into the centre band between the corridor and the correlator SRAMs. These trials changed the placement and the global router's layer adjustments and were judged at global routing, each run from synthesis with 8 threads on the flow as committed in f5766d8 and 8b9e34b (port 1's clock tied low in 0682aa4).

Cause
-----

The overflow map in 6.9 um global-route cells, summed over 200 by 100 um bins, peaked at x 1,400 to 1,800 um and y 800 to 1,200 um, below CR_FB. That box held the register file's offset, trim and nominal registers, their read multiplexer, the ring port's decoder and about 1,170 buffers from placement repair, at a cell density of 0.46 against a target of 0.40. Tracing the congested nets back through buffers gave mostly unnamed local logic (2,763 of about 4,500 net crossings) and the register file's own outputs, so the wiring is local and a lower density alone spreads it too little.

The global router also put 52% of the met1 resource to use, and met1 carries the cells' pin access. The layer adjustments were raised on met1 and met2 and lowered on met3 and met4, so that the router moves long wires up, where met4 was a quarter used.

Trials
------

.. list-table:: Global routing, ten congestion rounds, adjustments 0.45, 0.35, 0.10 and 0.10 unless named
   :header-rows: 1

   * - Placement
     - Setup after the tree and repair (ns)
     - Overflow
     - Setup on global-route parasitics before repair (ns)
   * - r07: density 0.55, adjustments 0.30, 0.25, 0.15, 0.15
     - -0.02
     - 9,825
     - -3.88 (TNS -619.3)
   * - density 0.45
     - -0.06
     - 9,983
     -
   * - density 0.40
     - -0.04
     - 6,644
     - -4.21 (TNS -665.7)
   * - density 0.40, routability-driven, inflated density at most 0.60 (as committed)
     - -0.50
     - 723
     - -8.16 (TNS -435.5)

The routability-driven placer found 36% of its routing tiles over capacity at the start and inflated cells by up to 42% in its rounds, then kept the round with the least congestion::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1012] Total routability artificial inflation: 364835.65 (+42.24%)

Its global route used met1 to 71%, met2 to 58%, met3 to 62% and met4 to 31%, with 262, 135, 311 and 15 of overflow. What is left lies mostly east of FB0's lower corner, at x 600 to 800 um, where the frame buffer's writer meets FB0's control pins.

Repair on global-route parasitics
---------------------------------

The global-route stage now repairs slew and load, then setup and hold, and routes the changed nets again. On the committed placement repair_design found 794 slew and 29 capacitance violations and inserted 758 buffers. Legalizing them failed on 32 buffers that repair had put on long wires over SRAMs, beyond the legalizer's default reach (DPL-0036), so the stage retries with a reach of 3,000 sites and 600 rows. Setup repair then took core_clk from -2.23 ns to -1.05 ns, and hold repair at a margin of 0.15 ns added buffers on 1,615 endpoints:

.. list-table:: core_clk at ss on global-route parasitics, committed placement
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - before repair
     - -8.16
     - -435.5
     - -0.05
   * - after repair
     - -1.16
     - -88.9
     - +0.13

The worst paths end in the correlator (``u_corr.u_engine.trim_new``, ``corr_i_q``), whose cells the routability-driven placer spread the most. The plain density-0.40 placement reached -0.38 ns in the same repair before it was stopped, so the committed placement trades about 0.7 ns of setup at this stage for a tenth of the overflow. Routing convergence was judged the greater need for the first whole sign-off run.

Some slew violations on gated clock nets of the register file remain after repair (1.12 ns against 0.75 ns at ``u_regs.g_carrier[2].u_offset`` registers), because repair_design does not buffer clock nets.
