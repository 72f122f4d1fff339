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
120 MHz and the second closed at 125 MHz by a timing ECO on the routed base. A
third grade, 150 MHz (`fofb_150`), is closed by a timing ECO on the same
base.

![routed layout of release 1.2](doc/images/fofb_routed.png)

The picture is drawn by `make pictures` from the routed base's DEF and copied
here by `make update-pictures`. It is the release 1.2 build on the
3,980 x 1,137 um outline of 1.1. The clean checkout of b4504c1 drew it byte
for byte as the candidate build had. It shows the standard cells, the signal
wiring on Metal2 to Metal5, the nine memories by role and the signal pins,
without the Metal5 and TopMetal1 supply straps.

Release 1.2, commit b4504c1, is described below. Release 1.1 is commit 6226fbf and stays buildable from it. It recovers area and power from release 1.0
with the function, ports, pin positions, memories, constraints and targets
kept: 24.8 mW at 120 MHz against 53.7, 53,171 logic cells against 66,892, and
a 3,980 x 1,137 um outline against 4,109 x 1,174 um. From a clean checkout of
it, `make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record` rebuilt both levels
from the RTL to GDS, passed every own check with its failing case, and gave
SIGNOFF PASS in whole runs of the 120 MHz base (`signoff/fofb.toml`) and the
125 MHz ECO (`signoff/fofb_125.toml`). With the record of that run committed,
`make signoff SIGNOFF_ARGS=--release` on the same build passed every own check
again and both levels gave SIGNOFF PASS under the release bars. The ECO
touches no instance of the base, which already meets 8.0 ns. Release 1.0 (commit 84970f6,
section Release 1.0) stays buildable from its commit.

## Release 1.2

Release 1.2 is commit b4504c1. It adds the 150 MHz grade, `fofb_150`, as a
timing ECO on the routed 120 MHz base, and rebuilds the base's `clk_core` tree
from the floorplan: a repeated trunk along the middle of the band to the
centre, a binary tree of equal branches to 16 taps, gates hung at the level
that matches their own subtrees, and memory clocks from the quarter-point
branches. The RTL (freeze cec42ed), bench, model, ports, pin positions,
memories, outline and grid are those of 1.1. Repair targets are 6.667 ns at
every stage.

![clk_core tree of release 1.2](doc/images/clock_tree.png)

From a clean checkout of b4504c1, `make signoff NUM_THREADS=8
SIGNOFF_ARGS=--record` rebuilt the three levels from the RTL to GDS in one run
of 3 h 27 min, passed every own check with its failing case, and gave SIGNOFF
PASS in whole runs of the 120 MHz base (`signoff/fofb.toml`), the 125 MHz ECO
(`signoff/fofb_125.toml`) and the 150 MHz ECO (`signoff/fofb_150.toml`). The
rows that it recorded in `runs/signoff.csv` equal those of the candidate
build, a clean clone of 85d1ba3 with the same flow, to the last digit.
Sign-off under the release bars on the same build gave SIGNOFF PASS on all
three levels (run record Release 1.2, Clean checkout). Against release 1.1:

| figure | release 1.1 | release 1.2 |
|---|---|---|
| `clk_core` levels, port to deepest register | 30 | 15 |
| `clk_core` tree cells, gates and multiplexer included (aim 1,700) | 3,449 | 2,910 |
| `clk_core` clock wire | 434 mm | 420 mm |
| insertion over registers, slow (min, mean, max; aim 3.0 ns max), `make clock-report` on the flow's extraction | 3.69, 3.98, 4.39 ns | 1.78, 2.31, 2.51 ns |
| mean insertion, fast | 1.75 ns | 1.08 ns |
| spread over `clk_core` registers, slow (bound 0.8 ns) | 0.69 ns | 0.73 ns |
| 512-word read-capture slack at 6.667 ns on the base, flow timer (margin 0.02 ns) | -0.075 to +0.013 ns | +0.111 to +0.203 ns |
| power at 120 MHz, sign-off on the workload: total, clock tree (aims 24.8 and 6 mW) | 24.8, 9.2 mW | 23.4, 7.8 mW |
| power at 125 and 150 MHz | 25.9 mW, not built | 24.4 mW, 29.2 mW |
| setup in sign-off: 120 MHz base at 8.333 ns, 125 MHz at 8.0 ns, 150 MHz at 6.667 ns | +1.339, +1.006 ns, not built | +1.656, +1.323, +0.011 ns |
| hold, worst over modes and corners | +0.023 ns | +0.057 ns |
| IR drop at 120, 125, 150 MHz | 0.058%, 0.061% | 0.092%, 0.096%, 0.115% |
| instances changed by the 125 MHz and 150 MHz rounds (limit 4%) | 0, not built | 0, 1 of 71,029 |
| loop | 149 cycles | 149 cycles |

