.. ----------------------------------------------------------------------------
.. runs.rst    Table of flow and sign-off runs
.. ----------------------------------------------------------------------------

==============
Runs of demux
==============

Each run that decided something has a record beside this table. Setup figures
are at the SS corner in the ``func`` mode, with ideal clocks before the tree.
A dash marks a stage that the run did not reach. The area is the synthesized
standard-cell area until a run places, and the placed area after. The DRC
figure of run 12 is the detailed router's count after its first iteration,
and that of run 15 after its second. Run 15's figures come from the whole
sign-off run. Run 22's timing is on its global routes before repair, and its
DRC figure is the detailed router's count after its third iteration on its
diagnostic route without those repairs, and run 27's the count on the same
route after its twelfth. Run 26's timing is after the repairs
of its global route stage. Run 30's timing is that of its global route
stage, and its DRC figure the router's count after its first iteration at
six threads. Run 31's row gives the layer adjustment trial, with its DRC figure after
the first iteration at six threads. Run 32's row gives the merged unit branch trial after
the global route stage's repairs, with hold at +0.1 ps at FF. Run 33's timing is
that of its routed database with the clock nets of run 32's naming fault
renamed, and its DRC figure the router's count after its tenth iteration. Run 36's
row gives its trial i after the global route stage's repairs, at four
threads on a faster machine than that of runs 30 to 35. Run 37's row gives
its trial f after the global route stage's repairs, at four threads. Run 39's
row gives the RTL with the four port defects mended after the global route
stage's repairs, at eight threads on a new machine, and row 39b its trial
b with the longer channel guide. Run 40's figures come from its whole
sign-off run, with the router's markers after its tenth iteration and the
placed area of the final database.

====  ==========================  ==========  =========  ==========  ========  ========  =======  ===================
Run   What                        Stage       WNS (ps)   TNS (ns)    Hold      Overflow  DRC      Std-cell area (um2)
====  ==========================  ==========  =========  ==========  ========  ========  =======  ===================
01    First synthesis, 24 queues  synthesis   --         --          --        --        --       16,313
02    Timing-driven placement     stopped     --         --          --        --        --       16,313
03    Enables as clock gates      placement   -462       -775        --        --        --       19,376
04    Bench and mutants           RTL         --         --          --        --        --       --
06    First tree, global route    tree        -736       -1,517      -122      1.43%     --       --
07    Placement again             placement   -548       -1,001      --        --        --       19,345
08a   Reworked RTL, first state   placement   -157       -71         --        --        --       20,295
08b   Reworked RTL                placement   -51        -5          --        --        --       20,417
09    First whole pass            routing     -399       -293        -108      --        --       21,480
10    Clock tree depth            tree        -336       -64         -90       --        --       --
11    Clock tree balance          tree        -328       -204        -48       --        --       --
12    Second whole pass           routing     -547       -660        -48       0.23%     159,844  20,479
13    Placement regions           stopped     --         --          --        --        --       --
14    M7 open to routing          groute      -532       -573        -146      0.11%     --       --
15    Third whole pass            sign-off    -587       -627        -240      0.23%     86,280   21,283
16    Placement guide             tree        -111       -42         -51       --        --       20,550
17    Guides with M7 routing      groute      -423       -278        -157      0.77%     --       20,550
18    Mutant survivors            RTL         --         --          --        --        --       --
19    rtl check at cycle 0        sign-off    --         --          --        --        --       --
20    M7 pair over the regfiles   grid, IR    --         --          --        --        --       --
21    Allocator in one guide      groute      -191       -64         --        0.016%    --       20,438
22    Fourth whole pass           routing     -334       -195        -108      0.025%    69,342   20,459
23    Far clock registers         tree        -110       -23         -20       --        --       --
24    Idle power at SS            own check   --         --          --        --        --       --
25    Clock bars at the tree      tree        -116       -28         3         --        --       --
26    Repairs on the routes       groute      -307       -159        +10       0.025%    --       --
27    Router past iteration 3     routing     --         --          --        0.025%    7,973    --
28    Views on routed parasitics  views       -530       --          -240      --        --       --
29    ECO stage on run 15         ECO         -587       -643        -197      --        85,833   --
30    Fifth whole pass            routing     -299       -186        +7        0.026%    145,899  20,459
31    Channel trials              routing     -330       -216        +10       0.029%    101,808  --
32    Unit branches of the tree   groute      -348       -141        +0        0.029%    --       --
33    Router with layer cuts      routing     -477       -291        -30       0.029%    4,895    --
34    Landed tree routed          routing     -402       -211        -9        0.030%    5,949    --
35    Placement wire model        groute      -260       -109        +5        0.032%    --       --
36    Placement repair, branches  groute      -200       -32         +4        0.034%    --       --
37    Allocator copies, clocks    groute      -144       -25         +2        0.040%    --       --
38    Setup repair on routes      groute      -74        -4          +2        0.040%    --       --
39    Port defects, new RTL       groute      -180       -5          +10       0.042%    --       21,256
39b   Channel guide to the east   groute      -136       -11         +1        0.019%    --       --
40    Layout of the present RTL   sign-off    -170       -20         -22       0.042%    11,317   22,603
====  ==========================  ==========  =========  ==========  ========  ========  =======  ===================
