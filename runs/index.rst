Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with the func constraints, 5% OCV and placement
parasitics, and clocks are ideal before the tree, so hold is not yet
meaningful. Overflow and DRC columns stay empty until the first global and
detailed routes. Times are of 2026-12-23.

====  ===========  ==================================  ==========  =========  ========  ========  =====  ===========
run   level        stage reached                       WNS ps      TNS ps     hold ps   overflow  DRC    cell area
====  ===========  ==================================  ==========  =========  ========  ========  =====  ===========
1     c2c_link     synthesis, HDR_DEPTH 4, 8, 12, 16   -4 est.                                           see depth
2     c2c_link     placed (08:18)                      -92.9       -63,586    -10.0                       
3     c2c_link     placed (08:30, new RTL)             -92.1       -1,009     -8.7                        14,086 um2
4     c2c_link     placed, setup repair (08:33)        +51.7       0          -8.7                        14,281 um2
5     c2c_link     placed, HDR_DEPTH 16 (12:00)        +40.0       0          -9.0                        see plan
6     c2c_gateway  placed, stub partition (run 1)      -6,911      -13.7e6                                13,477 um2
7     c2c_gateway  placed, slices claimed, buffers     -38.8       -2,035     +16.7                       9,059 um2
8     c2c_gateway  placed, HDR_DEPTH 16 link (12:05)   -10.8       -24.9      +2.1                        9,088 um2
9     c2c_link     placed, container 330 ps (12:15)    +48.1       0          -8.7                        15,376 um2
10    c2c_gateway  placed on run 9's abstract (12:18)  -22.2       -123.4     +3.3                        9,114 um2
11    c2c_link     tree, macro branch at the port      -16.6 grt   -27.7      +11.9     78                 
12    c2c_link     routed, gates on ready (13:45)      -3.7 grt    -4.7       +13.9     43        0        
13    c2c_link     sign-off on routed layout (14:15)   +3.1        0          +3.4      43        74 V1    
14    c2c_link     M2 rails, macro buffers apart       +2.8        0          +3.1                         
15    c2c_link     routed, c27151a, whole sign-off     +14.9       0          +2.8      127       0        13,614 um2
16    c2c_gateway  routed on run 9's views (15:18)     -87.5       -114,111   -5.9      581       notch    
17    c2c_gateway  RX slice regions (taken back)       -123.6 grt  -228,548   -2.4      88,444             
18    c2c_gateway  routed, 3e6f991                     -116.6      -207,997   -2.3      777       notch    13,896 um2
19    c2c_gateway  grt, run A (slice enable, cuts)     -145.1 grt  -165,764   +0.8      102                 
20    c2c_gateway  grt, run B (port slices, regions)   -109.7 grt  -112,202   -0.5      924                 
21    c2c_gateway  grt, run C (spans, clock trunks)    -66.1 grt   -53,221    +4.1      146                 
22    c2c_gateway  grt, run D (hold keeps setup)       -44.4 grt   -39,850    +0.1      148                 
23    c2c_gateway  grt, run E (ready last, reverted)   -63.3 grt   -59,778    +0.3      70                  
24    c2c_gateway  routed, run F (= D)                 -41.3       -31,092    -12.2     148       notch    
25    c2c_gateway  routed repair, 801ea6f              -36.4       -26,446    +3.5      148       notch    15,690 um2
26    c2c_gateway  sign-off on run 25                  -42.7       -32,970    met                 notch    
27    c2c_link     whole sign-off, c27151a (PASS)      +14.9       0          +2.8      0         0        13,614 um2
28    c2c_link     whole sign-off again, c27151a       +14.9       0          +2.8      0         0        13,614 um2
29    c2c_gateway  trial: rows cut, wide M8 and M9     -36.4       -12,680    -0.9      92        notch    
30    c2c_gateway  routed, b682f8b                     -45.7       -31,176    +9.6      82        notch    15,513 um2
31    c2c_gateway  whole sign-off on run 30            -32.2       -10,700    -2.4                0        15,167 um2
32    c2c_gateway  trial, not kept: tree, hold 16 ps   -36.6       -12,890    -5.3                         
33    c2c_gateway  constraint checks alone on run 30                                                          
34    c2c_gateway  routed, 624c1b7 (tree kept, ports)  -47.7       -28,479    +5.4      577       notch    15,772 um2
35    c2c_gateway  sign-off slack, electrical, run 34  -35.5       -11,620    +0.4                               
36    c2c_gateway  whole sign-off on run 34 (OPEN)     -35.5       -11,620    +0.4                0        15,427 um2
37    c2c_gateway  routed, 96ad42b (segmented pins)    -47.7       -28,479    +5.4      577       notch    15,772 um2
38    c2c_gateway  whole sign-off on run 37 (OPEN)     -35.5       -11,620    +0.4                0        15,427 um2
39    c2c_gateway  sign-off placement alone, run 37                                                          
40    c2c_gateway  trial A: tree, useful skew          -97.0
41    c2c_gateway  trial B: routed, clock repair       -47.6       -28,544    +2.5
42    c2c_gateway  trial C: ready last, GRT            -78.9       -35,905    +0.8      88
43    c2c_gateway  trial D: RX ready last, GRT         -63.8       -3,338     -1.2      190
44    c2c_gateway  trial D: routed                     -56.0       -6,860     +10.0     190       notch
45    c2c_gateway  sign-off slack, electrical, run 44  -71.6       -29,760    +8.0
46    c2c_gateway  trial E: ports 0 to 2, GRT stopped                                   16,020
47    c2c_gateway  probe: SLVT twins alone, run 34     -6.8        -117       +5.4
48    c2c_gateway  S1: SLVT barred but routed          -17.5       -5,743     +10.1     150       notch
49    c2c_gateway  sign-off slack, electrical, S1      -13.4       -2,872     +4.8
50    c2c_gateway  S2: SLVT in every repair            -14.6       -970       +9.9      119       notch
51    c2c_gateway  sign-off slack, electrical, S2      -8.2        -103       +8.2
52    c2c_gateway  S3: S2, SLVT flops, 2nd repair      -12.4       -359       +9.9      119       notch
53    c2c_gateway  sign-off slack, electrical, S3      -5.9        -36        +8.2
54    c2c_gateway  S3 with more rounds (same)          -12.4       -359       +9.9      119       notch
55    c2c_gateway  X2: S3, skew buffers, 2 ps          -12.3       -89        +9.9      119       notch
56    c2c_gateway  sign-off slack, electrical, X2      -6.8        -30        +6.2
57    c2c_gateway  X3 = e8594a0: skew, no guard        -5.6        -21        +9.9      119       notch
58    c2c_gateway  sign-off slack, electrical, X3      -3.6        -3.6       +6.1
59    c2c_gateway  whole sign-off on run 57 (FAIL)     -3.6        -3.6       +6.1                0        16,362 um2
60    c2c_gateway  E1 = 1564eea: ECO, 162 hold bufs    -3.2        -3.2       +10.1     119       notch    
61    c2c_gateway  sign-off slack, electrical, E1      +0.6        0          +6.1
62    c2c_gateway  whole sign-off on run 60 (OPEN)     +0.6        0          +6.1                0        16,350 um2
63    c2c_gateway  whole sign-off on run 60 (OPEN)     +0.6        0          +6.1                0        16,350 um2
64    c2c_gateway  sign-off placement alone, 1564eea
65    c2c_gateway  M1: fatal flags moved, rx 12%       -10.9       -4,209     -4.7      116       notch
66    c2c_gateway  M2: M1, mesh on routed repairs      -5.6        -2,821     +10.1     169       notch
67    c2c_gateway  M3: mesh at the route gate          -3.9        -5.9       +10.1     119       notch
68    c2c_gateway  M4: M3, parasitics before pick      -6.6        -1,238     -0.6      119       notch
69    c2c_gateway  M5: M3, extraction not timed        +0.9        0          -6.6      119       notch
70    c2c_gateway  M6: M3, extracted mesh edge         -4.9        -32.3      +10.1     119       notch
71    c2c_gateway  M7 = 644b612: M6, link 0 rx 15%     +2.3        0          +10.1     45        notch
72    c2c_gateway  M8: M6, link 0 rx 12%               -2.7        -2.7       +10.1     487       notch
73    c2c_gateway  whole sign-off on run 71 (OPEN)     +2.9        0          +8.3                0        15,730 um2
74    c2c_link     routed, layout A, RTL fix, derates  +6.6        0          +3.5                0        
75    c2c_link     whole sign-off on run 74 (FAIL)     +9.8        0          +2.9                0        13,607 um2
76    c2c_gateway  routed on run 74's views            +0.2        0          +2.6      95        notch    
77    c2c_link     routed, layout B = dc242cb          +18.2       0          +3.9                0        
78    c2c_link     whole sign-off on run 77 (FAIL)     +20.2       0          +3.8                0        13,618 um2
79    c2c_gateway  routed on run 77's views, 0ad698b   +1.3        0          +10.2     57        notch    
80    c2c_gateway  whole sign-off on run 79 (FAIL)     -3.2        -11.9      +9.7                0        15,565 um2
81    c2c_gateway  trial: SLVT capture flops, 8 ps     +1.8        0          +5.0      57        notch    
82    c2c_gateway  sign-off slack, electrical, run 81  -3.5        -11.9      +4.4                               
83    c2c_gateway  trial: skew guard 5 ps, no leaf                                                               
84    c2c_link     whole sign-off on run 77 (PASS)     +20.2       0          +3.8                0        13,618 um2
85    c2c_gateway  trial 1: input ECO at 25 ps         +1.2        0          +7.6      57        notch    
86    c2c_gateway  sign-off slack on run 85            +4.9        0          +3.9                               
87    c2c_gateway  trial 2: one-load buffers only      +3.1        0          +7.5      57        notch    
88    c2c_gateway  sign-off slack on run 87            +5.5        0          +4.6                               
89    c2c_gateway  trial 3: SLVT twins, kept           +3.1        0          +7.5      57        notch    
90    c2c_gateway  sign-off slack on run 89            +5.5        0          +4.6                               
91    c2c_gateway  trial 4: capture flops SLVT too     +3.1        0          +7.5      57        notch    
92    c2c_gateway  trial 5: inputs late in repair      +3.3        0          +5.9      57        notch    
93    c2c_gateway  routed, 73baa19 (run 89's DEF)      +3.1        0          +7.5      57        notch    
94    c2c_gateway  whole sign-off on run 93 (OPEN)     +5.5        0          +4.6                0        15,216 um2
95    c2c_gateway  flat probe: link clock buffers out  +18.7 flat             -2.2
96    c2c_gateway  trial 1: skew plan ahead of leaves  +3.0        0          +8.4      57        notch    
97    c2c_gateway  trial 2: plan on leaf outputs                                        57        notch
98    c2c_gateway  trial 3: plan, 5 ps flat hold       +3.0        0          +8.4      57        notch    
99    c2c_gateway  sign-off slack on run 98            +10.1       0          +5.5                         
100   c2c_gateway  trial 4: plan ahead of repair       +4.0        0          +6.0      57        notch    
101   c2c_gateway  routed, 75aba45 (run 98's DEF)      +3.0        0          +8.4      57        notch    
102   c2c_gateway  whole sign-off on run 101 (OPEN)    +10.1       0          +5.5                0        15,219 um2
103   c2c_gateway  75aba45 without the plan            +3.1        0          +7.5      57        notch    
104   c2c_link     make signoff from clean (PASS)      +20.2       0          +3.8                0        13,618 um2
105   c2c_gateway  make signoff from clean (OPEN)      +10.1       0          +5.5                0        15,219 um2
106   c2c_gateway  trial A: launch setup kept, 5 ps    +2.9        0          +8.3      57        notch
107   c2c_gateway  trial B: A with SLVT launch flops   +2.9        0          +8.3      57        notch
108   c2c_gateway  trial C: kept at 2 ps, 0cc9add      +2.9        0          +8.3      57        notch
109   c2c_gateway  trial D: C, outputs' hold margin    +1.7        0          +5.8      57        notch
110   c2c_link     make signoff, 0cc9add (PASS)        +20.2       0          +3.8                0      13,618 um2
111   c2c_gateway  make signoff, 0cc9add (OPEN)        +10.2       0          +5.0                0      15,219 um2
====  ===========  ==================================  ==========  =========  ========  ========  =====  ===========

From run 11 on, slack is on the propagated tree; rows 13 to 15, 26 to 29,
31, 32, 35, 36 and 38 are sign-off's own figures, the others the flow's. Runs 28
to 46 are of 2026-12-24. Run 37 rebuilt the top from its floorplan on the
partition's segmented abstract and gave the same DEF as run 34; run 38 passed
the static IR check (0.94% on VDD), and run 39 stopped on the placement
check's range check again. Runs 40 to 46 are trials
on the way to closing top setup, none kept (record Top setup closure,
section Useful skew and the ready selecting last); run 45 is sign-off's.
Run 34's overflow is its global route's, which
detailed routing cleared. Run 33 passed sign-off's clocks, sdc, constrained and
exceptions checks, which had timed out in run 31. "notch" marks the 10,922 router markers between the CHI
pins and the notch, which sign-off's routing check does not count (run 31).
Runs 47 to 63 are of 2026-12-25. Rows 49, 51, 53, 56, 58, 59, 61, 62 and 63
are sign-off's figures, run 63 from commit ``7216db4`` with the new reset
check in the top's bench, and run 60's are the flow's route report (record Top
setup closure, section Hold buffers off near-critical paths).
Runs 74 to 84 are of 2026-12-26, on the repaired RTL with the macro's check
derates (record Ring reset window, DAT rate and macro check derates); rows
75, 78, 80, 82 and 84 are sign-off's figures. Run 76's route step stopped on
the router DRC gate before the markers were listed, and runs 81 and 83 were
trials at closing the top's setup, none kept (section Top setup of that
record). Runs 85 to 94 are of 2026-12-26 as well, on the global route of
``0ad698b``: runs 85, 87, 89, 91 and 92 are the flow's route reports of
trials of the route ECO on the top's input paths, rows 86, 88, 90 and 94 are
sign-off's, and run 93 is the layout of commit ``73baa19``, whose DEF is run
89's byte for byte (record Hold buffers on the top's input paths, where
each trial's flat timing stands too). Runs 95 to 103 are of 2026-12-26 too (record Useful skew for flat timing). Row 95 gives flat timing's CHI input setup at SS and input hold at FF with the links' clock buffers taken out of the flat netlist, runs 96, 97, 98 and 100 are the flow's route reports of trials of the skew step from flat timing's plan (run 97's was not read), row 99 is sign-off's, run 101 is the layout of commit ``75aba45``, whose DEF is run 98's and CI's byte for byte, and run 103 is the same commit routed with ``GATEWAY_SKEW_PLAN=``, whose DEF is that of ``73baa19``. Runs 104 and 105 are of 2026-12-27: ``make signoff`` from commit ``6c6f5b7`` with an empty build folder, which built both levels, whose DEFs are those of CI's build of ``75aba45`` byte for byte, and signed them off in turn (record Sign-off runs). Runs 106 to 111 are of 2026-12-27 too: rows 106 to 109 are the flow's route reports of trials of the skew step's launch limit against the mesh budgets (record Outputs against the mesh stop's register), run 108 is the layout of commit ``0cc9add``, and runs 110 and 111 are ``make signoff`` with ``--record`` from that commit with an empty build folder (record Sign-off runs). Runs 64 to 73 are of 2026-12-25 too. Run 64 stopped on the placement check's
range check again (1225 against 763). Runs 65 to 72 are the flow's route
reports of the trials M1 to M8, which give each output a second budget
against a register on the mesh side (record Top setup closure, section
Outputs against a register on the mesh side); run 71 is the layout of commit
``644b612``, and run 73 is sign-off's on it.

Records: `HDR_DEPTH and the first synthesis <depth.rst>`_,
`Partition placement <link_placement.rst>`_,
`Top placement <top_placement.rst>`_, `Mutants <mutants.rst>`_,
`Coverage <coverage.rst>`_, `Partition clock tree and routing <link_route.rst>`_,
`V1 corner spacing <drc.rst>`_, `Static IR drop <ir.rst>`_,
`Top clock tree and routing <top_route.rst>`_, `Top setup closure <top_closure.rst>`_,
`Equivalence of the routed top <equiv.rst>`_, `Sign-off runs <signoff.rst>`_,
`Ring reset window, DAT rate and macro check derates <repairs.rst>`_,
`Hold buffers on the top's input paths <input_paths.rst>`_,
`Useful skew for flat timing <flat_skew.rst>`_,
`Outputs against the mesh stop's register <mesh_outputs.rst>`_.
