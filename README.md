# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-19 of the closing run closing-12), four partitions in a row under the strip](runs/pwb_top_route.png)

**The design is not signed off.** The partition `pwb_zone` passes sign-off
(SIGNOFF PASS). The top `pwb_top` reads SIGNOFF OPEN: its open rows in
`signoff/pending` are the mutants check (25 of 30 caught against 26) and
setup in shift and capture, where the test-mode reset bypass to
`u_zone3/rst_core_n` takes 3.009 ns against its 3.0 ns bound (-0.009 ns),
the best figure of three attempts.

The figures below come from the closing run `closing-12`
(`runs/closing-12.rst`): the top run `top-route-19`, built at commit
`435d48a` from its clock tree on, and the partition run `zone-route-15` of
`closing-11` (`runs/closing-11.rst`, commit `000020f`), whose database
stands unchanged, since every partition stage found its inputs unchanged,
and which was not signed off again; each with the sign-off command's
figures and the project's own checks and gate simulations. Against
`closing-11`, commit `7d51865` times the test-mode reset bypass in every
repair of the top from global routing on, and commit `435d48a` thins
repeater chains and splits long wires on the paths that the top's closing
repair round finds missing. The commits after
`435d48a` change only documents, run records (`runs/`) and
`signoff/pending`. Release 1.1 (commit `5ef8e48`, `doc/release.rst`) is the
last release and predates these changes.

The RTL was frozen at commit `a6b61d0` with the partition outline at
1,138.08 x 1,629.18 um and the top's die at 4,823.04 x 2,184.84 um. Later
RTL changes each answer a failing run or a reported fault (commits
`e416b5a`, `12c18d2`, `830141a`, `37b62ff`, `123ecde`, `15c67df` and
`3fd7dcc`). What remains open is listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the closing run `closing-12`, recorded in
`runs/closing-12.rst`: top run `top-route-19` at commit `435d48a` and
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
| Top setup, extracted | met | +0.131 ns in func and mbist at the slow corner (`u_errors.error_id[4]`); **-0.009 ns in shift and capture (open)**, on the test-mode reset bypass from `rst_core_n` to `u_zone3/rst_core_n` against its 3.0 ns bound | top-route-19 |
| Top reset recovery | met | +0.555 ns at the slow corner | top-route-19 |
| Top hold | met | +0.125 ns at the slow corner, +0.065 ns at the fast corner | top-route-19 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels; the top's repair stage, which counts the kit's limit of 8 on every driver, reads no net over it | zone-route-15, top-route-19 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 99 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 39.5% at the frozen outline | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-19 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing | clean | clean at both levels | zone-route-15, top-route-19 |
| Antennas | clean | clean at both levels | zone-route-15, top-route-19 |
| Supply taps | five a rail on TopMetal2, north and south edges | five a rail: four on the north edge, one on the south edge | top-route-19 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | partition 0.096% VDD, 0.131% VSS; top 0.580% VDD, 0.517% VSS, fed at the five taps alone | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.845% VDD, 0.810% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 42.6%, partition Metal1 rails 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup +0.131 ns in func and mbist, +1.157 ns in shift and capture, at the slow corner; hold +0.030 ns in func and mbist and +0.025 ns in shift and capture, at the fast corner | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 4.804 ns at a `u_zone3` flop, every mode (2.252 ns at the fast corner) | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.656 ns at the slow corner, every mode; 0.521 ns (func and mbist) and 0.450 ns (shift and capture) at the fast corner | own flat clock check |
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
  0.810% summed over the levels, top Metal1 rails at 42.6% of their limit);
- the top's repair after routing times the test-mode reset bypass in every
  round from global routing on (`constraints/pwb_top/flow_test.sdc`), and
  its closing round thins repeater chains and splits long wires on the
  paths that still miss on the extraction (`flow/pwb_top/eco_thin.tcl`);
- eight closing runs that reached the sign-off command (`closing-1` to
  `closing-3`, `closing-6`, `closing-9` to `closing-12`); each up to
  `closing-11` rebuilt the partition exactly as signed off (SIGNOFF PASS;
  with `--release` in `closing-6` and `closing-10`), and `closing-12` kept
  that database and rebuilt the top from its clock tree;
- at the top of `closing-12` (run `top-route-19`): setup in func and mbist
  at every corner (+0.131 ns at the slow corner) and in shift and capture
  at the typical and fast corners, hold, recovery and removal, slew,
  capacitance, fanout, clock slew and port skew, antennas, DRC, LVS,
  routing, IR, power, the levels check, coverage and the gate simulations
  from random starts all pass; the top's repair ends with two flow-SDC
  endpoints over, the reset path into `u_zone3` and a scan path that no
  functional mode times (section 3 of `runs/closing-12.rst`);
- in the project's own checks on `top-route-19`: flat clock insertion and
  skew in every mode at both corners (4.804 ns and 0.656 ns at the slow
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
  `closing-12` (`doc/integration.rst`).

Open:

- top setup in shift and capture: the test-mode reset bypass from the
  `rst_core_n` pin at the southwest corner to `u_zone3/rst_core_n`, about
  5.2 mm, takes 3.009 ns against the top's 3.0 ns share (-0.009 ns), the
  best figure of three attempts (`runs/closing-12.rst`): a repair session
  in the shift SDC on the routed database changed nothing (`closing-11`,
  -0.253 ns); timed in every repair round, the path got a rebuffer ahead
  of `u_zone3` whose 1.17 mm the router laid in 116 vias, six times the
  estimated resistance, which no later round could see (`top-route-18`,
  -0.32 ns); thinning the repeater chain gained 0.31 ns and splitting the
  long wire nothing, both halves again laid through vias (`top-route-19`).
  Two rows of `signoff/pending`;
- the cause behind it, left open: wires that the repair rounds lay again
  in the band north of the partitions come out with many layer changes
  and read far slower than the estimate that the rounds judge them on;
- mutants: 25 of 30 at the top against 26 (`top-route-19`, with the same
  five survivors as in every run since `closing-3`); the survivors showed
  no difference at any port. This row of `signoff/pending` has stood
  through three attempts at better tests;
- with these three rows the top reads SIGNOFF OPEN, and a release run
  would fail on them;
- the margins that are thin: flat hold +0.025 ns in shift and capture and
  +0.030 ns in func and mbist, and the flat skew at 0.656 ns against
  0.7 ns after the closing round padded the clock taps again;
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
