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
cycles after it arrived. Configuration beats leave with the rejection flag
in bit 127. The block is one flat level, `quartzite_puc`, on ASAP7 at
1.0625 GHz (941 ps).

![routed block of release 1.3's development build, run 022](runs/022-route.png)

The routed block of release 1.3's development build (run 022): the input
port and `puc_flow` in the west strip, the three lanes in columns under
their history SRAMs along the north edge, the output port in the east
strip.

## Targets and results

The latest signed-off release is 1.2. Every figure below comes from its
signing run 019, on the ECO database (commit 323d0da), unless the row says
otherwise; the own checks named in the table are those of that commit.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +13.5 ps, routed, extracted | sign-off `slack` |
| hold at FF, both modes | no violation | hold slack +3.1 ps | sign-off `slack` |
| rejection flag in bit 127 of every forwarded configuration beat | 1 for N = 0 or d outside 1 to 64, whatever the host sent | every configuration beat of 12 bench runs, and the flag test's 14 beats in five places each | bench `test=config +flag` under sign-off, `check-flag-mutants` (9 of 9 caught) |
| bin latency, port registers included | fixed, at most 20 cycles (release 1.2: exactly 20) | 20 cycles for every beat of the workload | bench `test=workload` under sign-off, `goals` |
| group throughput | 16,384 cycles (release 1.2: exactly) | 16,384 cycles | bench `test=workload`, `goals` |
| bit-exact against the reference model | every bin | every bin of 12 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| ECO netlist against the patched RTL's synthesis | equal | proved | sign-off `equiv` |
| final netlist against the patched RTL | equal | every register, output and SRAM input paired and equal | sign-off `rtl` |
| metal only (goals) | no cell added, removed, moved or resized | 0 added, 0 removed, 0 moved, 0 resized | sign-off `frozen`, `goals` |
| nets routed again (goal) | at most the 4 that the ECO touches | 4 | sign-off `frozen`, `goals` |
| held from the base | base layers, ports, pins, pin order, outline, clock tree, M8, M9 and the vias V7 to V9 | unchanged | sign-off `frozen` |
| spares used | from the groups near the change | `spare_095_invx2`, 0.8 um from the driver it takes; every register still within 14.8 um of a whole group | own spare ECO check |
| paths through the touched nets | positive | setup +147.7 ps at SS, hold +67.1 ps at FF at worst | own path check |
| DRC along the new wires | no new marker | none at 309 new wire shapes | own area DRC |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | worst loop stage loop14 +13.5 ps, out1 +303.4 ps | own stage slack script |
| size | about 50,000 cells, corrected to 97,000 at three lanes | 95,856 cells after synthesis | sign-off `size` |
| outline (goal) | die at most 27,996 um2 | 235.656 x 118.800 um (27,995.9 um2) | sign-off `goals` |
| spare cells | at least 1% of the cells, every register within 20 um of a whole group | 1,342 (1.32%) in 122 groups, 121 whole after the ECO | own spare report (base), own spare ECO check |
| clock skew at SS (plan target) | 30 ps | 36.7 ps (open) | own script |
| clock insertion at SS (plan target) | 300 ps | 286.3 ps | own script |
| clock slew at TT | at most 60 ps | 35.5 ps | sign-off `clocks` |
| port skew | at most 47 ps | 15.5 ps at SS | sign-off `clocks` |
| slew at every corner | at most 320 ps | 253 ps at worst | sign-off `electrical` |
| static IR drop per rail | within 2% | 0.58% | sign-off `ir` |
| power at the workload | recorded | 93.7 mW at TT | sign-off `power` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs`, `routing` |
| lines and branches covered | at least 90% | 98.4% and 97.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivor in control logic is release 1.1's, proved equivalent (`tests/proofs`) | sign-off `mutants` |
| committed views equal the build | equal | abstract and four Liberty models of `views/config_flag` equal | sign-off `rebuilt` |
| timing models against the flat block | within 2 ps, every port, both modes | 1.50 ps at most over 282 ports, SS and FF, both modes | own read-back (`make model-check-config-flag`) |

## Releases

| release | signing run | commit that rebuilds it | RTL | verdict of the signing run |
|---|---|---|---|---|
| 1.3 | not signed off yet | main (work in progress, see Status) | f8d1506 (the flag in `puc_in_port`) | none yet; the `signoff` command on run 022, the development build, without `--record`: SIGNOFF FAIL, 29 passed, failed `record` only (the recorded figures are still release 1.1's) |
| 1.2 | run 019 | 323d0da | 1636aed with the patches of `eco/config_flag` | SIGNOFF PASS, 29 passed; `--release` with the lock: 31 passed |
| 1.1 | run 017 | 323d0da (run 019 rebuilt it equal to run 017) | 1636aed | SIGNOFF PASS, 28 passed; `--release` with the lock: 30 passed |
| 1.0 | run 015 | 082ade7 | 1636aed | SIGNOFF PASS, 27 passed; `--release` with the lock: 29 passed |

A release is rebuilt with `make signoff SIGNOFF_ARGS=--record RUN=0NN`
from a clean checkout of its commit, with `FLOW_HOME` naming the
OpenROAD-flow-scripts tree that holds the ASAP7 platform. The flow repeats
exactly at its fixed thread count (8). The history of each release is in
the release notes (`doc/releases.rst`), and every run has its record under
`runs/`.

## Status

Release 1.3 is not signed off. Its development build is run 022, from the
files of c87c2a7 up to global route and of 582d172 for the ECO and the
stages after it; the views in `views/` come from it (6a0d583). The
`signoff` command ran on that build with the locked limits left out and
without `--record`: `SIGNOFF FAIL quartzite_puc (not signed off): 29
passed; failed: record`, where `record` compares with the figures of run
017 in `runs/signoff.csv` (cell area 13,293 against 12,852 um2, wire
411,820 against 393,895 um). Its `slack` read +27.8 ps of setup at SS and
+11.8 ps of hold at FF in both modes, its `routing`, `drc` and `lvs`
passed, power 94.55 mW at TT. CI passed on a clean clone of 582d172 with an
empty HOME (`ci: 12 passed, 0 failed`), and its placed database is byte
for byte run 022's; the commits after it change views, records and
documents only.

Closed:

- Releases 1.0, 1.1 and 1.2, signed off by the `signoff` command from
  clean checkouts (runs 015, 017 and 019).
- Release 1.3, RTL and tests: the rejection flag is part of `puc_in_port`,
  with the model, the top-level testbench and the control unit test
  (specification, section Changes). The control unit test sends N = 1, and
  every bench run compares every forwarded configuration beat with 2,120
  beats forwarded by the reference model (`tests/gen_config_vectors.py`).
  The flag line's 9 mutants are all caught. On this RTL, sign-off's
  design, bench, coverage (98.4% lines, 97.7% branches) and mutants (29 of
  30, 19 of 20) pass, as do the control, lane, four-state and proof tests.
- Release 1.3, regions: the input port and `puc_flow` in a west strip
  (320 sites, 17.280 um), a column per lane under its macros (1,075, 1,076
  and 1,070 sites) and the output port in an east strip (663 sites,
  35.802 um), widths from run 019's final cell area at one common density
  (specification, section Floorplan and power). Every cell is in a region
  before global placement and before every legalization; a gate of no unit
  stands where its cones begin and end, if they share one region. The
  floorplan check found 0 of 10,556 unit members outside their regions on
  run 022's final database (921 clones judged by their loads), and it
  fails on a register moved out.
- Release 1.3, timing on run 022 (sign-off's `slack`): setup met at SS
  (+27.8 ps, against -61.3 ps in the flow's reading of run 021), since the
  pending configuration's paths no longer cross between the port strips;
  hold +11.8 ps at FF in both modes (target +7 ps); wire 411,820 um (run
  019: 393,895 um); clock insertion 291.4 ps at SS.
- Release 1.3, the ECO: it extracts in a session of its own, routes only
  the nets it touched (568 on run 022) against every other net's wiring,
  and lists the neighbours that its router moved (3); sign-off's `routing`,
  `drc` and `lvs` passed on its database.
- Release 1.2's ECO, its configuration and views left main; they stay in
  323d0da.

Open:

- The signing run of release 1.3 (`make signoff SIGNOFF_ARGS=--record
  RUN=023` on a clean clone of one commit, then `--release` with the lock)
  has not run; run 023 was started at 5f9b6d8 and stopped in its tree
  stage, because run 022's sign-off had found the ECO's fault below.
  `runs/signoff.csv` still holds run 017's and run 019's figures, so
  `record` fails on a build of main until the signing run renews it.
- The own router marker check fails on run 022: the ECO's whole-die check
  of the router found 5 markers on one net that it routed, `net16743`
  (end of line and spacing on M3 at (209.48, 48.19) um), which the router
  itself does not count and sign-off's `routing` and `drc` passed; 198 of
  the 240 markers that the same check finds on the routed database are of
  that kind. Kept as a listed miss until the signing run.
- The model read-back: run 022's first views failed it in shift mode at
  SS (hold of `scan_en` 34.68 ps from the model, 32.00 ps flat), because
  the models gave each input one capacitance, the high end of the flat
  load, which OpenSTA's hold reading takes at the low end. The models now
  carry each input's capacitance range; on run 022's build every port of
  both corners and modes reads within 0.46 ps of the flat block. The
  integration notes' generated tables are still run 017's until the
  signing run writes them.
- Clock skew at SS: the plan's 30 ps is missed after four attempts, best
  36.1 ps (run 014) and 36.7 ps in releases 1.1 and 1.2; release 1.3's
  tree (the third attempt's) reads 45.5 ps at SS and 27.4 ps at FF on run
  022's final database. Listed in `signoff/pending`.
- The order tokens' paths still pass between the port strips more than
  once (a gate that reads both strips and feeds both stays with its
  loads); they meet timing in run 022.
- Hold at FF in releases 1.1 and 1.2 is +3.1 ps.
- The fixed latency is promised for groups of whole bin rows. Around a row
  that a group cuts short, beats can leave one or two cycles late, and the
  block returns to the due edge within 256 cycles (interface, section
  Latency and throughput).
- The flow's own reading of shift mode is partial (OpenSTA passes no rising
  edge through the kit's clock gates with their test enable high), so the
  flow judges shift hold with `scan_en` free and the shift models are
  written that way; sign-off times both modes in full.
- The token proof models the three control units with their clock gates
  ungated (argued by reading), resets at clock edges only, and functional
  mode only (`tests/proofs/README.rst`).
- The `rst_n` arc of the models holds only under the hand-off SDC's
  `set_max_delay -ignore_clock_latency`; the assertion edge is not timed
  by either reading (integration notes, section Reset).
- The bench compares forwarded configuration beats with its own
  `forwarded_config`, which matches the model on the 2,120 generated beats
  only, since the bench cannot call the Python model.

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD,
Yosys with `read_slang`, OpenSTA, Verilator, Icarus Verilog, KLayout,
SymbiYosys (`sby`) with the Yices solver, Tcl (`tclsh`) and Python 3, with
the ASAP7 platform files of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs make, git, Python, Icarus
and Verilator from Debian's packages where they are missing, and stops with
a plain message on a tool that no package gives.

## Use

The test command, which CI runs through `.ci/run`:

    bash scripts/ci.sh

It checks the generated tables and test vectors, runs the model of the
credit loop, the lane and control unit tests, the four-state simulation and
the proofs, runs `signoff` on lock, design, bench, coverage and mutants,
and runs the flow through placement (regions, spare cells and their report
included) with the floorplan check, its bad input and the early sign-off.
It ends with a line `ci: N passed, N failed`.

Flow stages, each rerun when the content of its inputs changes:

    make synth        # Yosys, build/synth
    make size         # each unit synthesized alone, for the size table
    make floorplan    # outline, regions, macros, pins, power grid, scan swap
    make place        # placement, cloning, spare cells, chains, timing report
    make ci-flow      # the above with the floorplan check and the early sign-off
    make cts route eco final handoff   # clock tree to GDS and hand-off views
    make views        # copy the abstract, the models and the manifest into views/
    make signoff      # everything from a clean build, then the signoff command and own checks
    make signoff-checks   # the signoff command and own checks on a build that is complete
    make model-check  # the abstract check, the models read back against the flat block, and the integration tables
    make -f scripts/checks.mk check-proofs   # the token proof and the lane stub proof of tests/proofs
    make check-floorplan-final   # the floorplan check, regions included, on the final database
    make check-flag-mutants   # mutants of the flag line against the bench and the control unit test

`make signoff SIGNOFF_ARGS=--record RUN=0NN` also renews `runs/signoff.csv`,
and `RUN` names the layout run in the manifest, the SDC headers and the
generated tables. `DB=build/final/quartzite_puc.odb openroad -no_init -exit
scripts/spare_power.tcl` gives the spares' own power.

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
| doc/ | specification, interface, integration notes, design review, release notes |
| views/ | the abstract, timing models and manifest of release 1.3's development build (run 022), generated by make handoff and copied by make views (release 1.1's are in views/ and release 1.2's in views/config_flag of 323d0da) |
| runs/ | run table, run records and layout pictures |
