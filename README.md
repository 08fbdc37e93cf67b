# Quartzite-PUC

Quartzite-PUC is the histogram pile-up correction engine of a dToF lidar SoC.
It takes beats of eight raw 16-bit histogram bins on its west edge, corrects
each bin for the paralyzable dead time of the SPAD front end
(r = -ln(1 - h/N * exp(S)), with S the sum of the pixel's last d corrected
rates), and sends beats of eight 2.14 rates out on its east edge in the same
order and framing. Three lanes each interleave 16 pixels around a 16-stage
loop that holds S, and each lane keeps its window history in two
`fakeregfile_128x64` SRAMs. A gearbox hands the lanes three bins a cycle
out of beats of eight, and the output port sends every beat exactly 20
cycles after it arrived. The block is one flat level, `quartzite_puc`, on
ASAP7 at 1.0625 GHz (941 ps).

![routed block, run 013](runs/013-route.png)

The picture is the routed block of run 013: lanes left to right, the six
history SRAMs along the north edge, the input port in the west and the
output port in the east. `runs/013-placement.png` shows the same block
placed, each cell coloured by its unit.

## Targets and results

Every figure below comes from run 013, which finished run 012's
`make signoff` on a clean clone with the route stage's slew margin (commit
6201757): the stages from the route on were rebuilt, then `make
signoff-checks` ran the `signoff` command in both modes at every corner and
the project's own checks. The RTL is the one frozen at 623f7af.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +10.8 ps, routed, extracted | sign-off `slack` |
| hold at FF, both modes | no violation | hold slack +1.6 ps | sign-off `slack` |
| bin latency, port registers included | fixed, at most 20 cycles | 20 cycles for every beat of the workload | bench `test=workload` under sign-off |
| group throughput | 16,384 cycles | 16,384 cycles | bench `test=workload` |
| bit-exact against the reference model | every bin | every bin of 12 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| final netlist against the synthesized one | equal | proved | sign-off `equiv` |
| final netlist against the RTL | equal | 7,299 of 9,879 registers reported different, 242 registers unpaired (open) | sign-off `rtl` |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | positive, every loop and out stage | own stage slack script |
| size | about 50,000 cells, corrected to 97,000 at three lanes | 96,924 cells after synthesis | synthesis, `make size` |
| outline | 2:1 at 52% starting utilization | core 227.016 x 114.480 um at 52.06% | own utilization script |
| SLVT share | at most 28% of cells | 0.0% | own script |
| register fan-out | at most 32 inputs | at most 32 | own script |
| clock skew and insertion at SS (plan targets) | 30 ps, 300 ps | 53.5 ps, 314.8 ps (open) | own script |
| clock slew at TT | at most 60 ps | 36.5 ps | sign-off `clocks` |
| slew at every corner | at most 320 ps | 281 ps at worst (FF) | sign-off `electrical` |
| static IR drop per rail | within 2% | 0.57% on VSS, 0.60% on VDD | sign-off `ir` |
| power at the workload | recorded | 94.1 mW at TT | sign-off `power` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| lines and branches covered | at least 90% | 98.4% and 97.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |

The block is **not signed off**. Only a whole `signoff` run that ends in
SIGNOFF PASS signs it off. Run 013 ended in SIGNOFF FAIL with 26 checks
passed and one failed, `rtl`, whose two rows were then added to
`signoff/pending` (e73a664). A second whole `signoff` run on the same build
with that list gave SIGNOFF OPEN with 27 checks passed and `rtl` open. The
checks that fail are listed in `signoff/pending` with their figures and
causes, and the runs' records are in `runs/`. CI passed on a clean clone
of 455dc75 with an empty HOME (`ci: 10 passed, 0 failed`).

## Status

Closed:

- Specification at three lanes: the gearbox of three items a cycle out of
  beats of eight, the readout's rate rule, credit pacing with a catch-up
  rule, the output port's release at a due edge 20 cycles after the input
  beat, and an edge-by-edge latency ledger. The change was reviewed against
  the requirements, and each finding (T1 to T5) is in the design review
  table with its test. `model/pacing.py` models the credit loop and the
  gearbox cycle by cycle and checks the ledger's claims in CI.
- Size: three lanes, six SRAMs, 96,924 cells at synthesis. The planned size
  is corrected to 97,000 cells with its derivation (specification, section
  Size).
- RTL at three lanes, frozen at 623f7af: input gearbox, flow control,
  output packer with the due-time release, and the lanes as before.
- Top-level testbench changed from the specification: twelve runs, the
  workload with both figures, every readout phase, cut rows, random pauses
  on both links with the latency checked wherever the interface promises
  it, the review cases, reset in mid-traffic and the first beat after
  reset. Control and lane unit tests and the four-state run at three lanes.
