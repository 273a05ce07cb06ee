# cleburne-sla

cleburne-sla is the launch-time alignment transmitter of a P25 simulcast site exciter. It holds voice frames that carry 64-bit GPS launch times for up to 800 ms, shapes each frame's dibits at its launch time into C4FM or CQPSK complex baseband for eight carriers, and sends each carrier to the digital upconverter on its own DDR lane at 20.736 Msps. A correlator measures the loop delay of one carrier at a time from a feedback receiver and trims that carrier's launch time. It is one flat sky130hd block with six SRAM macros at 82.944 MHz, with forwarded lane clocks, an asynchronous feedback lane and register ring, a 145-bit through bus and full scan.

![Placed layout](runs/layout_placed.png)

**Status: not signed off.** The RTL, its reference model and testbench are complete and pass, with 26 of 30 mutants caught (the bar). The flow runs through detailed placement on the designed floorplan, where core_clk misses setup at ss by 1.24 ns. The clock tree, routing, the GDS and the whole sign-off run have not been run yet. The open items are in `signoff/pending`.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Lane throughput | 4 core cycles per sample | 4.000 | bench `workload`, 1c4823f |
| Launch latency, time match to pins | at most 24 cycles, equal for all carriers | 22 | bench `workload`, 1c4823f |
| Launch spread, equal offsets and trims | 0 cycles | 0 | bench `workload`, 1c4823f |
| One loopback capture | within 500 ns | 48.8 ns worst | bench `loopback`, 1c4823f |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, 19 of 20 | `signoff --only mutants`, 1c4823f |
| Correlator, model, 10,000 captures | within 250 ns (plan) | 118.8 ns worst, 5 to 20% rejected | `model/corr_montecarlo.py`, 966f7cc |
| Cell count | about 37,000 placed (ceiling 74,000) | 89,054 after synthesis, about 15,000 flip-flops | runs/r04_place_rtl_fixes.rst, 1c4823f |
| Utilization at the floorplan | 46% | 46.02%, core 3,117.0 x 1,558.6 um, about 20 um of die margin | runs/r04_place_rtl_fixes.rst, 1c4823f |
| Setup at ss, func | met | core_clk -1.24 ns (TNS -126.3) after detailed placement, no clock tree | runs/r04_place_rtl_fixes.rst, 1c4823f |
| Setup at ss, shift | met | met (TNS 0) after detailed placement | runs/r04_place_rtl_fixes.rst, 1c4823f |
| Hold at ss and ff, func | met | core_clk +0.05 ns at ff; fb_clk -0.11 ns at ff (input delay not built yet) | runs/r04_place_rtl_fixes.rst, 1c4823f |
| core_clk skew, insertion | 0.6 ns, 3.5 ns | no clock tree yet | |
| Lane pins to txclk | within 300 ps at ss and ff | no clock tree yet | |
| Static IR drop | 3% per rail | not run | |

## Using the repository

The tools are those installed on the machine: OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy and pytest, and the sign-off command `signoff`, which is the project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off. The kits are sky130A's sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the model's tests, a four-state reset simulation, `signoff run signoff/cleburne_sla.toml --only lock,design,bench,mutants`, the flow through global placement and scan stitching, `signoff run --early` on that database, and the floorplan and scan check (`scripts/check_floorplan.py`), which is also run once on settings that must fail.

| Command | Does |
|---|---|
| `make bench` | the testbench on the RTL through `signoff` |
| `make vectors` | regenerates the testbench's expected values in `tests/cases/` from the model |
| `make synth`, `make global`, `make place`, `make timing` | the flow up to that stage, each stage restarted from the database before it |
| `make fourstate` | the four-state reset simulation, and its failing copy |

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
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the specification and its companion pages (reStructuredText) |
| `runs/` | the run table and a record of each run that decided something |

## Documents

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the floorplan, clocking and budgets are in `doc/implementation.rst`. The review of the plan is `doc/design_review.rst` and the test plan is `doc/verification.rst`.
