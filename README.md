# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-22 of the closing run closing-13), four partitions in a row under the strip](runs/pwb_top_route.png)

**The design is not signed off.** The partition `pwb_zone` passes sign-off
(SIGNOFF PASS). The top `pwb_top` read SIGNOFF FAIL in its last run: setup
passes in every mode at every corner, with the test-mode reset bypass to
`u_zone3/rst_core_n` at +0.156 ns against its 3.0 ns bound, but hold in
shift and capture at the slow corner misses by 0.026 ns on eight paths
from the `cfg_` ports into `u_regs`, and the mutants check stays open (25
of 30 caught against 26). Both stand in `signoff/pending`; the hold rows
were written after that run.

The figures below come from the closing run `closing-13`
(`runs/closing-13.rst`): the top run `top-route-22`, built with
`make handoff` from a clean checkout of commit `ee6c36e` from its scan
stage on, and the partition run `zone-route-15` of `closing-11`
(`runs/closing-11.rst`, commit `000020f`), whose database stands
unchanged, since every partition stage found its inputs unchanged, and
which was not signed off again; each with the sign-off command's figures
and the project's own checks and gate simulations. Against `closing-12`,
commit `a92244a` has the top's setup repair judge the nets that it changes
on the top's own wire estimate, commit `9acae2b` carries cells moved off
the partitions past the keep-out beside them, and commit `ee6c36e` keeps
the fast-corner hold repair off nets that are short of setup slack. The
commits after `ee6c36e` change only documents, run records (`runs/`),
`signoff/pending` and one comment of `flow/pwb_top/eco.tcl` (commit
`2f3006e`), except commit `0f5bc31`, which adds a capture-mode hold session
at the slow corner to the top's closing stage; that session has run only
once, outside the flow, and the figures below do not include it. Release 1.1 (commit `5ef8e48`, `doc/release.rst`) is the
last release and predates these changes.

The RTL was frozen at commit `a6b61d0` with the partition outline at
1,138.08 x 1,629.18 um and the top's die at 4,823.04 x 2,184.84 um. Later
RTL changes each answer a failing run or a reported fault (commits
`e416b5a`, `12c18d2`, `830141a`, `37b62ff`, `123ecde`, `15c67df` and
`3fd7dcc`). What remains open is listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the closing run `closing-13`, recorded in
`runs/closing-13.rst`: top run `top-route-22` at commit `ee6c36e` and
partition run `zone-route-15` of `closing-11` at commit `000020f`, with the
sign-off command's figures, and the project's own checks and gate
simulations on those runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Mutants caught, control logic | 14 of 20 | partition 18, top 18 | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.135 ns slow, hold +0.030 ns fast), with `mbist_start` timed as a top input | zone-route-15 |
| Top setup, extracted | met | +0.266 ns in func and mbist at the slow corner (`u_epochs.g_state[2].lookup_zero_q[3]`); +0.156 ns in shift and capture, on the test-mode reset bypass from `rst_core_n` to `u_zone3/rst_core_n` against its 3.0 ns bound | top-route-22 |
| Top reset recovery | met | +0.634 ns at the slow corner | top-route-22 |
| Top hold | met | **-0.026 ns in shift and capture at the slow corner (open)**, `cfg_awaddr[8]` to `u_regs.write_word[6]`, eight paths from the `cfg_` ports; +0.098 ns in func and mbist at the slow corner; +0.056 ns at the fast corner | top-route-22 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels; the top's repair stage, which counts the kit's limit of 8 on every driver, reads no net over it | zone-route-15, top-route-22 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 108 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 39.5% at the frozen outline | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-22 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing | clean | clean at both levels | zone-route-15, top-route-22 |
| Antennas | clean | clean at both levels | zone-route-15, top-route-22 |
| Supply taps | five a rail on TopMetal2, north and south edges | five a rail: four on the north edge, one on the south edge | top-route-22 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | partition 0.096% VDD, 0.131% VSS; top 0.580% VDD, 0.517% VSS, fed at the five taps alone | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.845% VDD, 0.810% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 42.1%, partition Metal1 rails 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup +0.124 ns in func and mbist, +1.272 ns in shift and capture, at the slow corner; hold +0.135 ns in func and mbist and +0.010 ns in shift and capture at the slow corner, +0.030 ns in every mode at the fast corner | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 4.609 ns at a `u_zone0` flop, every mode (2.104 ns at the fast corner) | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.609 ns at the slow corner, every mode; 0.340 ns (func and mbist) and 0.322 ns (shift and capture) at the fast corner | own flat clock check |
| Scan, reset and MBIST on the final netlists | chains shift, no unknown control output, 20 macros pass, a stuck bit found at its macro | pass: the full design's 16 chains of 1,864 to 1,868 flops, the top's own 16 of 437 to 441 and the partition's 4 of 1,427 shift; no control output unknown through reset; the 20 macros pass; a stuck read bit is reported at `u_zone2/u_odd_high` alone | `make gatesim` |
| Gate simulation from random starts | pass | pass at both levels | sign-off gatesim check |
| Power at the peak workload | | partition 42.7 mW, top 259.3 mW | both runs |
| Macros | 20 | 20 | both flows |

