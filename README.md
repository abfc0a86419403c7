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

![Revision A routed, coloured by unit (runs 022 to 024)](runs/022-revision-a-units.png)

**Release 1.2 is signed off on both revisions.** Release 1.2 adds the
log-power floor of 32 LSB² (design review S7) and the symmetric 512-point
Hann window table (S22) to release 1.1's slots. In run 024, one `make
signoff` from a clean clone, every step passed (30 of 30): synthesis, both
layouts, the post-route ECO with its notch mend, `signoff` with SIGNOFF PASS
on `rfi_canceller_a` and `rfi_canceller_b`, the views and our own scripts.
`signoff run --release` on the same layouts then gave SIGNOFF PASS on both.
The notch mend filled the one Metal2 notch (M2.b) that the flow's detailed
routing leaves in revision B's slot 2, which had kept run 023's revision B
from passing.

Release 1.1 (run 021) passed `signoff run --release` on both revisions, on
layouts that were made in steps and not by one `make signoff` (run 021's
record says how). Release 1.0 (run 018) passed `signoff run --release` on
both revisions, on the layouts of one `make signoff` from a clean clone whose
only failure was revision A's `record` check, because a newly locked goal had
no recorded figure yet.

## Targets

Release 1.2, run 024: sign-off of the ECO's layouts (`a_eco`, `b_eco`) and
our own scripts. The layouts are run 023's, bit for bit, but for revision B's
one patch of the notch mend, and every figure below equals run 023's.

| Target | Requirement | Revision A | Revision B | Run |
|---|---|---|---|---|
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | +0.005 ns | +0.043 ns | 024, sign-off |
| Hold, all corners | >= 0 | +0.081 ns | +0.085 ns | 024, sign-off |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | pass | pass | 024, sign-off |
| Port register skew | within 0.5 ns of the mean | 0.144 ns | 0.126 ns | 024, sign-off |
| Clock-pin slew, typical | <= 150 ps | 76 ps | 96 ps | 024, sign-off |
| Static IR drop | 3% per rail | 0.085% | 0.106% | 024, sign-off, fed at TopMetal2 crossings every 200 um |
| DRC | clean | clean | clean | 024, sign-off |
| Routing | clean | clean | clean | 024, sign-off |
| LVS, antenna | clean | clean | clean | 024, sign-off |
| RTL against layout, equivalence, gate simulation | pass | pass | pass | 024, sign-off |
| Die | | 2,978.40 x 1,198.26 um | 2,712.96 x 1,198.26 um | 024, outline held since release 1.0 |
| Core | about 2.5:1 | 2,968.80 x 1,190.70 um (2.49:1) | 2,703.36 x 1,190.70 um | 024 |
| Starting utilization | 51% (A), 56% (B) | 51.01% | 56.02% | 024, own script |
| Final utilization | | 58.95% | 64.67% | 024, sign-off |
| West and south pins, east pin order and heights | B equal to A | | equal | 024, own scripts on both databases and LEF abstracts |
| Latency | constant, at most 3 + 2 x SLOTS | 9 cycles | 9 cycles | 024, bench on RTL and own script on the final netlists |
| Throughput | 2 cycles per sample, 8,192 per frame pair | 2.000, 8,192 | same netlist | bench `workload` |
| Cancellation | each slot cancels one carrier, 20 dB, and the specification's bounds on carriers with and without a slot | `lone_slot` 42.0 dB, `five_carriers` 39.7 dB, `held_slot` 36.0 dB, all within their bounds | same netlist | bench |
| One strong carrier in low noise | one slot, the others free; a second carrier cancelled from the seventh epoch, 20 dB | one slot; `log_floor` 45.8 dB | same netlist | bench; design review S7 |
| Coverage | 90% of lines and branches | 99.8% and 98.5% | same netlist | 024 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same netlist | 024 |
| Cells | 32,000 planned, 96,000 by sign-off's count | 76,938 (91,743 with synthesis buffers), 5,134 registers | same netlist | 024 |
| Power, workload | | 80.1 mW | 79.5 mW | 024, sign-off |

The two mutants that survive (the slot's capture enable inverted, and a
history bank's enable stuck at 1) are the kinds that run 010's record
describes: neither changes what the ports show. Open: design review S6
(the slots' size against the plan, accepted).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rfi_canceller.sv` is the top |
| `model/` | bit-accurate reference model, a package that the testbench imports |
| `tb/` | self-checking top-level testbench, sixteen tests in twelve runs, and a clock-gate model for netlist simulation |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS settings of both revisions and our hooks: outline, macros, pins, power grid, scan, revision B's west channel, clock tree, wire estimates, post-route ECO, notch mend, reports |
| `scripts/` | our own checks: floorplan and scan, scan shift, four-state, latency, utilization, pins, TopMetal2 spacing, revision B's abstract; feed points for IR; port timing of the views |
| `signoff/` | sign-off configurations, locked limits, feed points and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | damaged inputs on which our own checks must fail |
| `eco/release-1.1/` | release 1.1's ECO files, which run at 5800d3c (see Commands) |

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
It took 28 minutes on 8 threads beside one ECO run (at bb6acb4).
Other targets:

| Target | Does |
|---|---|
| `make signoff` | both revisions from synthesis to GDS, the post-route ECO with its notch mend, `signoff` on both, the views, then our own scripts and their damaged cases, with a summary of every step at the end; `SIGNOFF_ARGS=--record` records a layout's new figures in `runs/signoff.csv` |
| `make final REVISION=a` (or `b`) | one revision to GDS; B takes A's synthesized netlist |
| `make eco REVISION=a` | the post-route ECO on the routed layout, written as variant `a_eco` (or `b_eco`) with its GDS, then sign-off's DRC on it and the mend of any notch inside one net |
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
`make rebuild-both NUM_CORES=6` and `make signoff-eco`. Release 1.1's ECO
files are kept in `eco/release-1.1/` as they stand at 5800d3c: the RTL
patch, the make rules and revision settings of the ECO and the rebuild, the
functional ECO scripts, revision B's mend stage, and the sign-off
configurations `rfi_canceller_a_r11` and `rfi_canceller_b_r11`. At 5800d3c
they lie under the same names in `eco/`, `flow/` and `signoff/`, and they run
only in a checkout of that commit. No make target, CI step or sign-off run
reads `eco/release-1.1/`.
