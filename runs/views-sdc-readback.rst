Standalone constraints read back against sign-off
==================================================

The hand-off constraints are written by ``make views`` (``flow/views_sdc.tcl``) as one standalone file for each mode
and corner. Each file is the mode's own constraints run on the routed block with the corner's libraries and the
sign-off extraction, with every variable replaced by its value, the sourced files inlined and the comments kept.
The port budgets resolve to ``-reference_pin`` on the register whose clock arrival is nearest the mean at that
corner. That register differs between corners (for ``clk``, ``u_intake.rd_handle[20]`` at SS,
``u_account.entry[24].handle[5]`` at TT and ``u_meter.u_state3.rd_data[54]`` at FF, the same ones that sign-off
chose), so one file for each mode cannot reproduce all three corners, and each corner has its own file.

Each file was then read into a fresh openroad session with the final netlist, the corner's libraries and the
sign-off SPEF, with recovery, removal and clock-gating checks on as in the sign-off timing
(``flow/views_readback.tcl``). The script sums each side's negative slack over every endpoint and compares the
worst slack, that total and the endpoint count with the figures that the sign-off run wrote for the same mode and
corner. It fails on a difference over 1 ps in either figure or on any difference in the count.

Run: the database and sign-off run of the first full pass, with the constraints as that sign-off run read them.

Results
-------

All 24 comparisons passed. The largest difference was 0.000 ps in worst slack and 0.004 ps in total negative
slack (shift hold at TT), which is the rounding of the sign-off figures to 1 fs.

======== ====== ====== ============ ============ ============== ============== =========== =========
mode     corner check  WNS (ps)     sign-off     TNS (ps)       sign-off       endpoints   TNS diff
======== ====== ====== ============ ============ ============== ============== =========== =========
func     SS     setup  -90.150      -90.150      -11,228.187    -11,228.189    21,491      0.002
func     SS     hold   2.813        2.813        0              0              21,310      0
func     TT     setup  168.583      168.583      0              0              21,491      0
func     TT     hold   5.123        5.123        0              0              21,310      0
func     FF     setup  278.049      278.049      0              0              21,491      0
func     FF     hold   3.118        3.118        0              0              21,310      0
shift    SS     setup  4,888.390    4,888.390    0              0              27,601      0
shift    SS     hold   -162.909     -162.909     -7,355.114     -7,355.113     21,394      0.001
shift    TT     setup  4,913.326    4,913.326    0              0              27,601      0
shift    TT     hold   -117.142     -117.142     -5,338.329     -5,338.333     21,394      0.004
shift    FF     setup  4,928.097    4,928.097    0              0              27,601      0
shift    FF     hold   -95.872      -95.872      -4,385.300     -4,385.303     21,394      0.003
capture  SS     setup  -90.150      -90.150      -11,228.187    -11,228.189    27,566      0.002
capture  SS     hold   2.813        2.813        0              0              21,307      0
capture  TT     setup  168.583      168.583      0              0              27,566      0
capture  TT     hold   5.123        5.123        0              0              21,307      0
capture  FF     setup  304.500      304.500      0              0              27,566      0
capture  FF     hold   3.118        3.118        0              0              21,307      0
bist     SS     setup  -369.145     -369.145     -11,883.437    -11,883.437    17,406      0
bist     SS     hold   2.813        2.813        0              0              17,225      0
bist     TT     setup  3.405        3.405        0              0              17,406      0
bist     TT     hold   5.123        5.123        0              0              17,225      0
bist     FF     setup  200.833      200.833      0              0              17,406      0
bist     FF     hold   -7.193       -7.193       -12.746        -12.746        17,225      0
======== ====== ====== ============ ============ ============== ============== =========== =========

The negative figures are the open items of the first full pass, which the read-back reproduces. Every slack rests on
the macros' typical-only timing views, so all are estimates.

The clock gates' Liberty
------------------------

The first read-back of the shift files with the kit's own sequential libraries failed:

::

   shift SS max: WNS 4915.295 ps (sign-off 4888.390), TNS 0.000 ps (sign-off 0.000), 15816 endpoints (sign-off 27601): FAIL
   shift SS min: WNS 26.926 ps (sign-off -162.909), TNS 0.000 ps (sign-off -7355.113), 9609 endpoints (sign-off 21394): FAIL