- Layout at three lanes: six macros in three lane columns, a placement
  picture coloured by unit, a power grid designed from the drop map, and a
  clock tree built to local drivers (each clock gate cloned per group of
  its registers), which took clock slew at TT from 63.1 to 36.5 ps and
  skew at SS from 93.4 to 53.5 ps.
- `make signoff` from a clean checkout to GDS, hand-off views, the whole
  `signoff` verdict and the own checks (runs 012 and 013). CI installs what it uses
  and passes on a clean clone with an empty HOME.

Open:

- The RTL comparison of sign-off (`rtl`) cannot pair 110 registers of the
  RTL and 132 of the netlist, so it reports 7,299 register next states and
  12 SRAM enables as different. Among the unpaired ones are the due line's
  first five stages, which equal the input port's record of the last five
  sampled beats, and flow-unit registers that drive its outputs. `equiv`
  proves the final netlist equal to the synthesized one and `gatesim`
  passes every bench run on both netlists. The cure is in the RTL (no two
  registers equal), which needs a new RTL freeze and a whole new run.
- Clock skew and insertion at SS against the plan's own targets: 53.5 ps
  and 314.8 ps against 30 ps and 300 ps (93.4 ps and 377.5 ps in run 008).
  What is left is the spread in arrival at the local drivers' inputs and
  between drivers of few and many registers.
- Hold at FF holds by 1.6 ps at sign-off. The ECO repairs to 10 ps with the
  flow's own extraction, which read 5 ps more than sign-off.
- The lanes are not fenced: the placer has no soft region, so the output
  port's bypass queue sits beside the input port that loads it, and lane 1
  reaches under lane 0 in the south (`runs/013-placement.png`).
- Three mutants survive (29 of 30, 18 of 20 in control logic), and five
  branches are not reached; `tb/README.rst` says why for each.
- The fixed latency is promised for groups of whole bin rows. Around a row
  that a group cuts short, beats can leave one or two cycles late, and the
  block returns to the due edge within 256 cycles (interface, section
  Latency and throughput).


## Own checks

These cover what the `signoff` command does not measure. Each has been seen
to fail on a bad input. For the scripts of `scripts/checks.mk`, its target
`check-bad-inputs` does that in every `make signoff`. `make check-route`
fails on `tests/cases/route/drc_marker.rpt`, and the floorplan check fails
on the floorplan database given as the placed one (no chains). Those two
were run by hand and are not scripted. The model of the credit loop
(`model/pacing.py`) fails with `--due 19` and with `--without-overdue`.

| check | command | run 013 |
|---|---|---|
| per-stage setup slack at SS, every loop and out stage | `scripts/stage_slack.tcl` | pass |
| register fan-out, through buffers and inverters | `scripts/check_fanout.py` | pass, at most 32 |
| SLVT share | `scripts/check_vt.py` | pass, 0.0% |
| starting and final utilization | `scripts/check_utilization.py` | pass, 52.06% at the start |
| clock skew and insertion at SS and FF | `scripts/clock_report.tcl` | fail at SS, 53.5 ps skew and 314.8 ps insertion; FF passes |
| scan shift through all 8 chains, routed netlist | `tests/scan/run.sh` | pass, 9,696 flops over 1,468 shift cycles |
| four-state simulation, no control output unknown after reset | `tests/xprop/run.sh` | pass |
| router markers after the last detailed route | `make check-route` | pass, 0 markers |
| floorplan and scan targets on the placed block | `scripts/check_floorplan.py` | pass, 76 items |
| credit loop and gearbox, cycle by cycle | `model/pacing.py` | pass in CI |

The block is one flat level, so there is no flat timing across a hierarchy
to check.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3, with the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs make, git, Python, Icarus
and Verilator from Debian's packages where they are missing, and stops with
a plain message on a tool that no package gives.

## Use

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It checks the generated tables, runs the model of the credit loop, the lane
and control unit tests and the four-state simulation, runs `signoff` on
lock, design, bench, coverage and mutants, and runs the flow through
placement with its checks and the early sign-off. It ends with a line
`ci: N passed, N failed`.

Flow stages, each rerun when the content of its inputs changes:

    make synth        # Yosys, build/synth
    make size         # each unit synthesized alone, for the size table
    make floorplan    # outline, macros, pins, power grid, scan swap
    make place        # placement, cloning, chains, timing report
    make ci-flow      # the above with the floorplan check and the early sign-off
    make cts route eco final handoff   # clock tree to GDS and hand-off views
    make signoff      # everything from a clean build, then the signoff command and own checks
    make signoff-checks   # the signoff command and own checks on a build that is complete

`make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, its notes and the SRAM model |
| model/ | reference model, table generator and the cycle model of the credit loop |
| constraints/ | SDC of the functional and scan shift modes |
| flow/ | Yosys and OpenROAD stages |
| scripts/ | own checks beyond sign-off, CI script |
| signoff/ | sign-off configuration, the specification's limits and the pending list |
| tests/ | unit tests, generated test inputs in tests/cases |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table, run records and layout pictures |
