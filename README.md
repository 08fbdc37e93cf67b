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

![routed block, run 015](runs/015-route.png)

The picture is the routed block of run 015: lanes left to right, the six
history SRAMs along the north edge, the input port in the west and the
output port in the east. `runs/015-placement.png` shows the same block
placed, each cell coloured by its unit.

## Release 1.0

Release 1.0 is the block of run 015: `make signoff SIGNOFF_ARGS=--record
RUN=015` on a clean clone of main, whose stages ran from the files of
ee2f12d, with the RTL frozen at 1636aed. The `signoff` command ended in
**SIGNOFF PASS** (27 checks passed; the clone had no lock beside it to
compare). The release contains the RTL and its
testbench, the constraints of both modes, the flow that rebuilds the block
from this repository under make, and the hand-off views that `make
handoff` writes into `build/handoff` (GDS, abstract LEF, Liberty models at
SS and FF, the final netlist, SPEF at each corner, and an SDC for each mode
and corner with the port budgets as numbers). `doc/integration.rst` tells
chip integration how to use them.

`signoff run signoff/quartzite_puc.toml --release` on the same build, from
the repository with the locked limits in place, compared the lock and the
record as well and gave `SIGNOFF PASS quartzite_puc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`.

The `signoff` command signs the block off. The project's own clock check
still fails at SS on the plan's skew target, so `make signoff` as a whole
ends in failure and the block is not signed off against every own target.

Still listed as misses in release 1.0:

- clock skew among registers at SS: 43.3 ps against the plan's 30 ps (own
  clock check, `signoff/pending`), after three attempts;
- one mutant in control logic survives with its reason open (the input
  port's configuration pop guard, which needs 16 tokens held; a bounded
  check of 50 edges is too short to decide it), and one more that no input
  can show;
- the lanes are not fenced, and the fixed latency is promised for groups
  of whole bin rows only (see Open below).

## Targets and results

Every figure below comes from run 015 and its `signoff` run, unless the
row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +29.6 ps, routed, extracted | sign-off `slack` |
| hold at FF, both modes | no violation | hold slack +7.2 ps | sign-off `slack` |
| bin latency, port registers included | fixed, at most 20 cycles | 20 cycles for every beat of the workload | bench `test=workload` under sign-off |
| group throughput | 16,384 cycles | 16,384 cycles | bench `test=workload` |
| bit-exact against the reference model | every bin | every bin of 12 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| final netlist against the synthesized one | equal | proved | sign-off `equiv` |
| final netlist against the RTL | equal | every register, output and SRAM input paired and equal | sign-off `rtl` |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | worst loop stage loop6 +29.6 ps, out1 +301.7 ps | own stage slack script |
| size | about 50,000 cells, corrected to 97,000 at three lanes | 95,874 cells after synthesis | sign-off `size` |
| outline (goal) | die at most 27,996 um2 | 235.656 x 118.800 um (27,995.9 um2), 51.67% starting utilization | sign-off `goals`, own utilization script |
| SLVT share | at most 28% of cells | 0.0% | own script |
| register fan-out | at most 32 inputs | at most 32 (39 registers cloned, 89 clones; largest before 350) | own script |
| clock skew at SS (plan target) | 30 ps | 43.3 ps (open) | own script |
| clock insertion at SS (plan target) | 300 ps | 281.7 ps | own script |
| clock slew at TT | at most 60 ps | 35.6 ps | sign-off `clocks` |
| port skew | at most 47 ps | 11.9 ps at SS | sign-off `clocks` |
| slew at every corner | at most 320 ps | 292 ps at worst (SS) | sign-off `electrical` |
| static IR drop per rail | within 2% | 0.57% on VSS, 0.58% on VDD | sign-off `ir` |
| power at the workload | recorded | 93.2 mW at TT | sign-off `power` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |
| lines and branches covered | at least 90% | 98.4% and 97.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| timing models against the flat block | within 2 ps | 0.94 ps at most, SS and FF | own read-back (`make model-check`) |

`make signoff` itself ended in failure, because the own clock check fails
at SS; every other own check passed. `signoff/pending` lists that miss with
its figure and cause. CI passed on a clean clone of 1f0c90b with an empty
HOME (`ci: 10 passed, 0 failed`, 18 minutes); the commits after it change
only the README and a run record.

## Status

Closed:

- Specification at three lanes, with the review findings T1 to T5 and the
  cycle model of the credit loop in CI.
- Size: three lanes, six SRAMs, 95,874 cells at synthesis against the
  corrected plan of 97,000.
- RTL frozen a second time at 1636aed. Sign-off's RTL comparison could not
  pair the flow unit's slot register, which a wire of its low bits named in
  the RTL reading, nor the input port's type queue, whose unpacked entries
  the two readings numbered differently, and every register behind them
  failed in turn. Both are fixed, and the due line's first five stages are
  now the input port's record of recent beats. `rtl` passes (runs 014 and
  015).
- The outline is fixed at the first freeze's core and is a locked goal.
- Hold: the ECO read port hold paths 5.6 ps better than sign-off, because
  it read the SDC before the parasitics and the port budgets count from a
  register picked by clock arrival. It now reads them in sign-off's order
  and judges its pass-through against the 10 ps margin. The flow and
  sign-off read the same hold (+7.2 ps) in run 015 (specification, section
  Hold margin).
