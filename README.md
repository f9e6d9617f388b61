# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-15 of the closing run closing-9, the same database as top-route-16 of closing-10), four partitions in a row under the strip](runs/pwb_top_route.png)

Release 1.1 is commit `5ef8e48`, built by the closing run `closing-10`
(`doc/release.rst`). **The design is not signed off.** The partition
`pwb_zone` passes sign-off (SIGNOFF PASS). The top `pwb_top` meets every
sign-off check but one: its mutants check reads 25 of 30 caught against
26, an open row of `signoff/pending`, so its best verdict is SIGNOFF OPEN,
and its release run (`--release`) ends in SIGNOFF FAIL on that check
alone.

The figures below come from the closing run `closing-10`
(`runs/closing-10.rst`): one uninterrupted `make signoff THREADS=4` from a
clean checkout of commit `5ef8e48` with an empty build folder and an empty
HOME, in 4 hours, not stopped or restarted. Its partition run is
`zone-route-14` and its top run `top-route-16`. Both final databases are the same bytes as those of the
closing run before it (`closing-9`, runs `zone-route-13` and
`top-route-15`), so the figures repeat that run's. The sign-off command
reads SIGNOFF PASS for the partition and `SIGNOFF OPEN pwb_top (not signed
off): 29 passed; open: mutants` for the top, and the project's own checks
and gate simulations pass on the same build. The commits after `5ef8e48`
change only documents and run records.

The RTL was frozen at commit `a6b61d0` with the partition outline at
1,138.08 x 1,629.18 um and the top's die at 4,823.04 x 2,184.84 um. Later
RTL changes each answer a failing run (commits `e416b5a`, `12c18d2`,
`830141a`, `37b62ff`, `123ecde` and `15c67df`). What remains open is
listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the closing run `closing-10`, recorded in
`runs/closing-10.rst`: partition run `zone-route-14` and top run
`top-route-16` with the sign-off command's figures, and the project's own
checks and gate simulations on those runs, all at commit `5ef8e48`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Mutants caught, control logic | 14 of 20 | partition 18, top 19 | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.135 ns slow, hold +0.030 ns fast) | zone-route-14 |
| Top setup, extracted | met | +0.188 ns in func and mbist at the slow corner; +0.002 ns in shift and capture, on the test-mode reset wire from `rst_core_n` to `u_zone3/rst_core_n` against its 3.0 ns bound | top-route-16 |
| Top reset recovery | met | +0.402 ns at the slow corner | top-route-16 |
| Top hold | met | +0.040 ns (shift and capture, slow corner), +0.054 ns at the fast corner | top-route-16 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels; the top's repair stage, which counts the kit's limit of 8 on every driver, reads one net of 10 loads driven by a partition pin (`u_zone3/ord_id[15]`), whose view sets no limit | zone-route-14, top-route-16 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 51 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 39.4% at the frozen outline | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-16 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing | clean | clean at both levels | zone-route-14, top-route-16 |
| Antennas | clean | clean at both levels | zone-route-14, top-route-16 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | partition 0.096% VDD, 0.131% VSS; top 0.386% VDD, 0.345% VSS | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.602% VDD, 0.595% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 30.4%, partition Metal1 rails 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup +0.135 ns in func and mbist, +1.055 ns in shift and capture, at the slow corner; hold +0.030 ns at the fast corner, every mode | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 4.509 ns at a `u_zone2` flop, every mode (2.083 ns at the fast corner) | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.551 ns at the slow corner, 0.339 ns at the fast corner, every mode | own flat clock check |
| Scan, reset and MBIST on the final netlists | chains shift, no unknown control output, 20 macros pass, a stuck bit found at its macro | pass: the full design's 16 chains of 1,864 to 1,867 flops, the top's own 16 of 437 to 440 and the partition's 4 of 1,427 shift; no control output unknown through reset; the 20 macros pass; a stuck read bit is reported at `u_zone2/u_odd_high` alone | `make gatesim` |
| Gate simulation from random starts | pass | pass at both levels | sign-off gatesim check |
| Power at the peak workload | | partition 42.7 mW, top 260.1 mW | both runs |
| Macros | 20 | 20 | both flows |

## What is closed and what is open

Closed:

