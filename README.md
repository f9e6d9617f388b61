# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Placed top, cells coloured by unit](runs/pwb_top_place.png)

The design is **not signed off**. Both levels are placed at full size on
their floorplans and within their placed timing targets. The partition has
been routed once with no router violation, and the top once on an earlier
placement; no level has a complete GDS or a whole sign-off run yet.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the runs named, which are recorded in `runs/` with the
commit they used; the bench figures come from `make ci` at commit `26b9f03`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 99.8% | sign-off coverage check |
| Partition setup, slow corner, placed | WNS no worse than -0.36 ns | +0.493 ns | zone-route-2 |
| Partition setup, slow corner, after the tree | met | -0.584 ns (open) | zone-route-2 |
| Top setup, slow corner, placed | WNS no worse than -0.36 ns | -0.03 ns, TNS -0.13 ns | top-place-3 |
| Partition utilization at the floorplan | 53% starting | 51.6% | zone-route-2 |
| Channels between partitions | at most 40 um | 39.84 um | top-place-3 |
| Top outline | about 2:1 | 4,823 x 2,174 um (2.22:1) | top-place-3 |
| Partition global-route overflow | 0 before detailed routing | 0 after the tree | zone-route-2 |
| Partition detailed route | no violation | 0 violations, 0 antenna | zone-route-2 |
| Top global-route overflow | 0 before detailed routing | 474 in the placement estimate | top-place-3 |
| Partition cells (estimate) | 16,000 | 17,054 at the first synthesis | Yosys, LINES = 32 |
| Top cells, own logic (estimate) | 15,000 | 30,752 | Yosys, partitions as black boxes |
| Clock insertion delay | at most 5.1 ns | not measured on the final design | |
| Clock skew across the hierarchy | at most 0.7 ns | not measured on the final design | |
| Static IR drop at 1.25 x peak power | 2% per rail (top 1.12%, partition 0.48% at the workload) | not measured | |
| Grid current density | under 70% of the LEF limits | not measured | |
| Macros | 20 | 20 | both flows |

## What is closed and what is open

Closed:

- the specification with its floorplan and clocking, the interface, the
  register map, integration notes and the review table (`doc/`), with the
  cases R19 to R25 of a second reading of the plan;
- the message and pipeline models (`make model`) and the reference model
  (`model/`);
- the RTL of every unit at full size, with `LINES` = 32, including the
  register reset sequenced on `clk_core` (R22);
- the self-checking testbench, whose twelve runs pass, with directed cases
  for R19 to R23, coverage in CI, and `make probes` for the checks that need
  to see inside the design;
- one SDC per mode at each level, now with the capture mode, and early
  sign-off of both levels;
- both levels placed within 5% of the period at the slow corner, with scan
  flops, the power grid of each level and the partition's four chains;
- the partition's macro column in the northeast corner, with no global-route
  overflow after the tree and a detailed route with no violation;
- the own checks beside sign-off (`make own-checks`, `make gatesim`), each
  shown failing on its bad input (`make own-check-cases`,
  `make gatesim-cases`).

Open:

- the partition misses setup by 0.58 ns after the tree on the enables of the
  drain buffer's clock gates; the RTL change for it has not yet been through
  the partition flow (`runs/zone-route-2.rst`);
- the top's first route (`runs/top-route-1.rst`), on an earlier placement and
  the placed partition views: setup -1.29 ns after extraction, hold -0.11 ns
  at the fast corner, 125 antenna nets, and the test-mode reset bound in
  shift and capture;
- no GDS of either level with the partition inside, no partition views from
  the routed partition, and no whole sign-off run of either level in any
  mode; the flat timing, insertion, skew, IR and current-density scripts
  have run only on stand-in data;
- the reset budget of the partition pins has no timed path at the top since
  the pins are driven from the top's synchronizer;
- zero-delay simulation samples `clk_core` values at `clk_cfg` edges one
  cycle earlier than timed hardware (R25);
- the top's own logic is about twice its estimate;
- the mutant check catches 23 of 30 in the all-modules draw against 26
  needed (`signoff/pending` gives each survivor's reason), and two survivors
  in the barrier and tracker still need a sharper test;
- RTL freeze is not declared.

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
| `make top-place` | partition views, top synthesis, floorplan and placement |
| `make top-scan`, `top-cts`, `top-route`, `top-final` | top chains, clock trunk, routing and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC per mode of both levels |
| `make early` | early sign-off of both levels |
| `make probes` | the bench with its internal crossing and clock probes |
| `make own-checks`, `make gatesim` | the project's checks beside sign-off, on the final build |

`build/` holds every result and is never committed.