With ``scan_en`` held at 1, OpenSTA passes no clock edge through an ICG whose test enable is held, because of the
``when`` condition on the cell's clock arc, and 11,785 endpoints behind the gates lose their checks. The sign-off timing
reads copies of the sequential libraries without that condition. The view scripts therefore read run-time copies
of the kit's sequential libraries with the clock gates' ``when`` lines removed (``make views`` writes them into the
flow's build folder), for the constraints, the read-back and the Liberty models alike. With them, shift mode
matched as in the table.

========================== ============ ============ ============
shift, SS                  hold WNS     hold TNS     endpoints
========================== ============ ============ ============
kit's libraries            +26.926      0            9,609
without the when lines     -162.909     -7,355.114   21,394
sign-off                   -162.909     -7,355.113   21,394
========================== ============ ============ ============

Constraints changed since the sign-off run
------------------------------------------

The first trial took the constraints of the checkout while they were changing, after the sign-off run. Its
functional and shift files came from constraints that bound the lockup latches' crossings by the core period, and
matched at every corner. Its capture file at SS came from the current constraints, in which the scan inputs into
the chain heads clocked by ``pclk`` are bounded by the ``pclk`` period instead of being false paths. It matched in
worst and total slack but timed four more setup endpoints (27,570 against 27,566), the scan inputs of the four
``pclk`` chain heads (``u_apb.apb_pready``, ``u_apb.hold_addr[13]``, ``u_apb.hold_wdata[9]`` and
``u_apb.hold_wdata[23]``), each with 1.56 ns of slack. The read-back flagged this as a difference, as it should: the
comparison holds only for constraints that the sign-off run also read. In ``make signoff`` both come from the same
checkout. The trial in the table above was then run with the constraints as the sign-off run read them.

Closing run
-----------

``make signoff`` of the closing run (runs/closing.rst) built the views and read each standalone file back with the
same constraints that its sign-off run read. Every figure matched to the printed precision, with equal endpoint
counts:

======= ====== ==== ======== ======== ======== ======== =========
mode    corner side WNS (ps) sign-off TNS (ps) sign-off endpoints
======= ====== ==== ======== ======== ======== ======== =========
func    SS     max  -26.084  -26.084  -26.084  -26.084  21802
func    SS     min  23.696   23.696   0.000    0.000    21619
func    TT     max  203.017  203.017  0.000    0.000    21802
func    TT     min  14.316   14.316   0.000    0.000    21619
func    FF     max  330.225  330.225  0.000    0.000    21802
func    FF     min  0.407    0.407    0.000    0.000    21619
shift   SS     max  4893.944 4893.944 0.000    0.000    27942
shift   SS     min  23.696   23.696   0.000    0.000    21702
shift   TT     max  4914.078 4914.078 0.000    0.000    27942
shift   TT     min  14.316   14.316   0.000    0.000    21702
shift   FF     max  4926.448 4926.448 0.000    0.000    27942
shift   FF     min  0.407    0.407    0.000    0.000    21702
capture SS     max  -26.084  -26.084  -26.084  -26.084  27910
capture SS     min  23.696   23.696   0.000    0.000    21616
capture TT     max  203.017  203.017  0.000    0.000    27910
capture TT     min  14.316   14.316   0.000    0.000    21616
capture FF     max  330.225  330.225  0.000    0.000    27910
capture FF     min  0.407    0.407    0.000    0.000    21616
bist    SS     max  8.983    8.983    0.000    0.000    17725
bist    SS     min  25.112   25.112   0.000    0.000    17542
bist    TT     max  221.798  221.798  0.000    0.000    17725
bist    TT     min  14.316   14.316   0.000    0.000    17542
bist    FF     max  336.641  336.641  0.000    0.000    17725
bist    FF     min  4.219    4.219    0.000    0.000    17542
======= ====== ==== ======== ======== ======== ======== =========

Not checked
-----------

The read-back compares summary figures and endpoint counts, not each endpoint's slack. The standalone files were not
read into a tool other than OpenROAD. The Liberty models were not timed against the netlist.