The Liberty check of all three grades passes (278 of 278 port checks within
10 ps), as do the memory-lead report, the gate enables at 6.667 ns (worst
+0.804 ns), the clock report's spread bounds in every mode and corner, and the
ECO size check of both rounds. The limits' die-area goal, the loop, hold, IR,
the memory leads and the insertion and spread bounds hold. Two aims are
missed:

- 1,700 tree cells (2,910): the cells below the gates (2,569) are about
  twice the fanout-8 floor for their sinks (1,218, `make tree-floor`), and
  the tree would have 1,559 cells with every gated subtree at that floor;
- 6 mW of tree power (7.8 mW).

## Targets

Figures are at the slow corner (1.08 V, 125 C) unless stated, from the run
named, recorded in `runs/runs.rst`. The release 1.2 figures come from the
clean-checkout run of b4504c1 (run record Release 1.2, Clean checkout).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup in `func`, 120 MHz base | 8.333 ns | WNS +1.656 ns in sign-off, extracted | release 1.2 |
| core clock, setup in `func`, 125 MHz ECO | 8.0 ns | WNS +1.323 ns in sign-off, extracted | release 1.2 |
| core clock, setup in `func`, 150 MHz ECO | 6.667 ns | WNS +0.011 ns in sign-off, extracted (`cfg_address[0]` to `control_rdata[0]`) | release 1.2 |
| instances touched by each ECO | 4% | 0 at 125 MHz; 1 of 71,029 at 150 MHz (a buffer resized and moved) | release 1.2 |
| paths other than memory read captures, placed | 6.667 ns | 0 endpoints over | release 1.2 commit, `make ci` placement |
| memory read captures at 6.667 ns on the base | margin 0.02 ns | +0.111 to +0.203 ns (512-word), +1.359 and +1.471 ns (history) | release 1.2, `make memory-leads` |
| hold, every mode and corner | no violation | worst +0.057 ns (`func`, `shift` and `capture`, fast corner), the same at all three levels | release 1.2 |
| loop, last beat accepted to last setpoint | 161 cycles | 149 cycles | bench `workload` |
| engine rate, vector cycles x lanes | 5,120 | 2,560 x 2 = 5,120 | bench `workload` |
| cells | planned logic cells by unit (specification, Planned size); the size check allows 1.5 times the specification's 62,000 | 53,162 logic cells, 9,325 of them flip-flops, at LANES = 2; size check passes | release 1.2, synthesis |
| utilization at RTL freeze, placed | 52% | 52.2% of the frozen core; 54.4% routed | release 1.2 |
| outline | 3.5:1; die area at most 4,526,000 um2 | 3,980 x 1,137 um (4,525,260 um2) | release 1.2 |
| static IR drop per rail | 3% | 0.092% at 23.4 mW (0.096% at 24.4 mW at 125 MHz, 0.115% at 29.2 mW at 150 MHz), fed at the chip's TopMetal2 strap crossings | release 1.2 |
| slew, capacitance, fanout | Liberty's and the constraints' | none over; worst clock slew in sign-off 108 ps | release 1.2 |
| `clk_core` and `clk_scan` spread over registers | 0.8 ns and 1.2 ns | 0.730 ns and 0.730 ns (`make clock-report`) | release 1.2 |
| DRC and LVS | clean | clean (kit's deck; macros as black boxes) | release 1.2 |
| TopMetal2 | nothing drawn | nothing drawn (`make check-tm2`) | release 1.2 |

## Release 1.1

Release 1.1 rebuilds the multipliers as single Booth trees (the lane
multiplier too, and the compensator's 37-bit adders as Brent-Kung trees), and
gates the clocks of every register group that holds its value for most of a
frame (143 gates). The bench and the model are locked, and the locked bench
passes on the new RTL. Each rebuilt arithmetic unit matches its 1.0 copy cycle
by cycle (`make compare-arithmetic`). The layout gets a reset tree of its own
in place of the placer's buffers, memory clocks no later than 3.8 ns on
estimated wires, a compact tree trim, and post-route delay cells for the test
modes' output hold. The run records Release 1.1, first route and Release 1.1
in `runs/` have the details, and `runs/release-1.1-before.txt` and
`runs/release-1.1-after.txt` the tables of both releases.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| power at 120 MHz, sign-off on the workload (aim 43 mW) | 53.7 mW | 24.8 mW |
| power at 125 MHz | 56.0 mW | 25.9 mW |
| logic cells, flat synthesis (aim 56,000) | 66,892 | 53,171 |
| flip-flops, clock gates | 9,299, 67 | 9,325, 143 |
| die (aim below 4,823,966 um2) | 4,109 x 1,174 um | 3,980 x 1,137 um, 4,525,260 um2 |
| utilization placed, routed | 51.7%, 54.2% | 52.2%, 54.9% |
| setup at 8.333 ns, sign-off | +0.987 ns | +1.339 ns |
| setup at 8.0 ns, sign-off | +0.654 ns | +1.006 ns |
| hold, worst | +0.024 ns | +0.023 ns |
| IR drop | 0.127% | 0.058% |
| loop | 149 cycles | 149 cycles |
| ECO instances changed | 0 | 0 |

Closed in it: the lock of the bench and model (`signoff lock` passes, open
items in `tb/pending`); the before tables of 1.0; the new RTL with its module
comparisons, bench, coverage and mutants; the recomputed outline with every
pin at its committed position (sign-off's rebuilt check on both levels);
memory clocks above every clock gate (`make check-memory-clocks`, with
failing cases); setup at every gate enable at 8.0 ns after the tree (`make
gate-enables`); the aims for power, cells and die area; both levels at SIGNOFF
PASS in whole runs of the clean-checkout release run and under the release
bars.

Still open:

- two memory clocks arrive a little later than at 1.0 in sign-off's
  extraction (projection memory 0 at 3.411 ns against 3.399, golden at 3.402
  against 3.379); all nine lie within 1.0's range of 3.35 to 3.47 ns or below
  it;
- mutants: 26 of 30 and 19 of 20 (bars 85% and 70%), with survivors 13, 14,
  23, 33 and 108 in `tb/pending`;
- the multipliers have no formal proof of equality with their 1.0 copies;
  they are compared cycle by cycle;
- no chip-level timing has read the views yet, and the SPEF in the views is
  one nominal extraction.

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
| pin order of each edge (north for the BPM aggregator, south for the corrector link block, east, west) | `make pin-orders`, `make update-pin-orders` | `doc/pin_order/*.txt` (committed) | equal to the release build of all three levels (sign-off rebuilt check) |
| 120 MHz views: GDS, LEF, Liberty at slow, typical and fast, netlist, SPEF, SDC of each mode | `make views` | `build/fofb/views` | signed off, read back (`make read-views`) and held against the layout (`make liberty-check`), release 1.2 |
| 125 MHz views, the same set | `make views-125` | `build/fofb_125/views` | signed off, read back and held against the layout, release 1.2 |
| 150 MHz views, the same set | `make views-150` | `build/fofb_150/views` | signed off, read back and held against the layout, release 1.2 |
| 125 MHz and 150 MHz views against the base's | `make compare-views-125`, `make compare-views-150` | | as the change lists say: at 125 MHz equal apart from dates, with `fofb_func.sdc` differing in the period and budgets; at 150 MHz one buffer, its nets' parasitics and the timing tables |
| ECO change lists | `make eco` | `build/fofb_125/eco_changes.txt`, `build/fofb_150/eco_changes.txt` | 0 and 1 of 71,029 instances against the 4% limit (`make check-eco-size-125`, `-150`), release 1.2 |
| signed-off databases | `make final`, `make eco` | `build/fofb/final.odb`, `build/fofb_125/final.odb`, `build/fofb_150/final.odb` | SIGNOFF PASS in whole runs and under the release bars, release 1.2 |

## RTL freeze

The RTL of release 1.1 is frozen at commit cec42ed, which adds the clock
gating to the rebuilt arithmetic of commit 512f287. Its outline, recomputed as
at 1.0 for 52% of the core placed at 3.5:1, is 3,980 x 1,137 um, filled 52.2%
on the placed database of the release route (`make check-floorplan`; 52.1% on
the first routes).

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
| `eco/` | the 125 MHz and 150 MHz ECO rounds on the routed base |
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
the three modes and the 6.667 ns target report; and `signoff run --early` on
each of the three levels (`fofb` at 8.333 ns, `fofb_125` at 8.0 ns and
`fofb_150` at 6.667 ns), all on the placed base. It fails when any of these
fails. On a clean clone of main, `.ci/run` took 12 minutes on 8 threads
alone, and 20 minutes with a flow run at 8 threads beside it; the three early
runs take 40 to 75 s each.

`make signoff` builds the 120 MHz base from the RTL to GDS and the 125 MHz
and 150 MHz ECO levels on its routed database, writes the pin orders and
hand-off views of all three, runs every own check (scan shift through all nine
chains, four-state simulation, floorplan and utilization on the placed and
routed databases, clock tree targets, memory clocks above every clock gate,
the memory read leads at 6.667 ns, setup at every gate's enable at 6.667 ns,
the arithmetic comparison, TopMetal2, feed points, the views read back and
compared between the levels, the Liberty check of each grade, the ECO rounds'
instance counts), each with its failing case, and the sign-off command on the
three levels, at most two at a time (`SIGNOFF_PARALLEL`), since three side by
side ran out of the machine's 47 GB. It fails if any own check fails or if any
level's verdict is not SIGNOFF PASS. `SIGNOFF_ARGS=--record` or
`SIGNOFF_ARGS=--release` is passed to every sign-off run; the command refuses
the two together. Sign-off compares the lock only where it finds one beside
the checkout; a clone elsewhere reports `lock` as not applicable. The
release 1.2 run on 8 threads took 3 h 27 min in all: 64 minutes of flow from
the RTL, 3 and 8 minutes for the two ECO rounds, and two waves of sign-off of
about 65 minutes each, most of it DRC (release 1.1, two levels: 2 h 20 min;
release 1.0: 2 h 26 min). Under the release bars, which leave out the kit's
extra DRC rules, a level's sign-off run takes 35 to 47 minutes at 4 jobs.
`make views`, `make views-125` and `make views-150` write the hand-off views
(GDS, LEF, Liberty at three corners, netlist, SPEF and the mode constraints)
into `build/fofb/views`, `build/fofb_125/views` and `build/fofb_150/views`.
Single stages are `make synth`, `floorplan`, `scan`, `pdn`, `place`, `tree`, `cts`,
`test-hold`, `groute`, `droute`, `postroute`, `final` and `eco`; `BUILD`
(default `build/fofb`), `NUM_THREADS` (4) and `LANES` (2) can be set on the
command line. Results repeat exactly only at one thread count; the recorded
runs use 8, and the closure route gave the same layout at 6.
