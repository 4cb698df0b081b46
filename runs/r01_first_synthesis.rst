R01: first synthesis and the SAD lane count
===========================================

We synthesized the integrated RTL with the flow's Yosys stage (make flow-synth, approved cells only, slow corner Liberty) at both lane counts, before scan replacement and buffering.

======================  ==============  ==============
unit                    SAD_LANES = 32  SAD_LANES = 24
======================  ==============  ==============
refine_search           18,237          15,545
window_cache            17,663          15,841
interpolator            14,861          14,861
tile_tags                8,137           8,123
ref_fetch                4,965           4,977
line_store               1,430           1,430
mb_sequencer             1,088           1,088
csr                        438             438
out_stream                 294             294
side_intake                211             211
vector_cache               136             136
total cells             67,467          62,951
cell area (um2)        666,753         644,129
======================  ==============  ==============

The 32-lane column is from the RTL before the search was changed to request ahead, which moved its count by under 2% in a generic count. The window_cache column at 24 lanes includes the new read-port arbiter.

The plan's rule sets SAD_LANES to come nearest 36,000 cells, so it is 24. The workload bench run gives 118.56 cycles per MB at 24 lanes against 117.48 at 32, both within the 128 goal, because the read port now sets the rate.

Both totals are far above the plan's estimate of 36,000. The fetch path is the main gap: window_cache and tile_tags take 24,000 cells against 7,500 planned, mostly in the three clients' four-beat output buffers, the per-client stream generators and the 64-entry tag compare with lock masks. The search and the interpolator take 30,400 against 21,000. The specification's size limit (1.5 times its planned 72,000 cells) is met, and the outline follows from the synthesized area by the plan's rule.
