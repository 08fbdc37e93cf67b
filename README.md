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

![routed block of release 1.3, signing run 023](runs/023-route.png)

The routed block of release 1.3 (signing run 023): the input port and
`puc_flow` in the west strip, the three lanes in columns under their
history SRAMs along the north edge, the output port in the east strip.

## Targets and results

The latest signed-off release is 1.3. Every figure below comes from its
signing run 023 on a clean clone of commit 7be6039, by the `signoff`
command or by the own checks that `make signoff` runs after it.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +27.8 ps, routed, extracted (estimate) | sign-off `slack` |
| hold at FF, both modes | no violation; release 1.3: at least +7 ps | hold slack +11.8 ps in functional and +11.8 ps in shift mode (estimate) | sign-off `slack` |
| rejection flag in bit 127 of every forwarded configuration beat | 1 for N = 0 or d outside 1 to 64, whatever the host sent | every configuration beat of 12 bench runs, each against the reference model's forwarded beat | bench `test=config` under sign-off, `check-flag-mutants` (9 of 9 caught) |
| bin latency, port registers included | fixed, at most 20 cycles (goal: at least 20) | 20 cycles for every beat of the workload | bench `test=workload` under sign-off, `goals` |
| group throughput | 16,384 cycles (goal: at least 16,384) | 16,384 cycles | bench `test=workload`, `goals` |
| bit-exact against the reference model | every bin | every bin of 12 bench runs, on RTL and both netlists | sign-off `bench`, `gatesim` |
| final netlist against the RTL | equal | every register, output and SRAM input paired and equal | sign-off `rtl`, `equiv` |
| regions (floorplan) | every unit in its region | 0 of 10,556 unit members outside (921 clones judged by their loads), densities 56.0 to 58.4% | own floorplan check, final database |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | worst loop stage loop0 +46.9 ps, out1 +124.7 ps (estimate) | own stage slack script |
| size | about 50,000 cells, corrected to 97,000 at three lanes | 95,856 cells after synthesis | sign-off `size` |
| outline (goal) | die at most 27,996 um2 | 235.656 x 118.800 um (27,995.9 um2) | sign-off `goals` |
| spare cells | at least 1% of the cells, every register within 20 um of a whole group | 1,342 (1.30%) in 122 groups, 122 whole; every register within 14.9 um of one | own spare report |
| fan-out of a register | at most 32 cell inputs | 32 at most | own fan-out check |
| SLVT share | at most 28% | 2.0% of the standard cells | own Vt check |
| clock skew at SS (plan target) | 30 ps | 45.4 ps (open, `signoff/pending`); FF 27.3 ps | own script |
| clock insertion at SS (plan target) | 300 ps | 291.4 ps; FF 181.8 ps | own script |
| clock slew at TT | at most 60 ps | 34.0 ps | sign-off `clocks` |
| port skew | at most 47 ps | 16.9 ps at SS | sign-off `clocks` |
| slew at every corner | at most 320 ps | passed | sign-off `electrical` |
| static IR drop per rail | within 2% | 0.65% (estimate) | sign-off `ir` |
| power at the workload | recorded | 94.55 mW at TT (estimate) | sign-off `power` |
| DRC and LVS | clean | clean; the deck ran on 58 of the die's 288 windows, and 69,679 markers in 16 rules that stock blocks break too are not judged; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | sign-off `drc`, `lvs`, `routing` |
| router markers | none | none in the route's report and none new in the ECO's whole-die check | own router marker check |
| lines and branches covered | at least 90% | 98.4% and 97.7% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| committed views equal the build | equal | abstract and four Liberty models equal | sign-off `rebuilt` |
| timing models against the flat block | within 2 ps, every port, both modes | 0.46 ps at most over 282 ports, SS and FF, both modes | own read-back (`make model-check`) |

Figures marked (estimate) rest on the history SRAM's typical-only Liberty
view, which stands in at every corner (integration notes, section SRAMs).
They stay estimates until the SRAM has views of its own at SS and FF.

## Releases

| release | signing run | commit that rebuilds it | RTL | verdict of the signing run |
|---|---|---|---|---|
| 1.3 | run 023 | 7be6039 | f8d1506 (the flag in `puc_in_port`) | SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record; `--release` with the lock: SIGNOFF PASS, 30 passed |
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

