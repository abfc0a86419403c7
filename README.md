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

![Revision A routed (run 008)](runs/008-revision-a.png)

**The block is not signed off.** Both revisions are routed to GDS and through
`signoff` (runs 007 and 008), which ends with misses in timing, slew and
capacitance, clock-pin slew and the RTL comparison; every miss stands in
`signoff/pending` with its figure. The slot regressor has two open faults
from its review (design review S9 and S10), so the RTL is not frozen.

## Targets

| Target | Requirement | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | -3.462 ns (96 endpoints) | -0.612 ns (25 endpoints) | 008, sign-off |
| Hold, all corners | >= 0 | -0.044 ns | -0.159 ns | 008, sign-off |
| Port register skew | within 300 ps of the mean | 0.218 ns | 0.156 ns | 008, sign-off |
| Clock-pin slew, typical | <= 150 ps | 221 ps (1 pin over) | 182 ps (2 pins over) | 008, sign-off |
| Static IR drop | 3% per rail | 0.075% | 0.065% | 008, sign-off, fed at TopMetal2 crossings |
| DRC, LVS, antenna, routing | clean | clean | clean | 008, sign-off (extra deck rules left out) |
| Die | | 2,869.44 x 1,149.12 um | 2,614.08 x 1,149.12 um | 007 |
| Core | about 2.5:1 | 2,859.84 x 1,141.56 um | 2,604.48 x 1,141.56 um | 007 |
| Starting utilization | 51% (A), 56% (B) | 51.00% | 56.00% | 007, own script |
| Final utilization | | 57.17% | 63.41% | 008, own script |
| West and south pins, east pin order and heights | B equal to A | | equal | 007, own script |
| Latency | constant, at most 3 + 2 x SLOTS | 9 cycles | 9 cycles | bench on RTL and on both final netlists |
| Throughput | 2 cycles per sample, 8,192 per frame pair | 2.000, 8,192 | | bench `workload` |
| Multi-carrier cancellation | each slot cancels one carrier | 49.5 dB (`seeds`), 43.0 dB (`offbin`) | | bench; see design review S9, S10 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.1% branches | | CI, sign-off |
| Mutants | 26 of 30, 14 of 20 | passes | | CI, sign-off |
| Cells | 32,000 planned | 67,596 (buffers left out) | same netlist | 007 synthesis |
| Power, workload | | 65.9 mW | 65.9 mW | 008, sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rfi_canceller.sv` is the top |
| `model/` | bit-accurate reference model, a package that the testbench imports |
| `tb/` | self-checking top-level testbench, eleven runs, and a clock-gate model for netlist simulation |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings of both revisions and our hooks: outline, macros, pins, power grid, scan, clock tree, checks |
| `scripts/` | our own checks: floorplan and scan, scan shift, four-state, latency, utilization, pins, TopMetal2 spacing; feed points for IR |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | damaged inputs on which our own checks must fail |

## Tools

The project needs the installed `signoff` command (version 1.6), which is the
project's sign-off, together with OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Tcl
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

The test command, which CI runs from a clean checkout through `.ci/run`:

    make ci

It runs sign-off's function checks (`lock`, `design`, `bench`, `mutants`,
`coverage`), the flow of revision A through detailed placement with the
flow's own checks in both modes, `signoff run --early` on the placed
database, the floorplan and scan check, and both of those checks on their
damaged cases. It takes about 25 minutes on 8 threads. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both revisions from synthesis to GDS and views, `signoff` on both, then our own scripts and their damaged cases; about 2 hours on 12 threads, with a summary of every step at the end |
| `make final REVISION=a` (or `b`) | one revision to GDS; B takes A's synthesized netlist |
| `make views REVISION=a` | LEF abstract, Liberty at the slow, typical and fast corners (one session each), GDS, netlist, SPEF and SDC in `build/handoff/` |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage |
| `make reports PLACED_ODB=3_5_place_dp.odb` | timing by path class, band densities, layout picture |

`make signoff` records each step's log and status in `build/steps/`. Our own
scripts cover what `signoff` leaves to the project: a scan shift simulation
through every chain of both final netlists, a four-state simulation in
Icarus (RTL and both netlists) in which no control output is unknown after
reset, the latency of both final netlists, starting and final utilization,
the pin comparison between the revisions, and TopMetal2 spacing (the kit's
TM2.bR) on both GDS files. The SDC sets no clock-path slew limit, so no own
clock slew script is needed; `signoff` holds clock-pin slew to 150 ps at the
typical corner. The block is one level, so there is no flat timing across a
hierarchy.
