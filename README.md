# Quartzite-PUC

Quartzite-PUC is the histogram pile-up correction engine of a dToF lidar SoC.
It takes beats of eight raw 16-bit histogram bins on its west edge, corrects
each bin for the paralyzable dead time of the SPAD front end
(r = -ln(1 - h/N * exp(S)), with S the sum of the pixel's last d corrected
rates), and sends beats of eight 2.14 rates out on its east edge in the same
order and framing. Four lanes each interleave 16 pixels around a 16-stage
loop that holds S, and each lane keeps its window history in two
`fakeregfile_128x64` SRAMs. The block is one flat level, `quartzite_puc`, on
ASAP7 at 1.0625 GHz (941 ps).

![routed block, run 008](runs/008-route.png)

The picture is the routed block of run 008: lanes left to right, the eight
history SRAMs along the north edge, the input port in the west and the
output port in the east.

## Targets and results

Every figure below comes from run 008, which is `make signoff` on a clean
clone of commit c48a05b: the whole flow from synthesis to GDS and hand-off
views, then the `signoff` command in both modes at every corner and the
project's own checks. The clone was fast-forwarded to 4c6d4b1 before its
sign-off step; that commit changes only the pending list and the run
records.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +37.3 ps, routed, extracted | sign-off `slack` |
| hold at FF, both modes | no violation | hold slack +2.9 ps | sign-off `slack` |
| bin latency, port registers included | fixed, at most 20 cycles | 17 cycles | bench `test=workload` under sign-off |
| group throughput | 16,384 cycles | 16,384 cycles | bench `test=workload` |
| bit-exact against the reference model | every bin | every bin of 11 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| final netlist against the RTL | equal | proved, every register and macro input | sign-off `rtl`, `equiv` |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | positive, least loop0 +37.3 ps | own stage slack script |
| size | about 50,000 cells | 118,972 cells after synthesis (open) | synthesis |
| outline | 2:1 at 52% starting utilization | core 250.8 x 127.4 um at 52.1% | own utilization script |
| SLVT share | at most 28% of cells | 0.0% | own script |
| register fan-out | at most 32 inputs | at most 32 | own script |
| clock skew and insertion at SS (plan targets) | 30 ps, 300 ps | 93.4 ps, 377.5 ps (open) | own script |
| clock slew at TT | at most 60 ps | 63.1 ps at one of 11,132 pins (open) | sign-off `clocks` |
| static IR drop per rail | within 2% | 2.27% on VSS, 2.19% on VDD (open) | sign-off `ir` |
| power at the workload | recorded | 122.2 mW at TT | sign-off `power` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| lines and branches covered | at least 90% | 98.5% and 97.9% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |

The block is **not signed off**. Only a whole `signoff` run that ends in
SIGNOFF PASS signs it off. Run 008 ended in SIGNOFF FAIL on `ir` and
`clocks`, whose rows were then added to `signoff/pending`. A second whole
`signoff` run on the same build, with that list (commit 6d6f830), gave
SIGNOFF OPEN with 27 checks passed and those two open. The checks that
still fail are listed there with their figures and causes.

## Status

Closed:

- Specification, interface, integration notes and the design review table
  with the test or run for each finding.
- Bit-exact Python model and the table generator that writes the RTL's
  coefficient package.
- RTL of every unit at full size, four lanes and eight SRAMs, with the lane
  arithmetic in carry-save form so that the 16-stage loop meets 941 ps.
- Top-level testbench from the specification, eleven runs, passing under
  the `signoff` command with both figures; lane and control unit tests; a
  four-state Icarus run.
- Own flow under `make` from synthesis to GDS and hand-off views, with scan
  chains, cloning, clock tree, repair, routing, an ECO stage, fill and
  extraction. `make signoff` rebuilds all of it from a clean checkout and
  runs the command and the own checks (run 008).
- Sign-off passes 26 checks, among them timing in both modes at every
  corner, electrical rules, the RTL and netlist comparisons, DRC and LVS.

Open:

- Static drop of 2.27% on VSS and 2.19% on VDD against 2%, at lane 1's
  first SRAM. Run 007, with the same grid, had 2.07% at a clock buffer, so
  the grid has little margin anywhere. Core M5 straps at 2.7 um pitch took
  the worst VSS drop of a placement-stage analysis from 4.54% to 2.52%; that
  grid has not been run through the flow.
- Clock slew of 63.1 ps at TT on one register clock pin, against 60 ps. The
  buffer that the flow adds for such a pin sits beside the tree buffer and
  still drives the long wire to the far register.
- Clock skew and insertion against the plan's own targets of 30 ps and
  300 ps. The tree builder balances the 26 gated branches only coarsely
  against the free tree.
- Size. The arithmetic of the specification needs about 25,000 cells a lane,
  so the block is 2.4 times the planned 50,000 cells and the core is larger
  than the plan's 192 x 96 um. Three lanes would come nearer to the plan
  (about 93,000 cells) but need the three-lane gearbox, which is not built.
- One mutant survives (29 of 30). It changes M_e only where the rate
  saturates anyway, which was shown by enumeration, not by a proof.

## Own checks

These cover what the `signoff` command does not measure. Each has been seen
to fail on a bad input. For the scripts of `scripts/checks.mk`, its target
`check-bad-inputs` does that in every `make signoff`. `make check-route`
fails on `tests/cases/route/drc_marker.rpt`, and the floorplan check fails
on the floorplan database given as the placed one (no chains). Those two
were run by hand and are not scripted.

| check | command | run 008 |
|---|---|---|
| per-stage setup slack at SS, every loop and out stage | `scripts/stage_slack.tcl` | pass, least loop0 +37.3 ps |
| register fan-out, through buffers and inverters | `scripts/check_fanout.py` | pass, at most 32 |
| SLVT share | `scripts/check_vt.py` | pass, 0.0% |
| starting and final utilization | `scripts/check_utilization.py` | pass, 52.10% at the start, 55.89% final |
| clock skew and insertion at SS and FF | `scripts/clock_report.tcl` | fail at SS, 93.4 ps skew and 377.5 ps insertion; FF passes (58.9 ps, 225.5 ps) |
| scan shift through all 8 chains, routed netlist | `tests/scan/run.sh` | pass, 11,130 flops over 1,648 shift cycles |
| four-state simulation, no control output unknown after reset | `tests/xprop/run.sh` | pass |
| router markers after the last detailed route | `make check-route` | pass, 0 markers |
| floorplan and scan targets on the placed block | `scripts/check_floorplan.py` | pass, 87 items |

The block is one flat level, so there is no flat timing across a hierarchy
to check.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3, with the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It checks the generated tables, runs the lane and control unit tests and the
four-state simulation, runs `signoff` on lock, design, bench, coverage and
mutants, and runs the flow through placement with its checks and the early
sign-off. It ends with a line `ci: N passed, N failed`.

Flow stages, each rerun when the content of its inputs changes:

    make synth        # Yosys, build/synth
    make floorplan    # outline, macros, pins, power grid, scan swap
    make place        # placement, cloning, chains, timing report
    make ci-flow      # the above with the floorplan check and the early sign-off
    make cts route eco final handoff   # clock tree to GDS and hand-off views
    make signoff      # everything from a clean build, then the signoff command and own checks

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`. On 8
threads the whole target took 2 hours 22 minutes in run 008.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench and the SRAM model |
| model/ | reference model and table generator |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | Yosys and OpenROAD stages |
| scripts/ | own checks beyond sign-off, CI script |
| signoff/ | sign-off configuration and the specification's limits |
| tests/ | unit tests, generated test inputs in tests/cases |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