Main carries the RTL, constraints and tests of release 1.4 (from commit
63d5832), which mend three faults of release 1.3 and apply the SRAM's
margin to its checks (specification, section Changes). Release 1.4 is not
laid out and signed off yet, so the targets table above and the views are
still those of release 1.3.

Release 1.3 is signed off. Its signing run 023, `make signoff
SIGNOFF_ARGS=--record RUN=023` on a clean clone of 7be6039, ended its
`signoff` step with `SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record`, and `signoff run
signoff/quartzite_puc.toml --release` on the same build with the locked
limits gave `SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults`. `make signoff` as a whole exits 1 on the own clock check alone (`sign-off failed: check-clock`, skew at SS, open below). CI passed on a clean clone of
7be6039 with an empty HOME (`ci: 12 passed, 0 failed`); the commits after
it change records and documents only.

Closed:

- Releases 1.0 to 1.3, signed off by the `signoff` command from clean
  checkouts (runs 015, 017, 019 and 023).
- Release 1.3, RTL and tests: the rejection flag is part of `puc_in_port`,
  with the model, the top-level testbench and the control unit test
  (specification, section Changes). The control unit test sends N = 1, and
  every bench run compares every forwarded configuration beat with 2,120
  beats forwarded by the reference model (`tests/gen_config_vectors.py`).
  The flag line's 9 mutants are all caught.
- Release 1.3, regions: the input port and `puc_flow` in a west strip
  (320 sites, 17.280 um), a column per lane under its macros (1,075, 1,076
  and 1,070 sites) and the output port in an east strip (663 sites,
  35.802 um), widths from run 019's final cell area at one common density
  (specification, section Floorplan and power). Every cell is in a region
  before global placement and before every legalization; a gate of no unit
  stands where its cones begin and end, if they share one region. The
  floorplan check found 0 of 10,556 unit members outside their regions (921 clones judged by their loads), densities 56.0 to 58.4% on run 023's final database, and it fails
  on a register moved out.
- Release 1.3, timing: setup +27.8 ps at SS and hold +11.8 ps at FF in
  both modes (target +7 ps), against +13.5 and +3.1 ps in release 1.2; wire
  411,810 um.
- Release 1.3, the ECO: it extracts in a session of its own, routes only
  the nets it touched against every other net's wiring, routes the nets of
  any new marker of the router's whole-die check again, with their
  neighbours within 0.5 um when those nets are routed already, and lists
  the neighbours that its router moved. In run 023: 172 hold buffers, 586 nets routed, 0 new markers after the third route, 5 neighbours moved.
- The timing models carry each input's capacitance range, and the model
  read-back passes (0.46 ps at most over 282 ports).
- Release 1.2's ECO, its configuration and views left main; they stay in
  323d0da.

Open:

- Clock skew at SS: the plan's 30 ps is missed after four attempts, best
  36.1 ps (run 014) and 36.7 ps in releases 1.1 and 1.2; release 1.3 keeps
  the third attempt's tree, 45.4 ps at SS and 27.3 ps at FF in run
  023 (own clock report), listed in `signoff/pending`. `make signoff`
  therefore exits 1 on the own clock check.
- The order tokens' paths still pass between the port strips more than
  once (a gate that reads both strips and feeds both stays with its
  loads); they meet timing in run 023.
- The neighbour rule of the ECO routed one leaf net of the clock tree
  again in run 023 (`clock_free_399`, within 0.5 um of a marker); the
  rule does not leave clock nets out. Sign-off's `clocks` passed.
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

It checks the generated tables and test vectors, runs the cycle model of
the credit loop, the lane and control unit tests with the control test's
long soak, the four-state simulation and the proofs, runs `signoff` on
lock, design, bench, coverage and mutants, runs every bench run again with
an SRAM model whose read port holds its data (`scripts/bench_hold.sh`; the
sign-off's model gives other data while the read enable is low), and runs
the flow through placement (regions, spare cells and their report included)
with the floorplan check, its bad input and the early sign-off. It ends
with a line `ci: N passed, N failed`.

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
| views/ | the abstract, timing models and manifest of release 1.3, generated by make handoff on run 022's build and copied by make views, and rebuilt equal by its signing run 023 (release 1.1's are in views/ and release 1.2's in views/config_flag of 323d0da) |
| runs/ | run table, run records and layout pictures |
