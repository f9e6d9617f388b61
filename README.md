# Tamega-PWB

Tamega-PWB is the posted-write combining bridge of an automotive zonal
gateway SoC, in IHP SG13G2 at 140 MHz. Four zone ports post ordered AXI4
writes, which the bridge acknowledges early and gathers into 64-byte lines
for one 128-bit AXI4 fabric master. Reads wait at a barrier until every
earlier write of their port and ID has completed on the fabric. The design
has two levels: the partition `pwb_zone`, hardened once and placed four times
with five SRAM macros each, and the top `pwb_top`.

![Routed top (run top-route-12 of the closing run closing-6), four partitions in a row under the strip](runs/pwb_top_route.png)

Release 1.0 is commit `32d85e2`, built by the closing run `closing-6`.
**The design is not signed off.** `closing-6` is one `make signoff` from a
clean checkout of commit `f617fe4` with an empty build folder; before the
top's repair stage began, its checkout was moved to `32d85e2`, which
changes that stage's script alone, and every view of the hand-off was built
at `32d85e2` (`runs/closing-6.rst`). In it the partition `pwb_zone` passes
sign-off (SIGNOFF PASS, run `zone-route-10`), also with `--release`. The
top `pwb_top` (run `top-route-12`) is routed to GDS with the partition's
layout inside, DRC and LVS clean, and fails sign-off on setup at the slow
corner by 0.321 ns on 21 endpoints in func and mbist (the MBIST fail
status registers), on the mutants (25 of 30), on the pending rows for hold
and fanout, which nothing failed any more and which are now removed, and on
one record figure of the previous closing run. The project's own flat
checks meet the clock insertion (4.685 ns against 5.1 ns) and miss the
skew (0.744 ns against 0.7 ns) and flat setup (-0.444 ns on the same MBIST
cone). The misses of the earlier closing runs in hold, fanout, the
test-mode reset wire and the clock insertion are closed. The RTL was frozen
at commit `a6b61d0` with the partition outline at 1,138.08 x 1,629.18 um
and the top's die at 4,823.04 x 2,184.84 um. Later RTL changes each answer
a failing run (commits `e416b5a`, `12c18d2`, `830141a`, `37b62ff` and
`123ecde`). The misses that remain are listed below and in
`signoff/pending`.

Main is past release 1.0 by changes that the misses of `closing-6` and
`closing-7` asked for: `top_mbist` registers the partitions' done flags
before they load the fail status (`STATUS.mbist_done` is set one edge
later, at b + 2,589), the partition's repair stage puts buffers ahead of
clock leaves that arrive far before the median once extracted, the top's
global routing after the tree holds back less of Metal4 and Metal5, the
top's placement window is sized at 45% of its area instead of 55% with a
keep-out over each partition's row of pins, and the top's placement now
repeats exactly from one checkout to the next. The closing run `closing-7`
(`runs/closing-7.rst`, commit `75ac998`) signed off the partition (SIGNOFF
PASS, run `zone-route-11`), whose own clock skew in sign-off fell from
0.594 to 0.471 ns, and its top's repair stage did not converge: the
router's markers gathered in the window's south band, which stood at 60%
to 90% of its area. The run `closing-8` (`runs/closing-8.rst`, commit
`0604155`) built the top again from synthesis on that same partition,
which it signed off again (run `zone-route-12`): its placement met the
global routing of the placement stage with no overflow (42 in
`closing-7`), and its repair stage's first routing started from 3,484
markers instead of 16,094. That top (run `top-route-14`) was in its repair
stage when these figures were written, so no top after release 1.0 is yet
signed off or timed flat.

## Targets and results

