# cleburne-sla

cleburne-sla is the launch-time alignment transmitter of a P25 simulcast site exciter. It holds voice frames that carry 64-bit GPS launch times for up to 800 ms, shapes each frame's dibits at its launch time into C4FM or CQPSK complex baseband for eight carriers, and sends each carrier to the digital upconverter on its own DDR lane at 20.736 Msps. A correlator measures the loop delay of one carrier at a time from a feedback receiver and trims that carrier's launch time. It is one flat sky130hd block with six SRAM macros at 82.944 MHz, with forwarded lane clocks, an asynchronous feedback lane and register ring, a 145-bit through bus and full scan.

![Routed layout of r19 after fill, coloured by unit](runs/layout_routed.png)

**Status: not signed off.** The RTL, its reference model and testbench pass, with 26 of 30 mutants caught (the bar) and 98.4% of lines and 97.4% of branches covered. The RTL was frozen at commit 0682aa4, and with it the outline: die 3,162.96 x 1,604.80 um, core 3,122.48 x 1,561.28 um. After the freeze the RTL was changed at sixteen setup paths that sign-off or placement named (runs/r15_rtl_setup_fixes.rst), and the scheduler's ALU selects were changed once more so that the final netlist compares with the RTL (runs/r19_fifth_whole_run.rst). The last sign-off run is r19 (runs/r19_fifth_whole_run.rst), the fifth whole run, and it ends in SIGNOFF FAIL: setup at ss misses by 1.86 ns on 64 endpoints (the ring port's read, the correlator's Horner coefficient and the admission's compare of SRAM read data), 1,384 pins miss the slew limit at ss, core_clk's skew at ss is 0.671 ns against 0.6 ns, 31 clock pins miss 150 ps of slew at tt, seven nets break the antenna rule, and the final netlist's comparison with the RTL fails on the scheduler, whose fix came after r19's synthesis. Routing, LVS and DRC are clean, and hold, recovery, removal, power (132 mW) and IR drop (0.36% on VDD, 0.37% on VSS, fed at the strap ends) pass. r19's ECO found -0.755 ns at ss on the routed wires before its repair (r18: -3.353 ns), but its own routing took setup to -1.87 ns again. The next run (r20) carries the scheduler fix, split ring tree leaves and antenna repair on the final global routes; it was judged at global routing and has not reached sign-off. The open items are in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane throughput | 4 core cycles per sample | 4.000 | bench `workload`, 4652b5c |
| Launch latency, time match to pins | at most 24 cycles, equal for all carriers | 22 | bench `workload`, 4652b5c |
| Launch spread, equal offsets and trims | 0 cycles | 0 | bench `workload`, 4652b5c |
| One loopback capture | within 500 ns | 48.8 ns worst | bench `loopback`, 4652b5c |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants`, 4652b5c |
| Coverage | 90% of lines and branches | 98.3% of lines, 97.4% of branches | `signoff --only coverage`, 54c56df |
| Correlator, model, 10,000 captures | within 250 ns (plan) | 118.8 ns worst, 5 to 20% rejected | `model/corr_montecarlo.py`, 966f7cc |
| Cell count | about 37,000 placed (ceiling 74,000) | 86,648 cells in sign-off's count of the synthesized netlist (89,815, buffers and ties aside); 107,233 logic cells in the final netlist, by unit in the specification's Size section | runs/r11_signoff_second.rst, 34c2780 |
| Utilization at the floorplan | 46% | 45.96%, core 3,122.48 x 1,561.28 um, die 3,162.96 x 1,604.80 um; 58.6% when routed (sign-off figure) | `scripts/check_floorplan.py`, runs/r11_signoff_second.rst, 34c2780 |
| Setup at ss, both modes | met | func: core_clk -1.863 ns, 64 of 33,878 endpoints, TNS -24.53 ns; tt and ff, shift, recovery and removal met (r19). r18e: -7.689 ns | runs/r19_fifth_whole_run.rst |
| Hold at ss and ff, both modes | met | met in both modes at every corner, worst +0.080 ns (func ss, r19) | runs/r19_fifth_whole_run.rst |
| core_clk insertion, skew at ss | 3.5 ns, 0.6 ns | 2.755 to 3.427 ns, skew 0.671 ns at ss (FAIL); tt 1.549 to 1.907 ns, skew 0.358 ns; ff 1.029 to 1.250 ns, skew 0.220 ns (own report, r19) | runs/r19_fifth_whole_run.rst |
| Lane pins to txclk, ss and ff | within 300 ps | 104 ps at ss, 29 ps at ff; txclk spread 456 ps at ss, 146 ps at ff (own report, r19) | runs/r19_fifth_whole_run.rst |
| Routing on met1 to met4, no violations | none | r19: 0 router violations after the ECO and the antenna stage; sign-off's routing check: 0 opens, 0 shorts, 0 rule violations; 7 antenna nets | runs/r19_fifth_whole_run.rst |
| DRC and LVS | clean | r19: DRC clean (236 rules; density not checked, SRAMs as black boxes); LVS clean (0 opens, 0 shorts) | runs/r19_fifth_whole_run.rst |
| Static IR drop | 3% per rail | 0.36% on VDD, 0.37% on VSS, fed at the 114 strap ends of each rail; 132 mW in all, an estimate since the SRAMs' power is their Liberty's (r19) | runs/r19_fifth_whole_run.rst |
| Scan shift, eight chains | every chain shifts | all eight pass on r19's final netlist (own check) | runs/r19_fifth_whole_run.rst |

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off. The SPEF of each corner, which the project's own clock and lane reports read, is extracted with the same rules and via resistances as sign-off's. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's tests, a four-state reset simulation, `signoff run signoff/cleburne_sla.toml --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan and scan check (`scripts/check_floorplan.py`), which is also run once on settings that must fail.

