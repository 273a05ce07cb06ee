r15: RTL changes after the freeze for setup at ss
=================================================

Sign-off of the second whole run (r11, ``runs/r11_signoff_second.rst``) missed setup at ss by up to 1.884 ns on 577 endpoints, and its worst groups were bound by logic depth and by wide selects whose buffering took up to 3.3 ns, not by wire alone. Repair on the routed layout with sign-off's extraction left -0.706 ns (runs/r14_eco_routing.rst). The RTL was therefore changed at the groups' causes. Each commit names its path and sign-off figure.

.. list-table::
   :header-rows: 1

   * - Commit
     - Path (sign-off, r11)
     - Change
   * - 6e8b02d
     - ``u_fbuf.u_store.state_q[1]`` to ``frame_ready``, -1.884 ns
     - The write grant no longer waits on the writer's read request, and the store's two comparators are flip-flops. frame_ready stays a flip-flop.
   * - b2c5014
     - ``u_fbuf.u_admit`` to ``u_fbuf.u_admit``, -1.532 ns, 76 endpoints
     - The decided carrier's write pointer and dibit count are registered, so the adder no longer follows the carrier select.
   * - 6186873
     - ``commit_carrier[2]`` to the queue's clock-gate enables, -1.578 ns, 93 endpoints
     - Commit and a one-hot of the admitted carrier come from flip-flops.
   * - ae98bc6
     - ``u_core_rst.stage_q[1]`` to the admission's clock gate, -0.317 ns
     - A flip-flop set by the reset holds the gate open, so the reset reaches only an asynchronous pin.
   * - 6edfc10
     - the store's word count to frame_ready (the next path after 6e8b02d)
     - A flip-flop tracks whether words are left.
   * - 28f4b64
     - ``u_corr.u_engine.slot_q`` to ``horner_k_q``, -1.394 ns, and to ``u_mul.a_q``
     - The Farrow samples are selected and registered a slot ahead.
   * - 517f763
     - ``capture_last_carrier`` to ``trim_new_q``, -0.666 ns, 31 endpoints
     - The new trim is saturated a cycle after its sum. The servo's trim write comes one cycle later.
   * - e0d0d92
     - ``u_sched.desc_carrier[1]`` to ``u_sched.u_bank.adj[30]``, -1.681 ns, about 130 endpoints
     - The target (offset less trim) has its own subtractor behind one-hot carrier selects.
   * - a47c713
     - ``u_sched.step_q[0]`` to ``u_sched.u_bank.adj[30]``, -1.011 ns
     - The ALU's operand selects are registered from its decode.
   * - 1af7f80
     - ``u_tbase.u_pps`` to ``u_tbase.acc_q``, -1.306 ns; ``u_regs.u_pps_window`` to ``acc_q``, -0.321 ns
     - A 1PPS load is applied through the accumulator's output in the next cycle, so acc_q only accumulates or takes a time set.
   * - f1865ee
     - ``u_regs.tod_set`` to ``u_tbase.u_pps``, -1.018 ns
     - A separate time-set pulse feeds the 1PPS prediction.
   * - b16fc0b
     - ``u_tbase.u_tick.tick`` to the CR_FB address, -1.295 ns
     - The correlator gets its own tick flip-flop.
   * - 4b6d441
     - ``u_sched.trim_pick_q`` and ``offset_pick_q`` to ``u_sched.w_low_q``, -3.115 ns at placement after the changes above (the tail of the -1.681 ns path in r11)
     - The register file registers the picked offset and trim, each taking the value that the picked register takes at the same edge (ring write, else servo, else the word). The target is read only in step 3, two cycles after the picks load.
   * - 526e409
     - tick to the CR_FB address, -1.295 ns, and to ``relative_q``, -0.814 ns
     - ``fb_start`` is the tick and registered flags only, the timeout compare reads ``relative_q``, and both candidates are formed from registers.
   * - 85a3eca
     - ``capture_last_carrier`` to the picked trim, -1.98 ns at placement after 4b6d441
     - The servo's trim write is a one-hot pulse of the carrier.
   * - 8d70ee1
     - ``commit_carrier`` to FB3's clock-gate enable, -0.60 ns at placement
     - A kept copy of the bank register drives the tail read's bank bits.

Every change but two keeps each port cycle for cycle, and 4b6d441 to 8d70ee1 were compared with the RTL before them in the same way (the register file and scheduler over 4 seeds of 2 million cycles, the correlator over 26 million cycles with 159 aborted captures), each harness also failing once on a deliberately broken copy. The correlator's done and trim write come one cycle later (517f763), and the admission's clock runs one internal cycle longer after reset (ae98bc6). The frame buffer and correlator changes were run beside the frozen RTL under all eight testbench runs, comparing every output on every edge of the three clocks, with no mismatch; the scheduler and time base were compared the same way at unit level on random inputs (12 million cycles for the scheduler, four million a seed for the time base).

Checks
------

- Testbench (``signoff run --only lock,design,bench``): passes on each branch, launch latency 22 cycles, spread 0, four cycles per sample, loopback error 48.8 ns, as before.
- Mutants (``--only lock,design,mutants``): 26 of 30 caught, 19 of 20 in control logic, as before. No drawn mutant fell in the new logic.
- Unit testbenches of the frame buffer, correlator (CIC orders 3 to 5) and time base pass.

Placement
---------

Both RTLs were placed with the flow of c5eb299 (wire estimates held to sign-off's, runs/r13_flow_against_signoff.rst), and timed at ss after detailed placement with ideal clocks (``flow/timing.tcl``):

.. list-table::
   :header-rows: 1

   * - RTL
     - core_clk worst setup at ss (ns)
     - TNS (ns)
   * - frozen (r13's placement)
     - -5.66
     - -910.99
   * - with the changes up to b16fc0b and 6edfc10
     - -3.11
     - -82.32
   * - with all the changes above
     - -2.43
     - -67.4

After the first set, the worst paths ran from ``u_sched.trim_pick_q`` to ``u_sched.w_low_q``: the one-hot select of the eight carriers' trims from the register file, about 2.7 ns of wire away, into a 32-bit subtractor. 4b6d441 to 8d70ee1 took that path to +2.84 ns. The worst path left is ``u_fbuf.u_admit.step_q`` to FB3's clock-gate enable (-2.43 ns): about 6.7 ns of step decode, read request and arbiter, then about 7 ns of wire to the corner macro. Others left: ``tod_set_pps`` into the 1PPS error and spread registers (-1.75 and -1.12 ns), the admission's ``ahead_q`` (-1.12 ns), ``horner_k_q`` (-0.95 ns) and the captured carrier into the CR_REF address (-0.79 ns). A trial with four copies of each 1PPS load flag gained nothing within the placement spread and was left out.

Not run: no layout of the changed RTL has been routed or signed off yet, so none of these figures is sign-off's. The placement figures moved by up to 1 ns between two placements of nearly the same RTL, so they show the direction, not the final slack.
