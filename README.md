# Wascana-ANC: narrowband RFI canceller

The block removes narrowband interference from the complex baseband stream of
one antenna arm of a radio air-shower station digitizer. Samples arrive at
60 MS/s on the 120 MHz core clock and pass through a cascade of three two-tap
sign-error LMS canceller slots, at a constant latency, to the event buffer.
Beside the cascade a frame path windows and transforms a frame pair in every
epoch (512-point FFT, block floating point), tracks the power of every bin,
and seeds a slot for each strong persistent carrier. Control is APB4 on its
own clock. It is built in IHP SG13G2 with ten SRAM macros, as a hard macro in
two outlines: revision A, and revision B with an east strip given to the
neighbour.

![Revision B routed, coloured by unit (run 014)](runs/014-revision-b-units.png)

**The block is not signed off.** Both revisions of the netlist frozen at
10aae42 were built to GDS, repaired by the post-route ECO and run through
`signoff` in run 014 (`make signoff` from a clean clone of 42adf26). Each
ends in SIGNOFF FAIL: setup misses inside the FFT engine's butterfly in both,
the ECO's reroute left minimum-area routing markers and a few Metal2 spacing
errors in both, revision A has four slow clock pins and revision B one
capacitance miss, and the recorded figures moved. Hold, revision A's port
register skew and its slew and capacitance, which failed in run 010, now
pass. Every miss stands in `signoff/pending` with its figure and cause. Our
own scripts pass (see run 014's record).

## Targets

| Target | Requirement | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | -0.437 ns (21 endpoints) | -1.580 ns (20 endpoints) | 014, sign-off |
| Hold, all corners | >= 0 | +0.083 ns | +0.016 ns | 014, sign-off |
| Slew and capacitance | Liberty's limits | pass | 1 capacitance pin over (314 fF) | 014, sign-off |
| Port register skew | within 0.5 ns of the mean | 0.122 ns | 0.217 ns | 014, sign-off |
| Clock-pin slew, typical | <= 150 ps | 248 ps on 4 pins | 62 ps | 014, sign-off |
| Static IR drop | 3% per rail | 0.115% | 0.100% | 014, sign-off, fed at TopMetal2 crossings every 200 um |
| DRC, routing | clean | 4 Metal2 errors, 19,518 routing markers after the ECO | 7 and 19,441 after the ECO | 014, sign-off; clean before the ECO (010) |
| LVS, antenna | clean | clean | clean | 014, sign-off |
| RTL against layout, equivalence, gate simulation | pass | pass | pass | 014, sign-off |
| Die | | 2,978.40 x 1,198.26 um | 2,712.96 x 1,198.26 um | 014 |
| Core | about 2.5:1 | 2,968.80 x 1,190.70 um (2.49:1) | 2,703.36 x 1,190.70 um | 014 |
| Starting utilization | 51% (A), 56% (B) | 51.00% | 56.00% | 014, own script |
| Final utilization | | 58.50% | 64.04% | 014, own script |
| West and south pins, east pin order and heights | B equal to A | | equal, on the databases and the LEF abstracts | 014, own scripts |
| Latency | constant, at most 3 + 2 x SLOTS | 9 cycles | 9 cycles | 014, bench on RTL and own script on both final netlists |
| Throughput | 2 cycles per sample, 8,192 per frame pair | 2.000, 8,192 | same netlist | bench `workload` |
| Multi-carrier cancellation | each slot cancels one carrier, 20 dB | `carriers` 46 dB and more, `seeds` 48.7 dB, `offbin` 43.9 dB | same netlist | bench; design review S11 open |
| Coverage | 90% of lines and branches | 99.7% and 98.1% | | 014 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | | 014 |
| Cells | 32,000 planned, 96,000 by sign-off's count | 77,876 (92,987 with synthesis buffers) | same netlist | RTL frozen at 10aae42 |
| Power, workload | | 79.2 mW | 79.3 mW | 014, sign-off |

Closed in this round: revision A's status read and revision B's
three-operand sum (registered in the RTL), hold in both revisions, revision
A's port register skew (clock gates beside their trees and port registers
at the mean arrival) and most slew and capacitance misses (the post-route
ECO with repeaters on long routed nets). Open: setup in the FFT engine,
whose cells partly sit under the south row, the ECO's reroute, which breaks
routing and DRC, revision A's port copy clock pins, design
review S6, S11 and S12, and the release.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rfi_canceller.sv` is the top |
| `model/` | bit-accurate reference model, a package that the testbench imports |
| `tb/` | self-checking top-level testbench, twelve runs, and a clock-gate model for netlist simulation |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings of both revisions and our hooks: outline, macros, pins, power grid, scan, clock tree, post-route ECO, reports |
| `scripts/` | our own checks: floorplan and scan, scan shift, four-state, latency, utilization, pins, TopMetal2 spacing, revision B's abstract; feed points for IR; port timing of the views |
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
flow's own checks in both modes, `signoff run --early` on revision A's placed
database and on the synthesized netlist that revision B is built from, the
floorplan and scan check (macro rows, halos, each unit's share outside its
band, pins, chains, layers), and both of those checks on their damaged cases.
It takes about 30 minutes on 8 threads. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both revisions from synthesis to GDS, the post-route ECO, `signoff` on both, the views, then our own scripts and their damaged cases, with a summary of every step at the end |
| `make final REVISION=a` (or `b`) | one revision to GDS; B takes A's synthesized netlist |
| `make eco REVISION=a` | the post-route ECO on the routed layout, written as variant `a_eco` (or `b_eco`) with its GDS |
| `make views REVISION=a` | after `signoff`: LEF abstract, Liberty at the slow, typical and fast corners (one session each), GDS, netlist, sign-off's SPEF per corner and SDC per mode in `build/handoff/` |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage |
| `make reports PLACED_ODB=3_place.odb` | timing by path class, band densities and each unit's place, a density picture and a picture coloured by unit |

`make signoff` records each step's log and status in `build/steps/`. Our own
scripts cover what `signoff` leaves to the project: a scan shift simulation
through every chain of both final netlists, a four-state simulation in
Icarus (RTL and both netlists) in which no control output is unknown after
reset, the latency of both final netlists, starting and final utilization,
the pin comparison between the revisions on the databases and the
neighbour's check of revision B's LEF abstract against revision A's, and
TopMetal2 spacing (the kit's TM2.bR) on both GDS files. The SDC sets no
clock-path slew limit, so no own clock slew script is needed; `signoff`
holds clock-pin slew to 150 ps at the typical corner. The block is one
level, so there is no flat timing across a hierarchy.
