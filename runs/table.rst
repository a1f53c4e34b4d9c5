Runs
====

Each row is one run of the flow on the full design. Setup is at SS in functional mode with 5% OCV and 30 ps of
uncertainty; before the clock tree the clocks are ideal. Every slack rests on the macros' typical-only timing views,
so all are estimates. A dash means the stage was not reached. The record of each run is named in the last column.

==================== ================ ========== ========== ========== ========== ========== ============ =========================
run                  stage reached    WNS (ps)   TNS (ps)   hold (ps)  overflow   DRC count  area (um2)   record
==================== ================ ========== ========== ========== ========== ========== ============ =========================
depth 64, aeefa5e    detailed place   -108       -52,600    --         --         --         10,041       flow-first-placement.rst
depth 64, SLVT trial detailed place   -3.3       -44        --         --         --         --           place-slvt.rst
depth 64, a0d1b4f    detailed place   -11.3      -153       --         --         --         10,108       place-slvt.rst
depth 96, a0d1b4f    detailed place   -127.7     -45,402    --         --         --         11,384       synth-depth.rst
depth 92, a0d1b4f    detailed place   -88.6      -20,011    --         --         --         11,219       synth-depth.rst
depth 92, 94c8b6c    detailed place   -3.1       -34        --         --         --         11,279       place-stage-paths.txt
depth 92, 94c8b6c    clock tree       -23.4      -530       +9.5       --         --         12,218       flow-route.rst
depth 92, 94c8b6c    global route     -18.4      -255       +9.3       0          --         12,269       flow-route.rst
depth 92, 94c8b6c    detailed route   --         --         --         0          20,639     12,269       flow-route.rst
depth 92, 5a01ad8    clock tree       -23.5      -492       +7.6       --         --         12,207       flow-scan-hold.rst
depth 92, 5a01ad8    global route     -16.3      -133       +11.9      0          --         --           flow-scan-hold.rst
depth 92, 634d8df    detailed place   -41.8      -10,798    --         --         --         11,270       flow-scan-hold.rst
depth 92, 634d8df    clock tree       -61.5      -15,599    -0.4       --         --         11,935       flow-scan-hold.rst
depth 92, fdf79d8    detailed place   -67.9      -14,145    --         --         --         11,347       flow-scan-hold.rst
depth 92, 13eacf7    clock tree       -87.9      -10,889    +4.2       --         --         12,099       flow-scan-hold.rst
depth 92, 99e3b1a    global route     -116.2     -24,445    +12.0      0          --         --           flow-scan-hold.rst
depth 92, 219fd51    detailed route   --         --         --         0          0          12,153       signoff-first.rst
depth 92, 1c70b84    final, sign-off  -90.2      -11,228    +3.1       0          0          12,153       signoff-first.rst
depth 92, 6182aff    detailed place   +14.7      0          --         --         --         11,397       flow-clock-tree.rst
depth 92, 6182aff    clock tree       -10.2      -24        -4.9       --         --         12,214       flow-clock-tree.rst
depth 92, 1e92ff0    global route     -56.1      -1,203     +9.0       0          --         --           flow-clock-tree.rst
depth 92, 1e92ff0    detailed route   --         --         --         0          0          12,317       flow-clock-tree.rst
depth 92, 1e92ff0    final, sign-off  -20.2      -149       +2.2       0          0          12,317       flow-clock-tree.rst
depth 92, 22886be    ECO on that DB   +6.2       0          +2.2       0          0          12,317       flow-eco.rst
depth 92, 75303fe    detailed place   +21.9      0          --         --         --         --           closing.rst
depth 92, 75303fe    clock tree       +17.7      0          +9.2       --         --         --           closing.rst
depth 92, 75303fe    global route     -42.5      -134       +6.8       0          --         --           closing.rst
depth 92, 75303fe    detailed route   --         --         --         0          0          12,390       closing.rst
depth 92, 75303fe    ECO, sign-off    -26.1      -26        +0.4       0          thousands  12,390       closing.rst
depth 92, 3b49785    final, sign-off  -31.1      -72        +4.2       0          0          12,390       release-1.0.rst
depth 92, trial C    clock tree       +20.8      0          +9.1       --         --         12,353       flow-clock-tree.rst
depth 92, trial C    global route     +0.0       0          -12.7      0          --         --           flow-clock-tree.rst
depth 92, trial C    ECO, sign-off    +6.4       0          -9.8       0          0          12,438       flow-clock-tree.rst
depth 92, trial D    clock tree       +1.6       0          +9.2       --         --         12,386       flow-clock-tree.rst
depth 92, trial D    global route     -22.7      -248       -4.5       0          --         --           flow-clock-tree.rst
depth 92, f5f0b47    clock tree       +20.8      0          +9.1       --         --         --           closing-2.rst
depth 92, f5f0b47    global route     -1.4       -1         +9.1       0          --         --           closing-2.rst
depth 92, f5f0b47    detailed route   --         --         --         0          0          --           closing-2.rst
depth 92, f5f0b47    ECO, sign-off    -17.3      -17        +3.6       0          0          12,463       closing-2.rst
depth 92, 8eef957    ECO, sign-off    +5.5       0          +3.6       0          0          12,463       closing-2.rst
depth 92, 0feb63b    ECO, sign-off    +5.5       0          +3.6       0          0          12,463       closing-3.rst
depth 92, 1d41d16    ECO, sign-off    +5.5       0          +3.6       0          0          12,463       closing-3.rst
depth 92, e0eac7f    ECO, sign-off    +3.8       0          +6.9       0          0          12,694       flow-eco.rst
depth 92, 88620e6    detailed place   +21.9      0          --         --         --         --           release-1.2.rst
depth 92, 88620e6    clock tree       +18.6      0          +9.3       --         --         12,587       release-1.2.rst
depth 92, 88620e6    global route     -13.5      -14        +12.0      0          --         --           release-1.2.rst
depth 92, 88620e6    detailed route   --         --         --         0          0          --           release-1.2.rst
depth 92, 3bb0101    ECO, sign-off    +8.7       0          +6.9       0          0          12,694       release-1.2.rst
depth 92, 3635482    ECO, sign-off    +8.7       0          +6.9       0          0          12,694       release-1.3.rst
metal 1, ef79fe0     metal ECO, s-o   +9.3       0          +6.8       0          0          12,694       release-1.3.rst
depth 92, df90f92    ECO, sign-off    +8.7       0          +6.9       0          0          12,694       rebuild-1.3.rst
metal 1, df90f92     metal ECO, s-o   +9.3       0          +6.8       0          0          12,694       rebuild-1.3.rst
rev. B, b4ffac7      detailed place   -20.6      -45        --         --         --         11,625       revision-b-layout.rst
rev. B, b4ffac7      clock tree       -39.0      -184       +11.1      --         --         12,548       revision-b-layout.rst
rev. B, 4030abd      global route     -15.8      -168       +8.2       0          --         --           revision-b-layout.rst
rev. B, 4030abd      detailed route   --         --         --         0          0          12,757       revision-b-layout.rst
rev. B, 2894ec2      ECO, sign-off    +6.0       0          -3.6       0          0          12,760       revision-b-layout.rst
rev. B, b1d6112      detailed place   -20.6      -45        --         --         --         11,625       release-1.4.rst
rev. B, b1d6112      clock tree       -35.3      -159       +9.7       --         --         12,545       release-1.4.rst
rev. B, b1d6112      global route     -34.2      -467       +3.2       0          --         --           release-1.4.rst
rev. B, b1d6112      detailed route   --         --         --         0          0          12,767       release-1.4.rst
rev. B, b1d6112      ECO, sign-off    +5.4       0          +3.0       0          0          12,769       release-1.4.rst
rev. B, fea9cc3      ECO, sign-off    +3.0       0          +0.6       0          0          12,777       flow-eco.rst
rev. B, c30f0ec      ECO, sign-off    +10.9      0          +0.3       0          0          12,782       flow-eco.rst
rev. B, 024cc36      hold pass, s-o   +10.9      0          +7.6       0          0          12,783       release-1.4.rst
rev. C, 1.4 RTL      detailed place   -14.7      -534       --         --         --         11,742       revision-c-place.rst
rev. C, 24 adders    detailed place   +16.8      0          --         --         --         11,974       revision-c-place.rst
rev. C, 10 trees     detailed place   -45.4      -747       --         --         --         11,792       revision-c-place.rst
rev. C, trees + P2   detailed place   +15.6      0          --         --         --         11,755       revision-c-place.rst
rev. C, 2ff8d6c      detailed place   +8.7       0          --         --         --         11,721       revision-c-place.rst
rev. C, 2ff8d6c      clock tree       -6.1       -6         +12.0      --         --         12,635       revision-c-place.rst
rev. C, 5151038      global route     +1.4       0          +11.8      0          --         --           revision-c-place.rst
rev. C, ca8cf8c      final global rt  +1.4       0          +12.0      0          --         --           revision-c-closing.rst
rev. C, ca8cf8c      hold pass        +5.9       0          +7.6       0          0          --           revision-c-closing.rst
rev. C, 80d57d6      global route     --         --         --         --         --         --           revision-c-closing.rst
rev. C, 6350ac2      detailed place   -2.8       -3         --         --         --         11,725       revision-c-closing.rst
rev. C, 6350ac2      clock tree       -2.8       -4         +7.7       --         --         12,635       revision-c-closing.rst
rev. C, 6350ac2      global route     -7.1       -16        +12.0      0          --         --           revision-c-closing.rst
rev. C, 6350ac2      detailed route   --         --         --         0          0          12,729       revision-c-closing.rst
rev. C, 6350ac2      ECO              +5.6       0          +7.2       0          0          12,731       revision-c-closing.rst
rev. C, 94c2bfc      hold pass, s-o   +5.6       0          +7.6       0          0          12,731       revision-c-closing.rst
rev. C, 704d49d      detailed place   -7.5       -25        --         --         --         11,749       revision-c-fill-order.rst
rev. C, 704d49d      clock tree       +3.1       0          +5.9       --         --         12,657       revision-c-fill-order.rst
rev. C, 704d49d      global route     --         --         --         121        --         --           revision-c-fill-order.rst
rev. C, 4346a9d      global route     +0.7       0          +12.0      0          --         --           revision-c-fill-order.rst
rev. C, 4346a9d      detailed route   --         --         --         0          0          --           revision-c-fill-order.rst
rev. C, 4346a9d      ECO              +9.4       0          +7.8       0          0          --           revision-c-fill-order.rst
rev. C, 18d154f      hold pass, s-o   +9.6       0          +7.7       0          0          12,770       revision-c-fill-order.rst
==================== ================ ========== ========== ========== ========== ========== ============ =========================

