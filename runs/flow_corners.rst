Flow timing at sign-off's parasitics and corners
================================================

Sign-off read the routed top's hold some 3 ps under the flow's final figure and its setup
1.3 ps over it, and the top's repair on the routed layout (ECO) aimed 10 ps high for hold
and 12 ps for setup to cover such gaps. We traced the gaps to three causes, changed the
final stage so that its figures equal sign-off's, and derived the ECO's margins from the
remaining gap of its own reading. All comparisons are on one layout each: the tile of
commit 0be3791 (sign-off run tile-23ab2d9) and the top of commit 8efa8b1 (run
top-40a9a80), rebuilt unchanged in a scratch build folder (same SHA-256 of the DEF).

Causes
------

**Extraction engine.** The final stage extracted with the router's own engine, from the
same rules file as sign-off, in a session with both corners. Sign-off extracts in OpenROAD
after giving every cut layer the platform's via resistance. The router's engine ignores
the cut resistance (its SPEF came out byte for byte the same with and without it) and
reads more capacitance. Totals over all nets, router against sign-off:

=====  ==========================  ============================
level  capacitance                 resistance
=====  ==========================  ============================
tile   18.56 pF against 16.62 pF   6.87 Mohm against 7.02 Mohm
top    334.1 pF against 311.8 pF   57.4 Mohm against 58.2 Mohm
=====  ==========================  ============================

OpenROAD's extraction of the final DEF with the cut resistances of ``flow/extract.tcl``
gives sign-off's SPEF exactly (all nets, same totals, no line different but the date).
The router's extraction options (``-cc_model``, ``-context_depth``,
``-coupling_threshold``, ``-exact``, ``-lef_res``) were tried on the tile and none brought
it to sign-off's figures, so the final stage now runs that file in OpenROAD.

**Port references picked over both corners.** The SDC counts the port budgets from the
register nearest the mean clock arrival, which a procedure of the SDC picks when it is read. The
layout sessions read the SDC before any wires and with both corners loaded, so the top's
fast-corner reference sat 4.6 ps before the mean. With sign-off's SPEF in both corners, the
two-corner session read FF hold 4.07 ps at ``u_input.beat_data[299]`` where sign-off read
7.04::

    flow     242.14 ^ u_memories.g_staging[2].row[676]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    sign-off 0.2456 ^ g_network[1].u_inverse.g_lane[14].g_preadd.twiddle_q[33]$_DFF_P_/CLK

Reading the SDC after the SPEF with one corner loaded gave 7.05 ps.

**Output delays in the router's timer.** The router counts an output delay from the early
clock arrival at the reference register, OpenROAD from the late one. At SS, with the
reference ``u_memories.eq_rx[585]`` (``report_arrival``: 367.26 early, 419.39 late), the
router read ``in_ready`` at -2.15 ps where sign-off reads +45.94 ps::

    router   0.77 1047.26 ^ u_memories.eq_rx[585]$_DFF_P_/CLK    slack -2.15
    OpenROAD 1.72 1099.15 ^ g_network[1].u_inverse.rank4_q[258]$_DFF_P_/CLK    slack 45.94

No option of the timer changes this, so a session of the router cannot give sign-off's
setup figure once the references are picked with the wires.

Changes
-------

``flow/extract.tcl`` sets the cut resistances and runs the extraction, in the session that
sources it or alone on a DEF. The final stage runs it in OpenROAD on ``final.def`` and reads
the SPEF into each corner for its detailed reports, and then times each corner again in
OpenROAD on its own (``flow/corner_timing.tcl``), SPEF before SDC, scan enable free as in the
layout sessions. The summary for CI takes its setup and hold figures from those runs and
lists each corner's. The abstract stage sources ``flow/extract.tcl`` too. It still runs the
router's engine there, and the tile's views came out byte for byte as before, so the top
was not rebuilt for them.

Final stage against sign-off, same layout
-----------------------------------------

