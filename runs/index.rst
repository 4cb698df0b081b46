Runs
====

======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
run     what                             stage reached    WNS (ns)   TNS (ns)   hold (ns)   overflow   DRC    cell area (um2)
======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
R01     first synthesis, lane count      synthesis        -          -          -           -          -      644,129 (24 lanes)
======  ===============================  ===============  =========  =========  ==========  =========  =====  ==================
