R18: the final netlist matched to the RTL with the tile cache
=============================================================

Sign-off's rtl check pairs every register of the netlist with one of the RTL and proves that their next states
agree. On run R15b's layout (RTL without the tile cache) it reported 88 of 14,110 registers differing, through
7 RTL registers without a partner. The RTL has since gained the tile cache (tile_tags, with its tile_first_set,
and the fetch's fetch_tracker), whose registers must pair too.

We ran the check as in run R09, on the flow's ``place/3_global.odb`` (``make -f flow/flow.mk flow-place
FLOW_THREADS=4`` in a build folder of our own) with a scratch copy of signoff/deint.toml whose odb was that
database, and ``--only rtl``.

Cause
-----

On commit bf611db the check gave:

::

    FAIL  rtl          5 of 6 items passed, 273 s
            fail registers: 112 of 18394 registers' next states differ from the RTL: u_ref_fetch.first_col[1][0], u_ref_fetch.first_col[2][0], u_ref_fetch.first_line[1][0], u_ref_fetch.first_line[1][1], u_ref_fetch.first_line[1][2] and 107 more
            note: 10 registers of the RTL have no partner: u_window_cache.g_stream[0].u_stream.line_last[0], u_window_cache.g_stream[0].u_stream.word_last[2], u_window_cache.g_stream[0].u_stream.word_last[1], u_window_cache.g_stream[0].u_stream.word_last[0], u_window_cache.g_stream[0].u_stream.line_last[2] and 5 more
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

points.txt listed the 112 as unmatched (the three window streams' stage2 registers and the fetch's clamped
window bounds) and 28 more as undecided (the fetch's lookup_col and lookup_lines, the blend's motion_b). The
ten RTL registers without a partner are the low bits of two field copies, which the check names after the first
net that they drive:

=========================  =====================================  ==========================
unit                       register                               loaded on field_start
=========================  =====================================  ==========================
window_cache               word_last[2:0], line_last[2:0]         ``3'b111``
ref_fetch                  line_last[2:0]                         ``3'b111``
ref_fetch                  col_last[0]                            1
=========================  =====================================  ==========================

These flops have no reset and hold their value between field starts. The opt_dff passes inside ``synth`` took
their undefined start for the constant that they load and replaced them with it (``Setting constant 1-bit``
in the synthesis log, in the module-level opt passes and, for col_last[0], after techmap). As we read it, the
check gives a register without a partner a free start value, so the clamps against line_last and word_last
differ in the cycles before the first load. Flops that load a constant in every cycle, such as the fetch's first_line[0][2:0],
are removed too and were not reported. We read this as a synthesis choice that the check does not credit, not
a fault of the check, and it is the same case as window_cache's pending_first in run R09, where
``opt_dff -keepdc`` was given after flattening only.

Fix
---

Two commits to flow/synth.tcl:

- ``synth -top deint -noabc -nofsm`` is written out as the commands that it runs (commit 7574a64). The netlist
  is the same byte for byte.
- The opt passes of the generic synthesis run with ``-keepdc`` in ref_fetch and window_cache and without it
  elsewhere (commit 9599a63). The ten bits are kept, and after flattening they are one flop,
  ``u_window_cache.line_last[0]``, which the check pairs with all of them.

Results
-------

rtl check on the scratch global placement of each commit, and the synthesized netlist's size
(reports/synth_flat_stat.txt for the flat netlist, reports/synth_units.txt for the count by unit):

=============================  ============  ============
figure                         bf611db       9599a63
=============================  ============  ============
rtl verdict                    FAIL          PASS
registers proved               18,254        18,399
registers differing            112           0
registers undecided            28            0
RTL registers, no partner      10            0
netlist registers, no partner  0             0
macro inputs differing         0 of 468      0 of 468
check run time                 273 s         138 s
flat cells                     69,950        70,180
flat cell area (um2)           701,400.2     703,875.1
flat flops                     17,786        17,791
cells by unit                  73,703        73,705
cell area by unit (um2)        762,107.2     766,642.8
=============================  ============  ============

The passing run's items:

::

    PASS  rtl          6 of 6 items passed, 138 s
            pass outputs: 143 of 143 outputs proved equal to the RTL
            pass registers: 18399 of 18399 registers' next states proved equal to the RTL
            pass clocks: 18366 of 18366 registers' clocks and edges proved equal to the RTL
            pass resets: 18366 of 18366 registers' resets and sets proved equal to the RTL
            pass macros: 468 of 468 macro inputs proved equal to the RTL
            note: compared only with scan_en = 0, test_mode = 0

The tile cache's registers are among those proved: 3,639 flops of tile_tags and 3,395 of ref_fetch, of which
1,411 are the tracker's.

The flat netlist grows by 230 cells (0.33%) and 2,475 um2 (0.35%), and by five flops. One is the kept
field-copy bit. The other four are ref_fetch's col_last[7:4], which synthesis no longer merges with the equal
bits of width_last. The rest of the growth was not traced to its cells. ABC moves these figures by some
hundreds of cells between netlists. One more ``opt_clean`` in
the script, which changes no logic, moved the old netlist by 7 cells and 757 um2 and the new one by 353 cells
and 1,000 um2 (69,827 cells, 702,875.4 um2). We tried ``-keepdc`` on the opt passes of every unit as well. It
also keeps flops with a reset that stay at their reset value, such as the interpolator's assembler levels, and
gave 70,038 to 70,781 cells and 704,422 to 704,802 um2 in three variants of the script, so we kept it to the
two units. The count by unit gains 4,536 um2, about half of it in refine_search and the interpolator, whose
RTL and flops did not change. Their generic netlists hold the same cells as before in another order (refine_search's
was compared), which is enough to move ABC.

Not checked
-----------

- The detailed placement and the final database. The check ran on global placements only.
- The other sign-off checks on the new netlist (equiv, gatesim, size, structure, crossings) and timing. The
  flow's CI subset (``make flow-ci``) passes on the new global placement, with 0 problems in both modes.
- Synthesis still removes some flops of the same kind elsewhere (each window stream's col[0] and
  word_first[1:0]). The check did not report them, so they were left as they are.