Slack in ps. "Before" is the final stage as it was (router's extraction, read once), the
middle column sign-off's SPEF read into each corner of the two-corner session, "after" the
committed stage.

=====  ==========  =======  ==================  =======  ========
level  check       before   sign-off SPEF,      after    sign-off
                            two corners
=====  ==========  =======  ==================  =======  ========
tile   setup SS    11.5     15.9                16.9     16.9
tile   hold SS     9.4      8.3                 7.3      7.3
tile   setup FF    267.2    270.4               279.6    279.6
tile   hold FF     5.6      5.1                 4.3      4.3
top    setup SS    8.0      9.3                 9.3      9.3
top    hold SS     21.9     21.8                21.8     21.8
top    setup FF    131.0    129.2               147.5    147.5
top    hold FF     9.9      4.1                 7.0      7.0
=====  ==========  =======  ==================  =======  ========

Sign-off's figures are the smaller of its two modes (``func`` and ``shift``), as in
``runs/runs.csv``. The final stage took 3.7 minutes on the top with 4 threads, against
about 1.5 before, mostly for the extraction (1.5 minutes) and the two corner runs (2
minutes, side by side).

ECO margins
-----------

The ECO's rounds re-extract with the router's engine after each change, and neither the
extraction nor the two-corner session can be swapped from a hook, so the margins stay and
are derived in the specification (Clocking, Timing margins). We timed the top of commit
8efa8b1 as the rounds do (router's extraction with ``-selective``, both corners, SDC read
at load) and compared every endpoint with sign-off's report:

=========  =========================  ===========  =======  ===========================
check      endpoints (within)         largest gap  99%      largest negative gap
=========  =========================  ===========  =======  ===========================
setup SS   298 (40 ps)                +8.95        +6.77    -55.6 (``out_data[245]``)
hold FF    2,996 (30 ps)              +7.31        +4.68    -4.98
=========  =========================  ===========  =======  ===========================

A positive gap means the rounds read more slack than sign-off (setup worst at
``u_memories.eq_tap[284]``, 35.57 against 26.62; hold worst at
``u_memories.result_z[571]/SI``, 17.22 against 9.91). The margins became 9 ps for setup
(was 12) and 8 ps for hold (was 10).

The settings file is an input of every stage, so the top was rebuilt from the floorplan.
The routed database came out identical (same MD5 as before), and the ECO and final stages
then ran with the new margins (10.9 minutes in all). Sign-off's timing on that layout (run
folder ``so-top-timing``, ``--only timing -j 4``) passed slack on all 48 items, every mode
and corner at 0 or more (TT: 99.3 ps setup, 11.6 ps hold)::

    PASS  slack        48 of 48 items passed, 1525 s
    PASS  corners      11 of 11 items passed, 1525 s
    PASS  electrical   13 of 13 items passed, 1522 s
    PASS  clocks       16 of 16 items passed, 2959 s
    figures: period_ns=0.68 setup_slack_ns=0.006169 hold_slack_ns=0.004922 timed_endpoints=95521
    SIGNOFF PARTIAL bic_top (not signed off): 8 passed; not run: lock, design, bench, ...

All eight timing checks passed (parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc) in 49 minutes. The other checks of sign-off were not run on
this layout.

Slack in ps, the smaller of the two modes:

===========  ===================  ===================  =================
figure       old margins          new margins, flow    new margins,
             (sign-off)           final stage          sign-off
===========  ===================  ===================  =================
setup SS     9.3                  6.2                  6.2
hold SS      21.8                 18.3                 18.3
setup FF     147.5                147.6                147.6
hold FF      7.0                  4.9                  4.9
===========  ===================  ===================  =================

The ECO ended short of its setup target in both runs (its own reading 6.5 ps before and
6.4 ps now, round 3 on undone), and the trim then took out 71 of 96 hold buffers (69 of 94
before). The top has 19,062 hold buffers, against 19,165, and 127,463 um2 of cells against
127,471. On the new layout the same comparison gave a largest gap of +9.13 ps for setup
(``u_memories.eq_tap[284]``, 26.57 ps at sign-off) and +7.25 ps for hold.

Not checked
-----------

- The tile has no ECO rounds, so its margins were not changed, and its sign-off timing
  was not run again (its layout is unchanged).
- Sign-off's ``typical`` corner is not timed by the final stage.
- The setup gap on the new layout (9.13 ps) is over the 9 ps margin at one endpoint that
  has 26.57 ps of slack, so a layout whose worst endpoint has a gap that large can
  miss by a fraction of a picosecond.
- The hold repair before routing and its margins (12 ps tile, 5 ps top) still read the
  router's estimates and were not compared here.
- The rounds' reading of output ports is up to 56 ps worse than sign-off's, so they spend
  setup repair on output paths that meet at sign-off.
