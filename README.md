# Wascana-ANC: narrowband RFI canceller

The block removes narrowband interference from the complex baseband stream of
one antenna arm of a radio air-shower station digitizer. Samples arrive at
60 MS/s on the 120 MHz core clock and pass through a cascade of two-tap
sign-error LMS canceller slots, at a constant latency, to the event buffer.
Beside the cascade a frame path windows and transforms a frame pair in every
epoch (512-point FFT, block floating point), tracks the power of every bin,
and seeds a slot for each strong persistent carrier. Control is APB4 on its
own clock. It is built in IHP SG13G2 with ten SRAM macros, as a hard macro in
two outlines: revision A, and revision B with an east strip given to the
neighbour.

![Revision A placed (run 004)](runs/004-three-slots.png)

**The block is not signed off.** The trial netlist is placed with timing met;
clock tree, routing, revision B and the full sign-off are the next work. Open
items stand in `signoff/pending`.

## Targets

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns, placed WNS >= -0.42 ns | +0.076 ns placed, ideal clocks | run 004 (commit 77312b6) |
| APB clock | 20 ns | +7.20 ns placed | run 004 |
| Hold, slow and fast | >= 0 | 0.000 ns placed | run 004 |
| Throughput | 2 cycles per sample, 8,192 per frame pair | 2.000, 8,192 | bench `workload` |
| Latency | constant, at most 3 + 2 x SLOTS | 9 cycles in every run (SLOTS = 3) | bench, all runs |
| Slots | 3 to 5 | 3 | run 004 |
| Cells | 32,000 planned | 55,731 (buffers left out) | run 004 |
| Starting utilization, revision A | 51% | 51.00%, core 2,746 x 1,096 um | run 004 |
| Starting utilization, revision B | 56% | not built (width 2,501 um derived) | run 004 outline |
| Multi-carrier cancellation | each slot cancels one carrier | 18.3 dB with three carriers, bound 20 dB: open | bench `offbin`, `seeds` |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | not reached | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rfi_canceller.sv` is the top |
| `model/` | bit-accurate reference model, a package that the testbench imports |
| `tb/` | self-checking top-level testbench, eleven runs |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings and our hooks: outline, macros, pins, power grid, scan, checks |
| `scripts/` | the floorplan and scan check and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | damaged inputs on which our own checks must fail |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the
project's sign-off, together with OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout and the IHP SG13G2 kit
in `$PDK_ROOT`.

## Commands

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `mutants`),
the flow of revision A through detailed placement with the flow's own checks
in both modes, `signoff run --early` on the placed database, the floorplan and
scan check, and both of our checks on their damaged cases. It takes about 20
minutes on 8 threads. Other targets:

| Target | Does |
|---|---|
| `make synth` | synthesis and the cell count per unit |
| `make floorplan` | outline from the synthesized area, macros, pins, power grid, scan swap |
| `make place` | placement with scan stitching and timing repair |
| `make reports PLACED_ODB=3_6_place_repair_timing.odb` | timing by path class, band densities, layout picture |

The block is one level, so there is no flat timing across a hierarchy.
