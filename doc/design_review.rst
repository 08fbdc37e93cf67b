Quartzite-PUC design review
===========================

The plan was reviewed against the requirements before any RTL was written.
Each finding below has the case that fails, its severity, what was changed
and the test or run that covers it. Findings R1 to R11 come from the first
review of the plan, S1 to S5 from a second reading of it. Bench runs are
named by their plusargs (``test=reset``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting one edge per register, the plan's own stages give 21 cycles of latency against a limit of 20.
     - serious
     - h x R runs beside loop0 to loop3 and joins at loop4; the advance decision counts the beat in the port register; the packer loads the output port register directly while the output FIFO is empty. The ledger gives 17.
     - bench ``test=workload`` (``FIGURE latency_cycles``)
   * - R2
     - A readout given one credit per FIFO entry sends a burst; beat i waits i cycles longer and latency varies.
     - serious
     - Credits are paced at the lanes' beat rate with at most 5 outstanding, and the readout must start beats 2 cycles apart (S5).
     - bench ``test=pauses``, ``test=workload``
   * - R3
     - Reset mid-group with the FIFO empty: advance is 0, no gated register sees an edge, stale items leave later with no order token and ``out_valid`` goes X.
     - serious
     - Every pipeline clock gate is forced on while the unit's reset is asserted; the history enables stay off.
     - bench ``test=reset``
   * - R4
     - Resetting the block alone while the partners keep their credit counts hangs the east link and overflows the west FIFO.
     - serious
     - ``rst_n`` is the reset of both links; the partners clear their credit state with it (interface, section Reset).
     - bench ``test=reset`` (partners reset in the same cycle)
   * - R5
     - Back-to-back groups with a configuration between them: the new reciprocal reached the multiplier while the old group's last bins were still ahead of it.
     - serious
     - R, k and d of the group travel with each item from the lane bus, so no stall can mix two groups.
     - bench ``test=config``
   * - R6
     - The reset synchronizer's second flop drives far more than 32 reset inputs, and cloning it would break the synchronizer's structure.
     - serious
     - One reset register per unit after the synchronizer; the cloning stage skips the synchronizer flops by name.
     - sign-off ``crossings``; own fan-out check on the final netlist
   * - R7
     - Sizing the core from the first synthesis with plain flops gives 55.7% utilization after the scan swap and taps, not 52%.
     - serious
     - The core is sized from the scan-swapped netlist with taps and macros.
     - floorplan check script in CI
   * - R8
     - At three lanes beats span 2 or 3 cycles and the latency alternates.
     - serious
     - The lane count is four; the three-lane gearbox and its due-time output are not built.
     - not applicable at four lanes
   * - R9
     - A 16-cycle drain leaves the last beat inside the pipeline.
     - minor
     - The drain runs 32 nulls, more than the 15 advances a bin needs from the lane bus to the packer.
     - bench ``test=framing`` (drain)
   * - R10
     - Back-to-back configuration beats mid-group behind a one-entry bypass freeze the engine.
     - minor
     - The bypass queue is as deep as the input FIFO, and credits count both, so a configuration never blocks the data behind it.
     - bench ``test=framing``
   * - R11
     - The south edge needs 19 pins, and M5 and M7 are vertical, so lane buses cannot run east-west on them.
     - minor
     - 19 south pins on M5 and M7; lane buses on M4 and M6.
     - floorplan check script in CI
   * - S1
     - The two ends leave reset a cycle or two apart, and credits sent by the earlier one are lost for good.
     - serious
     - Each end is out of reset by edge E6 after ``rst_n`` rises and no credit is sent before E8 (interface, section Reset).
     - bench ``test=reset`` (partners released first and last)
   * - S2
     - A configuration beat between two groups in a continuous stream left the lanes without a bin for two cycles, and the bins in flight took 19 cycles instead of 17.
     - serious
     - After a last-of-group beat the engine advances with nulls, and a new group may start at any phase of the loop, since bin 0 takes S = 0.
     - bench ``test=framing``, ``test=workload``
   * - S3
     - At three lanes, configuration beats inside a row can fill the bypass queue and deadlock the block.
     - serious
     - Three lanes are not built. Configuration beats belong between groups (interface, section Flow control), and a configuration inside a group at four lanes only pauses the lanes.
     - bench ``test=framing`` at four lanes
   * - S4
     - Port budgets computed from an ideal clock leave out the insertion delay of the tree.
     - serious
     - Port delays count from the mean clock arrival at the registers (the sign-off convention), so the insertion is inside the budget and the neighbours' trees are balanced to it at integration.
     - sign-off ``timing`` after the clock tree
   * - S5
     - A readout that saved credits over an idle period sends beats on consecutive cycles, and they queue.
     - serious
     - The readout must start beats at least 2 cycles apart even when it holds several credits.
     - bench assertion at the west port, all runs
