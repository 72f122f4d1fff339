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

![routed layout on the frozen outline](doc/images/fofb_routed.png)

The picture is drawn by `make pictures` from the routed base's DEF and copied
here by `make update-pictures`. It shows the standard cells, the signal wiring
on Metal2 to Metal5, the nine memories by role and the signal pins, without
the Metal5 and TopMetal1 supply straps.

The RTL is frozen, and the block is built on the frozen 4,109 x 1,174 um
outline. The 120 MHz base gives SIGNOFF PASS (`signoff/fofb.toml`, closure
route, also from a clean checkout), and the 125 MHz ECO gives SIGNOFF PASS
(`signoff/fofb_125.toml`, 125 MHz ECO). The ECO touches no instance of the
base, which already meets 8.0 ns.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, from the run
named, recorded in `runs/runs.rst`.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup in `func`, 120 MHz base | 8.333 ns | WNS +0.987 ns in sign-off, extracted | closure route |
| core clock, setup in `func`, 125 MHz ECO | 8.0 ns | WNS +0.654 ns in sign-off, extracted | 125 MHz ECO |
| instances touched by the ECO | 4% | 0 of 86,245 | 125 MHz ECO |
| paths other than memory read captures, placed | 7.0 ns | 0 endpoints over | freeze route, placement |
| hold, every mode and corner | no violation | worst +0.024 ns (`shift` and `capture`, fast corner), the same in the ECO | closure route |
| loop, last beat accepted to last setpoint | 161 cycles | 149 cycles | bench `workload` |
| engine rate, vector cycles x lanes | 5,120 | 2,560 x 2 = 5,120 | bench `workload` |
| cells | planned 66,892 logic cells by unit (specification, Planned size); the size check allows 1.5 times the specification's 62,000 | 66,892 logic cells, 9,299 of them flip-flops, at LANES = 2; size check passes | freeze route, synthesis |
| utilization at RTL freeze, placed | 52% | 51.7% of the frozen core; 54.2% routed | freeze route, closure route |
| outline | 3.5:1 | 4,109 x 1,174 um | freeze route |
| static IR drop per rail | 3% | 0.127% at 53.7 mW, fed at the chip's TopMetal2 strap crossings | closure route |
| slew, capacitance, fanout | Liberty's and the constraints' | none over; worst load 285.8 fF of 300 | closure route |
| DRC and LVS | clean | clean (kit's deck; macros as black boxes) | closure route |
| TopMetal2 | nothing drawn | nothing drawn (`make check-tm2`) | closure route |

## RTL freeze

The RTL is frozen at commit fbb0dda, which keeps one pin-register set for each
memory. Any later RTL change needs a reason from a report, a review or a
failing test. The outline recomputed at the freeze is 4,109 x 1,174 um (core
4,068.48 x 1,130.22 um); cells and macros fill 51.7% of the core on the placed
database and 54.2% on the routed one (freeze route).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `fofb`, one module per file |
| `model/`, `tb/` | transaction-level reference model and the self-checking testbench (eight runs, one in test mode) |
| `constraints/` | `func.sdc`, `shift.sdc`, `capture.sdc` |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage |
| `eco/` | the 125 MHz ECO round on the routed base |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | specification, interface, integration notes, design review, flow |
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
placement with the floorplan check and its three failing cases; the timing of
the three modes and the 7.0 ns target report; and `signoff run --early` on the
placed database. It takes about 12 minutes on 8 threads.

`make signoff` builds the 120 MHz base from the RTL to GDS and the 125 MHz
ECO on its routed database, writes the hand-off views of both, runs every own
check (scan shift through all nine chains, four-state simulation, floorplan
and utilization on the placed and routed databases, clock tree targets,
TopMetal2, feed points, the ECO's instance count), each with its failing case,
and then the sign-off command on both levels, and fails if any of them fails.
From a clean checkout on 8 threads the base flow takes about 60 minutes and
the ECO about 3; the base's sign-off run takes about 85 minutes, nearly all
of it DRC, with the own checks beside it. `make views` and `make views-125`
write the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF
and the mode constraints) into `build/fofb/views` and `build/fofb_125/views`.
Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`test-hold`, `groute`, `droute`, `postroute`, `final` and `eco`; `BUILD`
(default `build/fofb`), `NUM_THREADS` (4) and `LANES` (2) can be set on the
command line. Results repeat exactly only at one thread count; the recorded
runs use 8, and the closure route gave the same layout at 6.
