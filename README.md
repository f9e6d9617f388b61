# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-7), four partitions in a row under the strip](runs/pwb_top_route.png)

The design is **not signed off**. The partition `pwb_zone` passes sign-off
(SIGNOFF PASS) in the closing run `closing-1`, one `make signoff` from a
clean checkout of commit `b504d85` with an empty build folder. The top
`pwb_top` is routed to GDS with the partition's layout inside. Its best
database is run `top-route-7`, the repair stage of commit `76a8ebb` on the
closing run's routed top, which fails setup at the slow corner by 0.464 ns
on 15 endpoints and leaves the mutants figure and the strip's planned density
open. The RTL was frozen at commit `a6b61d0` with the partition outline at
1,138.08 x 1,629.18 um and the top's die at 4,823.04 x 2,184.84 um. Later
RTL changes each answer a failing run (commits `e416b5a`, `12c18d2` and
`830141a`). The misses that remain are listed below and in
`signoff/pending`. Release 1.0 is not declared.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the runs named, which are recorded in `runs/` with the
commit they used: partition run `zone-route-7` and top run `top-route-6` of
the closing run (commit `b504d85`), and top run `top-route-7` (repair stage
of commit `76a8ebb` on `top-route-6`, hand-off views of commit `6c7a097`).
Own checks and gate simulations ran on both top runs, with the scripts of
the commit named in each run's record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.136 ns slow, hold +0.030 ns fast) | zone-route-7 |
| Top setup, slow corner, extracted | met | -0.464 ns on 15 endpoints in func and mbist (open); shift and capture +0.370 ns | top-route-7 |
| Top reset recovery and hold | met | met (hold +0.044 ns fast) | top-route-7 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | zone-route-7, top-route-7 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 62 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 41.3% at the frozen outline (open) | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-7 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing, antennas | clean | clean at both levels | zone-route-7, top-route-7 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | 0.13%, 0.39% | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.604% VDD, 0.596% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 27.0%, partition 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup -0.464 ns in func and mbist (open); shift and capture +1.444 ns; hold met in every mode (+0.030 ns) | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 5.089 ns | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.670 ns in func, shift and capture | own flat clock check |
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
- one `make signoff` from a clean checkout (run `closing-1`), which rebuilt
  the partition exactly as signed off before (SIGNOFF PASS);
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

- top setup after extraction -0.464 ns on 15 endpoints in func and mbist,
  from `u_read_issue.credits` to `u_read_issue.busy` and into
  `u_barrier.head_id`, where small gates drive about 110 fF of wire each
  with over 1 ns of slew; three repair approaches have not closed it
  (`top-route-3`, `top-route-5`, `top-route-7`);
- the strip's planned density is 41.3% against 40% at the frozen outline;
- mutants: 25 of 30 at the top against 26. The five survivors showed no
  difference at any port in the bench's runs and in scratch runs aimed at
  them;
- the closing run `closing-1` itself fails at the top (setup -0.538 ns,
  hold -0.004 ns at `zone1_wdata[54]`, one antenna net, two capacitance
  pins), since its repair stage was that of commit `b504d85`. The best top,
  `top-route-7`, was built by make from that run's routed database, not by
  a second `make signoff` from an empty build folder;
- release 1.0 is not declared, since the strip density has not yet had
  three attempts.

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