## What is closed and what is open

Closed:

- the specification with its floorplan, clocking, grid derivation and
  planned sizes, the interface and register documents with every finding of
  their independent review settled and each one's bench case written, the
  integration notes, the review table and the release notes (`doc/`);
- the message and pipeline models (`make model`) and the reference model
  (`model/`);
- the RTL of every unit at full size, with the fixes that failing runs or
  reported faults asked for after the freeze: a stray fabric B or R no
  longer frees a line or a read (review I5), W beats wait for their AW
  while the ports are closed (I18), the values that cross to `clk_cfg`
  agree in RTL, zero-delay gate simulation and hardware (R25), the drain's
  valid no longer holds its own clock gate through reset, the tracker
  registers the fabric B ID one-hot per port and line, the arbiter stage's
  output register loads without waiting for the partitions' `drn_valid`,
  and a refusal clears `MBIST_CTRL.run` once, so that a write of 1 taken
  after the clear starts a run;
- the self-checking testbench, whose twelve runs pass at both levels, with
  the power-up, crossing and interface review cases, the lost MBIST
  request after a refusal (`mbist_after_refusal`, which fails on the RTL
  before the fix), coverage and mutants in CI;
- one SDC per mode at each level, with early sign-off of both levels in CI;
  `mbist_start` is held in no mode and is timed at both levels at both
  corners (the partition's input at +0.20 ns setup and +0.36 ns hold, the
  top's paths to the four partition pins at +2.03 ns setup and +0.55 ns
  hold, on the extraction of `top-route-17`);
- the supply grid fed at five taps a rail, within the IR and current
  density limits at 1.25 times the peak workload's power (0.845% and
  0.810% summed over the levels, top Metal1 rails at 42.1% of their limit);
