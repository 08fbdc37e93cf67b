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

![routed block, run 003](runs/003-route.png)

The picture is the routed block of run 003: lanes left to right, the eight
history SRAMs along the north edge, the input port in the west and the
output port in the east.

## Targets and results

Figures come from runs 003 and 005 (RTL at commit 557fffa, flow at
a6ec7bc), and from the sign-off function checks at commit 3b52ed1.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +30.1 ps, routed, extracted | sign-off `slack`, run 005 |
| hold at FF | no violation | -0.7 ps on 1 scan hop (open) | sign-off `slack`, run 005 |
| bin latency, port registers included | fixed, at most 20 cycles | 17 cycles | bench `test=workload` under sign-off |
| group throughput | 16,384 cycles | 16,384 cycles | bench `test=workload` |
| bit-exact against the reference model | every bin | every bin of 11 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | positive, least loop14 +40.5 ps | own stage slack script, run 005 |
| size | about 50,000 cells | 118,562 cells after synthesis (open) | run 002 |
| outline | 2:1 at 52% starting utilization | core 253.4 x 125.3 um at 52.1% | run 002 |
| SLVT share | at most 28% of cells | 0.1% | own script, run 005 |
| register fan-out | at most 32 inputs | 89 registers over, worst 154 (open) | own script, run 005 |
| clock skew and insertion at SS (own targets) | 30 ps, 300 ps | 102 ps, 388 ps (open) | own script, run 005 |
| clock slew at TT | at most 60 ps | 76.6 ps at one pin (open) | sign-off `clocks`, run 005 |
| static IR drop per rail | within 2% | 2.06% on VSS (open) | sign-off `ir`, run 005 |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs`, run 005 |
| lines and branches covered | at least 90% | 98.5% and 97.9% | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 | sign-off `mutants` |

The block is **not signed off**. Only a whole `signoff` run that ends in
SIGNOFF PASS signs it off. The checks that still fail are listed, with
their figures and causes, in `signoff/pending`.

## Status

Done:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes and the design review table with the test or run for each finding.
- Bit-exact Python model and the table generator that writes the RTL's
  coefficient package.
- RTL of every unit at full size, four lanes and eight SRAMs, with the lane
  arithmetic in carry-save form so that the 16-stage loop meets 941 ps.
- Top-level testbench from the specification, eleven runs, passing under
  the `signoff` command with both figures; lane and control unit tests; a
  four-state Icarus run.
- Own flow to GDS: synthesis, floorplan, power grid, scan, placement,
  cloning, clock tree, repair, routing, fill, extraction, GDS and timing
  models (run 003), and a first sign-off of the result (run 004).

Open:

- Five sign-off checks fail on the routed block: hold on one scan hop by
  0.7 ps, clock slew at one pin, the `rst_n` input buffer, static drop on
  VSS by 0.06 points, and the rtl comparison (runs 004 and 005).
- Register fan-out: the cloning stage follows buffers but not inverters, so
  89 registers still drive more than 32 inputs by the project's check.
- Size. The arithmetic of the specification needs about 25,000 cells a lane,
  so the block is 2.4 times the planned 50,000 cells and the core is larger
  than the plan's 192 x 96 um. Three lanes would come nearer to the plan
  (about 93,000 cells) but need the three-lane gearbox, which is not built.
- Clock tree skew and insertion against the plan's own targets.
- `make signoff` from a clean checkout has not been run end to end; the
  stages after placement were run one by one. The scan shift simulation has
  not been run on the routed netlist.
- One mutant survives (29 of 30); it changes M_e only where the rate
  saturates anyway, which was shown by enumeration, not by a proof.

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
    make signoff      # everything from a clean checkout, then the signoff command and own checks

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
