# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-8 of the closing run closing-2), four partitions in a row under the strip](runs/pwb_top_route.png)

The design is **not signed off**. The closing run `closing-2` is one `make
signoff` from a clean checkout of commit `c22ae68` with an empty build
folder. It stopped in the top's repair stage with a segmentation fault in
`insert_buffer`, which commit `904c90c` fixes, and ran on at that commit on
the same build folder, every earlier stage reading its inputs as unchanged.
In it the partition `pwb_zone` passes sign-off (SIGNOFF PASS, run
`zone-route-8`). The top `pwb_top` (run `top-route-8`) is routed to GDS
with the partition's layout inside and fails setup at the slow corner by
0.388 ns on 40 endpoints, reset recovery by 0.032 ns on 8 endpoints, and
the antenna rule on one clock net; mutants stay at 25 of 30. The strip's
planned density, 41.3% with growth in that run against 40%, is met by the
RTL of commit `37b62ff` (39.4%, run `top-route-9`), whose top reached
detailed routing and then stopped in the repair stage on an assertion in the
timer, so that the present top has no sign-off run. The RTL was frozen at
commit `a6b61d0` with the partition outline at 1,138.08 x 1,629.18 um and the
top's die at 4,823.04 x 2,184.84 um. Later RTL changes each answer a failing
run (commits `e416b5a`, `12c18d2`, `830141a` and `37b62ff`). The misses that
remain are listed below and in `signoff/pending`. Release 1.0 is not
declared.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the runs named, which are recorded in `runs/` with the
commit they used: partition run `zone-route-8` and top run `top-route-8` of
the closing run `closing-2` (commit `904c90c`), the project's own checks and
gate simulations on that run with the scripts of that commit, and, for the
strip's density, run `top-route-9` (commit `553242f`), whose top has no
sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.136 ns slow, hold +0.030 ns fast) | zone-route-8 |
| Top setup, slow corner, extracted | met | -0.388 ns on 40 endpoints in func and mbist (open); shift and capture +0.435 ns | top-route-8 |
| Top reset recovery | met | -0.032 ns on 8 reset pins (open) | top-route-8 |
| Top hold | met | met (+0.042 ns) | top-route-8 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | zone-route-8, top-route-8 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 71 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 39.4% at the frozen outline; 41.3% in top-route-8 | own floorplan check, top-route-9 |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-8 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing | clean | clean at both levels | zone-route-8, top-route-8 |
| Antennas | clean | clean in the partition; one top clock net at 217 against 200 (open) | zone-route-8, top-route-8 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | 0.13%, 0.39% | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.604% VDD, 0.596% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 27.5%, partition 5.0% in vias at most | own current-density check |
| Flat timing of both levels | met | setup -0.514 ns on 58 endpoints in func and mbist (open); shift and capture +1.569 ns; hold met in every mode (+0.030 ns) | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 5.192 ns at a `u_zone3` flop (open) | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.695 ns in func, shift and capture | own flat clock check |
| Scan, reset and MBIST on the final netlists | chains shift, no unknown control output, 20 macros pass, a stuck bit found at its macro | pass | `make gatesim` |
| Gate simulation from random starts | pass | pass at both levels | sign-off gatesim check |
| Power at the peak workload | | partition 42.7 mW, top 262 mW | both runs |
| Macros | 20 | 20 | both flows |

## What is closed and what is open

Closed:

- the specification with its floorplan, clocking, grid derivation and
  planned sizes, the interface and register documents with every finding of
  their independent review settled and each one's bench case written, the
  integration notes and the review table (`doc/`);
- the message and pipeline models (`make model`) and the reference model
  (`model/`);
- the RTL of every unit at full size, with the fixes that failing runs asked
  for after the freeze: a stray fabric B or R no longer frees a line or a
  read (review I5), W beats wait for their AW while the ports are closed
  (I18), the values that cross to `clk_cfg` agree in RTL, zero-delay
  gate simulation and hardware (R25), the drain's valid no longer holds its
  own clock gate through reset, and the tracker registers the fabric B ID
  one-hot per port and line;
- the self-checking testbench, whose twelve runs pass at both levels, with
  the power-up, crossing and interface review cases, coverage and mutants
  in CI;
- one SDC per mode at each level, with early sign-off of both levels in CI;
- two `make signoff` runs from a clean checkout (`closing-1`, `closing-2`),
  each rebuilding the partition exactly as signed off (SIGNOFF PASS);
- the top on those views, repaired twice on its extraction (run
  `top-route-7`): recovery, hold, slew, capacitance, fanout, antennas, DRC,
  LVS, IR, the levels check and the gate simulations from random starts
  pass;
- in the project's own checks on `top-route-7`: flat clock insertion
  (5.089 ns) and skew (0.670 ns) in every mode, flat hold in every mode, IR
  summed over the levels at 1.25 times the workload's power (0.604% and
  0.596%) and grid current density (27.0% at most);
- on the final netlists, the scan flush of every chain (the `clk_cfg`
  divider is kept off the chains and reported on its own line), the
  four-state reset simulation, MBIST over AXI4-Lite with the guard cycles at
  the 20 macros and MBIST with one stuck read bit (`make gatesim`);
- `make handoff`, which writes the views of both levels with a manifest,
  SPEF once per extraction corner, and the result tables of the documents
  generated from a run (`make results-tables`).

Open:

- top setup after extraction -0.388 ns on 40 endpoints in func and mbist
  (`top-route-8`), flat -0.514 ns on 58; four approaches have not closed
  it (`top-route-3`, `-5`, `-7`, `-9`);
- top reset recovery -0.032 ns on 8 reset pins, one top antenna net
  (ratio 217 against 200) and the flat clock insertion 5.192 ns against
  5.1 ns, all new in `top-route-8` and met in `top-route-7`;
- the top of the present RTL and flow (`top-route-9`) stopped in the repair
  stage on an assertion in the timer's `repair_timing`, so it has no GDS
  and no sign-off run; its strip density (39.4%) meets the plan;
- mutants: 25 of 30 at the top against 26; the five survivors showed no
  difference at any port;
- the documents' result tables and the integration notes' clock table still
  give the figures of `top-route-7`; release 1.0 is not declared.

Every miss stands in `signoff/pending` with its figure.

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
