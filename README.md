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

![routed layout of release 1.1, second route](doc/images/fofb_routed.png)

The picture is drawn by `make pictures` from the routed base's DEF and copied
here by `make update-pictures`. It is the second route of release 1.1 on its
3,980 x 1,137 um outline, which is not yet signed off. It shows the standard cells, the signal wiring
on Metal2 to Metal5, the nine memories by role and the signal pins, without
the Metal5 and TopMetal1 supply straps.

Release 1.1, in progress, recovers area and power with the function, ports,
pin positions, memories, constraints and targets of release 1.0 kept. Its RTL
is frozen at commit cec42ed and its outline is 3,980 x 1,137 um. Its first
routes meet the power, cell and area aims, but neither level is signed off
yet (section Release 1.1). The signed-off release is 1.0, and the targets
table below gives its figures. Release 1.0 is commit 84970f6, built on a
4,109 x 1,174 um outline: from a clean checkout of it,
`make signoff` rebuilt both levels from the RTL to GDS, passed every own
check with its failing case, and gave SIGNOFF PASS in whole runs of the
120 MHz base (`signoff/fofb.toml`) and the 125 MHz ECO
(`signoff/fofb_125.toml`). Both levels also give SIGNOFF PASS under the
release bars (`--release`) on another clean rebuild of the same commit. The ECO touches no instance of the base, which
already meets 8.0 ns.

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, from the run
named, recorded in `runs/runs.rst`. Release 1.0 rebuilt the closure route's
layout byte for byte, and its figures equal the closure route's.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup in `func`, 120 MHz base | 8.333 ns | WNS +0.987 ns in sign-off, extracted | release 1.0 |
| core clock, setup in `func`, 125 MHz ECO | 8.0 ns | WNS +0.654 ns in sign-off, extracted | release 1.0 |
| instances touched by the ECO | 4% | 0 of 86,245 | release 1.0 |
| paths other than memory read captures, placed | 7.0 ns | 0 endpoints over | freeze route, placement |
| hold, every mode and corner | no violation | worst +0.024 ns (`shift` and `capture`, fast corner), the same in the ECO | release 1.0 |
| loop, last beat accepted to last setpoint | 161 cycles | 149 cycles | bench `workload` |
| engine rate, vector cycles x lanes | 5,120 | 2,560 x 2 = 5,120 | bench `workload` |
| cells | planned 66,892 logic cells by unit (specification, Planned size); the size check allows 1.5 times the specification's 62,000 | 66,892 logic cells, 9,299 of them flip-flops, at LANES = 2; size check passes | freeze route, synthesis |
| utilization at RTL freeze, placed | 52% | 51.7% of the frozen core; 54.2% routed | freeze route, closure route |
| outline | 3.5:1 | 4,109 x 1,174 um | freeze route |
| static IR drop per rail | 3% | 0.127% at 53.7 mW, fed at the chip's TopMetal2 strap crossings | release 1.0 |
| slew, capacitance, fanout | Liberty's and the constraints' | none over; worst load 285.8 fF of 300 | release 1.0 |
| DRC and LVS | clean | clean (kit's deck; macros as black boxes) | release 1.0 |
| TopMetal2 | nothing drawn | nothing drawn (`make check-tm2`) | release 1.0 |

## Release 1.1

Release 1.1 rebuilds the multipliers as single Booth trees (the lane
multiplier too, and the compensator's 37-bit adders as Brent-Kung trees), and
gates the clocks of every register group that holds its value for most of a
frame (143 gates). The bench and the model are locked, and the locked bench
passes on the new RTL. Each rebuilt arithmetic unit matches its 1.0 copy cycle
by cycle (`make compare-arithmetic`). The run record Release 1.1, first route
in `runs/` has the details, and `runs/release-1.1-before.txt` and
`runs/release-1.1-after.txt` the tables of both releases.

| figure | release 1.0 | release 1.1, second route |
|---|---|---|
| power at 120 MHz, sign-off on the workload (aim 43 mW) | 53.7 mW | 24.8 mW |
| logic cells, flat synthesis (aim 56,000) | 66,892 | 53,171 |
| flip-flops, clock gates | 9,299, 67 | 9,325, 143 |
| die (aim below 4,823,966 um2) | 4,109 x 1,174 um | 3,980 x 1,137 um, 4,525,260 um2 |
| utilization placed, routed | 51.7%, 54.2% | 52.1%, 54.7% |
| setup at 8.333 ns, sign-off | +0.987 ns | +0.131 ns |
| setup at 8.0 ns, sign-off | +0.654 ns | -0.583 ns, recovery -0.800 ns |
| IR drop | 0.127% | 0.055% |
| loop | 149 cycles | 149 cycles |

Closed: the lock of the bench and model (`signoff lock` passes, open items in
`tb/pending`); the before tables of 1.0; the new RTL with its module
comparisons, bench, coverage and mutants; the recomputed outline with every
pin at its committed position; memory clocks above every clock gate
(`make check-memory-clocks`, with failing cases); setup at every gate enable
at 8.0 ns after the tree (`make gate-enables`); the tree trim that brings the
spread within 0.8 ns; the aims for power, cells and die area.

Still open, and why 1.1 is not signed off:

- the reset synchronizer reaches the flip-flops' resets and the gate enables'
  reset terms through a deep tree of the smallest buffers, which misses
  recovery (-0.80 ns) and a gate enable (-0.58 ns) at 8.0 ns in sign-off;
- `slow_data` misses output hold in shift and capture by up to 0.035 ns at the
  fast corner;
- one load of 308.5 fF against 300, and nine clock pins with 250 ps of slew
  against 150 at the typical corner;
- no whole sign-off run, release run or uninterrupted `make signoff` has been
  made on 1.1, so runs/signoff.csv still holds release 1.0's figures;
- mutants: 26 of 30 and 19 of 20 (bars 85% and 70%), with survivors 13, 14,
  23, 33 and 108 in `tb/pending`.

## Release 1.0

Release 1.0 is commit 84970f6, and its figures come from the clean-checkout
runs of that commit (run record Release 1.0 in `runs/`). Closed in it:

- both levels give SIGNOFF PASS in whole runs and under the release bars,
  with `signoff/pending` empty;
- the layout is the closure route's, rebuilt byte for byte from the RTL;
- the pin orders of all four edges are committed and compared with both
  levels' builds;
- the views of both levels are written, read back in a fresh session and
  equal between the levels, as the ECO's empty change list says.

Still open:

- four mutants survive (12, 30, 106 and 110), each with the argument why no
  port sees it in the run record Test mode and the surviving mutants; both
  mutant counts pass;
- no chip-level timing has read the views yet, and the SPEF in the views is
  one nominal extraction;
- the 125 MHz ECO touches nothing, so the ECO flow has not yet been exercised
  on a change in this block.

## Hand-off

Chip integration takes the block from this repository. The views are built,
not committed; the integration notes describe them.

| item | written by | where | state |
|---|---|---|---|
| pin order of each edge (north for the BPM aggregator, south for the corrector link block, east, west) | `make pin-orders`, `make update-pin-orders` | `doc/pin_order/*.txt` (committed) | equal to the release build of both levels (sign-off rebuilt check) |
| 120 MHz views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode | `make views` | `build/fofb/views` | signed off and read back (`make read-views`), release 1.0 |
| 125 MHz views, the same set | `make views-125` | `build/fofb_125/views` | signed off and read back, release 1.0 |
| 125 MHz views against the 120 MHz views | `make compare-views` | | equal apart from dates, as the empty change list says; `fofb_func.sdc` differs in the period and budgets |
| ECO change list | `make eco` | `build/fofb_125/eco_changes.txt` | 0 of 86,245 instances against the 4% limit (`make check-eco-size`), release 1.0 |
| signed-off databases | `make final`, `make eco` | `build/fofb/final.odb`, `build/fofb_125/final.odb` | SIGNOFF PASS under the release bars, release 1.0 |

## RTL freeze

The RTL of release 1.1 is frozen at commit cec42ed, which adds the clock
gating to the rebuilt arithmetic of commit 512f287. Its outline, recomputed as
at 1.0 for 52% of the core placed at 3.5:1, is 3,980 x 1,137 um, filled 52.1%
on the placed database (`make check-floorplan`).

The RTL of release 1.0 was frozen at commit fbb0dda, which keeps one
pin-register set for each memory. Any later RTL change needs a reason from a report, a review or a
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
and mutants; the four-state simulation and its failing case; the comparison of
the rebuilt multipliers and adder with their release 1.0 copies, cycle by
cycle, and its failing case on broken copies; the flow through
placement with the floorplan check and its three failing cases; the timing of
the three modes and the 7.0 ns target report; and `signoff run --early` on the
placed database. It takes about 12 minutes on 8 threads.

`make signoff` builds the 120 MHz base from the RTL to GDS and the 125 MHz
ECO on its routed database, writes the pin orders and hand-off views of both,
runs every own check (scan shift through all nine chains, four-state
simulation, floorplan and utilization on the placed and routed databases,
clock tree targets, memory clocks above every clock gate, setup at every
gate's enable at 8.0 ns, the arithmetic comparison, TopMetal2, feed points,
the views read back and compared between the levels, the ECO's instance
count), each with its failing case,
and the sign-off command on both levels side by side. It fails if any own
check fails or if either level's verdict is not SIGNOFF PASS.
`SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` is passed to both
sign-off runs; the command refuses the two together. From a clean checkout on
8 threads the base flow takes about 60 minutes and the ECO about 3, and the
two sign-off runs, with the own checks beside them, about 75
minutes, most of it DRC (release 1.0: 2 h 26 min in all). `make views` and `make views-125` write the hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF and the mode
constraints) into `build/fofb/views` and `build/fofb_125/views`.
Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`test-hold`, `groute`, `droute`, `postroute`, `final` and `eco`; `BUILD`
(default `build/fofb`), `NUM_THREADS` (4) and `LANES` (2) can be set on the
command line. Results repeat exactly only at one thread count; the recorded
runs use 8, and the closure route gave the same layout at 6.
