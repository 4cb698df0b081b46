Runs
====

======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
run     what                             stage reached    WNS (ns)   TNS (ns)   hold (ns)   overflow   DRC    cell area (um2)
======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
R01     first synthesis, lane count      synthesis        -          -          -           -          -      644,129 (24 lanes)
R02     first placement                  detailed place   -0.634     -28.4      +0.296      0 bins     -      821,330 (placed)
R03     placement after credit fix   detailed place   -0.186     -10.8      +0.298      0 bins     -      825,383 (placed)
R04     clock tree, first global route global route    -0.433     -22.4      +0.050      stopped    -      79,174 cells
R05     global route, reworked bands   global route     -          -          -           104%       -      -
======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
