Run 09: the landed placement stage run to the end
=================================================

The RTL of ``647ef11`` and the flow of ``cb0a363``: run 08's placement with its setup repair bounded at
500 iterations, now run to the end. Everything up to detailed placement repeats runs 06 and 08 exactly.

.. code-block:: text

   [INFO RSZ-0094] Found 624 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 31 out of 624 (5.00%) violating endpoints...
          0* | ... | -259.632 |   -38193.2 | ... |    624 | u_qr.normalize_im\[0\]\[4\]$_DFFE_PP_/D
        500* | ... | -144.521 |   -33662.8 | ... |    624 | u_qr.g_lane\[1\].u_project.update_re_re ...
      final | ... 2892 resized ... | -168.562 |   -30164.1 | ... |    453 | u_qr.g_lane\[1\].u_project.update_re_re ...
   [INFO FLW-0301] SS max: worst slack -166.2 ps, total negative slack -15399.4 ps
   [INFO FLW-0301] FF min: worst slack -4.5 ps, total negative slack -4.5 ps
   Design area 47162 um^2 43% utilization.

The repair's last pass, after the iteration bound, swaps threshold voltage on 2,892 instances. That
halves the total negative slack but gives back 24 ps of the worst slack, so the stage ends at -166.2 ps.

.. list-table::
   :header-rows: 1

   * - placement, SS
     - run 06 (before repair)
     - run 09 (end of stage)
   * - worst slack
     - -259.6 ps
     - -166.2 ps
   * - total negative slack
     - -38.2 ns
     - -15.4 ns
   * - failing endpoints
     - 624
     - 453
   * - hold at FF, before hold repair
     - not measured
     - -4.5 ps
   * - area
     -
     - 47,162 um2, 43% of the core

The failing endpoints of the run's database, grouped by start and end register (2,000 paths, one an
endpoint, read with OpenSTA at SS with placement parasitics):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst, ps
     - endpoints
   * - ``u_qr.update_q_re``, ``update_q_im``
     - the projection lanes' update products
     - -166.2
     - 80
   * - ``u_tone_store.tones_written``
     - SRAM address registers
     - -95.9
     - 6
   * - the square-root unit's shift register (shared with the normalization)
     - ``u_qr.normalize_re/im``, ``dot_q``, ``dot_v``, ``update_q``, ``update_v``
     - -92.0
     - 81
   * - ``product_im``, ``sum_im``, ``row_re`` in a lane
     - ``residual_im``, ``sum_im``
     - -85.2
     - 16
   * - ``u_qr.dot_q_im``
     - the lanes' inner products
     - -85.0
     - 21
   * - the detector's branch ``wide_sum``
     - ``u_distance.q``
     - -56.0
     - 31
   * - ``csr_rst_n``
     - AXI4-Lite ready and valid outputs
     - -40.2
     - 5

The update operands stand beside the engine's column select and the lanes' multipliers far from it: on
the worst path the wire and its buffers take 375 ps before the first gate of the multiplier. The
normalization's shift still feeds the operand registers through the write select and the read select of
the working columns. Run 11 takes up the second. The reset paths are asynchronous assertion (below).

The reset port paths to the AXI4-Lite outputs are the ready and valid outputs falling as soon as
``csr_rst_n`` falls, which the interface requires and the testbench checks after each fall. They were
held to 1 ns less the 900 ps output budget. That bound has no meaning for an asynchronous assertion, and
after the clock tree (run 10) the output budget moved with the CSR clock's latency and the same paths
read -500 ps. The constraints now declare the paths from the reset ports to the outputs false, with that
reason.