- the top's repair after routing times the test-mode reset bypass in every
  round from global routing on (`constraints/pwb_top/flow_test.sdc`); its
  setup rounds judge the nets that they change on the top's own wire
  estimate, fitted to a routed top by `scripts/fit_top_wire_rc.py`
  (`flow/pwb_top_wire_rc.tcl`, 1.181 ohm and 0.194 fF a um against the
  partition's 0.437 ohm and 0.161 fF), and every repair session lists the
  nets that it laid and that read over twice their estimate's resistance;
  cells moved off the partitions are carried past the keep-out beside
  them; the fast-corner hold sessions keep hold cells off nets with under
  0.75 ns of setup slack; the closing round thins repeater chains and
  splits long wires on the paths that still miss on the extraction
  (`flow/pwb_top/eco.tcl`, `keep_out.tcl`, `eco_thin.tcl`);
- nine closing runs that reached the sign-off command (`closing-1` to
  `closing-3`, `closing-6`, `closing-9` to `closing-13`); each up to
  `closing-11` rebuilt the partition exactly as signed off (SIGNOFF PASS;
  with `--release` in `closing-6` and `closing-10`), `closing-12` kept
  that database and rebuilt the top from its clock tree, and `closing-13`
  from its scan stage;
- at the top of `closing-13` (run `top-route-22`): setup in every mode at
  every corner (+0.266 ns in func and mbist and +0.156 ns in shift and
  capture at the slow corner), hold in func and mbist at every corner and
  in every mode at the typical and fast corners, recovery and removal,
  slew, capacitance, fanout, clock slew and port skew, antennas, DRC, LVS,
  routing, IR, power, the levels check, coverage and the gate simulations
  from random starts all pass, and the repair stage's closing extraction
  with the flow SDC reads no setup or hold miss (section 5 of
  `runs/closing-13.rst`);
- in the project's own checks on `top-route-22`: flat clock insertion and
  skew in every mode at both corners (4.609 ns and 0.609 ns at the slow
  corner), flat setup and hold in every mode at both corners, which time
  the test-mode reset path through each partition pin against the levels'
  shared 8.0 ns, IR summed over the levels, grid current density and the
  top floorplan (39.5% strip density with growth);
- on the final netlists, the scan flush of every chain (the `clk_cfg`
  divider is kept off the chains and reported on its own line), the
  four-state reset simulation, MBIST over AXI4-Lite with the guard cycles at
  the 20 macros and MBIST with one stuck read bit (`make gatesim`);
- `make handoff`, which writes the views of both levels with a manifest,
  SPEF once per extraction corner, and the result tables of the documents
  generated from a run (`make results-tables`); release 1.1 (commit
  `5ef8e48`, after release 1.0 at commit `32d85e2`) with its notes
  (`doc/release.rst`), and the integration notes' figures from
  `closing-13` (`doc/integration.rst`).

Open:

- top hold in shift and capture at the slow corner: -0.026 ns from
  `cfg_awaddr[8]` to `u_regs.write_word[6]`, eight paths from the `cfg_`
  ports into `u_regs` (`top-route-22`). In those modes the test clock mux
  clocks `u_regs` from the divider tap, and the flow repairs capture-mode
  hold only after the tree and after global routing. A capture-mode hold
  session after the closing round, run once outside the flow on a copy of
  the closing database, read +0.07 ns on the flow's extraction; commit
  `0f5bc31` adds it to the flow's closing stage, where it has not yet run,
  and no database with it was signed off (section 6 of
  `runs/closing-13.rst`). Two rows of `signoff/pending`;
- mutants: 25 of 30 at the top against 26 (`top-route-22`, with the same
  five survivors as in every run since `closing-3`); the survivors showed
  no difference at any port. This row of `signoff/pending` has stood
  through three attempts at better tests;
- with these three rows the top would read SIGNOFF OPEN; its sign-off of
  `top-route-22` read SIGNOFF FAIL, since the hold rows were written after
  it, and a release run would fail on them;
- the repair sessions still list nets that the router laid at over twice
  their estimate's resistance (4 of the 138 that the closing round laid,
  the worst 930 um at 2.41 kohm against 1.10 kohm); the next extraction
  times them, but no session lays them again, and the estimate is fitted
  once, to the layout of `top-route-19`;
- the margins that are thin: flat hold +0.010 ns in shift and capture at
  the slow corner, on the `u_regs` path that misses at the top, and
  +0.030 ns at the fast corner, and the flat skew at 0.609 ns against
  0.7 ns;
- eight buf_8 repeaters that the top's placement stage puts in the south
  margin serve nets whose other pins all lie north of the partitions (four
  remain in the final layout of `top-route-22`); they were left as they
  are;
- the partition's own placement stage still repairs hold on ideal clocks
  (325 hold buffers), as the top's did before commit `3797c36`; the
  partition is signed off and was left as it is.

Every miss of the sign-off command stands in `signoff/pending` with its
figure.

## Tools

The project needs these tools, all found on the build machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/pwb_top.toml`);
- OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`) and the IHP
  SG13G2 kit;
- Verilator 5, and Icarus Verilog for `make gatesim`;
- rumur, for `make model` only (`apt-get install -y rumur`), with gcc;
- Python 3.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the top's
function checks with coverage and mutants, the partition flow through
placement with its stops, the floorplan and scan target check, the bad
inputs of both checks, early sign-off of both levels, the bench with its
internal probes and the partition's bench where it stands.

| Target | What it does |
|---|---|
| `make bench` | `signoff run signoff/pwb_top.toml --only lock,design,bench` |
| `make model` | both Murphi models and the reference model self-test (outside CI) |
| `make zone-place` | partition synthesis, floorplan and placement |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make zone-cts`, `zone-grt`, `zone-route`, `zone-final`, `zone-views` | partition clock tree, routing, GDS and timing views |
| `make top-place` | top synthesis on the partition's views, floorplan and placement |
| `make top-scan`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-eco-close`, `top-final` | top chains, clock trunk, routing, the repair rounds on extracted parasitics and GDS with the partition inside |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and SDC per mode of both levels, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each, then `own-checks` and `gatesim` |
| `make early` | early sign-off of both levels |
| `make probes` | the bench with its internal crossing and clock probes |
| `make own-checks`, `make gatesim` | the project's checks beside sign-off, on the final build |

`build/` holds every result and is never committed.
