# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top, four partitions in a row under the strip](runs/pwb_top_route.png)

The design is **not signed off**. Both levels are routed to GDS, the top
with the partition's layout inside, and each has had one whole sign-off run.
The RTL is frozen at commit `a6b61d0`, with the partition outline at
1,138.08 x 1,629.18 um and the top's die at 4,823.04 x 2,184.84 um. The
misses that remain are listed below and in `signoff/pending`.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the runs named, which are recorded in `runs/` with the
commit they used; the bench figures come from `make ci` at commit `f6f701d`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 99.8% | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | top 24, partition 25 (open) | sign-off mutants check |
| Partition setup, slow corner, extracted | met | +0.009 ns | zone-route-3 |
| Partition hold, fast corner, extracted | met | -0.0012 ns on one scan input (open) | zone-route-3 |
| Top setup, slow corner, extracted | met | -1.42 ns, 432 endpoints (open) | top-route-2 |
| Top reset recovery, slow corner | met | -1.20 ns, 311 endpoints (open) | top-route-2 |
| Top hold, every mode and corner | met | met | top-route-2 |
| Flat timing of both levels | met | setup -1.42 ns (top paths), hold -0.001 ns fast (open) | own flat timing check |
| Slew, capacitance, fanout | Liberty and SDC limits | partition 20 pins, top 164 pins over (open) | both runs |
| Clock slew at the typical corner | at most 150 ps | partition 380 ps on 5 pins (open), top met | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um | 39.84 um | top floorplan step |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-2 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | zone-route-3, top-route-2 |
| DRC, LVS, routing | clean | partition clean; top LVS and routing clean, 32 off-grid TopMetal2 pin shapes (open) | both runs |
| Antennas | none | partition none; top one clock net at 233.7 (open) | both runs |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | 0.29%, 1.60% (open) | both runs |
| Clock insertion delay | at most 5.1 ns | 5.554 ns at partition sinks, top flops up to 5.07 ns (open) | own flat clock check, top-route-2 |
| Clock skew across the hierarchy | at most 0.7 ns | 2.737 ns with the early clk_cfg divider, 0.90 ns without it (open) | own flat clock check |
| IR drop at 1.25 x peak power | 2% per rail, both levels | 2.26% VDD, 2.29% VSS (open) | own IR check |
| Grid current density | under 70% of the LEF limits | partition 58.6%; top Metal1 rails 95.2% (open) | own current-density check |
| Scan, reset and MBIST on the final netlists | chains shift, no unknown control output, 20 macros pass | 16 chains of 1,862 to 1,865 flops shift; reset and MBIST pass | `make gatesim` |
| Cells, top's own logic | 30,000, with 1.5 times allowed | 38,622 logic cells (50,014 synthesized) | sign-off size |
| Macros | 20 | 20 | both flows |

## What is closed and what is open

Closed:

- the specification with its floorplan, clocking and design freeze, the
  interface, the register map, integration notes and the review table
  (`doc/`);
- the message and pipeline models (`make model`) and the reference model
  (`model/`);
- the RTL of every unit at full size, frozen at commit `a6b61d0`;
- the self-checking testbench, whose twelve runs pass at both levels, on the
  RTL and in the sign-off gate simulations of the partition, with coverage
  and mutants in CI;
- one SDC per mode at each level, with early sign-off of both levels in CI;
- the partition routed to GDS with its timing views written one corner a
  session (run `zone-route-3`): no router, DRC, LVS or antenna violation,
  setup met after extraction, and its scan chains flushed on the final
  netlist;
- the top built on the routed partition's views to a GDS with the four
  partitions inside (run `top-route-2`): no global-route overflow, no
  router violation, hold met in every mode and corner, crossings,
  equivalence with synthesis and the RTL, LVS, routing and clock checks
  passing;
- on the final netlists of both levels, the scan flush of all 16 chains, the
  four-state reset simulation and MBIST over AXI4-Lite with the guard cycles
  at the 20 macros (`make gatesim`);
- `make signoff`, which chains these stages, the sign-off command of each
  level and the project's own checks.

Open:

- top setup after extraction -1.42 ns on 432 endpoints and reset recovery
  -1.20 ns on 311, against -0.11 ns at global route: repair did not see the
  extracted loads of long nets (`runs/top-route-2.rst`);
- slew, capacitance and fanout after extraction at both levels (partition 20
  pins, top 164 pins), one antenna net at the top, and one partition scan
  input 1.2 ps short of hold at the fast corner; no post-route ECO exists
  yet;
- clock insertion up to 5.55 ns at partition sinks against 5.1 ns, and skew
  0.90 ns (2.74 ns with the early divider tap) against 0.7 ns; the trunk
  takes 2.8 ns to the last tap and the partition tree 1.8 to 2.4 ns;
- clock slew of 380 ps on five MBIST capture registers of the partition;
- static IR drop at the top 1.60% against its 1.12% share (2.26% summed at
  1.25 times the workload's power against 2%), and the strip's Metal1 rails
  at 95% of their current limit;
- the top's gate simulations fail from the second random start, cause not
  found yet, while the partition's pass from every start;
- the top layout keeps the LEF of an earlier partition route (the flow now
  rebuilds the placement when the views change), the strip's planned
  density is 40.1% against 40%, and repair left cells in two channels;
- 32 TopMetal2 supply pin shapes of the top lie off the 5 nm drawing grid
  (the only DRC finding; density was not checked);
- the top's 37 constant outputs and 31 unread inputs were not listed at its
  whole run; they are now listed with their reasons, and a run of the
  structure check alone passes;
- mutants: 24 of 30 at the top and 25 of 30 in the partition, against 26;
- `make signoff` has not yet run as one command from a clean checkout; the
  figures above come from its stages run one by one;
- review finding R25 stays open, and capture mode (R24) closes at the top
  but not yet in the partition, where the 1.2 ps hold miss is also a capture
  path.

Every miss stands in `signoff/pending` with its figure. Figures above come
from the sign-off runs of commits `aac990f` (partition) and `f6f701d` (top)
and from the project's own checks on those runs.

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
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per mode of both levels |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each, then `own-checks` and `gatesim` |
| `make early` | early sign-off of both levels |
| `make probes` | the bench with its internal crossing and clock probes |
| `make own-checks`, `make gatesim` | the project's checks beside sign-off, on the final build |

`build/` holds every result and is never committed.
