Runs
====

====  ==============================  ==============  ========  ========  =========  ========  =======  ==================
run   what                            stage reached   WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC      cell area (um2)
====  ==============================  ==============  ========  ========  =========  ========  =======  ==================
R01   first synthesis, lane count     synthesis       -         -         -          -         -        644,129 (24 lanes)
R02   first placement                 detailed place  -0.634    -28.4     +0.296     0 bins    -        821,330 (placed)
R03   placement after credit fix      detailed place  -0.186    -10.8     +0.298     0 bins    -        825,383 (placed)
R04   clock tree, first global route  global route    -0.433    -22.4     +0.050     stopped   -        79,174 cells
R05   global route, reworked bands    global route    -         -         -          104%      -        -
R06   fanout trees before repair      global route    +0.035    0         +0.050     55,968    -        74,946 cells
R07   first full pass, sign-off run   GDS, sign-off   -3.815    -5,253    -1.499     44,755    191,342  837,414 (routed)
R08   met5 over macros, clock tree    global route    -0.039    -0.04     -0.038     26,261    -        -
R09   netlist matched to the RTL      detailed place  -         -         -          -         -        588,685 (synthesized)
R10   floorplan from the data flow    global route    +0.053    0         +0.034     20,054    -        72,766 cells
R11   second floorplan round          global route    +0.050    0         +0.050     13,215    -        73,496 cells
R12   buses at macro width            global route    -0.179    -0.18     -0.002     22,907    -        60,011 (synthesized)
R13   floorplan R11 with buses R12    global route    -0.047    -0.05     -0.044     19,696    -        60,011 (synthesized)
R14   third floorplan, frozen size    global route    +0.040    0         -0.188     31,826    -        71,778 cells
R15   outline step, R14 floorplan     global route    -0.312    -0.31     -0.010     583       -        -
R15b  interpolator above VC1 only     detailed route  +0.051    0         +0.050     699       700      -
R16   beat-wide tile cache (AC1)      detailed place  -1.204    -133.0    -          -         -        701,400 (synthesized)
R17   tile cache, outline step        global route    -0.182    -0.80     -0.423     6,438     -        844,560 (placed)
R18   rtl check, field-copy flops     global place    -         -         -          -         -        703,875 (synthesized)
R19   open ways, density 0.50         global route    +0.050    0         -0.054     5,023     -        -
R19b  R19, routability-driven         global route    -0.101    -0.11     -0.021     5,102     -        -
R20   vector cache off west column    global route    +0.052    0         +0.020     1,475     -        1,021,980 (GR)
R20b  R19, interpolator above VC1     global route    +0.037    0         -0.081     4,351     -        -
R21   west way for wires, band 170    global route    +0.024    0         +0.050     443       -        -
R21b  R21, thin met1, met2 reserve    global route    +0.052    0         +0.028     87        -        -
R22   R21b, 30 congestion iterations  GDS, sign-off   -3.119    -967      -0.661     0         11       1,037,345 (GR)
R23   R22 rebuilt, SRAM branches      2 route passes  -0.120    -0.126    -0.033     0         42,237   -
R24   registered enables, RC model    detailed route  -0.544    -2.222    -1.534     0         0        -
R25   SRAM clocks on the route        GDS, sign-off   -0.763    -1.263    -0.001     0         31       1,114,917 (routed)
REL1  release 1.0, first start        global route    -1.259    -12.662   -1.009     0         -        -
REL2  release 1.0, d03d040, clean     detailed route  -0.523    -17.594   -0.657     0         0        -
REL3  release 1.0, 5f1403b, clean     detailed route  -0.363    -2.594    -0.016     0         1,213    -
R26   port registers as sign-off's     global route    -0.603    -19.725   -0.058     0         -        -
R27   branches on fresh routes         global route    -0.354    -2.411    -0.779     0         -        -
REL4  release 1.0, ee93c63, clean     GDS, sign-off   -0.353    -1.109    -0.126     0         0        1,108,109 (routed)
R28   R26's set on one-session route  global route    -0.823    -77.831   -0.790     0         -        -
R29   ECO round applied, REL4 route   GDS, sign-off   -0.142    -0.143    +0.001     0         0        1,113,325 (routed)
R30   long-wire and clock steps       ECO stage       -0.068    -0.073    +0.020     0         0        -
R31   R30 with the resize guard       GDS, sign-off   -0.126    -0.126    -0.256     0         61       -
R32   main's ECO round (1dc47f6)      GDS, sign-off   -0.240    -0.251    -0.006     0         0        -
R33   tree buffers moved (ae8e287)    global route    -1.191    -29.4     -          0         -        -
R34   registers to leaves (0e49dee)   GDS, sign-off   -0.129    -0.129    -0.004     0         0        1,110,740 (routed)
R35   port branches on the route      global route    -         -         +0.038     -         -        -
R36   two ECO rounds, 24 passes       GDS, sign-off   -0.254    -0.254    -0.057     0         0        1,114,590 (routed)
R37   clock step low, taps first      GDS, sign-off   -0.374    -0.374    +0.017     0         0        1,111,980 (routed)
R38   resizes legalized, round 3      GDS, sign-off   -0.087    -0.087    +0.007     0         0        1,112,300 (routed)
R39   buffer chains out (cd9d6bc)     GDS, sign-off   +0.089    0         +0.010     0         0        1,112,070 (routed)
R40   RTL mends, tracker of 72        global route    -1.817    -18.8     -0.647     103       -        -
R41   registered tracker head         global route    -2.796    -1,316.9  -0.364     242       -        -
R42   R41, hold on placement est.     global route    +0.002    0         +0.050     169       -        -
R43   AXI pins spread, bay mouth      global route    +0.044    0         +0.031     0, 32     -        -
R44   scan chains by clock domain     global route    -         -         -          232       -        -
R45   side pins, hold on route SPEF   global route    -1.808    -4.274    -1.134     0         -        -
R46   R45, timing after incr. route   global route    -1.809    -         -1.172     0         -        -
R47   R46, routed afresh, repaired    global route    -1.290    -9.596    +0.001     0         -        -
R48   resistance-aware routes         GDS, sign-off   +0.116    0         -0.035     0         0        1,133,520 (routed)
R49   ECO: shift hold, early taps     GDS, sign-off   +0.136    0         +0.011     0         0        1,133,840 (routed)
R50   empty build, diode model        GDS, sign-off   +0.169    0         -0.013     0         0        1,138,490 (routed)
R51   ECO and antennas after antenna  GDS, sign-off   +0.169    0         +0.040     0         0        1,140,040 (routed)
====  ==============================  ==============  ========  ========  =========  ========  =======  ==================