The table gives each target of the specification beside its measured value.
Figures come from the closing run `closing-6`, recorded in
`runs/closing-6.rst`: partition run `zone-route-10` and top run
`top-route-12` with the sign-off command's figures at commit `32d85e2`
(its release runs, whose figures the sign-off runs of `make signoff`
repeat), and the project's own checks and gate simulations on those runs
with the scripts of that commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fabric W beats, all ports posting full lines | 100 per 100 cycles | 100 | bench `throughput` |
| Early B latency after the last W beat | at most 6 cycles | 4 | bench `latency` |
| Line and branch coverage | 90% each | 100% and 100% at both levels | sign-off coverage check |
| Mutants caught, all modules | 26 of 30 | partition 27, top 25 (open) | sign-off mutants check |
| Mutants caught, control logic | 14 of 20 | partition 18, top 19 | sign-off mutants check |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, also with `--release` (setup +0.136 ns slow, hold +0.030 ns fast) | zone-route-10 |
| Top setup, slow corner, extracted | met | -0.321 ns on 21 endpoints in func and mbist, the MBIST fail capture from `u_zone3/mbist_done` (open); shift and capture +0.305 ns | top-route-12 |
| Top reset recovery | met | met | top-route-12 |
| Top hold | met | +0.052 ns at the fast corner | top-route-12 |
| Slew, capacitance, fanout | Liberty and SDC limits | met at both levels | zone-route-10, top-route-12 |
| Clock slew at the typical corner | at most 150 ps | 68 ps (partition), 76 ps (top) | both runs |
| Partition utilization at the floorplan | 53% +- 3% | 51.6% | CI floorplan check |
| Channels between partitions | at most 40 um, empty | 39.84 um, no cells | own floorplan check |
| Strip density with 20% growth | at most 40% | 39.4% at the frozen outline | own floorplan check |
| Top outline | about 2:1 | 4,823.04 x 2,184.84 um (2.21:1) | top-route-12 |
| Global-route overflow before detailed routing | 0 | 0 at both levels | both runs |
| DRC, LVS, routing | clean | clean at both levels | zone-route-10, top-route-12 |
| Antennas | clean | clean at both levels | zone-route-10, top-route-12 |
| Static IR drop at the workload's power | partition 0.48%, top 1.12% | 0.13%, 0.39% | both runs |
| IR drop at 1.25 x peak power, summed over the levels | 2% per rail | 0.604% VDD, 0.597% VSS | own IR check |
| Grid current density | under 70% of the LEF limits | top Metal1 rails 26.8%, partition Metal1 rails 21.7% at most | own current-density check |
| Flat timing of both levels | met | setup -0.444 ns on 23 endpoints in func and mbist, the MBIST fail capture (open); shift and capture +1.347 ns; hold met in every mode (+0.030 ns at the fast corner) | own flat timing check |
| Clock insertion delay | at most 5.1 ns | 4.685 ns at a `u_zone2` flop, every mode | own flat clock check |
| Clock skew across the hierarchy | at most 0.7 ns | 0.744 ns at the slow corner (open), from the partitions' MBIST capture registers to their tag registers; 0.443 ns at the fast corner | own flat clock check |
| Scan, reset and MBIST on the final netlists | chains shift, no unknown control output, 20 macros pass, a stuck bit found at its macro | pass: the top's 16 chains of 1,863 and 1,864 flops and the partition's 4 of 1,427 shift; no control output unknown through reset; the 20 macros pass; a stuck read bit is reported at `u_zone2/u_odd_high` alone | `make gatesim` |
| Gate simulation from random starts | pass | pass at both levels | sign-off gatesim check |
| Power at the peak workload | | partition 42.7 mW, top 261.3 mW | both runs |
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
- four `make signoff` runs from a clean checkout that reached the sign-off
  command (`closing-1` to `closing-3`, and `closing-6`), each rebuilding the
  partition exactly as signed off (SIGNOFF PASS; with `--release` in
  `closing-6`), and the partition of `closing-7` at commit `75ac998`
  (SIGNOFF PASS, run `zone-route-11`), which carries the new leaf padding
  and which `closing-8` signed off again with the same figures (run
  `zone-route-12`);
