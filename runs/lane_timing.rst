Lane timing closure
===================

The first lane RTL (commit 8f9f57c) missed the period by 143 ps once
placed, and by 804 ps at global placement. We restructured the lane in five
steps, each judged with ``make BUILD=build/lane-timing FLOW_THREADS=4
lane-global`` or ``lane-place``. Figures are mode ``func`` at SS from
``reports/*_func.summary``. Global placement has no timing repair and
leaves buffer chains on every net of high fanout, so only the placed
figure is judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - RTL
     - WNS (ps)
     - TNS (ns)
     - Placed cells
     - Worst endpoint
   * - place0
     - placement
     - 8f9f57c
     - -143.4
     - -162.7
     - 45,944
     - ``mismatch_event`` (write-buffer forward, 256-bit compare)
   * - place2
     - placement
     - A, B
     - -47.0
     - -7.0
     - 51,429
     - ``out_eor`` (``out_spill_grant``, queue mux)
   * - place4
     - placement
     - A to D
     - -5.0
     - -0.015
     - 54,011
     - ``out_data[7]`` (``out_spill_grant``)
   * - place5
     - placement
     - A to E (commit 8faef23)
     - -14.0
     - -0.339
     - 54,312
     - ``row_valid[310]`` (``l3_forward``, fill decode)

The lane core grew from 166.32 x 153.9 um to 166.32 x 162.0 um between
place0 and place2, so utilization is not comparable across that step.

Changes
-------

- A. The L3 drop mask is no longer a second window test. The drop masks
  of the beats at L2 and L3 are registers that follow each drain take of
  their row. Keep-first, the last-write bypass and the L2 row-valid bit are
  looked up one stage early. L4 has per-byte selects, and the keep-first
  compare is registered per byte before the reduction, so
  ``mismatch_event`` comes one cycle later. The drain registers the head
  row's mask and completeness when it chooses a run, and each context
  keeps its next row, so the take path uses no 512-bit selection.
- B. Counters are built from bytes with registered carries
  (``tre_lane_counter``). The last beat of a run is found one beat ahead.
- C. A full new beat takes its payload bank ahead of the drain, so no
  stall decision at L3 depends on the drain. ``BEATS`` is counted by
  bytes, and the bitmap write mask has one select per half and parity.
- D. The output queues shift one cycle after each grant, so the grant only
  chooses between fixed registers.
- E. Write-buffer hits are registered from the tags the buffer will hold.

Latency stayed at 6 cycles to the offer and 8 to the output, and the
lane's unit bench and all 12 top-level runs passed after each step. The
lane grew from 37,940 cells and 8,516 flops to 44,610 cells and 9,011 flops
at synthesis.

Reports
-------

place0, worst groups (slack in ps, endpoints):

.. code-block:: text

   -143.4     1 mismatch_event_reg/D
   -137.7     6 u_pipe.u_bitmap.g_parity[].u_rf.u_macro/wmask_in[]
   -129.5   512 summary[]_reg/D
   -125.9     1 u_pipe.l3_rmw_reg/D
   -125.1     6 u_csr.behind_count[]_reg/D
   -124.9   149 out_data[]_reg/D

place5, every failing group:

.. code-block:: text

   -14.0     7 row_valid[]_reg/D
   -13.9    46 out_data[]_reg/D
   -11.9     1 src_beat[]_reg/D
    -8.8     5 summary[]_reg/D
    -3.1     1 u_pipe.l3_drop[]_reg/D
    -2.8     5 next_mask[]_reg/D
    -0.8     1 u_context.g_ctx[].present_q_reg/D

Not done: hold was not repaired in these runs (hold WNS -9.7 ps at FF with
ideal clocks), and ABC still maps for a 700 ps target without seeing the
60% port budgets, so the grant paths are left to repair.