- Slew: the ECO counts and repairs slew on the extracted wires, after run
  014 failed on one 56-load net at 339 ps.
- Clock insertion at SS within 300 ps (281.7 ps), with a tree of our own
  above local drivers of equal count.
- Hand-off views, standalone SDCs per mode and corner, timing models that
  carry the block's derates and read back within 2 ps of the flat block,
  and integration notes.
- A mutant of the pack push is now caught by a sweep of east stalls in
  `test=rare` (19 of 20 in control logic).
- `make signoff` from a clean checkout to GDS, hand-off views, the whole
  `signoff` verdict and the own checks; CI on a clean clone with an empty
  HOME.

Open:

- Clock skew at SS: 43.3 ps against the plan's 30 ps after three attempts
  (93.4 ps in run 008, 53.5 ps in run 013, 43.3 ps in run 015). Run 014,
  with the previous tree on the same netlist, read 36.1 ps. What limits it
  is the spread between small scattered register groups, which stay early
  even at the slowest driver size, and the latest groups at the far ends
  of the top tree's first-level wires.
- Mutant `puc_in_port.sv:124` (a configuration popped with 16 tokens held)
  survives. No run holds more than 7 tokens, and the bounded check in
  `tests/proofs` reaches 50 edges, short of the 53 that the readout needs
  to send 16 beats, so whether 16 tokens can be held is undecided. The
  check is run by `make -f scripts/checks.mk check-proofs` and not by `make
  signoff`, because its pass decides nothing. Mutant `puc_exp2.sv:126`
  survives too, and an exhaustive search over the tables shows that no
  input can make it visible (`tb/README.rst`).
- The lanes are not fenced: the placer has no soft region, so lane 1
  reaches under lane 0 in the south and the output port's bypass queue
  sits beside the input port (`runs/015-placement.png`).
- The fixed latency is promised for groups of whole bin rows. Around a row
  that a group cuts short, beats can leave one or two cycles late, and the
  block returns to the due edge within 256 cycles (interface, section
  Latency and throughput).
- The flow's own reading of shift mode is partial (OpenSTA passes no rising
  edge through the kit's clock gates with their test enable high), so the
  ECO judges shift hold with `scan_en` free; sign-off times both modes in
  full.
- The timing models cover functional mode only, and their reset arc is left
  as OpenSTA writes it (integration notes, section Timing models).

## Own checks

These cover what the `signoff` command does not measure. Each has been seen
to fail on a bad input. For the scripts of `scripts/checks.mk`, its target
`check-bad-inputs` does that in every `make signoff`, and `make
model-check` reads FF models at SS and must fail. `make check-route` fails
on `tests/cases/route/drc_marker.rpt`, and the floorplan check fails on the
floorplan database given as the placed one (no chains). Those two were run
by hand and are not scripted. The model of the credit loop
(`model/pacing.py`) fails with `--due 19` and with `--without-overdue`.
The token check in `tests/proofs` fails on a readout that floods the link.

| check | command | run 015 |
|---|---|---|
| per-stage setup slack at SS, every loop and out stage | `scripts/stage_slack.tcl` | pass, loop6 +29.6 ps at worst |
| register fan-out, through buffers and inverters | `scripts/check_fanout.py` | pass, at most 32 |
| SLVT share | `scripts/check_vt.py` | pass, 0.0% |
| starting and final utilization | `scripts/check_utilization.py` | pass, 51.67% at the start |
| clock skew and insertion at SS and FF | `scripts/clock_report.tcl` | fail at SS, 43.3 ps skew (insertion 281.7 ps); FF passes (28.4 ps, 177.0 ps) |
| scan shift through all 8 chains, routed netlist | `tests/scan/run.sh` | pass, 9,689 flops over 1,468 shift cycles |
| four-state simulation, no control output unknown after reset | `tests/xprop/run.sh` | pass |
| router markers after the last detailed route | `make check-route` | pass, 0 markers |
| floorplan and scan targets on the placed block | `scripts/check_floorplan.py` | pass, 76 items |
| timing models read back in a top against the flat block | `make model-check` | pass, 0.94 ps at most |
| credit loop and gearbox, cycle by cycle | `model/pacing.py` | pass in CI |
| 16 order tokens never held (bounded, 50 edges) | `make -f scripts/checks.mk check-proofs` | passes to 50 edges, which decides nothing (see Open) |

The block is one flat level, so there is no flat timing across a hierarchy
to check.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3, with the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. The token check of `tests/proofs` also needs
SymbiYosys (`sby`) and z3; CI does not run it. `.ci/run` installs make, git, Python, Icarus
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
    make model-check  # the timing models read back against the flat block, and the integration tables
    make -f scripts/checks.mk check-proofs   # the bounded token check of tests/proofs (needs sby and z3)

`make signoff SIGNOFF_ARGS=--record RUN=0NN` also renews `runs/signoff.csv`,
and `RUN` names the layout run in the generated hand-off files and tables.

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
