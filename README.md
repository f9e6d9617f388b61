# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-5), four partitions in a row under the strip](runs/pwb_top_route.png)

The design is **not signed off**. The partition `pwb_zone` passes sign-off
(SIGNOFF PASS, run `zone-route-6`). The top `pwb_top` is routed to GDS with
the partition's layout inside and has had a whole sign-off run, which fails
setup at the slow corner by 0.671 ns and leaves capacitance on five pins and
the mutants figure open. The RTL was frozen at commit `a6b61d0` with the
partition outline at 1,138.08 x 1,629.18 um and the top's die at 4,823.04 x
2,184.84 um. Later RTL changes each answer a failing run (commits
`e416b5a`, `12c18d2` and `830141a`). The misses that remain are listed below
and in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the runs named, which are recorded in `runs/` with the
commit they used: partition run `zone-route-6` (repair stage of `7588666`
on the routed database of `zone-route-5`, RTL `e416b5a`) and top run
`top-route-5` (flow `97e0f7e`, RTL `830141a`, on the views of
`zone-route-6`). Own checks and gate simulations ran on those two runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS (setup +0.136 ns slow, hold +0.030 ns fast) | zone-route-6 |
| Top setup, slow corner, extracted | met | -0.671 ns on 39 endpoints in func and mbist (open); shift and capture met | top-route-5 |
| Top reset recovery and hold | met | met (hold +0.031 ns) | top-route-5 |
| Slew, capacitance, fanout | Liberty and SDC limits | partition met; top 5 capacitance pins up to 321.8 fF against 300 fF (open) | both runs |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 58 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 41.3% at the frozen outline (open) | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-5 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing, antennas | clean | clean at both levels | both runs |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | 0.13%, 0.39% | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.604% VDD, 0.596% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 27.7%, partition 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup -0.671 ns in func and mbist (open); shift and capture +1.473 ns; hold +0.030 ns in func, output hold at cfg_wready -0.011 ns in shift and capture (open) | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 5.111 ns (open) | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.792 ns in func, 2.197 ns in shift and capture with the divider counted (open) | own flat clock check |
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
  one-hot per port and line, which removed its 2.5 ns buffer tree from the
  completion paths;
- the self-checking testbench, whose twelve runs pass at both levels, with
  the power-up, crossing and interface review cases, coverage and mutants
  in CI;
- one SDC per mode at each level, with early sign-off of both levels in CI;
- the partition, signed off: SIGNOFF PASS on run `zone-route-6`, after the
  repair stage read the extraction at sign-off's corner capacitance and
  buffered the four scan ports that the stitch had left bare;
- the top routed to GDS on those views (run `top-route-5`), with estimates
  and repair at sign-off's corner capacitance and the clock taps balanced
  again after extraction: recovery, hold, slew, the test-mode reset to the
  partitions, antennas, DRC, LVS, IR, the partition LEF check, the levels
  check and the gate simulations from random starts pass;
- in the project's own checks on those runs: IR summed over the levels at 1.25 times the workload's power (0.604% and 0.596%), grid current density (27.7% at most), flat setup in shift and capture and flat hold in func and mbist;
- on the final netlists, the scan flush of every chain (the `clk_cfg`
  divider is kept off the chains and reported on its own line), the
  four-state reset simulation, MBIST over AXI4-Lite with the guard cycles at
  the 20 macros and MBIST with one stuck read bit (`make gatesim`);
- `make handoff`, which writes the views of both levels with a manifest, and
  the result tables of the documents generated from a run
  (`make results-tables`).

Open:

- top setup after extraction -0.671 ns on 39 endpoints in func and mbist,
  from the barrier's head to the read issue unit's fabric AR registers,
  where an `a22oi_1` drives 170 fF;
- top capacitance on five arbiter stage outputs, up to 321.8 fF against
  300 fF, which the repair stage misses because it buffers on placement
  estimates of the routed nets;
- clock skew 0.792 ns against 0.7 ns in func, set by the partitions' own
  trees (4.319 to 5.111 ns flat), and insertion 5.111 ns against 5.1 ns
  after the repair stage padded the taps; in shift and capture the flat
  clock check counts the divider's clock pin and reads 2.197 ns;
- flat output hold at `cfg_wready` -0.011 ns in shift and capture at the
  fast corner, which the top's own sign-off run meets;
- the strip's planned density is 41.3% against 40% at the frozen outline;
- mutants: 25 of 30 at the top against 26. The five survivors showed no
  difference at any port in the bench's runs and in scratch runs aimed at
  them;
- `make signoff` has not yet run as one command from a clean checkout,
  since the figures above come from its stages run one by one;
- release 1.0 is not declared.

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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC per mode of both levels, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each, then `own-checks` and `gatesim` |
| `make early` | early sign-off of both levels |
| `make probes` | the bench with its internal crossing and clock probes |
| `make own-checks`, `make gatesim` | the project's checks beside sign-off, on the final build |

`build/` holds every result and is never committed.
