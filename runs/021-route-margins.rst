Run 021: run 020 from global route, with margins for the routed block
=====================================================================

Run 021 rebuilt run 020's block from its clock-tree database in a build
folder of its own (8 threads), with global route keeping 30 ps of setup
and 20% of slew margin, from the files of 9037aaf. The margins answer run 020, where the
pending configuration's paths read +5.4 ps at global route and -22.8 ps
routed and extracted, and where 27 slew misses on the routed block sent the
ECO's slew repair onto those paths.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - other figures
   * - global route with repair
     - +28.0 ps
     - +12.0 ps
     - ``repair at global route ends short after 3 rounds`` (setup read -52.1, +18.1, +22.0 and +28.0 ps after the reroutes); 105,882 cells, 13,677.8 um2; 2,116 s
   * - detailed route
     - -15.5 ps
     - +7.8 ps
     - 0 router markers, 593,483 um of wire, 2 slew misses
   * - ECO
     - +1.0 ps before its route
     - +6.5 ps before its route
     - 1 slew buffer, 3 cells resized, 4 hold buffers; hold repair stopped at ``u_lane[1].u_gate_loop4.u_icg/SE``; 726 nets routed again (323 of them for wiring over a new or moved cell); the router ended with 1 marker, a short on M2 between ``_015685_`` and ``_016213_`` at (93.77, 112.19) um; 1,774 s
   * - final (flow's own timing, extracted per corner)
     - -61.3 ps at ``u_in_port.pending_d[4]``, TNS -2.08 ns
     - +11.8 ps in functional mode, +6.8 ps with ``scan_en`` free (``u_lane[1].u_gate_loop4.u_icg/SE``)
     - 106,082 cells, 13,692.4 um2

What the run decided
--------------------

- The margins helped the routed block (-15.5 ps against -22.8 ps, 2 slew
  misses against 27) but did not close it. Global route read the pending
  configuration's paths 43.5 ps better than the extracted route.
- The ECO's slew repair again put a ``BUFx2`` (``wire33224``) on the 147 um
  wire of that path from the east strip to the west, whose wire then read
  97 ps. The ECO judged setup at +1.0 ps before its route, with the new
  buffer's net estimated and not extracted, and the final timing read
  -61.3 ps. The slew repair of the ECO must not choose a weak buffer for a
  long wire, or must be judged on extracted wires; that was not changed in
  this run.
- Hold repair in the ECO stopped at +6.5 ps on the scan enable of a clock
  gate, and the route of its touched nets left one short. Neither happened
  in run 020.
- The paths themselves still cross between the port strips four times;
  their gates are shared by both ports' logic, and the rule of the most
  loads puts each with the larger share.

Not run on this build: the ``signoff`` command, the hand-off views and the
own checks.