Area is the design area that OpenROAD reports at the end of the stage reached (cells and macros). From the clock tree on,
hold is at FF. A run that stops at global routing gives the slacks after its repair, with global-route parasitics.
The detailed-route row of 94c8b6c gives the markers after the router's first pass; that run had not finished when it
was recorded. The final row is functional mode with extracted parasitics, as the final stage and sign-off read it;
sign-off's other modes are in signoff-first.rst. Trials C and D ran the flow of commit 1efe1bd with the tree stage's
changes of commit cd592bc (D with leaves over 40 um cut) from the release build's stitched database; their ECO and
sign-off row gives the worst setup of all modes at SS (BIST) and the worst hold (FF), as do the ECO and sign-off rows
of the second closing run (f5f0b47, then 8eef957 for the ECO in the same build) and of the third (routed at
ee86cb2, then 0feb63b for the ECO with its leaf split in the same build; 1d41d16 is the same flow in one make from
an empty build). The rows of release 1.2 are one build with the spare cells: routed at 88620e6, then the ECO at
9f059be and sign-off at 3bb0101 in the same build; e0eac7f is the first build with spares, whose sign-off failed on
one pin's slew (runs/flow-eco.rst). The rows of release 1.3 are its one build from empty:
the release rebuilt by ``make signoff`` at 3635482, whose figures equal release 1.2's, then metal revision 1's ECO
and its sign-off (``s-o``) in the same build; its setup is the worst of func and capture at SS. The rows of df90f92 are release
1.3 rebuilt by one ``make signoff`` at tag ``v1.3``, both levels in one command (runs/rebuild-1.3.rst). The rows of
b1d6112 are release 1.4's first record build (its stages up to stitching made by a make at f97fe0a, whose inputs to
them are the same); its sign-off row is the worst of all modes, setup at SS and hold at FF. The rows of fea9cc3,
c30f0ec and 024cc36 ran the ECO of those commits, and at 024cc36 the hold pass after it, on that build's routed
database, whose stage inputs they did not change (runs/flow-eco.rst); 024cc36 is release 1.4's record build.