- the specification with its floorplan, clocking, grid derivation and
  planned sizes, the interface and register documents with every finding of
  their independent review settled and each one's bench case written, the
  integration notes, the review table and the release notes (`doc/`);
- the message and pipeline models (`make model`) and the reference model
  (`model/`);
- the RTL of every unit at full size, with the fixes that failing runs asked
  for after the freeze: a stray fabric B or R no longer frees a line or a
  read (review I5), W beats wait for their AW while the ports are closed
  (I18), the values that cross to `clk_cfg` agree in RTL, zero-delay
  gate simulation and hardware (R25), the drain's valid no longer holds its
  own clock gate through reset, the tracker registers the fabric B ID
  one-hot per port and line, and the arbiter stage's output register loads
  without waiting for the partitions' `drn_valid`;
- the self-checking testbench, whose twelve runs pass at both levels, with
  the power-up, crossing and interface review cases, coverage and mutants
  in CI;
- one SDC per mode at each level, with early sign-off of both levels in CI;
- six `make signoff` runs from a clean checkout that reached the sign-off
  command (`closing-1` to `closing-3`, `closing-6`, `closing-9` and
  `closing-10`), each rebuilding the partition exactly as signed off
  (SIGNOFF PASS; with `--release` in `closing-6` and `closing-10`);
  `closing-10` ran uninterrupted at commit `5ef8e48` and rebuilt both
  final databases byte for byte as `closing-9` had them;
- at the top of `closing-10` (run `top-route-16`, SIGNOFF OPEN with the
  mutants row alone open, and SIGNOFF FAIL on the mutants alone with
  `--release`): setup in every mode and corner, hold, recovery and
  removal, slew, capacitance, fanout, clock slew and port skew, antennas,
  DRC, LVS, routing, IR, power, the levels check, coverage, the record
  figures and the gate simulations from random starts all pass; the top's
  repair stage ends with no setup, hold, slew, capacitance or antenna
  violation;
- in the project's own checks on `top-route-16`: flat clock insertion and
  skew in every mode at both corners (4.509 ns and 0.551 ns at the slow
  corner), flat setup and hold in every mode at both corners, IR summed
  over the levels at 1.25 times the workload's power (0.602% and 0.595%),
  grid current density and the top floorplan (39.4% strip density with
  growth);
- on the final netlists, the scan flush of every chain (the `clk_cfg`
  divider is kept off the chains and reported on its own line), the
  four-state reset simulation, MBIST over AXI4-Lite with the guard cycles at
  the 20 macros and MBIST with one stuck read bit (`make gatesim`);
- `make handoff`, which writes the views of both levels with a manifest,
  SPEF once per extraction corner, and the result tables of the documents
  generated from a run (`make results-tables`); release 1.1 (commit
  `5ef8e48`, after release 1.0 at commit `32d85e2`) with its notes
  (`doc/release.rst`) and the integration notes' figures from
  `closing-10` (`doc/integration.rst`).

Open:

- mutants: 25 of 30 at the top against 26 (`top-route-16`, as in every run
  since `closing-3`); the five survivors showed no difference at any port,
  and a mutants run on commit `15c67df` drew the same five. This is the
  one row of `signoff/pending`; it has stood through three attempts at
  better tests, and it keeps the top at SIGNOFF OPEN and its release run
  at SIGNOFF FAIL;
- the margins that are thin: top setup in shift and capture +0.002 ns on
  the test-mode reset wire to `u_zone3`, top hold +0.040 ns, flat hold
  +0.030 ns;
- the top's repair stage counts one net over the kit's fanout limit of 8
  (`u_zone3/ord_id[15]`, 10 loads), which repair leaves because the
  partition's view sets no fanout limit; sign-off's fanout check passes;
- the partition's own placement stage still repairs hold on ideal clocks
  (325 hold buffers in `zone-route-14`), as the top's did before commit
  `3797c36`; the partition is signed off and was left as it is.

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
| `make top-scan`, `top-cts`, `top-grt`, `top-route`, `top-final` | top chains, clock trunk, routing and GDS with the partition inside |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlist and SDC per mode of both levels, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each, then `own-checks` and `gatesim` |
| `make early` | early sign-off of both levels |
| `make probes` | the bench with its internal crossing and clock probes |
| `make own-checks`, `make gatesim` | the project's checks beside sign-off, on the final build |

`build/` holds every result and is never committed.
