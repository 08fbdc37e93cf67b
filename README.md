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

![routed block of release 1.4, runs 026 and 027](runs/027-route.png)

The routed block of release 1.4 (run 027; run 026 built the same): the input port and
`puc_flow` in the west strip, the three lanes in columns under their
history SRAMs along the north edge, the output port in the east strip.

## Targets and results

Every figure below comes from release 1.4's layout as built by runs 026
and 027, `make signoff` on two clean clones of 31e846b, which gave the
same build (`runs/026-027-release-1.4.rst`); sign-off figures are from run
027's `signoff` command at d0d987f, which adds run 026's views (Status),
and the rest from the own checks that `make signoff-checks` ran after it.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps | setup slack +32.3 ps, routed, extracted (estimate) | sign-off `slack` |
| hold at FF, both modes | no violation; at least +7 ps kept | hold slack +11.7 ps in functional and +11.7 ps in shift mode (estimate) | sign-off `slack` |
| SRAM setup and hold checks | the typical view's 50 ps derated by 10% | 55 ps checked at SS and FF, both modes | SDCs (`-cell_check`), sign-off `slack` |
| rejection flag in bit 127 of every forwarded configuration beat | 1 for N = 0 or d outside 1 to 64, whatever the host sent | every configuration beat of 12 bench runs, each against the reference model's forwarded beat | bench `test=config` under sign-off, `check-flag-mutants` (9 of 9 caught) |
| bin latency, port registers included | fixed, at most 20 cycles (goal: at least 20) | 20 cycles for every beat of the workload, and after cut rows and runs of 1 to 16 configuration beats | bench `test=workload`, `test=cuts`, `test=phases` under sign-off, `goals`; control test soak |
| group throughput | 16,384 cycles (goal: at least 16,384) | 16,384 cycles | bench `test=workload`, `goals` |
| bit-exact against the reference model | every bin | every bin of 12 bench runs, on RTL and both netlists, with an SRAM model that gives other data while its read enable is low; the 12 runs again with a holding model on RTL | sign-off `bench`, `gatesim`; `scripts/bench_hold.sh` |
| final netlist against the RTL | equal | every register, output and SRAM input paired and equal | sign-off `rtl`, `equiv` |
| regions (floorplan) | every unit in its region | 0 of 11,457 unit members outside (1,114 clones judged by their loads), densities 56.1 to 66.2% | own floorplan check, final database |
| recursion | closes in 16 cycles | 16 stages (loop0 to loop15) | RTL |
| every loop and output stage, setup at SS | positive | worst loop stage loop8 +45.3 ps, out1 +57.8 ps (estimate) | own stage slack script |
| size | about 50,000 cells, corrected to 97,000 at three lanes; ceiling 100,000 | 95,851 cells after synthesis | sign-off `size` |
| outline (goal) | die at most 27,996 um2 | 235.656 x 118.800 um (27,995.9 um2) | sign-off `goals` |
| spare cells | at least 1% of the cells, every register within 20 um of a whole group | 1,342 (1.28%) in 122 groups, 122 whole; every register within 14.6 um of one | own spare report |
| fan-out of a register | at most 32 cell inputs | 32 at most | own fan-out check |
| SLVT share | at most 28% | 1.9% of the standard cells | own Vt check |
| clock skew at SS (plan target) | 30 ps | 51.7 ps (open, `signoff/pending`); FF 34.4 ps | own script |
| clock insertion at SS (plan target) | 300 ps | 299.9 ps; FF 190.7 ps | own script |
| clock slew at TT | at most 60 ps | 36.0 ps | sign-off `clocks` |
| port skew | at most 47 ps | 21.5 ps | sign-off `clocks` |
| slew at every corner | at most 320 ps | passed | sign-off `electrical` |
| static IR drop per rail | within 2% | 0.61% (estimate) | sign-off `ir` |
| power at the workload | recorded | 93.67 mW at TT (estimate) | sign-off `power` |
| DRC and LVS | clean | clean; 70,023 markers in 15 rules that stock blocks break too are not judged; LVS traces metal and vias to the cells' pins (the kit has no LVS deck) | sign-off `drc`, `lvs`, `routing` |
| router markers | none | none in the route's report and none new in the ECO's whole-die check | own router marker check |
| lines and branches covered | at least 90% | 98.4% and 97.8% | sign-off `coverage` |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| committed views equal the build | equal | abstract and four Liberty models of run 026 equal to run 027's build | sign-off `rebuilt` |
| timing models against the flat block | within 2 ps, every port, both modes | 282 ports within 2 ps at SS and FF, both modes | own read-back (`make model-check`) |

