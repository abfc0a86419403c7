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

![Revision B routed, coloured by unit (run 017)](runs/017-revision-b-units.png)

**Release 1.0: both revisions are signed off.** `make signoff` from a clean
checkout of 06909b1, with the netlist frozen at 10aae42, rebuilt both
revisions to GDS in one pass of 3 h 6 min (run 018) and reproduced every
figure of release 1.0's first sign-off (run 017). `signoff` gave SIGNOFF PASS
on `rfi_canceller_b`, and on `rfi_canceller_a` every check but `record`,
which lacked a value for the die aspect ratio that the locked limits had just
made a goal; that figure was recorded from the same layout in 1ea337f, and
`signoff run --release` at that commit then gave SIGNOFF PASS on both, on
the same layouts. Every one of our own scripts passes, and
`signoff/pending` is empty.

**Release 1.1: both revisions are signed off.** It keeps each slot on its
own carrier (design review S11) and holds every term of the error to three
samples (S12): two seeds per slot, a tap window of 2^-8 around them and one
error section, specified, reviewed twice and passing every testbench run on
the patched RTL. The change is the patch in `eco/`, which `make eco-src`
applies to a copy. As a functional ECO on release 1.0's routed layouts
(`make functional-eco`) it replaces about 17% of the cells (run 019), so
release 1.1 is laid out again from the patched netlist on release 1.0's
outline, pins and grid (`make rebuild-both`). Revision A is run 020's layout
(`a11_eco`). Revision B (run 021, `b11_mend`) needed three settings of its
own against congestion in its west channel and, after the post-route ECO, a
clock buffer at one SRAM's clock pin and a hold buffer at one output port.
`signoff run --release` on `rfi_canceller_a_r11` and `rfi_canceller_b_r11`
at 0b55e4b gave SIGNOFF PASS on both (run 021), and our own scripts pass on
both layouts (`make signoff-eco`'s steps). Release 1.0 still builds with
`make signoff` (run 018).

## Targets

| Target | Requirement | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | +0.109 ns | +0.039 ns | 017 and 018, sign-off |
| Hold, all corners | >= 0 | +0.073 ns | +0.057 ns | 017 and 018, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass | pass | 017 and 018, sign-off |
| Port register skew | within 0.5 ns of the mean | 0.132 ns | 0.166 ns | 017 and 018, sign-off |
| Clock-pin slew, typical | <= 150 ps | 76 ps | 66 ps | 017 and 018, sign-off |
| Static IR drop | 3% per rail | 0.117% | 0.105% | 017 and 018, sign-off, fed at TopMetal2 crossings every 200 um |
| DRC, routing | clean | clean | clean | 017 and 018, sign-off |
| LVS, antenna | clean | clean | clean | 017 and 018, sign-off |
| RTL against layout, equivalence, gate simulation | pass | pass | pass | 017 and 018, sign-off |
| Die | | 2,978.40 x 1,198.26 um | 2,712.96 x 1,198.26 um | 017 and 018 |
| Core | about 2.5:1 | 2,968.80 x 1,190.70 um (2.49:1) | 2,703.36 x 1,190.70 um | 017 and 018 |
| Starting utilization | 51% (A), 56% (B) | 51.00% | 56.00% | 017 and 018, own script |
| Final utilization | | 58.70% | 64.23% | 017 and 018, own script |
| West and south pins, east pin order and heights | B equal to A | | equal, on the databases and the LEF abstracts | 017 and 018, own scripts |
| Latency | constant, at most 3 + 2 x SLOTS | 9 cycles | 9 cycles | 017 and 018, bench on RTL and own script on both final netlists |
| Throughput | 2 cycles per sample, 8,192 per frame pair | 2.000, 8,192 | same netlist | bench `workload` |
| Multi-carrier cancellation | each slot cancels one carrier, 20 dB | 1.0: `carriers` 46 dB and more, `seeds` 48.7 dB, `offbin` 43.9 dB; with carriers that have no slot (`lone_slot`, `five_carriers`, `held_slot`) 3.0, 0.4 and 14.4 dB, failing | same netlist | bench; design review S11 |
| Multi-carrier cancellation, release 1.1 | the same, and the specification's bounds on carriers with and without a slot | `lone_slot` 42.0 dB, `five_carriers` 39.7 dB, `held_slot` 36.0 dB, `carriers` 39.5 dB and more, all within their bounds | same netlist | bench on the patched RTL |
| Coverage | 90% of lines and branches | 99.7% and 98.1% | | 017 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | | 017 |
| Cells | 32,000 planned, 96,000 by sign-off's count | 77,876 (92,987 with synthesis buffers) | same netlist | RTL frozen at 10aae42 |
| Power, workload | | 79.7 mW | 79.6 mW | 017 and 018, sign-off |

Release 1.1's figures where they differ from release 1.0's, all from run
021 (sign-off of `a11_eco` and `b11_mend`, and our own scripts on them):

| Target | Requirement | Revision A | Revision B |
|---|---|---|---|
| Core clock, slow corner | setup slack >= 0 | +0.013 ns | +0.002 ns |
| Hold, all corners | >= 0 | +0.060 ns | +0.002 ns |
| Port register skew | within 0.5 ns of the mean | 0.165 ns | 0.262 ns |
| Clock-pin slew, typical | <= 150 ps | 65 ps | 71 ps |
| Static IR drop | 3% per rail | 0.082% | 0.120% |
| Starting and final utilization | 51% (A), 56% (B) | 51.01%, 59.00% | 56.02%, 65.14% |
| Latency | at most 3 + 2 x SLOTS | 9 cycles | 9 cycles |
| Coverage | 90% of lines and branches | 99.8% and 98.5% | same netlist |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same netlist |
| Cells | | 76,883 (91,674 with synthesis buffers), 5,134 registers | same netlist |
| Power, workload | | 79.5 mW | 80.9 mW |
| Against release 1.0's layout | ports, pins, pin order, outline kept | 29,642 cells added, 30,116 removed, 66,205 moved, 119,785 nets rerouted | 29,763 added, 28,866 removed, 66,330 moved, 118,773 rerouted |

Die, core, pins, slew, DRC, LVS, antenna, equivalence and gate simulation
pass as for release 1.0. Closed in this round: release 1.1's layouts and
their sign-off, with design review S11 and S12. Open: design review S6 (the
slots' size against the plan, accepted). The setup and hold margins of
revision B's release 1.1 are 2 ps.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rfi_canceller.sv` is the top |
| `model/` | bit-accurate reference model, a package that the testbench imports |
| `tb/` | self-checking top-level testbench, sixteen tests in twelve runs, and a clock-gate model for netlist simulation |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings of both revisions and our hooks: outline, macros, pins, power grid, scan, revision B's west channel, clock tree, wire estimates, post-route ECO, reports |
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
It took 45 minutes on 3 threads beside two layout runs (at b9a7d01).
Other targets:

| Target | Does |
|---|---|
| `make signoff` | both revisions from synthesis to GDS, the post-route ECO, `signoff` on both, the views, then our own scripts and their damaged cases, with a summary of every step at the end; `SIGNOFF_ARGS=--record` records a layout's new figures in `runs/signoff.csv` |
| `make final REVISION=a` (or `b`) | one revision to GDS; B takes A's synthesized netlist |
| `make eco REVISION=a` | the post-route ECO on the routed layout, written as variant `a_eco` (or `b_eco`) with its GDS |
| `make views REVISION=a` | after `signoff`: LEF abstract, Liberty at the slow, typical and fast corners (one session each), GDS, netlist, sign-off's SPEF per corner and SDC per mode in `build/handoff/` |
| `make synth`, `make floorplan`, `make place` | the flow up to that stage |
| `make wire-rc REVISION=b` | on a routed revision: the layer capacitance fit against its extraction, which `flow/wire_rc.tcl` holds |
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

Earlier releases build from their own commits. Release 1.0: `make signoff`
at 06909b1 (run 018). Release 1.1: at 5800d3c, `make signoff` (release 1.0's
layouts, which release 1.1's `[frozen]` check compares with), then
`make rebuild-both NUM_CORES=6` and `make signoff-eco`, whose rules, patch
and mend stage lie in that commit's `eco/`. That recipe was not run as one
sequence from a clean checkout (run 021's record says how its layouts were
made).