- at the top of `closing-6` (run `top-route-12`): hold, recovery, slew,
  capacitance, fanout, clock slew, antennas, DRC, LVS, routing, IR, power,
  the levels check, coverage and the gate simulations from random starts
  pass, and setup meets in shift and capture, where the test-mode reset
  wire to the partitions now meets its 3.0 ns bound;
- in the project's own checks on `top-route-12`: the flat clock insertion
  in every mode (4.685 ns), flat setup in shift and capture and flat hold in every mode, insertion and skew at the fast corner, IR summed over the levels at 1.25 times the workload's power (0.604% and 0.597%), grid current density (26.8% at most) and the top floorplan (39.4% strip density with growth);
- on the final netlists, the scan flush of every chain (the `clk_cfg`
  divider is kept off the chains and reported on its own line), the
  four-state reset simulation, MBIST over AXI4-Lite with the guard cycles at
  the 20 macros and MBIST with one stuck read bit (`make gatesim`);
- `make handoff`, which writes the views of both levels with a manifest,
  SPEF once per extraction corner, and the result tables of the documents
  generated from a run (`make results-tables`); release 1.0 (commit
  `32d85e2`) with its notes (`doc/release.rst`).

Open:

- the top of commit `0604155` (run `top-route-14` of `closing-8`): its
  repair stage after routing, GDS, views, sign-off, flat checks and gate
  simulations had not ended when these figures were written; before repair
  it read -0.69 ns on 93 endpoints (`u_read_issue.credits[11]`) with
  recovery met, and its first repair round's routing went from 3,484
  markers to 14 within the bound of 12 iterations, then to a marker pass
  that was still running when these figures were written. The top of `closing-7` (run
  `top-route-13`) was left in its repair stage, whose routing had not
  converged;
- top setup after extraction -0.321 ns on 21 endpoints in func and mbist
  (`top-route-12`): every bit of `u_mbist.fail`, whose load enable waited
  for the four partitions' `mbist_done`; the path left `u_zone3` 2.7 ns
  after its clock pin and crossed the strip to a `nand4_1` at 0.87 ns of
  transition and a chain of wire buffers. Commit `15c67df` registers the
  done flags first, and in `top-route-13` before repair no MBIST endpoint
  is among the worst; the top's worst setup there is -0.57 ns at
  `u_errors.error_id[6]`, which the repair stage takes on. The earlier setup misses, from `drn_valid`
  into the arbiter stages, which five approaches had not closed, are gone
  since the arbiter change;
- flat clock skew 0.744 ns against 0.7 ns at the slow corner, in func,
  shift and capture: 0.623 ns of it is the spread inside one partition,
  from its MBIST capture registers to its tag registers, and the partition
  pins arrive up to 0.12 ns apart; the trunk's branch buffers (commit
  `f617fe4`) closed the insertion (5.259 to 4.685 ns) and took the skew
  from 0.788 ns. On the partition's tree, the leaf padding of commit
  `71bbf41` took the partition's own spread from 0.601 to 0.472 ns
  (`zone-route-11`); the flat figure waits for `top-route-13`;
- flat setup -0.444 ns on 23 endpoints in func and mbist, the same MBIST
  fail cone timed across both levels;
- mutants: 25 of 30 at the top against 26; the five survivors showed no
  difference at any port, and a mutants run on commit `15c67df` drew the
  same five;
- the sign-off's record check of `closing-6` failed on one figure
  (excepted endpoints 28,324 against 28,316 recorded from `closing-3`);
  `runs/signoff.csv` now holds `closing-6`'s figures, and no sign-off run
  has read it yet;
- the release run of the top ends in SIGNOFF FAIL, as it must while rows
  stand open; besides the open rows above, it failed the hold and fanout
  rows of `signoff/pending`, which nothing failed any more and which are
  now removed, and the record figure above.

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