Figures marked (estimate) rest on the history SRAM's typical-only Liberty
view, which stands in at every corner (integration notes, section SRAMs).
They stay estimates until the SRAM has views of its own at SS and FF.

## Releases

| release | signing run | commit that rebuilds it | RTL | verdict of the signing run |
|---|---|---|---|---|
| 1.4 (not yet signed off by one make signoff run from a clean checkout of its views' commit) | run 027; run 026 made the views | d0d987f (flow of 31e846b, views of run 026) | 63d5832 | runs 026 and 027 at 31e846b built the same; run 027's `signoff` at d0d987f on that build (`make signoff-checks --record`): SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record; `--release` with the lock: `SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults` |
| 1.3 | run 023 | 7be6039 | f8d1506 (the flag in `puc_in_port`) | SIGNOFF PASS quartzite_puc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record; `--release` with the lock: SIGNOFF PASS, 30 passed |
| 1.2 | run 019 | 323d0da | 1636aed with the patches of `eco/config_flag` | SIGNOFF PASS, 29 passed; `--release` with the lock: 31 passed |
| 1.1 | run 017 | 323d0da (run 019 rebuilt it equal to run 017) | 1636aed | SIGNOFF PASS, 28 passed; `--release` with the lock: 30 passed |
| 1.0 | run 015 | 082ade7 | 1636aed | SIGNOFF PASS, 27 passed; `--release` with the lock: 29 passed |

A release is rebuilt with `make signoff SIGNOFF_ARGS=--record RUN=0NN`
from a clean checkout of its commit, with `FLOW_HOME` naming the
OpenROAD-flow-scripts tree that holds the ASAP7 platform. The flow runs at a fixed
thread count (7). It repeated release 1.1's and 1.3's builds exactly, and
runs 026 and 027 gave the same build of release 1.4. The history of each release is in
the release notes (`doc/releases.rst`), and every run has its record under
`runs/`.

## Status

Release 1.4's layout is built by the flow at 31e846b and repeats: runs
026 and 027, `make signoff SIGNOFF_ARGS=--record` on two clean clones of
31e846b side by side, gave byte-equal databases through the clock tree.
After that, the databases differ only in parts that the DEF, the guides
and the pin access do not show. The final DEF, the abstract, the four
timing models, the netlist and the parasitics are equal, and the GDS
differs only in its date records (`runs/026-027-release-1.4.rst`). Run
026's views are committed at d0d987f. On run 027's build, with its
checkout moved to d0d987f, `make signoff-checks SIGNOFF_ARGS=--record
RUN=027` ran the `signoff` command. No stage ran again, because no input of
a stage changed. The command gave `SIGNOFF PASS quartzite_puc: 28 passed;
not applicable: lock, frozen, antenna, levels, faults, record`, with
`rebuilt` comparing run 026's committed views against run 027's build.
`signoff run signoff/quartzite_puc.toml --release` with the lock on the
same build gave `SIGNOFF PASS quartzite_puc: 30 passed; not applicable: frozen, antenna, levels, faults`. Not yet run: `make signoff` from a clean
checkout of d0d987f or of a later commit. The specification (section
Verification and sign-off) signs a design off on one such run, so release
1.4 is not called signed off until that run passes (Open).

Release 1.4 mends three faults of release 1.3 and applies the SRAM's margin
to its checks (specification, section Changes): the catch-up rule wins
back a lag of one or two cycles a cycle at a time, the bypass queue holds
12 configuration beats, the history unit keeps its own copy of the read
field across a stall, and both SDCs derate the SRAM's setup and hold
checks. `make signoff-checks` exits 1 on the own clock and proof checks,
both in `signoff/pending`; the other own checks passed. CI passed on a
clean clone of 73fc855 with an empty HOME (`ci: 14 passed, 0 failed`).
The commits after it change only records and documents.

Closed:

- Releases 1.0 to 1.3, signed off by the `signoff` command (runs 015, 017,
  019 and 023).
- Release 1.4's build repeats: `flow/mirror.tcl` flips cells in place of
  `optimize_mirroring`, the flow's Python steps run with a pinned hash
  seed, and the ECO widens its rip-up around markers that stay (up to six
  attempts, margin up to 4 um). Runs 026 and 027 built the same views, and
  their ECOs left no router marker (0 new in their whole-die check after
  two attempts).
- Release 1.4, fixed latency: a lag left by a cut row or by pauses is won
  back, so beats sampled 256 cycles after the last cut or pause leave at
  their due edge whatever follows, and beats near a cut leave at most two
  cycles late (bench `test=cuts`, control test `cut_lag` and its 400-episode
  soak with seeds 1 to 12, the cycle model). The reported stream leaves its
  beat at E512.
- Release 1.4, configuration runs: runs of 1 to 16 configuration beats
  between groups keep credits 2, 3 and 3 cycles apart and every beat at 20
  cycles at answer times of 2 to 8 cycles (bench `test=phases`, control test
  `config_runs`). Each bypass entry loads through its own clock gate, which
  keeps synthesis at 95,851 cells, under the specification's ceiling.
- Release 1.4, history read: no result depends on the SRAM's read data
  while its read enable is low; the sign-off's SRAM model gives other data
  there, on which release 1.3's RTL fails `test=pauses +seed=1`, and CI also
  runs every bench run with a model that holds.
- Release 1.4, SRAM margin: the checks are 55 ps at SS and FF in both modes,
  and timing is met with them (setup +32.3 ps, hold +11.7 ps, run 027).
- Release 1.4, tests: each of the four changes has a test that fails on
  release 1.3 and passes now (tb/README.rst, tests/ctrl/README.rst), and the
  out_valid reset mutant that survived on the new RTL is caught by
  `test=reset`. The ECO retries a route that stops on a pin without access
  point with that pin's net.
- Documents: the interface states when the readout and the peak detector
  pause, how credits count, what a reset restores and the drain's bound;
  the specification gives the accuracy of r as the largest errors found by
  `model/accuracy.py --search 4` (every bin with h = 1 to 4, every N and
  every S from x = 0.5): 1.06, 1.68 and 3.74 units of 2^-14 below 0.9, to
  0.95 and near full scale; below x = 0.5 only random draws were run.
- Earlier releases: the rejection flag (1.2, in the RTL from 1.3), regions,
  the ECO's neighbour rule and the models' input capacitance ranges (1.3).
  No script or patch of an earlier ECO is left in main; release 1.2's stay
  in 323d0da.

Open:

- Clock skew at SS: the plan's 30 ps is missed, 51.7 ps at SS and 34.4 ps
  at FF in run 027 (own clock report; best 36.1 ps in run 014), listed in
  `signoff/pending`. `make signoff` exits 1 on the own clock check.
- The token FIFO proof does not close with the 12-entry bypass queue, so
  the configuration-pop guard is not shown to be redundant (its mutant
  survives); listed in `signoff/pending`, run in full by `make signoff`
  (`check-proofs` fails) and reported as not run in CI
  (`tests/proofs/README.rst`, Results).
- Release 1.4 has no `make signoff` run from a clean checkout of the
  commit that holds its views (d0d987f or later). Its build repeats and
  its `signoff` step passed on run 027's build, but that run was started
  at 31e846b, before the views existed. A whole run takes about 3.5 hours
  (2.8 hours of stages in run 027, run side by side, and the sign-off), and
  that did not fit after the views were made. Listed in `signoff/pending` (`release_run`).
- The databases of the route, the ECO and the final stage differ between
  runs 026 and 027 by a few hundred bytes, and where they differ was not
  found. Their DEF, guides and pin access are equal, and so is every view
  built from them.
- Two runs side by side need their ECOs' whole-die router checks (about
  22 GB each) not to overlap. In runs 026 and 027 they overlapped, and
  the kernel stopped run 026's ECO, which was then run again.
- The east strip is the densest region, 66.2% on the final database
  against 56.1 to 57.8% elsewhere; its width still follows run 019's areas.
- The order tokens' paths pass between the port strips more than once; they
  meet timing in run 027.
- The ECO's neighbour rule does not leave clock nets out (run 024 routed
  `clock_free_333` and a bypass entry's clock clone again; run 027's ECO
  changed the wiring of 8 untouched signal nets); sign-off's `clocks`
  passed.
- The fixed latency is promised for groups of whole bin rows; around a cut
  row beats can leave up to two cycles late (interface, section Latency
  and throughput).
- The flow's own reading of shift mode is partial (OpenSTA passes no rising
  edge through the kit's clock gates with their test enable high), so the
  flow judges shift hold with `scan_en` free and the shift models are
  written that way; sign-off times both modes in full.
- The token proof models the three control units with their clock gates
  ungated, resets at clock edges only, and functional mode only.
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
| views/ | the abstract, timing models and manifest of release 1.4, generated by make handoff on run 026's build and copied by make views (run 027 built the same) (release 1.3's are in views/ of 278c3f4, release 1.2's in views/config_flag of 323d0da) |
| runs/ | run table, run records and layout pictures |
