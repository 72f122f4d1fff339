# Luzon-FOFB

Luzon-FOFB is the fast orbit feedback processor of the storage-ring orbit
controller. It takes the x and y readings of the ring's 80 BPMs from a 64-bit
valid/ready stream, subtracts the golden orbit, and multiplies each difference
into one accumulator per fast corrector as it arrives. Once a frame is complete
it runs each corrector's PI term and second-order IIR section and sends 64
setpoints on a 32-bit stream to the corrector link block. Every 40 samples a
projection engine turns the window sums of the fast setpoints into 96 slow
corrector increments, sent on a 32-bit stream in their own clock domain.
Configuration packets share the ingress stream and read responses return on
the fast egress.

The block is one flat level, `fofb`, in IHP SG13G2, with nine single-port SRAMs
in a strip 3.5 times as long as tall. The first stepping is to be signed off at
120 MHz and the second closed at 125 MHz by a timing ECO on the routed base.

![routed layout on the trial outline](doc/images/fofb_routed.png)

**The design is not signed off.** The RTL, its reference model and testbench,
the constraints and the flow to GDS are complete, and a whole sign-off run has
been made on the routed trial outline. Hold in the test modes, a few hold and
electrical misses in the functional mode, the RTL freeze on the 52% outline and
the 125 MHz ECO are still open; `signoff/pending` lists each miss with its
figure.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, from the run
named, recorded in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup in `func` | 8.333 ns | WNS +0.857 ns in sign-off, extracted | second route |
| paths other than memory read captures, placed | 7.0 ns | 0 endpoints over | second route, placement |
| hold, every mode and corner | no violation | -0.052 ns in `func` (fast), -1.959 ns in `shift` and `capture` | second route |
| loop, last beat accepted to last setpoint | 161 cycles | 149 cycles | bench `workload` |
| engine rate, vector cycles x lanes | 5,120 | 2,560 x 2 = 5,120 | bench `workload` |
| cells | 62,000 (planned 31,000); synthesis may hold 1.5 times that | 65,673 logic cells at LANES = 2, size check passes | second route, synthesis |
| utilization at RTL freeze, placed | 52% | 69.9% on the trial outline; freeze not done | second route, placement |
| static IR drop per rail | 3% | 0.155% at 47.5 mW, fed over the block's TopMetal1 pins | second route |
| DRC and LVS | clean | clean (kit's deck; macros as black boxes) | second route |
| TopMetal2 | nothing drawn | nothing drawn (`make check-tm2`) | second route |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fofb`, one module per file |
| `model/`, `tb/` | transaction-level reference model and the self-checking testbench (seven runs) |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | specification, interface, design review, flow |
| `runs/` | the table of runs and their records |

## Building and testing

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, the IHP SG13G2 PDK under `$PDK_ROOT` and
the ihp-sg13g2 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off
is the installed `signoff` command, which the project needs and does not
contain. Only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the lock, the design description, the testbench, coverage
and mutants; the four-state simulation and its failing case; the flow through
placement with the floorplan check and its failing case; the timing of the
three modes and the 7.0 ns target report; and `signoff run --early` on the
placed database. It takes about 11 minutes on 8 threads.

`make signoff` builds the level from the RTL to GDS and runs the sign-off
command and every own check (scan shift through all nine chains, four-state
simulation, floorplan, clock skew and insertion, TopMetal2). It takes about
an hour and a half on 8 threads. Single stages are `make synth`, `floorplan`,
`scan`, `pdn`, `place`, `cts`, `groute`, `droute` and `final`; `BUILD`
(default `build/fofb`), `NUM_THREADS` (4) and `LANES` (2) can be set on the
command line.