The rows of revision C are at 833 ps (level ``skyros_mcg_1g2``), each a synthesis and placement of its own RTL in a
build of its own: release 1.4's RTL with revision C's version fields, then the kept adder trials. The kept trial
(2ff8d6c) was taken on through the tree and, with the resistance-aware router (5151038), the global routes; its hold
figures are at FF after the repairs of those stages (runs/revision-c-place.rst).

The closing rows of revision C are at 833 ps. ca8cf8c is the RTL before the port-fault mends, with the earlier
flow/route.tcl, in a build of its own that was stopped after its hold pass; its hold-pass row is the flow's own
extraction. 80d57d6 is the mended RTL's first attempt, which stopped in global routing (GRT-0183); 6350ac2 is the
same build restarted from the clock tree's database with the repair moved out of the incremental router, and its
last row is sign-off's figure at 833 ps (94c2bfc), where the 1.1 GHz level reads +81.6 ps.


The rows of 704d49d, 4346a9d and 18d154f are one build at 833 ps of the RTL with the ``IRQ_STATUS[3]`` and TAP
synchronizer mends. Its first attempt stopped in the final global route with 121 overflow; 4346a9d derates M4 and M6
less in that route, and the build went on from the repaired database. The last row is sign-off's figure at 833 ps
(18d154f), where the 1.1 GHz level reads +85.6 ps.
