Run 07: normalization with the sample scaled ahead of the product (not kept)
============================================================================

A trial of commit ``04b6bfb`` on the flow of run 06 with the repair of run 08. The normalization
computed q = sat((v 2^z yq + 2^18) >> 19, 11) instead of sat((v yq + 2^(18-z)) >> (19-z), 11), the same
integer, so that the variable shift stood in front of the multipliers and the path from the product
register into the working columns lost its shifter.

.. code-block:: text

   159474 4.67E+04 cells                                      (run 06 RTL: 151927 4.58E+04)
   synth: 1070.13 s
   [INFO RSZ-0094] Found 1263 endpoints with setup violations.
        0* | ... | -286.483 |   -48738.5 | ... |   1263 | u_qr.normalize_re\[0\]\[20\]$_DFFE_PP_/D
      170* | ... | -101.563 |   -40206.1 | ... |   1263 | ...

The wider products (30 x 4 bits in sixteen slices) and the 46-bit adders added 7,547 cells. Before
repair the placement was worse than run 06 on every figure, and the worst endpoint was still a
normalization register. Early in repair its worst slack came to -101.6 ps, where run 06 stood at
-144.5 ps after 370 iterations, but the run was stopped before repair ended, so the gain was not
established.

The mutant check of ``04b6bfb`` caught 25 of 30 against a bar of 26. Its new survivor forces bit 8 of
the first carry-save sum of the normalization product to 0. That bit holds the lowest bit of the sample
scaled by 2^z, which is zero whenever z is at least 1, and z is at least 1 for every reachable norm: the
first layer's norm is at most 8 (4 x 2048)^2 / 16 = 2^25, projection never raises it, and only a norm of
2^26 or more gives z = 0. No test at the ports can reach the mutant.

The change was reverted (``6b7d239``) for its 5% of extra cells, with no finished run to show a gain.
