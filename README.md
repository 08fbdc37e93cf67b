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

![placed block, run 002](runs/002-trial-placement.png)

The picture is the placed block of run 002 (lanes left to right, the eight
history SRAMs along the north edge, input port in the west and output port in
the east). It is not routed yet.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | placed WNS -34.7 ps, TNS -0.127 ns (ideal clock) | runs/002, RTL 557fffa |
| hold at FF | no violation | -12.5 ps before hold repair (placed) | runs/002 |
| bin latency, port registers included | fixed, at most 20 cycles | 17 cycles | bench `test=workload`, sign-off `bench` at 557fffa |
| group throughput | 16,384 cycles | 16,384 cycles | bench `test=workload` |
| bit-exact against the reference model | every bin | every bin of ten bench runs | sign-off `bench` |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| size | about 50,000 cells | 118,562 cells after synthesis | runs/002 |
| outline | 2:1 at 52% starting utilization | core 253.4 x 125.3 um, 52.1% | runs/002 |
| SLVT share | at most 28% of cells | 0% (no timing repair yet) | runs/002 |
| lines and branches covered | at least 90% | 98.5% and 97.9% | sign-off `coverage` at 557fffa |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 19 of 20 | sign-off `mutants` at 557fffa |
| static IR drop per rail | within 2% | not run | |
| DRC, LVS, routed timing, power | clean | not run (not routed yet) | |

The block is **not signed off**. Only a whole `signoff` run that ends in
SIGNOFF PASS signs it off, and no whole run has been made yet.

## Status

Done:

- Specification (doc/plan.rst), interface (doc/interface.rst), integration
  notes and the design review table with the test or run for each finding.
- Bit-exact Python model and the table generator that writes the RTL's
  coefficient package.
- RTL of every unit at full size, four lanes and eight SRAMs.
- Top-level testbench from the specification, ten runs, passing under the
  `signoff` command with both figures; lane and control unit tests; a
  four-state Icarus run.
- Own flow through placement, with constraints by mode, scan chains, register
  cloning, and the floorplan check.

Open:

- Size. The arithmetic of the specification needs about 25,000 cells a lane,
  so the block is 2.4 times the planned 50,000 cells and the core is larger
  than the plan's 192 x 96 um. Three lanes would come nearer to the plan
  (about 93,000 cells) but need the three-lane gearbox, which is not built.
- Clock tree, routing, fill, GDS, hand-off views and the first whole sign-off
  run.
- Five mutants survive (listed in the run records); they need better tests.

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