WNS, TNS and hold are the flow's own figures (flow SDC, slow corner for setup, fast for hold) at the stage reached,
except R07 and R22, whose figures are sign-off's worst in func (setup and hold both at ss_100C_1v60, TNS summed over
the missing endpoints). R06 gives them after the clock tree and its overflow after fifty congestion iterations;
R07's overflow is for ten, and its DRC column is the router's violation count. R08's overflow is its first global
route's, before repair, with ten iterations. So are R10's and R11's. R14's are from detailed placement with the func SDC,
before timing repair. R24's are from global routing, and its DRC column is the router's count before antenna repair. R25's are sign-off's
(func, setup at ss, hold at ff, TNS summed over the missing endpoints) after the ECO and antenna stages, and its DRC
column is sign-off's DRC hits, all at two mirrored buffers (runs/r25_closure.rst). REL1 is release 1.0's first start,
stopped by the route gate after antenna repair with diodes alone (runs/release_1_0.rst); its figures are the
global-route estimate's, as are REL2's, the second start from an empty build, whose DRC column is the router's count
(its ECO stage's round was too large to repair timing, and the start was stopped in the antenna stage). REL3 is the
third start, with the global-route stage on the branch session's route, stopped in detailed routing; its DRC column
is the router's count after pass 15. REL4 is the fourth start, the release (global routing in one session), whose
figures are sign-off's (func, setup at ss, hold the worst of the three corners, at tt) and whose DRC column is
sign-off's DRC hits. R26 and R27 are trials from the third start's clock tree, and R28 one from release 1.0's placement, judged at global routing (runs/r26_r27_trials.rst), with that stage's estimates. R29 to R32 take the ECO stage again on release 1.0's routed database, kept with every stage before it
(runs/r29_r32_eco.rst): their figures are sign-off's (func, setup at ss, hold the worst of the three corners, TNS
summed over the missing endpoints), but R30's, which are the ECO round's own estimate after its edits (the run was
stopped in the antenna stage, and its DRC column is the router's count); the others' DRC column is sign-off's DRC hits. R33 and R34
start from the clock-tree stage on release 1.0's placement (runs/r33_r34.rst); R33's figures are the global-route
stage's after setup repair, where it was stopped during hold repair, and R34's are sign-off's, as for R29. R35 is a trial of the global-route stage on R34's clock tree, stopped at the stage's last
estimate (EST-0005); its hold figure is that of its hold repair. R36 takes main's flow from detailed routing on
R34's global route (runs/r36.rst); its figures are sign-off's, as for R29, and so are those of R37, the ECO stage of
commit 2352a9b on R36's detailed route, whose hold passes at every corner. R38 and R39 (runs/r38.rst) take main's
ECO stage, in three rounds, on the same detailed route; R39 keeps R38's first two rounds by their digests and makes the
third anew. Their figures are sign-off's, as for R29; R39 is the first whose setup and hold pass at every corner. R40 to R42 (runs/r40_r41.rst) lay out the RTL mends of commits 31bd3e5 and 62a3c44 from an empty build; R40's figures are the global-route stage's after setup repair, with the hold figure at the start of its hold repair and the overflow of its first route. R41's are the route gate's, which refused it. R42's are those after setup repair and after hold repair on the placement estimate, with its first route's overflow; it stopped in antenna repair (GRT-0232). R43 to R47 (runs/r43_r47.rst) take the current RTL through the global-route stage. R43's figures are its global-route stage's after setup and hold repair, with the overflow of its first route and the congested gcells after its hold repair; the stage then stopped at its last estimate (EST-0005). R44's overflow is its first route's, where it was stopped. R45's are the route gate's, which refused it, with the overflow of its first route. R46 is a trial of R45's stage whose figures are those of the estimate after its incremental route, before antenna repair. R47 is a trial that routes the design afresh after hold repair and repairs again; its figures are the route gate's, which refused it. R48 (runs/r48.rst) takes the current RTL through every stage with the flow of commit ca8eb3f; its figures are sign-off's, as for R29 (hold is the worst of mode shift at ff; func's hold is +0.004 ns). R49 (runs/r49.rst) takes the ECO stage's third round again on R48's route with the flow of commit 1b3cbd1, in a copy of R48's build; its figures are sign-off's, as for R29 (hold the same in both modes at ff). R50 (runs/r50.rst) builds the same RTL from an empty build and runs the antenna stage of commit 662fca2, which counts a diode as diffusion only; its figures are sign-off's, as for R29 (hold the worst of both modes at tt). R51 (runs/r51.rst) runs the antenna-ECO stage of commits 6883d22 and 9200334 on R50's antenna-stage database, in R50's build; its figures are sign-off's, as for R29 (hold the same in both modes at ff).