| Command | Does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the testbench's expected values in `tests/cases/` from the model |
| `make synth`, `make global`, `make place`, `make timing` | the flow up to that stage, each stage restarted from the database before it |
| `make cts`, `make route`, `make final`, `make views` | the clock trees and repair, routing, fill, and the hand-off views (netlist with and without physical cells, abstract LEF, and the SPEF, Liberty and SDC of each mode for each corner, each corner in a session of its own, and the GDS) in `build/flow/views` and `build/flow/6_final.gds` |
| `make signoff` | every stage and view, the whole `signoff run signoff/cleburne_sla.toml`, then the project's own checks: core_clk insertion and skew at ss, tt and ff (`scripts/clock_tree_report.tcl`), each lane pin's offset from its txclk at ss and ff (`scripts/lane_skew_report.tcl`), the scan shift simulation of the final netlist (`scripts/scan_shift/run.sh`), the four-state simulation, the floorplan check, and each report script once on an input that must fail |
| `make fourstate` | the four-state reset simulation, and its failing copy |
| `make -C flow eco` | the flow through the ECO on the routed layout (sign-off's extraction, repair of slew, load, setup and hold, routing of the changed nets) and the antenna stage after it; both are part of `make final` and `make signoff` |

`build/` holds every result. Each flow stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sla_pkg.sv` holds the shared constants |
| `model/` | the reference model (`model/sla`), its tests, the correlator Monte Carlo and the vector generator |
| `tb/` | the top-level testbench, unit testbenches (`tb/unit`) and simulation models of the SRAMs and the clock-gate cell (`tb/models`) |
| `tests/cases/` | generated expected values and small inputs that checks must fail on |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and helpers: floorplan and scan check, clock tree and lane skew reports, scan shift simulation, four-state simulation, layout picture, stage stamps |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification and its companion pages (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |

## Documents

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the floorplan, clocking and budgets are in `doc/implementation.rst`. The review of the plan is `doc/design_review.rst` and the test plan is `doc/verification.rst`.
